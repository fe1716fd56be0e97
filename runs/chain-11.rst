..
   ------------------------------------------------------------------
   chain-11.rst
   Both partitions rebuilt with tree-stage changes: a later clock for
   the pipeline's tag macro 2, and the home's delay cells moved to
   their loads; a top global-route trial on drivers of partition inputs
   ------------------------------------------------------------------

=====================================================================
Run chain-11: Tag Macro Clock and Home Delay Cells at the Tree Stage
=====================================================================

This session's machine kept chain 10's build. Both partitions were
rebuilt by ``make build-kce_pipe`` and ``make build-kce_home`` side by
side at 7 threads each, from synthesis, since their settings changed;
every stage up to the tree repeats exactly at that thread count (the
home's tree database of this session is byte for byte home-8's). The
top was not rebuilt: its database is still top-10, built on the views
of pipe-8 and home-8.

1 What Was Read First
=====================

Short scripts read the final databases of pipe-8 and home-8 with their
extracted parasitics, one corner a session.

Pipeline, paths into and out of the four tag macros:

===========  ================  ================  ==================
Tag macro    Setup at SS,      Hold at FF,       Setup at SS, read
             worst input       worst input       data
===========  ================  ================  ==================
0            +3.5 ps           +20.7 ps          +565 ps
1            +9.5 ps           +21.5 ps          +564 ps
2            -7.2 ps           +32.7 ps          +545 ps
3            +3.5 ps           +17.9 ps          +544 ps
===========  ================  ================  ==================

Only tag macro 2 missed setup, and it had the most hold to spare. Its
worst path (``req_set[1]`` into ``addr_in[1]``) ran through an INVx1
driving 10.7 fF and a BUFx2 hold buffer (``hold4070``, 51.9 ps at SS),
all SLVT. A BUFx12 of the tree adds about 22 ps at SS and 14 ps at FF.

Home, slew and capacitance pins of signoff-home-8: ``hold2880`` and
``hold2882`` (HB4xp67) stand beside the west ``fetch_key[36]`` and
``fetch_key[38]`` pins and drive entry-key registers 48 and 53 um north.
Placement estimated their nets at 8.4 and 9.1 fF; extraction gave 32.2 fF
of wire, since detailed routing took the second net round a 170 um
detour (east, south, up the west edge and back). These cells were made
by the tree stage's hold repair (the tree database of home-8 already
holds them), not by global route, whose hold repair inserted 3 buffers
and resized 63 cells. At the tree stage 27 HB4xp67 cells drove nets over
25 um, 22 of them from ``fetch_key`` and ``scan_in`` pins. The other
slew pins are port nets of 145 to 167 um (``fetch_key[90]``,
``fetch_key[77]``, ``cmd_key[5]``) and a BUFx5 driving 141 um, whose
placement estimates were 180 to 245 ps at SS against 320 to 374 ps
extracted. On home-8's tree database, slew repair at margins of 20, 30,
40 and 50% would have added 15, 31, 176 and 185 buffers in turn. The
home's scan connection that misses hold at sign-off
(``g_fetch[1].u_queue.entry_key[3][0]_reg/SI``) stands above 20 ps on
the tree stage's estimate; 1,388 scan inputs stand under 20 ps there
and 308 under 15 ps, so a scan delay cell at the tree stage cannot
reach it without hundreds of cells, and none was added.

2 Changes (commits 6a372ba, fe780e8)
=====================================

- ``macro_clock_delay`` (tree stage): a macro matching a pattern gets
  that many BUFx12 stages in front of its own clock buffer. The pipeline
  sets one stage for tag macro 2.
- ``hold_cell_reach_um`` (tree stage): an HB delay cell whose net spans
  more than the reach moves to the middle of its loads, and a port whose
  own net then drives it gets a BUFx4 at its pin. The home set 25 um.
  A first build kept those buffers from repair; hold repair at global
  route then failed (RSZ-3009, buffering ``scan_in[6]``, whose load was
  kept), so they are left to repair.
- The partitions' global-route stage lists ``scan_hold.tcl`` among its
  inputs, since it sources it.

The first pipeline build matched no macro: a Tcl list turns the
pattern's ``\[2\]`` into ``[2]``, a character class. The pattern is now
``u_lookup.g_tag?2?.*``, and the tree log names the delayed macro.

3 Pipeline (pipe-11, signoff-pipe-11)
=====================================

==========================  =============================================
Stage                       Result (pipe-8)
==========================  =============================================
tree                        setup -7.0 ps, hold +0.7 ps (the same)
global route                setup -17.6 ps at SS (-32.9 ps), hold +9.6 ps
                            at FF, no overflow, 24,346 cells (24,170);
                            worst now ``cpl_retire[0]`` into the
                            completion registers
route                       0 markers, 6,545 s (6,804 s)
ECO                         199 Vt swaps; setup -25.2 to -0.5 ps at SS,
                            hold +6.3 ps at FF
sign-off                    SIGNOFF OPEN on slack alone: setup -3.6 ps at
                            SS (-7.2 ps), 35 endpoints, 47 ps in all;
                            hold +11.9 / +11.4 / +6.3 ps at SS / TT / FF
                            (+8.4 / +7.5 / +2.1 ps); port-register skew
                            19.6 ps; clock pin slew 33.6 ps; static drop
                            0.437%; 27 checks passed, about 21 minutes
==========================  =============================================

On pipe-11's final database the tag macros' inputs meet setup at SS by
+21.9, +22.4, +0.6 and +18.6 ps (macros 0 to 3) and hold at FF by
+18.5 to +20.9 ps; tag macro 2's hold moved by the 14 ps foreseen. Its
setup gained 7.8 ps rather than 22 ps, since global route repaired its
paths differently, and the other macros gained 15 to 19 ps from the
same repair. The worst path is now ``cpl_retire[0]`` into
``u_completion.g_port[0].g_select[1].next_copy[2]_reg/D``: 720 ps of
budget, then 138 ps of SLVT logic (input buffer, BUFx6f, AND3x4,
BUFx6f, AO221x2). The completion registers' clocks sit within 8.3 ps
of the mean arrival (groups of their clock gates from -8.2 to +8.3 ps,
read on pipe-11's final database), but the path takes the capture
clock early (346.8 ps at SS) and the clock of the register that the
budget counts from late (393.6 ps), and most of the 47 ps between them
is the 5% derates of the two clock paths. The completion registers'
outputs keep +15.6 ps of setup at SS (``cpl_valid[3]``), and their
worst hold at FF is +6.3 ps, on a scan input.

On the top's side (top-10's final database, extraction at SS, the
pipeline's view of pipe-8), the paths into the pipelines' retire pins
keep at least +14.9 ps of setup (``u_pipe0/cpl_retire[3]``), and into
the request pins +23.7 ps (``u_pipe2/req_set[1]``). The retire budget
can therefore give the pipeline part of the top's 720 ps share; the
budgets are generated by the top's flow, so that change rebuilds every
level and was not made in this chain. The pipeline stays open on slack.

4 Home (home-11, failed; home-11b)
==================================

home-11 built the home with ``hold_cell_reach_um`` at 25 um: the tree
stage moved 59 delay cells and buffered 38 ports, and its tree figures
were those of home-8 (setup +8.3 ps, hold +3.7 ps). Global route ended
without overflow (setup -29.9 ps, hold -18.1 ps on its estimate; home-8
-48.2 and -18.3 ps), with 2 delay cells left over 25 um instead of 31.
The route took 6,078 s. On the flow's extraction the final database
had setup +20.2 ps at SS, hold -2.9 ps at FF (``fetch_key[62]`` into
``g_fetch[2].u_queue.entry_key[1][14]_reg``) and no capacitance pin,
but 24 slew pins: the 180 um port nets of ``fetch_key[75]`` and
``fetch_key[76]`` (372 ps), a BUFx2 (``place1600``) driving 160 um, and
20 loads of one BUFx6f net with 79 loads (up to 343 ps). That is more
than home-8's 11 slew pins, so the setting was taken out (commit
6189b84) and the home built again as home-11b, whose tree database is
home-8's byte for byte.

home-11b was built by ``make build-kce_home`` at commit 6189b84, from
synthesis at 7 threads. Its tree database is home-8's byte for byte
(``cmp``), and its global-route report equals home-8's line for line
(setup -48.2 ps and hold -18.3 ps on the estimate, 9,867 cells, no
overflow). Its detailed route followed home-8's marker counts (9,480,
2,772 and 2,641 after the first three passes) and ended at 0 after 14
passes in 7,636 s. The final netlist equals home-8's byte for byte; the
SPEF and GDS differ from home-8's only in their date stamps (the SPEF's
``*DATE`` line, the GDS structures' time fields), and the flow's final
timing and electrical reports equal home-8's. The home's sign-off
figures are therefore those of home-8 (signoff-home-8, and
signoff-home-9 on the same database); no sign-off was run on home-11b.

5 Top: Drivers of Partition Inputs (trial top-slew-11, top-gr-11)
==================================================================

A script read top-10's final database with its extraction at SS and
compared, for the 1,799 nets that drive partition inputs, the slew
extracted with the placement estimate:

- the three slew pins of signoff-top-10 stood at 259, 207 and 221 ps on
  the estimate against 343, 323 and 322 ps extracted (1.33 to 1.56
  times);
- at the partition pins themselves the extracted slew reaches 485 ps
  (``place7199`` driving ``bcast_key`` pins, 364 ps on the estimate).
  Sign-off's electrical check judges the top's driver pins, and the
  partitions' timing views carry no slew limit on their inputs, so these
  pin slews are not judged; flat timing reads them at the partitions'
  input buffers. This is a listed weakness of the top;
- ``set_max_transition`` in this OpenSTA takes clocks, ports and designs
  only (STA-0100 for an instance), and a ``set_load`` on a net replaced
  its extracted parasitics (slew 366 to 85 ps), so neither can narrow the
  limit of these nets alone.

Three trials of the top's global route then ran on a copy of top-10's
tree database, at 4 threads beside the home's build (about 1,700 s
each), with a new step before the last slew rounds: the driver of each
net into a partition input is sized up in its family, one drive step at
a time, until its slew on the global route's estimate is under a limit.
Trial top-gr-11b also wrote that estimate for every such driver before
sizing; matched with top-10's extraction, the drivers over 150 ps
extracted (382) came out up to 1.79 times slower than this estimate
(95th percentile 1.31, median 1.02). The three slew pins stood at 279,
202 and 193 ps there. 320 ps divided by 1.79 is 179 ps; the limit is
170 ps, which bounds the extracted slew of these drivers at about
304 ps if the ratio holds.

=============  ===========  ============================================
Trial          Limit        Result at the end of global route
=============  ===========  ============================================
top-gr-11a     192 ps       190 steps (61 INVx2, 57 AO221x2, 44 BUFx3,
                            19 INVx3, 9 BUFx4), none left at the largest
                            size; ``place7222`` to BUFx3, ``_25889_`` to
                            AO221x2
top-gr-11b     192 ps       as top-gr-11a, with the estimate written
top-gr-11c     170 ps       281 steps (88 AO221x2, 73 INVx2, 58 BUFx3,
                            31 INVx3, 24 BUFx4, 6 INVx4), none left
=============  ===========  ============================================

In each trial setup (-19.0 ps at SS), hold (+27.1 ps at SS, +8.3 ps at
FF) and the scan delay cells (1,475) equal top-10's global route, there
is no overflow, the last slew rounds find no violation, and cell area
grows by 2.7 and 4.1 um2. The step is now in the top's global route at
170 ps (``flow/kce_top/partition_drivers.tcl``). Whether the routed
slews then meet the limit is known only after the top's next build.

6 State at the End of the Session
=================================

- The pipeline's final database is pipe-11 (signoff-pipe-11: OPEN on
  slack, -3.6 ps at SS).
- The home's final database is home-11b, equal to home-8's in netlist,
  parasitics and reports; the home's figures are home-8's.
- The top's database is top-10, built on pipe-8's and home-8's views.
  Its next build takes pipe-11's views and the new global-route step,
  and its flat timing reads pipe-11's netlist.
