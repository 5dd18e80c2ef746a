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
and control logic. The tile routed clean in run `signoff-2` is in
`runs/pictures/eis_tile_route_signoff2.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Only
`SIGNOFF PASS` from the `signoff` command counts as signed off.

- The last whole sign-off run of the tile is `signoff-2n`: the tile of the
  `make signoff` run `signoff-2` (commit `d2e6453`), routed in detail to 0
  markers and taken to its final stage without an ECO round. Routing, DRC,
  LVS, electrical rules, IR drop, power, equivalence and the benches pass.
  Two misses are left: setup -20.9 ps at SS on 4 endpoints, and clock slew
  at TT of 87.9 ps against 60 ps on 10 pins. The last whole sign-off of the
  top is that of run `top-8` (commit `ab4bc2d`, `SIGNOFF OPEN`). Every miss
  stands in `signoff/pending`.
- `make signoff` has run twice from an empty `build/` and reached its end
  neither time (`runs/make_signoff.rst`). In `signoff-2` the tile routed
  from 16,189 to 0 markers in 3 hours 18 minutes. Its ECO round then
  stopped, first on a resized cell that stayed locked, then on the patches
  that extraction dropped, then on DRT-1231 in its routing. The first two
  faults are fixed. The round now reroutes fewer nets and routes again after
  DRT-1231; in its trial `eco-2` the retry passed the first stop and the
  router then stopped on another pin, so the third fault is still open.
- Later runs changed the flow at both levels and were judged at the stage
  that shows each change (placement, clock tree or global route). Their
  figures stand in the table below with their runs. Of the top's, none has
  been routed in detail and signed off yet.

The RTL is frozen. Later RTL changes need a reason from a report, a review or
a failing test. The top's outline at freeze is 492.156 x 327.780 um
(161,320 um2) and the tile's 111.024 x 119.880 um.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.888 ns | tile, routed clean and extracted without an ECO round: WNS -20.9 ps on 4 endpoints (TNS -46.9 ps), hold met (sign-off: the same) | `signoff-2`, `signoff-2n` |
| top timing | 0.888 ns | extracted after two passes of detailed routing: WNS -64.9 ps, hold -24.6 ps; with every committed change, -2.7 ps and hold -27.1 ps after global route and repair (estimated) | `top-8`; `top-10b` |
| throughput | at least 1.272 samples a cycle | 1.309 (`workload` bench run, 200-cycle read latency) | `signoff run --only bench` |
| tile size | about 25,000 cells | 42,194 cells from synthesis at `CYCLES_PER_SAMPLE` 4, 45,906 routed | `tile-7` |
| top's own logic | about 16,000 cells | 46,279 from synthesis, 51,553 placed | `top-3` |
| tile utilization at start | 58% | 58.64% | `make check-utilization`, `runs/own_checks.rst` |
| tile outline | fixed at RTL freeze | 111.024 x 119.880 um | `tile-4` |
| top outline | about 3:2 | 492.156 x 327.780 um, 1.50 | `make check-outline` on `top-3` |
| channels between tiles | at most 12 um | 6.000 um | `make check-channels` |
| SLVT share | at most 32% of cells | tile 1.34%, top 0%, engine 1.18% (before routing) | `make check-slvt`, `runs/own_checks.rst` |
| tile clock tree | 300 ps mean insertion, 44 ps skew | routed and extracted: 278.9 ps mean, 60.3 ps skew at SS (skew missed), where the clock stage estimated 302.9 ps and 39.8 ps; the sign-off reads clock slew of 87.9 ps at TT on 10 pins against 60 ps, on a 54 um leaf; the clock stage now splits leaves over 40 um (widest 39.8 um, 303.0 ps and 40.2 ps estimated; not yet routed) | tile stage reports and `signoff run` of `signoff-2n`; `clk-2` |
| top clock tree | 500 ps mean insertion, 44 ps skew at the flops | routed and extracted: 558.7 ps mean and 162.7 ps skew at SS (missed); the tree built from the floorplan, with the tiles fed from the trunk's halves, reads 502.8 ps and 70.2 ps at its clock stage on the tile's clock-stage views, the tiles within 4 ps at SS and 12.8 to 14.2 ps late at FF (estimated; skew, insertion and FF alignment missed) | `make check-clocks` on `top-8`; `top-10a` |
| cache read, uncontended | at most 7 cycles | 7 cycles, every one of 4,541 reads | `make check-latency`, `runs/simulations.rst` |
| through-bus latency | exactly 2 cycles | 2 cycles, 3,367 words | `make check-latency` |
| scan chains | every flop on a chain | 8 tile chains of 1,413 or 1,414 flops and 9 top chains, shifted through on the final netlists of `tile-7` and `top-8` | `make sim-scan`, `runs/simulations.rst` |
| coverage | 90% of lines and branches | top 100% and 99.87%, tile 100% and 100% | `signoff run --only coverage` |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.47% on each rail; top 3.58% on VDD and 4.13% on VSS with the supply model of the integration notes (missed); the wider grid now in the flow halves the worst drop on a like-for-like analysis at placement, not yet with the sign-off | `signoff run` on `signoff-2n`, `--only ir` on `top-8`; `top-9a` |
| routing | no violations, DRC and LVS clean | tile: 0 markers after iteration 6, and the sign-off passes routing, DRC and LVS; top: 7,637 violations, 817 DRC markers and 462 LVS shorts after two full passes (missed) | `signoff-2n`; `top-8` |
| CI | about 20 minutes | 19.6 minutes on a clean clone (20.8 beside another run) | `ci-2`, `ci-1`, `runs/ci.rst` |
| make signoff | within 6 hours | not yet run to its end; the tile alone takes 3 h 49 min from RTL through routing, and the top's first routing iteration 89 min and 13.9 h of processor time | `signoff-1`, `signoff-2`; `top-10c` |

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

- The tile routes clean: 16,189 markers after iteration 0 fall to 0 by
  iteration 6, and the sign-off passes its routing, DRC and LVS (C1 at the
  tile; `signoff-2`, `signoff-2n`).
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

- Routing time (C18): each of the tile's first four iterations takes 30 to
  57 minutes whatever is left to repair, 34.8 hours of processor time in
  all. The top's iteration 0 leaves 36,972 violations, 89% of them on M2 to
  M4, after 89 minutes (`top-10c`); the tile's derating of those layers
  overflows the top's global route (`topgr-1`). The top routes through
  iteration 6 and has not run that far.
- The tile's clock (C12, C20): its balance, set on estimated wires, gives
  60.3 ps of skew once routed, and the worst setup path (-20.9 ps) launches
  behind its delay buffers; one gated leaf spans 54 um and misses the clock
  slew limit at TT. The clock stage now splits wide leaves (`clk-2`); no
  routed tile has the split yet.
- The top's clock skew (C4): 70.2 ps at SS at the clock stage against 44 ps;
  the tiles stand 12.8 to 14.2 ps late at FF (C15).
- The top's IR drop (C5): the new grid has no sign-off run yet.
- Timing ECOs (C6, C21): the tile's ECO repair meets setup and hold on the
  estimate, but its routing stops on DRT-1231 (a pin with no access point
  inside the router's worker box): after a retry passed the first stop, in
  iteration 0, it stopped on another pin in iteration 2 (`eco-2`), and
  2,637 markers were left after iteration 1, most of them spacings between
  the rails and clock nets that the change did not touch; the committed
  round repeats this (`eco-4`). The top's slew misses (C7) wait for a
  routed top.
- `make signoff` in one working session (C9). The top's first routing
  iteration took 2.3 times the tile's processor time on 3.1 times its wire;
  at that rate the top's routing alone would need five to seven hours of
  the whole machine, so the run cannot fit six hours until routing gets
  cheaper at both levels.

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
