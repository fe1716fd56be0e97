..
   ------------------------------------------------------------------
   chain-10.rst
   The top rebuilt with a length-dependent scan-hold margin; a home
   global-route trial; the idle power check's bench build
   ------------------------------------------------------------------

=====================================================================
Run chain-10: Top Rebuilt With Scan Delay Cells by Net Length
=====================================================================

This session's machine kept chain 9's build. The partitions were not
changed: their final databases are chain 8's (pipe-8, home-8, written
again in partitions-9). Their views had been rewritten since the top's
last build, so the whole top was rebuilt on them by ``make kce_top`` at
14 threads (run top-10), with three changes to the top's global route.

1 The Top's Global Route
========================

1.1 The Changes
---------------

Commit 9c3e0e9, from the findings of run top-si-1 (run record chain-9,
section 2.1):

- ``scan_hold.tcl`` searches every endpoint, with no cap of 200 paths a
  group, and gives a scan input a delay cell when its hold slack is under
  15 ps plus 0.4 ps for each micron of its net's half-perimeter. The rate
  was fitted on top-8's comparison of this estimate with extraction,
  where it covers every scan input that sign-off missed; top-8 is
  therefore no test of it.
- The cells are made in the database directly, inside one incremental
  global route, since ``insert_buffer`` took about two seconds a cell at
  the top (trial top-groute-4). A check fails the stage when a new net
  has no global route.
- The scan input ports join the inputs whose minimum delay is lowered by
  30 ps for a second hold repair, since ``scan_in[121]`` into
  ``reg_rdata[8]_reg/SI`` stood at +21.7 ps at FF on the estimate and
  missed by 4.2 ps at SS at sign-off (top-8).
- Up to three rounds of slew repair and legalization end the stage
  (``groute_slew.tcl``, as tried at the home in home-9a), and a
  capacitance violation left fails it.

Both new stage checks were run on bad input first, on a copy of top-9's
global-route database (trial scan-hold-neg, script
``runs/trials/scan_hold_neg.tcl``): sourcing ``scan_hold.tcl`` with no
incremental route open stopped with "the caller must open an incremental
global route first", and cells made with none open failed the route
check ("10 new nets have no global route").

1.2 First Run (top-10a, stopped)
--------------------------------

The first global route gave only 13 scan inputs a delay cell. The
margins were keyed by the database's names, which escape the brackets
of flattened instance names (``g_pipe\[1\].u_dispatch...``), and the
paths' endpoints by the timer's, which do not, so only scan inputs of
instances without brackets matched. The stage passed (setup -18.9 ps at
SS, hold +5.2 ps at FF), and its route was stopped at its start.
Commit 258181f names each endpoint by its database pin; on the stopped
run's database, with placement parasitics, the corrected search
selected 1,666 scan inputs. The same look showed that the 30 ps margin
now reaches the scan input ports: ``scan_in[121]`` had two hold
buffers (``hold14261``, ``hold14262``) in front of its port buffer.

2 A Home Global-Route Trial (home-gr-10, failed)
================================================

Run home-9a had put two changes into the partitions' global route at
once, scan delay cells and last slew rounds, and the home's incremental
route congested after the delay cells. This trial ran the home's global
route alone with the last slew rounds and no delay cells, on a copy of
home-8's tree database, in a copy of the flow of commit 9c3e0e9, at 4
threads (2,960 s). Each round repairs slew and capacitance on the
estimate, legalizes and routes incrementally.

==========================  =====================================
Step                        Estimate after it
==========================  =====================================
end of the stage's steps    13 slew, 2 capacitance violations
                            (home-8's end of stage)
round 1: 18 buffers         incremental route congested
                            (GRT-0115); 37 slew, 3 capacitance
round 2                     6 slew, 0 capacitance
round 3                     25 slew, 0 capacitance
end                         450 overflowing edges
==========================  =====================================

So even 18 buffers overflow the home's incremental route, and the rounds
do not converge. This is the third attempt at the home's slew after
routing that failed: the ECO's slew buffers, whose routes did not
converge (eco-route-1, eco-route-2), home-9a, and this one. The home's
slew row stays pending. A remedy has to change where hold repair puts
its buffers at the ``fetch_key`` ports, or how strong they are, before
the routes are made.

3 The Idle Power Check's Bench Build (trial vbench-10)
======================================================

The gate-level bench of ``make checks-power`` had twice passed its
3,000 s build limit beside other runs. A trial build on chain 8's
netlists, at 8 build jobs and low priority beside the top's build, with
Verilator's options to split output files and functions
(``--output-split 20000 --output-split-cfuncs 20000``), took 4,567 s:
24 minutes of Verilator, then about 50 minutes of compiling. One file
stayed 40 MB: the bench's main initial block, a coroutine of about
480,000 lines with every test task inlined, which the options do not
split and one compiler run builds alone. The check's build limit is now
two hours (commit f200d2b); its build options are unchanged.

4 The Top by ``make`` (top-10)
==============================

``make kce_top TOP_THREADS=14`` ran the top from its views: views,
floorplan, scan, placement and tree at commit 9c3e0e9 (the tree's
figures: setup -0.2 ps at SS, hold +3.3 ps at FF), then global route
and the stages after it at commit 019f26b. Stage times: views 127 and
69 s, floorplan 271 s, scan 195 s, placement 199 s, tree 425 s, global
route 1,643 s, route 2,344 s, ECO 348 s, finish 137 s, flat timing
457 s.

=============================  ==========================================
Stage                          Result
=============================  ==========================================
global route                   hold repair as top-8 (86, 17 and 47
                               buffers); 1,475 scan inputs given a delay
                               cell, every new net globally routed; the
                               last slew rounds found 0 slew and 0
                               capacitance violations; no overflow;
                               setup -19.0 ps at SS, hold +27.1 ps at SS
                               and +8.3 ps at FF; 32,748 cells, 10.1% of
                               the rows
route                          9,195 markers after the first pass, 0
                               after the eighth
ECO, on the flow's extraction  before: setup -34.5 ps at SS, hold +6.6,
                               +2.0 and +3.1 ps at SS, TT and FF; 105 Vt
                               swaps; after: setup +3.5 ps at SS, hold
                               unchanged; 3 slew misses; no buffers
                               (``eco_insert_buffers`` 0)
finish                         setup +3.5 ps at SS, hold +3.1 ps at FF;
                               slew over 320 ps at ``place7222/Y``
                               (343 ps), ``_25889_/Y`` (323 ps) and
                               ``_25826_/Y`` (321 ps)
flat timing, func              setup -48.3 ps at SS
                               (``g_pipe[2].u_dispatch.lane_request[1]_reg``
                               into ``u_pipe2``'s tag macro); hold -2.8 ps
                               at FF (``g_pipe[0].u_dispatch.lane_key[81]_reg``
                               into ``u_pipe1/u_input.entry_access[279]_reg``)
                               and +6.6 ps at SS
flat timing, shift             setup met; hold +2.4 ps at FF, +36.9 ps at
                               SS
=============================  ==========================================

The three slew pins all drive partition inputs from the top's logic
strip: ``place7222`` (BUFx2) drives ``bcast_key[21]`` of both
``u_pipe0`` and ``u_pipe1``, and ``_25889_`` and ``_25826_`` (AO221x1,
SLVT) drive ``req_bucket[3]`` and ``req_key[12]`` of ``u_pipe2``
straight from the dispatch multiplexers. The global route's estimate had
them within its 20% margin, so their routed wires to the partitions'
pins came out more than a fifth slower than estimated; ``_25889_`` was
one of top-8's three slew pins as well.

5 The Top's Sign-off (signoff-top-10)
=====================================

``make signoff-kce_top SIGNOFF_ARGS=--record`` at commit f200d2b (the
top's flow is 019f26b's) took about 56 minutes, beside the own checks'
bench build at lower priority. SIGNOFF FAIL: 26 checks passed, slack
failed, electrical and levels open. Slack failed for one reason only:
the pending row ``kce_top:slack`` had nothing left under it ("nothing
fails under the pending row kce_top:slack: remove the row"), so commit
186e651 removed it.

==========================  ==============================================
Figure                      signoff-top-10 (signoff-top-8)
==========================  ==============================================
setup, SS                   +3.5 ps (+4.5 ps)
hold, SS / TT / FF          +6.6 / +2.0 / +3.1 ps (-4.2 / -4.5 / -6.6 ps)
shift mode                  setup +363.3 ps at SS; hold as in func
slew over 320 ps at SS      3 pins, worst ``place7222/Y`` 343 ps (3 pins,
                            333 ps)
port-register skew          29.0 ps at SS, bound 47.6 ps (26.4 ps)
clock pin slew, TT          52.2 ps (52.4 ps)
static IR drop              0.898% VDD, 0.899% VSS (0.90%, 0.90%)
routing, DRC deck, LVS      met; 0 router violations
mutants, all / control      27 of 30, 17 of 20 (the same)
placed cells                32,817 (cell area 4,572.0 um2)
==========================  ==============================================

The scan inputs that top-8 missed all meet. In top-10's final database
(read with a short script), ``reg_rdata[8]_reg/SI`` behind
``scan_in[121]``, the four ``g_pipe[n].u_dispatch.lane_request[0]_reg/SI``
and both ``g_port[n].u_ingress.head_entry[146]_reg/SI`` are each driven by
a delay cell (HB4xp67), and the database holds all 1,475 of them. The hold margin at TT and FF is small (2.0 and 3.1 ps). The ECO's
Vt swaps aim at 7 ps; their second hold round found no cell to swap at
2.0 ps. The flow's extraction gave the same hold figures as sign-off's.

6 Own Checks (checks-10, ir-sum-10)
===================================

The own checks ran on chain 10's final databases at lower priority,
beside the top's sign-off and release runs, as separate targets so that
the idle power check could start early. ``make checks-scan``: every
level's chains shift (the top: 124 chains of 226 to 242 flops, 29,658
scan flops, all 385 clock gates open). ``make checks-reset``: no unknown
control output in 514 cycles, ports open 262 cycles after reset.
``make checks-layout``: starting utilization 52.79% and 52.55%, channels
10.152 to 10.188 um, SLVT share 6.76%, 8.79% and 8.31% (top). All pass.

``make checks-power`` failed again. Its gate-level bench build, started
at 21:11 beside the top's sign-off and later beside both partitions'
release runs, was still compiling the bench's main initial block when
its new two-hour limit ended it. Idle power and the summed IR drop
therefore fail in checks-10. The summed drop was computed alone by
``checks/ir_sum.py build/signoff`` on the reports of signoff-top-10,
signoff-pipe-9 and signoff-home-9 (run ir-sum-10): VDD 1.25% (top
6.29 mV and home 2.43 mV), VSS 1.34% (top 6.29 mV and pipeline 3.06 mV),
against 2%. A second ``make checks-power`` ran alone apart from CI at
lower priority (checks-power-10b, about 77 minutes, most of it the bench
build): idle power 11.17% of full load (5.89 of 52.75 mW of standard
cells, every level's pins annotated), against 15%, and the summed drop as
in ir-sum-10. Both pass.

7 Release Runs and Hand-off
===========================

============================  ==========================================
Run                           Verdict
============================  ==========================================
release-top-10 (39 min)       SIGNOFF FAIL: electrical, levels; 28
                              checks passed, slack among them
release-pipe-10               SIGNOFF FAIL: slack; 28 passed
release-home-10               SIGNOFF FAIL: slack, electrical; 27 passed
handoff-10                    PASS: 33 files; every file that
                              signoff-pipe-9, signoff-home-9 and
                              signoff-top-10 read matches
============================  ==========================================

The partitions' release runs read chain 8's databases, which are also
chain 10's. Chain 10 is not a release.

CI passed on a fresh clone at ce23e36 with an empty HOME (run ci-11,
exit 0, about 48 minutes, at lower priority beside the idle power
check's bench build).

8 Next
======

- Top slew: the three pins drive partition inputs, whose routed wires
  came out more than a fifth slower than global route's estimate. Repair
  those nets with a wider margin at global route, or buffer every top
  net into a partition pin from a cell at least as strong as a BUFx4.
- Home slew and hold: hold repair at the ``fetch_key`` ports puts weak
  buffers beside the ports, driving registers about 45 um away. Any
  repair that adds cells after that congests the home's incremental
  route (home-9a, home-gr-10), so the change belongs in the hold repair
  itself, or in the floorplan's room near those ports.
- Pipeline setup: -7.2 ps at SS into the tag macros' address (three
  attempts recorded in chain-7 and chain-8).
- Idle power: the gate-level bench build needs the machine alone, or a
  bench for the power runs that does not inline every test into one
  initial block.
