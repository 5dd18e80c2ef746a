// Lignite-EIS top-level testbench

module eis_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_SRC_STRIDE = 12'h018;
  localparam logic [11:0] REG_SRC_SIZE = 12'h01C;
  localparam logic [11:0] REG_DST_STRIDE = 12'h028;
  localparam logic [11:0] REG_DST_SIZE = 12'h02C;
  localparam logic [11:0] REG_SRC_CX = 12'h044;
  localparam logic [11:0] REG_GYRO_CTRL = 12'h05C;
  localparam logic [11:0] REG_ROW_OFFSET = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4549_0001;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;
  localparam logic [31:0] AXI_ERROR = 32'h8;

  localparam real PCLK_NS = 5.0;
  localparam real APB_DRIVE_NS = 0.5;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam int APB_TIMEOUT = 200;
  localparam int HANG_CYCLES = 5000;
  localparam int MAX_REGS = 256;
  localparam int MAX_ERRORS = 20;

  // minimum reset lengths
  localparam int RST_CLK_CYCLES = 24;
  localparam int RST_PCLK_CYCLES = 4;
  localparam int PRESET_PCLK_CYCLES = 4;
  localparam int PRESET_CLK_CYCLES = 8;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // AXI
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

  // APB
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  // through-bus, interrupt, scan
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

  eis_axi_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  // run state
  string  test;
  string  cases_dir;
  int     seed;
  int     errors;
  longint max_cycles;
  longint progress_cycle;
  int     progress_mark;
  bit     apb_busy;
  longint apb_done_cycle;
  longint start_cycle;
  bit     idle_watch;
  bit     irq_q;
  longint irq_rise_cycle;
  int     enc_seen_in_reset;

  // case registers
  logic [31:0] reg_count [1];
  logic [11:0] reg_addr [MAX_REGS];
  logic [31:0] reg_data [MAX_REGS];
  int          case_regs;
  int          case_samples;
  logic [31:0] rw_value [12'h100];
  logic [31:0] written_value [logic [11:0]];
  logic [31:0] reset_value [12'h100];
  real         rst_rise_time;
  longint      pclk_cycles;

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL: %0t %s", $realtime, text);
    end
    if (errors + u_mem.errors > MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total = errors + u_mem.errors;
    $display("bench: %0d clk cycles, %0d errors (%0d bench, %0d memory model)",
             u_mem.cycle, total, errors, u_mem.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic logic [271:0] random_272();
    logic [271:0] value;
    for (int k = 0; k < 272; k += 16) begin
      value[k +: 16] = 16'($urandom);
    end
    return value;
  endfunction

  // Generate the clocks, clk once the run has chosen its period
  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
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

  // Count pclk cycles at the falling edge, so that the count is settled at
  // every rising edge
  always @(negedge pclk) begin
    pclk_cycles++;
  end

  // Drive the through-bus with random words
  always @(posedge clk) begin
    isp_valid <= chance(60);
    isp_data <= random_272();
  end

  // Check the through-bus two cycles later, through resets too
  logic         isp_valid_q1;
  logic         isp_valid_q2;
  logic [271:0] isp_data_q1;
  logic [271:0] isp_data_q2;
  int           bus_edges;

  always @(posedge clk) begin
    if (bus_edges >= 2) begin
      if (enc_valid !== isp_valid_q2) begin
        fail($sformatf("enc_valid %b, isp_valid two cycles earlier %b", enc_valid, isp_valid_q2));
      end else if (enc_valid && enc_data !== isp_data_q2) begin
        fail("enc_data differs from isp_data two cycles earlier");
      end
      if (!rst_n && enc_valid) begin
        enc_seen_in_reset++;
      end
    end
    isp_valid_q2 <= isp_valid_q1;
    isp_data_q2 <= isp_data_q1;
    isp_valid_q1 <= isp_valid;
    isp_data_q1 <= isp_data;
    bus_edges <= bus_edges + 1;
  end

  // Watch irq, hangs and the run's length
  always @(posedge clk) begin
    irq_q <= irq;
    if (irq && !irq_q) begin
      irq_rise_cycle = u_mem.cycle;
    end
    if (idle_watch && irq && !irq_q && !u_mem.idle()) begin
      fail($sformatf("irq raised with %0d reads, %0d W beats and %0d write responses owed",
                     u_mem.reads_owed(), u_mem.w_owed(), u_mem.b_owed()));
    end
    if (u_mem.cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
  end

  // APB access from just after a pclk edge; a presetn abandons it.
  // Inputs change a little after the edge and outputs are read at the falling
  // edge, so that no process race at the rising edge can move them a cycle.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit cut);
    int waits = 0;
    logic ready;
    logic [31:0] data;
    logic error;
    apb_busy = 1;
    cut = 0;
    slverr = 0;
    rdata = '0;
    if (write) begin
      written_value.delete(addr);
    end
    #(APB_DRIVE_NS);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    if (!presetn) begin
      cut = 1;
    end else begin
      #(APB_DRIVE_NS);
      apb_enable = 1;
      forever begin
        @(negedge pclk);
        ready = apb_ready;
        data = apb_rdata;
        error = apb_slverr;
        @(posedge pclk);
        if (!presetn) begin
          cut = 1;
          break;
        end
        if (ready) begin
          rdata = data;
          slverr = error;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s at 0x%03h hangs", write ? "write" : "read", addr));
          finish_run();
        end
      end
    end
    apb_done_cycle = u_mem.cycle;
    #(APB_DRIVE_NS);
    apb_sel = 0;
    apb_enable = 0;
    apb_busy = 0;
  endtask

  task automatic reg_write_raw(logic [11:0] addr, logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    bit cut;
    @(posedge pclk);
    apb_access(1, addr, data, unused, slverr, cut);
  endtask

  task automatic reg_read_raw(logic [11:0] addr, output logic [31:0] data, output bit slverr);
    bit cut;
    @(posedge pclk);
    apb_access(0, addr, '0, data, slverr, cut);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit slverr;
    reg_write_raw(addr, data, slverr);
    if (slverr) begin
      fail($sformatf("APB write 0x%08h at 0x%03h answered PSLVERR", data, addr));
    end else begin
      written_value[addr] = data;
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    reg_read_raw(addr, data, slverr);
    if (slverr) begin
      fail($sformatf("APB read at 0x%03h answered PSLVERR", addr));
    end
  endtask

  // PWDATA is don't-care on a read, so drive it with a pattern that a
  // read taken as a write would store
  task automatic reg_read_driving(logic [11:0] addr, logic [31:0] pwdata, output logic [31:0] data);
    bit slverr;
    bit cut;
    @(posedge pclk);
    apb_access(0, addr, pwdata, data, slverr, cut);
    if (slverr) begin
      fail($sformatf("APB read at 0x%03h answered PSLVERR", addr));
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Readable bits of each read-write register
  function automatic logic [31:0] rw_mask(logic [11:0] addr);
    case (addr)
      12'h00C: return 32'h0000_000E;
      12'h010, 12'h020, 12'h054: return 32'hFFFF_FFE0;
      12'h014, 12'h024, 12'h058: return 32'h0000_00FF;
      12'h018, 12'h028: return 32'h000F_FFE0;
      12'h01C, 12'h02C: return 32'h1FFF_1FFF;
      12'h030: return 32'h7FFF_7FFF;
      12'h034, 12'h038, 12'h03C, 12'h040, 12'h04C, 12'h050: return 32'hFFFF_FFFF;
      12'h044, 12'h048: return 32'h0003_FFFF;
      12'h05C: return 32'hFFFF_00FF;
      12'h060: return 32'h00FF_FFFF;
      default: begin
        if (addr >= 12'h080 && addr <= 12'h09C && addr[1:0] == 0) begin
          return 32'h01FF_01FF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  // Readable value of a written word; GYRO_COUNT reads clamped to 2 to 128
  function automatic logic [31:0] read_value(logic [11:0] addr, logic [31:0] value);
    logic [31:0] readable = value & rw_mask(addr);
    if (addr == REG_GYRO_CTRL) begin
      if (readable[7:0] < 8'd2) begin
        readable[7:0] = 8'd2;
      end else if (readable[7:0] > 8'd128) begin
        readable[7:0] = 8'd128;
      end
    end
    return readable;
  endfunction

  // The low five bits of the base addresses may read 0 or as written.
  function automatic bit rw_match(logic [11:0] addr, logic [31:0] got, logic [31:0] value);
    logic [31:0] mask = rw_mask(addr);
    if ((got & mask) != read_value(addr, value)) begin
      return 0;
    end
    if (addr == 12'h010 || addr == 12'h020 || addr == 12'h054) begin
      return got[4:0] == 0 || got[4:0] == value[4:0];
    end
    return (got & ~mask) == 0;
  endfunction

  function automatic logic [11:0] random_rw_register();
    logic [11:0] addr;
    do begin
      addr = 12'($urandom_range(39)) << 2;
    end while (rw_mask(addr) == 0);
    return addr;
  endfunction

  // Reset both domains at their minimum lengths
  // Each reset is held for the minimum length in both clocks
  task automatic core_reset_pulse();
    #(CLK_DRIVE_NS);
    rst_n = 0;
    written_value.delete();
    fork
      wait_clk(RST_CLK_CYCLES);
      repeat (RST_PCLK_CYCLES) @(posedge pclk);
    join
    #(CLK_DRIVE_NS);
    rst_n = 1;
    rst_rise_time = $realtime;
  endtask

  task automatic apb_reset_pulse();
    #(APB_DRIVE_NS);
    presetn = 0;
    fork
      repeat (PRESET_PCLK_CYCLES) @(posedge pclk);
      wait_clk(PRESET_CLK_CYCLES);
    join
    #(APB_DRIVE_NS);
    presetn = 1;
  endtask

  // Resets for the runs; the APB side may answer PSLVERR for 3 pclk cycles after rst_n rises
  task automatic reset_core();
    @(posedge clk);
    core_reset_pulse();
    repeat (4) @(posedge pclk);
  endtask

  task automatic reset_all();
    fork
      reset_core();
      begin
        @(posedge pclk);
        apb_reset_pulse();
      end
    join
  endtask

  // Read a case's registers and planes into the memory model
  function automatic bit case_exists(string name);
    int fd = $fopen({cases_dir, "/", name, "/reg_count.hex"}, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic logic [31:0] case_register(logic [11:0] addr);
    logic [31:0] value = '0;
    for (int i = 0; i < case_regs; i++) begin
      if (reg_addr[i] == addr) begin
        value = reg_data[i];
      end
    end
    return value;
  endfunction

  task automatic load_case(string name);
    string dir = {cases_dir, "/", name};
    int src_stride;
    int src_height;
    int dst_stride;
    int dst_height;
    int gyro_count;
    if (!case_exists(name)) begin
      fail($sformatf("case %s not found in %s", name, cases_dir));
      finish_run();
    end
    $readmemh({dir, "/reg_count.hex"}, reg_count);
    case_regs = int'(reg_count[0]);
    if (case_regs < 1 || case_regs > MAX_REGS) begin
      fail($sformatf("case %s has %0d registers", name, case_regs));
      finish_run();
    end
    $readmemh({dir, "/reg_addr.hex"}, reg_addr, 0, case_regs - 1);
    $readmemh({dir, "/reg_data.hex"}, reg_data, 0, case_regs - 1);
    src_stride = int'(case_register(REG_SRC_STRIDE) & 32'h000F_FFE0);
    src_height = int'(case_register(REG_SRC_SIZE) >> 16) & 16'h1FFF;
    dst_stride = int'(case_register(REG_DST_STRIDE) & 32'h000F_FFE0);
    dst_height = int'(case_register(REG_DST_SIZE) >> 16) & 16'h1FFF;
    gyro_count = int'(case_register(REG_GYRO_CTRL) & 32'hFF);
    u_mem.load_case(dir, src_stride * src_height / 32, (gyro_count * 8 + 31) / 32,
                    dst_stride * dst_height / 32, dst_stride / 32);
    u_mem.set_source_shape(src_stride, src_height);
    case_samples = u_mem.masked_samples();
    $display("bench: case %s, %0d registers, %0d output samples", name, case_regs, case_samples);
  endtask

  // Write the case's registers, all but CTRL
  task automatic program_case();
    for (int i = 0; i < case_regs; i++) begin
      if (reg_addr[i] == REG_CTRL) begin
        continue;
      end
      reg_write(reg_addr[i], reg_data[i]);
    end
  endtask

  // Write only the case's registers that differ from their last written
  // value, since the shadow set holds every value until it is written
  task automatic program_changes();
    int changed = 0;
    for (int i = 0; i < case_regs; i++) begin
      if (reg_addr[i] == REG_CTRL) begin
        continue;
      end
      if (written_value.exists(reg_addr[i]) && written_value[reg_addr[i]] == reg_data[i]) begin
        continue;
      end
      reg_write(reg_addr[i], reg_data[i]);
      changed++;
    end
    $display("bench: %0d of %0d registers written, the others kept from the job before", changed, case_regs);
  endtask

  task automatic start_job(logic [31:0] irq_enable);
    logic [31:0] status;
    reg_write(REG_IRQ_EN, irq_enable);
    u_mem.clear_counts();
    reg_write(REG_CTRL, 32'h1);
    start_cycle = apb_done_cycle;
    progress_cycle = u_mem.cycle;
    progress_mark = 0;
    reg_read(REG_STATUS, status);
    if (!status[0] && !status[1]) begin
      fail($sformatf("STATUS 0x%08h after START, neither BUSY nor DONE", status));
    end
  endtask

  function automatic int axi_activity();
    return u_mem.ar_count + u_mem.r_count + u_mem.aw_count + u_mem.w_count + u_mem.b_count;
  endfunction

  // Fail when the port stops moving while a job is running
  task automatic check_progress(string what);
    if (axi_activity() != progress_mark) begin
      progress_mark = axi_activity();
      progress_cycle = u_mem.cycle;
    end else if (u_mem.cycle - progress_cycle > HANG_CYCLES) begin
      fail($sformatf("%s: no AXI transfer for %0d cycles (%0d reads, %0d W, %0d B owed)",
                     what, HANG_CYCLES, u_mem.reads_owed(), u_mem.w_owed(), u_mem.b_owed()));
      finish_run();
    end
  endtask

  task automatic wait_irq(string what);
    progress_cycle = u_mem.cycle;
    while (!irq) begin
      @(posedge clk);
      check_progress(what);
    end
  endtask

  // Check the end of a job, its plane and the interrupt's clearing
  task automatic finish_job(string label, logic [31:0] expect_status);
    logic [31:0] status;
    int activity;
    if (!u_mem.idle()) begin
      fail($sformatf("%s: done with %0d reads, %0d W and %0d responses owed",
                     label, u_mem.reads_owed(), u_mem.w_owed(), u_mem.b_owed()));
    end
    activity = axi_activity();
    reg_read(REG_STATUS, status);
    if (status != expect_status) begin
      fail($sformatf("%s: STATUS 0x%08h at the end, expected 0x%08h", label, status, expect_status));
    end
    reg_write(REG_STATUS, status & (DONE | ABORTED | AXI_ERROR));
    wait_clk(8);
    if (irq) begin
      fail($sformatf("%s: irq still high after STATUS was cleared", label));
    end
    reg_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after clearing", label, status));
    end
    if (axi_activity() != activity || axi_arvalid || axi_awvalid || axi_wvalid) begin
      fail($sformatf("%s: AXI traffic after the end of the job", label));
    end
  endtask

  task automatic run_job(string label);
    int bad;
    start_job(DONE | ABORTED | AXI_ERROR);
    wait_irq(label);
    finish_job(label, DONE);
    bad = u_mem.check_plane(label);
    $display("bench: %s: %0d samples in %0d cycles, %0d reads, %0d writes, %0d bytes wrong",
             label, case_samples, u_mem.last_b_cycle - start_cycle, u_mem.r_count,
             u_mem.b_count, bad);
  endtask

  task automatic run_case(string name);
    load_case(name);
    program_case();
    run_job(name);
  endtask

  // Moderate latency and back-pressure
  task automatic moderate_memory();
    u_mem.configure(20, 90, 75, 80, 80, 85, 85, 12);
    u_mem.set_holds(0, 0, 0, 0, 0);
    u_mem.hold_back_id(-1, 0, 0);
    u_mem.aw_waits_for_w = 0;
    u_mem.w_waits_for_aw = 0;
  endtask

  // A slave that waits for WVALID before AWREADY and for the AW before WREADY
  task automatic dependent_write_ready();
    u_mem.aw_waits_for_w = 1;
    u_mem.w_waits_for_aw = 1;
  endtask

  // Register map: values, masks, read-only and unmapped offsets
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] got;
    logic [11:0] addr;
    bit slverr;
    reg_read(REG_ID, got);
    if (got != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", got));
    end
    reg_read(REG_CTRL, got);
    if (got != 0) begin
      fail($sformatf("CTRL reads 0x%08h", got));
    end
    reg_read(REG_STATUS, got);
    if (got != 0) begin
      fail($sformatf("STATUS 0x%08h after reset", got));
    end
    for (int i = 0; i < 40; i++) begin
      addr = 12'(i * 4);
      if (rw_mask(addr) == 0) begin
        continue;
      end
      rw_value[addr] = $urandom;
      reg_write(addr, rw_value[addr]);
    end
    for (int i = 0; i < 40; i++) begin
      addr = 12'(i * 4);
      if (rw_mask(addr) == 0) begin
        continue;
      end
      reg_read_driving(addr, ~rw_value[addr], got);
      if (!rw_match(addr, got, rw_value[addr])) begin
        fail($sformatf("register 0x%03h reads 0x%08h after writing 0x%08h", addr, got, rw_value[addr]));
      end
    end
    reg_read(REG_IRQ_EN, got);
    if (!rw_match(REG_IRQ_EN, got, rw_value[REG_IRQ_EN])) begin
      fail($sformatf("IRQ_EN reads 0x%08h after reads of every register, written 0x%08h",
                     got, rw_value[REG_IRQ_EN]));
    end
    for (int i = 0; i < 4; i++) begin
      addr = (i < 2) ? 12'(12'h064 + 4 * $urandom_range(6)) : 12'(12'h0A0 + 4 * $urandom_range(983));
      reg_write_raw(addr, $urandom, slverr);
      if (!slverr) begin
        fail($sformatf("write to unmapped offset 0x%03h completed without PSLVERR", addr));
      end
      reg_read_raw(addr, got, slverr);
      if (!slverr) begin
        fail($sformatf("read of unmapped offset 0x%03h completed without PSLVERR", addr));
      end
    end
    $display("bench: register map checked");
  endtask

  // Write another register, then read IRQ_EN and others with a PWDATA that
  // differs from IRQ_EN; irq must hold its level throughout
  task automatic check_reads_keep_irq_enable(string label, logic [31:0] enable, logic [31:0] pwdata);
    logic [31:0] got;
    bit level = irq;
    reg_write(REG_ROW_OFFSET, pwdata & 32'h00FF_FFFF);
    reg_read_driving(REG_IRQ_EN, pwdata, got);
    if (got != enable) begin
      fail($sformatf("%s: IRQ_EN reads 0x%08h, written 0x%08h", label, got, enable));
    end
    reg_read_driving(REG_STATUS, pwdata, got);
    reg_read_driving(REG_ID, pwdata, got);
    reg_read_driving(REG_ROW_OFFSET, pwdata, got);
    reg_read_driving(REG_IRQ_EN, pwdata, got);
    wait_clk(8);
    reg_read(REG_IRQ_EN, got);
    if (got != enable || irq != level) begin
      fail($sformatf("%s: IRQ_EN 0x%08h and irq %b after reads with PWDATA 0x%08h, written 0x%08h with irq %b",
                     label, got, irq, pwdata, enable, level));
    end
  endtask

  // Poll STATUS with irq disabled, then enable it
  task automatic run_job_polled(string label);
    logic [31:0] status;
    int bad;
    start_job(32'h0);
    status = BUSY;
    while (!status[1]) begin
      reg_read(REG_STATUS, status);
      check_progress(label);
      if (irq) begin
        fail($sformatf("%s: irq high with IRQ_EN 0", label));
      end
    end
    if (status[0]) begin
      fail($sformatf("%s: STATUS 0x%08h, DONE with BUSY", label, status));
    end
    if (!u_mem.idle()) begin
      fail($sformatf("%s: DONE with transfers owed", label));
    end
    wait_clk(4);
    if (irq) begin
      fail($sformatf("%s: irq high with IRQ_EN 0", label));
    end
    reg_write(REG_IRQ_EN, ABORTED | AXI_ERROR);
    wait_clk(8);
    if (irq) begin
      fail($sformatf("%s: irq high with DONE disabled", label));
    end
    check_reads_keep_irq_enable(label, ABORTED | AXI_ERROR, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_EN, DONE);
    wait_clk(8);
    if (!irq) begin
      fail($sformatf("%s: irq low with DONE set and enabled", label));
    end
    check_reads_keep_irq_enable(label, DONE, 32'h0);
    finish_job(label, DONE);
    bad = u_mem.check_plane(label);
    $display("bench: %s: %0d samples, %0d bytes wrong", label, case_samples, bad);
  endtask

  // Wait until the job is well into its traffic
  task automatic wait_traffic(int writes, string label);
    while (u_mem.b_count < writes || u_mem.reads_owed() == 0) begin
      @(posedge clk);
      check_progress(label);
      if (irq) begin
        fail($sformatf("%s: the job ended before the planned interruption", label));
        return;
      end
    end
  endtask

  // Runs

  task automatic test_basic();
    logic [31:0] status;
    int bad;
    moderate_memory();
    dependent_write_ready();
    check_registers();
    load_case("basic");
    program_case();

    // ABORT while idle has no effect
    reg_write(REG_CTRL, 32'h2);
    wait_clk(8);
    reg_read(REG_STATUS, status);
    if (status != 0 || irq) begin
      fail($sformatf("ABORT while idle: STATUS 0x%08h irq %b", status, irq));
    end

    // START while BUSY is ignored
    start_job(DONE | ABORTED | AXI_ERROR);
    reg_write(REG_CTRL, 32'h1);
    wait_irq("basic");
    finish_job("basic", DONE);
    bad = u_mem.check_plane("basic");
    $display("bench: basic: %0d samples in %0d cycles, %0d reads, %0d writes, %0d bytes wrong",
             case_samples, u_mem.last_b_cycle - start_cycle, u_mem.r_count, u_mem.b_count, bad);
  endtask

  task automatic test_fullwidth();
    moderate_memory();
    dependent_write_ready();
    u_mem.configure(20, 100, 95, 90, 90, 95, 90, 12);
    run_case("fullwidth");
  endtask

  // Answer one write with SLVERR; the job still ends with DONE
  task automatic test_yaw180();
    string saturation_cases[2] = '{"saturate", "overflow"};
    moderate_memory();
    u_mem.configure(20, 100, 75, 80, 80, 85, 85, 12);
    load_case("yaw180");
    program_case();
    u_mem.b_error_at = 5;
    start_job(DONE);
    wait_irq("yaw180");
    finish_job("yaw180", DONE | AXI_ERROR);
    u_mem.b_error_at = -1;
    void'(u_mem.check_plane("yaw180"));

    // source planes 1 and 2 rows tall
    for (int height = 1; height <= 2; height++) begin
      load_case($sformatf("shallow%0d", height));
      program_changes();
      run_job($sformatf("shallow%0d", height));
    end

    // Saturate tile 0's multipliers, then reach every bound at once
    foreach (saturation_cases[i]) begin
      load_case(saturation_cases[i]);
      program_changes();
      run_job(saturation_cases[i]);
    end
  endtask

  // Run rowstep first after the reset, since the sample counts at which its
  // waits fill each tile's skid FIFO start from the reset. At this latency
  // each wait keeps the FIFO full for about 250 cycles.
  task automatic test_conflict();
    moderate_memory();
    u_mem.configure(90, 120, 90, 90, 90, 95, 95, 8);
    run_case("rowstep");
    run_case("tall");
    u_mem.configure(8, 40, 90, 80, 80, 90, 85, 12);
    load_case("conflict");
    program_case();
    run_job_polled("conflict");
  endtask

  task automatic test_farfill();
    u_mem.configure(40, 120, 90, 90, 90, 90, 90, 8);
    u_mem.set_holds(0, 0, 0, 0, 0);
    u_mem.hold_back_id(7, 16, 1500);
    run_case("basic");
    $display("bench: farfill: %0d held bursts of tile 7, longest %0d beats",
             u_mem.bursts_released, u_mem.max_burst_beats);
    if (u_mem.bursts_released == 0 || u_mem.max_burst_beats < 8) begin
      fail("farfill: tile 7's lines were never returned back to back");
    end
  endtask

  task automatic test_workload();
    real figure;
    u_mem.configure(200, 200, 100, 100, 100, 100, 100, 4);
    u_mem.set_holds(0, 0, 0, 0, 0);
    u_mem.hold_back_id(-1, 0, 0);
    run_case("workload");
    figure = real'(case_samples) / real'(u_mem.last_b_cycle - start_cycle);
    $display("FIGURE samples_per_cycle %0.3f", figure);
    $display("FIGURE job_start_ns %0.1f", real'(start_cycle) * period_ns);
    $display("FIGURE job_end_ns %0.1f", real'(u_mem.last_b_cycle) * period_ns);
    if (figure < 1.272) begin
      fail($sformatf("workload: %0.3f samples per cycle, below 1.272", figure));
    end
  endtask

  // Hold AWREADY low for 1200 cycles from the job's first AWVALID
  task automatic run_with_awstall(string name);
    int reads_before;
    load_case(name);
    program_case();
    start_job(DONE | ABORTED | AXI_ERROR);
    while (!axi_awvalid) begin
      @(posedge clk);
      check_progress(name);
    end
    u_mem.set_holds(0, 1, 0, 0, 0);
    reads_before = u_mem.r_count;
    wait_clk(1200);
    $display("bench: awstall: %s: AWREADY low for 1200 cycles, %0d reads served meanwhile",
             name, u_mem.r_count - reads_before);
    if (u_mem.r_count == reads_before) begin
      fail($sformatf("awstall: %s: no read served while AWREADY was low", name));
    end
    u_mem.set_holds(0, 0, 0, 0, 0);
    wait_irq(name);
    finish_job(name, DONE);
    void'(u_mem.check_plane(name));
  endtask

  // Run queuefill second, since its tile fills the position queue while
  // the output waits and then meets a miss on a free set
  task automatic test_awstall();
    moderate_memory();
    run_with_awstall("basic");
    run_with_awstall("queuefill");
  endtask

  task automatic test_reset_midjob();
    string second = "plane2";
    moderate_memory();
    load_case("basic");
    program_case();
    start_job(DONE | ABORTED | AXI_ERROR);
    wait_traffic(case_samples / 48, "reset_midjob");
    enc_seen_in_reset = 0;
    $display("bench: reset_midjob: rst_n for %0d cycles after %0d writes", RST_CLK_CYCLES, u_mem.b_count);
    reset_core();
    if (enc_seen_in_reset == 0) begin
      fail("reset_midjob: the through-bus passed no word during rst_n");
    end
    wait_clk(4);
    if (irq) begin
      fail("reset_midjob: irq high after rst_n");
    end
    load_case(second);
    program_case();
    run_job({second, " after reset"});
  endtask

  // Hold WREADY until an AW is taken without its W, then hold ARREADY and R too
  task automatic hold_with_w_owed(string label);
    int waited = 0;
    u_mem.set_holds(0, 0, 1, 0, 0);
    while (u_mem.w_owed() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (u_mem.w_owed() == 0) begin
      fail($sformatf("%s: no AW issued in 400 cycles while WREADY was low", label));
    end
    u_mem.set_holds(1, 0, 1, 1, 0);
    wait_clk(20);
  endtask

  function automatic logic [7:0] tiles_with_reads_owed();
    logic [7:0] tiles;
    for (int id = 0; id < 8; id++) begin
      tiles[id] = u_mem.reads_owed_by(id) > 0;
    end
    return tiles;
  endfunction

  // Hold WREADY from the last beats before the given strip on. Every tile
  // can still pass its last two beats to the write combiner, so the strip
  // starts and the tiles ask for their first lines. Each tile's R beats are
  // held from its first read on, until every tile owes reads or 2000 cycles
  // have passed; then ARREADY and all R beats are held.
  task automatic hold_at_strip_start(string label, int strip);
    int last_beat = u_mem.beats_above_row(8 * strip);
    int waited = 0;
    while (u_mem.w_count < last_beat - 2) begin
      @(posedge clk);
      check_progress(label);
    end
    u_mem.set_holds(0, 0, 1, 0, 0);
    while ((u_mem.w_owed() == 0 || tiles_with_reads_owed() != 8'hFF) && waited < 2000) begin
      @(posedge clk);
      u_mem.held_ids[7:0] |= tiles_with_reads_owed();
      waited++;
    end
    u_mem.set_holds(1, 0, 1, 1, 0);
    u_mem.held_ids = '0;
    wait_clk(20);
  endtask

  // Abort at a strip's start with ARREADY and WREADY low, reads of every
  // tile and a W beat owed
  task automatic test_abort();
    string second = "plane2";
    logic [31:0] status;
    int reads;
    int writes;
    logic [7:0] tiles_owed;
    moderate_memory();
    load_case("basic");
    program_case();
    start_job(DONE | ABORTED | AXI_ERROR);
    idle_watch = 1;
    hold_at_strip_start("abort", 1);
    reads = u_mem.reads_owed();
    writes = u_mem.w_owed();
    tiles_owed = tiles_with_reads_owed();
    reg_write(REG_CTRL, 32'h2);
    wait_clk(30);
    u_mem.no_new_requests = 1;
    $display("bench: abort: %0d reads and %0d W owed at the abort, tiles %b with reads owed",
             reads, writes, tiles_owed);
    if (tiles_owed != 8'hFF || writes == 0) begin
      fail($sformatf("abort: tiles %b owed reads and %0d W owed at the abort", tiles_owed, writes));
    end
    for (int i = 0; i < 6; i++) begin
      wait_clk(60);
      reg_read(REG_STATUS, status);
      if (!status[0] || irq) begin
        fail($sformatf("abort: STATUS 0x%08h irq %b while %0d reads are owed", status, irq,
                       u_mem.reads_owed()));
      end
    end
    u_mem.set_holds(0, 0, 1, 0, 0);
    wait_clk(200);
    reg_read(REG_STATUS, status);
    if (u_mem.w_owed() > 0 && (!status[0] || irq)) begin
      fail($sformatf("abort: idle with %0d W beats owed", u_mem.w_owed()));
    end
    u_mem.set_holds(0, 0, 0, 0, 0);
    wait_irq("abort");
    u_mem.no_new_requests = 0;
    finish_job("abort", ABORTED);
    idle_watch = 0;

    // a new job on another plane
    load_case(second);
    program_case();
    run_job({second, " after abort"});

    // reset engine and memory together while reads and W beats are owed
    load_case("basic");
    program_case();
    start_job(DONE | ABORTED | AXI_ERROR);
    wait_traffic(case_samples / 96, "abort reset");
    hold_with_w_owed("abort reset");
    $display("bench: abort: rst_n with %0d reads and %0d W owed", u_mem.reads_owed(), u_mem.w_owed());
    reset_core();
    u_mem.set_holds(0, 0, 0, 0, 0);
    second = "yaw180";
    load_case(second);
    program_case();
    run_job({second, " after reset"});
  endtask

  // Accesses around resets of each domain.
  // The APB side sees rst_n rise at most 3 pclk cycles late, and until then
  // an access may end in PSLVERR without effect; after that it must complete.
  function automatic bit error_allowed(real start_time);
    return start_time < rst_rise_time + 3.0 * PCLK_NS;
  endfunction

  task automatic access_after_reset(string what, bit write, logic [11:0] addr, logic [31:0] value,
                                    output logic [31:0] got);
    bit slverr;
    bit cut;
    real start_time;
    int tries = 0;
    forever begin
      start_time = $realtime;
      apb_access(write, addr, value, got, slverr, cut);
      if (!slverr && !cut) begin
        break;
      end
      if (cut || !error_allowed(start_time)) begin
        fail($sformatf("%s: %s at 0x%03h answered PSLVERR %0.1f ns after rst_n rose",
                       what, write ? "write" : "read", addr, start_time - rst_rise_time));
        break;
      end
      tries++;
      @(posedge pclk);
    end
    if (tries > 0) begin
      $display("bench: %s: %0d accesses answered PSLVERR in the synchronization window", what, tries);
    end
  endtask

  // Write and read back a register from just after a pclk edge
  task automatic write_read_check(string what, logic [11:0] addr, logic [31:0] value);
    logic [31:0] got;
    access_after_reset(what, 1, addr, value, got);
    @(posedge pclk);
    access_after_reset(what, 0, addr, '0, got);
    if (!rw_match(addr, got, value)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h after writing 0x%08h", what, addr, got, value));
    end
  endtask

  task automatic learn_reset_values();
    logic [11:0] addr;
    for (int i = 0; i < 40; i++) begin
      addr = 12'(i * 4);
      if (rw_mask(addr) != 0) begin
        reg_read(addr, reset_value[addr]);
      end
    end
  endtask

  // Start a job in some runs, so that a reset finds the engine busy
  task automatic random_state(bit job);
    if (job) begin
      program_case();
      u_mem.clear_plane();
      start_job(DONE | ABORTED | AXI_ERROR);
      wait_clk($urandom_range(1200));
    end else if (chance(50)) begin
      reg_write(random_rw_register(), $urandom);
    end
  endtask

  task automatic check_core_idle(string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status != 0 || irq) begin
      fail($sformatf("%s: STATUS 0x%08h irq %b after rst_n", what, status, irq));
    end
    if (axi_arvalid || axi_awvalid || axi_wvalid) begin
      fail($sformatf("%s: AXI request after rst_n with no job", what));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] got;
    logic [31:0] previous;
    logic [11:0] addr;
    logic [31:0] value;
    longint access_start;
    int access_clk;
    int access_pclk;
    bit slverr;
    bit cut;
    bit job;
    moderate_memory();
    learn_reset_values();
    load_case("basic");

    // measure one access
    @(posedge pclk);
    access_start = u_mem.cycle;
    apb_access(1, REG_SRC_STRIDE, 32'h100, got, slverr, cut);
    access_clk = int'(u_mem.cycle - access_start);
    access_pclk = int'($ceil(real'(access_clk) * period_ns / PCLK_NS));
    $display("bench: apb_reset: one write takes %0d clk cycles (%0d pclk)", access_clk, access_pclk);
    $display("bench: apb_reset: rst_n for %0d clk and %0d pclk cycles, presetn for %0d pclk and %0d clk cycles",
             RST_CLK_CYCLES, RST_PCLK_CYCLES, PRESET_PCLK_CYCLES, PRESET_CLK_CYCLES);

    // rst_n alone in each clk cycle of an access
    for (int offset = 0; offset <= access_clk + 2; offset++) begin
      job = (offset % 16 == 5);
      random_state(job);
      addr = random_rw_register();
      value = $urandom;
      @(posedge pclk);
      fork
        apb_access(offset % 2, addr, value, got, slverr, cut);
        begin
          repeat (offset) @(posedge clk);
          core_reset_pulse();
          @(posedge pclk);
          while (apb_busy) begin
            @(posedge pclk);
          end
          write_read_check("rst_n alone", random_rw_register(), $urandom);
        end
      join
      if (job || offset % 4 == 0) begin
        check_core_idle($sformatf("rst_n at clk %0d of an access%s", offset, job ? " in a job" : ""));
      end
    end
    $display("bench: apb_reset: rst_n alone at %0d offsets", access_clk + 3);

    // an access wholly inside a long rst_n
    addr = random_rw_register();
    reg_read(addr, previous);
    do begin
      value = $urandom & rw_mask(addr);
    end while (read_value(addr, value) == (previous & rw_mask(addr))
               || read_value(addr, value) == (reset_value[addr] & rw_mask(addr)));
    @(posedge clk);
    #(CLK_DRIVE_NS);
    rst_n = 0;
    repeat (4) @(posedge pclk);
    apb_access(1, addr, value, got, slverr, cut);
    if (!slverr) begin
      fail("write during rst_n completed without PSLVERR");
    end
    @(posedge pclk);
    apb_access(0, addr, '0, got, slverr, cut);
    if (!slverr) begin
      fail("read during rst_n completed without PSLVERR");
    end
    wait_clk(8);
    #(CLK_DRIVE_NS);
    rst_n = 1;
    rst_rise_time = $realtime;
    @(posedge pclk);
    access_after_reset("long rst_n", 0, addr, '0, got);
    if ((got & rw_mask(addr)) == read_value(addr, value)) begin
      fail($sformatf("write during rst_n took effect at 0x%03h", addr));
    end

    // both resets together from random states
    for (int i = 0; i < 6; i++) begin
      job = (i == 1);
      random_state(job);
      addr = random_rw_register();
      value = $urandom;
      @(posedge pclk);
      fork
        apb_access(i % 2, addr, value, got, slverr, cut);
        begin
          repeat ($urandom_range(access_clk)) @(posedge clk);
          fork
            core_reset_pulse();
            apb_reset_pulse();
          join
          @(posedge pclk);
          addr = random_rw_register();
          access_after_reset("both resets", 0, addr, '0, got);
          if (got != reset_value[addr]) begin
            fail($sformatf("register 0x%03h reads 0x%08h after both resets, reset value 0x%08h",
                           addr, got, reset_value[addr]));
          end
          @(posedge pclk);
          write_read_check("both resets", random_rw_register(), $urandom);
        end
      join
      check_core_idle($sformatf("both resets, %0d%s", i, job ? " in a job" : ""));
    end
    $display("bench: apb_reset: both resets at 6 random points");

    // presetn alone in each pclk cycle of an access, while a job runs on
    program_case();
    u_mem.clear_plane();
    start_job(DONE | ABORTED | AXI_ERROR);
    for (int offset = 0; offset <= access_pclk + 1; offset++) begin
      addr = random_rw_register();
      value = $urandom;
      @(posedge pclk);
      fork
        apb_access(offset % 2, addr, value, got, slverr, cut);
        begin
          repeat (offset) @(posedge pclk);
          apb_reset_pulse();
          @(posedge pclk);
          write_read_check("presetn alone", addr, ~value);
        end
      join
    end
    $display("bench: apb_reset: presetn alone at %0d offsets", access_pclk + 2);
    reg_write(REG_IRQ_EN, DONE | ABORTED | AXI_ERROR);
    wait_irq("job across presetn");
    finish_job("job across presetn", DONE);
    void'(u_mem.check_plane("job across presetn"));
  endtask

  // STATUS around the end of a job and of an abort

  // Run one job with the responses that its end waits for held: the write
  // responses of a job that runs to DONE, or the read data owed at an ABORT
  // 300 cycles after START. Counting from one pclk edge, release them at
  // the given clk edge and start a STATUS read at the given pclk edge. A
  // negative read edge leaves the read out.
  task automatic status_trial(string label, bit abort, int release_edge, int read_edge,
                              output logic [31:0] status, output int irq_delay);
    logic [31:0] first;
    longint released;
    bit slverr;
    bit cut;
    int beats = u_mem.beats_above_row(1 << 13);
    status = '0;
    u_mem.clear_plane();
    reg_write(REG_IRQ_EN, DONE | ABORTED | AXI_ERROR);
    u_mem.clear_counts();
    u_mem.set_holds(0, 0, 0, abort, !abort);
    reg_write(REG_CTRL, 32'h1);
    progress_cycle = u_mem.cycle;
    progress_mark = 0;
    reg_read(REG_STATUS, first);
    if (first != BUSY) begin
      fail($sformatf("%s: STATUS 0x%08h after START, expected BUSY alone", label, first));
    end

    // wait until the held responses are all that is owed
    if (abort) begin
      wait_clk(300);
      if (u_mem.reads_owed() == 0) begin
        fail($sformatf("%s: no read owed at the ABORT", label));
      end
      reg_write(REG_CTRL, 32'h2);
    end else begin
      while (u_mem.writes_done < beats) begin
        @(posedge clk);
        check_progress(label);
      end
    end
    wait_clk(100);

    // release and read
    @(posedge pclk);
    fork
      begin
        repeat (release_edge) @(posedge clk);
        #(CLK_DRIVE_NS);
        u_mem.set_holds(0, 0, 0, 0, 0);
        released = u_mem.cycle;
      end
      if (read_edge >= 0) begin
        repeat (read_edge) @(posedge pclk);
        apb_access(0, REG_STATUS, '0, status, slverr, cut);
      end
    join
    wait_irq(label);
    finish_job(label, abort ? ABORTED : DONE);
    irq_delay = int'(irq_rise_cycle - released);
    if (!abort) begin
      void'(u_mem.check_plane(label));
    end
  endtask

  // Step the release one clk cycle at a time against a read. With clk at
  // twice the frequency of pclk, a read started on pclk edge r samples
  // STATUS in the cycle in which BUSY has just cleared when irq rises on
  // clk edge 2r + 7. Every read must find BUSY alone or the end's bit alone.
  task automatic status_sweep(string label, bit abort, int span);
    logic [31:0] status;
    logic [31:0] ended = abort ? ABORTED : DONE;
    int irq_delay;
    int measured;
    int read_edge;
    int centre;
    int busy_reads = 0;
    int end_reads = 0;
    status_trial(label, abort, 1, -1, status, measured);
    read_edge = measured / 2 + 1;
    centre = 2 * read_edge + 7 - measured;
    $display("bench: status_edge: %s: irq rises %0d clk cycles after the release", label, measured);
    for (int release_edge = centre - span; release_edge <= centre + span; release_edge++) begin
      status_trial(label, abort, release_edge, read_edge, status, irq_delay);
      $display("bench: status_edge: %s: release at clk edge %0d, read at pclk edge %0d: 0x%08h, irq %0d later",
               label, release_edge, read_edge, status, irq_delay);
      if (status == BUSY) begin
        busy_reads++;
      end else if (status == ended) begin
        end_reads++;
      end else begin
        fail($sformatf("%s: STATUS reads 0x%08h with the release on clk edge %0d, after BUSY was seen",
                       label, status, release_edge));
      end
    end
    if (busy_reads == 0 || end_reads == 0) begin
      fail($sformatf("%s: the reads did not cross the end (%0d read BUSY, %0d read 0x%08h)",
                     label, busy_reads, end_reads, ended));
    end
  endtask

  // R and B come in every cycle once released, so that the end follows the
  // release by a fixed number of cycles
  task automatic test_status_edge();
    moderate_memory();
    u_mem.configure(20, 60, 80, 80, 80, 100, 100, 4);
    load_case("shallow1");
    program_case();
    status_sweep("job end", 0, 1);
    status_sweep("abort", 1, 2);
  endtask

  // GYRO_CTRL read back

  task automatic check_gyro_ctrl(string when, logic [31:0] expected);
    logic [31:0] got;
    reg_read(REG_GYRO_CTRL, got);
    if (got != expected) begin
      fail($sformatf("GYRO_CTRL reads 0x%08h %s, expected 0x%08h", got, when, expected));
    end
  endtask

  task automatic test_gyro_count();
    logic [7:0] counts [9] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd127, 8'd128, 8'd129, 8'd200, 8'd255};
    logic [7:0] reads [9] = '{8'd2, 8'd2, 8'd2, 8'd3, 8'd127, 8'd128, 8'd128, 8'd128, 8'd128};
    logic [31:0] value;
    check_gyro_ctrl("after reset", 32'h0000_0002);
    foreach (counts[i]) begin
      value = {16'h1234, 8'h00, counts[i]};
      reg_write(REG_GYRO_CTRL, value);
      check_gyro_ctrl($sformatf("after writing 0x%08h", value), {16'h1234, 8'h00, reads[i]});
    end
    $display("bench: gyro_count: %0d counts written and read back", $size(counts));
    reset_core();
    check_gyro_ctrl("after rst_n", 32'h0000_0002);
  endtask

  // AXI port and irq in rst_n

  function automatic logic [5:0] port_levels();
    return {irq, axi_bready, axi_rready, axi_wvalid, axi_awvalid, axi_arvalid};
  endfunction

  function automatic string port_names(logic [5:0] levels);
    string names [6] = '{"axi_arvalid", "axi_awvalid", "axi_wvalid", "axi_rready", "axi_bready", "irq"};
    string text = "";
    for (int i = 0; i < 6; i++) begin
      if (levels[i]) begin
        text = (text == "") ? names[i] : {text, ", ", names[i]};
      end
    end
    return text;
  endfunction

  // Drive rst_n low just after a clk edge. The outputs must be low after
  // the first edge that samples it, and stay low while it is held.
  task automatic port_reset_check(string label, logic [5:0] expect_high);
    logic [5:0] at_fall;
    logic [5:0] levels;
    bit reported = 0;
    @(posedge clk);
    fork
      core_reset_pulse();
      begin
        #(CLK_DRIVE_NS / 2.0);
        at_fall = port_levels();
        if ((at_fall & expect_high) != expect_high) begin
          fail($sformatf("port_reset: %s: %s low when rst_n fell", label, port_names(expect_high & ~at_fall)));
        end
        for (int edge_index = 1; edge_index <= RST_CLK_CYCLES; edge_index++) begin
          @(posedge clk);
          @(negedge clk);
          levels = port_levels();
          if (levels != 0 && !reported) begin
            fail($sformatf("port_reset: %s: %s high after clk edge %0d of rst_n", label, port_names(levels),
                           edge_index));
            reported = 1;
          end
        end
      end
    join
    repeat (4) @(posedge pclk);
    $display("bench: port_reset: %s: %s high when rst_n fell", label, port_names(at_fall));
  endtask

  // Abort a job at once and leave ABORTED set, so that irq stays high
  // through the next job
  task automatic raise_irq(string label);
    u_mem.clear_plane();
    start_job(ABORTED);
    reg_write(REG_CTRL, 32'h2);
    wait_irq(label);
    u_mem.clear_plane();
  endtask

  task automatic wait_port(string label, bit write);
    while (write ? !(axi_awvalid && axi_wvalid) : !axi_arvalid) begin
      @(posedge clk);
      check_progress(label);
    end
    wait_clk(4);
  endtask

  task automatic test_port_reset();
    moderate_memory();
    load_case("shallow1");

    // ARREADY low with ARVALID high
    program_case();
    raise_irq("port_reset");
    u_mem.set_holds(1, 0, 0, 0, 0);
    reg_write(REG_CTRL, 32'h1);
    wait_port("port_reset AR", 0);
    port_reset_check("AR held", 6'b111001);
    u_mem.set_holds(0, 0, 0, 0, 0);

    // AWREADY and WREADY low with AWVALID and WVALID high
    program_case();
    raise_irq("port_reset");
    u_mem.set_holds(0, 1, 1, 0, 0);
    reg_write(REG_CTRL, 32'h1);
    wait_port("port_reset AW and W", 1);
    port_reset_check("AW and W held", 6'b110110);
    u_mem.set_holds(0, 0, 0, 0, 0);

    // a whole job after the resets
    program_case();
    u_mem.clear_plane();
    run_job("shallow1 after rst_n");
  endtask

  // presetn while the core may take the access

  // Write SRC_CX and assert presetn so that the first pclk edge that
  // samples it comes the given number of pclk cycles after the write's
  // setup phase. The core may have taken the write, so SRC_CX must read the
  // old or the new value, and later accesses must complete.
  task automatic presetn_write(string label, int delay, logic [31:0] old_value, logic [31:0] new_value,
                               ref int taken, ref int cut_count);
    logic [31:0] got;
    bit slverr;
    bit cut;
    fork
      apb_access(1, REG_SRC_CX, new_value, got, slverr, cut);
      begin
        repeat (delay) @(posedge pclk);
        apb_reset_pulse();
      end
    join
    @(posedge pclk);
    reg_read(REG_SRC_CX, got);
    if (got == new_value) begin
      taken += cut;
    end else if (!cut || got != old_value) begin
      fail($sformatf("%s: SRC_CX reads 0x%08h after a write of 0x%08h%s, 0x%08h before", label, got,
                     new_value, cut ? " cut by presetn" : "", old_value));
    end
    cut_count += cut;
    $display("bench: presetn_taken: %s: write %s, SRC_CX reads 0x%08h", label,
             cut ? "cut by presetn" : "completed", got);
    reg_write(REG_SRC_CX, old_value);
    reg_read(REG_SRC_CX, got);
    if (got != old_value) begin
      fail($sformatf("%s: SRC_CX reads 0x%08h after writing 0x%08h", label, got, old_value));
    end
  endtask

  // Start a job and queue the write behind START, where it waits for the
  // parameter broadcast. The job is aborted, or runs to its end and is
  // checked.
  task automatic presetn_during_broadcast(int delay, int phase, bit complete, logic [31:0] old_value,
                                          logic [31:0] new_value, ref int taken, ref int cut_count);
    string label = $sformatf("broadcast, delay %0d, phase %0d", delay, phase);
    logic [31:0] unused;
    bit slverr;
    bit cut;
    u_mem.clear_plane();
    reg_write(REG_IRQ_EN, DONE | ABORTED | AXI_ERROR);
    u_mem.clear_counts();
    do begin
      @(posedge pclk);
    end while (pclk_cycles % 24 != phase);
    apb_access(1, REG_CTRL, 32'h1, unused, slverr, cut);
    progress_cycle = u_mem.cycle;
    progress_mark = 0;
    presetn_write(label, delay, old_value, new_value, taken, cut_count);
    if (!complete) begin
      reg_write(REG_CTRL, 32'h2);
    end
    wait_irq(label);
    finish_job(label, complete ? DONE : ABORTED);
    if (complete) begin
      void'(u_mem.check_plane(label));
    end
  endtask

  task automatic test_presetn_taken();
    logic [31:0] case_cx;
    logic [31:0] new_cx;
    int taken = 0;
    int cut_count = 0;
    moderate_memory();
    load_case("shallow1");
    program_case();
    case_cx = case_register(REG_SRC_CX) & 32'h0003_FFFF;
    new_cx = case_cx ^ 32'h0001_5555;

    // At 0.96 ns the pattern of pclk against clk repeats every 24 pclk
    // cycles, and phases 0 to 4 step the pclk edge through a clk cycle in
    // 0.2 ns steps
    for (int delay = 1; delay <= 3; delay++) begin
      for (int phase = 0; phase <= 4; phase++) begin
        presetn_during_broadcast(delay, phase, 0, case_cx, new_cx, taken, cut_count);
      end
    end

    // run one job to its end across a withdrawn write
    presetn_during_broadcast(2, 3, 1, case_cx, new_cx, taken, cut_count);
    $display("bench: presetn_taken: %0d writes cut by presetn, %0d of them taken by the core",
             cut_count, taken);
    if (taken == 0) begin
      fail("presetn_taken: no write cut by presetn was taken by the core as the broadcast ended");
    end
  endtask

  initial begin
    // Hold the design's assertions off until the first reset has reached
    // every unit. Their disable conditions come from the reset pipeline's
    // own flops, which hold random values in a run from a random start.
    $assertoff;
    errors = 0;
    apb_busy = 0;
    idle_watch = 0;
    irq_q = 0;
    bus_edges = 0;
    enc_seen_in_reset = 0;
    rst_n = 0;
    presetn = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    isp_valid = 0;
    isp_data = '0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end

    // status_readback runs clk at exactly twice the frequency of pclk, so
    // that every pclk edge meets clk at the same phase. reset_edges needs a
    // clk period at which a withdrawn request can reach the core as the
    // broadcast ends.
    case (test)
      "status_readback": period_ns = PCLK_NS / 2.0;
      "reset_edges": period_ns = 0.96;
      default: begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
          period_ns = 0.888;
        end
      end
    endcase
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("bench: test %s, clk %0.3f ns, pclk %0.1f ns, cases in %s", test, period_ns, PCLK_NS, cases_dir);

    // Bound each run at about twice its length
    case (test)
      "workload": max_cycles = 60000;
      "apb_reset", "abort", "status_readback", "reset_edges": max_cycles = 50000;
      default: max_cycles = 30000;
    endcase

    reset_all();
    $asserton;
    case (test)
      "basic": test_basic();
      "fullwidth": test_fullwidth();
      "conflict": test_conflict();
      "farfill": test_farfill();
      "workload": test_workload();
      "apb_reset": test_apb_reset();
      "abort": test_abort();
      "reset_midjob": test_reset_midjob();
      "yaw180": test_yaw180();
      "awstall": test_awstall();
      "status_readback": begin
        test_gyro_count();
        test_status_edge();
      end
      "reset_edges": begin
        test_port_reset();
        test_presetn_taken();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_clk(20);
    finish_run();
  end

endmodule
