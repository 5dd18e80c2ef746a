# Lignite-EIS

Lignite-EIS is the warp engine of a drone camera SoC. It stabilizes each frame
against the gyro's attitude and replaces the fisheye lens with a virtual lens:
for every output sample it computes the source position through the lens and
rotation model and filters a 4x4 Catmull-Rom window there. It is an ASAP7 hard
macro at 1.125 GHz, built as eight identical `eis_tile` partitions and an
`eis_top` with 17 SRAMs, the AXI4 and APB ports and the ISP-to-encoder
through-bus.

![eis_tile after detailed routing](runs/pictures/eis_tile_route.png)

The picture shows `eis_tile` after detailed routing (run `tile-7`), without
the power grid: the coordinate pipeline's slices in the north half, the
filter's in the south-west, and the pins on the south edge. The routed top
(run `top-8`) is in `runs/pictures/eis_top_route.png` and the placed top in
`runs/pictures/eis_top_place.png`.

The design is **not signed off**. Both levels are routed to GDS from the
committed files, and `signoff run` has run completely on each: on the tile
of run `tile-7` and on the top of run `top-8` (and before it on the tops of
`top-6` and `top-7`). The run of `top-8` ended in `SIGNOFF OPEN`: it is
not signed off, and every item that it misses stands in `signoff/pending`
with its figure. The earlier runs ended in `SIGNOFF FAIL`, those of `tile-7` and
`top-7` only on a pending row that no longer had a miss to cover, since
removed. The tile passes 20
checks, among them rtl, equivalence, gate simulation from every start state,
crossings, power and IR drop; its misses are the 3,978 routing violations
left after two passes of detailed routing, with the DRC markers and LVS
shorts that come from them, setup of -13.8 ps on 3 endpoints, hold of
-3.3 ps on one scan input and 26 slew misses. The top passes 21
checks, among them rtl, equivalence, gate simulation, structure, crossings,
macros and constraints; two passes of detailed routing left 7,637
violations (817 DRC markers, 462 LVS shorts), setup is -64.9 ps and hold -24.6 ps, IR drop
is 3.7% against its 2% share, 181 pins miss the slew limit by up to 0.13 ns,
and its clock tree misses port skew by 2.4 ps on one register and the clock
slew limit on two pins. `make signoff` has not yet run end to end.

The RTL is frozen. Later RTL changes need a reason from a report, a review or
a failing test. The top's outline at freeze is 492.156 x 327.780 um
(161,320 um2) and the tile's 111.024 x 119.880 um.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.888 ns | tile, final and extracted: WNS -13.8 ps on 3 endpoints, hold -3.8 ps at FF (sign-off: -13.8 ps, hold -3.3 ps on one scan input) | `tile-7`, `runs/eis_tile_route.rst` |
| top timing before detailed routing | within 45 ps of 0.888 ns | after global routing and repair WNS -0.3 ps, hold -23.4 ps at FF; after two passes of detailed routing, extracted, WNS -64.9 ps, hold -24.6 ps | `top-8`, `runs/eis_top_route.rst` |
| throughput | at least 1.272 samples a cycle | 1.309 (`workload` bench run, 200-cycle read latency) | `signoff run --only bench` |
| tile size | about 25,000 cells | 42,194 cells from synthesis at `CYCLES_PER_SAMPLE` 4, 45,906 routed | `tile-7` |
| top's own logic | about 16,000 cells | 46,279 from synthesis, 51,553 placed | `top-3` |
| tile utilization at start | 58% | 58.64% | `make check-utilization`, `runs/own_checks.rst` |
| tile outline | fixed at RTL freeze | 111.024 x 119.880 um | `tile-4` |
| top outline | about 3:2 | 492.156 x 327.780 um, 1.50 | `make check-outline` on `top-3` |
| channels between tiles | at most 12 um | 6.000 um | `make check-channels` |
| SLVT share | at most 32% of cells | tile 1.34%, top 0%, engine 1.18% (before routing) | `make check-slvt`, `runs/own_checks.rst` |
| tile clock tree | 300 ps mean insertion, 44 ps skew | 264.1 ps mean, 41.2 ps skew at SS, 32.4 ps at TT and 30.8 ps at FF on extracted wires (met) | `make check-clocks` on `tile-7` |
| top clock tree | 500 ps mean insertion, 44 ps skew | 558.5 ps mean insertion and 369.5 ps skew at SS on the extracted final top (missed; the lockup latches lead the spread, the scan flops alone spread over about 140 ps); 13 of 24 tile alignments over 10 ps | `make check-clocks` on `top-8` |
| cache read, uncontended | at most 7 cycles | 7 cycles, every one of 4,541 reads | `make check-latency`, `runs/simulations.rst` |
| through-bus latency | exactly 2 cycles | 2 cycles, 3,367 words | `make check-latency` |
| scan chains | every flop on a chain | 8 tile chains of 1,413 or 1,414 flops and 9 top chains, shifted through on the final netlists of `tile-7` and `top-8` | `make sim-scan`, `runs/simulations.rst` |
| coverage | 90% of lines and branches | top 100% and 99.87%, tile 100% and 100% | `signoff run --only coverage` |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.53% on VDD and 0.50% on VSS (25.7 mW at TT); top 3.72% on VDD and 3.37% on VSS (350.4 mW at TT, each tile counted with the 25.7 mW of its own run; the 145.0 mW read on `top-7` left the tiles out, since that top's tile GDS was not the one that the tile's run judged), over its 2% | `signoff run` on `tile-7` and `top-8` |

`CYCLES_PER_SAMPLE` stays at 4. Values of 5 and 6 shrink the tile to about
39,800 and 36,700 cells, which is still far above the first estimate, while
the workload at 4 already gives only 1.309 samples a cycle against the 1.272
required. At 5 the peak falls to 1.6 and at 6 to 1.33 samples a cycle before
any refill stall, so neither can meet the throughput target.

## Using the repository

The project needs these tools on `PATH`: `yosys` (with `read_slang`),
`openroad` and `sta`, `verilator`, `iverilog`, `klayout`, `python3` with
NumPy, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the tile through placement, the project's checks and the early sign-off at both levels |
| `make tile-place`, `tile-clock`, `tile-global` | the tile from RTL to a placed, clock-tree or globally routed database in `build/eis_tile/` |
| `make tile-final`, `tile-views` | the routed tile, its GDS and its hand-off views |
| `make top-place`, `top-final`, `top-views` | the same for the top, on the tile's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check and simulation |
| `make check-utilization`, `check-channels`, `check-outline`, `check-slvt`, `check-clocks`, `flat-timing` | the project's own checks of targets that the sign-off does not measure |
| `make sim-scan`, `sim-fourstate`, `check-latency` | scan shift through every chain, the four-state reset simulation in Icarus, and the latency bench |
| `python3 model/gen_cases.py` | rewrites the bench cases in `tests/cases/` from the reference model |
| `python3 model/test_model.py` | the model's own test |
| `tb/run_bench.sh basic workload` | bench runs without the sign-off, in Verilator |

## Documents

- `doc/specification.rst`: formats, formulas, the cache, sizes and the timing budget.
- `doc/interface.rst`: ports, registers, the broadcast map and where requests meet.
- `doc/integration.rst`: what the SoC must provide.
- `doc/design_review.rst`: faults found in the plan and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
