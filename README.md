# Lignite-EIS

Lignite-EIS is the warp engine of a drone camera SoC. It stabilizes each frame
against the gyro's attitude and replaces the fisheye lens with a virtual lens:
for every output sample it computes the source position through the lens and
rotation model and filters a 4x4 Catmull-Rom window there. It is an ASAP7 hard
macro at 1.125 GHz, built as eight identical `eis_tile` partitions and an
`eis_top` with 17 SRAMs, the AXI4 and APB ports and the ISP-to-encoder
through-bus.

![eis_top after detailed routing](runs/pictures/eis_top_route_small.png)

The picture shows `eis_top` after detailed routing through iteration 6
(run `signoff-3`, 123 markers left), without the power grid, drawn by the
final stage: the eight tiles in two rows, the spine
between them with the 16 cache banks, and the west column with the AXI, APB
and control logic. The tile of run `signoff-3`, routed clean and signed off, is in
`runs/pictures/eis_tile_route_signoff3.png`.

## Status

The macro is **not signed off**, and release 1.0 has not been made. Only
`SIGNOFF PASS` from the `signoff` command counts as signed off.

- **`eis_tile` is signed off**: `SIGNOFF PASS` in run `signoff-3t`, the
  whole sign-off run on the final tile of the `make signoff` run
  `signoff-3` (commit `0accf45`), after the two pending rows that the tile
  no longer needed were removed (commit `525091b`). The tile routes to 0
  markers, its ECO round ends with setup +7.9 ps and hold +7.8 ps on the
  extracted wires, and its clock slew meets the limit at TT. The own clock
  check still reads 306.5 ps mean insertion and 51.5 ps skew at SS against
  300 and 44 ps (`signoff/pending`, `clocks.eis_tile`).
- The change that made this possible: the clock tree builder gave the upper
  half of each tree's levels a double-spacing wire rule by default. Without
  it the tile's detailed routing takes 16 to 19 minutes and 10.5 GB against
  3 hours 18 minutes and 21 GB, and its ECO round runs to its end
  (`ndr-1`, `runs/eis_tile_route.rst`).
- `eis_top` is not signed off. In `signoff-3` the top built to its global
  route on the tile's clock-stage views, and its detailed routing ran
  through iteration 6 in 1 hour 52 minutes (16.4 hours of processor time),
  from 28,779 violations to 123, 114 of them non-rectangular shapes on the
  clock trunk's double-width wires (C23 in the design review). Its ECO round
  made no repair, since markers were left, and the top was final 3 hours 22
  minutes after the start. Its sign-off, run by hand at 10 threads on that
  final top (`signoff-3u`), ended in `SIGNOFF FAIL`: 20 checks passed, and
  routing, IR drop, DRC, LVS, slack, clocks and electrical rules stayed
  open on their pending rows; it failed only on a pending row that the
  passing tile had emptied, now removed. Every miss stands in
  `signoff/pending`.
- The GDS merge had given the tile in the top's GDS a same-named via of the
  top's, so that LVS traced nothing; the merge now renames a block's own
  cells, and LVS on the fixed merge finds 1 short, from the router's two
  rail shorts (`lvs-1`, C24).
- `make signoff` has not yet run to its end. `signoff-3` had the tile final
  after 1 hour 1 minute and the top final after 3 hours 22 minutes, and was
  stopped at 04:42, 4 hours 28 minutes after its start, inside the top's
  sign-off, which at the 4 threads of its commit would have ended after the
  session's working time (`runs/make_signoff.rst`). `make signoff` now
  gives the top's sign-off, which runs alone, 14 threads.

The RTL is frozen. Later RTL changes need a reason from a report, a review or
a failing test. The top's outline at freeze is 492.156 x 327.780 um
(161,320 um2) and the tile's 111.024 x 119.880 um.

## Targets and results

The figures of `signoff-3`, `signoff-3t`, `signoff-3u` and `lvs-1` come from
the layouts that `make signoff` built on commit `0accf45`; older runs are
named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.888 ns | tile, routed, after its ECO round, extracted: WNS +7.9 ps, hold +7.8 ps at FF; the sign-off's slack check passes | `signoff-3`, `signoff-3t` |
| top timing | 0.888 ns | routed and extracted, no ECO repair: WNS -72.2 ps on 159 endpoints, hold -31.6 ps at FF on 565, led by the late launch of `out_tag` behind its clock gate | `signoff-3u` |
| throughput | at least 1.272 samples a cycle | 1.309 (`workload` bench run, 200-cycle read latency) | `signoff run --only bench` |
| tile size | about 25,000 cells | 42,194 cells from synthesis at `CYCLES_PER_SAMPLE` 4, 45,906 routed | `tile-7` |
| top's own logic | about 16,000 cells | 46,279 from synthesis, 51,553 placed | `top-3` |
| tile utilization at start | 58% | 58.64% | `make check-utilization`, `runs/own_checks.rst` |
| tile outline | fixed at RTL freeze | 111.024 x 119.880 um | `tile-4` |
| top outline | about 3:2 | 492.156 x 327.780 um, 1.50 | `make check-outline` on `top-3` |
| channels between tiles | at most 12 um | 6.000 um | `make check-channels` |
| SLVT share | at most 32% of cells | tile 1.34%, top 0%, engine 1.18% (before routing) | `make check-slvt`, `runs/own_checks.rst` |
| tile clock tree | 300 ps mean insertion, 44 ps skew | routed and extracted: 306.5 ps mean, 51.5 ps skew at SS (both missed), 224.9 and 38.9 ps at TT, 181.6 and 31.7 ps at FF; the sign-off's clock checks pass, slew at TT included | own clock check (tile part) and `signoff run` on `signoff-3`'s tile |
| top clock tree | 500 ps mean insertion, 44 ps skew at the flops | routed and extracted: 558.7 ps mean and 162.7 ps skew at SS (missed); the tree built from the floorplan, with the tiles fed from the trunk's halves, reads 502.8 ps and 70.2 ps at its clock stage on the tile's clock-stage views, the tiles within 4 ps at SS and 12.8 to 14.2 ps late at FF (estimated; skew, insertion and FF alignment missed) | `make check-clocks` on `top-8`; `top-10a` |
| cache read, uncontended | at most 7 cycles | 7 cycles, every one of 4,541 reads | `make check-latency`, `runs/simulations.rst` |
| through-bus latency | exactly 2 cycles | 2 cycles, 3,367 words | `make check-latency` |
| scan chains | every flop on a chain | 8 tile chains of 1,413 or 1,414 flops and 9 top chains, shifted through on the final netlists of `tile-7` and `top-8` | `make sim-scan`, `runs/simulations.rst` |
| coverage | 90% of lines and branches | top 100% and 99.87%, tile 100% and 100% | `signoff run --only coverage` |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.47% on each rail; top: VDD within its share, VSS 2.14% at the gyro table's SRAM (missed), with the supply model of the integration notes | `signoff run` on `signoff-2n`; `signoff-3u` |
| routing | no violations, DRC and LVS clean | tile: 0 markers after iteration 5 in 18.5 minutes, and the sign-off passes routing, DRC and LVS; top (missed): 123 markers after iteration 6 in 1 h 52 min, 114 of them on 13 of the clock trunk's 19 double-width nets, 11,645 DRC markers led by M4 widths, and 1 LVS short with the fixed GDS merge (`top-8`: 7,637, 817 and 462 shorts) | `signoff-3t`; `signoff-3`, `signoff-3u`, `lvs-1` |
| CI | about 20 minutes | 19.6 minutes on a clean clone (20.8 beside another run) | `ci-2`, `ci-1`, `runs/ci.rst` |
| make signoff | within 6 hours | not yet run to its end; in `signoff-3` the tile was final after 1 h 1 min and the top after 3 h 22 min; stopped inside the top's sign-off after 4 h 28 min | `signoff-3` |

`CYCLES_PER_SAMPLE` stays at 4. Values of 5 and 6 shrink the tile to about
39,800 and 36,700 cells, which is still far above the first estimate, while
the workload at 4 already gives only 1.309 samples a cycle against the 1.272
required. At 5 the peak falls to 1.6 and at 6 to 1.33 samples a cycle before
any refill stall, so neither can meet the throughput target.

## Closed and open

The closure findings C1 to C11 and their states are listed in
`doc/design_review.rst`, section Closure findings, and every open miss in
`signoff/pending`.

Closed, each at the stage named:

- The tile signs off (`signoff-3t`): setup, hold, clock slew, routing, DRC,
  LVS, electrical rules, IR drop, power, equivalence, benches, gate-level
  simulation and mutants pass on the tile of `make signoff` run `signoff-3`.
- The tile routes clean in 16 to 19 minutes at 10.5 GB, since the clock
  trees keep the default wire rule (C1 at the tile, C18 at the tile;
  `ndr-1`, `signoff-3`).
- The tile's ECO round runs to its end: 96 cells changed, 0 markers, setup
  from -12.5 to +7.9 ps and hold +7.8 ps on the extracted wires (C6 and C21
  at the tile; `ndr-1`, `signoff-3`).
- The tile's leaves are split at 40 um, and its clock slew at TT meets the
  limit (C20; `signoff-3t`).
- The top's GDS merge keeps each block's own vias, and the tile in the top's
  GDS equals its own GDS (C24; `lvs-1`).
- The top's tiles are clocked from the trunk's halves and align within 4 ps
  at SS and 7.4 ps at TT at the clock stage (C15 at SS and TT; `top-10a`).
- The top builds on the tile's clock-stage views, written by
  `make tile-clock-views`, so that its clock stage no longer waits for the
  routed tile (C13).

- The tile's north band is spread (C2): the fullest 5 um bin falls from
  90.3% to 78.4% (`tile-8`).
- The top's pins stand in bit order on M4 tracks clear of the straps (C3),
  judged at global route (`top-9p3`).
- CI runs its independent steps side by side in 19.6 minutes on a clean
  clone (C10, `ci-2`).
- The own clock check measures the flops alone, as the specification names
  (C11).
- The tile's gated clock groups are balanced, which takes the tile's skew at
  the clock stage from 51.1 to 39.8 ps (`tile-9k`).
- Synthesis keeps the top's four column reset registers apart (C19). One
  merged flop drove all eight tiles and missed setup into `u_tile_3` by
  57.0 ps at global route (`top-9b`).

Open:

- The top's routing (C1 at the top, C18, C22): without the double-spacing
  rule its iteration 0 takes 34 minutes and 5.1 hours of processor time
  against 89 minutes and 13.9 hours, and leaves 28,779 violations; after
  iteration 1, 1,956 of 5,839 markers are M3 shorts against the rails' via
  stacks under the top's 0.312 um M5 straps (`signoff-3`).
  The route ends after iteration 6 with 123 markers, 114 of them `Rect
  Only` shapes on 13 of the 19 trunk nets that carry the trunk's double-width rule
  (C23).
- The tile's clock (C12): 306.5 ps mean insertion and 51.5 ps skew at SS
  against 300 and 44 ps on the routed wires; the clock stage's estimate is
  already 303.0 ps.
- The top's clock (C4): the launch of `out_tag` comes late behind its clock
  gate on a leaf of 16 loads, and setup misses by 72.2 ps on the routed top
  (`signoff-3u`); port skew reads 63.9 ps against 44.4 ps; on the routed
  tile's views the tiles' registers stand at 584.1 to 632.4 ps against the
  top's mean of 565.7 ps at SS (C15).
- The top's IR drop (C5): VSS drops 2.14% against 2% at the gyro table's
  SRAM (`signoff-3u`).
- The top's ECO round (C6, C7) makes no repair while the route has markers,
  so the top's slew, setup and hold misses stand (`signoff-3u`).
- `make signoff` in one working session (C9): the tile is final in about an
  hour, the top after 3 hours 22 minutes (`signoff-3`), and the top's
  sign-off and the own checks follow; no run has yet ended.

## Using the repository

The project needs these tools on `PATH`: `yosys` (with `read_slang`),
`openroad` and `sta`, `verilator`, `iverilog`, `klayout`, `python3` with
NumPy, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels beside the tile's flow through placement, then the project's checks and the early sign-off at both levels |
| `make tile-place`, `tile-clock`, `tile-global` | the tile from RTL to a placed, clock-tree or globally routed database in `build/eis_tile/` |
| `make tile-final`, `tile-views` | the routed tile after its ECO round, its GDS and its hand-off views |
| `make tile-clock-views` | the tile's timing views and LEF at its clock stage, with its tree, on which the top builds through detailed routing |
| `make top-place`, `top-route`, `top-final`, `top-views` | the same for the top: through detailed routing on the tile's clock-stage views (`TOP_BUILD_VIEWS`), from the ECO round on the routed tile's views (`TOP_TILE_VIEWS`) |
| `make signoff` | both levels to GDS and views, the top's build through global routing beside the tile's routing, `signoff run` on each, every own check and simulation, and a summary with the commit, times and verdicts in `build/checks/signoff/summary.txt` |
| `make check-utilization`, `check-channels`, `check-outline`, `check-slvt`, `check-clocks`, `flat-timing`, `check-views` | the project's own checks of targets that the sign-off does not measure |
| `make slice-place SLICE_DB=...`, `make check-slices SLICE_DB=...` | place the slice registers in their columns on a database, and report any slice register outside its column |
| `make sim-scan`, `sim-fourstate`, `check-latency` | scan shift through every chain, the four-state reset simulation in Icarus, and the latency bench |
| `python3 model/gen_cases.py` | rewrites the bench cases in `tests/cases/` from the reference model |
| `python3 model/test_model.py` | the model's own test |
| `tb/run_bench.sh basic workload` | bench runs without the sign-off, in Verilator |

## Hand-off views

`make tile-views` and `make top-views` build the views from each level's
final database into `build/eis_tile/views/` and `build/eis_top/views/`.
Nothing built is committed. The integration notes, section Hand-off views,
say how each view was read back and what it leaves out.

| view | files | for |
|---|---|---|
| layout | `eis_tile.gds`, `eis_top.gds` | the SoC's GDS merge |
| abstract | `eis_tile.lef`, `eis_top.lef` | placement and routing over the macro |
| netlist | `eis_tile.v`, `eis_top.v` | simulation and timing, without physical-only cells |
| netlist with supplies | `eis_tile.pg.v`, `eis_top.pg.v` | LVS and power-aware simulation, every cell with its supply pins |
| parasitics | `eis_tile_<corner>.spef`, `eis_top_<corner>.spef` | timing of the netlist at slow, typical and fast |
| timing model | `eis_tile_<corner>.lib`, `eis_top_<corner>.lib` | timing of the macro as one cell in `func` mode |
| constraints | `eis_tile.sdc`, `eis_top.sdc`, `eis_top.shift.sdc` | the `func` mode (the tile's serves both modes) and the top's `shift` mode |

`make check-views` reads each view back in the tool that would use it and
compares each Liberty model with timing of its own netlist and SPEF.

## Documents

- `doc/specification.rst`: formats, formulas, the cache, sizes, the floorplan and clocking as built, and the timing budget.
- `doc/interface.rst`: ports, registers, the broadcast map and where requests meet.
- `doc/integration.rst`: the user guide for the SoC team: outline, pins, power, clocks, resets, scan and views.
- `doc/design_review.rst`: faults found in the plan and in the routed layouts, and the runs that cover them.
- `runs/`: the run table and a record of each run that decided something.
