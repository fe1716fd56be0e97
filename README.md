# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: not signed off.** No level gives SIGNOFF PASS. In chain 11
both partitions were rebuilt by `make` from synthesis at 7 threads each
(run record chain-11). The pipeline (pipe-11, built at commit fe780e8)
clocks its tag macro 2 one tree buffer later, which took the request
inputs into the tag macros from -7.2 ps to +0.6 ps of setup at SS; its
sign-off (signoff-pipe-11) is OPEN on slack alone, at -3.6 ps on the
retire inputs into the completion registers. A home build that moved
its delay cells to their loads (home-11) left no capacitance pin but 24
slew pins, more than before, so the home was built again without it
(home-11b, route 7,636 s). Its final netlist is home-8's byte for byte,
its parasitics and GDS differ from home-8's only in their date stamps,
and its final timing and electrical reports equal home-8's, so the
home's sign-off figures are home-8's (signoff-home-8, signoff-home-9;
no sign-off was run on home-11b): OPEN on 1.8 ps of hold at FF and on
11 slew and 2 capacitance pins.
The top was not rebuilt: its figures are top-10's, built on the views
of pipe-8 and home-8 at commit 019f26b and signed off at f200d2b
(signoff-top-10, run record chain-10). It meets setup and hold at
every corner in both modes and is open on 3 slew pins at partition
inputs and on its levels check. Since the pipeline's views have changed,
the top and flat timing must be built again on pipe-11's before their
figures describe one build. The open rows are listed below and in
`signoff/pending`. The last release is 1.1 (tag `v1.1`, chain 7);
chain 11 is not a release. See [Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF OPEN | signoff-pipe-11 on pipe-11 (built at fe780e8, signed off at 6189b84), idle-gated RTL | slack (setup -3.6 ps at SS, 35 retire inputs into the completion registers); hold, clocks, slew, IR, routing, deck, bench, mutants and coverage met |
| `kce_home` | SIGNOFF OPEN | signoff-home-8 on home-8 (built at c58fd31, signed off at 12be2fc), idle-gated RTL; the same figures in signoff-home-9 | slack (hold -1.8 ps at FF, 1 scan connection), electrical (11 slew and 2 capacitance pins); setup, clocks, IR, equivalence met |
| `kce_top` | SIGNOFF FAIL, whose one failure was the pending slack row left with nothing under it (since removed); the release run release-top-10 fails on electrical and levels alone | signoff-top-10 on top-10 (built at 019f26b on the views of pipe-8 and home-8, signed off at f200d2b) | electrical (3 slew pins at partition inputs), levels; setup, hold, clocks, IR, routing and deck met |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Every figure is of the
idle-gated RTL of 319a7a4 and comes from chain 10 unless its row says
otherwise; a row that names signoff-pipe-11 gives the pipeline's figure
from chain 11 (pipe-11, built at fe780e8), and the pipeline's figures
that it does not name are pipe-8's. In chain 10 the partitions are pipe-8 and home-8 (built at c58fd31,
signed off in signoff-pipe-8 and signoff-home-8 at 12be2fc, whose
figures signoff-pipe-9 and signoff-home-9 repeated on the same
databases); the top is top-10 with flat-top-10, built at 019f26b and signed off
(signoff-top-10) at f200d2b with the same flow; the own checks are
checks-10 (f200d2b). A
row's run column "sign-off, chain 10" means signoff-pipe-8,
signoff-home-8 and signoff-top-10. pipe-8's recorded sign-off figures
equal pipe-7's. The State column says what is open.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload`, signoff-pipe-8 (12be2fc) | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-pipe-8 (12be2fc) | reported |
| Hit latency, input to output | 9 cycles | 8 cycles | bench `test=latency`, signoff-pipe-8 (12be2fc) | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles | bench `test=latency`, signoff-pipe-8 (12be2fc) | met on RTL |
| Bench runs | every run passes | every run passes at every level | sign-off `bench`, chain 10 (12be2fc, f200d2b) | met on RTL |
| Bench mutants, all / control | 85% / 70% | pipe 26 of 30 / 16 of 20 (two survivors hold a new enable high), home 28 of 30 / 16 of 20, top 27 of 30 / 17 of 20 | sign-off `mutants`, chain 10 (12be2fc, f200d2b) | met |
| Coverage, lines / branches | 90% / 90% | pipe 99.5 / 99.5, home 100 / 100, top 99.8 / 99.7 | sign-off `coverage`, chain 10 (12be2fc, f200d2b) | met |
| Four-state reset, control outputs known | no unknown | none unknown in 514 cycles, ports open 262 cycles after reset | `make checks-reset`, checks-10 (f200d2b) | met |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | 9,274.6, 13,588.7, 102,094.1 um2 | sign-off `goals`, chain 10 (12be2fc, f200d2b) | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe -3.6 ps (signoff-pipe-11: 35 endpoints, `cpl_retire` into the completion registers; pipe-8: -7.2 ps into the tag macros' address), home +9.1 ps (home-7: +1.1 ps), top +3.5 ps (top-8: +4.5 ps) | sign-off `slack`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | home and top met, pipe open |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe +11.9 / +11.4 / +6.3 ps (signoff-pipe-11); home +8.6 / +8.0 / -1.8 ps (1 scan connection in the second fetch queue; home-7: -4.0 ps at FF); top +6.6 / +2.0 / +3.1 ps (top-8: -4.2 / -4.5 / -6.6 ps on 2 to 4 scan connections, `scan_in[121]` into `reg_rdata[8]_reg/SI` and `g_pipe[1].u_dispatch.credit_taken_reg` into `lane_request[0]_reg/SI`) | sign-off `slack`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | pipe and top met, home open |
| Scan shift, 100 MHz | met in mode `shift` | setup met at every level; hold as in `func` | sign-off `slack`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | setup met, hold open |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 226 to 242 flops (29,658 flops) shift through the top, all 385 clock gates open | `checks/scan_shift.sh kce_top`, checks-10 (f200d2b) | met |
| DRC, LVS, routing | no error beyond a stock block's | none at any level | sign-off `drc`, `lvs`, `routing`, chain 10 (12be2fc, f200d2b) | met |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.437% worst rail (signoff-pipe-11; pipe-8: 0.33% / 0.44%); home 0.35% / 0.41% (home-7: 0.30% / 0.34%); top 0.90% / 0.90% (top-8: 0.90% / 0.90%) | sign-off `ir`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | met |
| Port-register skew | 47.6 ps | pipe 19.6 ps (signoff-pipe-11); home 43.3 ps (home-7: 44.4 ps); top 29.0 ps (top-8: 26.4 ps) | sign-off `clocks`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | met |
| Clock pin slew | 60 ps at TT | pipe 33.6 ps (signoff-pipe-11); home 28.9 ps; top 52.2 ps (top-8: 52.4 ps) | sign-off `clocks`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | met |
| Slew limit, port buffers | 320 ps, a buffer at each port | every port buffered; pipe met (signoff-pipe-11); home 11 pins over (673 ps behind hold buffer `hold2882`) and 2 capacitance pins (`hold2882/Y` 33.2 fF, `hold2880/Y` 30.6 fF against 23.0 fF); top 3 pins over, each driving partition inputs (343 ps at `place7222/Y`; top-8: 333 ps at `place7353/Y`) | sign-off `electrical`, chain 10 (12be2fc, f200d2b); pipeline signoff-pipe-11 (6189b84) | pipe met, others open |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | sign-off, chain 10 (12be2fc, f200d2b) | met |
| Idle standard-cell power | 15% of full load | 11.17% (5.89 of 52.75 mW), of chain 10's netlists (chain 7: 11.21%; 19.49% on the frozen RTL in checks-5) | `make checks-power` alone, checks-power-10b (cbb0413); in checks-10 the same check reached its gate-level bench build's 2-hour limit beside the release runs | met |
| Static IR drop summed over the levels | 2% | VDD 1.25% (top 6.29 mV + home 2.43 mV), VSS 1.34% (top 6.29 mV + pipe 3.06 mV), on the sign-off reports of signoff-top-10, signoff-pipe-9 and signoff-home-9 | `make checks-power`, checks-power-10b (cbb0413); the same figures from `checks/ir_sum.py build/signoff` alone (ir-sum-10, cbb0413) | met |
| SLVT share | 28% of cells | pipe 6.76%, home 8.79%, top 8.31% | `make checks-layout`, checks-10 (f200d2b) | met |
| Start utilization | 52% (within 1 point) | pipe 52.79%, home 52.55% | `make checks-layout`, checks-10 (f200d2b) | met |
| Channels between partitions | 12 um | 10.152 to 10.188 um | `make checks-layout`, checks-10 (f200d2b) | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | top floorplan of top-10 (9c3e0e9) | met |
| Flat timing across the levels | 0 ps | func: setup -48.3 ps at SS (`g_pipe[2].u_dispatch.lane_request[1]_reg` into `u_pipe2`'s tag macro `u_lookup.g_tag[2].u_tag.u_macro`; flat-top-8: -49.0 ps), hold +6.6 ps (SS) and -2.8 ps (FF, `g_pipe[0].u_dispatch.lane_key[81]_reg` into `u_pipe1/u_input.entry_access[279]_reg`; flat-top-8: -2.7 ps); shift: hold +36.9 ps (SS) and +2.4 ps (FF) | `make kce_top-flat-timing`, flat-top-10 (019f26b) | open |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at TT
with placement-estimated parasitics, over the load window 622.1 to 1,716.0 ns and
the idle window 1,724.5 to 2,771.7 ns. The figures of checks-power-10b
(chain 10: pipe-8, home-8 and top-10, idle-gated RTL) are given below, in
mW; SRAM macros are not counted.

| Instance | Full load | Idle | Annotated pins | With SRAMs at 1.5 mW |
|---|---|---|---|---|
| `u_pipe0` | 8.982 | 0.783 | 100% | 19.482 |
| `u_pipe1` | 9.049 | 0.783 | 100% | 19.550 |
| `u_pipe2` | 9.005 | 0.783 | 100% | 19.505 |
| `u_pipe3` | 8.968 | 0.783 | 100% | 19.468 |
| `u_home` | 0.700 | 0.700 | 100% | 11.200 |
| `kce_top` own | 16.044 | 2.057 | 100% | 16.044 |
| engine | 52.749 | 5.890 (11.17%) | 100% | |

On the frozen RTL of release 1.0 the engine drew 11.131 of 57.109 mW at
idle (19.49%, checks-5); the idle clock gating change (`doc/idle_gating.rst`)
took each pipeline's idle power from about 1.98 to 0.78 mW. The home's idle
figure equals its load figure because no access of the workload misses in
the load window, so the home only clocks and leaks.

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's own
Liberty power and takes sign-off's own activity window, so it reads
40.4 mW for a pipeline and 16.3 mW for the home (signoff-pipe-8 and
signoff-home-8). The own check's pipeline figure with its SRAMs taken at
the 1.5 mW of the IR analysis is shown in the last column.

## Open items

- **Pipeline setup:** -3.6 ps at SS on 35 `cpl_retire` inputs into the
  completion registers (signoff-pipe-11). The retire inputs' 720 ps
  budget leaves 138 ps of SLVT logic into registers that sit at the mean
  clock arrival, whose early clock at SS comes 47 ps before the late
  clock of the register that the budget counts from, most of it the 5%
  derates of the two clock paths. Until
  chain 10 the worst paths were 86 request inputs into tag macro 2
  (-7.2 ps, pipe-6b to pipe-8; a prune of hold buffers at global route
  found one removable buffer of 2,590, run chain-7). Tag macro 2, the
  farthest from the request pins, now takes its clock one tree buffer
  later: its inputs meet setup by +0.6 ps at SS and hold by +18.5 ps at
  FF (pipe-11, run record chain-11). On the top's side the paths into
  the retire pins keep +14.9 ps at SS (top-10), so the retire budget can
  move part of the top's 720 ps share to the pipeline; the budgets are
  the top flow's output, and that change rebuilds every level.
- **Hold and slew after routing:** the home misses hold by 1.8 ps at FF
  on one scan connection with no cell between its registers for the
  ECO's Vt swaps, and has 11 slew and 2 capacitance pins. Most sit behind
  HB4xp67 delay cells that the tree stage's hold repair put beside the
  west `fetch_key` pins, each driving entry-key registers about 50 um
  north over routes that detailed routing took round on up to 170 um
  (32 fF of wire against 9 fF on the placement estimate); the others are
  port nets of 145 to 167 um. Four remedies failed: buffers in the ECO,
  whose incremental routes did not converge (runs eco-route-1 and
  eco-route-2); a last slew repair with scan delay cells at the end of
  global route (home-9a, 886 overflowing edges); the same slew repair
  alone (trial home-gr-10, 450 overflowing edges); and, at the tree
  stage, moving the delay cells to their loads with a buffer at each
  port that feeds them (home-11: no capacitance pin, but 24 slew pins on
  other long nets and hold -2.9 ps at FF on the flow's extraction). The
  scan connection stands above 20 ps on the tree stage's estimate, where
  1,388 scan inputs stand under 20 ps, so a scan delay cell there would
  take hundreds of cells (run record chain-11). The top met hold in
  top-10 (+2.0 ps at TT, +3.1 ps at FF): its global route gave 1,475
  scan inputs a delay cell, each whose slack was under 15 ps plus 0.4 ps
  a micron of its net (a rate fitted on top-8's databases, run
  top-si-1), and the scan input ports the 30 ps hold margin of the other
  inputs (run record chain-10). Its 3 slew pins (worst 343 ps at
  `place7222/Y`) drive partition inputs, and stood at 207 to 259 ps on
  the placement estimate; slew repair after legalisation (top-8), ECO
  slew buffers (top-9, their route stalled at 760 markers) and last slew
  rounds at global route (top-10) did not remove them. The top's global
  route now sizes up every driver of a partition input until its slew on
  the estimate is under 170 ps, since such nets came out up to 1.79
  times slower on extraction (trials top-gr-11a to top-gr-11c: 281 size
  steps, no change of setup or hold, no overflow); the routed effect is
  known only after the top's next build.
- **Slew at partition input pins (weakness):** on top-10's extraction the
  slew at the partitions' input pins reaches 485 ps (`bcast_key` pins
  behind BUFx2 `place7199`). Sign-off's electrical check judges the
  top's driver pins, and the partitions' timing views carry no slew
  limit on their inputs, so these pins are not judged; the first cell
  inside each partition sees that slew (run record chain-11).
- **Top setup:** met in top-10 (+3.5 ps at SS) and top-8 (+4.5 ps;
  top-7: -14.4 ps on 7 endpoints, top-5: -27.1 ps).
- **Flat timing:** -48.3 ps of setup at SS from a dispatch lane register
  into a pipeline's tag macro, the request path that the pipeline's
  600 ps input budget gives to the top, and -2.8 ps of hold at FF from a
  lane key into a pipeline's input entries (run flat-top-10). A
  partition's timing view holds one clock-to-output table taken from its
  late path (specification, section Timing Margins).
- **Idle power:** met: 11.17% of full-load standard-cell power at idle on chain 10's netlists (checks-power-10b, run alone), against 15%; 11.21% on chain 7 (checks-7) and 19.49% on the frozen RTL (checks-5). The check's gate-level bench build takes about an hour alone, most of it one compile of the bench's main initial block (a coroutine of about 480,000 lines, trial vbench-10); beside other runs it reached its limit (checks-8 and checks-power-8b at 3,000 s, checks-10 at 2 hours).
- **Surviving mutants of the top's bench run:** signoff-top-10 caught 27
  of 30 mutants and 17 of 20 control mutants, above the limits; the
  survivors are `u_pipe0.u_fetch.in_use[4]` inverted
  (`kce_pipe_fetch.sv` line 94), the replay's `ahead & parked` term
  stuck at 0 (`kce_pipe_replay.sv` line 92), the idle gate's
  `lane_enable` stuck at 1 (`kce_clock_gate.sv` line 13), and, among the
  control mutants, the replay's `wait_index == release_index` stuck at 1,
  bit 0 of the dispatch's `priority_lane` reset value stuck at 1 and bit
  0 of the lookup's `victim + 1` stuck at 1. No better test for them was
  written in chain 10; they stand as listed misses of the bench.
- **Surviving mutants of the pipeline's bench run:** signoff-pipe-11
  caught 26 of 30 and 16 of 20 control mutants, as before. The survivors
  are `u_fetch.space` stuck at 1 (`kce_pipe_fetch.sv` line 125), bit 3 of
  the broadcast's `previous_bucket` inverted (`kce_pipe_broadcast.sv`
  line 64), the lookup's forwarding match stuck at 0
  (`kce_pipe_lookup.sv` line 170) and a completion `pointer_load` stuck
  at 1 (`kce_pipe_completion.sv` line 101); among the control mutants,
  the check's bucket compare inverted (`kce_pipe_check.sv` line 92), a
  completion reset term stuck at 0 (`kce_pipe_completion.sv` line 85),
  `bcast_valid` stuck at 1 in the broadcast write (`kce_pipe_broadcast.sv`
  line 65) and the lookup's `p2_fill_write && !hit` stuck at 1
  (`kce_pipe_lookup.sv` line 268). No better test was written in chain
  11; they stand as listed misses of the bench.
- **Known limits misstatements:** the locked cell counts are twice the
  requirements' estimates, and the locked top limits carry no port driver,
  load or shift budgets, which `signoff/kce_top.toml` adds.

## Release

Release 1.1 is chain 7: the tag `v1.1` names the commit that records it,
on the idle-gated RTL. Its layouts were built by `make` at commit 2bebba7
(partitions) and b75846f (top, whose flow is the same); its figures are
in run record chain-7, and the tables above now give chain 8's. **The
design is not signed off:** every level of chain 7 was SIGNOFF OPEN, and
the release bars (`signoff run --release`, which admit no open row) gave
SIGNOFF FAIL at `kce_pipe` (slack) and `kce_home` (slack, electrical)
(runs release-pipe-7 and release-home-7). `make handoff` wrote the views
of the three levels from the chain's final databases and compared each
file that a sign-off run read with that run (run handoff-7).

Chain 11 is not a release: its top was not rebuilt on pipe-11's views,
and no release run was made on it.

Chain 10 is not a release either. Its top's release run
(`signoff run signoff/kce_top.toml --release` on top-10, run
release-top-10 at 186e651, 39 minutes) gave SIGNOFF FAIL on electrical
(the 3 slew pins) and levels, with 28 checks passed, slack among them.
The release runs of the partitions on chain 8's databases gave SIGNOFF
FAIL on slack (pipeline, 28 checks passed) and on slack and electrical
(home, 27 passed) (runs release-pipe-10, release-home-10). `make handoff`
wrote the views of the three levels from chain 10's final databases and
found every file that a sign-off run read to match that run (run
handoff-10, 33 files).

Chain 8 is not a release. The top's release run had not been made: the one
started on top-8 was stopped when it and the top's sign-off ran out of
the machine's memory together (signoff-top-8a). A second one, beside the
home's build, lost its `clocks` check to the command's own 60-minute
time-out and was stopped (release-top-8b). `make handoff` wrote the
views of the three levels from chain 8's final databases and found every
file that a sign-off run read to match that run (run handoff-8, 33
files).

Release 1.0 (tag `v1.0`, chain 5: pipe-5, home-5, top-5, signoff-5 and
checks-5) is the previous layout, on the frozen RTL without the idle
clock gating change; its idle power was 19.49% of full load.

| Step | Run | Time on this machine |
|---|---|---|
| partitions, netlist to views | pipe-7, home-7 | pipeline about 85 min, home about 115 min, side by side at 7 threads each (routes 4,017 s and 5,155 s) |
| partitions, netlist to views, on chain 8's machine | pipe-8, home-8 | pipeline about 2 h 30 min, home about 3 h 25 min, side by side at 7 threads each (routes 6,804 s and about 9,900 s) |
| top, views to GDS and flat timing | top-7, flat-top-7 | about 90 min at 8 threads (global route 1,486 s, route 2,336 s) |
| top, views to GDS and flat timing, on chain 8's machine | top-8, flat-top-8 | about 2 h at 14 threads (global route 2,838 s, route 2,030 s) |
| sign-off, partitions | signoff-pipe-7, signoff-home-7 | about 20 min each |
| partitions, netlist to views, chain 11 | pipe-11, home-11 | pipeline about 2 h 13 min, home about 2 h 8 min, side by side at 7 threads each (routes 6,545 s and 6,078 s) |
| sign-off, pipeline, chain 11 | signoff-pipe-11 | about 21 min, beside the home's build |
| top ECO with hold and slew buffers, on chain 8's machine | top-9 | 5,553 s at 14 threads, ending at 760 router markers; not in the flow |
| sign-off, top | signoff-top-7 | about 45 min (deck most of it) |
| top, views to GDS and flat timing, chain 10 | top-10, flat-top-10 | about 1 h 45 min at 14 threads (global route 1,643 s, route 2,344 s), the own stages' times summed; its global route ran twice more before (top-10a and a stopped start) |
| sign-off, top, chain 10 | signoff-top-10 | about 56 min, beside the own checks' bench build at lower priority |
| sign-off, top, on chain 8's machine | signoff-top-8 | about 55 min alone (deck most of it); beside a second top run and the own checks it ran out of the machine's 48 GB (signoff-top-8a) |
| own checks | checks-7 | about 60 min, most of it building the gate-level bench |
| hand-off | `make handoff` | about 5 min at 4 threads |

The chain was built with the same make targets in one build folder. The
pipeline's tree stage and the stages after it ran again at commit 2bebba7
because the stage's script changed, and gave pipe-6's netlist bit for bit.
The home's global route ran twice with the same inputs, since the first
run's stage script was edited while it ran and the stage failed at its
last line. A clean checkout's `make signoff` repeats the pipeline at the
thread counts above (pipe-8 gave pipe-7's sign-off figures on another
machine), but not the home: home-8, built from the same files as home-7,
had the same tree and a different global route (run record chain-8), and a
second run of that stage on one machine repeated it line for line. The
cause was not found. The top is built at 14 threads from commit 12be2fc on
(8 before), since it runs alone after the partitions.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command:
only its SIGNOFF PASS counts as signed off), `yosys` (with `read_slang`),
`openroad`, `sta`, `verilator` 5, `iverilog` 13, `klayout`, and the
OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`. `make model` also needs
`rumur` (Debian package).

## Test command

    make ci

This is what `.ci/run` calls. It runs, for each level, `signoff run --only
lock,design,bench,mutants,coverage`; the flow of `kce_pipe` through global placement
with the design and floorplan checks and their failing cases; and
`signoff run --early` on every level.

## Building

| Command | Result |
|---|---|
| `make LEVEL=kce_pipe place` | one partition through a stage (`synth`, `floorplan`, `power`, `scan`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `abstract`) |
| `make kce_top-place` | the top level with the partitions as hardened blocks (stages `floorplan`, `scan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`) |
| `make kce_top-flat-timing` | flat timing of every level's final netlist and parasitics, both modes, SS and FF |
| `make bench` | the testbench on the RTL |
| `make model` | the two Murphi models of the version and replay protocol |
| `make signoff` | every level from a clean checkout to GDS (the two partitions side by side at 7 threads each, then the top at 14), then the sign-off command on the partitions side by side and on the top, and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of every level, with a manifest, into `build/handoff` (after `make signoff`) |
| `make checks-cases` | the bad inputs that each own check must reject |
| `make pictures` | the labelled layout picture of each level, the top's static drop map and its global-route demand map, into `runs/` |

A stage runs again when the content of its inputs changes, not their dates.
Build output goes to `build/`. The times of each step are given under [Release](#release).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol |
| `constraints/` | SDC by level and mode; the partitions' budgets are generated by the top-level flow |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the hand-off script |
| `checks/` | the project's own checks (scan shift, four-state reset, layout targets, power and summed IR) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the locked targets |
| `doc/` | specification, interface, integration notes, review table and the idle gating change |
| `runs/` | run table, run records, layout pictures and report excerpts |
