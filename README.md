# KCE key-cache engine

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address, four accesses
a cycle at 1.05 GHz. It is an ASAP7 block of about 110,000 cells and 35 SRAM
macros, built as a top level (`kce_top`) with two hardened partitions:
`kce_pipe`, placed four times, and `kce_home`.

![kce_top layout](runs/kce_top.png)

**Status: not signed off.** No level has yet given SIGNOFF PASS. Both
partitions are routed to GDS and have had full sign-off runs, which pass
every item but slack, electrical, clocks and IR drop (see `signoff/pending`).
The RTL is frozen at eff1b76. The table below gives each target with the
latest measured figure, the run that made it and what is still open.

## Targets against measured results

Each figure names the run that made it; commits are short hashes of this
repository. Timing figures rest on the kit's typical-only SRAM models and are
estimates. "Open" means the target is not yet met or not yet measured at
sign-off; such items stand in `signoff/pending`. The partitions' sign-off
runs read the final databases of finish-pipe-2 (RTL d049b78, flow 7650a37)
and finish-home-1 (flow f331f2c). The home's RTL has not changed since; its
shared flow scripts changed only in steps that the home's settings leave
off, and it was not rebuilt, so `make` would rebuild it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, keys spread evenly | 4.08 G checks/s | 4.20 G checks/s | bench `test=workload` in the partitions' sign-off runs, f331f2c | met on RTL |
| Throughput, random keys | reported only | 2.71 G checks/s | bench `test=random`, same runs | reported |
| Hit latency, input to output | 9 cycles | 8 cycles | bench `test=latency`, same runs | met on RTL |
| Invalidate accepted to all replicas written | 9 cycles | 6 cycles | bench `test=latency`, same runs | met on RTL |
| Bench runs | every run passes | 12 of 12 pass, `test=wrap` included since the clear-queue fix | sign-off `bench` of every level, d049b78 | met on RTL |
| Bench mutants, all / control | 26 of 30 / 14 of 20 | pipe 27 / 17, home 28 / 16, top 27 / 17 | sign-off `mutants` of every level, d049b78 | met |
| Coverage, lines / branches | 90% / 90% | pipe 99.5 / 99.4, home 100 / 100, top 99.8 / 99.7 | sign-off `coverage` of every level, d049b78; in CI from 117ac6d | met |
| Four-state reset, control outputs known | no unknown | none unknown in 468 cycles | `make checks-reset`, 4a24f72 | met |
| Setup at SS, 952 ps, routed and extracted | 0 ps | pipe +0.4 ps, home -31.4 ps | sign-off `slack`, signoff-pipe-2 (7650a37) and signoff-home-1 (f331f2c) | pipe met, home open |
| Hold at SS, TT and FF, routed and extracted | 0 ps | pipe -6.3 ps (input `cpl_retire[2]`, 3 endpoints), home -40.7 ps (a scan input into its chain's first flop) | sign-off `slack`, same runs | open |
| Scan shift, 100 MHz | met in mode `shift` | setup +7.67 ns (pipe and home); hold as in `func` | sign-off `slack`, same runs | setup met, hold open |
| Scan chains, shift simulation | 250 flops, balanced, gates transparent | all 124 chains of 226 to 242 flops (29,642 flops) shift through the top, all 373 clock gates open; top from its global-route database, partitions from their final ones | `checks/scan_shift.sh kce_top`, 9b0ff81 | met, top to be rerun on its final database |
| DRC, LVS, routing, antennas | no error beyond a stock block's | none at either partition | sign-off `drc`, `lvs`, `routing`, `antenna`, same runs | partitions met |
| Static IR drop per rail | 0.5% a partition | pipe 1.43% VDD / 1.38% VSS, home 0.77% / 0.68% | sign-off `ir`, same runs | open |
| Clock pin slew, port-register skew | 60 ps at TT, 47.6 ps | pipe 25.9 ps and 44.6 ps; home 109 ps on 4 pins and 61.6 ps | sign-off `clocks`, same runs | pipe met, home open |
| Slew limit, port buffers | 320 ps, a buffer at each port | pipe met, every port buffered; home 39 pins over (366 ps), 11 ports without a buffer | sign-off `electrical`, same runs | pipe met, home open |
| Idle standard-cell power | 15% of full load | 19.71% (10.94 of 55.53 mW, gate-level workload activity; partitions final, top at global route) | `make checks-power`, e4f132d, on finish-pipe-1 and the top's earlier global route; not yet rerun on finish-pipe-2 and finish-top-1 | open |
| Static IR drop summed over the levels | 2% | VDD 2.64%, VSS 3.35% (top plus the pipeline) | `make checks-power`, e4f132d, on finish-pipe-1 and the top's earlier global route; not yet rerun on finish-pipe-2 and finish-top-1 | open |
| SLVT share | 28% of cells | pipe 6.2%, home 11.2% (final), top 9.3% (global route) | `make checks-layout`, 9b0ff81 | met |
| Start utilization | 52% (within 1 point) | pipe 51.8%, home 53.8% after the route-channel rows | `make checks-layout`, 9b0ff81 | pipe met, home open |
| Channels between partitions | 12 um | 10.15 to 10.19 um | `make checks-layout`, 9b0ff81 | met |
| Die aspect | about 2:1 | 225.8 x 451.7 um | top floorplan of top-route-1, c0b96ff | met |
| Top: setup and hold at SS and FF | 0 ps | final report -45.0 ps setup at SS, hold -27.0 ps (SS) and -60.5 ps (FF); no sign-off run yet | finish-top-1, 4a71262 | open |
| Top: detailed route | no router violation | 109 left after the 12-pass cap (most M3 against the grid's M2-to-M9 via stacks); GDS written with both partitions merged | top-route-2, 4a71262 | open |
| Top: scan chains | 250 flops, balanced, gates transparent | 20 chains of 231 to 232 flops, 94 of 94 clock gates on `scan_en` | top scan stage, 44d5712 | stitched, not yet simulated |
| Flat timing across the levels | 0 ps | func: setup -88.7 ps at SS, hold -24.1 ps (SS) and -52.1 ps (FF); shift: hold +13.8 ps (SS) and -19.6 ps (FF) | `make kce_top-flat-timing` on the final netlists and SPEFs, flat-top-1, 4a71262 | open |

## Open work

The partitions are routed to GDS and signed off except for timing, clocks,
slew and IR drop. The next steps, from the run records:

- **Hold before detailed route:** the routed databases take Vt swaps only,
  since buffer insertion with an incremental detailed route made the router
  take every net's guides (233,358 violations after 30% of its first pass).
  Hold must therefore be repaired at global route. A trial that repaired it
  there and buffered every port met hold at the pipeline's global route
  (+4.2 ps) but overflowed the home's (80 edges, 539 port buffers), so it
  was not landed; the next run buffers only the ports that meet logic.
- **Home setup:** the tag macros' read data into the fill context registers
  misses by 31.4 ps with every cell on it already SLVT; the registers must
  move towards the tag macros or the path must lose a level.
- **IR drop** is 0.8 to 1.4% a partition against 0.5%: the partitions'
  grids need more straps, worst at the pipeline's north-east tag macro.
- **Top:** routed to GDS (finish-top-1) with 109 router violations left,
  most of them M3 against the via stacks that join the top's M2 rails
  straight to the M9 straps; a trial grid with M5 and M6 straps between
  (top-trial-3, global route only) is the next step. Placement at density
  0.35 and tree buffers every 50 um took global-route hold from -103.7 to
  -39.1 ps at FF. The top has no sign-off run yet; flat timing reads
  -88.7 ps setup and -52.1 ps hold.
- **Idle power** is 19.71% of full load against 15% on the routed
  partitions, and the summed IR drop 2.64% on VDD and 3.35% on VSS against
  2%.
- **RTL change after the freeze:** the bench run `test=wrap` failed on the
  frozen RTL (a fill taking P0 in the cycle of a bucket's replica write held
  the key's tag clear back one cycle, and an access in that cycle hit the
  revoked key's old tag after the version wrap). The pipeline now treats an
  access whose key has a queued tag clear as a mismatch, the models'
  `CLEAR_PENDING_MISS` rule, and every bench run passes (d049b78).
- The protocol models' other findings are covered by the bench's
  `test=protocol` run, which passes; it caught the sticky-bit survivors
  (home mutants 28 of 30 and 16 of 20, `signoff --only mutants` at 1d5123b).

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
| `make kce_top-place` | the top level with the partitions as hardened blocks (stages `floorplan`, `scan`, `place`, `cts`, `groute`, `route`, `finish`) |
| `make kce_top-flat-timing` | flat timing of every level's final netlist and parasitics, both modes, SS and FF |
| `make bench` | the testbench on the RTL |
| `make model` | the two Murphi models of the version and replay protocol |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

A stage runs again when the content of its inputs changes, not their dates.
Build output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol |
| `constraints/` | SDC by level and mode; the partitions' budgets are generated by the top-level flow |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the locked targets |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
