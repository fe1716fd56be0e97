..
   ------------------------------------------------------------------
   chain-15.rst
   Replays among fills of their set mended, every level laid out again
   ------------------------------------------------------------------

=====================================================================
Run chain-15: Fill Hold for Released Accesses and the Levels Rebuilt
=====================================================================

This session began with the databases of chain 14 in the build folder
(pipe-14, home-13, top-14). The pipeline's RTL was changed so that fills
of a set wait for the accesses that an earlier fill of the set released,
the home was laid out again with a wider slew margin at global route and
buffers beside slow inputs, and the top with a hold margin at the
pipelines' clock pins. Every level was built again from synthesis and
signed off again.

1 Bench and RTL
===============

The new case is the phase ``replays_among_fills`` at the end of
``test=invalidate`` (also run alone as ``test=among_fills``). It runs six
rounds for each cycle of k's host data from 3 to 10 after the other keys'
requests, with no invalidate: four keys of k's set fill the pipeline set's
four ways, four more keys of the set hit in the home, and k's data comes in
the given cycle. k must be answered within 40 cycles of its first host
data and read from the host once. It fails on the RTL of 59cc77f and passes
on the RTL of this chain (runs bench-33f and bench-33).

==========================  =========================================================================
Run                         Result
==========================  =========================================================================
bench-33f, RTL of 59cc77f   ``test=invalidate,seed=5 BENCH FAIL``: ``replay among fills of its set, k
                            data in cycle 5 of the round: key e0f2b7 answered 704 cycles after its
                            first host data, bound 40, and read 7 times during 6 rounds``; cycles 6 to
                            9 fail alike, cycles 3, 4 and 10 are answered from the first data
bench-33, RTL of 22ccb11    12 of 12 runs BENCH PASS; k answered 18 to 25 cycles after its first host
                            data with one read at every cycle from 3 to 10
==========================  =========================================================================

The mend is in the pipeline alone (d0150ea). A released access that
replays right behind a fill of its set retries, since the fill's tag
write meets its tag read, and fills take P0 ahead of replays, so four
fills of other keys behind k's own moved the victim round to k's way
before k read the tags. The replay buffer now marks each entry that a
fill releases until a replay of it has read the tags and either completed
or parked for a new fetch. While a marked entry is ready or in the
pipeline, the fetch table holds back the fills of its set, and the fill
pick takes the lowest fill that is not held, so fills of other sets go
on. The hold is registered: the one fill that can enter at the next tag
slot after a release is not held, and it cannot take the released way,
since the victim pointer has moved on from every way that a fill writes.
An entry that waits in bucket order behind an older parked access does
not hold fills, since the older access may wait on one of them, so its
way can still be replaced while it waits.

The requests of the other keys of the set wait longer for the held fills:
in the new phase they are answered 27 to 62 cycles after acceptance, where
the RTL of 59cc77f took 35 to 37. The throughput and latency figures of
``test=workload``, ``test=random`` and ``test=latency`` did not change
(4.20 and 2.71 G checks/s, hit latency 8 cycles).

The case depends on the bench's timing: its fault window lies at cycles 5
to 9 of the round on this bench, and on the mended RTL the bench cannot
show that the window is still reached. The home's victim pointer is shared
by all sets, so the phase repeats its passes over the home's four keys
(up to 8) until one pass reads nothing from the host.

The pipeline's sign-off first left two mutants of the hold alive (entry
4's ready term, entry 6's mark; signoff-pipe-15). The phase now also puts
k's access in each of the 8 replay entries, with k's data in cycles 5, 7
and 9 and the other keys' waiters parked behind a miss of their bucket,
so that k's own retries leave it ready but not in flight (e0d4649). Each
mutant, applied by hand to a copy of the RTL outside the repository,
fails it (``replay entry 4 ... answered 85 cycles after its host data,
bound 40``; entry 6, 80 cycles), the RTL of 59cc77f fails it from entry 0,
and all 12 runs pass on this chain's RTL (bench-33c). Both mutants are
caught at sign-off since (signoff-pipe-15c). Each entry is tried on one
pipeline, and neither mutant fails with k's data in cycles 3, 4 or 10.

2 Protocol Models
=================

The pipeline model now carries the hold (``FILL_HOLD``), with an access
parked in bucket order armed as soon as no older entry waits on a fetch,
as the RTL replays it. The message model installs a fill in one step with
any victim and counts progress from the last eviction, so it has no such
rule. The case of the open finding, every wait counted in the second start
state alone, gave no verdict with the hold in 2,400 s (69,740,000 states)
and exceeded the bound without it in 890 s (30,652,288 states), on the
trace of the second fill after a release evicting the way before the
replay (run model-15). The finding is narrowed, not closed: an access
released while it waits in bucket order behind an older parked access
holds no fill, so the models' progress bound is still counted from the
last eviction. Two rule mutants that failed on the wake-up check in
model-14 (``ARM_AT_WRITE``, ``MATCH_AHEAD``) survive 300 s with the new
arming. The full runs, the rest of the quick set and the message model
were not run again (KCE Protocol Models, section Results).

3 Home Slew
===========

Global route of home-13 read the slews of its long nets 1.45 to 1.5 times
below extraction, and those of its long input nets up to 1.8 times
(``table_base[38]`` 213 against 384 ps). The repair after legalisation
now keeps a 35% margin (was 20%), and an input whose loads read over
160 ps on the estimate gets a ``BUFx4`` beside its pin, 39 ports
(bbcc701). On home-13's tree database the stage left no overflow, setup
-1.3 ps and hold +1.4 ps (trial home-15g), and the build home-15 gave the
same.

================  =================  ==================  ==========================
Run               Slew pins at SS    Capacitance pins    Slack
================  =================  ==================  ==========================
home-13           47, worst 384 ps   0                   setup +1.3, hold +1.3 ps
home-15           17, worst 708 ps   1, 46.2 fF          setup +2.8, hold -1.4 ps
================  =================  ==================  ==========================

The long nets of home-13 are gone. Three of home-15's pins are on one
net, the scan and output connection of ``fill_context[75]_reg``: its two
loads lie 58 um apart, but the detailed route took about 45 fF and 6.2
kohm for it, a detour that global route did not show, so the flop's QN
reaches 606 ps and the output inverter's input 708 ps. Eleven pins are
loads of one net 1 to 3 ps over the limit, and three more are single
nets up to 353 ps. The hold miss is the input ``fetch_key[0]`` into the
fetch queue, -1.4 ps at FF, where the ECO's Vt swaps found no LVT cell to
swap. A trial of the ECO's buffer step on home-15 (``eco_insert_buffers``
1 in a copy of the flow: 8 slew and 4 hold buffers) gave the router 816
nets to route again, the new cells' neighbours included (trial
home-eco-15).

4 Pipeline Layout
=================

pipe-15 meets hold (+6.6 ps at FF) and every check but setup, which
misses by 10.6 ps at SS on 78 endpoints, all from the ``cpl_retire``
inputs into the completion pointers and their four copies, against the
inputs' 710 ps budget (signoff-pipe-15b). pipe-14 met the same paths by
3.5 ps on the RTL before this chain's mend, which does not touch them:
global route read -10.9 ps (pipe-14 -8.6), and detailed routing left
-17.9 ps where pipe-14's had gained 2 ps. The ECO's 1,254 Vt swaps took it
to -8.3 ps on the flow's extraction. The path runs from the input's buffer
through the retire terms (one gate each, driving all 80 pointer bits of a
port) and a fan-out buffer into the pointers' AO221 next state.

5 Top Layout
============

The top's global route now repairs hold in two passes. The first keeps
the port and home margins of earlier chains. The second gives the
pipelines' clock pins 25 ps more hold uncertainty, with the inputs'
minimum delay raised by as much, since this estimate puts the top's tree
nets at up to 1.7 times their extracted load: on top-14, hold from
``g_pipe[1].u_dispatch.slot[2]_reg`` into ``u_pipe1/req_slot[2]`` read
+16.7 ps at global route and -9.7 ps at sign-off, with the launch clock 30
ps earlier on the routed wires (``clkbuf_0_g_pipe[0].u_dispatch.clk`` 18.2
fF estimated, 10.8 fF extracted). A first trial with both margins in one
pass put them on the port paths into the home as well, and 1,628
endpoints failed the repair's margin (trial top-15g, stopped). Scan inputs
get their delay cell below 22 ps instead of 15 (4,435 cells, 1,463 on
top-14), after top-14's 2.3 ps miss at TT on
``g_port[0].u_egress.open_reg/SI``.

top-15 was built on the views of pipe-15 and home-15 (``make kce_top`` at
14 threads, 6162d57). On the flow's extraction:

=======================  ============================  ============================
Figure                   top-14                        top-15
=======================  ============================  ============================
setup at SS              -3.9 ps (completion loop)     +16.0 ps
hold at FF               -9.7 ps (``req_slot``)        -8.2 ps (``host_req_ready``)
worst pipeline input     -9.7 ps                       +1.7 ps
hold at FF
route markers            0                             3
flat setup at SS         -55.0 ps                      -55.4 ps
flat hold at FF          -19.8 ps                      -11.4 ps
flat shift hold at FF    +2.2 ps                       -0.3 ps
=======================  ============================  ============================

The pipelines' inputs now meet hold. The miss left is the input
``host_req_ready``, which reaches ``u_home`` through its port buffer
alone: the home view's hold requirement there is above the port's minimum
arrival, and the top's repair found no delay to add within its setup
margin. The three route markers are shorts of one net, ``net718``, with
``u_pipe0``'s obstruction on M4 to M6 at (159.6, 21.7) um. Flat hold
(``g_pipe[1].u_dispatch.slot[0]_reg`` into ``u_pipe1``'s input queue) is
0.6 ps worse than the -10.8 ps of flat-top-12, and flat setup is now on
the request path of ``g_pipe[3].u_dispatch.lane_request[1]_reg`` into
``u_pipe3``'s tag macro.

6 Sign-off
==========

Each level was signed off with ``--record`` after the rows of
``signoff/pending`` named its misses; the first runs of the partitions
(signoff-pipe-15, signoff-home-15) gave SIGNOFF FAIL before the rows
were written, and the second (signoff-pipe-15b, signoff-home-15b) ran with
the bench before its replay entry cases.

================  ================================  =================================================
Level             Run, verdict                      Open or failed checks
================  ================================  =================================================
``kce_pipe``      signoff-pipe-15c, SIGNOFF OPEN    slack (setup -10.6 ps at SS, ``cpl_retire``)
``kce_home``      signoff-home-15c, SIGNOFF OPEN    slack (hold -1.4 ps at FF), electrical (17 slew
                                                    pins and one capacitance pin at SS)
``kce_top``       signoff-top-15, SIGNOFF FAIL      routing (3 shorts of ``net718`` with ``u_pipe0``'s
                                                    obstruction, no pending row during the run);
                                                    slack (hold -7.6 ps at FF), levels
================  ================================  =================================================

The top's routing row was written after its run, and ``signoff run
--only slack,routing,levels`` then gave OPEN on all three (run
check-top-pending-15). Mutants are 96.7% / 90% at the pipeline, 96.7% /
85% at the home and 96.7% / 95% at the top; the pipeline's survivors are
those of chain 14. IR drop is 0.33%, 0.34% and 1.01%.

7 Own Checks
============

The project's checks on the final databases of pipe-15, home-15 and
top-15 (run checks-15):

=====================  ======  ====================================================================
Check                  Result  Figure
=====================  ======  ====================================================================
scan shift             PASS    every level; the top's 124 chains of 227 to 244 flops, 398 of 398
                               clock gates open
four-state reset       PASS    no unknown control sample in 514 cycles, ports open 262 cycles after
                               reset (RTL)
start utilization      FAIL    pipe 54.22%, home 52.98%, against 52% within a point
channels               PASS    10.062 to 10.152 um
SLVT share             PASS    pipe 2.75%, home 1.27%, top 0.71%
idle power             FAIL    15.39% of full load at SS (7.071 of 45.953 mW)
summed IR drop         PASS    VDD 1.34%, VSS 1.20%
=====================  ======  ====================================================================

The pipeline's utilization rose with the fill hold, whose set compares
add 894 cells and 101 um2 at synthesis (2,988 to 3,089 um2). Idle power is
1.15 mW a pipeline, 0.734 mW at the home and 1.737 mW at the top.

8 Trials for the Open Items
===========================

Three trials were made for the misses above and none of them landed in
the flow.

- The ECO's buffer step on a copy of home-15 (trial home-eco-15, low
  priority): 8 slew and 4 hold buffers, 816 nets routed again, no marker
  after 1 h 23 min. On the flow's extraction it left setup +5.2 ps, hold
  +7.0 ps and 2 slew pins (``_11125_/A`` 478 ps, ``_11184_/Y`` 332 ps).
  Taking it in changes the home's views, so the top would have to be
  built again.
- Rerouting ``net718`` alone on top-15's ECO database (trial top-net718):
  with the net's wire destroyed, the detailed router took the guides of
  every net again, and it was stopped after three minutes.
- A completion block in which each pointer copy advances from its own
  flops with its own retire terms (branch ``pipe-retire``, synthesized
  with 384 more cells, all 12 bench runs passing), built at 4 threads and
  low priority beside this chain's runs (trial pipe-retire). Its global
  route read -33.0 ps at SS on ``req_valid``, a path the change does not
  touch, so the thread count's other placement says nothing of the
  retire paths; the trial was stopped in detailed routing.
