# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: no level signed off.** The pipeline's fill hold is now kept
for the class of a set's low three bits, which brought the pipeline's
cells back within CI's floorplan check. The pipeline and the top were laid
out again from synthesis and the home from its ECO stage, with the ECO's
buffers (chain 16, run record chain-16).

- `kce_pipe`, pipe-16 (`make LEVEL=kce_pipe abstract` at 7 threads,
  commit 6afe0d4, RTL of 5bbb6a8), signoff-pipe-16r (`--record`): OPEN on
  slack. Setup meets (+4.6 ps at SS); hold misses by 2.2 ps at SS on one
  input, `bcast_bucket[7]` into the replica write register. IR 0.33%,
  mutants 96.7% / 85%.
- `kce_home`, home-16 (home-15's routed database through the ECO stage
  of 6afe0d4 at 7 threads, with its buffer step), signoff-home-16r
  (`--record`): OPEN on electrical, 2 pins over the slew limit at SS.
  Setup +3.5 ps, hold +7.0 ps.
- `kce_top`, top-16b (`make kce_top` at 14 threads: top-16 built at commit c2c8331
  on the views of pipe-16 and home-16, its ECO stage run again at
  9dcd804), signoff-top-16b (`--record`): OPEN on levels alone, since no
  partition passes. Setup +10.9 ps at SS, hold +3.1 ps at FF, routing
  clean, no slew pin, IR 0.91%.

The open rows are listed below and in `signoff/pending`. The last release
is 1.1 (tag `v1.1`, chain 7); chain 16 is not a release. See
[Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF OPEN | signoff-pipe-16r on pipe-16 (built at 6afe0d4, signed off with `--record` at c2c8331) | slack (hold -2.2 ps at SS on one input); setup, bench, gatesim, mutants, coverage, clocks, IR, electrical, routing, deck and equivalence met |
| `kce_home` | SIGNOFF OPEN | signoff-home-16r on home-16 (built at 6afe0d4, signed off with `--record` at 647d8b8) | electrical (2 slew pins at SS); slack, bench, gatesim, mutants, coverage, clocks, IR, routing, deck and equivalence met |
| `kce_top` | SIGNOFF OPEN | signoff-top-16b on top-16b (built at c2c8331, ECO stage again at 9dcd804, on the views of pipe-16 and home-16, signed off with `--record` at 2b6bd75) | levels (no partition has a passing run); slack, IR, bench, gatesim, mutants, coverage, electrical, clocks, routing, deck, LVS, equivalence and goals met |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Every figure is of
chain 16's RTL and layouts (signoff-pipe-16r, signoff-home-16r,
signoff-top-16b, tb/run_bench.sh at 5bbb6a8). The State column says what is
open.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload`, signoff-pipe-16r (c2c8331) | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-pipe-16r (c2c8331) | reported |
| Hit latency, input to output | 9 cycles | 8 cycles, every bucket next to an invalidated one included | bench `test=latency`, signoff-pipe-16r (c2c8331) | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles measured; 7, or 8 when a replica write is held (KCE Design Specification, section Invalidate Path) | bench `test=latency`, signoff-pipe-16r (c2c8331) | met on RTL |
| A request answered while its key or bucket is invalidated again and again, or its set is filled by other keys | a bound that later commands and other keys' fills do not change | every request of the progress phases within 240 cycles, with invalidates every 25 to 150 cycles against 40-cycle host reads; a request whose set is filled 4 to 6 cycles after each of its stale fills answered 18 cycles after its first host data; a request whose fill is followed by fills of four other keys of its set answered 18 to 25 cycles after its host data, with k in each of the 8 replay entries | bench `test=invalidate`, tb/run_bench.sh (5bbb6a8, bench-34) | met on RTL; the protocol models bound it only from the last eviction (Open items) |
| Bench runs | every run passes | all 12 runs pass on the RTL and on the netlists of all three levels | sign-off `bench`, `gatesim`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75); tb/run_bench.sh (5bbb6a8, bench-34) | met |
| Bench mutants, all / control | 85% / 70% | pipe 96.7% / 85%, home 96.7% / 85%, top 96.7% / 95% | sign-off `mutants`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Coverage, lines / branches | 90% / 90% | pipe 100 / 99.5, home 99.7 / 99.2, top 99.9 / 99.6 | sign-off `coverage`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Four-state reset, control outputs known | no unknown | none unknown in 514 cycles, ports open 262 cycles after reset | `checks/x_after_reset.sh` on the RTL of 5bbb6a8 (checks-16) | met on RTL |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | pipe 9,345.1 (93.042 x 100.440 um), home 13,588.7, top 102,094.1 | sign-off `goals`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe +4.6 ps; home +3.5 ps; top +10.9 ps | sign-off `slack`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe -2.2 / +1.2 / +2.5 ps (the input `bcast_bucket[7]` at SS); home +8.9 / +10.0 / +7.0 ps; top +17.2 / +9.7 / +3.1 ps | sign-off `slack`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | pipe open, home and top met |
| Scan shift, 100 MHz | met in mode `shift` | setup met at every level (top +370.9 ps at SS); hold as in `func` | sign-off `slack`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | setup met; the hold miss is that of `func` |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 227 to 244 flops shift through the top, 398 of 398 clock gates open; the pipeline's 24 chains and the home's 8 alone as well | `checks/scan_shift.sh`, checks-16 (partitions at 4baa433, top at 2b6bd75) | met |
| DRC, LVS, routing | no error beyond a stock block's | deck, LVS and routing clean at every level | sign-off `drc`, `lvs`, `routing`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.33%, home 0.34%, top 0.91% | sign-off `ir`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Port-register skew | 47.6 ps | pipe 24.3 ps, home 43.7 ps, top 32.3 ps | sign-off `clocks`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Clock pin slew | 60 ps at TT | pipe 30.6 ps, home 28.0 ps, top 46.6 ps | sign-off `clocks`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Slew limit, port buffers | 320 ps, a buffer at each port | pipe and top met; home 2 pins over at SS (`_11125_/A` 478 ps, `_11184_/Y` 332 ps), no capacitance pin | sign-off `electrical`, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | home open |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | sign-off, signoff-pipe-16r (c2c8331), signoff-home-16r (647d8b8), signoff-top-16b (2b6bd75) | met |
| Idle standard-cell power at SS, 0.63 V, 100 C | 15% of full load | 15.31% (6.966 of 45.499 mW) | `make checks-power` on pipe-16, home-16 and top-16b, checks-16 (2b6bd75) | open |
| Static IR drop summed over the levels | 2% | VDD 1.10%, VSS 1.26% | `python3 checks/ir_sum.py build/signoff` on signoff-top-16b, signoff-pipe-16r and signoff-home-16r, checks-16 (2b6bd75) | met |
| SLVT share | 28% of cells | pipe 2.46%, home 1.33%, top 0.79%, after the ECO's leakage recovery | `checks/layout_targets.sh` on pipe-16, home-16 and top-16b, checks-16 (2b6bd75) | met |
| Start utilization | 52% (within 1 point) | pipe 53.23%, home 52.98% | `checks/layout_targets.sh` on pipe-16 and home-16, checks-16 (2b6bd75) | pipe open |
| Channels between partitions | 12 um at most | 10.062 to 10.152 um | `checks/layout_targets.sh` on top-16b, checks-16 (2b6bd75) | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | sign-off figures of signoff-top-16b (2b6bd75) | met |
| Flat timing across the levels | 0 ps | setup -47.8 ps at SS (`u_pipe0`'s completion head into `u_pipe3`'s head copies); hold +2.5 ps at FF (`host_req_ready`); shift hold +4.5 ps at FF | `make kce_top-flat-timing`, flat-top-16b (9dcd804) | setup open, hold met |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at
the target corner, SS, 0.63 V, 100 C, with placement-estimated parasitics,
over the load window 623.1 to 1,716.9 ns and the idle window 1,725.5 to
2,772.7 ns of the bench's workload run. SRAM macros are not counted.

On the final databases of pipe-16, home-16 and top-16b (run checks-16)
idle power is **15.31%** of full load at SS, 6.966 mW against 45.499 mW,
where 15% is the limit, so the target is missed. Each pipeline takes
1.13 mW in idle, the home 0.735 mW and the top 1.709 mW. On pipe-14 the
breakdown was 0.550 mW in the pipeline's free-running clock root (82
buffers, the tree's delay buffers among them) and about 0.54 mW in
leakage (run checks-14); the breakdown was not repeated since. The
top's register block loads its counters, table base and port inputs only
when written, and the ECO stage recovers leakage: an SLVT cell with 30 ps
of setup slack goes back to LVT and stays there when 15 ps remain (2,196
cells on top-16b).

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's
own Liberty power and takes sign-off's own activity window. It reads
40.5 mW for a pipeline (signoff-pipe-16r).

## Open items

- **Pipeline hold:** -2.2 ps at SS, in both modes, on one of 12,337
  endpoints: the input `bcast_bucket[7]` through its port buffer alone
  into `replica_write_bucket[7]_reg`, against the input's 20 ps minimum
  budget (signoff-pipe-16r). The ECO's Vt swaps add no delay there, and its
  buffer step stays off for the pipeline, whose incremental route did not
  converge in earlier runs. Setup now meets (+4.6 ps at SS) with 10 ps of
  the top's share of the `cpl_retire` budget moved to the pipeline, and
  the top's paths into those pins meet on the pipeline's real views (the
  top's worst setup is +10.9 ps, signoff-top-16b).
- **Pipeline start utilization:** 53.23% of the rows at the floorplan
  against 52% within a point (checks-16); CI's floorplan check, which
  allows 2 points, passes. The fill hold costs 45 um2 at synthesis
  (2,988 um2 before it, 3,033.1 um2 now); a two-bit class gave 3,009.0 um2
  (52.8%) but lowered random throughput (run bits-16).
- **Home slew:** 2 pins over the 320 ps limit at SS, `_11125_/A` 478 ps
  and `_11184_/Y` 332 ps, and none at capacitance, after the ECO's 8 slew
  and 4 hold buffers (signoff-home-16r), fewer than the 11 slew and 2
  capacitance pins listed before the RTL changes of chain 13.
- **Flat timing:** setup -47.8 ps at SS, from `u_pipe0`'s completion head
  through the top's retire decision into `u_pipe3`'s head copies (the
  partitions' views meet their budgets, the flat path does not); flat hold
  meets (+2.5 ps at FF, shift +4.5 ps) (flat-top-16b (9dcd804)).
- **Idle power at SS:** 15.31% of full load against 15% (checks-16,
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
  (run records chain-13 to chain-15). The pipeline's draw moved with the
  fill hold's RTL: `u_fetch.space` stuck at 1 (a full table that no miss
  reaches), the enables of `write_bucket` and `pointer_load` held high,
  and the load condition of `stage_retry` inverted, which turns a retry
  into a fetch that the home answers from its cache, so only latency
  changes (83 against 74 cycles in one progress case, within its bound):
  no bench case holds a retried access to a retry's latency (run record
  chain-16).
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
handoff-7). Chains 8 to 16 are not releases; their records are in
`runs/`.

The times of the steps on this machine are given in the following table.

| Step | Run | Time |
|---|---|---|
| bench build and 12 runs | tb/run_bench.sh | about 3 to 5 minutes at 2 or 3 jobs |
| pipeline, synthesis to views | pipe-16 (7 threads) | about 1 h 10 min beside the home's ECO and sign-off (route 3,161 s) |
| home, ECO stage to views | home-16 (7 threads) | about 41 min beside the pipeline (ECO 2,338 s); its earlier stages are home-15's, about 1 h 30 min at 7 threads |
| sign-off, a partition | signoff-pipe-16r, signoff-home-16r | about 8 and 10 min beside other runs |
| top, views to GDS and flat timing | top-16, flat-top-16 | about 1 h 10 min at 14 threads (global route 1,603 s, route 1,275 s) |
| top, ECO stage again to flat timing | top-16b | about 15 min at 14 threads |
| sign-off, top | signoff-top-16 | about 26 min |
| CI, `.ci/run` on a fresh clone | ci-25 | about 17 minutes beside the top's sign-off and the power check |

A stage runs again when the content of its inputs changes, so a clean
checkout's `make signoff` rebuilds every level from the same files. The
top is built at 14 threads, the partitions at 7 each, as pipe-16,
home-16 and top-16 were. pipe-16 was built from the files of 6afe0d4;
home-16 took home-15's stages up to routing, whose inputs did not change,
and its ECO stage from the files of 6afe0d4; top-16 was built from those
of c2c8331 and its ECO stage run again from those of 9dcd804 (top-16b).
None of their inputs changed after.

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
(ci-25, at 2b6bd75, exit 0 after about 17 minutes beside the top's sign-off
and the power check); the pipeline's floorplan check reads 53.2% of its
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
