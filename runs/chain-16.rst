..
   ------------------------------------------------------------------
   chain-16.rst
   A smaller fill hold, the home's ECO buffers, the top's port hold
   and pin blockages; every level laid out again
   ------------------------------------------------------------------

=====================================================================
Run chain-16: Smaller Fill Hold, Home ECO Buffers, Top Port Hold
=====================================================================

This session began with the databases of chain 15 in the build folder
(pipe-15, home-15, top-15) and CI failing on the pipeline's floorplan
check (ci-23). The pipeline's fill hold was made smaller, the home took
the ECO's buffer step on its routed database, and the top's flow gained a
buffer in front of port-fed partition inputs, blockages above the
partitions' pins for the router and a larger hold margin at the
pipelines' clock pins. The pipeline and the top were built again from
synthesis, the home from its ECO stage.

1 Fill Hold
===========

The fill hold of chain 15 compared the set of each of the 8 replay
entries with the set of each of the 8 fetch entries, 64 six-bit compares.
The pipeline's synthesized cells went from 2,988 to 3,089.4 um2 with it,
54.2% of the rows at the floorplan, and CI's floorplan check (52 within 2)
failed on it (ci-23). Each replay entry now decodes the low three bits of
its set (``HOLD_SET_BITS``), and each fetch entry reads one bit of the OR
of those decodes, so fills of every set of the class wait behind a
released access (5bbb6a8). The hold covers every fill that the set hold
covered, and seven other sets of the 64 besides.

Synthesis and floorplan of copies outside the repository with other
widths (run bits-16):

==============  ==============  ===========  ====================================
Hold bits       Cells at synth  Rows used    ``test=random``
==============  ==============  ===========  ====================================
6 (the set)     3,089.4 um2     54.2%        2.7114 checks/ns (bench-33c)
3               3,033.1 um2     53.2%        2.7114 checks/ns (bench-34)
2               3,009.0 um2     52.8%        2.6977 checks/ns, all 12 runs pass
1               3,005.3 um2     52.7%        not run
==============  ==============  ===========  ====================================

Three bits were kept, since two cost random throughput. 53.2% meets CI's
floorplan check but not the own start utilization check, which holds
the partitions to 52% within a point (section 6). All 12 bench runs pass
on the new RTL (bench-34), the fault's phase ``replays_among_fills`` and
its cases in every replay entry among them. The pipeline model holds one
set, so the protocol models did not change.

The pipeline's sign-off draws its mutants from the changed netlist, so
the draw moved (run func-pipe-16, then signoff-pipe-16r): 29 of 30 and 17
of 20 caught, against 26 and 14. The survivors, read from their runs'
logs and the RTL, and not proved:

- ``u_fetch.space`` stuck at 1: the table would take a new fetch while
  full, but every fetch entry in use has a waiter in the replay buffer,
  which is no deeper than the table, so a miss does not reach the table
  while it is full in any run of the bench.
- ``u_check.p2_access_valid`` inverted in the load of ``stage_retry``
  (control): a retry found in P2 is lost, so the access parks and fetches
  again instead of replaying. The home answers that fetch from its cache,
  so no host read is added and no response changes; the bench shows it
  only as 9 cycles more on one progress case (83 against 74 cycles), within
  the bound. No bench case holds a retried access to the latency of a
  retry, so this is a weakness of the bench.
- ``u_broadcast.bcast_valid`` stuck at 1 in the load of ``write_bucket``
  and ``rst_n`` stuck at 0 in ``pointer_load`` of the completion block
  (control): both hold an enable high, which reloads a register with the
  value it already takes, the kind of survivor listed in the design
  review.

2 Home
======

The ECO's buffer step now runs for the home (6afe0d4). home-15's routed
database went through the ECO stage again at 7 threads (home-16, 2,338 s):
the Vt swaps as before, then 8 slew and 4 hold buffers, 816 nets routed
again with their neighbours, no marker, as in trial home-eco-15.

================  ==================  ==================  =====================
Run               Slew pins at SS     Capacitance pins    Slack at sign-off
================  ==================  ==================  =====================
home-15           17, worst 708 ps    1, 46.2 fF          setup +2.8, hold -1.4
home-16           2, worst 478 ps     0                   setup +3.5, hold +7.0
================  ==================  ==================  =====================

The two pins left are ``_11125_/A`` (478 ps at SS, 409 ps at TT, 376 ps at
FF) and ``_11184_/Y`` (332 ps at SS). They are fewer than the 11 slew and
2 capacitance pins listed before the RTL changes (chain 12), so the home
meets the bar of the open issue on forced replays for a miss that stays
listed, but not the slew limit.

3 Pipeline
==========

The top's paths into ``cpl_retire`` kept 23.0 ps at SS on top-15's
extraction with the pipeline's real views (a report of the top's final
database, not a sign-off run), while pipe-15 missed its share by 10.6 ps,
so 10 ps more of the top's share moved to the pipeline: the inputs'
budget is 700 ps (6afe0d4, written by the top's partition script).
pipe-16 was built at 7 threads on the RTL of 5bbb6a8 (``make LEVEL=kce_pipe
abstract``; route 3,161 s).

=======================  ====================  ====================
Figure                   pipe-15               pipe-16
=======================  ====================  ====================
cells at synthesis       3,089.4 um2           3,033.1 um2
global route setup       -10.9 ps              -12.5 ps (``req_valid``
                                               into a replica macro)
setup at sign-off, SS    -10.6 ps              +4.6 ps
hold at sign-off         +6.6 ps at FF         -2.2 ps at SS
=======================  ====================  ====================

The hold miss is one endpoint, the input ``bcast_bucket[7]`` through its
port buffer alone into ``replica_write_bucket[7]_reg``, against the
input's 20 ps minimum budget. The ECO's Vt swaps add no delay there, and
its buffer step stays off for the pipeline, whose incremental route did not
converge (eco-route-1, eco-route-2).
