..
   ------------------------------------------------------------------
   chain-14.rst
   Forced replay faults mended, every level laid out again
   ------------------------------------------------------------------

=====================================================================
Run chain-14: Forced Replay Faults Mended and the Levels Rebuilt
=====================================================================

This session began with chain 13's partition databases in the build
folder (pipe-13b, home-13) and no top. The pipeline's RTL was changed for
two faults of the forced replays, the top's RTL for its slot-count timing
and its idle power, and the pipeline and the top were laid out again.
The home's RTL did not change; its slew repair was tried twice and did not
land, so the home stays home-13.

1 Bench and RTL
===============

Both cases below fail on the RTL of fb92827 and pass on the RTL of this
chain (tb/run_bench.sh, 12 of 12 runs BENCH PASS at 0e4750e, run
bench-32). Each is a phase of an existing run, since the sign-off takes
at most 12 runs, and each also runs alone under its own test name.

==============================  =========================  ===================================================
Fault                           Run and phase              Failing line on fb92827
==============================  =========================  ===================================================
forced replay beside a fill of  ``test=invalidate``,       ``replay beside a fill, x data 4 cycles after k's:
its set                         ``beside_fill``            key 863245 answered 877 cycles after its first host
                                                           data (933 after acceptance, 14 reads), bound 40``
later request of one key        ``test=order``,            ``two requests of key 887ea2 on tx_req0, second
answered from an older entry    ``pair_entry``             invalidate 8 cycles from the host data of b0c1b5:
                                                           the later, accepted at cycle 6990, answered from
                                                           entry 1, the earlier, accepted at 6954, from entry 2``
==============================  =========================  ===================================================

The first case runs 14 rounds of 64 cycles and sweeps the gap of the
other key's data behind k's from 4 to 6 cycles, the least that
``host_rsp_ready`` allows at the top. On the mended RTL k is answered 26
cycles after its first host data at a gap of 4 and 18 cycles at 5 and 6,
against the bench's bound of 40 (the engine's share of a miss that the
progress phases already use). The second case sweeps the second
invalidate from 2 cycles before to 13 cycles after m's data; on fb92827
the fault shows at 8 to 11 cycles after it.

The mends are in the pipeline alone (88364f8):

- Fills take the key's way, else an invalid way, else the round-robin
  victim. A stale way of another key is no longer preferred to the
  victim, and the victim moves on from every way that a fill writes, so
  the way that a stale fill has just written is never the next victim.
- An access keeps the forced mark until it completes. A forced access
  whose way was replaced before it replayed waits on a fetch made after
  the fill that released it, and so after its acceptance, and takes that
  fill whether stale or not.
- A forced replay in P1 to P4 behind an access of its bucket that the
  edge rule converts at the same edge parks too, without a fetch and
  keeping its mark.

Both cases depend on the bench's timing: on the mended RTL the bench
cannot show that the fault's window is still reached, and the bench's
general pair check leaves out pairs with an invalidate of the key
between them, so its random runs do not catch the second case.

2 Protocol Models
=================

Both models now carry the rules of section 1 (``VICTIM_BEFORE_STALE``,
``VICTIM_MOVES_ON``, ``KEEP_FORCED``, ``FORCED_ORDER_PARK``) and an order
check that covers forced replays (``CHECK_FORCED_ORDER``). The script's
quick run (rule mutants and their bases) fails each new rule switched
off on its own with the expected property; four older rule mutants
survive 300 s (``EDGE_RULE``, ``EDGE_RULE_ENTERING``, ``PARK_TAKES_OLDER``,
``BUBBLE_TWO`` with the wake-up check off) and the ``MARK_EARLY`` mutant
overflowed the model's fill queue before the queue was deepened. The two
open findings of chain 13 are fixed by the new rules (KCE Protocol
Models, section Counterexamples and Fixes). A new finding stays open: in
a thrashed set every eviction costs a parked forced access one more
fetch, so the bound holds only when counted from the last eviction.

3 Mutants
=========

``signoff run --only bench,mutants`` at each level, before and after the
bench cases of this chain (on the RTL of 5eea03b):

==========  =======================  =======================
Level       before (all / control)   after (all / control)
==========  =======================  =======================
kce_top     86.7% / 95%              96.7% / 95%
kce_pipe    96.7% / 85%              96.7% / 90%
kce_home    96.7% / 85%              96.7% / 85%
==========  =======================  =======================

The top's survivors of chain 13 (the early mark in ``u_pipe1``, a stale
mark compare in ``u_pipe3``, the collision term in ``u_pipe0``) are
caught by phases that now run on every pipeline and every fetch and
replay entry, and a new mutant of the victim pointer by a refill phase of
``test=order``. Each new check was seen to fail on the mutation applied by
hand to a copy of the RTL outside the repository. Two survivors remain at
the top: the lane clock gate's enable stuck at 1, which only adds edges
at which every register there holds or reloads its value, and the reset
value of pipeline 3's dispatch priority, which swaps the first of two
tied requests of the two ports after a reset, an order that the
specification leaves free. Both are arguments, not proofs.

4 Top RTL
=========

The slot counters of the dispatch missed setup by 30.7 ps at SS on
top-12, from the pipelines' completion valids through the order unit's
retire decision and then the count's adder. The counts after none, one
and two retires are now formed from registers, and the retires select
among them in ``kce_top_slot_select``, which synthesis maps on its own
first (ca747f2). On the synthesized netlist with ideal clocks and the
views of pipe-13b, the worst path from a completion valid into the slot
counts went from 497.9 to 459.5 ps at SS (trial slot-select-1).

The idle power check on the databases at hand (pipe-13b, home-13 and the
tree stage of trial top-14a, run checks-power-early) read 16.51% of full
load at SS, 0.63 V, 100 C. Of the top's 2.33 mW in the idle window, its
487 free-running registers took 0.54 mW, 277 of them in the register
block: six event counters that loaded every cycle, the register port
inputs, and the table base, whose reset overrode its load so that
synthesis gave it no bank gate. These now load only when written
(ed2d550), which gives 9 more bank gates (94 to 103) on the same 4,633
flops.

5 Home Slew Trials
==================

The 47 slew pins of home-13 lie on 13 nets: input ports whose first cell
stands 140 to 176 um from the pin (``table_base[38]``, 384 ps), three
INVx1 drivers of 100 um nets with 5 loads, and buffers with 60 to 78
loads. On home-13's global-route database the same pins read 1.45 to
1.8 times lower (``wire1434/A`` 213.4 ps against 384.4 ps at sign-off),
so the stage's repair with its 20% margin saw none of them.

- home-eco-14a: the ECO stage with slew buffers on the routed database.
  The repair put 29 buffers on 29 nets, and with the nets of every cell
  within 1 um, 1,401 nets were routed again. Detailed routing stood at
  8,708 markers after its first pass and 7,114 halfway through the
  second, after 20 minutes; stopped.
- home-eco-14b: the same with only the 64 changed nets routed again. The
  router's first pass went the same way (2,207 markers at 30%, 3,401 at
  60%); stopped. The neighbours are not the cause.
- home-14: a new build with a 40% slew margin at global route and a
  buffer beside every input pin whose nearest cell lies more than 40 um
  away (202 such pins). Global route ended with 2 overflowing vertical
  edges at y 88 um, by one track each, and the stage failed.

None of these changes stayed in the tree. A further build could not have
reached the top in the session, so the home stays home-13 and its slew
miss is listed.

6 Pipeline (pipe-14, signoff-pipe-14b)
======================================

The pipeline was built by ``make build-kce_pipe`` at 7 threads on the RTL
of 88364f8, beside the home and top trials. Its first global route broke
when ``flow/groute.tcl`` was edited while the stage ran (the tool reads the
script as it goes), and the stage was run again. Stage figures are given in
the following table, from the stages' own reports.

============  ==========  ===========  ==========  ========  =========
Stage         Setup WNS   Setup TNS    Hold WNS    Overflow  SLVT
============  ==========  ===========  ==========  ========  =========
place         -1.6 ps     -2.6 ps
clock tree    -7.5 ps     -66.3 ps     +1.0 ps               7.0%
global route  -8.6 ps     -610.3 ps    +8.6 ps     0         6.9%
final         +1.2 ps     0.0 ps       +2.4 ps     0         3.7%
============  ==========  ===========  ==========  ========  =========

Detailed routing ended with no violation in 5,034 s. The ECO's log reads:

.. code-block:: text

   before repair:  setup_SS -6.4  hold_SS 5.3  setup_TT 46.1  hold_TT 7.7  setup_FF 69.2  hold_FF 2.4
   swap round 1: 199 cells, setup 1.2 ps
   leakage recovery: 1004 cells to LVT, setup 1.2 ps against 1.2 ps before
   after repair:  setup_SS 1.2  hold_SS 5.3  setup_TT 44.6  hold_TT 7.7  setup_FF 69.7  hold_FF 2.4

At global route the retire inputs into the completion pointers still
missed (-7.3 ps), with the pointers' clock 56.6 ps before the register
that the budgets count from and an LVT capture flop. The ECO's swaps took
the path's cells and flops to SLVT. signoff-pipe-14 then gave SIGNOFF FAIL
on one item alone, the pending row ``kce_pipe:slack`` with nothing under
it. With the row gone, signoff-pipe-14b (about 17 minutes beside the
top's build) gave SIGNOFF PASS: setup +3.5 ps at SS, hold +2.4 ps at FF,
IR 0.334%, mutants 96.7% and 90%, coverage 100% and 99.5%.

7 Top (top-14, signoff-top-14, flat-top-14)
===========================================

The top was built by ``make kce_top`` at 14 threads at 0e4750e, on the
views of pipe-14 and home-13. Stage figures are given in the following
table.

============  ==========  ===========  ==========  ========  =========
Stage         Setup WNS   Setup TNS    Hold WNS    Overflow  SLVT
============  ==========  ===========  ==========  ========  =========
clock tree    -10.8 ps    -10.8 ps     +2.5 ps               
global route  -13.8 ps    -188.8 ps    +6.2 ps     0         7.3%
final         -3.9 ps     -5.4 ps      -9.7 ps     0         1.3%
============  ==========  ===========  ==========  ========  =========

Detailed routing ended with no violation in 1,928 s. The ECO's swaps took
setup from -59.2 to -4.5 ps, and its leakage recovery took 2,116 cells
back to LVT (-3.9 ps). Its hold round found one cell to swap, and hold
stayed at -9.7 ps at FF. The slot counters of chain 12 no longer bind: the
worst path into them is the second of the final report, after the
completion loop of ``u_pipe3``.

signoff-top-14 (about 38 minutes) gave SIGNOFF OPEN on ``slack`` and
``levels``; every other check passed, IR (0.96%), bench, gatesim, mutants
(96.7% and 95%) and coverage (99.9% and 99.5%) among them.

.. code-block:: text

   fail setup/func/SS: -0.003854 ns (at least 0), u_pipe3/cpl_valid[0] to u_pipe3/cpl_retire[0]; 2 of 11257 endpoints miss, by 0.005411 ns in all
   fail hold/func/FF: -0.009686 ns (at least 0), g_pipe[1].u_dispatch.slot[2]_reg/QN to u_pipe1/req_slot[2]; 5 of 11256 endpoints miss, by 0.01831 ns in all
   fail hold/func/TT: -0.002346 ns (at least 0), g_port[0].u_egress.lane_valid[1]_reg/QN to g_port[0].u_egress.open_reg/SI; 1 of 11256 endpoints miss

The hold miss at FF lies one gate from the register: the pipeline's view
asks 217.5 ps of hold at ``req_slot``, while the top's slot register is
clocked 157 ps after the pipeline's clock pin. Only a hold buffer mends
it. A trial of the top's ECO with hold buffers (top-eco-14, 6 threads)
put in 12 buffers with 233 nets to route again. Its incremental route
stood at 916 markers after its first pass of about 45 minutes and at 780
halfway through the second, and it was stopped when the session had to
land.

Flat timing (flat-top-14, 436 s) gives setup -55.0 ps at SS inside
``u_pipe3`` (a completion pointer through the top's retire decision into
a valid bit), hold -19.8 ps at FF from the dispatch slot registers into
``u_pipe1``'s input queue, and in shift hold +2.2 ps at FF.

8 Own Checks (checks-14)
========================

The project's own checks ran on the final databases of pipe-14, home-13
and top-14. Their results are given in the following table.

==============================  ==============================================
Check                           Result
==============================  ==============================================
idle power                      FAIL: 15.49% of full load at SS, 0.63 V,
                                100 C (7.081 of 45.728 mW); pipelines 1.173 mW
                                each in idle, home 0.732 mW, top 1.657 mW
scan shift                      PASS at every level: 24 chains of 243 to 244
                                flops (pipeline), 8 of 227 to 228 (home), 124
                                of 227 to 244 through the top, every clock
                                gate open (61, 51 and 398)
summed IR drop                  PASS: VDD 1.20%, VSS 1.36% against 2%
start utilization               PASS: pipeline 52.44%, home 52.98%
channels                        PASS: 6 channels of 10.062 to 10.152 um
SLVT share                      PASS: pipeline 3.65%, home 1.60%, top 1.34%
hand-off                        PASS: 33 files, each matching what its
                                sign-off run read (handoff-14)
==============================  ==============================================

Of a pipeline's 1.173 mW in idle, its free-running clock root (82
buffers, the tree's delay buffers among them) takes 0.550 mW and leakage
about 0.54 mW (logic 0.277 mW, gated registers 0.175 mW, gated clock
buffers 0.085 mW). The top's idle power fell from 2.330 mW on the tree
stage of trial top-14a to 1.657 mW on top-14, with the register block's
new bank gates and the leakage recovery; the pipelines' rose from 1.087
mW (pipe-13b) to 1.173 mW. Mending the rest needs the pipeline's clock
root and leakage, which were not changed in this chain.
