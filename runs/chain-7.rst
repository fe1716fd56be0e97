..
   ------------------------------------------------------------------
   chain-7.rst
   Every level rebuilt on the idle-gated RTL
   ------------------------------------------------------------------

================================================
Run chain-7: Every Level on the Idle-Gated RTL
================================================

Chain 7 rebuilt the home and the top on the idle-gated RTL (319a7a4) after
the cause of the home's failed global routes in chain 6 was found in the
clock tree stage. The partitions were built at 7 threads each and the top
at 8, by ``make`` from commit 2bebba7.

1 Cause of the Home's Failed Builds
===================================

The home builds of chain 6 differed from the frozen-RTL trial from the
clock tree stage on. Trial home-7 ran the tree stage of commit 24d22e8 on
the placed database of home-6e (idle-gated RTL) and on that of an earlier
frozen-RTL build (trial eco-dev), and wrote the mean SS arrival of the registers below each clock gate
after the tree builder, after the far-register leaves and after the
balance to the mean.

- After the tree builder, both trees were alike: gate groups between 437
  and 510 ps, mean 472.7 ps (idle-gated) and 483.0 ps (frozen).
- The far-register step then put 40 leaves into the idle-gated tree
  (16 into the frozen one). 23 of them served eight fetch-queue entry
  groups of 24 registers each (``g_fetch[2].u_queue.entry_key``), whose
  registers the placer had spread from 126 to 184 um in y. Their new
  leaves were fed through a repeater from the clock gate's output, an
  ICGx1 sized for one tree buffer, and each whole group moved from about
  490 ps to between 565 and 602 ps.
- The balance to the mean could not take those groups back, since it
  removes delay buffers and adds buffers in front of gates, so it chased
  the raised mean with 79 gate buffers and one removal (80 moves, the
  round limit). The longer tree then launched ``op_bucket`` registers late
  into the version macro, and global route overflowed.

The host data enable itself adds no gate: the home has the same 54 clock
nets with the same fan-outs in both RTLs. What changed was the placement of
the fetch-queue entries. Commit 2bebba7 stops a far leaf from taking a
clock gate's output unless the leaf hangs on it directly. On the same
placed database the far leaves then hang on the tree buffer below the gate
(runs of 21 to 49 um), the balance makes 23 moves (8 delay buffers removed,
15 gate buffers) and the mean arrival falls to 462.8 ps at SS.

2 Home (home-7)
===============

==============================  =====================================
Stage                           Figure
==============================  =====================================
tree                            setup +8.4 ps, hold +3.7 ps, 23 moves
global route                    setup -17.9 ps, hold +2.5 ps, overflow 0
detailed route                  0 markers, 0 antenna violations
ECO (202 Vt swaps)              setup +4.6 ps, hold -4.0 ps at FF
cells, utilization at route     9,847, 76.1%
==============================  =====================================

Preliminary sign-off so-home-7 (slack, clocks, electrical, IR, equiv, rtl):

- equiv and rtl pass: the layout is now of the head's RTL.
- clocks pass: port registers within 44.4 ps of the mean at SS (was
  49.3 ps in home-5, bound 47.6 ps), clock pin slew 31.5 ps at TT.
- setup +1.1 ps at SS; hold -4.0 ps at FF on one scan connection,
  ``fill_context[87]_reg/QN`` to ``fill_context[88]_reg/SI``, whose clocks
  come from two leaves of one gate about 61 ps apart, with no cell between
  them for the ECO's Vt swaps.
- slew: 22 pins over 320 ps at SS, worst 583 ps at
  ``g_fetch[1].u_queue.entry_key[0][13]_reg/D`` behind hold buffer
  ``hold2884``, which feeds two entry-key registers far apart and is
  28.9 fF over its 23.0 fF capacitance limit.
- IR 0.30% on VDD and 0.34% on VSS.

3 Pipeline (pipe-7)
===================

The tree stage's change does not touch the pipeline, which sets no
far-register reach, but the stage's script changed, so the pipeline was
built again from the tree on. Its final netlist is pipe-6's bit for bit
(same checksum of ``final.v``), and signoff-pipe-7 repeats signoff-pipe-6:
SIGNOFF OPEN on setup alone, -7.2 ps at SS on the request inputs into the
tag macros.

A trial of hold-buffer removal at global route was run on pipe-6's global
route database: a hold buffer on a path short of 15 ps of setup was to be
taken out when every path through it kept the hold margin without it. Of
2,590 hold buffers, 21 were on such paths and only one could go, and the
worst setup did not move (-30.7 ps). The change was not kept. The request
path's hold buffer (``hold4070``) has 44.7 ps of hold slack at FF in the
routed database, but not at global route, where it was placed.

4 Top (top-7)
=============

The top was built by ``make build-levels`` on the views of pipe-7 and
home-7, with the global route settings that trial top-groute-3 had tried
on top-5's tree (setup repaired to a 15 ps margin, hold repaired twice,
the home's arcs given 5% more early derate for hold) and leaves of at most
12 registers.

==============================  ===========================================
Stage                           Figure
==============================  ===========================================
tree                            4,633 registers, mean 629.3 ps at SS,
                                603.6 to 644.5 ps, none beyond 47.6 ps
global route                    setup +4.0 ps, hold +17.1 ps (SS) and
                                +5.0 ps (FF), overflow 0
detailed route                  0 markers, 0 antenna violations (2,336 s)
ECO (197 Vt swaps)              setup -51.3 to -14.4 ps at SS; hold -4.4 ps
                                at TT and -3.5 ps at FF, unchanged
cells                           31,362
==============================  ===========================================

Preliminary sign-off so-top-7 (slack, clocks, electrical, levels, IR):

- clocks pass: port registers within 33.2 ps of the mean at SS, clock pin
  slew 54.4 ps at TT (top-5: 64.2 ps on 6 pins).
- IR 1.04% on VDD and 1.01% on VSS against 1.5%.
- setup -14.4 ps at SS on 7 endpoints, ``u_pipe0/cpl_valid[2]`` into
  ``g_pipe[1].u_dispatch.slot_count[7]_reg`` through 13 levels of SLVT
  logic (top-5: -27.1 ps on 11).
- hold +1.1 ps at SS, -4.4 ps at TT and -3.5 ps at FF on 3 scan
  connections, ``g_port[0].u_egress.room_reg/QN`` into
  ``g_port[0].u_ingress.head_entry[146]_reg/SI`` (top-5: -12.4 / -9.9 /
  -8.5 ps on 5 to 11).
- slew: 3 pins over 320 ps at SS, worst ``place7200/Y`` 373 ps.

Flat timing (flat-top-7, every level's final netlist and parasitics):
setup -63.9 ps at SS from ``g_pipe[3].u_dispatch.lane_request[0]_reg``
into ``u_pipe3/p1_access[38]_reg``, hold -8.0 ps at FF from
``g_pipe[0].u_dispatch.lane_key[80]_reg`` into
``u_pipe1/u_input.entry_access[427]_reg``; shift mode met (hold +12.2 ps
at SS and +5.1 ps at FF).

5 Sign-off and Own Checks
=========================

=========  ==============  ============================================
Level      Run             Verdict
=========  ==============  ============================================
pipeline   signoff-pipe-7  SIGNOFF OPEN: slack
home       signoff-home-7  SIGNOFF OPEN: slack, electrical
top        signoff-top-7   SIGNOFF OPEN: slack, electrical, levels
=========  ==============  ============================================

The own checks of checks-7 all pass. Idle standard-cell power is 11.21% of
full load (5.92 of 52.82 mW, against 15%); on the frozen RTL it was
19.49% (checks-5), and each pipeline's idle power fell from about 1.98 to
0.78 mW. The summed static drop is 1.37% on VDD and 1.44% on VSS, from the
sign-off figures of signoff-top-7, signoff-pipe-7 and signoff-home-7.
``make handoff`` passed with 33 files (handoff-7). A fresh clone's
``.ci/run`` with an empty HOME passed at b75846f in about 33 minutes
(ci-7).
