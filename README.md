# Lignite-EIS

Lignite-EIS is the warp engine of a drone camera SoC. It stabilizes each frame
against the gyro's attitude and replaces the fisheye lens with a virtual lens:
for every output sample it computes the source position through the lens and
rotation model and filters a 4x4 Catmull-Rom window there. It is an ASAP7 hard
macro at 1.125 GHz, built as eight identical `eis_tile` partitions and an
`eis_top` with 17 SRAMs, the AXI4 and APB ports and the ISP-to-encoder
through-bus.

![eis_top after detailed routing](runs/pictures/eis_top_route_small.png)

The picture shows `eis_top` after its ECO rounds (run `rebuild-4`, 0
markers), without the power grid, drawn by the final stage: the eight
tiles in two rows, the spine between them with the 16 cache banks, and the
west column with the AXI, APB and control logic. The tile, routed clean and
signed off, is in `runs/pictures/eis_tile_route_signoff3.png` (`signoff-4`,
`signoff-5` and `rebuild-1` routed it to the same result).

## Status

The macro is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

- **The layout of the RTL repair** (the RTL of commit `16eedbc`) was
  built from an empty `build/` by the stage targets that `make signoff`
  calls in run `rebuild-1`. Run `rebuild-4` adds three ECO rounds to the
  top after its first one (commits `566a654`, `9d7dff8` and `18f1f23`):
  a clock round, a timing round, and a last round for what the timing
  round leaves. The clock round splits the clock nets whose register or
  latch pins exceed 55 ps at TT, moving only those pins, buffers the clock
  of each tile more than 10 ps late at SS beside its clk pin, and brings
  flop groups further than 40 ps from the flops' mean at SS to within
  30 ps. Their record is in *make signoff from an empty build folder*,
  section Run rebuild-4.
- **`eis_tile` is signed off**: `SIGNOFF PASS`, 28 checks, on
  `rebuild-1`'s tile, signed off again in `rebuild-4`. The sign-off reads
  setup +7.9 ps and hold +1.1 ps (+7.8 ps on the flow's own extraction
  after its ECO round).
- **`eis_top`** in `rebuild-4`: `SIGNOFF FAIL`, 26 checks passed. It
  fails the electrical rules: slew 353.2 ps against 320 ps at SS on 7 D
  pins of `u_axi`'s read entries (bit 236), behind a chain of hold buffers
  of the timing round, which no round checks for slew after adding them
  (row `eis_top:electrical`). The clocks check failed only on its pending
  row, which is now removed: port skew is 32.4, 33.9 and 34.9 ps at SS, TT
  and FF against 44.4 ps, and clock slew meets its limit at TT. The IR
  drop is open (VSS 2.14% against 2% at the gyro table's SRAM, C5). Setup
  and hold are met at every corner in `func` and `shift` (setup +4.7 ps,
  hold +5.0 ps at FF), and routing, DRC, LVS, the bench, the mutants and
  equivalence pass. The figures are recorded with `--record`.
- **The own checks** on `rebuild-4`'s layouts: `flat-timing` passes (setup +5.6 ps at SS, hold +0.3 ps at FF across the tile boundary); `check-views` passes at every corner at both levels;
  `check-clocks` fails on the listed misses (the tile's insertion and skew
  at SS, the top's insertion at SS and skew, and the tiles' alignment at
  TT and FF); `sim-scan` passes on both levels' final netlists and the
  slice check on the tile. Utilization, channels, outline and SLVT passed
  on `rebuild-1` and were not run again, since `rebuild-4` keeps its tile
  and floorplan.
- **The last `make signoff` itself** is `signoff-5` on the release commit
  `3778efd`, 6 hours 5 minutes on the earlier machine.

The RTL is frozen. Later RTL changes need a reason from a report, a review or
a failing test. The top's outline at freeze is 492.156 x 327.780 um
(161,320 um2) and the tile's 111.024 x 119.880 um.

## Release 1.0

| item | value |
|---|---|
| release | 1.0 |
| commit | `3778efd` |
| run | `signoff-5`, `make signoff` from an empty `build/`, 12:41 to 18:47 on 2026-12-27 |
| `eis_tile` | `SIGNOFF PASS`, 27 checks, within the run |
| `eis_top` | `SIGNOFF FAIL`, 22 checks passed; failed: routing, LVS and electrical rules, only on their pending rows, which had nothing left to cover and are removed; open: slack (setup), clocks (port skew), IR drop, record |

Release 1.0 is **not signed off**, since `eis_top` does not pass its
sign-off, and `signoff run --release` was therefore not run at either
level. The release contains the RTL, the benches, the flow of both levels,
the constraints, the project's own checks and the documents of commit
`3778efd`. The layouts and hand-off views are not committed; `make signoff`
on that commit builds them, and `make tile-views` and `make top-views`
write them into `build/eis_tile/views/` and `build/eis_top/views/`. The
commits after `3778efd` add the records of the run, changes for the next
closure run and the RTL repair of `16eedbc`, none of which the release
contains. 1.0 therefore still has the four interface faults that the
repair mends: `STATUS` can read 0 for one cycle at the end of a job or an
abort, `GYRO_CTRL` reads back the count as written, the AXI valids and
`irq` stay high for one edge into `rst_n`, and one of the register file's
checks fires on a legal `presetn` in simulation.

Known limitations of 1.0, as `signoff/pending` gave them at its release:

- `eis_top` setup: -37.9 ps at SS on 26 of 42,200 endpoints
  (`eis_top:slack`).
- `eis_top` port skew: 70.7 ps at SS and 45.7 ps at TT against 44.4 ps
  (`eis_top:clocks`).
- `eis_top` static drop: VSS 2.14% against the top's 2% share at the gyro
  table's SRAM (`eis_top:ir`, `lock.macro_mw`).
- The record check compares with `signoff-3u`'s figures (`eis_top:record`).
- The own clock and flat timing checks, the tile's insertion at SS and
  `make signoff`'s time (`clocks.eis_tile`, `clocks.eis_top`, `flat_timing`,
  `make_signoff`).
- SRAM timing and power rest on the typical-only models, so they are
  estimates.

## Targets and results

The figures of `rebuild-1` come from the layouts of the RTL repair, built
from an empty `build/` by the stage targets of `make signoff`, and those of
`rebuild-4` from the same layouts after the top's clock, timing and last
ECO rounds; older runs are named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.888 ns | tile, routed, after its ECO round, extracted: WNS +7.9 ps, hold +7.8 ps at FF; the sign-off's slack check passes with +7.9 ps and +1.1 ps | `rebuild-1`, `rebuild-4` |
| top timing | 0.888 ns | routed, after its ECO rounds, the sign-off's extraction: setup and hold met at every corner in `func` and `shift` (setup +4.7 ps, hold +5.0 ps at FF), in the sign-off, which times each tile by its Liberty view; flat timing across the hierarchy (`make flat-timing`): setup +5.6 ps at SS, hold +5.7 ps at SS and +0.3 ps at FF across the tile boundary, in `func` and in `shift` | `rebuild-4` |
| throughput | at least 1.272 samples a cycle | 1.309 (`workload` bench run, 200-cycle read latency) | the top's sign-off in `rebuild-1` |
| tile size | about 25,000 cells | 42,194 cells from synthesis at `CYCLES_PER_SAMPLE` 4, 45,906 routed | `tile-7` |
| top's own logic | about 16,000 cells | 46,279 from synthesis, 51,553 placed | `top-3` |
| tile utilization at start | 58% | 58.64% | `make check-utilization`, *Own checks* |
| tile outline | fixed at RTL freeze | 111.024 x 119.880 um | `tile-4` |
| top outline | about 3:2 | 492.156 x 327.780 um, 1.50 | `make check-outline` on `top-3` |
| channels between tiles | at most 12 um | 6.000 um | `make check-channels` |
| SLVT share | at most 32% of cells | tile 1.34%, top 0%, engine 1.18% (before routing) | `make check-slvt`, *Own checks* |
| tile clock tree | 300 ps mean insertion, 44 ps skew | routed and extracted: 306.5 ps mean, 51.5 ps skew at SS (both missed), 224.9 and 38.9 ps at TT, 181.6 and 31.7 ps at FF; the sign-off's clock checks pass, slew at TT included | `make check-clocks` and `signoff run` in `rebuild-1` |
| top clock tree | 500 ps mean insertion, 44 ps skew at the flops; each tile's mean within 10 ps of the top's | routed and extracted: 521.2 ps mean and 87.5 ps skew at SS (both missed), 402.7 and 79.1 ps at TT, 335.9 and 75.5 ps at FF (skew missed); tiles' registers +0.2 to +6.2 ps from the top's flops at SS, +4.1 to +18.1 ps at TT and +7.6 to +26.6 ps at FF (6 and 6 of 8 missed); port registers within 32.4, 33.9 and 34.9 ps of the mean (the sign-off's limit 44.4 ps) | `make check-clocks` and `signoff run` in `rebuild-4` |
| cache read, uncontended | at most 7 cycles | 7 cycles, every one of 4,541 reads | `make check-latency`, *Scan, four-state and latency simulations* |
| through-bus latency | exactly 2 cycles | 2 cycles, 3,367 words | `make check-latency` |
| scan chains | every flop on a chain | 9 chains hold all 110,127 scan flops, and every chain of the tile's and the top's final netlists shifts through | `make sim-scan` in `rebuild-4` |
| coverage | 90% of lines and branches | top 100% and 99.87%, tile 100% and 100% | `signoff run --only coverage` |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.47% on each rail; top: VDD within its share, VSS 2.14% at the gyro table's SRAM (missed; the SRAM's own node alone, drawing 5.2 mW in the analysis against 2.0 mW specified), with the supply model of the integration notes | `signoff-2n`; `rebuild-1` |
| routing | no violations, DRC and LVS clean | tile: 0 markers; top: 0 markers after iteration 6 of its route and after each ECO round; the sign-off passes routing, DRC (on the windows that its deck drew) and LVS at both levels | `rebuild-1`, `rebuild-4` |
| CI | about 20 minutes | 19.6 minutes on a clean clone (20.8 beside another run) | `ci-2`, `ci-1`, *CI on a clean clone* |
| make signoff | within 6 hours | 6 h 5 min from an empty `build/` (missed) on the earlier machine; on this machine the same stage targets took 2 h 56 min to the top's views and 3 h 43 min to the end of the top's sign-off (`rebuild-1`, not `make signoff` itself) | `signoff-5`, `rebuild-1` |

`CYCLES_PER_SAMPLE` stays at 4. Values of 5 and 6 shrink the tile to about
39,800 and 36,700 cells, which is still far above the first estimate, while
the workload at 4 already gives only 1.309 samples a cycle against the 1.272
required. At 5 the peak falls to 1.6 and at 6 to 1.33 samples a cycle before
any refill stall, so neither can meet the throughput target.

## Closed and open

The closure findings C1 to C11 and their states are listed in
*Design review*, section Closure findings, and every open miss in
`signoff/pending`.

Closed, each at the stage named:

- The RTL repair (`rebuild-1`): `STATUS` reads `DONE` or `ABORTED` as soon
  as `BUSY` clears, `GYRO_CTRL` reads back the clamped count, the AXI
  valids and readies and `irq` are low from the first edge that samples
  `rst_n` low, and the register file's handshake check holds on a legal
  `presetn`. The bench runs `status_readback` and `reset_edges` fail on the
  earlier RTL and pass on this one.
- The top's setup and hold (C6): the first ECO round repairs setup with 20
  ps in hand, and the timing and last rounds repair what it leaves on the
  extraction of the round before. The sign-off reads setup and hold met at
  every corner in `func` and `shift` (`rebuild-4`), and flat timing across
  the tile boundary meets both (hold +0.3 ps at FF).
- The tiles' alignment at SS (C15): the clock round buffers the clock of
  each tile more than 10 ps late beside its clk pin, so that its branch
  runs on the clock layers. All eight tiles stand within 10 ps of the
  top's flops at SS (+0.2 to +6.2 ps), and no tile is later than in
  `signoff-5` at any corner (`rebuild-4`).
- Clock slew at TT: the clock round gives every clock net whose register
  or latch pins exceed 55 ps at TT a copy of its driver for those pins
  alone (four nets in `rebuild-4`), and the sign-off's clock slew check
  passes.
- Port skew and the top's skew (C4): the clock round brings flop groups
  further than 40 ps from the flops' mean at SS to within 30 ps, and its
  splits no longer move clock gates with their groups. Port skew is 32.4,
  33.9 and 34.9 ps at SS, TT and FF against 44.4 ps, and the own check's
  skew 87.5, 79.1 and 75.5 ps (103.7, 88.7 and 81.0 ps in `rebuild-1`;
  `rebuild-4`).
- The top's Liberty views give each clock tree path with the tiles' own
  trees counted, and `make check-views` passes at every corner at both
  levels (`rebuild-4`; on `rebuild-1`'s views the correction took the fast
  view's latest path from 213.7 to 395.3 ps).
- The top routes clean by itself (C22): with the rails' stacks at two cuts
  a layer, its route ends at 0 markers after iteration 6 (`rebuild-1`).
- The record check: the top's sign-off in `rebuild-1` wrote its figures
  with `--record`.
- `make signoff` runs from an empty `build/` to its summary on the release
  commit (`signoff-5`), and the tile signs off within it: setup, hold,
  clock slew, routing, DRC, LVS, electrical rules, IR drop, power,
  equivalence, benches, gate-level simulation and mutants pass.
- The top's ECO round routes its change to 0 markers (C6, C21): the
  routing stage had cut wires on flop pins at its window edges, which the
  ECO's router read as pin connections and stopped on with DRT-1231; the
  round now removes them first (8 in `signoff-5`). The top then passes
  routing, DRC, LVS, the electrical rules and hold in its sign-off.
- The clock trunk keeps double spacing at the default width, since the
  kit's width table has no double width; the top's route ends with 11
  markers instead of 123, none on the trunk (C23; `signoff-4`).
- The top's DRC markers of `signoff-3` came from the GDS merge's via pad in
  the tile rows and the trunk's double width (C25, read from the deck's
  marker list); with both fixed the deck passes on `signoff-4`'s top
  (`signoff-4d`, 330 of 1,650 windows drawn).
- The top's GDS merge keeps each block's own vias, and LVS traces the tile
  as drawn in its library (C24; `lvs-1`, `signoff-4d`).
- The tile routes clean in 16 to 29 minutes at 10.5 GB, since the clock
  trees keep the default wire rule (C1 at the tile, C18 at the tile;
  `ndr-1`, `signoff-3`, `signoff-4`).
- The tile's ECO round runs to its end: 96 cells changed, 0 markers, setup
  from -12.5 to +7.9 ps and hold +7.8 ps on the extracted wires (C6 and C21
  at the tile; `ndr-1`, `signoff-3`, `signoff-4`).
- The tile's leaves are split at 40 um, and its clock slew at TT meets the
  limit (C20; `signoff-3t`).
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
- Synthesis keeps the top's four column reset registers apart (C19).

Open:

- The top's signal slew (`rebuild-4`): 353.2 ps against 320 ps at SS on
  7 D pins of `u_axi`'s read entries, behind hold buffers that the timing
  round adds after its slew repair; no round reads slew after its hold
  repair.
- The top's clock (C4, C15): 87.5 ps of skew at SS against 44 ps in the
  own check, and the tiles' registers up to 18.1 ps after the top's flops
  at TT and 26.6 ps at FF, 0.1 and 0.2 ps later than in `rebuild-3`, a
  spread between the corners that no aim at one corner can fit into
  10 ps.
- The clock gates' CLK pins, which the sign-off's clock slew check does
  not count, reach up to about 200 ps of slew at TT on leaves routed on M2
  and M3 (read in the clock round's first version on `rebuild-1`); the
  clock round splits only nets over 55 ps at register and latch pins.
- The tile's clock (C12): 306.5 ps mean insertion and 51.5 ps skew at SS
  against 300 and 44 ps on the routed wires (`rebuild-1`).
- The top's IR drop (C5): VSS drops 2.14% against 2% at the gyro table's
  SRAM, whose analysis power the locked limit overstates.
- `make signoff` within six hours (C9): `signoff-5` took 6 hours 5 minutes
  on the earlier machine; `make signoff` itself has not run on this one.
- The tile's ECO round does not yet remove wires cut on pins (C21); its
  cuts lie where its few markers open no routing window.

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
