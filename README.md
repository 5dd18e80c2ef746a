# Lignite-EIS

Lignite-EIS is the warp engine of a drone camera SoC. It stabilizes each frame
against the gyro's attitude and replaces the fisheye lens with a virtual lens:
for every output sample it computes the source position through the lens and
rotation model and filters a 4x4 Catmull-Rom window there. It is an ASAP7 hard
macro at 1.125 GHz, built as eight identical `eis_tile` partitions and an
`eis_top` with 17 SRAMs, the AXI4 and APB ports and the ISP-to-encoder
through-bus.

![eis_top after detailed routing](runs/pictures/eis_top_route_small.png)

The picture shows `eis_top` after two passes of detailed routing (run
`top-8`), without the power grid: the eight tiles in two rows, the spine
between them with the 16 cache banks, and the west column with the AXI, APB
and control logic. The tile routed to 1 marker in run `signoff-1` is in
`runs/pictures/eis_tile_route_signoff1.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Only
`SIGNOFF PASS` from the `signoff` command counts as signed off.

- The last whole sign-off runs are those of the tile of run `tile-7` (recorded
  at commit `d4c280d`), which ended in `SIGNOFF FAIL` with 20 checks passed,
  and of the top of run `top-8` (built from commit `ab4bc2d`), which ended in
  `SIGNOFF OPEN` with 21 checks passed. Every miss stands in
  `signoff/pending` with its figure and run.
- `make signoff` has run once from an empty `build/`, as run `signoff-1` on
  commit `3633134`. It passed the RTL simulations and routed the tile from
  15,639 to 1 marker in 3 hours 37 minutes, with extracted setup -10.0 ps
  and hold +1.5 ps. The project's own routing-iteration table then failed on
  a good log, `make` deleted the routed tile, and the run was stopped before
  the tile's ECO, views and sign-off and before the top
  (`runs/make_signoff.rst`). The table is fixed and no longer inside the
  routing recipe.
- Later runs changed the flow at both levels and were judged at the stage
  that shows each change (placement, clock tree or global route). Their
  figures stand in the table below with their runs. None of them has been
  routed in detail and signed off yet.

The RTL is frozen. Later RTL changes need a reason from a report, a review or
a failing test. The top's outline at freeze is 492.156 x 327.780 um
(161,320 um2) and the tile's 111.024 x 119.880 um.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.888 ns | tile, final and extracted: WNS -13.8 ps on 3 endpoints, hold -3.8 ps at FF (sign-off: -13.8 ps, hold -3.3 ps on one scan input); routed in seven iterations and extracted, before any ECO: -10.0 ps (TNS -26.3 ps) and hold +1.5 ps | `tile-7`; `signoff-1` |
| top timing | 0.888 ns | extracted after two passes of detailed routing: WNS -64.9 ps, hold -24.6 ps; with every committed change but the reset registers, -57.0 ps (the merged reset register, since split) and hold -30.9 ps after global route and repair (estimated) | `top-8`; `top-9b` |
| throughput | at least 1.272 samples a cycle | 1.309 (`workload` bench run, 200-cycle read latency) | `signoff run --only bench` |
| tile size | about 25,000 cells | 42,194 cells from synthesis at `CYCLES_PER_SAMPLE` 4, 45,906 routed | `tile-7` |
| top's own logic | about 16,000 cells | 46,279 from synthesis, 51,553 placed | `top-3` |
| tile utilization at start | 58% | 58.64% | `make check-utilization`, `runs/own_checks.rst` |
| tile outline | fixed at RTL freeze | 111.024 x 119.880 um | `tile-4` |
| top outline | about 3:2 | 492.156 x 327.780 um, 1.50 | `make check-outline` on `top-3` |
| channels between tiles | at most 12 um | 6.000 um | `make check-channels` |
| SLVT share | at most 32% of cells | tile 1.34%, top 0%, engine 1.18% (before routing) | `make check-slvt`, `runs/own_checks.rst` |
| tile clock tree | 300 ps mean insertion, 44 ps skew | routed and extracted: 264.1 ps mean, 41.2 ps skew at SS (met); at the clock stage of the current flow 302.9 ps and 39.8 ps (estimated) | `make check-clocks` on `tile-7`; `tile-9k` |
| top clock tree | 500 ps mean insertion, 44 ps skew at the flops | routed and extracted: 558.7 ps mean and 162.7 ps skew at SS (missed); the tree built from the floorplan reads 497.7 ps and 70.2 ps at its clock stage on the tile's clock-stage views, with every tile 17 to 28 ps late (estimated, skew and alignment missed) | `make check-clocks` on `top-8`; `top-9b` |
| cache read, uncontended | at most 7 cycles | 7 cycles, every one of 4,541 reads | `make check-latency`, `runs/simulations.rst` |
| through-bus latency | exactly 2 cycles | 2 cycles, 3,367 words | `make check-latency` |
| scan chains | every flop on a chain | 8 tile chains of 1,413 or 1,414 flops and 9 top chains, shifted through on the final netlists of `tile-7` and `top-8` | `make sim-scan`, `runs/simulations.rst` |
| coverage | 90% of lines and branches | top 100% and 99.87%, tile 100% and 100% | `signoff run --only coverage` |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.53% on VDD and 0.50% on VSS; top 3.58% on VDD and 4.13% on VSS with the supply model of the integration notes (missed); the wider grid now in the flow halves the worst drop on a like-for-like analysis at placement, not yet with the sign-off | `signoff run` on `tile-7`, `--only ir` on `top-8`; `top-9a` |
| routing | no violations, DRC and LVS clean | signed off: tile 3,978 violations, 129 DRC markers, 168 LVS shorts; top 7,637, 817 and 462 (both after two full passes, missed); the tile routed through seven iterations ends at 1 marker, not yet signed off | `tile-7`, `top-8`; `signoff-1` |
| CI | about 20 minutes | 19.6 minutes on a clean clone (20.8 beside another run) | `ci-2`, `ci-1`, `runs/ci.rst` |
| make signoff | within 6 hours | not yet run to its end | `signoff-1` |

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

- Detailed routing (C1, C18): the tile now routes to 1 marker, but each of
  its first four iterations takes 34 to 57 minutes whatever is left to
  repair, most of it where the position queue packs to 75% with its clock
  buffers, and the markers gather there too. The top has not routed past
  two passes.
- The top's clock skew (C4): 70.2 ps at SS at the clock stage on the tile's
  clock-stage views (`top-9b`), against 44 ps, with the tiles 17 to 28 ps
  late (C15).
- The top's IR drop (C5): the new grid has no sign-off run yet.
- Timing ECOs (C6) and the top's slew misses (C7) wait for routed
  databases.
- `make signoff` in one working session (C9).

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
