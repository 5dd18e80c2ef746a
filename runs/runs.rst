Runs
====

Each row is one flow run. Slack is setup at SS in ``func`` with 5% OCV, hold
at FF. Up to placement the clock is ideal; after the tree it is propagated.
Up to ``top-4`` and ``tile-4`` every figure rests on wire parasitics
estimated from placement or from the global route, and the top's on the
tile's abstract. The tile's ``tile-5`` row gives its extracted figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-1
     - eis_tile
     - detailed placement
     - -323.7
     - -171.0
     - not run
     - not routed
     - not routed
     - 6,310 (synthesis)
     - *eis_tile first synthesis and placement*
   * - tile-2
     - eis_tile
     - detailed placement
     - -5.4
     - -0.05
     - not run
     - not routed
     - not routed
     - 7,562
     - *eis_tile first synthesis and placement*
   * - tile-3
     - eis_tile
     - detailed placement
     - -4.8
     - -0.03
     - not run
     - not routed
     - not routed
     - 7,578
     - *eis_tile: closing the multipliers at placement*
   * - top-1
     - eis_top, stand-in tile
     - detailed placement
     - -644.2
     - -131.4
     - -8.2
     - not routed
     - not routed
     - 8,363 (synthesis)
     - *eis_top placement on a stand-in tile*
   * - top-2
     - eis_top, stand-in tile
     - detailed placement
     - -4.5
     - -0.01
     - -13.3
     - not routed
     - not routed
     - not recorded
     - *eis_top: closing the top's own logic at placement*
   * - tile-4
     - eis_tile, 111.0 x 119.9 um
     - global route
     - 5.1
     - 0
     - -26.1
     - 0
     - not routed
     - 8,187
     - *eis_tile from the fixed outline to global routing*
   * - top-3
     - eis_top on the placed tile's abstract
     - detailed placement; clock tree stopped
     - -21.7
     - -0.03
     - -13.7
     - not routed
     - not routed
     - not recorded
     - *eis_top on the tile's own abstract*
   * - top-4
     - eis_top on the placed tile's abstract
     - clock tree
     - -9.4
     - -0.02
     - -103.9
     - not routed
     - not routed
     - not recorded
     - *eis_top on the tile's own abstract*
   * - tile-5
     - eis_tile, 111.0 x 119.9 um
     - GDS, views and a whole sign-off run
     - -32.8 (extracted)
     - -0.06
     - 2.3
     - 0
     - 3,288 routing violations, 113 deck markers
     - 8,130
     - *eis_tile routed to GDS*
   * - top-5
     - eis_top on the tile's clock tree views
     - global route with repair; detailed routing stopped
     - -64.1
     - -6.79
     - -41.8
     - 0
     - not routed
     - not recorded
     - *eis_top clock tree and global routing*
   * - tile-6
     - eis_tile, rebuilt from the clock tree stage
     - GDS, views and a whole sign-off run
     - -3.4 (extracted)
     - -0.01
     - 2.4
     - 0
     - 3,354 routing violations, 91 deck markers
     - 8,128
     - *eis_tile routed to GDS*
   * - top-6
     - eis_top on the routed tile's views
     - one pass of detailed routing, final database
     - -149.8 (extracted)
     - -10.84
     - -48.5
     - 0
     - 35,505 routing violations
     - not recorded
     - *eis_top clock tree and global routing*
   * - tile-7
     - eis_tile, rebuilt from synthesis
     - GDS, views and a whole sign-off run
     - -13.8 (extracted)
     - -0.03
     - -3.8
     - 0
     - 3,978 routing violations
     - 8,164
     - *eis_tile routed to GDS*
   * - top-7
     - eis_top, rebuilt from synthesis on the tile's views
     - one pass of detailed routing, final database, a whole sign-off run
     - -75.3 (extracted)
     - -4.03
     - -42.1
     - 0
     - 34,361 routing violations
     - not recorded
     - *eis_top clock tree and global routing*
   * - top-8
     - eis_top, rebuilt from synthesis on the ``tile-7`` views, from committed files
     - two passes of detailed routing, GDS, hand-off views, a whole sign-off run
     - -64.9 (extracted)
     - -2.99
     - -24.6
     - 0
     - 7,637 routing violations
     - 12,223 (sign-off)
     - *eis_top clock tree and global routing*
   * - tile-8
     - eis_tile, placed again from ``tile-7``'s floorplan with spread slice columns
     - detailed routing cut off in iteration 5 (77 markers) when the machine was shut down
     - +4.3 (global route, repaired)
     - 0
     - 7.9
     - 0
     - 83 routing violations after iteration 4
     - not recorded
     - *eis_tile routed to GDS*
   * - tile-9g
     - eis_tile, ``tile-8``'s clock tree with new layer adjustments
     - global route with repair
     - +5.0
     - 0
     - 8.0
     - 0
     - not routed
     - not recorded
     - *eis_tile routed to GDS*
   * - top-9p3
     - eis_top, ``top-8``'s synthesis with pins placed by script on M4
     - global route with repair
     - -16.1
     - -0.02
     - -42.5
     - 0
     - not routed
     - not recorded
     - *eis_top pin placement*
   * - top-9c
     - eis_top, ``top-8``'s placement with the clock built from the floorplan
     - clock tree, then global route with repair
     - -0.0
     - -0.00
     - -27.0
     - 0
     - not routed
     - not recorded
     - *eis_top clock tree from the floorplan*
   * - top-9a
     - eis_top on the placed tile's abstract, new pins, grid, clock and scan-enable repair
     - clock stage, stopped in its hold repair (the abstract's ``clk`` carries every flop's load)
     - +8.3 (placement)
     - 0
     - -13.5 (placement)
     - not routed
     - not routed
     - 128,765 (design area at placement)
     - *eis_top clock tree from the floorplan*
   * - tile-9k
     - eis_tile, ``signoff-1``'s placement with the gated clock groups balanced
     - clock tree, then global route with repair
     - +5.1
     - 0
     - 8.0
     - 0
     - not routed
     - 8,143 (cells after repair)
     - *eis_tile routed to GDS*
   * - top-9b
     - eis_top on ``tile-9k``'s clock-stage abstract, every committed top change
     - global route with repair
     - -57.0
     - -0.07
     - -30.9
     - 0
     - not routed
     - not recorded
     - *eis_top clock tree from the floorplan*
   * - tile-9q
     - eis_tile, queue cells padded at global placement
     - clock tree; the padding had no effect
     - +9.7 (clock stage)
     - 0
     - 7.2
     - not routed
     - not routed
     - 8,126 (cells at the clock stage)
     - *eis_tile routed to GDS*
   * - tile-9b
     - eis_tile, partial blockage over the queue during global placement
     - global route with repair; not taken into the flow
     - +4.7
     - 0
     - 8.0
     - 0
     - not routed
     - 8,153 (cells after repair)
     - *eis_tile routed to GDS*
   * - signoff-1
     - both levels by ``make signoff`` from an empty ``build/``, commit ``3633134``
     - tile routed to 1 marker; the iteration table failed and make deleted the routed tile; stopped
     - -10.0 (tile, extracted)
     - -0.03
     - 1.5
     - 0
     - 1 routing marker
     - 8,134 (tile)
     - *make signoff from an empty build folder*
   * - top-10a
     - eis_top, ``top-9b``'s placement with the tiles' buffers fed from the trunk's halves
     - clock tree, then global route with repair
     - -3.3
     - -0.00
     - -22.0
     - 0
     - not routed
     - not recorded
     - *eis_top clock tree from the floorplan*
   * - top-10b
     - eis_top by ``make`` on the tile's clock-stage views, every committed top change
     - global route with repair
     - -2.7
     - -0.00
     - -27.1
     - 0
     - not routed
     - not recorded
     - *eis_top clock tree from the floorplan*
   * - signoff-2
     - both levels by ``make signoff`` from an empty ``build/``, commit ``d2e6453``
     - tile routed to 0 markers; the tile's ECO round failed its placement check; stopped
     - -20.9 (tile, extracted)
     - -0.05
     - 2.0
     - 0
     - 0 routing markers
     - 8,143 (tile)
     - *make signoff from an empty build folder*
   * - signoff-2n
     - eis_tile of ``signoff-2`` to its final stage without an ECO round, commit ``e0d8021``
     - ``signoff run``: SIGNOFF FAIL; routing, DRC and LVS clean; setup and clock slew at TT missed
     - -20.9
     - -0.05
     - 2.6
     - 0
     - 0 markers, DRC clean
     - 8,143
     - *make signoff from an empty build folder*
   * - top-10c
     - eis_top, detailed routing of ``top-10b``, commit ``ff6bc35``
     - iteration 0 of detailed routing (36,972 violations); stopped
     - not extracted
     - not extracted
     - not extracted
     - 0
     - not judged
     - not recorded
     - *eis_top clock tree and global routing*
   * - topgr-1
     - eis_top, ``top-10b``'s global route with the tile's layer adjustments
     - global route; stopped with overflow after 51 minutes
     - not reached
     - not reached
     - not reached
     - not removed
     - not routed
     - not recorded
     - *eis_top clock tree and global routing*
   * - clk-1
     - eis_tile clock stage on ``signoff-2``'s placement, ``repair_clock_nets`` at 25 um
     - clock tree; stopped after the tree's report
     - -52.7 (before repair)
     - -2.86
     - -55.9 (before repair)
     - not routed
     - not routed
     - 8,054
     - *eis_tile routed to GDS*
   * - clk-2
     - eis_tile clock stage on ``signoff-2``'s placement, leaves over 40 um split
     - clock stage with repair
     - 9.7
     - 0.00
     - 7.4
     - not routed
     - not routed
     - 8,132
     - *eis_tile routed to GDS*
   * - eco-1
     - eis_tile ECO round on ``signoff-2``'s route, 4 threads
     - ECO routing, iteration 0; stopped
     - +6.1 (estimate after repair)
     - 0.00
     - 8.0 (estimate after repair)
     - 0
     - not judged
     - not recorded
     - *make signoff from an empty build folder*
   * - eco-2
     - eis_tile ECO round on ``signoff-2``'s route, 14 threads, with DRT-1231 retries
     - ECO routing; the third try was stopped in iteration 0 (second try: 2,933 markers after iteration 1, DRT-1231 in iteration 2)
     - +6.1 (estimate after repair)
     - 0.00
     - 8.0 (estimate after repair)
     - 0
     - 2,933 routing markers (second try)
     - not recorded
     - *make signoff from an empty build folder*
   * - eco-3
     - eis_tile ECO round on ``signoff-2``'s route, hold repair off nets of more than 8 pins
     - repair; stopped before its routing (the same 57 hold buffers)
     - +6.1 (estimate after repair)
     - 0.00
     - 8.0 (estimate after repair)
     - 0
     - not routed
     - not recorded
     - *make signoff from an empty build folder*
   * - eco-4
     - eis_tile ECO round on ``signoff-2``'s route, commit ``d2009eb``, 14 threads
     - ECO routing; the second try left 2,637 markers after iteration 1 and stopped on DRT-1231 in iteration 2; the third was stopped
     - +6.1 (estimate after repair)
     - 0.00
     - 8.0 (estimate after repair)
     - 0
     - 2,637 routing markers
     - not recorded
     - *make signoff from an empty build folder*
   * - ndr-1
     - eis_tile, commit ``86aa99c`` with the clock tree's default wire rule, on ``signoff-2``'s placement
     - detailed route, 0 markers after iteration 5 in 16 minutes (``signoff-2``: 3 h 18 min)
     - -12.5 (extracted)
     - -0.02
     - 0.8
     - 0
     - 0 routing markers
     - 8,143
     - *eis_tile routed to GDS*
   * - ndr-1 ECO
     - eis_tile ECO round of commit ``0accf45`` on ``ndr-1``'s route, 14 threads
     - ECO round to its end: 0 markers after iteration 3, 943 s
     - +7.9 (extracted)
     - 0.00
     - 7.8
     - 0
     - 0 routing markers
     - 8,153
     - *make signoff from an empty build folder*
   * - signoff-3
     - both levels, ``make signoff`` from an empty ``build/``, commit ``0accf45``
     - tile final (1 h 1 min from the start), its sign-off failed on two emptied pending rows and the recorded setup figure; top: detailed routing to 123 markers after iteration 6 in 1 h 52 min, ECO round without repair, final at 03:36, views; stopped at 04:42 inside the top's sign-off
     - tile +7.9 (extracted, after the ECO round); top -72.2 (extracted)
     - tile 0.00
     - tile 7.8; top -31.6
     - 0
     - tile 0 markers; top 123 routing markers
     - tile 8,153
     - *make signoff from an empty build folder*
   * - signoff-3t
     - eis_tile, ``signoff run --record`` on ``signoff-3``'s final tile, commit ``525091b``
     - ``SIGNOFF PASS``
     - +7.9
     - 0.00
     - 7.8
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 8,153
     - *make signoff from an empty build folder*
   * - signoff-3u
     - eis_top, ``signoff run -j 10 --record`` on ``signoff-3``'s final top, commit ``f453d77``
     - ``SIGNOFF FAIL``: 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; failed: levels (an emptied pending row)
     - -72.2
     - -4.21
     - -31.6
     - 0
     - 123 routing markers; 11,645 DRC markers on 330 windows; LVS not traced (tile drawn unlike its library)
     - not recorded
     - *make signoff from an empty build folder*
   * - lvs-1
     - eis_top, ``signoff run --only lvs`` on ``signoff-3``'s final top merged by the fixed stream, commit ``c6e1e60``
     - LVS: 6 of 7 items pass, 1 short from the router's rail shorts
     - not run
     - not run
     - not run
     - 0
     - 1 LVS short
     - not recorded
     - *make signoff from an empty build folder*

   * - eco-5
     - eis_top, the ECO round of commit ``66eca09`` on ``signoff-3``'s routed top, 4 threads
     - repair, then the ECO's routing, stopped at 30% of iteration 0
     - -5.2 (repair's estimate)
     - not read
     - +5.0 (repair's estimate)
     - 0
     - not finished (DRT-1231 once)
     - not recorded
     - *eis_top clock tree and global routing*
   * - own-3
     - both, ``make check-clocks``, ``check-views`` and ``flat-timing`` on ``signoff-3``'s layouts, commit ``04cf035``
     - own checks: all three fail
     - -72.2 (flat, SS)
     - -4.44
     - -33.3 (flat, FF)
     - 0
     - not run
     - not recorded
     - *Own checks*
   * - signoff-4
     - eis_tile, ``make signoff`` from an empty ``build/``, commit ``8ecfcfa``
     - ``SIGNOFF PASS``, 27 checks, within the run
     - +7.9
     - 0.00
     - 7.8
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 8,153
     - *make signoff from an empty build folder*
   * - signoff-4
     - eis_top, the same run, ECO fixes of ``99ffde2`` pulled in
     - routed to 11 markers; ECO round stopped by hand; ``SIGNOFF FAIL``: 21 passed; failed: record; open: routing, ir, drc and lvs (no GDS), slack, clocks, electrical
     - -31.0
     - -0.63
     - -14.6
     - 0
     - 11 routing markers (M3, signal to rail)
     - 12,085
     - *make signoff from an empty build folder*
   * - signoff-4d
     - eis_top, ``signoff run --only drc,lvs`` on ``signoff-4``'s final top with the GDS streamed afterwards, commit ``8ecfcfa`` with ``99ffde2``'s ECO fixes
     - LVS: 6 of 7 items pass, 2 shorts; DRC: no marker on 330 of 1,650 windows (failed only on its emptied pending row)
     - not run
     - not run
     - not run
     - 0
     - 2 LVS shorts
     - not recorded
     - *make signoff from an empty build folder*
   * - c21
     - eis_top, probes of ``signoff-4``'s routed top and ECO state for the DRT-1231 stops, one thread, no routing
     - cause found: wires cut on ``SDFHx1`` pins at the routing windows' edges; 14 nets on the routed top
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - *eis_top clock tree and global routing*
   * - clk-3
     - eis_top, the clock stage's estimate against ``signoff-4``'s extracted clock wires, one thread
     - measurement; a calibrated estimate within 2 ps of the extraction
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - *eis_top clock tree from the floorplan*
   * - pdn-1
     - eis_top, floorplan stage with the rails' stacks at 1, 2 and 3 columns, on ``signoff-4``'s netlist
     - power grid built and its vias counted
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - *eis_top clock tree and global routing*
   * - clk-4
     - eis_top, clock stage and global route on ``signoff-4``'s placement with the clock estimate calibrated and the gates hung on timed trees (commit ``51fd94d``), 4 threads
     - global route with repair
     - -10.4
     - -0.03
     - -28.3
     - 0
     - not routed
     - not recorded
     - *eis_top clock tree from the floorplan*
   * - signoff-5
     - eis_tile, ``make signoff`` from an empty ``build/``, the release commit ``3778efd``
     - ``SIGNOFF PASS``, 27 checks, within the run
     - +7.9
     - 0.00
     - 7.8
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 8,153
     - *make signoff from an empty build folder*
   * - signoff-5
     - eis_top, the same run
     - routed to 15 markers, ECO round to 0; ``SIGNOFF FAIL``: 22 passed; failed: routing, lvs, electrical (pending rows only); open: slack, clocks, ir, record
     - -37.9
     - -0.31
     - +0.7
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 12,168
     - *make signoff from an empty build folder*
   * - rebuild-1
     - eis_tile, by the stage targets from an empty ``build/``, the RTL repair's commits
     - ``SIGNOFF PASS``, 28 checks
     - +7.9
     - 0.00
     - 7.8
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 8,153
     - *make signoff from an empty build folder*
   * - rebuild-1
     - eis_top, the same run
     - routed to 0 markers, ECO round to 0; ``SIGNOFF FAIL``: 26 passed; failed: record (pending row only); open: slack (hold), clocks, ir
     - +3.2
     - 0.00
     - -3.4
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 12,211
     - *make signoff from an empty build folder*
   * - rebuild-2
     - eis_top, ECO round again on ``rebuild-1``'s route with 20 ps more hold at the through-bus's first registers
     - ECO round, 0 markers; no sign-off; reverted
     - -14.4
     - -0.03
     - -1.3
     - 0
     - 0 (router)
     - not recorded
     - *make signoff from an empty build folder*
   * - rebuild-3
     - eis_tile, ``rebuild-1``'s tile, signed off again
     - ``SIGNOFF PASS``, 28 checks
     - +7.9
     - 0.00
     - 7.8
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 8,153
     - *make signoff from an empty build folder*
   * - rebuild-3
     - eis_top, ``rebuild-1``'s route with the clock, timing and last ECO rounds after its first
     - routed to 0 markers in each round; ``SIGNOFF OPEN``: 27 passed; open: ir, clocks (port skew)
     - +2.5
     - 0.00
     - 5.0
     - 0
     - 0 (router)
     - 12,244
     - *make signoff from an empty build folder*
   * - rebuild-4
     - eis_tile, ``rebuild-1``'s tile, signed off again
     - ``SIGNOFF PASS``, 28 checks
     - +7.9
     - 0.00
     - 1.1
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 8,153
     - *make signoff from an empty build folder*
   * - rebuild-4
     - eis_top, ``rebuild-1``'s route with the clock round of ``18f1f23`` and the timing and last ECO rounds after its first
     - routed to 0 markers in each round; ``SIGNOFF FAIL``: 26 passed; failed: electrical (slew at SS on 7 pins), clocks (pending row only); open: ir
     - +4.7
     - 0.00
     - 5.0
     - 0
     - 0 (sign-off: routing, DRC and LVS pass)
     - 12,236
     - *make signoff from an empty build folder*
