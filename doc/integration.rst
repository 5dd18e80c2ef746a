Integration notes
=================

``eis_top`` is the warp engine of the drone camera SoC, delivered as an ASAP7
hard macro. It sits between the ISP and the video encoder. Its memory and
register ports face west, and the ISP-to-encoder through-bus crosses it from
the west edge to the east edge. Inside, eight ``eis_tile`` partitions sit in
two rows along the north and south edges, with their pins facing a central
spine that holds the 17 SRAMs and the top's logic.

The macro is not signed off. The figures on this page come from run
rebuild-4, the layout of the RTL of commit 16eedbc. Its top is the routed top
of run rebuild-1 after that run's first ECO round, finished with the clock,
timing and last ECO rounds of commit 18f1f23, and its tile is rebuild-1's.

The tile passes (``SIGNOFF PASS``, 28 checks passed). The top fails
(``SIGNOFF FAIL``, 26 checks passed). Its electrical check fails on the slew
at SS, which reaches 353.2 ps against 320 ps on 7 D pins
(``u_axi.g_r_entry[*].data_q[236]``) in ``func`` and ``shift``. Its clocks
check fails only because the project's list of pending misses still holds a
row for the port skew, and that row no longer covers any miss. Every item of
the clocks check passes. The IR drop is open, because ``VSS`` drops 2.14%
against the top's 2% share. In the top's sign-off, setup and hold are met at
every corner in ``func`` and ``shift``, the worst setup with 4.7 ps at SS
and the worst hold with 5.0 ps at FF, and every port register lies within
the port-skew limit at every corner. The route has no marker and no short.
The DRC deck, run on 330 of the die's 1,650 windows, finds no marker outside
the rules that stock blocks break, and the GDS's metal and vias trace to the
cells' pins without a short or an open. The clock tree misses its insertion
and skew targets (see Insertion delay).

The clock, port, scan, view and grid figures on this page were measured
with ``make integration-figures`` on the hand-off views and the final DEF of
rebuild-4. The IR, power and sign-off figures come from the reports of the
two sign-offs of that run.

Outline and pins
----------------

The macro is 492.156 x 327.780 um, with its origin at the lower-left corner.
Place it unrotated (R0), so that the AXI and APB pins face west.

Every signal pin is a rectangle of 0.084 x 0.024 um on M4 (the layer's
minimum area at its width), which starts at the die edge and is centred on
one of the macro's horizontal M4 tracks. These tracks lie at 0.012 um plus
multiples of 0.048 um from the lower edge. If your M4 tracks start at the
same offset, a y position of the macro that is a multiple of 0.048 um puts
each pin on one of your tracks.

The pins stand in bands next to the spine, which runs from y = 119.880 to
207.900 um. On the west edge the AXI write channels and scan take the band
south of the spine (63.180 to 119.880 um), and the AXI read channels and APB
the band north of it (207.900 to 269.190 um), with up to two pins in each of
the macro's 0.270 um rows. The through-bus input, ``clk`` and ``rst_n`` take
the spine's height on the west edge at one pin a row, and the through-bus
output takes the same height on the east edge. The rest of both edges and
the whole of the north and south edges hold no signal pin. Every bus runs
from bit 0 at its south end to its highest bit at its north end.

.. list-table:: Signal pins of run rebuild-4, from south to north
   :header-rows: 1

   * - ports
     - pins
     - edge
     - pin centres, y (um)
     - pitch, mean and least (um)
     - order from south to north
   * - ``scan_*``
     - 19
     - west
     - 63.276 to 65.964
     - 0.149, 0.096
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 358
     - west
     - 66.060 to 119.772
     - 0.150, 0.096
     - ``axi_bresp``, ``axi_awburst``, ``axi_awsize``, ``axi_bid``,
       ``axi_awid``, ``axi_awlen``, ``axi_wstrb``, ``axi_awaddr``,
       ``axi_wdata``, ``axi_wvalid``, ``axi_wready``, ``axi_wlast``,
       ``axi_bvalid``, ``axi_bready``, ``axi_awvalid``, ``axi_awready``
   * - ``isp_valid``, ``isp_data[134:0]``
     - 136
     - west
     - 120.012 to 163.212
     - 0.320, 0.240
     - ``isp_valid``, ``isp_data``
   * - ``clk``, ``rst_n``
     - 2
     - west
     - 163.500 and 164.028
     - 0.528
     - ``clk``, ``rst_n``
   * - ``isp_data[271:135]``
     - 137
     - west
     - 164.316 to 207.756
     - 0.319, 0.240
     - ``isp_data``
   * - ``axi_ar*``, ``axi_r*``
     - 324
     - west
     - 207.996 to 256.428
     - 0.150, 0.096
     - ``axi_arready``, ``axi_arvalid``, ``axi_rlast``, ``axi_rready``,
       ``axi_rvalid``, ``axi_rdata``, ``axi_araddr``, ``axi_arlen``,
       ``axi_arid``, ``axi_rid``, ``axi_arsize``, ``axi_arburst``,
       ``axi_rresp``
   * - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - 84
     - west
     - 256.668 to 269.100
     - 0.150, 0.096
     - ``apb_enable``, ``apb_ready``, ``apb_sel``, ``apb_slverr``,
       ``apb_write``, ``irq``, ``pclk``, ``presetn``, ``apb_rdata``,
       ``apb_wdata``, ``apb_addr``
   * - ``enc_data``, ``enc_valid``
     - 273
     - east
     - 120.012 to 207.756
     - 0.323, 0.240
     - ``enc_data``, ``enc_valid``

The two pins of a row stand 0.096 um apart, which leaves 0.072 um between
them, three times the M4 spacing. At most 68 pins lie in any 10 um of the
west edge and 32 on the east edge. The through-bus output keeps the input's
bit order, so each bit leaves the east edge at most 0.816 um south of the
height at which it enters on the west edge.

These figures were read from the final DEF of run rebuild-4, which holds all
1,333 signal pins as ``flow/eis_top/pins.tcl`` placed them. The LEF of the
same run holds the same 1,333 pins, all on M4, and the ends of its bands lie
at the positions in the table.

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline, so you can route nothing across the macro. The macro routes
its signals on M1 to M7 and its power grid on M8 and M9 (see Power). Traffic
between the ISP and the encoder crosses on the through-bus, and any other net
must go around the macro.

Clocks
------

Drive ``clk`` at up to 1.125 GHz (0.888 ns). It clocks the core, the tiles,
the SRAMs, the AXI port and the through-bus. Drive ``pclk`` at up to 200 MHz
(5.0 ns). It clocks only the 84 registers of the APB slave. In functional
mode ``clk`` must run at least twice the frequency of ``pclk``. The two
clocks are asynchronous to each other. In scan shift the tester drives both at
100 MHz.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the rising clock edge after the port, on the
extracted wires of run rebuild-4. Each arrival is the midpoint of the early
and the late arrival under the 5% derates of ``eis_top.sdc``. The figures
were measured with ``sta`` on the top's hand-off netlist, SPEF and
constraints, with the tile's Liberty views in place of the tiles. The means
agree with the clock figures of the top's sign-off in rebuild-4 to 0.1 ps.

A tile's registers are counted as the arrival at its ``clk`` pin plus the
tile's own insertion from the root of its tree. That insertion is the mean
arrival at the tile's 11,306 flops less the arrival at the first cell on
its ``clk`` net, both measured with ``sta`` on the tile's hand-off netlist,
SPEF and ``eis_tile.sdc``. It is 246.3, 187.1 and 155.7 ps at SS, TT and FF,
and the short wire from the pin to the root is left out. Within a tile the
registers spread over 51.5, 38.9 and 31.8 ps.

.. list-table:: Clock arrival after the port, run rebuild-4 (ps)
   :header-rows: 1

   * - clock pins
     - SS
     - TT
     - FF
   * - ``clk``, mean over the top's 19,611 registers
     - 521.0
     - 402.6
     - 335.9
   * - ``clk``, the top's 19,595 flops
     - 485.5 to 573.0
     - 373.1 to 452.2
     - 308.9 to 384.4
   * - ``clk``, spread of those flops (of the middle 96%)
     - 87.5 (67.3)
     - 79.1 (61.3)
     - 75.5 (57.6)
   * - ``clk``, the 8 tiles' ``clk`` pins
     - 275.1 to 281.1
     - 219.6 to 233.7
     - 187.8 to 206.8
   * - ``clk``, the tiles' registers, mean of each tile
     - 521.4 to 527.4
     - 406.8 to 420.8
     - 343.6 to 362.5
   * - ``clk``, the tiles' registers, all
     - 503.0 to 560.6
     - 391.8 to 444.8
     - 330.9 to 381.6
   * - ``clk``, the 16 lockup latches
     - 304.9 to 425.7
     - 242.1 to 336.6
     - 205.8 to 285.9
   * - ``clk``, the 17 SRAM clock pins (estimate)
     - 419.5 to 541.1
     - 326.0 to 436.1
     - 272.6 to 375.7
   * - ``pclk``, mean over its 84 registers
     - 121.3
     - 87.1
     - 67.9
   * - ``pclk``, the 84 registers
     - 51.0 to 131.2
     - 36.9 to 94.2
     - 28.9 to 73.7

The 19,611 registers of the first row are the top's flops and its 16
lockup latches. The SRAM arrivals are estimates, because the SRAMs' clock
pin load comes from their typical-only Liberty model.

Balance your tree so that your registers that exchange data with the macro
are clocked one mean insertion after the macro's clock pin. Treat ``clk`` as
a sink with 521.0 ps at SS, 402.6 ps at TT and 335.9 ps at FF, and ``pclk``
with 121.3, 87.1 and 67.9 ps. The port budgets count from a register
clocked at about these means. The Liberty views time each port from its
clock pin with the insertion included, so a timing run of the SoC with them
needs no latency setting for the macro.
Of the insertion at SS, 142.3 ps lie between the ``clk`` pin and the output
of the trunk's third repeater (``clock_centre``) at the die's centre.

The tree misses the specification's targets at SS. Its mean insertion is
521.0 ps against 500 ps. Its skew is 87.5 ps over the flops and 268.1 ps
with the lockup latches, against 44 ps. The lockup latches are clocked from
other branches on purpose. Every tile is clocked later than the top's
flops. Of the 24 tile alignments at the three corners, 13 lie within 10 ps
of the mean of the top's flops, and the worst is 26.6 ps (``u_tile_5`` at
FF).

The sign-off's skew check of the port registers passes at every corner. The
2,996 port registers of ``clk`` lie at most 32.4 ps from the mean at SS,
33.9 ps at TT and 34.9 ps at FF, against 44.4 ps, the worst being
``u_axi.g_r_entry[0].data_q[40]``. The 84 port registers of ``pclk`` meet
their limit.

The sign-off reads the clock slew at TT on the clock pins of the
registers, which are the 19,695 flops and lockup latches of both clocks.
Every one meets the 60 ps limit, the worst
(``u_control.u_regfile.cam_q[51]``) with 54.0 ps. The ``CLK`` pins of the
clock gates are not held to this limit. On leaves routed on M2 and M3 they
reach about 200 ps at TT, a figure read on the top of run rebuild-1 and not
measured again in rebuild-4.

Clock gating and test enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register bank with an enable, in both clock domains, is clocked through
an ``eis_clock_gate``, which holds the kit's ``ICGx1_ASAP7_75t_R``. Its test
enable is ``scan_en``, so with ``scan_en`` at 1 every gate is open and the
flops shift. You must hold ``scan_en`` at 0 in functional operation, as the
``func`` constraints assume. A gated bank that is reset opens its gate during
the reset, so a synchronous reset reaches it while its enable is low. The
macro has no clock enable or clock request towards the SoC, and you must keep
``clk`` and ``pclk`` running through every reset. ``pclk`` may stop between
APB accesses, outside a reset.

APB clock crossing
~~~~~~~~~~~~~~~~~~

An APB access crosses into ``clk`` with a four-phase handshake. The APB slave
loads the address and write data into held registers and raises a request,
which a two-stage synchronizer takes into ``clk``. The register file performs
the access, registers the read data and error and raises an acknowledge,
which a second two-stage synchronizer brings back to ``pclk``. The slave then
drives ``apb_ready`` and ``apb_slverr`` from registers, and it takes the next
access only after it has seen the acknowledge fall. One write takes 29
``clk`` cycles, or 6 ``pclk`` cycles at 200 MHz, in the bench's
``apb_reset`` run on the RTL and on the final netlist in the top's sign-off
of rebuild-4. An access that arrives while a job's parameters are being
broadcast waits until the broadcast ends.

The constraints bound each path between the clocks to one ``clk`` period
(888 ps) with no hold check, and the held address and data to 1,332 ps. The
crossing lies wholly inside the macro, so you need no constraint of your own
for it. The sign-off's crossing check passes in rebuild-4.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk``. It
is registered at the west edge, once more in the spine and once in each tile.
``presetn`` belongs to ``pclk``. The minimum lengths count cycles of both
clocks. The interface description gives the lengths and what each reset does
alone (Lignite-EIS interface, sections Where requests meet and Reset
lengths), which the table sums up.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - asserted alone
   * - ``rst_n``
     - 24 ``clk`` cycles and 4 ``pclk`` cycles
     - The core, the tiles and the AXI master go idle and abandon their
       transactions, and the register file returns to its reset values. The
       AXI valids and readies and ``irq`` are low from the first ``clk`` edge
       that samples ``rst_n`` low. The APB side refuses accesses with ``apb_slverr`` until
       it has seen the reset end. The through-bus keeps running.
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - The APB slave goes idle and gives up an access in flight. A job in
       progress carries on.

The AXI master drops its transactions in flight, so you must reset the
interconnect's port for this master together with ``rst_n``. You can start
an APB access in the first ``pclk`` cycle after ``presetn`` rises. After
``rst_n`` rises, the APB side takes up to 3 ``pclk`` cycles to see it and
answers earlier accesses with ``apb_slverr`` and no effect. To stop a job
without a reset, write ``CTRL.ABORT`` and wait for ``STATUS.ABORTED``.

The through-bus has no reset. ``enc_valid`` follows ``isp_valid`` from the
second ``clk`` edge after power-up, so drive ``isp_valid`` to a known level
from power-up. ``enc_data`` stays unknown until the first word has passed,
and the encoder must read it only with ``enc_valid``.

Memory port
-----------

The engine is a master on a 256-bit AXI4 port of the NoC. It issues only
single-beat 32-byte reads and writes (INCR, length 0, size 5). Reads use
ARID 0 to 7 for the tiles' refills and 8 for the gyro table. Writes use
AWID 0. ``axi_rready`` comes from a register in front of an 8-beat read
FIFO.

To sustain the specified throughput, the NoC must return read data within
200 ``clk`` cycles of the read address handshake. Each tile's position queue
covers 256 cycles of lookahead, and the refill path inside the engine and
the round robin between tiles take up to about 58 of them (Lignite-EIS
specification, section Throughput and sizes). With a NoC that answers each
read 200 cycles after its address handshake and never stalls, the bench's
``workload`` run gives 1.309 samples a cycle against the 1.272 required
(the top's sign-off in rebuild-4). A longer latency slows the engine down
but does not change its output. The ``farfill`` run holds back a tile's read
data, and the ``awstall`` run holds ``axi_awready`` low for 1,200 cycles, and
both pass in the same sign-off, on the RTL and on the final netlist.

Place every source plane, the gyro table and the output plane on 32-byte
boundaries, with row strides that are multiples of 32 bytes.

Through-bus
-----------

``isp_valid`` and ``isp_data`` (272 bits) reach ``enc_valid`` and
``enc_data`` two ``clk`` cycles later, through two register stages placed at
one and two thirds of the macro's width. ``make check-latency`` measured 2
cycles on 3,367 words in simulation of the RTL. The bus has no ready and no reset, so the encoder must
take a word in each cycle in which ``enc_valid`` is 1, also while ``rst_n``
is low.

Port timing
-----------

A port budget is the part of the period that lies outside the macro. It
counts from the mean clock arrival at the macro's registers, which is given
under Insertion delay. The minimum delay of each port is 0, so an input must
not change before that mean arrival, and the macro holds an output until it.
Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``axi_*``
     - ``clk``
     - 360 ps in and out
     - 2.5 ns
   * - ``isp_*``, ``enc_*``
     - ``clk``
     - 400 ps
     - 2.5 ns
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
   * - ``rst_n``, ``irq``, ``scan_en``
     - ``clk``
     - 360 ps
     - 2.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 360 ps
     - 2.5 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 360 ps
     - 2.5 ns

In ``shift`` each port has 25% of the 10 ns period. ``scan_en`` is held
constant in each mode (see Scan).

The table below gives the worst slack at each interface in ``func``, with
setup at SS and hold at FF, where each is worst. It was measured with
``sta`` on the hand-off views of run rebuild-4 (netlist, SPEF and the tile's
Liberty), with ``eis_top.sdc`` as written. That file counts the port delays
from the clock arrival at two reference registers, and not from the mean
arrival itself (see Hand-off views). The ``clk`` register is clocked 0.1,
3.3 and 5.3 ps before the mean arrival at SS, TT and FF, and the ``pclk``
register 6.6, 4.5 and 3.3 ps after it. Where the register is clocked after
the mean, as for ``pclk``, the slack of an input in the table is that much
worse for setup and that much better for hold than it would be from the mean
arrival itself. Where it is clocked before the mean, as for ``clk``, the
input gains for setup and loses for hold. An output moves the other way
round in both cases. Under the derates, ``sta`` takes the reference
register's late arrival for setup and its early arrival for hold, with no
pessimism removed against the capturing register, and the table keeps this.

.. list-table:: Port slack in func, run rebuild-4 (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - AXI inputs
     - 5.8
     - 9.4
   * - AXI outputs
     - 186.0
     - 44.0
   * - ``isp_*``
     - 39.5
     - 9.7
   * - ``enc_*``
     - 40.0
     - 75.4
   * - APB inputs and ``presetn``
     - 2,111.3
     - 7.5
   * - APB outputs
     - 2,305.8
     - 10.0
   * - ``rst_n``
     - 46.3
     - 23.5
   * - ``irq``
     - 332.5
     - 74.9
   * - ``scan_in``
     - 181.8
     - 10.7
   * - ``scan_out``
     - 355.1
     - 42.8

Every interface meets its budget in ``func`` at SS, TT and FF, so you can
use the port budgets as given.

The top's sign-off in rebuild-4 meets every setup and hold path at every
corner in both modes. The worst setup, 4.7 ps at SS, is the input path from
``axi_wready`` to ``u_axi.w_done``, which the table gives with 5.8 ps. The
worst hold, 5.0 ps at FF, lies inside the macro. Every output meets its
budget at SS, TT and FF in both modes. The output hold figures of the table
agree with the output items of that sign-off to 0.1 ps. The table's output
setup figures lie 1.2, 4.9 and 7.6 ps below the sign-off's at SS, TT and FF.
The inputs in ``shift`` were not measured port by port.

Scan
----

Every flop of the macro is a scan flop on one of nine chains, each from
``scan_in[n]`` to ``scan_out[n]`` on the west edge. Chain n (0 to 7) is
clocked by ``clk`` and passes through the top's flops of its region and the
eight chains of ``u_tile_n``. A lockup latch sits where it enters the tile
(``scan_lockup_in_n``) and one where it leaves (``scan_lockup_out_n``). Each
latch is clocked from the launching side and holds its data for half a
period across the skew between the top's tree and the tile's. Chain 8 holds
the ``pclk`` flops of the APB slave.

.. list-table:: Scan chains, run rebuild-4
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - lockup latches in each
     - from ``scan_in`` to ``scan_out``
   * - 0 to 7
     - ``clk``
     - 13,755 or 13,756 (2,449 or 2,450 of the top, 11,306 of the tile)
     - 2
     - inverting in chains 0 and 4 to 7, not inverting in chains 1 to 3
   * - 8
     - ``pclk``
     - 84
     - none
     - not inverting

The scan flops have an inverting output, and the last column gives the
polarity of the whole chain. Chains 1 to 3 hold 13,756 flops. The tile's
eight chains hold 1,413 or 1,414 flops each. ``make integration-figures``
traced each chain of the hand-off netlists of rebuild-4, with the same
trace as ``make sim-scan``, and found all 110,127 scan flops on a chain and
no flop without scan. ``make sim-scan``, which shifts a pseudo-random
pattern through every chain of the final netlists of both levels, passed on
those of rebuild-4. Each of the 9 chains of the top and the 8 of the tile
shifted as traced.

Shift both clocks at 100 MHz with ``scan_en`` at 1. A full load takes 13,756
shift cycles, 137.6 us. The constraints have no separate capture mode. In
rebuild-4, setup in ``shift`` meets with 662.0 ps at SS, and hold meets in
both modes, the worst with 5.0 ps at FF. The change of ``scan_en`` between
shift and capture is not timed, and the time that it needs to settle has not
been measured. The macro misses the slew limit in rebuild-4. At SS the 7 D
pins of ``u_axi.g_r_entry[*].data_q[236]`` reach 353.2 ps against 320 ps, in
``func`` and in ``shift``, and every other pin meets the limit. At TT and FF
every pin meets it.

Hand-off views
--------------

``make top-views`` writes the macro's views into ``build/eis_top/views``
from the final database of ``make top-final``, in one OpenROAD session per
corner. The top is built, timed and streamed on the tile's views in
``build/eis_tile/views``, which ``make tile-views`` writes. ``make signoff``
rebuilds both levels and runs the sign-off. The files below are those of
run rebuild-4.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - ``eis_top.gds``
     - layout with the tile's GDS merged, 226 cells
     - chip assembly
   * - ``eis_top.lef``
     - abstract, written at SS
     - floorplan and routing of the SoC
   * - ``eis_top.v``
     - netlist, with ``eis_tile``, ``fakeram_256x64`` and
       ``fakeram7_128x64`` as cells
     - gate-level simulation and flat timing
   * - ``eis_top.pg.v``
     - netlist with supply pins, physical cells included
     - LVS and power-aware simulation
   * - ``eis_top_slow.lib``, ``eis_top_typical.lib``, ``eis_top_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - timing of the SoC
   * - ``eis_top_slow.spef``, ``eis_top_typical.spef``,
       ``eis_top_fast.spef``
     - parasitics of the top's nets
     - flat timing with the netlist
   * - ``eis_top.sdc``
     - the ``func`` constraints as the timer read them
     - timing of the macro alone
   * - ``eis_top.shift.sdc``
     - the ``shift`` constraints, with every value resolved
     - timing of the macro alone in scan shift
   * - ``build/eis_tile/views/``
     - the tile's GDS, LEF, netlist, SDC, and Liberty and SPEF for each
       corner, from rebuild-1, which rebuild-4 keeps
     - flat timing and simulation below the top's netlist

Note the following about these files:

- The two SRAM cells in the GDS are empty, because the kit ships no layout
  for them. Their LEF and typical-only Liberty come from the kit, and their
  simulation models are ``rtl/sim/fakeram_256x64.sv`` and
  ``rtl/sim/fakeram7_128x64.sv``.
- In rebuild-4 the sign-off found every cell of ``eis_top.gds`` drawn as
  in the database and traced the GDS's metal and vias to the cells' pins.
  It traced the tile's cell and the SRAM cells only to their pins, and the
  kit has no LVS deck, so no device was extracted. The tile's own sign-off
  in the same run traced the tile's GDS.
- The kit's extraction rules hold one RC corner, so the three SPEF files
  carry the same parasitics and differ only in their header. The corners
  differ in cell delay alone.
- ``eis_top.sdc`` counts the port delays from the clock pins of
  ``g_column[3].u_east.fill_data[238]$_DFF_P_`` (``clk``) and
  ``u_control.u_apb_slave.apb_rdata[6]$_SDFF_PP0_`` (``pclk``), which
  ``at_mean_arrival`` picks when the view script reads the constraints on
  the extracted wires at SS. The ``clk`` register is clocked 0.1, 3.3 and
  5.3 ps before the mean arrival at SS, TT and FF, and the ``pclk`` register
  6.6, 4.5 and 3.3 ps after it. The port slack under Port timing is counted
  from these registers.
- The Liberty views give a ``min_clock_tree_path`` and
  ``max_clock_tree_path`` for ``clk`` of 284.9 and 576.1 ps at SS, 228.1
  and 456.5 ps at TT, and 195.2 and 389.4 ps at FF (rising edge). The
  maximum lies 3 to 5 ps after the latest register of the table (573.0,
  452.2 and 384.4 ps), which is a flop of the top. The minimum lies 7 to
  10 ps after the earliest tile ``clk`` pin and 10 to 20 ps before the
  earliest register, a lockup latch.
  ``write_timing_model`` takes a tile's clock pin for a register and leaves
  out the tile's own tree. The view script therefore adds each tile's own
  clock tree path to the arrival at its pin and widens the view's paths
  where a tile's registers lie outside them. In rebuild-4 it changed no
  value. Balance your tree on the table under Insertion delay.
- ``eis_top.v`` holds no filler, tap or decap cell, because the view script
  leaves out every cell without a signal pin. ``eis_top.pg.v`` keeps them.

Power
-----

The macro has one supply, ``VDD`` at 0.7 V, and its ground ``VSS``. Its
grid ends in wide straps on M8 and M9, which carry power alone. Positions are
strap centres, measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - ``VDD``
     - ``VSS``
   * - M9
     - vertical, 2.0 um wide, 10.8 um apart on each rail
     - 45 at x = 8.1 to 483.3 um, from y = 7.1 to 322.3 um
     - 46 at x = 2.7 to 488.7 um, from y = 1.7 to 327.7 um
   * - M8
     - horizontal, 2.0 um wide, 10.8 um apart on each rail, full width
     - 30 at y = 8.1 to 321.3 um
     - 31 at y = 2.7 to 326.7 um

The table gives the grid that ``flow/eis_top/pdn.tcl`` builds, read from the
final DEF of run rebuild-4.

You must feed the macro from above, through V9 onto its M9 straps. The
abstract gives the supply pins only as the ends of the M8 straps at the west
and east edges, with small M6, M2 and M1 stubs there, and draws M9 as one
obstruction over the whole die, so take the M9 straps from the table above
and not from the LEF.

Supply model
~~~~~~~~~~~~

The static IR analysis of the macro assumes the pad array below, and your
grid must connect the macro at least at these pads:

- Pads on the kit's Pad layer, 16 um square, in an array centred on the die.
- Each rail has 77 pads, 43.2 um apart in x and in y, which is four times
  the strap pitch.
- ``VSS`` pads stand in columns at x = 35.1 + 43.2i um and ``VDD`` pads at
  x = 29.7 + 43.2i um (i = 0 to 10), so that every pad sits over one M9
  strap of its own rail.
- ``VSS`` rows lie at y = 23.49 + 43.2j um and ``VDD`` rows at
  y = 45.09 + 43.2j um (j = 0 to 6), so that the rows of the two rails
  alternate 21.6 um apart.
- Each pad connects through V9 to the strap under it along the pad's whole
  16 um. The analysis feeds that length of strap at eight points 2.0 um
  apart, held at exactly 0.7 V and 0 V.

The array is centred at x = 248.4 um, 2.3 um east of the die's centre,
because each rail's straps lie on a grid that is not centred on the die. The
outer pads lie 29.7 um (``VDD``) from the west edge, 25.1 um (``VSS``) from
the east edge and 23.49 um from the north and south edges. The feed list of
the sign-off configuration is generated from the top's database by
``flow/eis_top/supply_model.py``, which fails when a feed point misses its
own rail's M9 strap. The top's IR figures below were read with this grid
and this feed list, 616 feed points on each rail, in run rebuild-4.

IR budget
~~~~~~~~~

The specification allows a static drop of 3% of the supply on each rail, or
21 mV. The drops of the top and of a tile add, so the 3% is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - from
     - to
   * - ``eis_top``
     - 2% (14 mV)
     - the feed points of the supply model
     - the supply pins of the top's cells and SRAMs, and the tiles' M6
       supply pins
   * - ``eis_tile``
     - 1% (7 mV)
     - the tile's M6 supply pins
     - the supply pins of the tile's cells

The two shares take the whole 3%, so none of it is left for the SoC grid.
Any drop in your grid, bumps and package up to the feed points comes on top
of the macro's 3% and must fit in the SoC's own supply budget.

The top does not meet its share yet. In run rebuild-4 it drops 1.60% on
``VDD`` (11.2 mV, at ``u_tile_7``), within its share, and 2.14% on ``VSS``
(15.0 mV, at the gyro table's SRAM ``u_control.u_attitude.u_table.u_ram`` in
the north-west corner), over it. The tile drops 0.47% on ``VDD`` and 0.48%
on ``VSS`` in its own sign-off in the same run. These figures are estimates,
because they rest on the assumed SRAM power below.

Power figures
~~~~~~~~~~~~~

The analysis draws the power of the workload run at the typical corner. The
SRAMs are assumed at 4 mW for each 256x64 bank and 2 mW for the 128x64 gyro
table. The sign-off adds these figures to the power of the SRAMs' Liberty
models, on average 3.17 mW each in run rebuild-4, so the analysis draws
about 7.2 mW for each bank and 5.2 mW for the gyro table. The SRAM models
are abstract, so these figures are estimates. Each tile counts with the
25.17 mW of its own sign-off in rebuild-4, and the whole macro draws
348.0 mW in the same run, also an estimate.
