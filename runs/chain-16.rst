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

4 Top Layout
============

Three changes went into the top's flow before top-16.

- Port hold (``port_hold.tcl``, 6afe0d4): a partition input whose worst
  hold path starts at a top input port gets a ``BUFx2`` in front of the
  pin when its hold on the global-route estimate is under 30 ps and its
  setup there at least 5 ps. On top-15's global-route database with the
  placement estimate it picked ``u_home/host_req_ready`` alone (hold +16.1,
  setup +16.1 ps). On top-16 it picked nothing: the pin read hold +21.0 ps
  but setup +2.4 ps on the estimate, under the floor.
- Pin blockages (``pin_blockages.tcl``, 647d8b8): a blockage above every
  partition pin below M6, on each routing layer up to M7, from before pin
  access to the end of detailed routing, 9,893 of them. top-15's router
  had reached ``u_pipe0/scan_in[12]`` (M4) with a via stack from M7 inside
  the partition's outline; on top-16 it reaches the pin on M4 from outside
  the outline, and the route left no marker.
- The pipelines' hold margin at global route went from 25 to 38 ps
  (c2c8331), since flat timing had read -11.4 ps at FF behind the
  pipelines' pins while the top's own timing read +1.7 ps there.

top-16 was built on the views of pipe-16 and home-16 (``make kce_top`` at
14 threads, c2c8331). Its sign-off (signoff-top-16, ``--record``) met
setup (+10.9 ps at SS), hold (+3.1 ps at FF), routing and the deck, and
left one pin over the slew limit at SS: ``_25617_/Y`` at 340 ps, an
``OAI21x1`` (the largest of its kind) driving ``u_pipe0/req_slot[0]``,
which global route's partition driver sizing had left at its largest size.
``host_req_ready`` met hold without the port hold buffer: the new
layout's home view and clock tree gave it more room.

The top's ECO now also swaps the LVT driver of a net over the slew limit
to its SLVT twin when every path through it keeps the 7 ps hold margin
(9dcd804). Run on a copy of top-16 (trial eco16b) it made that one swap
with the worst slacks unchanged; top-16's ECO stage was then run again in
the flow, with finish and flat timing (top-16b, about 15 minutes).

=======================  ============================  ============================
Figure                   top-15                        top-16b
=======================  ============================  ============================
setup at SS              +16.0 ps                      +10.9 ps
hold at FF               -8.2 ps (``host_req_ready``)  +2.3 ps
route markers            3                             0
slew pins at SS          0                             0 (1 on top-16)
flat setup at SS         -55.4 ps                      -47.8 ps
flat hold at FF          -11.4 ps                      +2.5 ps
flat shift hold at FF    -0.3 ps                       +4.5 ps
=======================  ============================  ============================

The figures are the flow's extraction (finish) and flat timing
(flat-top-15, flat-top-16; the flat run of top-16b gave the same). Flat
setup is on the completion loop, from ``u_pipe0``'s completion head
through the top's retire decision into ``u_pipe3``'s head copies.

The top's global-route demand map of top-16b reads a worst bin of 112% of
its tracks and 12 bins over 100%, in the channel between the lane strip
and the pipelines' west edges (top-15: 105%, 4 bins); detailed routing
left no marker there.

5 Sign-off
==========

Each level was signed off with ``--record`` after the rows of
``signoff/pending`` named its misses. The first runs of the home and the
pipeline (signoff-home-16, signoff-pipe-16) and an ``--only`` run of the
top (check-top-16) found slack rows with nothing under them, which were
removed; top-16's recorded run (signoff-top-16) was followed by the slew
swap and signoff-top-16b.

================  ================================  =================================================
Level             Run, verdict                      Open or failed checks
================  ================================  =================================================
``kce_pipe``      signoff-pipe-16r, SIGNOFF OPEN    slack (hold -2.2 ps at SS, ``bcast_bucket[7]``)
``kce_home``      signoff-home-16r, SIGNOFF OPEN    electrical (2 slew pins at SS)
``kce_top``       signoff-top-16,  SIGNOFF OPEN     electrical (1 slew pin at SS), levels
``kce_top``       signoff-top-16b, SIGNOFF OPEN     levels
================  ================================  =================================================

Setup is +4.6, +3.5 and +10.9 ps at SS, hold -2.2 ps at SS, +7.0 and
+3.1 ps at FF. IR drop is 0.33%, 0.34% and 0.91%; mutants are 96.7% / 85%,
96.7% / 85% and 96.7% / 95%.

6 Own Checks
============

The project's checks on the final databases of pipe-16, home-16 and
top-16b (run checks-16; scan shift of the partitions and the reset check
on pipe-16 and home-16 before the top was built):

=====================  ======  ====================================================================
Check                  Result  Figure
=====================  ======  ====================================================================
scan shift             PASS    the pipeline's 24 chains, the home's 8 and the top's 124 chains of
                               227 to 244 flops, 398 of 398 clock gates open
four-state reset       PASS    no unknown control sample in 514 cycles, ports open 262 cycles after
                               reset (RTL)
start utilization      FAIL    pipe 53.23%, home 52.98%, against 52% within a point
channels               PASS    10.062 to 10.152 um
SLVT share             PASS    pipe 2.46%, home 1.33%, top 0.79%
idle power             FAIL    15.31% of full load at SS (6.966 of 45.499 mW)
summed IR drop         PASS    VDD 1.10%, VSS 1.26%
=====================  ======  ====================================================================

Idle power is 1.13 mW a pipeline, 0.735 mW at the home and 1.709 mW at
the top. ``make handoff`` wrote 33 files from the three sign-off runs
(handoff-16, PASS), and ``make pictures`` the layout pictures, the top's
static drop map (worst 5.33 mV) and its demand map (pictures-16).

7 CI
====

``.ci/run`` on a fresh clone with ``CI=true`` and an empty HOME passes
(ci-25, at 2b6bd75, exit 0 after about 17 minutes beside the top's
sign-off and the power check): the pipeline's floorplan check reads 53.2%
of its rows at the floorplan against 52 within 2, the design and
floorplan cases are each rejected for a defect of their own, and the
function runs and early sign-off pass every item they run. ci-24, at
647d8b8, gave the same, but its exit status was not captured.

8 Left Open
===========

- The pipeline's hold at SS on ``bcast_bucket[7]`` (-2.2 ps), a miss that
  this chain's layout brought; pipe-15 met hold.
- The home's 2 slew pins.
- The pipeline's start utilization against the own check's one point
  (53.23%).
- Idle power (15.31%) and flat setup (-47.8 ps).
- The port hold rule of the top's global route picked no pin on top-16,
  whose ``host_req_ready`` met hold without it; the rule's setup floor
  rests on one pin of top-15.
