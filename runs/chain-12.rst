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

The last five are arguments, not proofs. With the neighbour sweep left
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
