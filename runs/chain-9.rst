..
   ------------------------------------------------------------------
   chain-9.rst
   A failed change to the partitions' global route, and hold and slew
   buffers in the top's ECO
   ------------------------------------------------------------------

=======================================================================
Run chain-9: Partition Global Route Change Reverted; Buffers in Top ECO
=======================================================================

This session's machine kept chain 8's build. Two changes were tried: a
last slew repair and scan delay cells at the end of the partitions' global
route (run home-9a, which failed and was reverted), and hold and slew
buffers in the top's ECO stage, routed incrementally (trial top-eco-1,
then run top-9 by ``make``). The partitions' flow is chain 8's again, so
chain 9 is chain 8's partitions (pipe-8, home-8) with the top's ECO stage
run again (top-9).

1 Partitions' Global Route (home-9a, failed)
============================================

1.1 The Change
--------------

Commit 8440819 added two steps after the last legalization of the
partitions' global route, from the findings of chain 8 (run record
chain-8, section 3.3):

- a slew and capacitance repair, followed by legalization and an
  incremental route, repeated until the stage's estimate showed no
  violation, three rounds at most; a capacitance violation left would
  fail the stage;
- at the home only, a delay cell in front of each scan input under 15 ps
  of hold (``scan_hold.tcl``), since the scan input that missed hold by
  1.8 ps at FF in signoff-home-8 had ended global route at +2.9 ps.

A trial on a copy of home-8's global-route database (home-rd-2) ran the
repair procedure with no round on that database: it reported 13 slew and
2 capacitance violations, so the new stage check would have failed there.
With the delay cells and up to three rounds, the same trial ended at 0 and
0, with 31 delay cells. That database had been saved and read again, so
its estimate was not the stage's own: global routes are not kept in the
database.

1.2 What Happened
-----------------

The home was rebuilt from synthesis with the change (the settings file
is read by every stage). home-8's global-route log is no longer on the
machine, so the steps before the new ones were not compared with it. Then:

==================================  ==========================================
Step                                Result on the stage's own estimate
==================================  ==========================================
35 scan delay cells, legalised      incremental route reports congestion
                                    (GRT-0115) for the first time
round 1                             72 slew, 1 capacitance violation
round 2                             28 slew, 2 capacitance violations
round 3                             15 slew, 2 capacitance violations
after round 3                       32 slew, 1 capacitance violation
stage end                           886 overflowing edges: stage failed
==================================  ==========================================

The incremental routes after each legalization add demand without
rerouting the other nets, and the home's global route only just meets
capacity (no overflow after 23 extra iterations in the first route). The
routes found around the congestion were longer, which raised the slew
that the rounds were meant to remove. The home's settings already recorded
overflow when delay cells on scan inputs came together with a second hold
round (home-6c, home-6d); this run had the delay cells alone and
overflowed too.

The pipeline's run of the same stage was stopped in its first global
route when the home failed. Commit c79be02 reverted the change: the
partitions' flow files are chain 8's again, byte for byte, and their
stages were run again to bring the build's stamps back to chain 8
(section 4).

2 Top Hold at Scan Inputs
=========================

2.1 Estimate Against Extraction
-------------------------------

signoff-top-8 missed hold on scan inputs only. The minimum slack of
every one of the top's 4,633 scan inputs was read on top-8's global-route
database (its own estimate, the database read again) and on its routed
database (the ECO stage's extraction, which gave -6.8 ps at FF for the
worst, where sign-off gave -6.6 ps). Run top-si-1:

================  =======  ==============================  ===========
Scan input net    inputs   slack lost, mean                worst lost
================  =======  ==============================  ===========
under 5 um        2,975    0.5 ps                          23.2 ps
5 to 40 um        1,384    0.3 to 1.0 ps                   18.6 ps
40 to 80 um       225      2.8 ps                          35.9 ps
over 80 um        49       6.7 ps                          59.8 ps
================  =======  ==============================  ===========

- ``scan_in[121]`` into ``reg_rdata[8]_reg/SI`` was at +21.7 ps at FF on
  the estimate: its 107 um net from the port's buffer was 27 ps slower
  there than extracted.
- The three ``g_pipe[n].u_dispatch.lane_request[0]_reg/SI`` inputs lost
  14 to 19 ps on short nets: their launch and capture registers hang on
  different clock taps.
- 624 scan inputs were under 15 ps at the end of top-8's global route,
  but the scan-hold step had given 199 of them a delay cell. Its path
  search took 200 paths a group, so it never saw the rest. Commit ab51454
  removed that cap. Commit ba2005c put the old search back, so that the
  top's global route would repeat top-8's, and the fix waits for the
  top's next global route.

2.2 Buffers in the Top's ECO (trial top-eco-1)
----------------------------------------------

The ECO stage's buffer insertion (``eco_buffers.tcl``) had been switched
off at every level since the partitions' incremental routes did not
converge (eco-route-1, eco-route-2). It was tried on a copy of top-8's
routed database, with top-8's swaps and extraction. First attempt: 2
slew buffers and 26 hold buffers took the worst hold from -6.8 to +7.0 ps
on the flow's extraction, but the legalization left a new BUFx24 over
the locked ``place7353`` (DPL-0033), and the run stopped. Second attempt,
with one more legalization in which every cell may move within 20 um and
4 rows: 28 cells added, 4 moved, 386 neighbours, 815 nets to route again.
The detailed router's first pass stood at 0 markers at 10% after 5
minutes. The trial was then stopped, and the same change was made in the
flow (commit f79fec7) and run by ``make`` (section 3).

3 Buffers in the Top's ECO by ``make`` (top-9, failed)
======================================================

``make kce_top TOP_THREADS=14`` at commit ba2005c ran the top's global
route again (its stamp had been removed by a stopped start at f79fec7); it
wrote top-8's figures (setup -18.9 ps at SS, hold +7.6 ps at FF, 31,468
cells, no overflow), and the route stage was up to date. The ECO stage
then took 5,553 s:

==============================  ===========================================
Step                            Result
==============================  ===========================================
Vt swaps                        74, as top-8: hold -6.8 ps at FF
buffers                         2 slew, 26 hold; 4 cells moved by the
                                second legalization; 820 nets to route
route, passes 1 and 2           3,210 and 799 markers
third pass                      DRT-1231 at
                                ``g_port[1].u_order.queue_tag[166]_reg/D``
route again (that cell's        10,350, 2,329, 1,782 and 802 markers,
5 nets freed as well)           then 760 in each of the last 9 passes
==============================  ===========================================

Of the 760 markers, 623 are metal spacing, 78 end-of-line keep-out, 40
shorts and 19 others. VDD or VSS appears 535 times among their sources,
and 623 of the markers lie west of x = 60 um, in the lane strip. The top's own route had reached 0 markers in
five passes from 9,403. The second start seems to have routed far more
than the 820 nets (its first pass had more markers than the whole top's
first route), but this was not checked. Commit bdd7471 switched the top's
buffers off again, so the flow is top-8's.

The stage's finish was stopped when it started, but it had already
written the buffered database over ``build/kce_top/final.odb``,
``final.def``, ``final.v`` and ``final.spef``. ``final.gds`` is still
top-8's. A second ``make kce_top`` was stopped at its first stage, since
the partitions' views had to be written again (section 4) and the whole
top would have followed. The top's build on this machine is therefore
not a consistent one. The next ``make signoff`` rebuilds the top from
its views.

4 Partitions: Stages Run Again, Same Databases
==============================================

After the revert, ``make build-kce_home`` and ``make build-kce_pipe``
(c79be02 and ba2005c, 7 threads, low priority) ran the home from
synthesis and the pipeline from global route again. The route stages
were up to date: their input hashes, which chain the earlier stages'
stamps, matched chain 8's. Eco, finish and views ran again because
``eco_buffers.tcl`` had changed (f79fec7); the partitions do not insert
buffers. Results, against the manifest of handoff-8:

- ``final.odb``: byte for byte chain 8's (sha256 5b350425... pipeline,
  6a3f76e6... home);
- ``final.spef``: equal apart from its date line;
- ``final.gds``: same size; 528 (pipeline) and 774 (home) bytes differ,
  which is consistent with the structures' dates changing.

``make signoff-kce_pipe signoff-kce_home SIGNOFF_ARGS=--record`` then ran
side by side, beside the top's ECO (signoff-pipe-9, signoff-home-9).
Both were SIGNOFF OPEN with chain 8's verdicts, and ``runs/signoff.csv``
was left unchanged, since the recorded figures were the same.

5 Runs That Could Not Finish
============================

CI passed on a fresh clone at bdd7471 (ci-10, exit 0, about 51 minutes,
at lower priority beside the trial below).


- checks-power-8b: ``make checks-power`` on chain 8, beside the home's
  build and the top's release run. The gate-level bench build reached its
  3,000 s limit again, so idle power and the summed IR drop fail. The
  build needs the machine to itself, or more jobs.
- release-top-8b: ``signoff run signoff/kce_top.toml --release`` on
  top-8, beside the home's build at lower priority. The command's own
  60-minute time-out ended its ``clocks`` check (ERROR). The run was
  stopped after 64 minutes, so there is no verdict. The top's release run
  has still not been made.

5.1 A Top Global Route Trial (top-groute-4)
-------------------------------------------

A trial of the top's global route on a copy of top-8's tree database,
at 8 threads beside CI, had three changes: the scan input ports among
the inputs whose minimum delay is lowered by 30 ps for hold repair, the
uncapped scan-hold search, and the last slew rounds (report only). Hold
repair put in 86, 17 and 47 buffers. The uncapped scan-hold step was
still inserting delay cells when the trial was stopped for the end of
the session: 611 RSZ-0069 warnings, one for each insertion on a
single-load net. It reached no figure. At the top, each insertion takes
seconds, so hundreds of them add a long step to the stage.

6 Next
======

- Home slew: the hold buffers at the ``fetch_key`` ports need a remedy
  that adds no incremental-route demand to the home, such as drive
  strength or placement of the hold repair itself, or a routed ECO that
  converges.
- Top hold at scan inputs: the uncapped scan-hold search (ab51454), a
  margin for long scan-input nets (section 2.1), and the scan input ports
  among the inputs whose minimum delay global route lowers by 30 ps for
  hold repair.
- ECO buffers: find why the second start of the incremental detailed
  route stalls (top-9), before any level inserts buffers after routing.
