# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 115,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: no level signed off.** The pipeline's RTL was changed so that
fills of a set wait while an access that an earlier fill of the set
released has not read the tags again (a request held while fills of
other keys of its set followed its own). Every level was laid out again
(chain 15, run record chain-15): the home with a wider slew margin and
buffers beside slow inputs, the top with a hold margin at the pipelines'
clock pins.

- `kce_pipe`, pipe-15 (`make LEVEL=kce_pipe abstract` at 7 threads,
  commit bbcc701, RTL of d0150ea), signoff-pipe-15c (`--record`): OPEN on
  slack. Setup misses by 10.6 ps at SS on 78 endpoints from the
  `cpl_retire` inputs into the completion pointers, which pipe-14 met by
  3.5 ps. Hold +6.6 ps at FF, IR 0.33%, mutants 96.7% / 90%.
- `kce_home`, home-15 (`make LEVEL=kce_home abstract` at 7 threads,
  commit bbcc701), signoff-home-15c (`--record`): OPEN on slack and
  electrical. 17 pins over the slew limit at SS (home-13 had 47), one
  capacitance pin, and hold -1.4 ps at FF on one input. Setup +2.8 ps.
- `kce_top`, top-15 (`make kce_top` at 14 threads, commit 6162d57, on the
  views of pipe-15 and home-15), signoff-top-15 (`--record`): FAIL on
  routing, OPEN on slack and levels. Setup meets (+16.0 ps at SS) and the
  pipelines' inputs meet hold; hold misses by 7.6 ps at FF on the input
  `host_req_ready` into `u_home`, and one scan net shorts with a
  pipeline's abstract obstruction at its pin. The routing row was added
  after the run and an `--only` run gave OPEN on it.

The open rows are listed below and in `signoff/pending`. The last release
is 1.1 (tag `v1.1`, chain 7); chain 15 is not a release. See
[Release](#release).

## Sign-off state

| Level | Verdict | Run and RTL | Open checks |
|---|---|---|---|
| `kce_pipe` | SIGNOFF OPEN | signoff-pipe-15c on pipe-15 (built at bbcc701, signed off with `--record` at c1d0d8e) | slack (setup -10.6 ps at SS) |
| `kce_home` | SIGNOFF OPEN | signoff-home-15c on home-15 (built at bbcc701, signed off with `--record` at c1d0d8e) | slack (hold -1.4 ps at FF), electrical (17 slew pins and 1 capacitance pin at SS); setup, bench, gatesim, mutants, coverage, clocks, IR, routing, deck and equivalence met |
| `kce_top` | SIGNOFF FAIL | signoff-top-15 on top-15 (built at 6162d57 on the views of pipe-15 and home-15, signed off with `--record` at c1d0d8e) | routing (3 shorts of one net with `u_pipe0`'s obstruction, listed after the run), slack (hold -7.6 ps at FF), levels; IR, bench, gatesim, mutants, coverage, electrical, clocks, deck, LVS, equivalence and goals met |

## Targets against measured results

Commits are short hashes of this repository. Timing figures rest on the
kit's typical-only SRAM models and are estimates. Every figure is of
chain 15's RTL and layouts (signoff-pipe-15c, signoff-home-15c,
signoff-top-15, tb/run_bench.sh at c1d0d8e). The State column says what
is open.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload`, signoff-pipe-15c (c1d0d8e) | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, signoff-pipe-15c (c1d0d8e) | reported |
| Hit latency, input to output | 9 cycles | 8 cycles, every bucket next to an invalidated one included | bench `test=latency`, signoff-pipe-15c (c1d0d8e) | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles measured; 7, or 8 when a replica write is held (KCE Design Specification, section Invalidate Path) | bench `test=latency`, signoff-pipe-15c (c1d0d8e) | met on RTL |
| A request answered while its key or bucket is invalidated again and again, or its set is filled by other keys | a bound that later commands and other keys' fills do not change | every request of the progress phases within 240 cycles, with invalidates every 25 to 150 cycles against 40-cycle host reads; a request whose set is filled 4 to 6 cycles after each of its stale fills answered 18 to 26 cycles after its first host data over 14 rounds; a request whose fill is followed by fills of four other keys of its set answered 18 to 25 cycles after its host data, with k in each of the 8 replay entries | bench `test=invalidate`, tb/run_bench.sh (c1d0d8e, bench-33c) | met on RTL; the protocol models bound it only from the last eviction (Open items) |
| Bench runs | every run passes | all 12 runs pass on the RTL and on the netlists of all three levels | sign-off `bench`, `gatesim`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e); tb/run_bench.sh (c1d0d8e, bench-33c) | met |
| Bench mutants, all / control | 85% / 70% | pipe 96.7% / 90%, home 96.7% / 85%, top 96.7% / 95% | sign-off `mutants`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Coverage, lines / branches | 90% / 90% | pipe 100 / 99.5, home 99.7 / 99.2, top 99.9 / 99.6 | sign-off `coverage`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Four-state reset, control outputs known | no unknown | none unknown in 514 cycles, ports open 262 cycles after reset | `checks/x_after_reset.sh` on the RTL of c1d0d8e (checks-15) | met on RTL |
| Die area goal | pipe 9,350, home 13,600, top 102,500 um2 | pipe 9,345.1 (93.042 x 100.440 um), home 13,588.7, top 102,094.1 | sign-off `goals`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe -10.6 ps on 78 endpoints (the `cpl_retire` inputs into the completion pointers); home +2.8 ps; top +16.0 ps | sign-off `slack`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | pipe open, home and top met |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe +14.1 / +12.4 / +6.6 ps; home +1.2 / +1.0 / -1.4 ps (the input `fetch_key[0]`); top +18.7 / +12.2 / -7.6 ps (the input `host_req_ready` into `u_home`) | sign-off `slack`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | pipe met, home and top open |
| Scan shift, 100 MHz | met in mode `shift` | setup met at every level (top +374.3 ps at SS); hold as in `func` | sign-off `slack`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | setup met; the hold misses are those of `func` |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 227 to 244 flops shift through the top, 398 of 398 clock gates open | `checks/scan_shift.sh kce_top`, checks-15 (c1d0d8e) | met |
| DRC, LVS, routing | no error beyond a stock block's | deck and LVS clean at every level; the top's routing check finds 3 shorts of one net with `u_pipe0`'s abstract obstruction at its pin | sign-off `drc`, `lvs`, `routing`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | partitions met, top open |
| Static IR drop per rail | 0.5% a partition, 1.5% at the top | pipe 0.33%, home 0.34%, top 1.01% | sign-off `ir`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Port-register skew | 47.6 ps | pipe 19.7 ps, home 43.8 ps, top 26.6 ps | sign-off `clocks`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Clock pin slew | 60 ps at TT | pipe 34.8 ps, home 28.1 ps, top 46.2 ps | sign-off `clocks`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Slew limit, port buffers | 320 ps, a buffer at each port | pipe and top met; home 17 pins over at SS (worst `_11125_/A` 708 ps, on one detoured net) and one capacitance pin (46.2 fF against 46.1) | sign-off `electrical`, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | home open |
| Structure, crossings, parasitics, constraints | no unlisted item | met at every level | sign-off, signoff-pipe-15c (c1d0d8e), signoff-home-15c (c1d0d8e), signoff-top-15 (c1d0d8e) | met |
| Idle standard-cell power at SS, 0.63 V, 100 C | 15% of full load | 15.39% (7.071 of 45.953 mW) | `make checks-power` on pipe-15, home-15 and top-15, checks-15 (c1d0d8e) | open |
| Static IR drop summed over the levels | 2% | VDD 1.34%, VSS 1.20% | `python3 checks/ir_sum.py build/signoff` on signoff-top-15, signoff-pipe-15c and signoff-home-15c, checks-15 (c1d0d8e) | met |
| SLVT share | 28% of cells | pipe 2.75%, home 1.27%, top 0.71%, after the ECO's leakage recovery (1,042 and 2,217 cells back to LVT at the pipeline and the top) | `checks/layout_targets.sh` on pipe-15, home-15 and top-15, checks-15 (c1d0d8e) | met |
| Start utilization | 52% (within 1 point) | pipe 54.22%, home 52.98% | `checks/layout_targets.sh` on pipe-15 and home-15, checks-15 (c1d0d8e) | pipe open |
| Channels between partitions | 12 um at most | 10.062 to 10.152 um | `checks/layout_targets.sh` on top-15, checks-15 (c1d0d8e) | met |
| Die aspect | about 2:1 | 225.792 x 452.160 um | sign-off figures of signoff-top-15 (c1d0d8e) | met |
| Flat timing across the levels | 0 ps | setup -55.4 ps at SS (`g_pipe[3].u_dispatch.lane_request[1]_reg` into `u_pipe3`'s tag macro); hold -11.4 ps at FF (dispatch slot registers into `u_pipe1`'s input queue), 0.6 ps worse than flat-top-12; shift hold -0.3 ps at FF | `make kce_top-flat-timing`, flat-top-15 (6162d57) | open |

## Power

Standard-cell power comes from the testbench's own activity on the final
netlists of all three levels (`make checks-power`): the gate-level bench
runs the sustained workload (`test=workload`, seed 1, 0.952 ns clock) and
its idle stretch, with the link up and no traffic. Power is computed at
the target corner, SS, 0.63 V, 100 C, with placement-estimated parasitics,
over the load window 623.1 to 1,716.9 ns and the idle window 1,725.5 to
2,772.7 ns of the bench's workload run. SRAM macros are not counted.

On the final databases of pipe-15, home-15 and top-15 (run checks-15)
idle power is **15.39%** of full load at SS, 7.071 mW against 45.953 mW,
where 15% is the limit, so the target is missed. Each pipeline takes
1.15 mW in idle, the home 0.734 mW and the top 1.737 mW. On pipe-14 the
breakdown was 0.550 mW in the pipeline's free-running clock root (82
buffers, the tree's delay buffers among them) and about 0.54 mW in
leakage (run checks-14); the breakdown was not repeated on pipe-15. The
top's register block loads its counters, table base and port inputs only
when written, and the ECO stage recovers leakage: an SLVT cell with 30 ps
of setup slack goes back to LVT and stays there when 15 ps remain (1,042
cells on pipe-15, 2,217 on top-15).

Sign-off's `power_mw` is a different figure: it adds each SRAM macro's
own Liberty power and takes sign-off's own activity window. It reads
40.6 mW for a pipeline (signoff-pipe-15c), of which 0.95 mW is leakage.

## Open items

- **Pipeline setup:** -10.6 ps at SS on 78 endpoints, all from the
  `cpl_retire` inputs into the completion pointers and their four copies,
  against the inputs' 710 ps budget (signoff-pipe-15c). The path runs
  from the input's buffer through one retire term, which drives every
  pointer bit of its port, and a fan-out buffer into the pointers' next
  state. pipe-14 met it by 3.5 ps on the same RTL of these paths; global
  route read -10.9 ps here (pipe-14 -8.6) and detailed routing lost 7 ps
  more where pipe-14's gained 2. The ECO's Vt swaps took it from -17.9 to
  -8.3 ps on the flow's extraction.
- **Pipeline start utilization:** 54.22% of the rows at the floorplan
  against 52% within a point (checks-15). The fill hold adds 894 cells and
  101 um2 at synthesis, its 64 set compares between the replay and fetch
  entries, and the die already meets its area goal by 4.9 um2.
- **Home hold and slew:** hold -1.4 ps at FF on the input `fetch_key[0]`,
  where the ECO's swaps found no LVT cell; 17 pins over the 320 ps limit
  at SS and one capacitance pin (signoff-home-15c). Three of the pins and
  the capacitance pin are one net, the scan and output connection of
  `fill_context[75]_reg`, which the detailed route took round a detour of
  about 45 fF between cells 58 um apart; eleven are loads of one net 1 to
  3 ps over. The wider slew margin and the buffers beside slow inputs
  removed home-13's 47 pins, but the count is still above the 11 slew and 2
  capacitance pins of chain 12. The ECO's buffer step, tried on a copy of
  home-15 (trial home-eco-15), routed 12 buffers with no marker and left 2
  slew pins and hold +7.0 ps on the flow's extraction; the flow keeps that
  step off, and the trial was not signed off.
- **Top hold and routing:** hold -7.6 ps at FF at the input
  `host_req_ready`, which reaches `u_home` through its port buffer alone,
  against the home view's hold requirement; the top's repair found no
  delay to add within its setup margin. The routing check finds 3 shorts
  of `net718` (the `scan_in[12]` port buffer to `u_pipe0/scan_in[12]`)
  with `u_pipe0`'s abstract obstruction on M4 to M6 where the route meets
  the pin. The merged GDS passes the deck and has no short between nets.
  Destroying the net's wire and running the detailed router again took
  every net's guides (trial top-net718, stopped). A hold miss does not
  scale with the clock, so both must be mended before tape-out.
- **Flat timing:** setup -55.4 ps at SS (a dispatch request register into
  a pipeline's tag macro) and hold -11.4 ps at FF (dispatch slot registers
  into a pipeline's input queue), 0.6 ps worse than flat-top-12's -10.8 ps
  (flat-top-15). Shift hold is -0.3 ps at FF.
- **Idle power at SS:** 15.39% of full load against 15% (checks-15,
  section Power). The pipelines' free-running clock roots and their
  leakage take most of the idle figure; the pipeline's clock tree was not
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
  Surviving mutants are argued to change no output, none by proof: at the
  top the lane clock gate's enable stuck at 1 and the reset value of one
  dispatch priority (which reorders the first tie of two ports after a
  reset, an order the specification leaves free), at the pipeline
  `u_fetch.space`, the completion pointer reset term and the broadcast
  receive load, and at the home `bcast_clear` without a broadcast, the
  command register kept through reset and two busy terms (run records
  chain-13 to chain-15).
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
handoff-7). Chains 8 to 15 are not releases; their records are in
`runs/`.

The times of the steps on this machine are given in the following table.

| Step | Run | Time |
|---|---|---|
| bench build and 12 runs | tb/run_bench.sh | about 3 to 5 minutes at 3 or 4 jobs |
| pipeline, synthesis to views | pipe-15 (7 threads) | about 1 h 40 min beside the home and the trials (route 4,516 s) |
| home, synthesis to views | home-15 | about 1 h 30 min at 7 threads beside the pipeline (route 3,886 s) |
| sign-off, a partition | signoff-pipe-15, signoff-home-15 | about 12 and 7 min beside the top's build |
| top, views to GDS and flat timing | top-15, flat-top-15 | about 1 h 30 min at 14 threads beside the partitions' sign-offs (global route 1,475 s, route 1,553 s) |
| sign-off, top | signoff-top-15 | about 31 min |
| CI, `.ci/run` on a fresh clone | ci-23 | about 15 minutes alone, ending in the floorplan check's failure |

A stage runs again when the content of its inputs changes, so a clean
checkout's `make signoff` rebuilds every level from the same files. The
top is built at 14 threads, the partitions at 7 each, as pipe-15,
home-15 and top-15 were. pipe-15 and home-15 were built from the files
of bbcc701 and top-15 from those of 6162d57, and none of their inputs
changed after.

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
fails at the end if one of them failed. On this chain's RTL it fails: the
pipeline's floorplan check finds 54.2% of its rows used at the floorplan
against 52% within 2 points, the start utilization miss of Open items
(ci-23). A failing case of the floorplan check counts only
when it adds a failure that the unmodified database does not give.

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
