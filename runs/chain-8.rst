..
   ------------------------------------------------------------------
   chain-8.rst
   Every level rebuilt by make on a new machine
   ------------------------------------------------------------------

==============================================
Run chain-8: Every Level Rebuilt on a New Host
==============================================

This session's machine held no build, so chain 8 rebuilt every level from
the committed files. The partitions were built by ``make`` at commit
c58fd31 (their flow is chain 7's, unchanged since 2bebba7) at 7 threads
each, side by side. The top was built by ``make build-levels`` at commit
12be2fc, which changes the top's global route (section 4) and builds the
top at 14 threads, since it runs alone once the partitions are done.

1 Run Times
===========

This machine's detailed router ran at a slower pace than chain 7's, as the
following table shows.

==================  =====================  =====================
Stage               chain 7                chain 8
==================  =====================  =====================
pipeline route      4,017 s                6,804 s
home route          5,155 s                about 9,900 s
==================  =====================  =====================

The home's route spent about 20 minutes on one thread in its ninth
iteration (89 markers, guide-tile iteration) and then reached 0 markers.

2 Pipeline (pipe-8)
===================

The pipeline repeated chain 7: global route at -32.9 ps of setup, 212 Vt
swaps in the ECO (-4.8 ps after them, as in pipe-7), and signoff-pipe-8
(``make signoff-kce_pipe SIGNOFF_ARGS=--record``) wrote the same 21 figures
to ``runs/signoff.csv`` as signoff-pipe-7. Its verdict is SIGNOFF OPEN on
slack alone: setup -7.2 ps at SS on the request inputs into the tag
macros; hold +8.4 / +7.5 / +2.1 ps; port registers within 21.1 ps of the
mean; IR 0.33% on VDD and 0.44% on VSS; mutants 26 of 30 and 16 of 20.

3 Home (home-8)
===============

3.1 A Different Global Route
----------------------------

The home's tree stage repeated home-7's report (setup +8.4 ps, hold
+3.7 ps, 9,156 cells, 23 trim moves), but its global route did not: it
ended at -48.2 ps of setup at SS (``op_bucket[1]_reg`` into the version
macro's write data) with 9,867 cells, where the record of home-7 gives
-17.9 ps and 9,847 cells at route. A second run of the global route stage
on home-8's tree database on this machine, at the same 7 threads (trial
home-det-1), wrote the same log as home-8's line for line, apart from run
times, and the same report. The stage therefore repeats on one machine;
what made home-7 and home-8 differ was not found, and the database of
home-7 is no longer on any machine to compare.

3.2 Figures
-----------

==============================  =====================================
Stage                           Figure
==============================  =====================================
tree                            setup +8.4 ps, hold +3.7 ps, 23 moves
global route                    setup -48.2 ps, overflow 0
detailed route                  0 markers, 0 antenna violations
ECO (214 Vt swaps)              setup -68.5 to +9.1 ps at SS; hold
                                -1.8 ps at FF
==============================  =====================================

Sign-off (so-home-8 with ``--only slack,clocks,electrical,ir,equiv,rtl``,
then signoff-home-8 with ``--record``) is SIGNOFF OPEN on slack and
electrical, 26 checks passed:

- setup +9.1 ps at SS (home-7: +1.1 ps);
- hold -1.8 ps at FF on one scan connection inside the fetch queue,
  ``g_fetch[1].u_queue.entry_key[2][9]_reg/QN`` into
  ``g_fetch[1].u_queue.entry_key[3][0]_reg/SI`` (home-7: -4.0 ps on a
  scan connection in the ``fill_context`` bank);
- 11 pins over the 320 ps slew limit at SS, worst
  ``g_fetch[1].u_queue.entry_key[4][14]_reg/D`` at 673 ps, and 2
  capacitance pins, ``hold2882/Y`` (33.2 fF) and ``hold2880/Y`` (30.6 fF)
  against 23.0 fF (home-7: 22 slew pins, 583 ps);
- port registers within 43.3 ps of the mean at SS, clock pin slew
  28.9 ps at TT; IR 0.35% on VDD and 0.41% on VSS; mutants 28 of 30 and
  16 of 20.

3.3 Cause of the Slew Misses
----------------------------

The routed database and the global-route database were read for the nets
behind the worst pins. Each ``fetch_key`` input of the second fetch queue
feeds about five hold buffers (HB4xp67) that global route's hold repair
put beside the west ports, around y = 90 to 100 um; each of them drives
two or three entry-key registers about 45 um further north, around
y = 135 um (``hold2882`` at (29.1, 90.2) um into ``entry_key[0][14]`` and
``entry_key[4][14]`` at y = 138.5 um). The misses were visible before
routing: on the global-route database the stage's own estimate puts
35.3 fF on the net of ``hold2882`` and 27.2 fF on that of ``hold2880``,
over the cell's 23 fF limit, and the stage ended with 13 slew and 2
capacitance violations on that estimate. The same ``repair_design`` at
the stage's 20% margin, run once more on home-8's final global-route
database (trial home-rd-1, not saved or routed), repaired every one of
them with 18 buffers in 12 nets and 2 resized cells, leaving 0 slew and 0
capacitance violations. The misses therefore arise after the stage's slew
repair, in its last legalization and incremental route, and the stage
checks neither slew nor capacitance after them. The next attempt is a
last slew repair after the last legalization, with the stage failing on
a capacitance violation that is left on its own estimate.

4 Top (top-8)
=============

The top's global route changed after top-7 (commit cb16546): slew is
repaired once more after the first legalisation, at the 20% margin of the
partitions' global route, since top-7 left 3 routed pins over 320 ps; and
each scan input still under 15 ps of hold at SS or FF after the second
hold repair gets a delay cell (HB4xp67) in front of it alone, since
top-7's routed database missed hold by 4.4 ps at TT on three scan
connections that global route had left at +5.0 ps. The top is built at 14
threads from commit 12be2fc on.

top-8 was built by ``make build-levels`` at 12be2fc on the views of
pipe-8 and home-8. Its tree stage ended at -0.2 ps of setup and +3.3 ps
of hold at SS. Global route gave 199 scan inputs a delay cell and ended
with no overflow, setup -18.9 ps at SS (``g_port[0].u_ingress.order_valid[0]_reg``
into ``u_registers.tx_requests[27]_reg`` through 19 cells; top-7: +4.0 ps) and
hold +22.3 ps at SS and +7.6 ps at FF (top-7: +17.1 and +5.0 ps).

==============================  ===========================================
Stage                           Figure
==============================  ===========================================
tree (633 s)                    setup -0.2 ps, hold +3.3 ps at SS
global route (2,838 s)          setup -18.9 ps, hold +22.3 / +7.6 ps,
                                overflow 0, 199 scan delay cells
detailed route (2,030 s)        0 markers, 0 antenna violations
ECO (74 Vt swaps)               setup -29.9 to +4.5 ps at SS; hold -4.3 ps
                                at SS, -4.9 ps at TT, -6.8 ps at FF
cells                           31,468
==============================  ===========================================

The whole build, from the top's synthesis to flat timing, took about two
hours at 14 threads.

Preliminary sign-off so-top-8 (slack, clocks, electrical, levels, IR):

- setup is met at every corner (top-7: -14.4 ps at SS on 7 endpoints);
- hold -4.2 ps at SS, -4.5 ps at TT and -6.6 ps at FF on 2 to 4 scan
  connections, worst ``scan_in[121]`` into ``reg_rdata[8]_reg/SI`` (a scan
  input port straight into its chain's first register) and
  ``g_pipe[1].u_dispatch.credit_taken_reg/QN`` into
  ``g_pipe[1].u_dispatch.lane_request[0]_reg/SI``; top-7's three scan
  connections of ``g_port[0].u_ingress`` no longer miss;
- slew: 3 pins over 320 ps at SS, worst ``place7353/Y`` at 333 ps (top-7:
  ``place7200/Y`` at 373 ps).

Flat timing (flat-top-8, every level's final netlist and parasitics):
setup -49.0 ps at SS from ``g_pipe[2].u_dispatch.lane_request[1]_reg``
into ``u_pipe2``'s tag macro (``u_lookup.g_tag[2].u_tag.u_macro``), hold
-1.4 ps at SS and -2.7 ps at FF, worst
``g_pipe[0].u_dispatch.lane_length[56]_reg`` into
``u_pipe2/u_input.entry_access[189]_reg``; shift mode met (hold +31.1 ps
at SS and +2.8 ps at FF). flat-top-7 had -63.9 ps of setup and -8.0 ps of
hold at FF.

Full sign-off: the first run (signoff-top-8a), started beside the top's
``--release`` run and the own checks, lost its routing check's OpenROAD
and the release run's own process to the kernel's out-of-memory killer
(48 GB). Both were stopped, and signoff-top-8 (``make signoff-kce_top
SIGNOFF_ARGS=--record``) ran alone in about 55 minutes: SIGNOFF OPEN on
slack (the hold misses above), electrical (the 3 slew pins) and levels
(the partitions are OPEN), 26 checks passed. Its other figures: port
registers within 26.4 ps of the mean at SS (top-7: 33.2 ps), clock pin
slew 52.4 ps at TT, IR 0.90% on VDD and 0.90% on VSS (top-7: 1.04% and
1.01%), die area 102,094 um2, mutants 27 of 30 and 17 of 20.

The two global route changes and the new thread count came in one run, so
what share of the setup gain (from -14.4 to +4.5 ps) each made is not
known.

5 Own Checks
============

``make checks`` (checks-8) ran beside the top's sign-off. Scan shift
through all 124 chains of 226 to 242 flops with all 385 clock gates open,
the four-state reset (no unknown control sample in 514 cycles), start
utilization (52.79% and 52.55%), the channels (10.152 to 10.188 um) and
the SLVT share (pipe 6.76%, home 8.79%, top 8.56%) pass. Idle power and
the summed IR drop fail: the gate-level bench's build reached its 3,000 s
time limit, its compiler sharing the machine with the sign-off, so neither
figure was made. The summed IR drop alone (``checks/ir_sum.py``, run
ir-sum-8) reads VDD 1.25% and VSS 1.33% from chain 8's sign-off reports,
against 2%.

6 Continuous Integration
========================

A fresh clone's ``.ci/run`` at 12be2fc, with an empty HOME and
``CI=true``, ended with exit 0 (ci-8), in about 59 minutes at the lowest
scheduling priority beside the top's build.

7 Hand-off and Pictures
=======================

``make handoff`` on chain 8's final databases passed with 33 files, each
file that a sign-off run read matching that run (handoff-8). ``make
pictures`` wrote the three layout pictures, the top's static drop map
(worst 6.29 mV) and its global-route demand map (worst 5 um bin at 120%
of its tracks, 11 bins over; the route itself had no overflow) into
``runs/`` (pictures-8).
