..
   ------------------------------------------------------------------
   eco-route-1.rst
   Hold and slew buffers routed incrementally on the partitions
   ------------------------------------------------------------------

=====================================================
Run eco-route-1: Incremental Route of the ECO Buffers
=====================================================

The Vt swaps of the partitions' ECO stage leave hold misses where no LVT
cell is left on the path, and slew that only the extracted wires show. This
run tried the second half of the ECO (``flow/eco_route.tcl`` with
``flow/eco_buffers.tcl``, commits 9f0a552 to eb2061f) on the routed
databases of the chain's pipeline and home (flow 424c966) at 7 threads
each: hold and slew buffers on the swapped database, every other cell
locked, and the changed nets routed again.

1 Results
=========

Repair itself did what it was asked, as the following table shows.

==========  =====================  ==========================  =====================
Level       Misses before          Cells added                 Left by repair
==========  =====================  ==========================  =====================
pipeline    hold -6.6 ps at FF     33 hold buffers             hold -0.4 ps (RSZ-0064)
home        hold -1.7 ps, 13 slew  8 hold, 10 slew buffers,    hold +7.1 ps
                                   1 resize
==========  =====================  ==========================  =====================

The route did not. With only the changed nets unrouted (36 in the home,
66 in the pipeline, trials on one thread), the pipeline's route stopped on
DRT-1231 at ``u_fetch.entry_context[5][42]_reg/SE``, a pin of an untouched
cell beside a new buffer. With the wires of every cell within 1 um of a
new cell destroyed as well (1,016 and 1,619 nets), the router stood at
6,571 markers after its first pass in the home and 13,146 after its
second, and the pipeline, whose first attempt hit DRT-1231 on the same pin
again and was retried with that cell's nets, stood at 13,302 after its
first. Both runs were stopped after about 25 minutes.

2 Consequence
=============

Buffer insertion is left out of the ECO stage (``eco_insert_buffers 0``),
which now reports the misses and keeps the swapped database. The hold
misses it would have mended stay open in the sign-off list. Not tried:
a smaller neighbourhood than 1 um, a route of the whole block from its
guides, and hold repair at global route with a margin that covers the
shift to extracted hold.
