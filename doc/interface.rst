Lignite-EIS interface
=====================

This page gives what you see at the ports and registers of ``eis_top`` and at
the ports of ``eis_tile``. Formats and formulas are those of the
specification.

Ports of eis_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk``
     - 1
     - in
     - core clock, 0.888 ns, and in functional mode at least twice the
       frequency of ``pclk``
   * - ``rst_n``
     - 1
     - in
     - core reset, synchronous, active low; also the NoC port's reset
   * - ``pclk``
     - 1
     - in
     - APB clock, 5.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - APB reset, synchronous to ``pclk``, active low
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - out, in
     - read address handshake
   * - ``axi_arid``
     - 4
     - out
     - 0 to 7: refill for that tile, 8: gyro table
   * - ``axi_araddr``
     - 40
     - out
     - byte address, 32-byte aligned
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - 8, 3, 2
     - out
     - always 0 (one beat), 5 (32 bytes), 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - in, out
     - read data handshake; ``axi_rready`` is a register
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - 4, 256, 2, 1
     - in
     - read data
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - out, in
     - write address handshake
   * - ``axi_awid``
     - 4
     - out
     - always 0
   * - ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - 40, 8, 3, 2
     - out
     - as for reads
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - out, in
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - 256, 32, 1
     - out
     - 16 samples in 16-bit containers, byte strobes, always 1
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - in, out
     - write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - 4, 2
     - in
     - write response
   * - ``apb_addr``
     - 12
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1, 1, 1
     - in
     - APB3 control
   * - ``apb_wdata``, ``apb_rdata``
     - 32, 32
     - in, out
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - 1, 1
     - out
     - APB3 completion and error
   * - ``isp_valid``, ``isp_data``
     - 1, 272
     - in
     - through-bus from the ISP
   * - ``enc_valid``, ``enc_data``
     - 1, 272
     - out
     - through-bus to the encoder, exactly 2 ``clk`` cycles after ``isp_*``
   * - ``irq``
     - 1
     - out
     - level interrupt, ``clk`` domain
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

Ports of eis_tile
-----------------

Every input of the tile goes into a register first and every output comes
from a register. Pulses are one ``clk`` cycle wide.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock and the spine's copy of the core reset
   * - ``tile_id``
     - 3
     - in
     - the tile's number, tied in the top
   * - ``bc_valid``, ``bc_addr``, ``bc_data``
     - 1, 8, 32
     - in
     - broadcast write (matrix entries and job parameters)
   * - ``ctl_strip_go``
     - 1
     - in
     - pulse: swap matrix sets and start the strip of the set just loaded
   * - ``ctl_clear``
     - 1
     - in
     - pulse: drop every sample, tag, request and credit in flight
   * - ``ctl_strip_done``
     - 1
     - out
     - level: the tile has sent every sample of its strip and is idle
   * - ``rf_valid``, ``rf_line_col``, ``rf_line_row``, ``rf_set``
     - 1, 9, 11, 5
     - out
     - pulse: refill request for one line
   * - ``rf_credit``
     - 1
     - in
     - pulse: one refill request slot returned
   * - ``fd_valid``, ``fd_set``
     - 1, 5
     - in
     - pulse: the line of that set has been written
   * - ``rd_valid``, ``rd_addr_even``, ``rd_addr_odd``
     - 1, 8, 8
     - out
     - pulse: read one word from each bank
   * - ``rd_credit``
     - 1
     - in
     - pulse: one read request slot returned
   * - ``rd_data_valid``, ``rd_data_even``, ``rd_data_odd``
     - 1, 64, 64
     - in
     - read data, in request order
   * - ``out_valid``, ``out_sample``, ``out_col``, ``out_row``
     - 1, 10, 13, 13
     - out
     - pulse: one output sample and its position
   * - ``out_credit``
     - 1
     - in
     - pulse: one output beat slot returned
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan chains of the tile

Credits
~~~~~~~

The tile starts a job with 4 refill credits, 8 read credits and 2 output-beat
credits, and gets them all back on ``ctl_clear`` and on reset. A refill
request, a read and the first sample of a beat (16 columns of one row, or the
part of them inside the plane) each take one credit. The top returns a refill
credit when it takes the request out of its queue, a read credit when the read
reaches the SRAMs and an output credit when the write combiner has sent the
beat's W transfer.

Broadcast map
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``bc_addr``
     - content (``bc_data`` bits)
   * - 0x00 to 0x47
     - matrix entry ``m[i/3][i%3]`` of row ``r`` at ``9r + i`` (15:0), into the set being loaded
   * - 0x48
     - first output row of the strip of the set being loaded (12:0)
   * - 0x80, 0x81
     - ``DST_WIDTH``, ``DST_HEIGHT`` (12:0)
   * - 0x82, 0x83
     - ``SRC_WIDTH``, ``SRC_HEIGHT`` (12:0)
   * - 0x84, 0x85
     - ``OUT_CX``, ``OUT_CY`` (14:0)
   * - 0x86, 0x87
     - ``KX``, ``KY`` (15:0)
   * - 0x88, 0x89
     - ``K1``, ``K2`` (15:0)
   * - 0x8A to 0x8C
     - ``A1``, ``A2``, ``A3`` (15:0)
   * - 0x8D
     - ``FS`` (15:0)
   * - 0x8E, 0x8F
     - ``SRC_CX``, ``SRC_CY`` (17:0)
   * - 0x90 + 2t, 0x91 + 2t
     - ``SEG_START`` and ``SEG_LEN`` of tile t (8:0)

Registers
---------

Registers are 32 bits wide at 4-byte steps. Unused bits read 0. Job
parameters are written into a shadow set, which ``CTRL.START`` copies into the
working set; writes to the shadow set during a job change only the next job.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4549_0001. A write has no effect and completes without
       ``apb_slverr``.
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``START``, bit 1 ``ABORT``; writing 1 acts, reads return 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - bit 0 ``BUSY``, bit 1 ``DONE`` (W1C), bit 2 ``ABORTED`` (W1C), bit 3
       ``AXI_ERROR`` (W1C). ``DONE``, ``ABORTED`` and ``AXI_ERROR`` stay set
       until written 1, also across a new ``START``. ``BUSY`` reads clear
       only together with ``DONE`` or ``ABORTED`` set. ``DONE`` is set within
       64 ``clk`` cycles of the last write response, and ``ABORTED`` within
       128 ``clk`` cycles of the later of the ``ABORT`` and the last R or B
       that it waits for. An RRESP or BRESP other than OKAY sets
       ``AXI_ERROR`` within 4 ``clk`` cycles of its handshake. The job still
       runs to ``DONE``, and its output is then undefined.
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - bits 3:1 enable ``DONE``, ``ABORTED``, ``AXI_ERROR`` onto ``irq``
   * - 0x010, 0x014
     - ``SRC_ADDR_LO``, ``SRC_ADDR_HI``
     - RW
     - source plane base, 40 bits, 32-byte aligned
   * - 0x018
     - ``SRC_STRIDE``
     - RW
     - bytes from one source row to the next (19:5)
   * - 0x01C
     - ``SRC_SIZE``
     - RW
     - ``SRC_WIDTH`` (12:0), ``SRC_HEIGHT`` (28:16)
   * - 0x020, 0x024
     - ``DST_ADDR_LO``, ``DST_ADDR_HI``
     - RW
     - output plane base
   * - 0x028
     - ``DST_STRIDE``
     - RW
     - (19:5)
   * - 0x02C
     - ``DST_SIZE``
     - RW
     - ``DST_WIDTH`` (12:0), ``DST_HEIGHT`` (28:16)
   * - 0x030
     - ``OUT_CENTER``
     - RW
     - ``OUT_CX`` (14:0), ``OUT_CY`` (30:16)
   * - 0x034
     - ``SCALE``
     - RW
     - ``KX`` (15:0), ``KY`` (31:16)
   * - 0x038
     - ``VLENS``
     - RW
     - ``K1`` (15:0), ``K2`` (31:16)
   * - 0x03C, 0x040
     - ``FISHEYE0``, ``FISHEYE1``
     - RW
     - ``A1`` (15:0), ``A2`` (31:16); ``A3`` (15:0), ``FS`` (31:16)
   * - 0x044, 0x048
     - ``SRC_CX``, ``SRC_CY``
     - RW
     - (17:0)
   * - 0x04C, 0x050
     - ``CAM_Q0``, ``CAM_Q1``
     - RW
     - ``w`` (15:0), ``x`` (31:16); ``y`` (15:0), ``z`` (31:16)
   * - 0x054, 0x058
     - ``GYRO_ADDR_LO``, ``GYRO_ADDR_HI``
     - RW
     - gyro table base, 32-byte aligned
   * - 0x05C
     - ``GYRO_CTRL``
     - RW
     - ``GYRO_COUNT`` (7:0, 2 to 128; a value below 2 reads and acts as 2
       and one above 128 as 128), ``ROW_STEP`` (31:16)
   * - 0x060
     - ``ROW_OFFSET``
     - RW
     - (23:0)
   * - 0x080 + 4t
     - ``SEG_t``
     - RW
     - ``SEG_START`` (8:0), ``SEG_LEN`` (24:16) of tile t

Every register resets to 0, so ``GYRO_COUNT`` reads 2. An access to any
other offset completes with ``apb_slverr`` and no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a fill beat and a tile read on the same cache port
     - The fill writes first. It holds both banks for two cycles, and the
       read waits in the port's read queue. Reads return in request order.
   * - a lookup that misses on a set whose old line a queued sample still needs
     - The lookup stalls until that sample has retired, then refills the set.
       A set never has more than one fill outstanding.
   * - two refills for the same line
     - Cannot occur. The second lookup hits the pending line and waits for
       it in the queue.
   * - refill requests of several tiles
     - Served round robin. Reads of one tile return in order (one ARID per
       tile). Order between tiles is free.
   * - write beats of several tiles
     - Written round robin. Order between tiles and between beats of one
       tile is free. Each beat is written exactly once.
   * - an APB write to a job parameter while a job runs
     - The write reaches the shadow set and acts at the next ``START``.
   * - ``START`` while ``BUSY``
     - Ignored.
   * - ``ABORT`` while idle
     - No effect.
   * - ``START`` and ``ABORT`` in one ``CTRL`` write
     - ``START`` alone while idle, ``ABORT`` alone while ``BUSY``.
   * - ``ABORT`` with AXI transactions outstanding
     - No new read or write address is issued. Every W whose AW was issued
       is sent, every R and B that is owed is taken, then every tile is
       cleared and ``STATUS.ABORTED`` is set with ``BUSY`` clear. Output
       beats that were never issued are dropped, so an aborted job leaves
       part of its plane unwritten.
   * - ``rst_n`` alone
     - The core, the tiles and the AXI port return to idle, and the
       register file to its reset values. The AXI
       interconnect must be reset together with it, since the port drops
       every transaction. APB accesses during the reset and up to the end
       of its synchronization complete with ``apb_slverr`` and no effect.
       An access cut by the reset may or may not take effect. The
       through-bus keeps passing words.
   * - ``presetn`` alone
     - The APB side returns to idle and abandons a handshake in flight. A
       register access that the core had already taken completes in the
       core, once. The job in progress continues.
   * - ``rst_n`` and ``presetn`` together
     - Both sides return to idle and the register file to its reset values.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 24 ``clk`` cycles and 4 ``pclk`` cycles
     - three reset registers lie between the pin and the tiles' logic, and
       the APB side sees the core's reset through two ``pclk`` synchronizer
       stages
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - the APB side's synchronizers and the core's request synchronizer

An access may start in the first ``pclk`` cycle after ``presetn`` rises, and
in the first ``pclk`` cycle after the APB side has seen ``rst_n`` rise, at
most 3 ``pclk`` cycles after it.
