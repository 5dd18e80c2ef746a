eis_tile routed to GDS
======================

This run (``tile-5``) took the tile from global placement to the GDS and
its hand-off views, with ``make tile-global``, ``make tile-route``,
``make tile-final`` and ``make tile-views``. Placement, the clock tree and
global routing ran at 7 threads, detailed routing at 8.

Cause and fix
-------------

Detailed routing of ``tile-4`` stalled at about 4,000 violations after
three passes of 1.1 to 1.6 hours each (see the record of that run). Its
placement had packed a band below the north edge to 84 to 101% and many
bins in the middle to 75 to 95%, and global routing had put 53% of M2's
and 57% of M3's derated capacity to use while M5 and M6 stayed at 24% and
15%. Three changes went into this run:

- Global placement is routability-driven, with the same layer adjustment as
  global routing.
- The slice placer puts one flop of a register bit in a row where the
  stage's band has rows to spare, not two.
- Global routing keeps 40% of M2 and 30% of M3 for the detailed router,
  and 20% of M4 to M6, in place of a flat quarter.

The clock tree is now built of SLVT BUFx12 buffers, since the LVT tree of
``tile-4`` missed the specification's mean insertion delay.

Cell density of the placed tile in 5 um bins is now 55 to 70% in most of
the core. The band below the north edge, where the coordinate pipeline's
last stages and the store's registers sit, still reaches 79 to 98%, and a
block of about 8 x 35 um at the east edge stays empty.

Stages
------

Slack is setup at SS and hold at FF in ``func`` with 5% OCV, on wire
parasitics estimated from placement up to the clock tree and from the
global route after it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - global placement, before repair
     - -159.2
     - -2,817
     - not run
     - not counted
     - not counted
   * - placement
     - 9.6
     - 0
     - -0.1 (1 endpoint)
     - 42,688
     - 7,645 (59.7% of the core)
   * - clock tree, repaired
     - 10.2
     - 0
     - 8.0
     - 45,540
     - 8,121 (63.4%)
   * - global route, before repair
     - -162.7
     - -5,536
     - -23.2 (11 endpoints)
     - 45,540
     - 8,121
   * - global route, repaired
     - 5.2
     - 0
     - 8.1
     - 45,603
     - 8,130 (63.4%)

The tree reaches 11,307 registers with an insertion delay of 270.3 to
316.9 ps (mean 297.1 ps) and 46.7 ps of skew at SS, and 157.7 to 187.3 ps
(mean 177.2 ps) and 29.5 ps at FF. Hold repair took 518 buffers after the
tree and 55 after global routing, against 3,292 in ``tile-4``. Global
routing needed 31 extra rip-up passes to reach no overflow.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)
   M2        228709   120068   52.50%
   M3        422772   244078   57.73%
   M4        354199   149009   42.07%
   M5        341091    87579   25.68%
   M6        244422    34731   14.21%

Detailed routing
----------------

Detailed routing ran three passes (iterations 0 to 2) and stopped there by
design, in 3 hours 3 minutes at 8 threads and up to 21 GB. Pin access took
8 minutes.

.. code-block:: text

   pass 0: 18,984 violations, elapsed 0:50:22
   pass 1:  4,132 violations, elapsed 1:15:03
   pass 2:  3,288 violations, elapsed 0:57:04
   363,881 um of wire, 555,511 vias

Against ``tile-4`` the first pass left 18% fewer violations and the second
14% fewer. The 3,288 left are mostly on M2 and M3, as before.

.. code-block:: text

   Viol/Layer      M2   V2    M3   V3    M4   V4   M5   V5   M6
   CutSpcTbl        0    0     0  105     0   49    0   17    0
   EOL            118    0    37    0    53    0   10    0    2
   Metal Spacing   73    0   634    0   151    0   59    0   15
   Recheck        227    0   167    0    27    0    2    0    0
   Short          106   10   178    0    82    4   22    2    5
   eolKeepOut     606    0   172    0   264    0   69    0   12

``check_antennas`` found no violations. The kit's technology LEF has no
antenna rules, so it has nothing to find and no diode was inserted.

Timing on extracted parasitics
------------------------------

The final stage adds fill and extracts the routed tile with the kit's
extraction rules.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - slew violations
   * - detailed route, extracted
     - -32.8
     - -59.9
     - 2.3
     - 33
   * - final, extracted
     - -32.8
     - -59.9
     - 2.3
     - 33

On the extracted wires the tree reaches the registers at 238.9 to
303.2 ps (mean 268.8 ps) with 64.4 ps of skew at SS, and at 137.4 to
183.5 ps (mean 159.3 ps) with 46.2 ps at FF. Mean insertion is inside the
specification's 300 ps, but skew is over its 44 ps at both corners. Setup
lost 38 ps from the global route's estimate, against the 20 to 45 ps gain
that smaller blocks showed. No ECO round was run, since its routing would
have taken another two passes over the whole tile.

The slice check of the final database passed: all 3,191 slice register
bits lie in their columns. The floorplan check passed, with 63.8% of the
core used without fill.

.. image:: pictures/eis_tile_route.png

The picture shows the routed tile without the power grid. The coordinate
pipeline's slices fill the north half and the filter's the south-west; the
empty block at the east edge is visible beside the output logic.

Sign-off
--------

``signoff run signoff/eis_tile.toml`` ran every check on the final tile
twice. The first run ended in ``SIGNOFF FAIL``, since eight rows of the
pending list covered checks that now pass and the run had no record row.
With those rows removed, the second run, with ``--record``, ended in
``SIGNOFF OPEN``: every failing item stands in ``signoff/pending``. Its
figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN eis_tile (not signed off): 15 passed; open: gatesim, equiv,
   rtl, structure, routing, power, ir, drc, lvs, slack, electrical

.. code-block:: text

   PASS  lock, size, design, bench, exceptions, constrained, sdc, coverage,
         mutants, crossings, grid, clocks, placement, parasitics, corners
   OPEN  drc          3 of 13 items passed
   OPEN  lvs          6 of 7 items passed   (125 shorts)
   OPEN  routing      4 of 33 items passed
   OPEN  equiv        4 of 5 items passed   (14 registers differ)
   OPEN  rtl          3 of 5 items passed
   OPEN  gatesim      0 of 20 items passed
   OPEN  power, ir    0 of 1 items passed   (workload fails on the final netlist)
   OPEN  slack        29 of 30 items passed (setup -32.8 ps at SS in func)
   OPEN  electrical   7 of 13 items passed  (33 slew misses at SS)
   OPEN  structure    5 of 6 items passed   (62 unread inputs)

The most serious miss is functional. Equivalence finds that the next
states of 14 registers in stage 2 of one multiplier
(``u_coord.g_unit[6].g_narrow.u_mul``) differ from the synthesized
netlist, and every bench case fails on the final netlist at every seed
(``basic``: sample (2, 0) byte 0 is 0x40, expected 0x2d).

The input cones of every register were then traced in the synthesized and
the final netlist, through buffers down to registers, ports and tie cells.
Exactly these 14 registers differ: their cones read
``u_store.g_active[0].row_q[90]`` in place of
``u_coord.g_unit[6].g_narrow.u_mul.s1_two_q[0]``. In the placed database
the repair buffer ``wire4175`` is driven by ``s1_two_q[0]``, and after the
clock tree stage by ``row_q[90]``. The buffer drove both that register's
functional loads and the scan link towards ``scan_out``. When the chains
were restitched by clock leaf, the script took that buffer's input as the
chain's end and moved it to the new last flop, and the functional loads
moved with it.

The restitching script now moves the ``scan_out`` port itself and removes
the link buffers that are left without loads. The clock tree stage was run
again with the fix on the same placement, outside the build. Traced the
same way, its netlist has no register whose cone differs from the
synthesized netlist, with the same timing (WNS +10.2 ps, hold +8.0 ps) and
18 idle link buffers removed. This tracing compares which registers, ports
and ties feed each register, not the logic between them, so it is no
equivalence proof. The tile has not been routed again with the fix.

The synthesized netlist fails gate simulation only from the seed2 and
all-ones start states, on the AXI master's R FIFO head ID assertion. That
failure has not been looked into.

The routing violations left by the third pass account for the DRC markers,
which the deck found in the 36 of 144 windows it ran on, and for the LVS
shorts. The scan shift simulation passes on the final netlist, with 8
chains of 1,413 or 1,414 flops.

What is not done
----------------

No ECO round was run. The tile must be rebuilt from its clock tree stage
with the fixed restitching before its layout can be used. The routing
violations, the setup miss of 32.8 ps and the 33 slew misses are open.

Run tile-6
----------

This run rebuilt the tile from its clock tree stage with the fixed
restitching script, at the same thread counts: ``make tile-views``, then
``signoff run signoff/eis_tile.toml --record -j 5``. The clock tree stage
gave the same figures as in ``tile-5`` (WNS +10.2 ps, hold +8.0 ps, 297.1 ps
mean insertion with 46.7 ps skew at SS) and removed 18 idle link buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - routing violations
   * - global route, repaired
     - 2.3
     - 0
     - 7.8
     - 45,574
     - not routed
   * - detailed route, extracted
     - -3.4
     - -9.3
     - 2.4
     - 45,574
     - 19,311, then 4,047, then 3,354
   * - final, extracted
     - -3.4
     - -9.3
     - 2.4
     - 45,574
     - 3,354

Detailed routing took 3 hours 7 minutes at 8 threads. On the extracted
wires the tree reaches the registers at 241.1 to 295.1 ps (mean 270.2 ps)
at SS. The project's clock check on the sign-off's parasitics gives
skew of 54.0 ps at SS, 44.8 ps at TT and 39.7 ps at FF against the
specification's 44 ps, with mean insertion of 270.2, 202.1 and 165.2 ps.
The slice check (3,191 bits, none outside their columns) and the floorplan
check pass on the final database.

The whole sign-off run ended in ``SIGNOFF FAIL``. Equivalence, gate
simulation, structure, power and IR drop now pass in every item, and they
failed only because their rows were still in the pending list. The other
failure is new: 3 register clock pins are over the 60 ps clock slew limit
at TT (worst ``u_queue.g_entry[9].pos_x_q[1]`` at 66.6 ps). The pending
list was brought up to date, and ``signoff run --only
structure,equiv,power,ir,clocks`` then ran again with its own output
folder.

.. code-block:: text

   SIGNOFF FAIL eis_tile (not signed off): 14 passed; failed: gatesim, equiv,
   structure, power, ir, clocks; open: rtl, routing, drc, lvs, slack,
   electrical

   FAIL  equiv        5 of 6 items passed
         fail pending/*: nothing fails under the pending row eis_tile:equiv
   FAIL  gatesim      20 of 21 items passed
         fail pending/*: nothing fails under the pending row eis_tile:gatesim
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.003404 ns, 5 of 22815 endpoints miss
   OPEN  lvs          6 of 7 items passed
         fail shorts: 146 shorts
   OPEN  rtl          3 of 5 items passed
         fail registers: 1519 of 11268 registers' next states differ

The final netlist now passes every bench case in gate simulation from
every start state, and equivalence with the synthesized netlist is proved.
The workload gives 25.6 mW. The rtl check still fails on 1,519 registers.
Outside the build, they were traced to two synthesis steps that the check
cannot pair: the phase rings of ``u_coord`` packed two to a memory word,
and ``u_lookup.look_index_q`` recoded to one-hot. A synthesis script that
maps register arrays word by word and keeps state encodings passed the rtl
check on a synthesized netlist there. It is not in the flow yet, since it
reruns the whole tile.

The restitching fix leaves 6 of the 8 ``scan_out`` ports on their last
flop's output, and the electrical check now reports them as ports without
a buffer.

No ECO round was run on ``tile-6``, since the ECO stage's detailed routing
would rework all 3,354 violations left. The routing violations, the DRC
markers and LVS shorts that come from them, the 3.4 ps setup miss, the 8
slew misses, the 3 clock slew misses, the clock skew and the rtl check are
open.

The rerun of the five checks after the pending list was brought up to date
ended in ``SIGNOFF PARTIAL``: structure, equivalence, power and IR drop
pass in every item, and clocks is open under its new row.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   OPEN  clocks       8 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed

Run tile-7
----------

This run rebuilt the whole tile from synthesis with four changes, at the
same thread counts (``make tile-views``):

- Synthesis maps register arrays to flops word by word before ``synth``
  and keeps state encodings (``-nofsm``), so that the rtl check can pair
  the phase rings of ``u_coord`` and ``u_lookup.look_index_q``. The netlist
  has 42,194 cells and 11,306 flops, against 42,230 and 11,307 before.
- The clock tree stage buffers each ``scan_out`` port that restitching
  leaves on its last flop's output. All 8 ports got a BUFx2 beside the
  port.
- Detailed routing stops after its second pass. The third pass of
  ``tile-6`` took an hour to remove 693 of 4,047 violations.
- The abstract's obstructions cover the whole die, so that the LEF of the
  views no longer moves by a few nanometres with each route. The top
  placed on the ``tile-6`` views then holds the same LEF as this run's.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - routing violations
   * - placement
     - 7.4
     - 0
     - 0.2
     - 42,664
     - not routed
   * - clock tree
     - 10.1
     - 0
     - 7.6
     - 45,845
     - not routed
   * - global route, repaired
     - -1.4
     - -1.4
     - 8.0
     - 45,906
     - not routed
   * - detailed route, extracted
     - -13.8
     - -29.7
     - -3.8
     - 45,906
     - 13,867, then 3,978
   * - final, extracted
     - -13.8
     - -29.7
     - -3.8
     - 45,906
     - 3,978

Detailed routing took 2 hours 8 minutes at 8 threads for two passes. On the
extracted wires the tree reaches the registers at 244.4 to 285.6 ps (mean
264.1 ps, 41.2 ps apart) at SS and at 141.1 to 170.0 ps at FF. The slice
check (3,191 bits, none outside their columns), the floorplan check and the
scan shift simulation (8 chains of 1,413 or 1,414 flops) pass on the final
database and netlist.

The whole sign-off run (``signoff run signoff/eis_tile.toml -j 4
--record``, 76 minutes) ended in ``SIGNOFF FAIL``: 20 checks passed, and
clocks failed only on its pending row, since no clock pin is over the slew
limit any more. The rtl check now passes in every item, so synthesis no
longer hides registers from it. Power is 25.68 mW on the workload at TT and
IR drop 0.53% on VDD and 0.50% on VSS.

.. code-block:: text

   SIGNOFF FAIL eis_tile (not signed off): 20 passed; failed: clocks; open:
   routing, drc, lvs, slack, electrical

   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.01383 ns, 3 of 22813 endpoints miss
         fail hold/func/FF: -0.003251 ns, scan_in[3] to u_queue.g_entry[12].pos_x_q[15]/SI
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 26 pins over; worst _38444_/C 0.3484 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed
         fail shorts: 168 shorts
   OPEN  drc          3 of 9 items passed (129 markers in 6 rules)

Against ``tile-6`` the tile gained the rtl check, the port buffers and the
clock slew, and lost 10.4 ps of setup and 8.6 ps of hold at sign-off.
Detailed routing left 69 violations fewer after two passes than ``tile-6``
did, and 624 more than ``tile-6`` left after its third. The setup misses are on the path from ``u_coord.mat_row_q`` into the
first stage of ``u_m20``, and the hold miss is on a scan input, which the
flow's shift repair left at 4 ps of margin on the placement estimate. No
ECO round was run.

Run tile-8
----------

Run ``tile-8`` placed the tile again from ``tile-7``'s floorplan with the
slice columns spread over their units' rows in stage order, and routed it
past the router's full passes. It answers two closure findings: the north
band packed past what the router can serve (C2), and routing stopped inside
the full rip-up passes (C1).

In ``tile-7`` each stage's slice flops stood in an equal band of rows, so the
coordinate pipeline's widest middle stages put up to 40% fixed flops into the
north rows. The global placer counts fixed cells at its target density and
packed the logic around them. With each column's flops spread evenly over the
unit's rows, in stage order, the fullest 5 um bin after placement
(``flow/checks/bin_density.tcl``) fell from 90.3% to 78.4%, and the global
placer's routability mode ran to its end, where it had given up before.

.. list-table:: Placement and global route, ``tile-7`` against ``tile-8``
   :header-rows: 1

   * - figure
     - tile-7
     - tile-8
   * - fullest 5 um bin after placement
     - 90.3%
     - 78.4%
   * - setup WNS after placement, SS (ps)
     -
     - +10.0
   * - clock skew at the clock stage, SS (ps)
     - 39.6
     - 51.1
   * - mean insertion at the clock stage, SS (ps)
     -
     - 298.9
   * - global route wirelength (mm)
     - 452
     - 431
   * - setup WNS after global route and repair, SS (ps)
     - -1.4
     - +4.3
   * - hold WNS after global route and repair, FF (ps)
     - 8.0
     - 7.9

The stages took 665 s (global placement), 306 s (detailed placement), 288 s
(clock tree) and 310 s (global route with repair) at 7 threads. The skew at
the clock stage rose from 39.6 to 51.1 ps. It is read on estimated wires, and
``tile-7`` met the 44 ps target only after routing (41.2 ps), so the routed
figure of the new placement is still to be seen.

Detailed routing ran at 10 threads with ``-droute_end_iter 20``. The log
gives the markers after each iteration:

.. list-table:: Detailed routing of ``tile-8``
   :header-rows: 1

   * - iteration
     - kind
     - markers left
     - time (min)
   * - 0
     - full pass
     - 18,304
     - 31.9
   * - 1
     - full pass
     - 3,547
     - 46.8
   * - 2
     - full pass
     - 2,662
     - 38.8
   * - 3
     - repair
     - 281
     - 29.7
   * - 4
     - repair
     - 83
     - 24.3
   * - 5
     - repair
     - 77 at 30% of the iteration
     - not finished

After iteration 2 about seven tenths of the markers were end-of-line and
spacing markers on M2, V2 and M3. Iteration 2 left 2,662, fewer than the
3,978 that ``tile-7`` kept after its two passes. The repair iterations then
cleared 97% of what was left in two iterations. Each repair iteration still
took 24 to 30 minutes, close to a full pass, since the router sets up every
region before it finds it clean. The run was cut off in iteration 5 when its
machine was shut down, so no ECO round, final stage, extraction or sign-off
ran on ``tile-8``. The marker reports of each iteration were lost with the
machine, so the classes of the last 77 markers are not known.

Two changes followed. The routing stage now ends after iteration 5 on 14
threads, where the end at 20 could have spent several more hours on a class
that stops falling. The global route's layer adjustments moved routes off M2
and M3 (run ``tile-9g``, below).

Run tile-9g
-----------

In ``tile-8`` the global route left M5 and M6 at 21% and 10% of their tracks
while M2, V2 and M3 held about seven tenths of the markers after each routing
pass. Run ``tile-9g`` repeated the global route with repair on ``tile-8``'s
clock tree database with layer adjustments of 0.6 (M2), 0.5 (M3), 0.3 (M4)
and 0.15 (M5 and M6), in place of 0.4, 0.3 and 0.2.

.. list-table:: Global route, ``tile-8`` against ``tile-9g``
   :header-rows: 1

   * - figure
     - tile-8
     - tile-9g
   * - overflow
     - 0
     - 0
   * - M2 demand
     - 100%
     - 70%
   * - M3 demand
     - 100%
     - 79%
   * - M5 and M6 demand
     - 100%
     - 177% and 206%
   * - wirelength
     - 100%
     - 101.5%
   * - setup WNS after repair, SS (ps)
     - +4.3
     - +5.0
   * - hold WNS after repair, FF (ps)
     - +7.9
     - +8.0

No detailed route ran on ``tile-9g``. The first detailed route with these
adjustments is that of the ``make signoff`` run ``signoff-1``.

Run tile-9k
-----------

The placement of ``signoff-1`` (the same as ``tile-8``'s) gave 51.1 ps of
clock skew at SS at the clock stage, against 44 ps and against 39.6 ps in
``tile-7``. Grouping the register clock pins by the clock gate above them
showed each group within 2 to 5 ps, and the groups spread from 276.1 ps
(``u_lookup.u_next_gate``, 77 flops) to 326.7 ps (``u_store.g_load[58]``,
16 flops). The tree builder takes each gate as one sink and does not see how
deep the tree below it is. Adding ``-balance_levels`` gave the same tree to
the picosecond.

The clock stage now hangs each gate whose registers arrive more than 10 ps
after the ungated registers' mean on an earlier net of the tree within
30 um, and puts delay cells in front of every group more than 12 ps early,
with the procedures that the top's clock stage already used (now in
``flow/common/clock_balance.tcl``). Run ``tile-9k`` repeated the clock stage
and the global route with repair on ``signoff-1``'s placement at 2 threads.

.. code-block:: text

   clock gates: 21 late ones hung higher, 30 delay cells in front of early groups
   4_1_tree: clock clk at the slow corner, insertion delay 286.8 to 326.7 ps (mean 302.9) over 11306 registers, skew 39.8 ps
   4_1_tree: clock clk at the fast corner, insertion delay 167.2 to 194.0 ps (mean 178.9) over 11306 registers, skew 26.8 ps

.. list-table:: Clock stage and global route, ``signoff-1`` against ``tile-9k``
   :header-rows: 1

   * - figure
     - signoff-1
     - tile-9k
   * - skew at SS / FF (ps)
     - 51.1 / 30.6
     - 39.8 / 26.8
   * - mean insertion at SS (ps)
     - 298.9
     - 302.9
   * - setup WNS after the clock stage (ps)
     - +9.7
     - +9.7
   * - hold WNS after the clock stage, FF (ps)
     - +7.8
     - +7.2
   * - setup WNS / TNS before global route repair (ps)
     - -124.7 / -2,881.9
     - -111.8 / -1,739.6
   * - setup WNS after global route repair (ps)
     - +5.0
     - +5.1
   * - hold WNS after global route repair, FF (ps)
     - +8.0
     - +8.0
   * - cells after global route repair
     - 45,771
     - 45,858

The figures rest on wire parasitics estimated from placement and from the
global route. The mean insertion reads 2.9 ps over the 300 ps target here.
The routed and extracted mean of ``tile-7`` was 264.1 ps, but its estimate
at the clock stage is not recorded, so the margin after routing is not
known. No detailed route has run on ``tile-9k``.

Run tile-9q
-----------

The markers of ``signoff-1``'s routing gather over the position queue (see
the record of ``make signoff``, section What it shows). Run ``tile-9q``
repeated global placement with ``set_placement_padding -instances`` of two
sites on each side of the 2,453 cells named ``u_queue.*``, to leave room
there for the queue's clock buffers. The global placer did not take the
padding: its instance area (6,725.879 um2), its utilization (57.975%) and
every timing figure after it came out the same as without, to the last
digit. The run was stopped after the clock stage, and per-instance padding
is no means to spread the queue in this flow.

Run tile-9b
-----------

Run ``tile-9b`` put a partial placement blockage of 50% over the area where
the queue had packed (x = 28 to 62 um, y = 8 to 42 um) during global
placement only, and removed it before legalization, since the detailed
placer's row check counts cells under a partial blockage as failures
(``DPL-0004 Placed in rows check failed (193)`` in the first try). It ran
through the clock stage and the global route with repair at 3 threads, with
the committed clock stage of ``tile-9k``. Density is read with
``flow/checks/bin_density.tcl`` in 10 um bins on the repaired global route.

.. list-table:: Global route, ``tile-9k`` against ``tile-9b``
   :header-rows: 1

   * - figure
     - tile-9k
     - tile-9b
   * - fullest 10 um bin
     - 88.9% at (40, 20) um
     - 82.1% at (90, 20) um
   * - densest 30 um window
     - 76.2% at (40, 10) um
     - 74.4% at (70, 80) um
   * - bins at 75% or more
     - 14
     - 11
   * - the blocked area
     - 75.4%
     - 37.2%
   * - clock skew at SS at the clock stage (ps)
     - 39.8
     - 34.5
   * - setup / hold after repair (ps)
     - +5.1 / +8.0
     - +4.7 / +8.0

The blockage moved the queue east rather than spreading it: the peak fell by
7 points and the densest window by 2. No detailed route ran on it, so its
effect on the routing time is not known, and the change was not taken into
the flow. The queue's own density, with its 64 gated branches, goes with it
wherever it is placed.

Runs clk-1 and clk-2
--------------------

Run ``signoff-2n`` missed the clock slew limit at TT (60 ps) on 10 register
clock pins, 87.9 ps at worst, all on the leaf net
``clknet_2_0__leaf_u_fetch.hc_clk``. Read on ``signoff-2n``'s final database,
that leaf's nine flops and its buffer span 53.8 by 13.5 um. The tree builder
split the 49 sinks of ``u_fetch.hc_clk`` into four regions of at most 15
sinks each, with no limit on a region's width, and the leaf also carries a
dummy load (``clkload729``, an INVx8). On ``signoff-2``'s clock-stage
database, 18 leaves span more than 40 um (half perimeter of the pins, the
buffer included) and 226 more than 30 um. The clock stage's own estimate
reads 51.9 ps at most at TT on the register clock pins, so the estimate
does not show the routed miss, and the width of a leaf is the figure that
the clock stage can judge.

Both runs repeated the clock stage alone at 1 thread on ``signoff-2``'s
placement (commit ``ff6bc35`` with the change), beside the top's routing
and the tile's ECO trial.

- ``clk-1``: ``repair_clock_nets -max_wire_length 25`` right after the
  tree. It buffered 67 nets with 116 buffers, trunk nets among them, and the
  mean insertion delay rose to 372.0 ps at SS with 92.4 ps of skew against
  302.9 and 39.8 ps. The run was stopped after the tree's report and the
  change was dropped.
- ``clk-2``: each leaf wider than 40 um is split between its buffer and a
  copy of that buffer fed from the same net, which takes the sinks beyond
  the sinks' median along the leaf's longer side and stands at their
  centre (``split_wide_leaves`` in ``flow/common/clock_balance.tcl``). Each
  half stays one buffer deep. Three rounds split 18, 3 and 1 leaves.

.. list-table:: Clock stage on ``signoff-2``'s placement
   :header-rows: 1

   * - figure
     - signoff-2
     - clk-1 (tree only)
     - clk-2
   * - mean insertion at SS (ps)
     - 302.9
     - 372.0
     - 303.0
   * - skew at SS / FF (ps)
     - 39.8 / 26.8
     - 92.4 / 56.8
     - 40.2 / 26.8
   * - setup WNS after the clock stage (ps)
     - +9.7
     - not run
     - +9.7
   * - hold WNS after the clock stage, FF (ps)
     - +7.2
     - not run
     - +7.4
   * - leaves wider than 40 um / 30 um
     - 18 / 226
     - not read
     - 0 / 210
   * - widest leaf (um)
     - 67.8
     - not read
     - 39.8

The split went into the clock stage. Whether it clears the routed slew at
TT is not known until the tile is routed again and signed off; no detailed
route has run on ``clk-2``.

Run ndr-1
---------

The tile's detailed routing took 3 hours 18 minutes and 34.8 hours of
processor time in run ``signoff-2``, at a peak of 21.0 GB, on 45,231 nets.
Its iteration 0 alone took 6.1 hours of processor time, and its memory
grew to 18 GB while it ran. The routed database showed the cause: the tree
builder had given 487 clock nets, the upper half of the tree's levels, a
non-default rule of its own (``CTS_NDR_0`` to ``CTS_NDR_239``) with the
default width and double spacing on every layer from M1 to M7. The tree
builder applies that rule unless told otherwise, and the clock stage did
not say. On M1 to M3, next to the M1 and M2 rails at 0.27 um, a pin of
such a net leaves the router little room. The ECO trials' rail-to-clock
spacing markers (C21 of the design review) may come from the same rule;
the ECO round on this route shows whether they do.

Run ``ndr-1`` repeated the clock stage, the global route and the detailed
route of commit ``86aa99c`` with ``-apply_ndr none`` added to the tree
builder, on ``signoff-2``'s placement, at the pinned 7 and 14 threads.
From 23:51 to 00:10 a rebuild of the tile to its placement (7 threads) ran
beside it, so the routing's times are those of a busy machine.

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization       11736      5.4     5.4
           1 optimization        1486      5.2    10.6  Lef58EolKeepOut M2 360, Recheck M2 298, Metal Spacing M3 227, Recheck M3 160
           2 optimization        1008      3.3    13.9  Recheck M2 249, Lef58EolKeepOut M2 201, Recheck M3 159, Metal Spacing M3 152
           3 optimization          13      1.5    15.4  Recheck M3 4, Lef58EolKeepOut M2 3, Recheck M2 3, Lef58SpacingEndOfLine M2 1
           4 guides tiles           5      0.1    15.4  Lef58EolKeepOut M2 3, Metal Spacing M3 1, Lef58SpacingEndOfLine M2 1
           5 stubborn tiles          0      0.8    16.2

.. list-table:: Detailed routing of the tile, 14 threads
   :header-rows: 1

   * - figure
     - signoff-2 (tree with the double-spacing rule)
     - ndr-1 (default rule)
   * - markers after iteration 0 / 1 / 2
     - 16,189 / 2,629 / 1,965
     - 11,736 / 1,486 / 1,008
   * - iterations to 0 markers
     - 0 to 6
     - 0 to 5
   * - router's wall time
     - 3 h 18 min
     - 16 min 15 s
   * - router's processor time
     - 34.8 h
     - 3.1 h
   * - router's peak memory
     - 21.0 GB
     - 10.5 GB
   * - wire / vias
     - 346,375 um / 526,128
     - 339,658 um / 512,720
   * - extracted setup WNS at SS (TNS)
     - -20.9 ps (-46.9 ps)
     - -12.5 ps (-23.8 ps)
   * - hold at FF / SS
     - +2.0 / +11.3 ps
     - +0.8 / +13.3 ps
   * - slew and capacitance misses
     - 0
     - 0
   * - clock at SS: insertion (mean), skew
     - 258.5 to 318.9 ps (278.9), 60.3 ps
     - 288.1 to 339.7 ps (306.5), 51.5 ps
   * - clock at FF: insertion (mean), skew
     - 148.1 to 192.3 ps (163.0), 44.2 ps
     - 163.2 to 194.9 ps (176.3), 31.7 ps

Iteration 0 took 5.4 minutes against 29.8, and no later iteration took
more than 5.2 minutes. The clock stage is also that of ``clk-2`` (leaves
split at 40 um), which adds 22 buffers and does not change the router's
load much; the two changes are not separated in this run. Without the
wider spacing the clock wires couple more to their neighbours, and the
mean insertion delay at SS rose by 27.6 ps on the extracted wires; the
skew fell by 8.8 ps. The worst setup path now runs from
``u_queue.issue_q[2]`` to ``u_fetch.h1_pos_y_q[8]``.

The rule went out of the clock stage at both levels (the top's tree had it
on 1,320 nets in run ``top-10b``; its trunk keeps a rule of its own).
