# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: `kce_pipe` signed off; `kce_home` and `kce_top` not.** The
pipeline's RTL was changed for two faults of its forced replays (a
request held while other keys of its set were filled, and a later request
of one key answered from an older entry), and the top's RTL for its slot
counter timing and its idle power. The pipeline and the top were laid out
again (chain 14, run record chain-14). The home's RTL did not change; it
stays home-13, whose slew miss two repair trials did not mend.

- `kce_pipe`, pipe-14 (`make LEVEL=kce_pipe abstract` at 7 threads, RTL of
  88364f8), signoff-pipe-14b (`--record`): **SIGNOFF PASS**. Setup +3.5 ps
  at SS, hold +2.4 ps at FF, IR 0.33%, mutants 96.7% / 90%.
- `kce_home`, home-13 (`make LEVEL=kce_home abstract` at 7 threads,
  commit 923b2a0), signoff-home-14 (`--record`, this chain's bench): OPEN
  on electrical alone (47 pins over the 320 ps slew limit at SS, worst
  384 ps, on 13 nets). Setup (+1.3 ps) and hold (+1.3 ps at FF) meet.
- `kce_top`, top-14 (`make kce_top` at 14 threads, commit 0e4750e, on the
  views of pipe-14 and home-13), signoff-top-14 (`--record`): OPEN on
  slack and levels. Setup misses by 3.9 ps at SS on the completion loop of
  one pipeline, and hold by 9.7 ps at FF where dispatch slot registers
  feed the pipelines' `req_slot` pins; the top's ECO inserts no hold
  buffer. The levels check waits for the home. IR (0.96%), bench,
  gatesim, mutants, coverage, electrical, clocks, routing and deck pass.

The open rows are listed below and in `signoff/pending`. The last release
is 1.1 (tag `v1.1`, chain 7); chain 14 is not a release. See
[Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF PASS | signoff-pipe-14b on pipe-14 (built at 88364f8, signed off with `--record` at 8625c2f) | none |
| `kce_home` | SIGNOFF OPEN | signoff-home-14 on home-13 (built at 923b2a0, signed off with `--record` at 0e4750e) | electrical (47 slew pins at SS); setup, hold, bench, gatesim, mutants, coverage, clocks, IR, routing, deck and equivalence met |
| `kce_top` | SIGNOFF OPEN | signoff-top-14 on top-14 (built at 0e4750e on the views of pipe-14 and home-13, signed off with `--record` at 28a3bbc) | slack (setup -3.9 ps at SS, hold -9.7 ps at FF), levels (the home); IR, bench, gatesim, mutants, coverage, electrical, clocks, routing, deck, equivalence and goals met |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Pipeline, home and
bench figures are of chain 14's RTL (signoff-pipe-14b, signoff-home-14,
tb/run_bench.sh at 0e4750e). The State column says what is open.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload`, signoff-pipe-14b (8625c2f) | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-pipe-14b (8625c2f) | reported |
| Hit latency, input to output | 9 cycles | 8 cycles, every bucket next to an invalidated one included | bench `test=latency`, signoff-pipe-14b (8625c2f) | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles measured; 7, or 8 when a replica write is held (KCE Design Specification, section Invalidate Path) | bench `test=latency`, signoff-pipe-14b (8625c2f) | met on RTL |
| A request answered while its key or bucket is invalidated again and again | a bound that later commands and other keys' fills do not change | every request of the progress phases within 240 cycles, with invalidates every 25 to 150 cycles against 40-cycle host reads; a request whose set is filled 4 to 6 cycles after each of its stale fills answered 18 to 26 cycles after its first host data over 14 rounds | bench `test=invalidate`, tb/run_bench.sh (0e4750e, bench-32) | met on RTL |
| Bench runs | every run passes | all 12 runs pass on the RTL and on the netlists of all three levels | sign-off `bench`, `gatesim`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc); tb/run_bench.sh (0e4750e, bench-32) | met |
| Bench mutants, all / control | 85% / 70% | pipe 96.7% / 90%, home 96.7% / 85%, top 96.7% / 95% | sign-off `mutants`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (0e4750e) | met |
| Coverage, lines / branches | 90% / 90% | pipe 100 / 99.5, home 99.7 / 99.2, top 99.9 / 99.5 | sign-off `coverage`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (0e4750e) | met |
| Four-state reset, control outputs known | no unknown | none unknown in 514 cycles, ports open 262 cycles after reset | `checks/x_after_reset.sh` on the RTL of 3d17657 (x-reset-14) | met on RTL |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | pipe 9,345.1 (93.042 x 100.440 um), home 13,588.7, top 102,094.1 | sign-off `goals`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe +3.5 ps; home +1.3 ps; top -3.9 ps on 2 endpoints (the completion loop of `u_pipe3`, `cpl_valid[0]` back into `cpl_retire[0]`) | sign-off `slack`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | pipe and home met, top open |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe +8.3 / +7.7 / +2.4 ps; home +8.1 / +7.5 / +1.3 ps; top -0.4 / -2.3 / -9.7 ps (dispatch slot registers into `u_pipe1/req_slot`, and one scan connection of the egress) | sign-off `slack`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | pipe and home met, top open |
| Scan shift, 100 MHz | met in mode `shift` | setup met at every level (top +374.7 ps at SS); hold as in `func` | sign-off `slack`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | setup met; the top's hold misses are those of `func` |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 227 to 244 flops shift through the top, 398 of 398 clock gates open | `checks/scan_shift.sh kce_top`, checks-14 (ede8cd2) | met |
| DRC, LVS, routing | no error beyond a stock block's | none at any level | sign-off `drc`, `lvs`, `routing`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | met |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.33%, home 0.43%, top 0.96% | sign-off `ir`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | met |
| Port-register skew | 47.6 ps | pipe 22.3 ps, home 40.6 ps, top 28.7 ps | sign-off `clocks`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | met |
| Clock pin slew | 60 ps at TT | pipe 25.0 ps, home 30.5 ps, top 43.0 ps | sign-off `clocks`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | met |
| Slew limit, port buffers | 320 ps, a buffer at each port | pipe and top met; home 47 pins over at SS on 13 nets (worst `wire1434/A` 384 ps), no capacitance pin | sign-off `electrical`, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | home open |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | sign-off, signoff-pipe-14b (8625c2f), signoff-home-14 (0e4750e), signoff-top-14 (28a3bbc) | met |
| Idle standard-cell power at SS, 0.63 V, 100 C | 15% of full load | 15.49% (7.081 of 45.728 mW) | `make checks-power` on pipe-14, home-13 and top-14, checks-14 (ede8cd2) | open |
| Static IR drop summed over the levels | 2% | VDD 1.20%, VSS 1.36% | `python3 checks/ir_sum.py build/signoff` on signoff-top-14, signoff-pipe-14b and signoff-home-14, ir-sum-14 (28a3bbc) | met |
| SLVT share | 28% of cells | pipe 3.7%, home 1.6%, top 1.3%, after the ECO's leakage recovery (1,004, 525 and 2,116 cells back to LVT) | final reports of pipe-14 (88364f8), home-13 (923b2a0) and top-14 (0e4750e) | met |
| Start utilization | 52% (within 1 point) | pipe 52.44%, home 52.98% | `checks/layout_targets.sh` on pipe-14 and home-13, checks-14 (ede8cd2) | met |
| Channels between partitions | 12 um at most | 10.062 to 10.152 um | `checks/layout_targets.sh` on top-14, checks-14 (ede8cd2) | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | sign-off figures of signoff-top-14 (28a3bbc) | met |
| Flat timing across the levels | 0 ps | setup -55.0 ps at SS (`u_pipe3`'s completion pointers through the top's retire decision into its valid bits); hold -19.8 ps at FF (dispatch slot registers into `u_pipe1`'s input queue); shift hold +2.2 ps at FF | `make kce_top-flat-timing`, flat-top-14 (0e4750e) | open |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at
the target corner, SS, 0.63 V, 100 C, with placement-estimated parasitics,
over the load window 623.1 to 1,716.9 ns and the idle window 1,725.5 to
2,772.7 ns of the bench's workload run. SRAM macros are not counted.

On the final databases of pipe-14, home-13 and top-14 (run checks-14)
idle power is **15.49%** of full load at SS, 7.081 mW against 45.728 mW,
where 15% is the limit, so the target is missed. Each pipeline takes
1.173 mW in idle, of which its free-running clock root (82 buffers, the
tree's delay buffers among them) takes 0.550 mW and leakage about
0.54 mW; the home takes 0.732 mW and the top 1.657 mW. On the databases
at hand earlier in the chain (pipe-13b, home-13 and the tree stage of
trial top-14a, run checks-power-early) the figure was 16.51%, with 2.330 mW
at the top, 0.54 mW of it in 487 free-running registers. The top's
register block now loads its counters, table base and port inputs only
when written (run record chain-14), and the ECO stage recovers leakage:
an SLVT cell with 30 ps of setup slack goes back to LVT and stays there
when 15 ps remain (1,004 cells on pipe-14, 2,116 on top-14).

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's
own Liberty power and takes sign-off's own activity window. It reads
40.6 mW for a pipeline (signoff-pipe-14b), of which 0.96 mW is leakage.

## Open items

- **Top setup and hold:** setup -3.9 ps at SS on the completion loop of
  `u_pipe3` (`cpl_valid[0]` through the order unit's retire decision back
  into `cpl_retire[0]`, over a long net with a 177 ps slew at the pipeline
  pin), and hold -9.7 ps at FF on 5 endpoints where dispatch slot
  registers feed the pipelines' `req_slot` pins through one gate, against
  the pipeline view's 217.5 ps hold requirement, plus -0.4 ps at SS and
  -2.3 ps at TT on one scan connection of the egress (signoff-top-14). The
  top's ECO makes Vt swaps only (164, from -59.2 ps of setup); with hold
  buffers its incremental route did not converge on top-9, and in trial
  top-eco-14 (12 hold buffers) it stood at 916 markers after its first
  pass of about 45 minutes and 780 halfway through the second, when it
  was stopped. A hold miss does not scale with the clock, so these must
  be mended before tape-out.
- **Home slew:** 47 pins over the 320 ps limit at SS (worst `wire1434/A`
  384 ps, signoff-home-14) on 13 nets: input pins whose first cell lies
  140 to 176 um away, three INVx1 drivers of 100 um nets, and buffers with
  60 to 78 loads. Global route read these slews 1.45 to 1.8 times lower,
  so its repair saw none of them. An ECO with slew buffers did not
  converge in detailed routing, and a build with a 40% margin and buffers
  beside far pins overflowed global route by two edges (run record
  chain-14). Chain 12 had 11 slew and 2 capacitance pins.
- **Flat timing:** setup -55.0 ps at SS and hold -19.8 ps at FF
  (flat-top-14), on the same two interfaces as the top's own misses.
- **Idle power at SS:** 15.49% of full load against 15% (checks-14,
  section Power). The pipelines' free-running clock roots and their
  leakage take most of the idle figure; the pipeline's RTL and clock tree
  were not changed for it in this chain.
- **Slew at partition input pins (weakness):** the partitions' timing
  views carry no slew limit on their inputs, and their setup and hold
  constraints have no index of input slew, so the top's sign-off times a
  partition's first cells at the slew that the partition's own sign-off
  assumed (run record chain-12).
- **Replica read data while `ren_in` is low (weakness):** the held replica
  write relies on the macro keeping its read data through a cycle without
  a read, as the project's model of `fakeregfile_128x64` does. The kit's
  abstract states no function for the read port (KCE Design
  Specification, section Edge Rule and Completion).
- **Protocol models:** the models carry the rules of chain 14 (KCE Protocol
  Models). The quick run fails every new rule switched off on its own;
  four older rule mutants survive 300 s (`EDGE_RULE`,
  `EDGE_RULE_ENTERING`, `PARK_TAKES_OLDER`, `BUBBLE_TWO` with the wake-up
  check off). A forced access in a set that other keys thrash waits on one
  more fetch for each eviction of its way, so the models' bound holds only
  from the last eviction. The script's full run (model-14) gave no
  verdict on the four full models within their limits, and with every
  wait counted the pipeline model exceeds the bound; the mutants of
  `VICTIM_BEFORE_STALE` and `VICTIM_MOVES_ON` found no failure within
  600 s in the refilled start state with the model's fill queue of 3,
  where an earlier quick run with a queue of 2 had found one.
- **Bench:** the two new cases depend on the bench's timing, and on the
  mended RTL the bench cannot show that the faults' windows are still
  reached. The random runs' pair check leaves out pairs with an invalidate
  of the key between them. Surviving mutants are argued to change no
  output, none by proof: at the top the lane clock gate's enable stuck at
  1 and the reset value of one dispatch priority (which reorders the first
  tie of two ports after a reset, an order the specification leaves free),
  at the pipeline `u_fetch.space`, the completion pointer reset term and
  the broadcast receive load, and at the home `bcast_clear` without a
  broadcast, the command register kept through reset and two busy terms
  (run records chain-13 and chain-14).
- **Known limits misstatements:** the locked cell counts are twice the
  requirements' estimates, and the locked top limits carry no port driver,
  load or shift budgets, which `signoff/kce_top.toml` adds.

## Release

Release 1.1 is chain 7: the tag `v1.1` names the commit that records it,
on the idle-gated RTL before the three changes of chain 13. **The design
is not signed off:** every level of chain 7 was SIGNOFF OPEN, and the
release bars (`signoff run --release`) gave SIGNOFF FAIL at `kce_pipe`
(slack) and `kce_home` (slack, electrical). `make handoff` wrote the
views of the three levels from that chain's final databases (run
handoff-7). Chains 8 to 14 are not releases; their records are in
`runs/`.

The times of the steps on this machine are given in the following table.

| Step | Run | Time |
|---|---|---|
| bench build and 12 runs | tb/run_bench.sh | about 3 to 5 minutes at 3 or 4 jobs |
| pipeline, synthesis to views | pipe-14 (7 threads) | about 2 h 50 min beside the trials of the home and the top (route 5,034 s; global route run twice, 1,930 s the second time) |
| home, synthesis to views | home-13 | about 1 h 41 min at 7 threads beside the pipeline (route 4,901 s) |
| sign-off, a partition | signoff-pipe-14b, signoff-home-14 | about 17 and 20 min beside the top's build |
| top, views to GDS and flat timing | top-14, flat-top-14 | about 1 h 45 min at 14 threads beside the partitions' sign-offs (global route 2,088 s, route 1,928 s) |
| sign-off, top | signoff-top-14 | about 38 min |
| CI, `.ci/run` on a fresh clone | ci-17, ci-18 | 23 minutes alone (ci-17 at 8abca02); 50 minutes at lower priority beside the top's build (ci-18 at 28a3bbc) |

A stage runs again when the content of its inputs changes, so a clean
checkout's `make signoff` rebuilds every level from the same files. The
top is built at 14 threads, the partitions at 7 each, as pipe-14,
home-13 and top-14 were. The stamps of pipe-14 are not those of the
committed files: its RTL later changed in one comment (4a7c096, the
synthesized netlist is byte for byte the same), and its global route ran
with a version of `flow/groute.tcl` that also held a step for the home
alone, unused by the pipeline and taken out again. `make` therefore runs
the pipeline again from synthesis.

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
| `make model` | the two Rumur (Murphi) models of the version, replay and forced-replay protocol |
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
| `doc/` | specification, interface, integration notes, review table, the idle gating change and the replica row change |
| `runs/` | run table, run records, layout pictures and report excerpts |
