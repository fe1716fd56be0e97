# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: not signed off.** No level gives SIGNOFF PASS. Chain 7 built
every level on the head's RTL, which carries the idle clock gating change
(`doc/idle_gating.rst`): pipe-7, home-7 and top-7, by `make` at commit
2bebba7 for the partitions and b75846f for the top (the top's flow did not
change between them), signed off in signoff-pipe-7, signoff-home-7 and
signoff-top-7 and checked in checks-7 (run record chain-7). Chain 8
rebuilt the partitions by `make` at commit c58fd31 on a new machine (run
record chain-8): pipe-8 repeats pipe-7's sign-off figures, and home-8,
whose global route came out differently from home-7's, meets setup and
misses hold by 1.8 ps and slew on 11 pins. The partitions' rows below
are chain 8's; the top's rows and the own checks are still chain 7's,
built on the views of pipe-7 and home-7. top-8, built on the views of
pipe-8 and home-8, met setup at every corner in its preliminary sign-off
(so-top-8) and misses hold by up to 6.6 ps on 4 scan connections (run
record chain-8); its full sign-off and the own checks on chain 8 had not
ended when this was written. Every level is SIGNOFF OPEN on a few
picoseconds of slack and a few slew pins; its open rows are listed below
and in `signoff/pending`. Release 1.0 (tag `v1.0`,
chain 5) is the previous layout, of the frozen RTL; see
[Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF OPEN | signoff-pipe-8 on pipe-8 (built at c58fd31, signed off at 12be2fc), idle-gated RTL; the same figures as signoff-pipe-7 | slack (setup -7.2 ps at SS, 86 request inputs into the tag macros); hold, clocks, slew, IR, routing, deck, bench, mutants and coverage met |
| `kce_home` | SIGNOFF OPEN | signoff-home-8 on home-8 (built at c58fd31, signed off at 12be2fc), idle-gated RTL | slack (hold -1.8 ps at FF, 1 scan connection), electrical (11 slew and 2 capacitance pins); setup, clocks, IR, equivalence met |
| `kce_top` | SIGNOFF OPEN | signoff-top-7 on top-7 (flow b75846f), on the views of pipe-7 and home-7 | slack (setup -14.4 ps on 7 endpoints, hold -4.4 ps at TT on 3 scan connections), electrical (3 slew pins), levels; clocks and IR met |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Every figure is of the
idle-gated RTL of 319a7a4. The partitions' sign-off figures come from
chain 8: pipe-8 and home-8 built at c58fd31, so-home-8, signoff-pipe-8 and
signoff-home-8 run at 12be2fc. The top's figures and the own checks come
from chain 7: top-7, flat-top-7 (made by the top's build), so-top-7,
signoff-top-7 and checks-7 at b75846f, on the views and netlists of pipe-7
and home-7 (built at 2bebba7). pipe-8's recorded sign-off figures equal
pipe-7's; home-8 is a different layout from home-7, so the top's figures
do not rest on it. A row's run column names the runs; "sign-off, chain 7"
means signoff-pipe-7, signoff-home-7 and signoff-top-7, and "sign-off,
partitions of chain 8" means signoff-pipe-8 and signoff-home-8. The State
column says what is open.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload`, signoff-pipe-7 (2bebba7) | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-pipe-7 (2bebba7) | reported |
| Hit latency, input to output | 9 cycles | 8 cycles | bench `test=latency`, signoff-pipe-7 (2bebba7) | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles | bench `test=latency`, signoff-pipe-7 (2bebba7) | met on RTL |
| Bench runs | every run passes | every run passes at every level | sign-off `bench`, chain 7 (2bebba7, b75846f) | met on RTL |
| Bench mutants, all / control | 85% / 70% | pipe 26 of 30 / 16 of 20 (two survivors hold a new enable high), home 28 of 30 / 16 of 20, top 27 of 30 / 17 of 20 | sign-off `mutants`, chain 7 (2bebba7, b75846f) | met |
| Coverage, lines / branches | 90% / 90% | pipe 99.5 / 99.5, home 100 / 100, top 99.8 / 99.7 | sign-off `coverage`, chain 7 (2bebba7, b75846f) | met |
| Four-state reset, control outputs known | no unknown | none unknown in 514 cycles, ports open 262 cycles after reset | `make checks-reset`, checks-7 (b75846f) | met |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | 9,274.6, 13,588.7, 102,094.1 um2 | sign-off `goals`, chain 7 (2bebba7, b75846f) | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe -7.2 ps (86 endpoints, `req_set` into the tag macros' address), home +9.1 ps (home-7: +1.1 ps), top -14.4 ps (7 endpoints, `u_pipe0/cpl_valid[2]` into `g_pipe[1].u_dispatch.slot_count[7]`; was -27.1 ps in top-5) | sign-off `slack`, partitions of chain 8 (12be2fc), top-7 (b75846f) | home met, pipe and top open |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe +8.4 / +7.5 / +2.1 ps; home +8.6 / +8.0 / -1.8 ps (1 scan connection in the second fetch queue; home-7: -4.0 ps at FF); top +1.1 / -4.4 / -3.5 ps (3 scan connections, `g_port[0].u_egress.room_reg` into `u_ingress.head_entry[146]_reg/SI`; was -12.4 / -9.9 / -8.5 ps) | sign-off `slack`, partitions of chain 8 (12be2fc), top-7 (b75846f) | pipe met, home and top open |
| Scan shift, 100 MHz | met in mode `shift` | setup met at every level; hold as in `func` | sign-off `slack`, chain 7 (2bebba7, b75846f) | setup met, hold open |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 226 to 242 flops (29,658 flops) shift through the top, all 385 clock gates open | `checks/scan_shift.sh kce_top`, checks-7 (b75846f) | met |
| DRC, LVS, routing | no error beyond a stock block's | none at any level | sign-off `drc`, `lvs`, `routing`, chain 7 (2bebba7, b75846f) | met |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.33% / 0.44%; home 0.35% / 0.41% (home-7: 0.30% / 0.34%); top 1.04% / 1.01% | sign-off `ir`, partitions of chain 8 (12be2fc), top: so-top-7 (b75846f) | met |
| Port-register skew | 47.6 ps | pipe 21.1 ps; home 43.3 ps (home-7: 44.4 ps); top 33.2 ps | sign-off `clocks`, partitions of chain 8 (12be2fc), top: so-top-7 (b75846f) | met |
| Clock pin slew | 60 ps at TT | pipe 34.2 ps; home 28.9 ps; top 54.4 ps (was 64.2 ps in top-5) | sign-off `clocks`, partitions of chain 8 (12be2fc), top: so-top-7 (b75846f) | met |
| Slew limit, port buffers | 320 ps, a buffer at each port | every port buffered; pipe met; home 11 pins over (673 ps behind hold buffer `hold2882`) and 2 capacitance pins (`hold2882/Y` 33.2 fF, `hold2880/Y` 30.6 fF against 23.0 fF); top 3 pins over (373 ps) | sign-off `electrical`, partitions of chain 8 (12be2fc), top-7 (b75846f) | pipe met, others open |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | sign-off, chain 7 (2bebba7, b75846f) | met |
| Idle standard-cell power | 15% of full load | 11.21% (5.92 of 52.82 mW; was 19.49% on the frozen RTL in checks-5) | `make checks-power`, checks-7 (b75846f) | met |
| Static IR drop summed over the levels | 2% | VDD 1.37% (top 7.25 mV + pipe 2.34 mV), VSS 1.44% (7.04 + 3.06 mV) | `make checks-power`, checks-7, from the sign-off reports of chain 7 (b75846f) | met |
| SLVT share | 28% of cells | pipe 6.76%, home 8.88%, top 8.96% | `make checks-layout`, checks-7 (b75846f) | met |
| Start utilization | 52% (within 1 point) | pipe 52.79%, home 52.55% | `make checks-layout`, checks-7 (b75846f) | met |
| Channels between partitions | 12 um | 10.152 to 10.188 um | `make checks-layout`, checks-7 (b75846f) | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | top floorplan of top-7 (b75846f) | met |
| Flat timing across the levels | 0 ps | func: setup -63.9 ps at SS (`g_pipe[3].u_dispatch.lane_request[0]_reg` into `u_pipe3/p1_access[38]_reg`; was -48.6 ps in flat-top-5, on other paths), hold +1.1 ps (SS) and -8.0 ps (FF, `g_pipe[0].u_dispatch.lane_key[80]_reg` into `u_pipe1/u_input.entry_access[427]_reg`); shift: hold +12.2 ps (SS) and +5.1 ps (FF) | `make kce_top-flat-timing`, flat-top-7 (b75846f) | open |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at TT
with placement-estimated parasitics, over the load window 622.1 to 1,716.0 ns and
the idle window 1,724.5 to 2,771.7 ns. The figures of checks-7 (chain 7,
idle-gated RTL) are given below, in mW; SRAM macros are not counted.

| Instance | Full load | Idle | Annotated pins | With SRAMs at 1.5 mW |
|---|---|---|---|---|
| `u_pipe0` | 8.982 | 0.783 | 100% | 19.482 |
| `u_pipe1` | 9.049 | 0.783 | 100% | 19.550 |
| `u_pipe2` | 9.005 | 0.783 | 100% | 19.505 |
| `u_pipe3` | 8.968 | 0.783 | 100% | 19.468 |
| `u_home` | 0.701 | 0.701 | 100% | 11.201 |
| `kce_top` own | 16.116 | 2.086 | 100% | 16.116 |
| engine | 52.822 | 5.919 (11.21%) | 100% | |

On the frozen RTL of release 1.0 the engine drew 11.131 of 57.109 mW at
idle (19.49%, checks-5); the idle clock gating change (`doc/idle_gating.rst`)
took each pipeline's idle power from about 1.98 to 0.78 mW. The home's idle
figure equals its load figure because no access of the workload misses in
the load window, so the home only clocks and leaks.

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's own
Liberty power and takes sign-off's own activity window, so it reads
40.4 mW for a pipeline and 16.2 mW for the home (signoff-pipe-7 and
signoff-home-7). The own check's pipeline figure with its SRAMs taken at
the 1.5 mW of the IR analysis is shown in the last column.

## Open items

- **Pipeline setup:** -7.2 ps at SS on 86 request inputs into the tag
  macros' address, through a hold buffer (`hold4070`) that repair placed at
  global route, and on `cpl_retire` into the completion heads, whose gate
  clocks them early. Two builds tried it: pipe-6a without the balance to
  the mean met setup (+3.4 ps) and missed the port-register bound
  (60.2 ps); pipe-6 with it meets the bound and misses setup. A third
  attempt, taking hold buffers out at global route where setup needs them
  back, found one removable buffer of 2,590 and did not move the worst
  path (run chain-7); it was not kept.
- **Hold and slew after routing:** the home misses hold by 1.8 ps at FF on
  one scan connection (home-8) and the top by 4.4 ps at TT on three
  (top-7), all direct register-to-register connections with no cell for
  the ECO's Vt swaps. The home has 11 slew pins behind hold buffers that
  global route put beside the `fetch_key` ports, each driving entry-key
  registers about 45 um away; global route's own estimate already saw them
  at the end of its stage, and one more slew repair there mends them all
  (trial home-rd-1), which is the next change to the stage (run record
  chain-8). The top has 3 slew pins. Buffers after routing are out of the
  flow because their incremental route does not converge (runs
  eco-route-1 and eco-route-2). The top's global route now repairs slew
  again after legalisation and gives scan inputs under 15 ps of hold a
  delay cell (commit cb16546), which top-7 did not have.
- **Top setup:** -14.4 ps on 7 endpoints: each pipeline's completion valid
  reaches the slot counters of all four dispatch units through 13 levels
  of SLVT logic (was -27.1 ps in top-5).
- **Flat timing:** -63.9 ps of setup at SS from a dispatch lane register
  into a pipeline's P1 registers, the request path that the pipeline's
  600 ps input budget gives to the top, and -8.0 ps of hold at FF from a
  lane key into a pipeline's input entries (run flat-top-7). A
  partition's timing view holds one clock-to-output table taken from its
  late path (specification, section Timing Margins).
- **Idle power:** met: 11.21% of full-load standard-cell power at idle on chain 7 (checks-7), against 15%, with the idle clock gating change; it was 19.49% on the frozen RTL (checks-5).
- **Known limits misstatements:** the locked cell counts are twice the
  requirements' estimates, and the locked top limits carry no port driver,
  load or shift budgets, which `signoff/kce_top.toml` adds.

## Release

Release 1.1 is chain 7: the tag `v1.1` names the commit that records it,
on the idle-gated RTL. Its layouts were built by `make` at commit 2bebba7
(partitions) and b75846f (top, whose flow is the same), and its figures
are those of the tables above. **The design is not signed off:** every
level is SIGNOFF OPEN with the rows of `signoff/pending`, and the release
bars (`signoff run --release`, which admit no open row) give SIGNOFF FAIL
at `kce_pipe` (slack) and `kce_home` (slack, electrical) (runs
release-pipe-7 and release-home-7). The top's release run was not made. `make
handoff` wrote the views of the three levels from the chain's final
databases and compared each file that a sign-off run read with that run
(run handoff-7).

Release 1.0 (tag `v1.0`, chain 5: pipe-5, home-5, top-5, signoff-5 and
checks-5) is the previous layout, on the frozen RTL without the idle
clock gating change; its idle power was 19.49% of full load.

| Step | Run | Time on this machine |
|---|---|---|
| partitions, netlist to views | pipe-7, home-7 | pipeline about 85 min, home about 115 min, side by side at 7 threads each (routes 4,017 s and 5,155 s) |
| partitions, netlist to views, on chain 8's machine | pipe-8, home-8 | pipeline about 2 h 30 min, home about 3 h 25 min, side by side at 7 threads each (routes 6,804 s and about 9,900 s) |
| top, views to GDS and flat timing | top-7, flat-top-7 | about 90 min at 8 threads (global route 1,486 s, route 2,336 s) |
| sign-off, partitions | signoff-pipe-7, signoff-home-7 | about 20 min each |
| sign-off, top | signoff-top-7 | about 45 min (deck most of it) |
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
