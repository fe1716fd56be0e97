# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: every level signed off (SIGNOFF PASS) on the layouts of chain
17.** The ECO on the routed databases gained three steps: slew mended on
the extracted wires (the home), hold swaps in place (the pipeline and the
top) and setup sizing in place (the top). The pipeline was laid out again
from synthesis, the home from its ECO stage, and the top on their views
(run record chain-17). The project's own checks still miss idle power
and the pipeline's start utilization, and flat setup misses.

- `kce_pipe`, pipe-17 (`make build-kce_pipe` at 7 threads, commit
  d78a8f1), signoff-pipe-17 (`--record`): SIGNOFF PASS. Setup +1.3 ps at
  SS, hold +6.4 ps at FF, IR 0.33%, mutants 96.7% / 90%.
- `kce_home`, home-17 (home-15's stages to routing, the ECO stage of
  d78a8f1 at 7 threads), signoff-home-17b (`--record`): SIGNOFF PASS. No
  pin over the slew limit (worst 286.8 ps at SS), setup +1.8 ps, hold
  +7.1 ps.
- `kce_top`, top-17b (`make kce_top` at 14 threads: top-17 built at
  fa03042 on the views of pipe-17 and home-17, its ECO stage run again at
  c229257), signoff-top-17b (`--record`): SIGNOFF PASS. Setup +5.1 ps at
  SS, hold +4.9 ps at FF, routing clean, no slew pin, IR 0.91%.

The open items are listed below; `signoff/pending` holds the rows of
the project's own checks that miss. The last release
is 1.1 (tag `v1.1`, chain 7); chain 17 is not a release. See
[Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF PASS | signoff-pipe-17 on pipe-17 (built at d78a8f1, signed off with `--record` at fa03042) | none |
| `kce_home` | SIGNOFF PASS | signoff-home-17b on home-17 (built at d78a8f1, signed off with `--record` at 904f246) | none |
| `kce_top` | SIGNOFF PASS | signoff-top-17b on top-17b (built at fa03042, ECO stage again at c229257, on the views of pipe-17 and home-17, signed off with `--record` at 368caef) | none |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Every figure is of
chain 17's layouts on the RTL of 5bbb6a8 (signoff-pipe-17,
signoff-home-17b, signoff-top-17b, the bench of 7b2258c). The State
column says what is open.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload`, signoff-pipe-17 (fa03042) | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-pipe-17 (fa03042) | reported |
| Hit latency, input to output | 9 cycles | 8 cycles, every bucket next to an invalidated one included | bench `test=latency`, signoff-pipe-17 (fa03042) | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles measured; 7, or 8 when a replica write is held (KCE Design Specification, section Invalidate Path) | bench `test=latency`, signoff-pipe-17 (fa03042) | met on RTL |
| A request answered while its key or bucket is invalidated again and again, or its set is filled by other keys | a bound that later commands and other keys' fills do not change | every request of the progress phases within 240 cycles, with invalidates every 25 to 150 cycles against 40-cycle host reads; a request whose set is filled 4 to 6 cycles after each of its stale fills answered 18 cycles after its first host data; a request whose fill is followed by fills of four other keys of its set answered 18 to 25 cycles after its host data, with k in each of the 8 replay entries | bench `test=invalidate`, signoff-pipe-17 (fa03042) | met on RTL; the protocol models bound it only from the last eviction (Open items) |
| Bench runs | every run passes | all 12 runs pass on the RTL and on the netlists of all three levels | sign-off `bench`, `gatesim`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Bench mutants, all / control | 85% / 70% | pipe 96.7% / 90%, home 96.7% / 85%, top 96.7% / 95% | sign-off `mutants`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Coverage, lines / branches | 90% / 90% | pipe 100 / 99.5, home 99.7 / 99.2, top 99.9 / 99.6 | sign-off `coverage`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Four-state reset, control outputs known | no unknown | none unknown in 514 cycles, ports open 262 cycles after reset | `checks/x_after_reset.sh` on the RTL of 5bbb6a8 (checks-17, fa03042) | met on RTL |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | pipe 9,345.1 (93.042 x 100.440 um), home 13,588.7, top 102,094.1 | sign-off `goals`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe +1.3 ps; home +1.8 ps; top +5.1 ps | sign-off `slack`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe +6.7 / +10.3 / +6.4 ps; home +7.8 / +12.6 / +7.1 ps; top +23.7 / +13.0 / +4.9 ps | sign-off `slack`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Scan shift, 100 MHz | met in mode `shift` | setup and hold met at every level (top setup +373.8 ps at SS) | sign-off `slack`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 227 to 244 flops shift through the top, 398 of 398 clock gates open; the pipeline's 24 chains and the home's 8 alone as well | `checks/scan_shift.sh`, checks-17 (home at 904f246, pipe at fa03042, top at 368caef) | met |
| DRC, LVS, routing | no error beyond a stock block's | deck, LVS and routing clean at every level | sign-off `drc`, `lvs`, `routing`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.33%, home 0.34%, top 0.91% | sign-off `ir`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Port-register skew | 47.6 ps | pipe 25.9 ps, home 44.2 ps, top 30.0 ps | sign-off `clocks`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Clock pin slew | 60 ps at TT | pipe 29.2 ps, home 34.9 ps, top 53.0 ps | sign-off `clocks`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Slew limit, port buffers | 320 ps, a buffer at each port | met at every level: no pin over (worst pipe 286.3 ps, home 286.8 ps at SS) | sign-off `electrical`, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | sign-off, signoff-pipe-17 (fa03042), signoff-home-17b (904f246), signoff-top-17b (368caef) | met |
| Idle standard-cell power at SS, 0.63 V, 100 C | 15% of full load | 15.24% (6.905 of 45.309 mW) | `make checks-power` on pipe-17, home-17 and top-17b, checks-17 (368caef) | open |
| Static IR drop summed over the levels | 2% | VDD 1.17%, VSS 1.25% | `python3 checks/ir_sum.py build/signoff` on signoff-top-17b, signoff-pipe-17 and signoff-home-17b, checks-17 (368caef) | met |
| SLVT share | 28% of cells | pipe 2.46%, home 1.26%, top 1.02%, after the ECO's leakage recovery | `checks/layout_targets.sh` on pipe-17, home-17 and top-17b, checks-17 (368caef) | met |
| Start utilization | 52% (within 1 point) | pipe 53.23%, home 52.98% | `checks/layout_targets.sh` on pipe-17 and home-17, checks-17 (368caef) | pipe open |
| Channels between partitions | 12 um at most | 10.062 to 10.152 um | `checks/layout_targets.sh` on top-17b, checks-17 (368caef) | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | sign-off figures of signoff-top-17b (368caef) | met |
| Flat timing across the levels | 0 ps | setup -49.7 ps at SS (the top's dispatch register into a tag macro address of `u_pipe2`); hold +3.2 ps at FF; shift hold +11.2 ps at FF | `make kce_top-flat-timing`, flat-top-17b (c229257) | setup open, hold met |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at
the target corner, SS, 0.63 V, 100 C, with placement-estimated parasitics,
over the load window 622.1 to 1,716.0 ns and the idle window 1,724.5 to
2,771.7 ns of the bench's workload run. SRAM macros are not counted.

On the final databases of pipe-17, home-17 and top-17b (run checks-17)
idle power is **15.24%** of full load at SS, 6.905 mW against 45.309 mW,
where 15% is the limit, so the target is missed. Each pipeline takes
1.13 mW in idle, the home 0.734 mW and the top 1.648 mW. On pipe-14 the
breakdown was 0.550 mW in the pipeline's free-running clock root (82
buffers, the tree's delay buffers among them) and about 0.54 mW in
leakage (run checks-14); the breakdown was not repeated since. The
top's register block loads its counters, table base and port inputs only
when written, and the ECO stage recovers leakage: an SLVT cell with 30 ps
of setup slack goes back to LVT and stays there when 15 ps remain (2,110
cells on top-17b).

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's
own Liberty power and takes sign-off's own activity window. It reads
40.5 mW for a pipeline (signoff-pipe-17).

## Open items

- **Pipeline start utilization:** 53.23% of the rows at the floorplan
  against 52% within a point (checks-17); CI's floorplan check, which
  allows 2 points, passes. The fill hold costs 45 um2 at synthesis
  (2,988 um2 before it, 3,033.1 um2 now); a two-bit class gave 3,009.0 um2
  (52.8%) but lowered random throughput (run bits-16).
- **Flat timing:** setup -49.7 ps at SS, from the top's dispatch
  register `g_pipe[2].u_dispatch.lane_request[1]_reg` into the address of
  a tag macro of `u_pipe2`. The top's `AO221x1` drives the long wire to
  the pipeline's pin, and the pipeline's input buffer takes 122.7 ps on
  that slew in flat timing, which neither level's own timing sees (the
  weakness on input slew below). Flat hold meets (+3.2 ps at FF, shift
  +11.2 ps) (flat-top-17b (c229257)).
- **Idle power at SS:** 15.24% of full load against 15% (checks-17,
  section Power). Each pipeline takes 1.13 mW in idle, most of it in its
  free-running clock root and leakage; the pipeline's clock tree was not
  changed for it.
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
- **Protocol models:** the pipeline model carries the fill hold
  (`FILL_HOLD`, KCE Protocol Models). The open finding's case, every wait
  counted, gave no verdict with it in 2,400 s and exceeds the bound
  without it (model-15). An access released while it waits in bucket
  order behind an older parked access holds no fill, so its way can
  still be replaced and the models' bound holds only from the last
  eviction. Two older rule mutants, `ARM_AT_WRITE` and `MATCH_AHEAD`, now
  survive 300 s. The full runs and the message model were not run on the
  new rule; the model-14 results stand for the rest.
- **Bench:** the cases of the forced replays and of the replays among
  fills depend on the bench's timing, and on the mended RTL the bench
  cannot show that their fault windows are still reached; the fill hold's
  two mutants are caught only with k's data in cycles 5, 7 and 9 of the
  round, and each replay entry is tried on one pipeline. The random runs'
  pair check leaves out pairs with an invalidate of the key between them.
  Surviving mutants are argued, none by proof: at the top the lane clock
  gate's enable stuck at 1 and the reset value of one dispatch priority
  (which reorders the first tie of two ports after a reset, an order the
  specification leaves free), at the home `bcast_clear` without a
  broadcast, the command register kept through reset and two busy terms
  (run records chain-13 to chain-15). The pipeline's survivors are
  `u_fetch.space` stuck at 1 (a full table that no miss reaches) and the
  enables of `write_bucket` and `pointer_load` held high. The
  `write_bucket` enable held high is caught only by forcing the pipelines' broadcast pins between
  broadcasts, which sign-off's rule against a bench reaching inside the
  design bars, and the top's channel never changes that data without a
  valid. The load condition of `stage_retry` inverted is now caught: an
  absent key is read from the host twice (run record chain-17).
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
handoff-7). Chains 8 to 17 are not releases; their records are in
`runs/`.

The times of the steps on this machine are given in the following table.

| Step | Run | Time |
|---|---|---|
| bench build and 12 runs | tb/run_bench.sh | about 3 to 5 minutes at 2 or 3 jobs |
| pipeline, synthesis to views | pipe-17 (7 threads) | about 2 h beside the home's ECO and sign-off (route 3,621 s, ECO 2,616 s) |
| home, ECO stage to views | home-17 (7 threads) | about 70 min beside the pipeline (ECO 4,036 s); its earlier stages are home-15's, about 1 h 30 min at 7 threads |
| sign-off, a partition | signoff-pipe-17, signoff-home-17b | about 10 min beside other runs |
| top, views to GDS and flat timing | top-17, flat-top-17 | about 1 h 20 min at 14 threads (global route 1,710 s, route 1,540 s) |
| top, ECO stage again to flat timing | top-17b | about 50 min at 14 threads beside CI (ECO 2,457 s) |
| sign-off, top | signoff-top-17b | about 38 min beside the power check |
| CI, `.ci/run` on a fresh clone | ci-27 | about 23 minutes beside the top's ECO stage |

A stage runs again when the content of its inputs changes, so a clean
checkout's `make signoff` rebuilds every level from the same files. The
top is built at 14 threads, the partitions at 7 each, as pipe-17,
home-17 and top-17 were. pipe-17 was built from the files of d78a8f1;
home-17 took home-15's stages up to routing, whose inputs did not change,
and its ECO stage from the files of d78a8f1; top-17 was built from those
of fa03042 and its ECO stage run again from those of c229257 (top-17b).
The partitions' ECO stages ran on `flow/eco_buffers.tcl` of d78a8f1, and
c229257 changed that file (the top's setup step, off for the
partitions, and one comment), so a clean build runs them again on the
later file.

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
`signoff run --early` on every level. Every part runs, and the command
fails at the end if one of them failed. On a fresh clone with `CI=true` and an empty HOME it passes
(ci-27, at f9dc58d, exit 0 after about 23 minutes beside the top's ECO
stage; ci-28, at 86271a4, the same after about 22 minutes); the
pipeline's floorplan check reads 53.2% of its
rows against 52% within 2 points. A failing case of the
floorplan check counts only when it adds a failure that the unmodified
database does not give.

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
