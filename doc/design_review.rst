Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below shows the failing case,
how serious it is, what changed in the plan, and the bench run or flow run
that must show the fix. Bench runs are named by their ``+test`` argument.
Findings R13 to R16 came from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A source sample at x = 5000 on a plane centred at 2656 lies 2344
       samples from the centre, but a 16-bit product with 5 fraction bits
       reaches only 1024, so most of a 5.3K row clamps.
     - serious
     - The two source-position products round at 5 fraction bits into 19
       bits signed. Centres are 18-bit unsigned, and the sum saturates to
       the 18-bit position.
     - bench ``fullwidth``
   * - R2
     - The kit's 256x64 SRAM model ORs a write into the old word, so a set
       refilled with a second line reads a mix of both.
     - serious
     - Both SRAMs have the project's own simulation model behind the
       wrappers, and the sign-off configuration names it with the kit's LEF
       and Liberty.
     - bench ``conflict``
   * - R3
     - A port four columns east still receives the beats already in flight
       on a registered fill bus after it fills up, and an RREADY decoded
       from RID leaves 141 ps from pin to pin.
     - serious
     - An 8-beat R FIFO at the west with a registered RREADY, per-port fill
       credits, a 2-beat buffer per port and a pipelined credit return.
     - bench ``farfill`` with the port-buffer assertion; placed timing of
       ``axi_rready``
   * - R4
     - A 40-entry position queue gives 160 cycles of lookahead against a
       refill path of 216 to 244 cycles, and the engine falls to about 1.2
       to 1.5 Gsample/s.
     - serious
     - 64 entries and a 200-cycle NoC read latency bound in the integration
       notes.
     - bench ``workload`` (``FIGURE samples_per_cycle`` at least 1.272)
   * - R5
     - 5312 columns are 41.5 blocks and 2988 rows are 373.5 strips, so
       whole segments and strips write past the plane, and a chroma plane's
       last line reads rows that do not exist.
     - serious
     - Per-tile segment start and length, masking by plane width and
       height, and refills that repeat the last row.
     - bench ``basic`` (odd width and height, every sample written once)
   * - R6
     - A toggle handshake loses or repeats an APB access when one side is
       reset alone.
     - serious
     - A four-phase handshake, an acknowledge synchronizer that resets
       high, held data without reset, and PSLVERR from a synchronized copy
       of the core's reset state.
     - bench ``apb_reset``
   * - R7
     - A core reset with AXI transactions owed drops ARVALID before its
       handshake and leaves a W owed to an accepted AW.
     - serious
     - ``rst_n`` is also the NoC port's reset. An abort stops issuing,
       sends every owed W and takes every owed response before idle.
     - bench ``abort``
   * - R8
     - A closed clock gate keeps a synchronous reset out of a tag bank, so
       the next job hits lines of the old plane.
     - serious
     - A gated bank that is reset takes its enable OR its reset as the
       gate's enable.
     - bench ``reset_midjob``
   * - R9
     - ``scan_out`` is driven in ``func`` but had a budget only in
       ``shift``.
     - minor
     - The ``func`` default port budget covers the scan ports.
     - ``signoff run --early`` at both levels
   * - R10
     - The west end of the spine has 2.6 um for about 3,650 um2 of
       interface logic and a 16.72 x 21.6 um SRAM.
     - serious
     - A west column about 30 um wide at full height, which makes the top
       about 400 x 260 um.
     - top placement and its utilization by region
   * - R11
     - The SRAMs obstruct M1 to M4, so over the SRAM row only M6 runs
       east-west, about 650 tracks, which the through-bus and fill bus
       would fill to 82%.
     - minor
     - The through-bus alone takes M6 over the SRAMs. The other buses stay
       in the logic strips.
     - top global-route congestion map
   * - R12
     - A mirrored (MX) south tile keeps its x, so its cache-port pins land
       41 um from its bank pair.
     - minor
     - The south tiles are turned R180.
     - top placement and cache read path timing
   * - R13
     - The NoC holds AWREADY low for 1,000 cycles while reads are served.
       Eight tiles retire 2,000 samples, 125 beats, and the write combiner
       has neither room for them nor a way to refuse them.
     - serious
     - Each tile holds two output-beat credits and starts a beat only with
       one. The combiner returns a credit when the beat's W transfer is
       done.
     - bench ``awstall``
   * - R14
     - An abort while a refill request waits in the round robin reports
       idle with the sample still queued in the tile. The next job's queue
       head waits forever for a line that is never read.
     - serious
     - After the AXI drain and before idle, the engine clears every tile's
       pipeline, queue, tags, requests and partly packed beats, and the
       fill engine drops its queued requests.
     - bench ``abort`` (a new job after the abort, bit-exact)
   * - R15
     - The ISP sends a word in the first cycle after ``rst_n`` rises while
       the through-bus valid register is still held in reset, and the word
       is lost.
     - serious
     - The through-bus has no reset, valid included, and keeps passing
       words while ``rst_n`` is low.
     - every bench run checks ``enc_*`` against ``isp_*`` two cycles
       earlier, ``reset_midjob`` across a reset
   * - R16
     - Neighbouring gyro entries at 179 and 181 degrees of yaw stored with
       w >= 0 interpolate to a near-zero quaternion, whose direction is the
       identity.
     - serious
     - When the neighbours' dot product is negative, the second quaternion
       is negated before interpolation, in the specification, the model and
       the attitude unit.
     - bench ``yaw180``; the model's own test shows the case fails without
       the rule

Closure findings
----------------

The routed layouts of ``tile-7`` and ``top-8``, their records, pictures and
worst paths were read once more for what kept both levels from signing off.
Each finding names what was seen and its cause as far as the records show
it. The state says whether it is fixed, and by which run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - seen
     - severity
     - fix and state
     - covered by
   * - C1
     - Detailed routing at both levels stopped after iteration 1, inside
       the router's three full rip-up passes (iterations 0 to 2). The
       repair iterations that follow, which work only around the markers
       left, never ran.
     - serious
     - The tile routes through iteration 6 and writes a table of markers,
       classes and time by iteration. In ``signoff-1`` the markers fell from
       15,639 to 1 in 3 hours 37 minutes, and in ``signoff-2`` from 16,189
       to 0 in 3 hours 18 minutes, but each of iterations 0 to 3 cost 30 to
       57 minutes whatever was left (C18). Fixed at the tile. The top now
       routes through iteration 6 too: in ``signoff-3`` its markers fell
       28,779, 5,839, 4,580, 486, 159, 137 and 123 in 1 hour 52 minutes;
       114 of the 123 left are on the clock trunk's double-width nets
       (C23). With the trunk at the default width (``signoff-4``) the
       markers fell 28,763, 6,200, 4,961, 349, 42, 15 and 11 in 1 hour 42
       minutes at 10 threads and 22.7 GB; the 11 left are 6 M3 spacings and
       5 M3 shorts between signals and the rails (C22). Open at the top on
       those 11.
     - runs ``tile-8``, ``signoff-1`` and ``signoff-2`` (tile),
       ``signoff-3`` (both), ``signoff-4`` (top)
   * - C2
     - The tile's north band reached 79 to 98% cell density in 5 um bins.
       Equal stage bands put the coordinate pipeline's widest stages there
       at up to 40% fixed slice flops, and the global placer, which counts
       fixed cells at its target density, packed logic around them.
     - serious
     - Each slice column's flops are spread evenly over the unit's rows in
       stage order. The fullest bin after placement falls from 90.3% to
       78.4%. Fixed.
     - run ``tile-8``, ``flow/checks/bin_density.tcl``
   * - C3
     - The top's west-edge pins stood in a few short clusters, and 43 M6
       port pins lay on the M6 power straps.
     - serious
     - Every pin is placed by script on a computed M4 track, in bit order
       through its band. No pin touches a strap. Fixed at global route;
       not yet routed in detail.
     - runs ``top-9p3`` (to global route), ``top-9a`` (floorplan)
   * - C4
     - The top's tree is a generic tree corrected afterwards. Its root sits
       205 ps after the ``clk`` port, and the far-leaf buffer
       ``clock_far_3`` launches ``out_tag`` 77.7 ps late (setup -64.9 ps).
     - serious
     - The clock is built from the floorplan: a trunk along the centre
       line to one tap per tile column, a tree per stretch of spine. At the
       clock stage skew falls from 167.6 to 121.9 ps at SS and the
       ``out_tag`` launch comes 13 ps early. Open, since 121.9 ps misses
       44 ps. On ``signoff-4``'s extracted top (probe ``clk-3``) the setup
       miss at ``u_axi.axi_wdata[87]`` lies in the data wires, 72.4 ps
       slower than estimated, while the routed clock helps the path by
       7.6 ps. The 328 pins of the port skew miss are the sinks of
       ``u_axi.u_w_gate.gated_clk``, whose registers the clock stage left
       about 100 ps past its 570.1 ps target, 67 to 68 ps after the other
       ``u_axi`` registers. The clock stage now times the tree before
       hanging each stretch's gates and estimates the clock wires as
       extracted (commit ``51fd94d``). At the clock stage on ``signoff-4``'s
       placement the registers' spread falls from 140.8 to 107.0 ps and
       ``u_w_gate``'s group stands 15.5 ps early; global route then misses
       setup by 10.4 ps from ``out_tag`` to that group, and 284 gate groups
       stand more than 10 ps late (trial ``clk-4``). After routing, the
       clock round of the ECO rounds brings flop groups further than 40 ps
       from the flops' mean at SS to within 30 ps, with delay cells in
       front of an early group's highest node or by removing the delay
       cells of a chain that drives one late flop. In ``rebuild-4`` it
       delayed ``g_column[3].u_west.g_lane[7]``'s gate and bypassed one of
       ``u_reset.west_rst_n``'s delay cells, and port skew passes at 32.4,
       33.9 and 34.9 ps at SS, TT and FF. Skew at the flops is 87.5 ps at
       SS against 44 ps. Open on skew.
     - run ``top-9c`` (clock stage and global route), probe ``clk-3``,
       trial ``clk-4``, run ``rebuild-4``
   * - C5
     - The top's IR drop reads 3.72% and 3.37% against its 2% share, and
       the supply model stopped 44 um short of the east edge.
     - serious
     - The supply model is stated in the integration notes and centred on
       the die. The grid now has 0.312 um M5 straps and 2.0 um M8 and M9
       straps every 10.8 um, which halve the worst drop in a like-for-like
       analysis at placement. On the routed top of ``signoff-3`` the
       sign-off reads VDD within its share and VSS at 2.14% against 2%, at
       the gyro table's SRAM in the north-west corner. Open.
     - ``signoff run --only ir`` on ``top-8``; run ``top-9a``;
       ``signoff-3u``
   * - C6
     - No timing ECO had run at either level.
     - moderate
     - The tile's ECO round (slew with a 10% margin, setup, hold) is the
       default. Its first runs, in ``signoff-2``, found two faults, both fixed at both
       levels: a resized cell stayed locked and overlapped its neighbour,
       and extracting the routed database before the change dropped the
       router's patches. The round now reroutes only the nets of new,
       moved or widened cells and of the cells on their new nets, keeps new
       cells one site from the rest, and routes again after DRT-1231 (C21).
       Its repair takes the tile's setup from -20.9 to +6.1 ps and hold to
       +8.0 ps on the estimate (``eco-1``, ``eco-2``). On the route
       without the clock tree's double-spacing rule (C18) the round ran to
       its end for the first time: 3 resized cells and 94 hold buffers,
       0 routing markers after 6 minutes of routing, and WNS +7.9 ps and
       hold +7.8 ps on the extracted wires (``ndr-1``). Fixed at the tile,
       whose sign-off passes (``signoff-3t``, ``signoff-4``). The top's
       round now repairs slew, setup and hold on routes of up to 1,000
       markers. In ``signoff-4`` its repair took the extracted route's
       setup from -31.0 to +1.8 ps and hold at FF from -14.6 to +5.0 ps on
       its own estimate, with 117 slew buffers, 27 resized cells and 783
       hold buffers, but its routing did not end (C21), so the top was
       finished without the repair. In ``signoff-5`` the round ran to its
       end: 127 slew buffers, 19 resized cells and 1,017 hold buffers, 0
       markers after 82 minutes, and on the extracted wires setup went
       from -37.3 to -18.9 ps (9 endpoints left in ``u_axi``, ``u_thru``,
       ``u_combiner`` and ``u_control``) and hold at FF from -21.0 to
       -8.0 ps. The repair times the new buffers' nets without wires, so
       its own estimate (+2.4 ps, +5.0 ps) reads better than the
       extraction. It now repairs setup with 20 ps in hand (commit
       ``01ef339``), and in ``rebuild-1`` took the extracted route from
       -62.3 to +3.2 ps, which the sign-off reads as setup met at every
       corner. Two hold endpoints stay 3.4 ps short at FF in the sign-off,
       ``isp_data`` inputs into the through-bus's first registers, which the
       round had repaired with 5 ps in hand. 20 ps more at those
       registers (trial ``rebuild-2``) left hold at -1.3 ps but took their
       input setup to -10.9 ps, and was reverted. Rounds after the first
       now repair on the extraction of the round before, holding 10 ps of
       setup while they repair hold: in ``rebuild-4`` the timing round
       left hold at -12.8 ps after 300 hold buffers, and the last round
       took it to +5.0 ps on its extraction, with setup at +7.2 ps. The
       sign-off of ``rebuild-4`` reads setup and hold met at every corner
       in ``func`` and ``shift`` (+4.7 ps, +5.0 ps). Fixed at the top. The
       hold buffers come after the rounds' slew repair, and in
       ``rebuild-4`` a chain of them left 7 pins at 353.2 ps of slew at SS
       against 320 ps; open.
     - runs ``signoff-2``, ``eco-1``, ``eco-2``, ``ndr-1``, ``eco-5``,
       ``signoff-4``, ``signoff-5``, ``rebuild-1``, ``rebuild-2``,
       ``rebuild-3``, ``rebuild-4``
   * - C7
     - 181 top pins miss the slew limit, led by the SE pins of clock gates
       outside the scan-enable tree, and 26 tile pins by up to 28 ps.
     - moderate
     - The tile's ECO repairs slew with a 10% margin. The top's global
       route repairs the scan enable's nets with the same margin. The tile
       passes the sign-off's electrical rules (``signoff-3t``); the top
       reads 95 pins over at SS, worst 0.408 ns, and its ECO round made no
       repair, since its route had markers left (``signoff-3u``). Fixed at
       the tile; open at the top.
     - runs ``signoff-3t``, ``signoff-3u``
   * - C8
     - The exit lockup latch ``scan_lockup_out_3`` sees 206 ps of clock
       slew on the long wire from its tile's last clock repeater.
     - moderate
     - Each exit lockup latch is clocked from a buffer beside it on its
       tile's branch. The latches see 14.9 to 15.1 ps at the clock stage.
       Fixed at the clock stage; not yet routed.
     - run ``top-9c``
   * - C9
     - ``make signoff`` has never run end to end, and as built it takes
       about 8 hours.
     - serious
     - ``make signoff`` runs the RTL simulations beside the tile's flow and
       the tile's sign-off beside the top's build, and writes a summary.
       Its first run from an empty ``build/`` routed the tile in 3 hours 37
       minutes, then lost the routed tile when the own iteration table failed
       inside the routing recipe (since fixed). The top now builds from its
       floorplan to its global route on the tile's clock-stage views while
       the tile routes, and is repaired and timed on the routed tile's
       views from its ECO round on. The two detailed routings still run one
       after the other, since each needs 21 to 23 GB of the machine's 47
       GB, and the tile's alone took 6.1 hours of processor time in its
       iteration 0 in run ``signoff-2``. The top's iteration 0 took 13.9
       hours (``top-10c``), 2.3 times the tile's, on 1.08 million um of
       global route against the tile's 0.35 million: at the tile's rate of
       34.8 hours over seven iterations, the top's routing alone would take
       some 80 to 110 hours of processor time, five to seven hours on the
       machine's 15 cores. As the floorplan stands, with the top's wiring
       confined below M7 to the 54,843 um2 outside the tiles, the whole run
       cannot fit six hours unless routing gets cheaper at both levels
       (C18). Without the clock tree's double-spacing rule the tile's
       routing takes 16 minutes and 10.5 GB (``ndr-1``), so the two
       routings no longer need the whole machine's memory each. Run
       ``signoff-4`` is the first to reach its summary, after 6 hours 16
       minutes: the top's ECO round took 70 minutes and was stopped, and
       the four flat timing sessions 55 minutes one after another (now
       side by side, commit ``c890baf``).
       Open until a whole run has ended within six hours without help.
       Run ``signoff-5`` ended in 6 hours 5 minutes without help, 82
       minutes of them in the top's ECO round, which ran to its end. On
       the present machine the same stage targets (run ``rebuild-1``) took
       2 hours 56 minutes to the top's views and 3 hours 43 minutes to the
       end of the top's sign-off, with the top's route at 54 minutes and
       its ECO round at 44. Open until ``make signoff`` itself ends within
       six hours.
     - runs ``signoff-1``, ``signoff-2``, ``top-10c``, ``ndr-1``,
       ``signoff-4``, ``rebuild-1``
   * - C10
     - CI took 49 to 61 minutes, its steps one after another.
     - minor
     - The independent steps run side by side. A clean clone passes in
       19.6 minutes. Fixed.
     - runs ``ci-1`` and ``ci-2``, *CI on a clean clone*
   * - C11
     - The own clock check counted the 16 lockup latches, which gave the
       early end of a 369.5 ps spread.
     - moderate
     - The specification names the sinks of each target, and the check
       measures the flops alone and lists what it leaves out. Skew on
       ``top-8`` reads 162.7 ps at SS. Fixed.
     - ``make check-clocks`` on ``top-8`` and ``tile-7``

Further findings
----------------

These came from the closure runs and from reading the floorplan and clock
scripts against the records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - seen
     - severity
     - fix and state
     - covered by
   * - C12
     - With the slice columns spread (C2), the tile's clock skew at the
       clock stage rose from 39.6 to 51.1 ps at SS. The tree builder takes
       each clock gate as one sink, and the gated groups arrived from 277
       to 327 ps, the matrix store's load gates last.
     - moderate
     - Late gates are hung on an earlier net of the tree and early groups
       get delay cells. Skew at the clock stage falls to 39.8 ps at SS and
       26.8 ps at FF, but on the routed and extracted wires of
       ``signoff-2`` it is 60.3 ps at SS (mean 278.9 ps) and 44.2 ps at FF,
       and the worst setup path (-20.9 ps) launches from a flop behind the
       ungated tree's two delay buffers. The balance, set on estimated
       wires, does not hold once routed. In ``signoff-3``, with the tree's
       wires at default spacing, the final tile reads 51.5 ps of skew and
       306.5 ps of mean insertion at SS against 44 and 300 ps (own clock
       check; the clock stage's estimate was already 303.0 ps), and meets
       both at TT and FF. Open.
     - runs ``tile-9k``, ``signoff-2``, ``signoff-3``
   * - C13
     - The placed tile's abstract gives ``clk`` the input load of all
       11,306 flops, since the tile has no tree yet, and the top's tile
       buffers reach the pins 2.8 ns after the port.
     - serious
     - The top's clock stage cannot start before the tile's clock stage.
       ``make tile-clock-views`` writes the views of the tile's clock stage
       with its tree propagated, and the top builds on them through its
       global and detailed routes. The target's views equal those of runs ``top-9b``
       and ``top-10a``. Fixed in the flow; the top's ECO round on the
       routed tile's views has not yet run.
     - runs ``top-9a``, ``top-9b``, ``top-10a``
   * - C14
     - The top's clock stage aims the tiles with the latest arrivals and
       the tile view's ``max_clock_tree_path`` (248.3 ps), while the own
       clock check uses midpoints and the insertion from the tile's tree
       root (229.6 ps). The two read the top's mean as 539.5 and 501.1 ps
       on the same database.
     - moderate
     - Open. One reference should serve both.
     - run ``top-9c``
   * - C15
     - The tile's 300 ps insertion target and the top's 500 ps do not fit
       the trunk as built. The tile pins are reached at about 285 ps, so a
       tile of 300 ps puts its registers near 585 ps.
     - moderate
     - Each tile's buffer is fed from the trunk's half ahead of its
       column's tap, which saves the tap's stage of about 35 ps. At the
       clock stage the tiles' registers stand -3.9 to -2.4 ps from the
       top's mean at SS and +6.0 to +7.4 ps at TT, within 10 ps, and
       +12.8 to +14.2 ps at FF, since the top's delay cells shrink more
       from SS to FF than the tile's tree. Fixed at SS and TT on estimated
       wires; open at FF. Routed and extracted (``signoff-3``, own clock
       check of run ``own-3``), the tiles' registers stand +7.8 to +52.5 ps
       from the top's flops at SS, +18.9 to +55.8 ps at TT and +27.1 to
       +59.2 ps at FF, with ``u_tile_3`` about 30 ps behind the other seven
       at every corner, and the worst hold miss at FF of flat timing
       (-33.3 ps) crosses the boundary. In ``rebuild-1`` the clock stage
       puts the tiles' registers at 560.4 to 562.8 ps against the top's
       mean of 559.8 ps at SS, and at 387.4 to 389.7 ps against 354.9 ps
       at FF. Routed and extracted they stand +2.4 to +16.9 ps from the
       top's flops at SS, +14.1 to +29.0 ps at TT and +22.2 to +37.6 ps at
       FF. The spread between the corners, about 21 ps, is wider than the
       20 ps window, so no aim at one corner meets all three: the top's
       path to its flops holds the delay cells of its gate groups, which
       shrink more from SS to FF than the trunk's wires to the tiles and
       the tile's own tree. Meeting it needs the tiles' branches and the
       top's groups built from the same kind of delay. The hold repairs
       keep 15 ps more at the tiles' clock pins (C26). The branch from
       each tile's tap to its clk pin ends on a clock pin, so the global
       router takes it for a leaf net and routes it on M2 and M3 rather
       than on the clock layers, and its delay follows the route: 72 to
       90 ps at SS for eight branches of one shape in ``rebuild-1``, with
       ``u_tile_4`` 14 ps after the others. The clock round after the
       first ECO round now buffers the clock of each tile more than 10 ps
       late at SS beside its clk pin, which puts the branch on the clock
       layers. In ``rebuild-3`` it took ``u_tile_0``, ``u_tile_1`` and
       ``u_tile_4`` from +10.0, +10.1 and +17.2 ps to +4.4, +1.7 and
       +1.0 ps at SS on the round's extraction. The own clock check
       on ``rebuild-4`` puts all eight within 10 ps at SS (+0.2 to +6.2 ps),
       and at +4.1 to +18.1 ps at TT and +7.6 to +26.6 ps at FF. Fixed at
       SS; open at TT and FF.
     - runs ``top-9b``, ``top-10a``, ``own-3``, ``rebuild-1``,
       ``rebuild-3``, ``rebuild-4``
   * - C16
     - The through-bus stages are fenced in exclusive regions 12 um wide,
       which keep the stages' gated clock trees and repair buffers out.
     - minor
     - Open, not checked on a layout.
     - not run
   * - C17
     - ``irq`` is timed on ``clk`` but its pin sits in the APB band among
       the ``pclk`` ports, about 50 um north of the spine.
     - minor
     - Open.
     - floorplan of run ``top-9a``
   * - C18
     - The tile's routing markers gather where the position queue sits:
       after iteration 1 of ``signoff-1``, 1,100 of 2,728 lie within
       x = 30 to 60 um and y = 10 to 40 um. The area holds 64% of cells
       after placement and 75% after the clock tree and repair, whose 64
       gated branches of the queue add about 260 clock buffers there.
       Iterations 0 to 3 cost 34 to 57 minutes each at 14 threads, and
       iterations 0 and 1 took 7.3 and 11.6 hours of processor time, so
       on average 11 to 12 of the 14 threads were busy, and the cost is
       spread over the whole tile, not a tail of a few dense regions. The
       router's progress lines show each tenth of iteration 0 taking 1 to
       9 minutes, later ones longer; which regions they cover is not
       logged.
     - serious
     - Open. Per-instance padding of the queue's cells did not reach the
       global placer (the placement came out identical). A partial
       placement blockage of 50% over the area moved the queue east rather
       than spreading it, and was not taken into the flow. At the top,
       iteration 0 of ``top-10c`` left 36,972 violations after 89 minutes
       and 13.9 hours of processor time, 89% of them on M2 to M4, with the
       spine's cells at most 75.6% dense: the tile's abstract blocks M1 to
       M6, so the top's own wiring below M7 has only the spine, the west
       column and the channels, and its global route derates every layer by
       only 0.15. The tile's derating (0.6, 0.5 and 0.3 on M2 to M4) left
       the top's global route with overflow it did not remove
       (``topgr-1``), so the top's demand on M2 and M3 has to fall at its
       cause. The cost came from the clock tree's wire rule: the tree
       builder gave 487 of the tile's clock nets double spacing on M1 to
       M7 by default. Without it the tile routes to 0 markers in 16
       minutes and 3.1 hours of processor time at a peak of 10.5 GB,
       against 3 hours 18 minutes, 34.8 hours and 21.0 GB (``ndr-1``).
       Fixed at the tile. The top's tree, which gave 1,320 nets the rule,
       leaves it out too; not yet routed in detail.
     - runs ``signoff-1``, ``tile-9q``, ``tile-9b``, ``top-10c``,
       ``topgr-1``, ``ndr-1``
   * - C19
     - Synthesis merged the top's four column reset registers into one flop,
       which drove all eight tiles' ``rst_n`` across the die. The path into
       ``u_tile_3`` missed setup by 16.1 ps in ``top-9p3`` and 57.0 ps in
       ``top-9b``.
     - moderate
     - The top's synthesis keeps the reset pipeline's registers apart, one
       for each column. The netlist holds four, and the early sign-off
       passes on it. In ``top-10b``, built with it, the reset path is no
       longer among the misses at global route. Fixed; not yet routed.
     - top synthesis, ``signoff run --early``, run ``top-10b``
   * - C20
     - The tile's sign-off reads clock slew of 87.9 ps at TT against 60 ps on
       10 register clock pins. The leaf net of ``u_fetch``'s ``hc`` clock
       gate drives 9 flops from x = 24.5 to 78.2 um, 54 um of wire, from one
       buffer at x = 43.6 um.
     - moderate
     - Open. The tile's clock stage now splits every leaf wider than 40 um
       (half perimeter) between its buffer and a copy of that buffer fed from
       the same net, so that no sink is a stage deeper. At the clock stage on
       ``signoff-2``'s placement the widest leaf fell from 67.8 to 39.8 um
       with insertion delay and skew unchanged (``clk-2``); a wire-length
       repair of the clock nets at 25 um instead added 69 ps of insertion
       delay and was dropped (``clk-1``). With the split, the final tile of
       ``signoff-3`` passes the sign-off's clock checks, slew at TT
       included. Fixed.
     - runs ``signoff-2n``, ``clk-1``, ``clk-2``, ``signoff-3``
   * - C21
     - The tile's ECO round stopped on DRT-1231 (``u_queue.g_entry[13]
       .pos_y_q[5]/D`` without an access point) in its first routing
       iteration, after removing the wires of 1,557 nets on 697 changed and
       neighbouring cells within 0.5 um.
     - serious
     - Open. The same stop on the same pin came with only the 126 nets of
       the 60 changed cells rerouted and new cells kept one site from the
       rest (``eco-1``); the flop has no changed cell in its row, and its
       D net, ``enq_pos_y[5]``, is not among those rerouted. In
       this router's source the stop comes when none of a pin's access
       points lies inside the routing box of the worker that routes its
       net. Routing again after removing the named flop's wires passed it,
       and iteration 2 then stopped on another pin (``eco-2``). The round
       now routes again up to three times. After the retry, iterations 0
       and 1 leave 2,936 and 2,637 markers, 2,021 of them M1 and M2
       spacings between the rails and clock nets that the change did not
       touch, and iteration 2 stops on the second pin again (``eco-4``, the
       committed round). On the route without the clock tree's
       double-spacing rule (C18) the same round routed to 0 markers on its
       first try with no DRT-1231 and no rail-to-clock marker (``ndr-1``),
       so those markers came from the rule. Whether DRT-1231 had the same
       cause is not proven, since that round's change differs. Settled for
       the tile's round as it stands. At the top the round stops the same
       way. In ``eco-5`` (on ``signoff-3``'s route) its first attempt
       stopped at 10% of iteration 0 on a flop's SE pin. In ``signoff-4``
       (911 changed cells, 1,741 nets) four attempts stopped on four
       different pins of scan flops, three within iteration 0 and one at
       the start of iteration 1. The markers counted at 10% of iteration 0
       doubled from attempt to attempt (1,168, 2,336 and 4,870, and 8,201
       after the fourth attempt's iteration 0), as if each stopped attempt
       left its partial routes behind. The fifth attempt was stopped by
       hand 70 minutes into the round, and the top went on without
       repair. The cause is in the routed database (trial ``c21``): the
       routing stage's router cuts a wire where it crosses the edge of one
       of its 7 x 7 gcell windows, and on the 1 um M2 bars of ``SDFHx1``
       pins the cut can fall on the pin itself. The cut end is saved like a
       pin connection, and the ECO's router then registers the pin in a
       window that holds none of its access points. All four stops of
       ``signoff-4`` lay on such cuts. The top's round now removes the
       wires cut on a standard cell's pin before routing its change
       (commit ``3778efd``). In ``signoff-5`` it removed 8, and the
       round's routing ran without a stop to 0 markers. Fixed at the top.
       The tile's round does not remove them yet; its 7 cuts lie on lines
       that only its iteration 2 uses as window edges, where its few
       markers open no window.
     - runs ``signoff-2``, ``eco-1``, ``eco-2``, ``eco-3``, ``eco-4``,
       ``ndr-1``, ``eco-5``, ``signoff-4``, ``c21``, ``signoff-5``
   * - C22
     - After iteration 1 of the top's detailed routing in ``signoff-3``,
       1,956 of the 5,839 markers are M3 shorts between a signal and
       ``VDD`` or ``VSS``. The top's M5 straps are 0.312 um wide every
       2.7 um (VDD and VSS in turn), against the tile's 0.12 um pairs
       every 5.4 um, and each crossing with an M2 rail stacks a via of 8
       cuts on V2, 6 on V3 and 5 on V4 (24,828 stacks): every strap takes
       the 8 vertical M3 tracks below it along its whole length, and its
       M3 and M4 pads every 0.54 um stand across the horizontal M4 tracks
       of the rail rows.
     - serious
     - Open. The straps were widened for the top's IR drop (C5) and have
       not been judged for routing. Where the markers lie against the
       pads, and whether the top's M2 to M4 demand falls with narrower M5
       straps and the drop carried on M6 to M9, is to be judged at global
       route and iteration 0. In ``signoff-4`` the router cleared all but
       11 of them by iteration 6: 6 M3 spacings and 5 M3 shorts between a
       signal and a rail, which the sign-off's LVS reads as 2 shorts (run
       ``signoff-4d``). The rails' stacks now stop at two cuts a layer
       (commit ``90b92af``, trial ``pdn-1``), so that each M3 pad is 0.054
       to 0.076 um wide and takes 2 or 3 tracks instead of 8. One cut
       would leave an M3 pad of 0.000612 um2 against the layer's minimum
       area of 0.000666 um2. In ``signoff-5``, still with the full-width
       stacks, the route ended with 15 markers (8 M3 shorts), which only
       the ECO round's routing cleared. With the two-cut stacks the top's
       route in ``rebuild-1`` ends at 0 markers after iteration 6 in 54
       minutes at 10 threads (iteration 1: 427 M3 shorts against 2,175),
       and the sign-off passes routing, DRC and LVS. Fixed.
     - runs ``signoff-3`` (routing iteration 1, read from the router's
       report and the global-routed database), ``signoff-4``, ``rebuild-1``
   * - C23
     - The top's detailed routing in ``signoff-3`` ends after iteration 6
       with 123 markers. 114 of them are ``Rect Only`` shapes on M4, M5, M6
       and M2, all on 13 of the 19 nets (``clk``, ``clock_root_net`` to the
       tiles' ``clock_tap`` nets) that carry the trunk's own rule of double
       width and double spacing (``clock_trunk``); those on M4 and M5 went only
       from 114 after iteration 4 to 108 after iteration 6.
     - serious
     - Open. The shapes that a double-width wire makes with its vias and
       pins are not rectangles, which the rule on those layers forbids.
       The kit's width table allows on M4 and M5 only 1, 5, 9 and further
       steps of 4 times the minimum width, so a double width cannot be drawn
       there, and the sign-off's DRC deck flagged 6 M5 and 2 M7 widths on the
       trunk's path (run ``signoff-3u``). The trunk's rule is now double
       spacing at the default width (commit ``8ecfcfa``). In ``signoff-4``
       the top's routing ended after iteration 6 with 11 markers, none of
       them on a trunk net, against 123, in 1 hour 42 minutes against 1
       hour 52 minutes. At the clock stage the estimate gives the trunk's
       wires the default resistance, and the tiles' ``clk`` pins moved from
       278.8 to 349.0 ps and the top's mean insertion from 545.7 to 602.3
       ps at SS. On the extracted wires of the final top the insertion
       fell instead: the tiles' ``clk`` pins stand at 285.1 to 302.2 ps
       against 305.8 to 354.2 ps, and the top's mean at 556.7 ps against
       565.7 ps at SS. Fixed. The estimate's error is now read in full
       (probe ``clk-3``): it scales resistance by a rule's width and
       ignores its spacing, applies the clock layer's figures only to nets
       that drive no register, SRAM or tile, and cannot know that the
       router puts three quarters of the trunk on M6. Estimating the
       trunk's nets at 15.1 ohm and 0.133 fF per um and the other clock
       nets at 19.3 ohm and 0.186 fF per um reproduces the extraction
       within 2 ps at the tiles' pins and the registers' mean. Not yet in
       the flow.
     - run ``signoff-3`` (the router's last report), probe ``clk-3``
   * - C24
     - The sign-off of ``signoff-3``'s top found the tile in the GDS not
       drawn as in its library, and traced no connection. The GDS merge
       had given the tile's 9,177 uses of ``VIA_VIA45_1_2_58_58`` the top's
       via of the same name, whose M4 pad is 0.116 x 0.096 um against the
       tile's 0.104 x 0.024 um.
     - serious
     - The merge renames a block's own cells with the block's name. On the
       same final top the tile cell then equals the tile's GDS on every
       layer (KLayout XOR), and the sign-off's LVS traces the layout and
       finds 1 short, from the router's two rail shorts. Fixed; the flow's
       own final stage has not yet run with it.
     - runs ``signoff-3u``, ``lvs-1``
   * - C25
     - The sign-off's DRC deck judged 11,645 markers on the top of
       ``signoff-3`` (330 of 1,650 windows drawn) against ``top-8``'s 817:
       7,866 M4 widths that are an even multiple of the minimum width,
       3,162 M4 vertical spacings, 587 M4 bends and a few on M5 and M7.
     - serious
     - Cause read from the deck's marker list: 7,817 of the 7,866 M4
       widths, all 3,162 M4 spacings and 567 of the 587 M4 bends lie in
       the two tile rows (y up to 119.88 um or from 207.9 um), where the top
       draws no M4 of its own, and each of those width markers is a 0.096 um
       edge, the height of the top's ``VIA_VIA45_1_2_58_58`` pad that the
       GDS merge gave the tile (C24); the tile's own sign-off passes DRC. The
       other 49 M4 widths are 0.048 um edges in the spine, twice M4's
       minimum width, and the 6 M5 and 2 M7 widths lie on the trunk's path
       at the ``clk`` pin and along the centre line (C23). Both causes are fixed in the flow
       (commits ``c6e1e60`` and ``8ecfcfa``). On the top of ``signoff-4``,
       built with both, the deck judges no marker on the 330 of 1,650
       windows that it drew (run ``signoff-4d``). Fixed.
     - runs ``signoff-3u`` (the deck's marker list), ``signoff-4d``
   * - C26
     - Flat timing of ``signoff-5`` missed hold by 12.6 ps at FF on a path
       across the tile boundary, while the top's sign-off, which times each
       tile by its Liberty view, read +0.7 ps.
     - serious
     - ``write_timing_model`` writes the tile's views without the tile's
       5% derates: the fast view is the same byte for byte with and
       without them (probe on ``rebuild-1``'s clock-stage tile). A path into
       a tile therefore reads the tile's own tree (about 170 ps at FF) and
       input paths at their nominal delay in the views, and about 9 ps
       later in flat timing. The top's hold repairs at the clock stage,
       global route and ECO round now see 25 ps of hold uncertainty at the
       tiles' clock pins instead of 10 ps (commit ``16eedbc``); the
       sign-off reads the constraints alone. With the clock propagated the
       views' constraints are used as written at each corner. Before the
       tree, with both corners loaded, the top's timer takes the slow
       view's clock tree delay at the fast corner (261.3 against 170.8 ps),
       which no repair reads. Flat timing on ``rebuild-1`` misses hold by
       0.5 ps at FF on 2 endpoints into ``u_tile_4``, whose ``clk`` pin
       the route left 14 ps after the others'. ``write_timing_model`` also
       counts a tile's clk pin as a sink of the top's clock without the
       tile's own tree, and in ``rebuild-1`` wrote that pin's arrival,
       213.7 ps, as the fast view's latest clock tree path, where the latest
       register, inside ``u_tile_4``, is reached at 395.3 ps. The top's
       views now correct each clock tree path with every tile pin plus the
       tile view's own tree, and ``make check-views`` passes at every
       corner. Flat timing on ``rebuild-4``, after the ECO rounds, meets
       hold with +0.3 ps at FF across the tile boundary and setup with
       +5.6 ps at SS. Fixed.
     - run ``rebuild-1``, probes on its floorplan and clock-stage tile,
       ``rebuild-3``, ``rebuild-4``

