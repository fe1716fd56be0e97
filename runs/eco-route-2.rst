..
   ------------------------------------------------------------------
   eco-route-2.rst
   ECO buffers routed without their neighbours' wires
   ------------------------------------------------------------------

=============================================
Run eco-route-2: ECO Route Without Neighbours
=============================================

Run eco-route-1 left two routes of the ECO buffers untried. This run tried
the first, on the swapped databases of pipe-5 and home-5 at 7 threads each
(flow 56b76de with ``eco_insert_buffers`` set to 1 and no neighbourhood,
in a trial copy of the flow). Only the nets of new and resized cells lost
their wires, and a pin left without an access point (DRT-1231) gave its
cell's nets to the next attempt.

Repair again did what it was asked. The route did not, as the following
table shows.

==========  =========================  =============================================
Level       Cells added                Route
==========  =========================  =============================================
pipeline    33 hold buffers (66 nets)  DRT-1231 at ``u_fetch.entry_context[5][42]_reg/SE``
                                       in pass 0, retry at 4,593 markers at 70% of
                                       its pass 0
home        8 hold, 10 slew buffers,   1,163 markers after pass 0, DRT-1231 at
            1 resize (36 nets)         ``fill_context[28]_reg/SE`` in pass 1, retry
                                       at 4,290 markers at 70% of its pass 0
==========  =========================  =============================================

Both runs were stopped after 18 minutes. Every failing pin was a scan
enable pin of an untouched flop. The router computes access points only
for the pins of the nets that it was given, and once it rips up a
neighbouring net to clear a marker, it meets pins that have none. Each
retry hands it a scan enable net with many pins, which raised the markers
instead of clearing them.

The partitions' hold misses are all at inputs (``cpl_retire`` in the
pipeline, ``fetch_key[6]`` in the home). They are now given 20 ps more
hold margin at global route, where buffers are placed before detailed
routing (``groute_input_hold_extra_ps``), and the home's long
``table_base`` nets get a wire length bound of 100 um there
(``groute_max_wire_um``). Buffer insertion in the ECO stays off. A route
of the whole block from its guides was not tried.
