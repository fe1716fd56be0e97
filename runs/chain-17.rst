..
   ------------------------------------------------------------------
   chain-17.rst
   Slew and hold mended by ECO; every level signed off again
   ------------------------------------------------------------------

=====================================================================
Run chain-17: Slew From Extracted Wires, Hold Swaps, Levels Rebuilt
=====================================================================

This session began with the databases of chain 16 in the build folder
(pipe-16, home-16, top-16b). The pipeline missed hold by 2.2 ps at SS on
one input and the home had 2 pins over the slew limit. Two steps were
added to the ECO on the routed database (d78a8f1), the home and the
pipeline went through it, and the top was built again on their views.

1 Home Slew
===========

The ECO's ``repair_design`` finds its misses on the extracted wires but
judges its repairs on wire-load models, since the routed database has no
estimated parasitics (EST-0027 in the stage's log). The net of
``fill_context[75]_reg/QN`` runs 58 um between its pins but was routed
over about 250 um, down to y = 83 um and up to y = 178 um beside the west
edge (45 fF), and ``repair_design`` only sized its flop from ``SDFHx1`` to
``SDFHx2``, which left 478 ps at ``_11125_/A``. An ``INVx1`` drove the
port ``fill_context[16]`` (23.7 fF), 305 ps on the flow's extraction and
332 ps at sign-off, and was left as it was.

Before ``repair_design``, the ECO now times every net with a pin over the
slew limit less 10% (288 ps) on the extracted wires. A combinational
driver is sized up within its function and Vt to the smallest size that
brings the net under that figure. A register, a macro, or a driver that no
size mends gets a ``BUFx4`` beside it for the loads more than 10 um away.
Tried first on copies in memory of home-16's final database (run
eco17-test), it sized ``_11184_`` to ``INVx2`` (305 to 158 ps) and
buffered the QN net. In the flow (home-17, ECO stage 4,036 s at 7
threads) it sized 6 drivers and added 2 buffers, ``repair_design`` then
found 2 misses of its own, and 4 hold buffers followed. 711 nets were
routed again with their neighbours, with no marker.

================  ==================  ==================  =====================
Run               Slew pins at SS     Capacitance pins    Slack at sign-off
================  ==================  ==================  =====================
home-16           2, worst 478 ps     0                   setup +3.5, hold +7.0
home-17           0, worst 286.8 ps   0                   setup +1.8, hold +7.1
================  ==================  ==================  =====================

2 Pipeline Hold
===============

The pipeline's ECO inserts no buffers, since its incremental routes of
inserted buffers did not converge (eco-route-1, eco-route-2). It now makes
hold swaps in place instead. A buffer on the data path of an endpoint
under the 7 ps hold margin at any corner is changed to an LVT ``HB1xp67``
to ``HB4xp67`` of no greater width, at its place, so no cell moves. The
smallest delay that brings the endpoint to the margin is taken, with setup
through the cell kept at 3 ps and no new slew pin. On pipe-16's final
database (eco17-test) the ``BUFx4`` port buffer of ``bcast_bucket[7]``
went to ``HB1xp67``, and the endpoint from -2.4 to +9.4 ps. 25 swaps were
found there in all.

pipe-16's stamps did not match the committed files, since its early
stages had run before the commit of their inputs, so ``make`` built the
pipeline again from synthesis (pipe-17, 7 threads). Its netlist,
floorplan and placement came out identical to pipe-16's, while its clock
tree and routes differ. Its hold before the swaps was +4.1 ps at FF, met
at every corner, and 8 swaps, all to ``HB1xp67``, took the endpoints under
7 ps to the margin. 294 nets were routed again with their neighbours in
2,616 s, with no marker.

=======================  ====================  ====================
Figure                   pipe-16               pipe-17
=======================  ====================  ====================
global route setup       -12.5 ps              -14.2 ps
route                    3,161 s               3,621 s
setup before the ECO     -12.6 ps              -6.2 ps
hold swaps               none                  8
setup at sign-off, SS    +4.6 ps               +1.3 ps
hold at sign-off         -2.2 ps at SS         +6.4 ps at FF
=======================  ====================  ====================

3 Bench
=======

Bench cases were written for the pipeline's four survivors of
signoff-pipe-16r, each mutant applied by hand to a copy of the RTL outside
the repository (run mut-17).

- The load condition of ``stage_retry`` inverted loses a retry, so the
  access fetches its key again. For an absent table entry the home keeps
  nothing, so the key is read from the host twice, against one host read
  for requests missing on one key (KCE Interface Specification, section
  Caching and Invalidates). The duplicate fetch sweep of ``test=protocol``
  now runs a second time with absent keys and expects one host read: on
  the mutant the key is read 2 times, and the run fails.
- ``write_bucket`` loaded without ``bcast_valid`` was caught by forcing the
  pipelines' broadcast pins to other values between broadcasts. Sign-off's
  design check rejects a bench that reaches inside the design (bench/inside,
  26 places, signoff-home-17), so the phase was taken out again. The top's
  channel changes the broadcast data only with a valid, so kce_top's ports
  cannot show this mutant, and it stays a survivor.
- ``u_fetch.space`` stuck at 1 and the reset term of ``pointer_load`` were
  not reachable at the ports. A probed copy of the RTL saw the table full
  in 2,008 cycles over the 12 runs and four more tests, never with a fetch
  request, and no retire of a slot that is not valid.

All 12 runs pass on the RTL and on the netlists of both partitions
(sign-off ``bench`` and ``gatesim``, signoff-pipe-17, signoff-home-17b).
The pipeline's draw now catches 18 of 20 control mutants (90%, was 85%).

4 Top
=====

top-17 was built on the views of pipe-17 and home-17 (``make kce_top`` at
14 threads, fa03042). Global route read -7.2 ps of setup at SS and +6.5 ps
of hold at FF on its estimate, with no overflow; the port hold rule again
left ``u_home/host_req_ready`` (hold +22.1 ps, setup +4.7 ps on the
estimate, under the 5 ps floor). The route left no marker in 1,540 s. The
ECO's Vt swaps took setup from -49.8 to -2.1 ps at SS and left hold at
-6.3 ps at FF, and flat timing read setup -53.7 ps at SS and hold -9.2 ps
at FF (flat-top-17). The two misses, on the flow's extraction:

- Setup -2.1 ps at SS into ``u_pipe3/cpl_retire[0]``, from
  ``u_pipe3``'s completion valid through the top's retire decision. Every
  cell of the path was SLVT, and the last net runs from a ``BUFx5``
  through 22 fF of wire.
- Hold -6.3 ps at FF into ``u_home/host_req_ready``, the port buffer
  alone on the path, the miss of top-15.

A sign-off run of top-17 on slack, electrical, routing, clocks and levels
(check-top-17, a copy of the database) read hold -5.5 ps at FF on
``host_req_ready``.

The top's ECO now takes the pipeline's hold swaps and a setup step that
changes a cell on a missing path to another size of its function and Vt
that fits at the same origin without covering another cell (c229257).
Tried on top-17's final database (run top-hold17), the hold swaps mended
``host_req_ready`` (-6.3 to +8.3 ps) and a ``BUFx4f`` in place of the
``BUFx5`` read +3.0 ps; the filler cells there kept every larger buffer
out. In the flow the ECO runs before the fillers, so the ``BUFx5`` became a
``BUFx12f`` (+8.2 ps), and three buffers became ``HB2xp67``. 80 nets were
routed again with their neighbours, with no marker after 12 passes
(top-17b, ECO stage 2,457 s beside CI).

=======================  ============================  ============================
Figure                   top-16b                       top-17b
=======================  ============================  ============================
setup at SS              +10.9 ps                      +5.1 ps
hold at FF               +2.3 ps                       +4.9 ps
route markers            0                             0
slew pins at SS          0                             0
flat setup at SS         -47.8 ps                      -49.7 ps
flat hold at FF          +2.5 ps                       +3.2 ps
flat shift hold at FF    +4.5 ps                       +11.2 ps
=======================  ============================  ============================

The figures are the flow's extraction (finish) and flat timing
(flat-top-16b, flat-top-17b).

5 Sign-off
==========

Each level was signed off with ``--record``. The home's first run
(signoff-home-17) failed on the design check, since the merged bench
forced the pipelines' broadcast pins, and on the pending slew row with
nothing under it; both were removed and signoff-home-17b passed. The
pipeline's pending hold row and the top's levels row were removed before
their runs.

================  ================================  ==========================================
Level             Run, verdict                      Figures
================  ================================  ==========================================
``kce_pipe``      signoff-pipe-17, SIGNOFF PASS     setup +1.3 ps at SS, hold +6.4 ps at FF,
                                                    IR 0.33%, mutants 96.7% / 90%
``kce_home``      signoff-home-17b, SIGNOFF PASS    setup +1.8 ps, hold +7.1 ps at FF, worst
                                                    slew 286.8 ps, IR 0.34%
``kce_top``       signoff-top-17b, SIGNOFF PASS     setup +5.1 ps at SS, hold +4.9 ps at FF,
                                                    IR 0.91%, mutants 96.7% / 95%, port skew
                                                    30.0 ps, clock slew 53.0 ps at TT
================  ================================  ==========================================

The top's worst setup path at sign-off runs from ``u_pipe3``'s completion
valid into ``u_pipe0/cpl_retire[0]``, and its worst hold at FF into the
order queue of port 1.

6 Own Checks
============

The project's checks on the final databases of pipe-17, home-17 and
top-17b (run checks-17; scan shift of the partitions and the reset check
before the top was built):

=====================  ======  ====================================================================
Check                  Result  Figure
=====================  ======  ====================================================================
scan shift             PASS    the pipeline's 24 chains, the home's 8 and the top's 124 chains of
                               227 to 244 flops, 398 of 398 clock gates open
four-state reset       PASS    no unknown control sample in 514 cycles, ports open 262 cycles after
                               reset (RTL)
start utilization      FAIL    pipe 53.23%, home 52.98%, against 52% within a point
channels               PASS    10.062 to 10.152 um
SLVT share             PASS    pipe 2.46%, home 1.26%, top 1.02%
idle power             FAIL    15.24% of full load at SS (6.905 of 45.309 mW)
summed IR drop         PASS    VDD 1.17%, VSS 1.25%
=====================  ======  ====================================================================

Idle power is 1.13 mW a pipeline, 0.734 mW at the home and 1.648 mW at the
top. The power check first read the summed drop against the top's run of
chain 16 and failed it, since the sign-off run had not yet been moved into
``build/signoff``; the sum was run again after the move. ``make handoff`` wrote 33
files from the three sign-off runs (handoff-17, PASS), and ``make
pictures`` the layout pictures, the top's static drop map (worst 5.79 mV)
and its global-route demand map, whose worst bin reads 103% of its tracks
with 4 bins over (top-16b: 112%, 12 bins) (pictures-17).

7 ``.ci/run`` on a fresh clone with ``CI=true`` and an empty HOME passes
(ci-27, at f9dc58d, exit 0 after about 23 minutes beside the top's ECO
stage): design, bench, mutants and coverage of every level, the
pipeline's floorplan check at 53.2% of its rows against 52 within 2, every
design and floorplan case rejected for a defect of its own, and the early
sign-off of every level.
====

CI

8 Left Open
===========

- Idle power (15.24%) and the pipeline's start utilization (53.23%), the
  project's own checks.
- Flat setup (-49.7 ps at SS), on a path whose partition input takes the
  slew of the top's wire, which neither level's own timing sees.
- The ECO's new steps were tried on one layout each. The home's slew step
  and the hold and setup steps in place rest on the extracted wires of
  the ECO's first session, and a cell's new neighbours' routes are checked
  only by sign-off.
- The pipeline's survivors ``u_fetch.space`` stuck at 1 and the
  ``pointer_load`` reset term are argued, not proved; the ``write_bucket``
  enable held high is caught only by a bench phase that sign-off bars.
