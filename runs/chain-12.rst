..
   ------------------------------------------------------------------
   chain-12.rst
   Retire budget, new bench checks and the top on new views
   ------------------------------------------------------------------

=================================================================
Run chain-12: Retire Budget, Bench Survivors and the Top Rebuilt
=================================================================

This session's machine kept chain 11's build. The pipeline was rebuilt
by ``make build-kce_pipe`` at 7 threads with a new retire budget, and
the top by ``make build-levels`` at 14 threads on the views of pipe-12
and home-11b. The home was not rebuilt: home-11b is up to date, and its
figures are still home-8's. The bench gained checks aimed at the
surviving mutants, and one of them fails on the frozen RTL.

1 What Was Read First
=====================

On signoff-pipe-11 the retire inputs missed setup by 3.6 ps at SS, while
top-10's paths into the pipelines' retire pins kept +14.9 ps on the
pipeline's real views (section 3 of run chain-11). The budget is a
share between the two levels, so 10 ps of the top's share moved to the
pipeline (commit 4a80068).

The home's fetch queues were read on home-8's final database with its
extraction at FF (scripts in ``/var/cache``, one thread, not committed).
The register clocks of the fetch queues group by their clock gates as
follows.

==============================  ============================================
Group                           Clock arrival at FF (mean of every register
                                315.5 ps)
==============================  ============================================
28 gate groups                  300.8 to 330.1 ps
8 gate groups                   333.3 to 353.4 ps
==============================  ============================================

The scan connection that misses hold at FF
(``g_fetch[1].u_queue.entry_key[2][9]_reg`` to
``entry_key[3][0]_reg/SI``) runs from an early group to a late one.
Sign-off reads 65 ps between the two clocks (capture branch through
``clkbuf_leaf_4_clk``, 35.7 fF, and a clock gate whose pin delay is
37.5 ps), where the placement estimate of the global-route database gave
38 ps and +24.0 ps of hold with the HB4xp67 delay cell that is already
there. A scan delay cell by the margin rule of the top (15 ps plus
0.4 ps/um) would add 426 cells to the home and would still not reach
this pin, whose net is 1.7 um long. On top-10 the top's paths into the
home's ``fetch_key`` pins keep +23.6 ps of hold at FF, and into
``fetch_valid``, ``clear_done`` and ``cmd_key`` +51 to +86 ps. A home
build was not started: the late gate groups are a clock-tree cause that
needs a change at the tree stage, which was not designed in this chain.

2 Pipeline (pipe-12, signoff-pipe-12)
=====================================

Synthesis was up to date (its inputs do not include the budgets), so
the build ran from the floorplan. Stage results are given in the
following table, against pipe-11.

==========================  =============================================
Stage                       Result (pipe-11)
==========================  =============================================
global route                setup -15.3 ps at SS (-17.6 ps), hold +10.0
                            ps, no overflow, 24,268 cells (24,346)
route                       0 markers, 5,110 s (6,545 s)
ECO                         72 Vt swaps; setup -21.1 to -3.3 ps at SS on
                            the flow's extraction (199 swaps, -25.2 to
                            -0.5 ps), hold +4.0 ps at FF
sign-off                    SIGNOFF OPEN: setup -0.8 ps at SS on 2
                            endpoints, 1.3 ps in all (-3.6 ps, 35
                            endpoints); hold +7.1 / +9.0 / +3.6 ps at
                            SS / TT / FF (+11.9 / +11.4 / +6.3 ps);
                            port-register skew 18.6 ps; clock pin slew
                            35.9 ps; static drop 0.399% (0.437%);
                            bench, gatesim, mutants and coverage open
                            (section 3); 23 checks passed, about 34
                            minutes beside the top's build
==========================  =============================================

The retire inputs now meet. The worst path is ``req_domain[6]`` into
``p1_access[6]_reg/D``: 760 ps of budget, then an input buffer, an AND3x1
and an AO21x1, all SLVT (61 ps). The P1 data registers take their clock
at 335 ps at SS, early and derated, against 393 ps for the late clock of
``u_input.entry_access[593]_reg``, the register that the budget counts
from. The worst hold at FF, +3.6 ps, is ``bcast_bucket[7]`` into
``replica_write_bucket[7]_reg``, an input with a 20 ps floor.

3 Bench: Survivors and a Latency Fault
======================================

New checks were written for the survivors of signoff-pipe-11 and
signoff-top-10 (commit b076545). Each was first run against its mutant
applied by hand to a copy of the RTL, where it failed, and against the
RTL, where it passed. The results are given in the following table.

===========================================  ==========================================
Survivor                                     Result
===========================================  ==========================================
pipe: ``previous_bucket[3]`` inverted        caught (neighbour sweep, ``test=latency``)
pipe: ``forward_match`` stuck at 0           caught (``parked_bucket_order``)
pipe: check's bucket compare inverted        caught (first offset that sees a new
                                             version must be 0)
pipe: ``p2_fill_write && !hit`` stuck at 1   caught (``round_robin_victims``)
top: ``u_fetch.in_use[4]`` inverted          caught (``full_fetch_table``)
top: lookup's ``victim + 1`` bit 0           caught (``round_robin_victims``)
top: replay's ``ahead & parked`` at 0        survives: the new case parks in entries 0
                                             and 1, the mutant is in another entry
top: ``wait_index == release_index`` at 1    survives, for the same reason
pipe: ``u_fetch.space`` stuck at 1           no test: a fetch never meets a full table
                                             at a replay depth of 8
pipe: ``pointer_load`` at 1, reset term      no test: the pointer bank loads the value
at 0                                         it holds while no slot is valid
pipe: ``bcast_valid`` at 1 in the bucket     no test: the channel changes
write                                        ``bcast_bucket`` only with ``bcast_valid``
top: ``lane_enable`` stuck at 1              no test: a clock with nothing to load
top: ``priority_lane`` reset bit 0           no test: the Interface Specification
                                             leaves the first port after reset free
===========================================  ==========================================

The last five rows (six mutants) are arguments, not proofs. With the neighbour sweep left
out of the row's own buckets (a trial copy of the bench, sign-off runs
in ``/var/cache``), the sign-off caught 28 of 30 and 18 of 20 mutants
of the pipeline and 28 of 30 and 18 of 20 of the top, against 26/16 and
27/17 before.

With the whole sweep, ``test=latency`` fails on the frozen RTL:

.. code-block:: text

   ERROR cycle 7619: bucket 6da next to the invalidated bucket 6db,
   offset 5: key 7b41b3 answered after 27 cycles, a hit takes 8
   buckets next to an invalidated one, offsets from the command
   (H hit, R re-checked, one mark a round), -2 to 9:
   HHHH HHHH HHHH HHHH HHHH HHHH HHHH RHHR HHHH HHHH HHHH HHHH

A hit accepted 5 cycles after an invalidate command reads the replica
row at the edge that writes it. The macro may return undefined data for
the whole row, and the edge rule converts only the written bucket, so
the other seven buckets of the row compare against that data and are
fetched again (27 to 29 cycles). Responses stay correct. The Interface
Specification (section Caching and Invalidates) lets an invalidate slow
only requests of its own bucket, so this is a fault of the RTL. It is
listed in ``signoff/pending`` as the bench, gatesim, mutants and
coverage rows of every level, since the bench is shared and mutants and
coverage count only while every run passes (trial ci-fn-pipe-12 showed
coverage failing as well). The fix is a change after the freeze, which
is written up in the KCE Replica Row Collision Change for review before
any RTL is written. It was not made in this chain.

4 Top (top-12, flat-top-12)
===========================

``make build-levels`` found both partitions up to date and built the top
at 14 threads from the views of pipe-12 and home-11b, beside the
pipeline's sign-off and CI at lower priority. Stage times: views 147 and
69 s, floorplan 267 s, scan 284 s, placement 377 s, tree 566 s, global
route 2,113 s, route 3,221 s, ECO 448 s, finish 174 s, flat timing about
10 minutes. Results are given in the following table, against top-10.

==========================  =============================================
Stage                       Result (top-10)
==========================  =============================================
tree                        setup +1.9 ps at SS, hold +4.0 ps at FF
                            (-0.2 ps, +3.3 ps)
global route                hold repair 118, 40 and 64 buffers; 1,571
                            scan inputs given a delay cell (1,475); the
                            new step sized up drivers of the 1,792
                            partition input nets by 263 steps, none left
                            at the largest size; last slew rounds 0 slew
                            and 0 capacitance pins; no overflow; setup
                            +0.4 ps at SS (-19.0 ps), hold +32.6 ps at
                            SS and +9.8 ps at FF
route                       9,465 markers after the first pass, 0 after
                            the sixth
ECO, on the flow's          before: setup -51.2 ps at SS (-34.5 ps), hold
extraction                  +22.9, +11.0 and +1.8 ps at SS, TT and FF;
                            112 Vt swaps (105); after: setup -30.7 ps at
                            SS (+3.5 ps), hold +2.8 ps at FF; 0 slew and
                            0 capacitance pins (3 slew pins)
flat timing, func           setup -65.4 ps at SS
                            (``g_pipe[3].u_dispatch.lane_request[1]_reg``
                            into ``u_pipe3``'s tag macro 2; -48.3 ps);
                            hold -10.8 ps at FF
                            (``home_fetch_key[11]_reg`` into
                            ``u_home/g_fetch[0].u_queue.entry_key[1][11]_reg``;
                            -2.8 ps) and +12.2 ps at SS
flat timing, shift          hold +1.0 ps at FF, +30.4 ps at SS (+2.4 and
                            +36.9 ps)
==========================  =============================================

The partition-driver step did what it was meant to: no routed slew pin
is left at the top. Setup did not hold. The 11 failing endpoints are the
dispatch's slot counters of all four pipelines, each from a pipeline's
``cpl_valid`` output. The worst path is given below (script on top-12's
final database and extraction at SS, one thread).

.. code-block:: text

   341.8   u_pipe0/clk
   965.4 v u_pipe0/cpl_valid[2] (kce_pipe)
  1014.4 v place8239/Y (BUFx3_ASAP7_75t_SL)      32.6 fF
  1151.2 ^ _29403_/Y (NAND3x1_ASAP7_75t_SL)      136.9 ps
   ... 13 further SLVT stages, one BUFx5 over 28.6 fF
  1531.7 ^ g_pipe[0].u_dispatch.slot_count[7]_reg/D
  1535.0   capture clock (583.0 ps), required 1501.0, slack -30.7

The pipeline's completion outputs leave 623.6 ps after its clock pin.
On pipe-12 they kept +1.2 ps inside the pipeline (``cpl_valid[3]``),
against +15.6 ps on pipe-11, so about 14 ps of the top's loss comes from
the pipeline's view; the rest is the top's own route of the counter
logic, which the estimate had met. The top's capture registers take
their clock 133 ps before the pipeline's mean register clock. The retire
budget change gave the pipeline's retire inputs their 10 ps, but the
completion outputs of the same registers moved the other way.

Flat timing is worse on both sides. Its setup path enters pipe3 through
an input buffer of 137.3 ps and an AOI22x1 of 90.0 ps behind a BUFx6f
that drives the partition pin over a long net, where the top's sign-off
on the pipeline's view reads the same pins with margin (``u_pipe3/req_set[0]``
+8.6 ps in the script above). The view cannot see that input buffer's
delay: its setup and hold constraints are scalars, with no index of the
input slew (``kce_pipe_SS.lib`` of top-12's views, read for
``req_set[0]`` and ``req_slot[0..2]``), so the pipeline's first cells
are timed at the slew that the pipeline's own sign-off assumed. The hold miss lands in one
of the home's late fetch-queue gate groups of section 1.

5 Own Checks (checks-12)
========================

``make checks`` ran on chain 12's databases at lower priority beside the
sign-off runs. Its results are given in the following table.

==============================  ==============================================
Check                           Result
==============================  ==============================================
scan shift                      PASS at every level: 24 chains of 241 to 242
                                flops (pipeline), 8 of 226 to 227 (home), 124
                                of 226 to 242 through the top, every clock
                                gate open (60, 51 and 385)
four-state reset                PASS: no unknown control sample in 514 cycles,
                                ports open 262 cycles after reset
start utilization               PASS: pipeline 52.79%, home 52.55%
channels                        PASS: 6 channels of 10.152 to 10.188 um
SLVT share                      PASS: pipeline 7.49%, home 8.79%, top 8.28%
idle power, summed IR drop      not finished: the gate-level bench was
                                still compiling when the session had to
                                land, and the check was stopped; the
                                summed IR drop was taken from the
                                sign-off runs alone (ir-sum-12)
==============================  ==============================================

6 Sign-off of the Top and the Home (signoff-top-12, signoff-home-12)
=====================================================================

``make signoff-kce_top SIGNOFF_ARGS=--record`` on top-12 took about 60
minutes beside the home's sign-off and the own checks. Its figures are
given in the following table, against signoff-top-10.

==========================  =============================================
Figure                      signoff-top-12 (signoff-top-10)
==========================  =============================================
verdict                     SIGNOFF FAIL on goals alone; open slack,
                            levels, bench, gatesim, mutants, coverage;
                            22 checks passed (26)
setup at SS                 -30.7 ps, 11 endpoints (+3.5 ps)
hold at SS / TT / FF        +22.9 / +11.0 / +2.8 ps (+6.6 / +2.0 /
                            +3.1 ps)
electrical                  passed (3 slew pins)
port-register skew          30.1 ps (29.0 ps)
clock pin slew              52.4 ps (52.2 ps)
static drop, worst rail     1.05%, 7.34 mV (0.90%)
==========================  =============================================

Goals failed because the top's goals include the hit and invalidate
latencies, whose figures come from ``test=latency``, and that run fails.
Rows for the two goals were added to ``signoff/pending`` after the run;
``signoff run --only lock,levels,goals`` then showed both as open (run
so-top-12-goals). A full run with the rows in place was not made.

The home was signed off on home-11b into a folder of its own (so that
the top's levels check kept reading a complete run) and then moved into
``build/signoff/kce_home``. signoff-home-12 repeats home-8's figures
(setup +9.1 ps, hold -1.8 ps at FF, 11 slew and 2 capacitance pins, port
skew 43.3 ps, clock slew 28.9 ps, static drop 0.41%) and is OPEN with the
bench rows. ``checks/ir_sum.py`` on the three runs gives 1.15% on VDD
and 1.46% on VSS against 2% (run ir-sum-12), and ``make handoff`` wrote
33 files, each file that a sign-off run read matching that run (run
handoff-12).

CI at b011616 on a fresh clone with an empty HOME passed in about 66
minutes beside the top's build (run ci-13). Each level's function run is
PARTIAL, with bench, mutants and coverage open.

7 What Was Not Done
===================

- No RTL was changed for the latency fault, and the proposed change was
  not simulated: its four bench builds were still compiling when their
  session ended and left no result.
- The home was not rebuilt. Its next remedy is at the tree stage, for
  the late fetch-queue gate groups of section 1.
- The top's slot-counter paths and the request-data budget of the
  pipeline were not changed. Both depend on how the completion and
  request budgets are shared, which the next build must settle together
  with the RTL change.
- The partition-pin slews of top-12 were not measured.
- No release run was made; chain 12 is not a release.
