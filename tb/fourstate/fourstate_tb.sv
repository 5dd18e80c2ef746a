// Four-state reset testbench

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eis_pkg::*;

  localparam real CLK_NS = 0.888;
  localparam real PCLK_NS = 5.0;
  localparam int CHECK_CYCLES = 400;

  // minimum reset lengths
  localparam int RST_CLK_CYCLES = 24;
  localparam int RST_PCLK_CYCLES = 4;
  localparam int PRESET_PCLK_CYCLES = 4;
  localparam int PRESET_CLK_CYCLES = 8;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         isp_valid;
  logic [271:0] isp_data;
  logic         enc_valid;
  logic [271:0] enc_data;
  logic         irq;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  eis_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .isp_valid   (isp_valid),
    .isp_data    (isp_data),
    .enc_valid   (enc_valid),
    .enc_data    (enc_data),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 0;
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #(0.37);
    forever begin
      #(PCLK_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Count the checks and the unknown values seen. Each check has a slot,
  // given by its place in the order of checks.
  localparam int SLOTS = 160;

  int    checked_cycles;
  int    failures;
  int    slot;
  bit    reported [SLOTS];
  int    idle_unknown [SLOTS];
  string slot_name [SLOTS];
  bit    checking;

  // Control signals must be 0 or 1 in every cycle
  task automatic check_control(string name, logic [511:0] value);
    slot_name[slot] = name;
    if ($isunknown(value)) begin
      if (!reported[slot]) begin
        reported[slot] = 1;
        $display("fourstate: FAIL: %s is unknown (0x%0h) in cycle %0d after reset", name, value, checked_cycles);
      end
      failures++;
    end
    slot++;
  endtask

  // A payload must be 0 or 1 while its qualifier is high. While it is low
  // the value is free, and unknown cycles are only counted.
  task automatic check_payload(string name, logic qualifier, logic [511:0] value);
    if (qualifier === 1'b1) begin
      check_control(name, value);
    end else begin
      slot_name[slot] = name;
      if ($isunknown(value)) begin
        idle_unknown[slot]++;
      end
      slot++;
    end
  endtask

  // Check one tile's valid, credit, strip and reset ports
  `define CHECK_TILE(index) \
    check_control(`"u_tile_``index.rst_n`", dut.u_tile_``index.rst_n); \
    check_control(`"u_tile_``index.bc_valid`", dut.u_tile_``index.bc_valid); \
    check_control(`"u_tile_``index.ctl_strip_go`", dut.u_tile_``index.ctl_strip_go); \
    check_control(`"u_tile_``index.ctl_clear`", dut.u_tile_``index.ctl_clear); \
    check_control(`"u_tile_``index.ctl_strip_done`", dut.u_tile_``index.ctl_strip_done); \
    check_control(`"u_tile_``index.rf_valid`", dut.u_tile_``index.rf_valid); \
    check_control(`"u_tile_``index.rf_credit`", dut.u_tile_``index.rf_credit); \
    check_control(`"u_tile_``index.fd_valid`", dut.u_tile_``index.fd_valid); \
    check_control(`"u_tile_``index.rd_valid`", dut.u_tile_``index.rd_valid); \
    check_control(`"u_tile_``index.rd_credit`", dut.u_tile_``index.rd_credit); \
    check_control(`"u_tile_``index.rd_data_valid`", dut.u_tile_``index.rd_data_valid); \
    check_control(`"u_tile_``index.out_valid`", dut.u_tile_``index.out_valid); \
    check_control(`"u_tile_``index.out_credit`", dut.u_tile_``index.out_credit);

  // Check every output port of the top and the tiles' control ports in the
  // middle of each clk cycle, where every signal has settled
  always @(negedge clk) begin
    if (checking) begin
      slot = 0;
      check_control("axi_arvalid", axi_arvalid);
      check_payload("axi_arid", axi_arvalid, axi_arid);
      check_payload("axi_araddr", axi_arvalid, axi_araddr);
      check_control("axi_arlen", axi_arlen);
      check_control("axi_arsize", axi_arsize);
      check_control("axi_arburst", axi_arburst);
      check_control("axi_rready", axi_rready);
      check_control("axi_awvalid", axi_awvalid);
      check_payload("axi_awid", axi_awvalid, axi_awid);
      check_payload("axi_awaddr", axi_awvalid, axi_awaddr);
      check_control("axi_awlen", axi_awlen);
      check_control("axi_awsize", axi_awsize);
      check_control("axi_awburst", axi_awburst);
      check_control("axi_wvalid", axi_wvalid);
      check_payload("axi_wdata", axi_wvalid, axi_wdata);
      check_payload("axi_wstrb", axi_wvalid, axi_wstrb);
      check_payload("axi_wlast", axi_wvalid, axi_wlast);
      check_control("axi_bready", axi_bready);
      check_payload("apb_rdata", apb_ready && !apb_write, apb_rdata);
      check_control("apb_ready", apb_ready);
      check_control("apb_slverr", apb_slverr);
      check_control("enc_valid", enc_valid);
      check_payload("enc_data", enc_valid, enc_data);
      check_control("irq", irq);
      check_control("scan_out", scan_out);
      `CHECK_TILE(0)
      `CHECK_TILE(1)
      `CHECK_TILE(2)
      `CHECK_TILE(3)
      `CHECK_TILE(4)
      `CHECK_TILE(5)
      `CHECK_TILE(6)
      `CHECK_TILE(7)
      checked_cycles++;
    end
  end

`ifdef FOURSTATE_INJECT_X
  // Drive an unknown onto a control output, to see the check fail
  initial begin
    wait (checking);
    repeat (100) @(posedge clk);
    $display("fourstate: forcing irq to X for 3 cycles");
    force dut.irq = 1'bx;
    repeat (3) @(posedge clk);
    release dut.irq;
  end
`endif

  // One APB access from just after a pclk edge
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    #(0.5);
    apb_sel = 1;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #(0.5);
    apb_enable = 1;
    do begin
      @(posedge pclk);
    end while (apb_ready !== 1'b1);
    rdata = apb_rdata;
    #(0.5);
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
  endtask

  initial begin
    logic [31:0] value;
    checking = 0;
    checked_cycles = 0;
    failures = 0;

    // Hold every input at a known value
    axi_arready = 1;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    axi_awready = 1;
    axi_wready = 1;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    apb_addr = '0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_wdata = '0;
    isp_valid = 0;
    isp_data = '0;
    scan_en = 0;
    scan_in = '0;

    // Assert both resets together for their minimum lengths
    rst_n = 0;
    presetn = 0;
    $display("fourstate: resets asserted");
    fork
      begin
        fork
          repeat (RST_CLK_CYCLES) @(posedge clk);
          repeat (RST_PCLK_CYCLES) @(posedge pclk);
        join
        #(0.1);
        rst_n = 1;
        $display("fourstate: rst_n released at %0t", $realtime);
      end
      begin
        fork
          repeat (PRESET_PCLK_CYCLES) @(posedge pclk);
          repeat (PRESET_CLK_CYCLES) @(posedge clk);
        join
        #(0.5);
        presetn = 1;
        $display("fourstate: presetn released at %0t", $realtime);
      end
    join
    checking = 1;

    // Pass a few words over the through-bus and read the ID register
    repeat (20) @(posedge clk);
    for (int word = 0; word < 8; word++) begin
      #(0.1);
      isp_valid = word % 3 != 2;
      isp_data = {17{16'(word * 16'h1357 + 16'h2468)}};
      @(posedge clk);
    end
    #(0.1);
    isp_valid = 0;
    @(posedge pclk);
    apb_access(0, 12'h000, '0, value);
    $display("fourstate: ID reads 0x%08h", value);

    while (checked_cycles < CHECK_CYCLES) begin
      @(posedge clk);
      if (checked_cycles % 100 == 0) begin
        $display("fourstate: %0d of %0d cycles checked", checked_cycles, CHECK_CYCLES);
      end
    end
    checking = 0;

    // Report
    for (int index = 0; index < SLOTS; index++) begin
      if (idle_unknown[index] > 0) begin
        $display("fourstate: note: %s is unknown in %0d of %0d cycles, all while its qualifier is low",
                 slot_name[index], idle_unknown[index], checked_cycles);
      end
    end
    if (failures == 0) begin
      $display("fourstate: PASS: every control output and tile control port known, and every payload known while qualified, in %0d cycles after reset",
               checked_cycles);
    end else begin
      $display("fourstate: FAIL: %0d unknown control values in %0d cycles", failures, checked_cycles);
    end
    $finish;
  end

endmodule
