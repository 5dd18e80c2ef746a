make signoff from an empty build folder
=======================================

Run ``signoff-1`` is the first ``make signoff`` from an empty ``build/``. It
ran on a clone of commit ``3633134`` on this 15-core machine, started at
06:02:46 on 2026-12-26, with the thread counts that the rules pin: 7 for the
tile's stages, 14 for its detailed routing and ECO round, 6 and 10 for the
top's, and 4 for each sign-off run. From 06:02 to 06:23 CI's clean-clone run
``ci-1`` shared the machine, and from 06:19 on the experiments ``top-9a``,
``top-9b``, ``tile-9k``, ``tile-9q`` and ``tile-9b`` took 2 to 6 further
threads, so the times below are those of a busy machine.

``make signoff`` runs the RTL simulations beside the tile's flow, the tile's
sign-off and its slice and floorplan checks beside the top's build, and the
top's sign-off and the remaining own checks after both. Each step leaves
its verdict and time in ``build/checks/signoff/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - result
   * - ``sim-fourstate``
     - 1
     - 44 s
     - pass
   * - ``check-latency``
     - 1
     - 61 s
     - pass
   * - tile synthesis
     - 1
     - 64 s
     - 42,194 cells
   * - tile floorplan
     - 7
     - 63 s
     -
   * - tile global placement
     - 7
     - 467 s
     -
   * - tile detailed placement
     - 7
     - 292 s
     - WNS +10.0 ps
   * - tile clock tree
     - 7
     - 307 s
     - skew 51.1 ps at SS, WNS +9.7 ps, hold +7.8 ps
   * - tile global route with repair
     - 7
     - 371 s
     - no overflow, WNS +5.0 ps, hold +8.0 ps
   * - tile detailed route, extraction and timing
     - 14
     - 13,493 s
     - 1 marker left; extracted WNS -10.0 ps (TNS -26.3 ps), hold +1.5 ps
       at FF, no slew or capacitance miss
   * - tile iteration table
     - 1
     - 1 s
     - failed on a good log, and make deleted the routed database

Every stage up to the global route repeated ``tile-8`` and ``tile-9g`` to
the picosecond, since the placement scripts and thread counts are the same.

Detailed routing
----------------

The routing stage's own table (``flow/checks/route_iterations.py``, as
fixed after this run, on the log kept in ``build/checks/signoff/``):

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization       15639     39.6    39.6
           1 optimization        2728     57.2    96.8  Lef58EolKeepOut M2 522, Metal Spacing M3 397, Recheck M2 271, Lef58EolKeepOut M4 212
           2 optimization        2081     48.1   144.8  Metal Spacing M3 348, Lef58EolKeepOut M2 312, Recheck M2 219, Lef58EolKeepOut M4 159
           3 optimization         249     34.2   179.0  Metal Spacing M3 49, Recheck M2 25, Metal Spacing M4 21, Lef58EolKeepOut M5 21
           4 optimization          24     20.8   199.8  Lef58EolKeepOut M4 6, Metal Spacing M3 5, Lef58EolKeepOut M2 3, Metal Spacing M2 2
           5 guides tiles           1     16.9   216.7  Metal Spacing M3 1
           6 guides tiles           1      0.0   216.7  Metal Spacing M3 1

The one marker left is an M3 spacing between a signal and ``VSS`` at
(44.6, 31.3) um, over the position queue. Against ``tile-7``'s 3,978
violations after two passes, the routing now ends nearly clean. On the
extracted wires the worst setup path runs from ``u_queue.issue_q[0]`` to
``u_fetch.h1_pos_x_q[17]`` at -10.0 ps, and the clock reaches the
registers at 251.5 to 308.6 ps at SS (mean 276.1 ps, skew 57.0 ps) and
145.6 to 184.4 ps at FF (skew 38.8 ps). This run has the clock stage of
commit ``3633134``, before the gated groups were balanced (run ``tile-9k``).

.. image:: pictures/eis_tile_route_signoff1.png

The picture is the routing stage's own, without the power grid, scaled to
900 pixels wide with ImageMagick's ``convert``.

The end of the run
------------------

After the routing stage had saved ``5_route.odb``, the same recipe ran the
iteration table, which failed: it read only the router's optimization
iterations, and the count of the guides-tiles iteration 5 overwrote that of
iteration 4.

.. code-block:: text

   error: build/eis_tile/reports/5_route.drc.rpt-4.rpt holds 24 markers, the log 1
   make[1]: *** [flow/eis_tile/rules.mk:69: build/eis_tile/5_route.odb] Error 1
   make[1]: *** Deleting file 'build/eis_tile/5_route.odb'
   [signoff] tile_final: FAIL in 15058 s
   [signoff] tile_views: make tile-views (started at 10:13:44)

``make`` deleted the routed database, and the next step of ``make signoff``
started the routing again from its first pass. The run was stopped there at
10:18. The table now reads every kind of iteration and is a target of its
own, so that a failing table leaves the database in place (record of the
own checks).

What it shows
-------------

The run did not reach the tile's ECO round, final stage or views, so no step
after the tile's routing has a verdict, and the top was not started. The tile's flow took 26 minutes up to the global route.
Detailed routing then took 3 hours 37 minutes: each of iterations 0 to 3
cost 34 to 57 minutes at 14 threads, whatever was left to repair. Iteration
0 spent 30 of its 40 minutes on its second half of regions.

The markers left lie mostly in one place: 1,100 of 2,728 after iteration 1,
1,059 of 2,081 after iteration 2 and 196 of 249 after iteration 3 fall
within x = 30 to 60 um and y = 10 to 40 um, where the position queue's
64 entries and their read multiplexers sit. That area holds 64% of cells
after placement and 75% after the clock tree and repair, whose 64 gated
branches of the queue add about 260 clock buffers there, and peaks at 87.5%
in one 10 um bin. The router leaves its markers where the cells are
densest. Where it spends its time is not logged by region: iterations 0 and
1 took 7.3 and 11.6 hours of processor time, on average 11 to 12 of the 14
threads busy, which points to work spread over the whole tile rather than a
few slow regions.

At these iteration times the tile alone takes 4 hours 12 minutes from RTL
through routing, and the top's two passes took 2 hours 20 minutes in
``top-8``, after the top's 1 hour of earlier stages and before both sign-off
runs. A whole ``make signoff`` therefore does not fit in a six-hour session
as built.

Run signoff-2
-------------

Run ``signoff-2`` is the second ``make signoff`` from an empty ``build/``. It
ran on a clone of commit ``d2e6453``, started at 11:07:16 on 2026-12-26,
with the thread counts that the rules pin (7 for the tile's stages, 14 for
its detailed routing and ECO round). Beside it ran the clock-stage and
global-route experiments ``top-10a`` (2 threads, 11:09 to 11:52) and the
top's build ``top-10b`` (3 threads, 12:02 to 12:58), and one-thread checks.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - result
   * - ``sim-fourstate``, ``check-latency``
     - 1
     - 39 s, 51 s
     - pass
   * - tile synthesis to global route with repair
     - 7
     - 24 min 30 s (58, 54, 431, 283, 305 and 336 s)
     - no overflow, WNS +5.1 ps, hold +8.0 ps at FF, as in ``tile-9k``
   * - tile detailed route, extraction and timing
     - 14
     - 3 h 24 min (12,284 s)
     - 0 markers; extracted WNS -20.9 ps (TNS -46.9 ps), hold +2.0 ps at FF,
       no slew or capacitance miss
   * - tile ECO round
     - 14
     - 135 s
     - failed in its placement check (below)

Every stage up to the global route repeated ``tile-9k`` to the picosecond.

Detailed routing
----------------

The routing stage's own table (``build/eis_tile/reports/5_route.iterations.txt``):

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization       16189     29.8    29.8
           1 optimization        2629     52.9    82.7  Lef58EolKeepOut M2 420, Metal Spacing M3 413, Recheck M2 279, Lef58EolKeepOut M4 241
           2 optimization        1965     38.7   121.4  Metal Spacing M3 329, Lef58EolKeepOut M2 312, Recheck M2 216, Lef58EolKeepOut M4 170
           3 optimization         111     35.5   156.9  Metal Spacing M3 23, Metal Spacing M4 11, Recheck M3 11, Metal Spacing M5 10
           4 optimization           4     20.5   177.4  Metal Spacing M3 1, Metal Spacing M4 1, Lef58CutSpacingTable V3 1, Recheck M2 1
           5 guides tiles           3      7.3   184.7  Metal Spacing M3 1, Metal Spacing M4 1, Lef58CutSpacingTable V3 1
           6 stubborn tiles          0     13.1   197.8

The router's processor times for iterations 0 to 6 were 6.1, 11.0, 7.9,
5.8, 1.3, 0.1 and 2.6 hours, 34.8 hours in all (peak memory 24.0 GB).
Iterations 0 to 3 kept 10 to 12 of the 14 threads busy on average,
iteration 4 about 4 and iteration 5 one. The tile now routes clean, in 3
hours 18 minutes of routing, 19 minutes less than ``signoff-1`` on a less
busy machine.

.. image:: pictures/eis_tile_route_signoff2.png

The picture is the routing stage's own, without the power grid, scaled to
900 pixels wide with ImageMagick's ``convert``.

On the extracted wires the clock reaches the registers at 258.5 to 318.9 ps
at SS (mean 278.9 ps, skew 60.3 ps) and 148.1 to 192.3 ps at FF (skew
44.2 ps), where the clock stage had estimated 302.9 ps and 39.8 ps at SS.
The worst setup path, -20.9 ps, runs from ``u_queue.issue_q[3]`` to
``u_fetch.h1_pos_x_q[13]``: the launching flop hangs behind the two delay
buffers (``delaybuf_22_clk``, ``delaybuf_23_clk``) that the clock stage put
in front of the ungated registers' tree to meet the gated groups, and is
clocked at 295.0 ps, while the capturing flop, behind ``u_fetch``'s clock
gate, is clocked at 248.3 ps. The balancing of run ``tile-9k`` was judged
on estimated wires and does not hold on the routed ones (C12).

The ECO round
-------------

The ECO round repaired 57 hold buffers and resized 6 cells, then stopped in
its placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_fetch.h1_pos_y_q\[7\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps _59625_ (INVx1_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The round locks every cell so that only new cells move, and the repair had
upsized the locked flop in place over its neighbour. ``make signoff`` went
on to the tile's views, whose recipe ran the same ECO round again, and the
run was stopped at 15:00. The round now releases resized cells to the
legalizer (commit ``3a41dbc``).

Started again from the routed database with that fix, the round's detailed
routing counted 581,878 violations a third of the way through its first
iteration and was stopped. The round had extracted the routed database
before its change, and extraction drops the router's patches from the
database in memory, so the router met every patch again. The round now
times its start on the routing stage's own parasitics (commit ``e0d8021``),
and the top's round does the same.

Started a third time with both fixes, the round repaired the same 57 hold
buffers and 6 resized cells, removed the wires of 1,557 nets on 697 changed
and neighbouring cells, and its routing stopped 15 minutes into the first
iteration, with 1,840 markers at 50%:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue.g_entry\[13\].pos_y_q\[5\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 75 DRT-1231

Removing the wires of the cells within 0.5 um of each change did not keep
the router from this stop (finding C21). No ECO round has run to its end.

Sign-off of the routed tile (run signoff-2n)
--------------------------------------------

So that the clean route is judged, a copy of the clone's build folder
(commit ``e0d8021``, every stamp unchanged up to the route) took the tile
to its final stage, GDS and views straight from ``5_route.odb`` with
``make tile-final tile-views TILE_ECO=``, and then ran
``signoff run signoff/eis_tile.toml -j 4`` and
``make tile-final-checks CHECK_PARASITICS=spef``. The final stage took
151 s, the views about 4 minutes, the sign-off 46 minutes beside the ECO
attempt and the top's routing.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 208 s
           fail pending/*: nothing fails under the pending row eis_tile:lvs: remove the row
   FAIL  electrical   13 of 14 items passed, 375 s
           fail pending/*: nothing fails under the pending row eis_tile:electrical: remove the row
   OPEN  slack        29 of 30 items passed, 376 s
           fail setup/func/SS: -0.020931 ns (at least 0), u_queue.issue_q[3]$_SDFFE_PN0P_/QN to u_fetch.h1_pos_x_q[13]$_DFF_P_/D; 4 of 22813 endpoints miss, by 0.04692 ns in all
   FAIL  clocks       8 of 10 items passed, 757 s
           fail slew/func/TT: 87.908 ps (at most 60), u_fetch.hc_row_3_q[0]$_DFF_P_/CLK; 10 of 11306 pins over
   FAIL  routing      6 of 7 items passed, 1470 s
           fail pending/*: nothing fails under the pending row eis_tile:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2431 s
           fail pending/*: nothing fails under the pending row eis_tile:drc: remove the row
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 25.121, recorded as 25.68 (within 0.514)
           fail wire_length_um: 3.4638e+05, recorded as 3.612e+05 (within 7.22e+03)
   SIGNOFF FAIL eis_tile (not signed off): 20 passed; failed: routing, drc, lvs, clocks, electrical, record; open: slack

Routing, DRC, LVS and the electrical rules fail only because their pending
rows, written for ``tile-7``'s layout, still stood; the rows are now
removed. The DRC check ran on 36 of the die's 144 windows, as it does, and
left 17,825 markers in 14 rules that it does not judge. IR drop reads 0.47%
on each rail against 1%. Equivalence passed with 4 of 34,083 compare points
resting on 20,000 random cycles rather than a proof. The record's power and
wire length are renewed from this layout with ``--only power,routing
--record``. What is left are two misses, each with its pending row:

- setup -20.9 ps at SS on 4 endpoints, which the ECO round would repair,
- clock slew 87.9 ps at TT on 10 register clock pins on one 54 um leaf of
  ``u_fetch``'s ``hc`` gate (finding C20).

The slice check (3,191 bits, none outside their columns) and the
floorplan check passed on the final database.

The top in this run
-------------------

``make signoff`` at commit ``d2e6453`` starts the top only after the tile's
views, so the top was not started in ``signoff-2``. The top's build of the
committed flow ran beside it as ``top-10b`` (record of the top's clock
tree), and its detailed routing started at 15:57, after the tile's routing
and ECO attempts had left memory free.

What it shows
-------------

The tile's flow takes 3 hours 49 minutes from RTL to a clean route at these
thread counts, 3 hours 18 minutes of it in detailed routing, and its route
passes the sign-off's routing, DRC and LVS. The ECO round is the next step
that blocks the tile: it stopped three times, twice on faults now fixed. The
whole run still does not fit six hours, since the two levels' detailed
routings need 21 to 24 GB each of the machine's 47 GB and so run one after
the other.

ECO round trials (runs eco-1 and eco-2)
---------------------------------------

Both runs took the ECO round of the working tree on ``signoff-2``'s routed
tile and its parasitics (``5_route.odb``, ``5_route.spef``), by the recipe's
own command with the build folder elsewhere, beside the top's routing
``top-10c``. The round's repair gave the same result in both: 1 slew buffer
and 1 resized cell, then setup from -20.9 to +6.1 ps on the estimate with 6
resized cells (5 of them swaps of threshold voltage), and 57 hold buffers
that take hold at FF from +2.0 to +8.0 ps.

The round now legalizes its new and widened cells one site apart from
every other cell, leaves cells that only change threshold voltage in place
with their wires, and removes the wires of the nets on new, moved or
widened cells (``eco-1``: 60 cells, 126 nets, 68 wires). A check of the
stop in ``signoff-2``, repeating that round's legalization, found no new or
resized cell in the row of ``u_queue.g_entry[13].pos_y_q[5]``: the flop was
not beside the change. Its D pin is one of the 40 pins of
``enq_pos_y[5]``, which is not among the nets that the round reroutes in
``eco-1`` and ``eco-4`` (read by repeating the round's change up to the
removal of wires): the router stops on a routed net that the change never
touched, as the kit's notes describe for DRT-1231. The widest of those 126
nets are two of 50 pins and a clock leaf of 15, all on the two widened
flops.

- ``eco-1`` (4 threads, from 17:23): pin access took 15 minutes, and the
  first iteration printed the same DRT-1231 on the same pin between 50 and
  60%. The run was stopped at 70% of that iteration at 18:52, to leave
  memory to ``top-10c`` (the two had left 6.9 GB free).
- ``eco-2`` (14 threads, from 18:59): the round also removes the wires of
  each cell that the change connected to a new net (58 cells; 258 nets, 200
  wires), and on DRT-1231 it removes the named cell's wires and routes
  again, up to three tries. The first try stopped on the same pin. The
  second passed it; its iterations 0 and 1 left 3,797 and 2,933 markers
  (33.5 and 27.1 minutes, 7.1 and 5.7 hours of processor time, 24.9 GB at
  peak), and iteration 2 stopped on DRT-1231 at another pin,
  ``u_admit.g_entry[20].pos_x_q[7]/D``. The third try started at 20:46 and
  was stopped at 20:52, inside its iteration 0, for the next trial.

The markers after iteration 1 of the second try
(``5_eco.drc.rpt-1.rpt``) are 2,045 spacing markers on M1 and M2 between
``VDD`` or ``VSS`` and clock nets that the round did not touch, such as
``clknet_0_u_align.align_clk``, all over the tile, and 888 others. The 487
nets that carry the tree's non-default rules (``CTS_NDR_*``) are these
clock nets; the same wires stood in ``signoff-2``'s route with 0 markers,
and that route passes the sign-off's DRC. The wider spacing of the rules,
applied to wires read back from the database, is a possible cause; it has
not been tested. The count in iteration 1 stayed at
915 on M1, since the router leaves routed nets alone up to iteration 2.

In this router's source, a pin's access points are kept only where they
fall inside the routing box of the worker that routes its net, and
DRT-1231 is raised when none do. Iterations 0, 1 and 2 shift the workers'
boxes, and the second stop came in iteration 2, on a pin that no try had
named before; whether its net was one that the round removed was not read.

Two more trials followed at 14 threads. In ``eco-3`` (20:52) hold repair
left the 2,056 nets of more than 8 pins alone, and still inserted the same
57 hold buffers on the same cells, so no hold buffer stands on a wide net;
the change was dropped and the run stopped before its routing. Read on the
same change, the 16 widest of the 258 nets that ``eco-2`` rerouted have 44 to
53 pins, such as ``net4219``, each reached through one of the 58 flops
that a new hold buffer drives, which the rule for cells on new nets added;
a flop's scan-enable net from a repair buffer (``net4028``, driven by
``load_slew4030``) is of this kind. Since ``eco-1`` stopped on the same pin without that rule, the
rule did not help, and it was taken out again. ``eco-4`` (from 20:57) runs
the round as committed after that: the nets of new, moved and widened cells
only, and up to three tries on DRT-1231. Its first try stopped on the same
pin at the same point. The second passed it, and its iterations 0 and 1
left 2,936 and 2,637 markers (28.2 and 32.6 minutes, 6.0 and 7.0 hours of
processor time, 24.3 GB at peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2637.
   Viol/Layer          M1     M2     V2     M3     V3     M4     M5     V5     M6
   CutSpcTbl            0      0      0      0      6      0      0      1      0
   EOL                  0      5      0      6      0      3      0      0      0
   Metal Spacing      915   1517      0      6      0      7      1      0      1
   Recheck              0      3      0      2      0      0      0      0      0
   Short                0     29      1     20      0     10     11      0      3
   eolKeepOut           0     42      0     18      0     24      6      0      0

As in ``eco-2``, 2,021 of them are spacings on M1 and M2 between a rail and
a clock net that the change did not touch, and the 915 on M1 did not move
between the iterations; about 200 are others. Iteration 2 then stopped on
DRT-1231 at ``u_admit.g_entry[20].pos_x_q[7]/D``, as in ``eco-2``, and the
third try was stopped at 22:57 at the end of the session's working time.
No ECO round has reached its end, and the tile's final stage and sign-off
were not run on one.

ECO round on the route without the double-spacing rule (run ndr-1)
-------------------------------------------------------------------

The committed ECO round (commit ``0accf45``, unchanged since ``eco-4``) ran
by the recipe's own target on run ``ndr-1``'s routed tile, whose clock tree
has no non-default rule (record of the tile's routing), at 14 threads from
00:11 to 00:27, beside the ``make signoff`` run ``signoff-3`` from 00:14.
Its repair put in 1 slew buffer, resized 3 cells (1 wider, 2 swaps of
threshold voltage) for setup, from -12.5 to +8.1 ps on the estimate, and
inserted 94 hold buffers for the 8 ps hold margin. 96 cells were legalized
one site apart from the rest and the wires of 194 nets were removed. The
routing then ran to its end on its first try, with no DRT-1231:

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization         311      2.7     2.7
           1 optimization           4      3.1     5.8  Short M2 4
           2 optimization           1      0.2     6.0  Short M2 1
           3 guides tiles           0      0.0     6.0

On the extracted wires after the round the tile reads WNS +7.9 ps at SS
(worst path ``u_queue.issue_q[0]`` to ``u_fetch.h1_pos_y_q[8]``), hold
+7.8 ps at FF and +20.5 ps at SS, and no slew or capacitance miss; the
router's peak was 11.4 GB and the round took 943 s. No rail-to-clock
spacing marker of the ``eco-2`` and ``eco-4`` kind appeared, so those came
from the tree's double-spacing rule. Whether DRT-1231 has the same cause is
not proven: the round's change differs from ``eco-4``'s (96 cells against
60), and the stop came in ``eco-4``'s iterations 0 and 2 on pins of nets that
the change did not touch.

Run signoff-3
-------------

Run ``signoff-3`` is the third ``make signoff`` from an empty ``build/``,
on a clone of commit ``0accf45`` (the clock stages without the tree
builder's double-spacing rule), started at 00:14:22 on 2026-12-27 with the
pinned thread counts: 7 for the tile's stages, 14 for its detailed routing
and ECO round, 6 and 10 for the top's, and 4 for each sign-off run. Until
00:27 the tile's ECO trial on ``ndr-1`` (14 threads) ran beside it, and from
02:24 the tile's second sign-off run (4 threads, below).

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - result
   * - ``sim-fourstate``, ``check-latency``
     - 1
     - 65 s, 80 s
     - pass
   * - tile synthesis to clock stage and its views
     - 7
     - 22 min 38 s (89, 82, 589, 240 and 274 s; views 82 s)
     - clock stage as in ``ndr-1``: WNS +9.7 ps, skew 40.2 ps at SS
   * - tile global route with repair
     - 7
     - 240 s
     - no overflow, WNS +4.2 ps, hold +8.0 ps at FF
   * - tile detailed route, extraction and timing
     - 14
     - 1,111 s
     - 0 markers; extracted WNS -12.5 ps, hold +0.8 ps at FF
   * - tile ECO round
     - 14
     - 741 s
     - 0 markers; extracted WNS +7.9 ps, hold +7.8 ps at FF
   * - tile final stage, GDS and views
     - 7
     - 167 s, 13 s, 257 s
     - pass
   * - top synthesis to global route with repair
     - 6
     - 46 min 6 s (54, 162, 931, 1,122 and 441 s)
     - no overflow; WNS -43.7 ps, hold -34.6 ps at FF on the estimate
   * - tile sign-off (``signoff run -j 4``)
     - 4
     - 52 min 26 s (from 01:27:23)
     - ``SIGNOFF FAIL``: 24 checks passed; slack, clocks and record failed
   * - tile slice and floorplan checks on the final tile
     - 2
     - 22 s
     - pass: 3,191 slice register bits, 0 outside their columns

Every tile stage repeated ``ndr-1`` to the picosecond, the ECO round
included (96 cells, 194 nets, 0 markers after iteration 3). The tile's
detailed routing took 18.5 minutes against ``signoff-2``'s 3 hours 24
minutes, and the tile was final 1 hour 1 minute after the start.

.. image:: pictures/eis_tile_route_signoff3.png

The picture is the routing stage's own, without the power grid, scaled to
900 pixels wide with ImageMagick's ``convert``.

The tile's sign-off
~~~~~~~~~~~~~~~~~~~

The tile's sign-off in this run failed on three items, none of them a miss
of the layout:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 872 s
           fail pending/*: nothing fails under the pending row eis_tile:slack: remove the row
   FAIL  clocks       10 of 11 items passed, 1866 s
           fail pending/*: nothing fails under the pending row eis_tile:clocks: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.007893, recorded as -0.01383 (within 0.0178)
   SIGNOFF FAIL eis_tile (not signed off): 24 passed; failed: slack, clocks, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The setup miss and the clock slew miss at TT of ``signoff-2n`` are gone,
so their pending rows had nothing left to cover, and the recorded setup
figure predates the ECO round. Routing, DRC, LVS, electrical rules, IR
drop, power, equivalence, the benches, gate-level simulation and mutants
passed.

Own checks of the final tile, by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the own checks after the top's sign-off. On the final
tile of ``signoff-3`` the tile's parts of two of them were run by hand in the
run's folder, with the sign-off's netlist and SPEF, into a folder of their
own:

- ``make check-views VIEWS_LEVELS=eis_tile``: the LEF and GDS read back, the
  GDS box equals the LEF's, and at SS, TT and FF the Liberty model agrees
  with sta on the final netlist and SPEF within 0.37, 0.36 and 0.38 ps on
  706 arcs (setup and hold of every input, clock to output, insertion), 5 ps
  allowed. Pass.
- the tile's part of ``make check-clocks`` (``flow/checks/clocks.tcl`` with
  the recipe's settings, one corner a session): at the 11,306 flops, mean
  insertion and skew of 306.5 and 51.5 ps at SS (fail: 300 and 44 ps
  allowed), 224.9 and 38.9 ps at TT and 181.6 and 31.7 ps at FF (pass); the
  238 clock gates are left out, as the specification names. The SS miss is
  in ``signoff/pending`` (``clocks.eis_tile``).

The tile's sign-off again (run signoff-3t)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the two emptied rows taken out of ``signoff/pending`` (commit
``525091b``, which changes nothing else that the sign-off reads), the whole
sign-off ran again on ``signoff-3``'s final tile, copied unchanged into a
clone of that commit: ``signoff run signoff/eis_tile.toml -j 4 --record
--out build/signoff-3t``, from 02:24 to 03:17, beside the top's detailed
routing.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1222 s
   PASS  clocks       10 of 10 items passed, 1841 s
   PASS  mutants      2 of 2 items passed, 2965 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eis_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

This is the first ``SIGNOFF PASS`` of either level. The recorded figures
(``runs/signoff.csv``, written by that run) now carry the ECO round's setup
slack of +7.9 ps. The mutant that survives, ``refill`` inverted in
``u_lookup.read_valid_q``, is the one that the record of the mutation runs
shows to be unreachable.

The top's detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's routing started at 01:23:06 at 10 threads, beside the tile's
views and sign-off, and is the first top route past iteration 1. The
routing stage's own table (``build/eis_top/reports/5_route.iterations.txt``):

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization       28779     33.6    33.6
           1 optimization        5839     40.5    74.1  Short M3 2000, Lef58EolKeepOut M2 918, Recheck M2 429, Metal Spacing M3 367
           2 optimization        4580     21.4    95.5  Short M3 1714, Lef58EolKeepOut M2 693, Recheck M2 328, Metal Spacing M3 279
           3 optimization         486     10.8   106.3  Short M3 136, Rect Only M5 81, Metal Spacing M3 67, Rect Only M4 45
           4 optimization         159      2.8   109.1  Rect Only M5 75, Rect Only M4 39, Metal Spacing M3 17, Short M3 9
           5 optimization         137      1.6   110.8  Rect Only M5 72, Rect Only M4 39, Metal Spacing M3 10, Rect Only M2 6
           6 optimization         123      1.6   112.3  Rect Only M5 72, Rect Only M4 36, Metal Spacing M3 6, Rect Only M6 3

The router took 16.4 hours of processor time at a peak of 22.6 GB. Against
``top-10c`` (the committed top with the tree builder's rule), iteration 0
took 33.6 minutes and 5.1 hours of processor time instead of 89.4 minutes
and 13.9 hours, and left 28,779 violations instead of 36,972.

- After iteration 1, 1,956 of the 2,000 M3 shorts were between a signal and
  ``VDD`` or ``VSS``. The top's M5 straps are 0.312 um wide every 2.7 um,
  and each crossing with an M2 rail stacks vias of 8, 6 and 5 cuts on V2,
  V3 and V4 (24,828 stacks, read from the global-routed database), whose
  M3 and M4 pads block the tracks below the straps (design review C22).
- The 123 markers left: 114 ``Rect Only`` shapes, all on 13 of the 19
  nets that carry the trunk's double-width rule (``clock_east_net`` 21,
  ``clock_root_net`` 15, ``clock_centre_net`` and ``clock_west_net`` 12
  each, the rest on ``clock_column_0_net``, ``clock_lead_net``, the tiles'
  tap nets and ``clk``); no net carries the tree builder's rule any more;
  6 M3 spacings and 2 shorts between signals and
  the rails; 1 spacing on ``clock_column_0_net`` (C23).

The top's ECO round, final stage and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO round (282 s, 6 threads) timed the route on its extracted
wires and the routed tile's views: WNS -72.2 ps (TNS -4.45 ns) at SS and
hold -31.6 ps at FF. It made no repair, since the route still had 123
markers (``5_eco: no repair, the route still has 123 markers``), and passed
the routed database on unchanged. The final stage (493 s) and the GDS merge
(43 s) followed, and the top was final at 03:36, 3 hours 22 minutes after
the start. On the final top at SS the clock reaches the top's 19,595
register pins at 526.3 to 661.4 ps (mean 565.7 ps) and the tiles' registers
at 584.1 to 632.4 ps with the routed tile's 278.3 ps of insertion; at the
clock stage, on the tile's clock-stage views, the tiles stood at 535.0 to
566.6 ps.

The top's sign-off (runs signoff-3u and lvs-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff-3`` started the top's sign-off at 03:45:20 at the 4 threads of
commit ``0accf45``, which would have ended after the session's working
time. So the same sign-off ran by hand at 10 threads from 03:40 on a copy of
``signoff-3``'s final top and tile in a clone of commit ``f453d77``, with
the passing tile run ``signoff-3t`` as the tile's sign-off (``signoff run
signoff/eis_top.toml -j 10 --record --out build/signoff-3u``, run
``signoff-3u``). ``signoff-3`` itself was stopped at 04:42, inside its own
top sign-off; its later steps (the own checks of both final layouts and
``sim-scan``) did not run, and it has no summary. A ``make sim-scan`` started
by hand in the clone at 03:41 rebuilt the top's synthesis and floorplan
there, since their stamps were missing, and was stopped at 03:51; the two
files came out byte for byte equal to ``signoff-3``'s.

What the sign-off read, against ``top-8``:

.. list-table::
   :header-rows: 1

   * - item
     - top-8
     - signoff-3u
   * - setup at SS
     - -64.9 ps, 154 endpoints
     - -72.2 ps, 159 of 42,200 endpoints (TNS -4.21 ns), ``out_tag[1]``
       to ``axi_wdata[101]``, launched behind ``u_out_gate`` on a leaf of
       16 loads
   * - hold at FF
     - -24.6 ps, 336 endpoints
     - -31.6 ps, 565 endpoints, scan links between the combiner's sample
       registers (-12.4 ps on 10 at SS, -25.2 ps on 68 at TT)
   * - slew at SS
     - 181 pins, worst 0.449 ns
     - 95 pins, worst 0.408 ns
   * - port skew at SS
     - 46.8 ps on 1 register
     - 63.9 ps on 328 of 2,996 port registers
   * - IR drop
     - 3.58% VDD, 4.13% VSS
     - VDD passes, VSS 2.14% at the gyro table's SRAM (2% allowed)
   * - LVS
     - 462 shorts
     - not traced: the tile in the GDS differs from its library (below)

The GDS merge gave the tile the top's via ``VIA_VIA45_1_2_58_58``, which
has the same name as the tile's and a larger M4 pad (0.116 x 0.096 um
against 0.104 x 0.024 um), at 9,177 places; a KLayout XOR of the tile cell
in the top's GDS against the tile's own GDS found only those. The merge now
renames a block's own cells with the block's name (commit ``c6e1e60``). The
merge of the fixed script on ``signoff-3``'s final top equals the tile's GDS
on every layer, and the sign-off's LVS on it (``signoff run --only lvs -j
2``, run ``lvs-1``) traces the layout and finds 1 short, ``VDD`` to
``clknet_1_0__leaf_u_combiner.g_tile[1].g_buffer[0].g_lane[4].lane_clk``
and ``net11016``, the two rail shorts that the router left; 6 of its 7
items pass.

The top's sign-off ended at 04:49:

.. code-block:: text

   OPEN  routing      4 of 12 items passed, 3760 s
   OPEN  drc          2 of 9 items passed, 4102 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row eis_top:levels: remove the row
   SIGNOFF FAIL eis_top (not signed off): 20 passed; failed: levels; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The levels check now finds the tile's passing run, so its pending row had
nothing left to cover and is removed. The routing items read the router's
123 markers. The DRC deck, on the 330 of 1,650 windows that it drew, judged
11,645 markers against ``top-8``'s 817: 7,866 of 'M4 vertical width may not
be an even integer multiple of its minimum width', 3,162 M4 vertical
spacings, 587 M4 bends, 22 M5 bends, 6 M5 and 2 M7 widths. Their cause has
not been read yet (design review C25). The run wrote the top's figures to
``runs/signoff.csv`` (``--record``).

``runs/pictures/eis_top_route.png`` and its small copy in the README are now
those that the final stage of ``signoff-3`` drew (without the power grid).

Run signoff-4
-------------

Run ``signoff-4`` is the fourth ``make signoff`` from an empty ``build/``,
on a clone of commit ``8ecfcfa`` (the clock trunk at the default width with
double spacing, the top's ECO round on routes of up to 1,000 markers with
slew repair, the top's sign-off at 12 threads beside the own checks),
started at 05:35:03 on 2026-12-27 with the pinned thread counts: 7 for the
tile's stages, 14 for its detailed routing and ECO round, 6 for the top's
stages and 10 for its detailed routing and ECO round. Three fixes from the
ECO trial ``eco-5`` were pulled into the clone at 06:29, before the top
reached its ECO round: the layer RC that the slew repair needs
(``66eca09``), the ECO round on the route's 10 threads (``e751816``) and
five routing attempts after DRT-1231 (``99ffde2``). The files that the run
read are therefore those of commit ``99ffde2``, except
``flow/checks/signoff.sh``, which was read as of ``8ecfcfa``. Until 06:40
the trial ``eco-5`` ran beside it at 4 threads, which slowed the tile's
routing and the top's placement.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - result
   * - ``sim-fourstate``, ``check-latency``
     - 1
     - 72 s, 72 s
     - pass
   * - tile synthesis to clock stage and its views
     - 7
     - 23 min 24 s (86, 79, 510, 283 and 318 s; views 127 s)
     - clock stage: WNS +9.7 ps, insertion 303.0 ps and skew 40.2 ps at SS
   * - tile global route with repair
     - 7
     - 342 s
     - no overflow, WNS -20.1 ps before repair
   * - tile detailed route, extraction and timing
     - 14
     - 1,733 s
     - 0 markers; extracted WNS -12.5 ps, hold +0.8 ps at FF
   * - tile ECO round
     - 14
     - 1,036 s
     - 0 markers; extracted WNS +7.9 ps, hold +7.8 ps at FF
   * - tile final stage, GDS and views
     - 7
     - 187 s, 13 s, 212 s
     - pass
   * - top synthesis to global route with repair
     - 6
     - 61 min 50 s (80, 208, 1,373, 1,513 and 433 s)
     - no overflow (22.0% of the capacity); WNS 0.0 ps, hold -26.3 ps at FF
       on the estimate
   * - tile sign-off (``signoff run -j 4``)
     - 4
     - 49 min 21 s (from 07:00:17)
     - ``SIGNOFF PASS``: 27 checks passed
   * - tile slice and floorplan checks on the final tile
     - 2
     - 20 s
     - pass
   * - top detailed route, extraction and timing
     - 10
     - 110 min 59 s
     - 11 markers after iteration 6 (1 hour 42 minutes, 15.2 hours of
       processor time, 22.7 GB at peak); extracted WNS -31.0 ps, hold
       -14.6 ps at FF
   * - top ECO round
     - 10
     - 70 min 29 s, stopped by hand
     - repair done, routing stopped on DRT-1231 four times (below)
   * - top final stage and views (``make top-views``)
     - 6
     - 530 s; views 586 s
     - no repair: WNS -31.0 ps, hold -14.6 ps at FF; no GDS streamed, and
       the step failed at its end (below)
   * - top sign-off (``signoff run -j 12``)
     - 12
     - 57 min 51 s (from 10:20:52)
     - ``SIGNOFF FAIL``: 21 checks passed

The tile repeated ``signoff-3`` to the picosecond, its ECO round included,
and its sign-off in this run passed: ``SIGNOFF PASS eis_tile: 27 passed``.
It is the first ``make signoff`` in which a level signs off within the run.

The top's routing
~~~~~~~~~~~~~~~~~

With the trunk at the default width, the top's markers fell as follows
(``build/eis_top/reports/5_route.iterations.txt``):

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization       28763     33.2    33.2
           1 optimization        6200     34.1    67.3  Short M3 2096, Lef58EolKeepOut M2 1023, Recheck M2 514, Metal Spacing M3 403
           2 optimization        4961     19.7    87.0  Short M3 1890, Lef58EolKeepOut M2 807, Recheck M2 336, Lef58EolKeepOut M4 310
           3 optimization         349     11.3    98.3  Short M3 144, Metal Spacing M3 58, Lef58EolKeepOut M2 30, Recheck M3 29
           4 optimization          42      3.1   101.4  Metal Spacing M3 17, Short M3 9, Recheck M3 9, Recheck M2 4
           5 guides tiles          15      0.4   101.8  Metal Spacing M3 8, Short M3 5, Recheck M3 1, Recheck M2 1
           6 guides tiles          11      0.2   102.0  Metal Spacing M3 6, Short M3 5

The 11 left are 6 M3 spacings and 5 M3 shorts between a signal and ``VDD``
or ``VSS`` (design review C22); none lies on a trunk net, against 114 of
123 in ``signoff-3`` (C23). On the extracted wires setup misses by 31.0 ps
on 46 endpoints, led by ``u_axi.axi_wdata[87]``, and hold by 14.6 ps at FF,
against -72.2 and -31.6 ps in ``signoff-3``. The tiles' ``clk`` pins stand
at 285.1 to 302.2 ps at SS, against 305.8 to 354.2 ps.

The top's ECO round
~~~~~~~~~~~~~~~~~~~

The route's 11 markers let the round repair:

.. code-block:: text

   5_eco_start: WNS -31.0 ps, TNS -553.4 ps at the slow corner
   5_eco_start: worst hold slack -14.6 ps at the fast corner
   5_eco_start: 72 pins over their slew limit
   [INFO RSZ-0038] Inserted 117 buffers in 83 nets.
       final |       0 |      27 |        0 |      0 |     0 |    +0.0% |    1.824 | ...
   [INFO RSZ-0032] Inserted 783 hold buffers.
   ECO: 911 new, moved or resized cells, 1741 nets on them, 841 wires removed for rerouting

Its routing then stopped on DRT-1231 at four different scan flop pins, and
``route_change`` started it again each time:

.. code-block:: text

   [ERROR DRT-1231] Pin u_control.u_regfile.g_shadow\[33\].g_word.word_q\[19\]$_DFF_P_/D does not have access point
       Completing 10% with 1168 violations.
   [ERROR DRT-1231] Pin u_port_5.g_slot\[1\].data_q\[21\]$_DFF_P_/SE does not have access point
       Completing 10% with 2336 violations.
   [ERROR DRT-1231] Pin g_column\[0\].u_east.fill_data\[94\]$_DFF_P_/SE does not have access point
       Completing 10% with 4870 violations.
   [INFO DRT-0199]   Number of violations = 8201.
   [ERROR DRT-1231] Pin u_port_4.g_queue\[3\].addr_odd_q\[7\]$_DFF_P_/SE does not have access point
   eco: DRT-1231 at u_port_4.g_queue\[3\].addr_odd_q\[7\]$_DFF_P_, 5 wires of its 5 nets removed, routing again (attempt 5 of 5)

The markers that each attempt met doubled, and the fourth attempt's first
iteration left 8,201. The fifth attempt could not have ended within the
session, and a fifth stop would have failed the stage, after which ``make
top-views`` would have started the whole round again. So at 10:01:45 the
script's background shell was paused, the round's OpenROAD process was
stopped, the routed database was copied to ``5_eco.odb`` as the round does
when it makes no repair, and the shell was resumed. The run recorded
``top_final`` as failed, and ``make top-views`` built the final stage
(530 s), the GDS with the fixed merge and the views on the unrepaired
route. The repair's figures above were therefore never routed (design
review C6, C21).

The top's sign-off
~~~~~~~~~~~~~~~~~~

The top's sign-off ran at 12 threads from 10:20:52 and ended after 57
minutes 51 seconds:

.. code-block:: text

   OPEN  drc          0 of 1 items passed, 328 s
           error run: files.gds: there is no file build/eis_top/6_final.gds
   OPEN  lvs          0 of 1 items passed, 328 s
           error run: files.gds: there is no file build/eis_top/6_final.gds
   OPEN  electrical   9 of 13 items passed, 1004 s
           fail slew/func/SS: 72 pins over; worst u_thru.stage1_data[13]$_DFF_P_/D 0.4114 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1009 s
           fail setup/func/SS: -0.030975 ns (at least 0), u_combiner.u_address.out_tag[3]$_DFF_P_/QN to u_axi.axi_wdata[87]$_DFF_P_/D; 60 of 42200 endpoints miss
           fail hold/func/FF: -0.014563 ns (at least 0), u_control.u_gyro_load.beat_q[217]$_DFF_P_/QN to u_control.u_attitude.u_table.u_ram/wd_in[25]; 145 of 42199 endpoints miss
   OPEN  ir           1 of 2 items passed, 1409 s
           fail drop/VSS: 2.1431 % (at most 2), 15 mV at u_control.u_attitude.u_table.u_ram (21.664, 315.6)
   OPEN  clocks       15 of 16 items passed, 2258 s
           fail port_skew/func/SS/clk: 0.06767 ns (at most 0.0444), u_axi.axi_wdata[133]$_DFF_P_/CLK at 0.5834, mean 0.5158; 328 of 2996 port registers over
   OPEN  routing      4 of 7 items passed, 3454 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: -0.030975, recorded as -0.072192 (within 0.0178)
   SIGNOFF FAIL eis_top (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The top's views had copied no GDS. ``make top-views`` copies
``6_final.gds`` in the recipe of its LEF, but its rule did not name the GDS,
which only ``make top-final`` builds; with that step stopped, the copy
failed, make deleted the LEF, and the sign-off found no GDS. The rule now
names the GDS (commit ``36d1e6b``). The GDS was then streamed by hand at
10:50 (``make build/eis_top/6_final.gds``, 53 s, 219 cells with the fixed
merge), and the sign-off's DRC and LVS were run on it by hand (``signoff
run signoff/eis_top.toml --only drc,lvs -j 5 --out build/signoff-4d``, run
``signoff-4d``):

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 908 s
           fail shorts: 2 shorts: VDD to _04445_ to _08297_ to _09805_, VSS to net13861
   FAIL  drc          3 of 4 items passed, 4918 s
           fail pending/*: nothing fails under the pending row eis_top:drc: remove the row
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others

The DRC deck judged no marker on the 330 of 1,650 windows that it drew,
against 11,645 in ``signoff-3u``, and the GDS holds every cell and wire of
the database; DRC failed only on its pending row, which had nothing left to
cover and is removed (design review C25). The two LVS shorts are the
router's five M3 shorts to the rails, and the tile is now traced as drawn
in its library. The record check failed only
because the setup figure improved from the one recorded by ``signoff-3u``.
The 21 passing checks include equivalence, the benches, gate-level
simulation, mutants, power, the grid, crossings, constraints and levels.

The own checks
~~~~~~~~~~~~~~

The run's script (as of ``8ecfcfa``) started the own checks beside the
top's sign-off. Those that read the sign-off's netlists and SPEF read
complete files: the sign-off wrote its netlist by 10:21:25 and its three
SPEF files by 10:22:47, and its clock check read the top's SPEF first at
10:23:06, its flat timing at 10:34:20. The script now runs them after the
sign-off (commit ``04cf035``), and ``make flat-timing`` runs its four
sessions side by side (commit ``c890baf``), since one after another they
took 55 minutes here.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, channels, outline, SLVT
     - pass (SLVT: tile 4.58%, top 0%, engine 3.90% of cells)
   * - ``check-clocks``, tile
     - fail at SS: 306.5 ps mean insertion and 51.5 ps skew (TT and FF pass)
   * - ``check-clocks``, top
     - fail: 515.9, 397.4 and 330.6 ps mean insertion, 144.5, 116.5 and
       103.8 ps skew at SS, TT and FF; tiles -2.9 to +12.8 ps from the
       top's flops at SS, +9.0 to +24.9 ps at TT, +17.4 to +33.4 ps at FF
   * - ``flat-timing``
     - fail: ``func`` setup -33.3 ps at SS, hold -11.7 ps at SS and
       -14.7 ps at FF (across the boundary); ``shift`` setup +653.7 ps,
       hold as in ``func``
   * - ``check-views``
     - fail on the top's LEF and GDS, which the views had not written;
       every Liberty model within 5 ps of its netlist at SS, TT and FF at
       both levels (706 tile arcs, 3,784 top arcs)
   * - ``sim-scan``
     - pass: 9 chains hold all 110,127 scan flops, and every chain of the
       tile's and the top's final netlists shifts (740 s)

Summary
~~~~~~~

The script's own summary (``build/checks/signoff/summary.txt``):

.. code-block:: text

   commit 8ecfcfa
   started 2026-12-27T05:35:03, ended 2026-12-27T11:51:02, 22559 s
   sim-fourstate        PASS         72 s  ended 05:36:15
   check-latency        PASS         72 s  ended 05:37:27
   tile_clock_views     PASS       1404 s  ended 05:58:27
   top_global           PASS       3710 s  ended 07:00:17
   tile_final           PASS       3315 s  ended 06:53:42
   top_route            PASS       6659 s  ended 08:51:16
   tile_views           PASS        214 s  ended 06:57:16
   signoff_eis_tile     PASS       2961 s  ended 07:49:38
   tile-final-checks    PASS         20 s  ended 07:49:58
   top_final            FAIL       4258 s  ended 10:02:14
   top_views            FAIL       1118 s  ended 10:20:52
   signoff_eis_top      FAIL       3471 s  ended 11:18:43
   check-utilization    PASS          2 s  ended 10:20:54
   check-channels       PASS         13 s  ended 10:21:07
   check-outline        PASS          8 s  ended 10:21:15
   check-slvt           PASS         17 s  ended 10:21:32
   check-clocks         FAIL        768 s  ended 10:34:20
   flat-timing          FAIL       3318 s  ended 11:29:38
   check-views          FAIL        544 s  ended 11:38:42
   sim-scan             PASS        740 s  ended 11:51:02

The commit line gives the clone's commit at the start; the three ECO fixes
pulled in at 06:29 are not in it. The run took 6 hours 16 minutes, over the
six hours that it must fit: the stopped ECO round took 70 minutes and the
flat timing 55. ``top_final`` failed because its ECO round was stopped by
hand, ``top_views`` because it found no GDS to copy, and the top's
sign-off, clock check, flat timing and view check on the misses above.
After the run, ``make top-views`` wrote the top's views again with the GDS
(11:42 to 11:52), and ``make check-views`` was run on them by hand
(12:04): it passes, the top's LEF and GDS read back, the GDS box equals
the LEF's, and every Liberty model lies within 5 ps of its netlist at SS, TT
and FF at both levels.

``runs/pictures/eis_top_route.png`` and its small copy in the README are now
those that the final stage of ``signoff-4`` drew (without the power grid).
