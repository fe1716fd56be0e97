# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: not signed off.** No level gives SIGNOFF PASS. The head's RTL
carries the idle clock gating change (`doc/idle_gating.rst`), which the
release 1.0 layout does not. Chain 6 rebuilt the pipeline on it (pipe-6,
signed off in signoff-pipe-6, SIGNOFF OPEN on setup alone), but no build of
the home on the new RTL passed global route (run chain-6), and the top was
not rebuilt. The home and the top of record are therefore still those of
release 1.0 (home-5 and top-5 on the frozen RTL, signoff-5), and the table
of targets below gives the figures of that chain, from `make signoff` at
commits c424457 and 53bbe88, with the pipeline's chain-6 figures beside
them where they differ. At the head, `make signoff` rebuilds the pipeline
but stops at the home's global route (overflow), so it does not reach the
top; release 1.0 rebuilds from its tag. Release 1.0 is described under
[Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF OPEN | signoff-pipe-6 on pipe-6 (flow a8fba45), idle-gated RTL | slack (setup -7.2 ps at SS, 86 request inputs into the tag macros); hold, clocks, slew, IR, routing, deck, bench, mutants and coverage met |
| `kce_home` | SIGNOFF OPEN | signoff-5 on home-5, frozen RTL | slack (hold -3.2 ps at FF, 1 endpoint), clocks (port-register skew 49.3 ps), electrical (13 slew pins); not rebuilt on the head's RTL |
| `kce_top` | SIGNOFF OPEN | signoff-5 on top-5, frozen RTL | slack (setup -27.1 ps, hold -12.4 ps), clocks (clock pin slew 64.2 ps on 6 pins), electrical (4 slew pins), levels; not rebuilt |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Unless a row says
otherwise, a figure comes from signoff-5 on the final databases of pipe-5,
home-5 and top-5, or from checks-5 in the same chain, all on the frozen RTL
of release 1.0. Where pipe-6 differs, its figure is given in the same
cell: pipe-6 is the pipeline built at commit a8fba45 on the idle-gated RTL
of 319a7a4 and signed off in run signoff-pipe-6 (recorded with commit
64a6768); its mutant figures come from the fresh-clone `make ci` at
3e509bc.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload` in signoff-5 (c424457 and 53bbe88), RTL d049b78 | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-5 | reported |
| Hit latency, input to output | 9 cycles | 8 cycles | bench `test=latency`, signoff-5 | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles | bench `test=latency`, signoff-5 | met on RTL |
| Bench runs | every run passes | every run passes at every level | sign-off `bench`, signoff-5 | met on RTL |
| Bench mutants, all / control | 85% / 70% | pipe 27 of 30 / 17 of 20 (pipe-6: 26 of 30 / 16 of 20, two survivors hold a new enable high), home 28 of 30 / 16 of 20, top 27 of 30 / 17 of 20 | sign-off `mutants`, signoff-5 | met |
| Coverage, lines / branches | 90% / 90% | pipe 99.5 / 99.4, home 100 / 100, top 99.8 / 99.7 | sign-off `coverage`, signoff-5 | met |
| Four-state reset, control outputs known | no unknown | none unknown in 468 cycles, ports open 262 cycles after reset | `make checks-reset`, checks-5 | met |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | 9,274.6, 13,588.7, 102,094.1 um2 | sign-off `goals`, signoff-5 | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe +2.6 ps (pipe-6: -7.2 ps, 86 endpoints, `req_set` into the tag macros' address), home +4.2 ps, top -27.1 ps (11 endpoints, `u_pipe3/cpl_valid[0]` into the dispatch slot flags; was -38.3 ps) | sign-off `slack`, signoff-5 | partitions met, top open |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe -1.8 / -3.2 / -4.8 ps (`cpl_retire` inputs; pipe-6 met, +8.4 / +7.5 / +2.1 ps); home met at SS and TT, -3.2 ps at FF (1 endpoint); top -12.4 / -9.9 / -8.5 ps on scan inputs of `g_pipe[3].u_dispatch` (was -23.8 / -18.0 / -13.3 ps on lane inputs) | sign-off `slack`, signoff-5 | open |
| Scan shift, 100 MHz | met in mode `shift` | setup met at every level; hold as in `func` | sign-off `slack`, signoff-5 | setup met, hold open |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 226 to 242 flops (29,658 flops) shift through the top, all 373 clock gates open | `checks/scan_shift.sh kce_top`, checks-5 | met |
| DRC, LVS, routing | no error beyond a stock block's | none at any level | sign-off `drc`, `lvs`, `routing`, signoff-5 | met |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.34% / 0.42% (was 0.82% / 0.70%; pipe-6 0.44% worst rail); home 0.33% / 0.35%; top 1.03% / 0.91% | sign-off `ir`, signoff-5 | met |
| Port-register skew | 47.6 ps | pipe 46.9 ps (pipe-6: 21.1 ps); home 49.3 ps (24 of 1,340 over; was 71.4 ps with 211); top 36.3 ps | sign-off `clocks`, signoff-5 | home open |
| Clock pin slew | 60 ps at TT | pipe 24.7 ps; home 42.3 ps (was 121.9 ps); top 64.2 ps (6 pins; was 75.4 ps) | sign-off `clocks`, signoff-5 | pipe and home met, top open |
| Slew limit, port buffers | 320 ps, a buffer at each port | every port buffered; pipe met; home 13 pins over (385 ps, was 51); top 4 pins over (368 ps) | sign-off `electrical`, signoff-5 | pipe met, others open |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | signoff-5 | met |
| Idle standard-cell power | 15% of full load | 19.49% (11.13 of 57.11 mW) | `make checks-power`, checks-5 | open |
| Static IR drop summed over the levels | 2% | VDD 1.37% (top 7.18 mV + pipe 2.40 mV), VSS 1.33% (6.34 + 2.96 mV) | `make checks-power`, checks-5, from the sign-off reports of signoff-5 | met |
| SLVT share | 28% of cells | pipe 5.82%, home 9.02%, top 8.60% | `make checks-layout`, checks-5 | met |
| Start utilization | 52% (within 1 point) | pipe 52.58%, home 52.70% | `make checks-layout`, checks-5 | met |
| Channels between partitions | 12 um | 10.152 to 10.188 um | `make checks-layout`, checks-5 | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | top floorplan of top-5 | met |
| Flat timing across the levels | 0 ps | func: setup -48.6 ps at SS (`u_pipe3` completion head into `u_pipe0` completion selects; was -79.5), hold -23.1 ps (SS) and -10.5 ps (FF) on the home's `bcast_clear` into the top; shift: hold +25.0 ps (SS) and +6.2 ps (FF) | `make kce_top-flat-timing`, flat-top-5, on top-5, pipe-5 and home-5 | open |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at TT
with placement-estimated parasitics, over the load window 622.1 to 1,716.0 ns and
the idle window 1,724.5 to 2,771.7 ns. The figures of checks-5 are given below, in
mW; SRAM macros are not counted.

| Instance | Full load | Idle | Annotated pins | With SRAMs at 1.5 mW |
|---|---|---|---|---|
| `u_pipe0` | 9.969 | 1.984 | 100% | 20.469 |
| `u_pipe1` | 10.070 | 1.972 | 100% | 20.570 |
| `u_pipe2` | 9.991 | 1.984 | 100% | 20.491 |
| `u_pipe3` | 9.932 | 1.972 | 100% | 20.432 |
| `u_home` | 1.055 | 1.055 | 100% | 11.554 |
| `kce_top` own | 16.093 | 2.164 | 100% | 16.093 |
| engine | 57.109 | 11.131 (19.49%) | 100% | |

The home's idle figure equals its load figure because no access of the
workload misses in the load window, so the home only clocks and leaks.

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's own
Liberty power and takes sign-off's own activity window, so it reads
41.5 mW for a pipeline and 16.6 mW for the home (signoff-5). The own
check's pipeline figure with its SRAMs taken at the 1.5 mW of the IR
analysis is shown in the last column. The idle share is open; its
breakdown by cell group is in run idle-breakdown-1, and the RTL change
that should close it is now in the head's RTL (`doc/idle_gating.rst`, and
the review table in `doc/design_review.rst`), but not yet measured.

## Open items

- **Home on the idle-gated RTL:** five builds of the home on the head's RTL
  failed global route with overflow and up to -150.6 ps of setup into the
  version macro (run chain-6). The same flow on the frozen home RTL passes
  (trial home-oldrtl), so the cause is the host data enable's effect on the
  home's clock tree, whose balance to the mean then puts buffers in front
  of gates instead of removing delay buffers. Until it is found, the head's
  home RTL has no layout, and the top cannot be rebuilt.
- **Pipeline setup (pipe-6):** -7.2 ps at SS on 86 request inputs into the
  tag macros' address, after the tree was balanced to the mean to meet the
  port-register bound (pipe-6a met setup at +3.4 ps and missed that bound
  at 60.2 ps). Its hold at the `cpl_retire` inputs is met with the new
  60 ps hold floor.
- **Hold and slew buffers after routing:** their incremental route does
  not converge (runs eco-route-1 and eco-route-2), so the ECO stage swaps
  Vt alone, and hold is repaired at global route.
- **Home port-register skew:** 49.3 ps against 47.6 ps on 24 fetch-queue
  entry keys, after the tree fix of run home-clock-1 (was 71.4 ps).
- **Top timing:** setup -27.1 ps, the completion valid of each pipeline
  into all four dispatch units, with no LVT cell left after the ECO's swaps;
  hold -12.4 ps on scan inputs of one dispatch unit; clock pin slew 64.2 ps
  on 6 order queue registers after the far-register leaves (was 75.4 ps);
  4 slew pins (run top-5). The top's global route now repairs setup to a
  15 ps margin, keeps 10 ps of it in hold repair and repairs hold again
  after legalisation, and its leaves hold 12 registers at most; on the
  tree and views of top-5 that took the stage from -27.6 ps of setup and
  -10.6 ps of hold at FF to +8.2 ps and +5.0 ps (trial top-groute-3). The
  top has not been routed with these changes.
- **Flat timing:** one pipeline's completion head reaches the completion
  selects of the others across the whole column (-48.6 ps), and the home's
  broadcast clear reaches the top 23.1 ps short of hold (run flat-top-5).
  A partition's timing view holds one clock-to-output table, taken from its
  late path, so the top reads hold at the home's outputs about 20 ps better
  than the home delivers; the top's hold repair now derates the home's arcs
  by a further 5% (specification, section Timing Margins).
- **Idle power:** 19.49% (11.13 of 57.11 mW) against 15% on the release
  1.0 layout (checks-5). The RTL change that should close it is written: four
  bank enables and the pipeline input `req_wake`, with four bench cases in
  `test=latency`, each seen to fail on a hand-broken copy of the frozen
  RTL. Every bench run, coverage and the mutant bars pass on it at every
  level (fresh-clone `make ci` at 3e509bc). Its idle
  figure needs the rebuilt home and top, so it has not been measured. Two
  mutant survivors hold a new enable high, which no port-only test can
  catch (`doc/design_review.rst`).
- **Known limits misstatements:** the locked cell counts are twice the
  requirements' estimates, and the locked top limits carry no port driver,
  load or shift budgets, which `signoff/kce_top.toml` adds.

## Release

Release 1.0 is this chain: the tag `v1.0` names the commit that records
it, whose flow is that of signoff-5 (flow c424457, pending list and
records after it). **The design is not signed off:** every level is
SIGNOFF OPEN in signoff-5 with the rows of `signoff/pending`, and the
release bars (`signoff run --release`) give SIGNOFF FAIL at `kce_pipe`
(slack) and `kce_home` (slack, clocks, electrical). The top's release run
was not made in this session, since its open rows would fail it in the
same way; its signoff-5 verdict is SIGNOFF OPEN. The release goes on from
these routed databases. `make handoff` wrote all 33 views of the three
levels from them and found each file that a sign-off run read identical
to it (handoff PASS).

| Step | Run | Time on this machine |
|---|---|---|
| partitions, netlist to views | pipe-5, home-5 | pipeline about 85 min, home about 110 min, side by side at 7 threads each (routes 3,577 s and 4,732 s) |
| top, views to GDS and flat timing | top-5, flat-top-5 | about 68 min at 8 threads (route 2,115 s) |
| sign-off, partitions side by side | signoff-5 | about 20 min each at 3 cores |
| sign-off, top | signoff-5 | about 45 min at 8 cores (deck most of it) |
| own checks | checks-5 | about 40 min |
| hand-off | `make handoff` | about 5 min at 4 threads |

The chain was built stage by stage with the same make targets in one
build folder: each stage ran once on its committed inputs, except the
partitions' ECO stage, which ran again after its buffer insertion was left
out (run eco-route-1), and the top's global route, which ran again after
its port-input hold margin was narrowed (run top-5). A clean checkout's
`make signoff` repeats it, at the thread counts above.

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
| `make signoff` | every level from a clean checkout to GDS (the two partitions side by side at 7 threads each, then the top at 8), then the sign-off command on the partitions side by side and on the top, and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
