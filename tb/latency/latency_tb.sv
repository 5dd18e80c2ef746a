// Cache read and through-bus latency testbench

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eis_pkg::*;

  localparam real CLK_NS = 0.888;
  localparam real PCLK_NS = 5.0;
  localparam int MAX_REGS = 256;
  localparam int JOB_CYCLES = 40000;
  localparam int HISTORY = 8;

  // minimum reset lengths
  localparam int RST_CLK_CYCLES = 24;
  localparam int RST_PCLK_CYCLES = 4;
  localparam int PRESET_PCLK_CYCLES = 4;
  localparam int PRESET_CLK_CYCLES = 8;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_SRC_STRIDE = 12'h018;
  localparam logic [11:0] REG_SRC_SIZE = 12'h01C;
  localparam logic [11:0] REG_DST_STRIDE = 12'h028;
  localparam logic [11:0] REG_DST_SIZE = 12'h02C;
  localparam logic [11:0] REG_GYRO_CTRL = 12'h05C;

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
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    ()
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

  int     errors;
  int     read_limit;
  int     bus_cycles;
  longint cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("latency: FAIL: %s", text);
    end
  endtask

  // Every monitor below runs at the rising edge and sees the values that
  // the registers held in the cycle before it
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cache reads. A read is timed from the sample that first shows it in the
  // tile's request register (rd_valid) to the sample that first shows it in
  // the filter input register (fi_valid_q). Reads return in request order,
  // so requests and filter inputs pair first in, first out.
  longint request_cycle [NUM_TILES][$];
  bit     request_free [NUM_TILES][$];
  bit     previous_request [NUM_TILES];
  int     reads [NUM_TILES];
  int     free_reads [NUM_TILES];
  int     free_max [NUM_TILES];
  int     free_min [NUM_TILES];
  int     busy_max [NUM_TILES];
  int     dropped [NUM_TILES];

  task automatic track_reads(int tile, logic rd_valid, logic request_valid, logic [3:0] queue_count,
                             logic second_due, logic start_fill, logic clear, logic filter_valid);
    int latency;
    bit free;

    // A read sits in the port's request register one cycle after the tile's
    // request register. It is uncontended when it finds the port's read
    // queue empty, no fill beat taking the banks and no clear, so that it
    // goes straight on to the banks.
    if (request_valid) begin
      if (!previous_request[tile]) begin
        fail($sformatf("tile %0d: port request without a tile request in the cycle before", tile));
      end else begin
        free = queue_count == 4'd0 && !second_due && !start_fill && !clear;
        request_cycle[tile].push_back(cycle - 1);
        request_free[tile].push_back(free);
      end
    end else if (previous_request[tile]) begin
      dropped[tile]++;
    end
    previous_request[tile] = rd_valid;

    if (filter_valid) begin
      if (request_cycle[tile].size() == 0) begin
        fail($sformatf("tile %0d: filter input without a read", tile));
      end else begin
        latency = int'(cycle - request_cycle[tile].pop_front());
        free = request_free[tile].pop_front();
        reads[tile]++;
        if (free) begin
          free_reads[tile]++;
          free_max[tile] = (latency > free_max[tile]) ? latency : free_max[tile];
          free_min[tile] = (latency < free_min[tile]) ? latency : free_min[tile];
        end else begin
          busy_max[tile] = (latency > busy_max[tile]) ? latency : busy_max[tile];
        end
      end
    end

    // A clear drops every read in flight
    if (clear) begin
      request_cycle[tile].delete();
      request_free[tile].delete();
    end
  endtask

  `define TRACK_READS(index) \
    track_reads(index, dut.u_tile_``index.rd_valid, dut.u_port_``index.request_valid, \
                dut.u_port_``index.queue_count, dut.u_port_``index.second_due, \
                dut.u_port_``index.start_fill, dut.u_port_``index.clear, \
                dut.u_tile_``index.u_filter.fi_valid_q);

  always @(posedge clk) begin
    if (rst_n) begin
      `TRACK_READS(0)
      `TRACK_READS(1)
      `TRACK_READS(2)
      `TRACK_READS(3)
      `TRACK_READS(4)
      `TRACK_READS(5)
      `TRACK_READS(6)
      `TRACK_READS(7)
    end
  end

  // Through-bus. Drive random words and find each word that leaves at the
  // east ports among the last few that entered at the west ports.
  logic         isp_valid_history [HISTORY];
  logic [271:0] isp_data_history [HISTORY];
  int           bus_latency_count [HISTORY];
  int           bus_words_in;
  int           bus_words_out;
  int           bus_unmatched;

  always @(posedge clk) begin
    int found;
    for (int age = HISTORY - 1; age > 0; age--) begin
      isp_valid_history[age] = isp_valid_history[age - 1];
      isp_data_history[age] = isp_data_history[age - 1];
    end
    isp_valid_history[0] = isp_valid;
    isp_data_history[0] = isp_data;
    if (isp_valid === 1'b1) begin
      bus_words_in++;
    end
    if (cycle >= HISTORY) begin
      if (enc_valid === 1'b1) begin
        found = -1;
        for (int age = 0; age < HISTORY; age++) begin
          if (found < 0 && isp_valid_history[age] === 1'b1 && isp_data_history[age] === enc_data) begin
            found = age;
          end
        end
        bus_words_out++;
        if (found < 0) begin
          bus_unmatched++;
        end else begin
          bus_latency_count[found]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    isp_valid <= $urandom_range(99) < 60;
    for (int k = 0; k < 272; k += 16) begin
      isp_data[k +: 16] <= 16'($urandom);
    end
  end

  // APB access from just after a pclk edge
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
    end while (!apb_ready);
    rdata = apb_rdata;
    if (apb_slverr) begin
      fail($sformatf("APB %s at 0x%03h answered PSLVERR", write ? "write" : "read", addr));
    end
    #(0.5);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  // Run one case of the bench's cases on the AXI memory model
  logic [31:0] reg_count [1];
  logic [11:0] reg_addr [MAX_REGS];
  logic [31:0] reg_data [MAX_REGS];

  function automatic logic [31:0] case_register(int count, logic [11:0] addr);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) begin
      if (reg_addr[i] == addr) begin
        value = reg_data[i];
      end
    end
    return value;
  endfunction

  task automatic run_case(string name);
    string dir = {"tests/cases/", name};
    int count;
    int src_stride;
    int src_height;
    int dst_stride;
    int dst_height;
    int gyro_count;
    logic [31:0] value;
    longint start;

    $readmemh({dir, "/reg_count.hex"}, reg_count);
    count = int'(reg_count[0]);
    $readmemh({dir, "/reg_addr.hex"}, reg_addr, 0, count - 1);
    $readmemh({dir, "/reg_data.hex"}, reg_data, 0, count - 1);
    src_stride = int'(case_register(count, REG_SRC_STRIDE) & 32'h000F_FFE0);
    src_height = int'(case_register(count, REG_SRC_SIZE) >> 16) & 16'h1FFF;
    dst_stride = int'(case_register(count, REG_DST_STRIDE) & 32'h000F_FFE0);
    dst_height = int'(case_register(count, REG_DST_SIZE) >> 16) & 16'h1FFF;
    gyro_count = int'(case_register(count, REG_GYRO_CTRL) & 32'hFF);
    u_mem.load_case(dir, src_stride * src_height / 32, (gyro_count * 8 + 31) / 32,
                    dst_stride * dst_height / 32, dst_stride / 32);
    u_mem.set_source_shape(src_stride, src_height);

    for (int i = 0; i < count; i++) begin
      if (reg_addr[i] != REG_CTRL) begin
        @(posedge pclk);
        apb_access(1, reg_addr[i], reg_data[i], value);
      end
    end
    @(posedge pclk);
    apb_access(1, REG_IRQ_EN, 32'hE, value);
    @(posedge pclk);
    apb_access(1, REG_CTRL, 32'h1, value);
    start = cycle;
    $display("latency: case %s started, %0d registers written", name, count);

    while (!irq) begin
      @(posedge clk);
      if (cycle - start > JOB_CYCLES) begin
        fail($sformatf("case %s did not finish in %0d cycles", name, JOB_CYCLES));
        return;
      end
      if ((cycle - start) % 1000 == 0) begin
        $display("latency: cycle %0d of the job, %0d filter inputs so far", cycle - start, total_reads());
      end
    end
    @(posedge pclk);
    apb_access(0, REG_STATUS, '0, value);
    if (value != 32'h2) begin
      fail($sformatf("STATUS 0x%08h at the end of the job, expected DONE", value));
    end
    if (u_mem.check_plane(name) != 0) begin
      fail($sformatf("case %s wrote a wrong plane", name));
    end
    $display("latency: case %s done in %0d cycles", name, cycle - start);
  endtask

  function automatic int total_reads();
    int sum = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      sum += reads[tile];
    end
    return sum;
  endfunction

  initial begin
    int read_max;
    int bus_min;
    int bus_max;
    errors = 0;
    cycle = 0;
    bus_words_in = 0;
    bus_words_out = 0;
    bus_unmatched = 0;
    for (int age = 0; age < HISTORY; age++) begin
      isp_valid_history[age] = 0;
      bus_latency_count[age] = 0;
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      previous_request[tile] = 0;
      reads[tile] = 0;
      free_reads[tile] = 0;
      free_max[tile] = 0;
      free_min[tile] = 1 << 30;
      busy_max[tile] = 0;
      dropped[tile] = 0;
    end
    if (!$value$plusargs("read_limit=%d", read_limit)) begin
      read_limit = 7;
    end
    if (!$value$plusargs("bus_cycles=%d", bus_cycles)) begin
      bus_cycles = 2;
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    isp_valid = 0;
    isp_data = '0;

    // Reset both domains for their minimum lengths
    rst_n = 0;
    presetn = 0;
    fork
      begin
        fork
          repeat (RST_CLK_CYCLES) @(posedge clk);
          repeat (RST_PCLK_CYCLES) @(posedge pclk);
        join
        #(0.1);
        rst_n = 1;
      end
      begin
        fork
          repeat (PRESET_PCLK_CYCLES) @(posedge pclk);
          repeat (PRESET_CLK_CYCLES) @(posedge clk);
        join
        #(0.5);
        presetn = 1;
      end
    join
    repeat (4) @(posedge pclk);
    $display("latency: reset done at cycle %0d", cycle);

    run_case("basic");

    // Report the reads of every tile
    $display("latency: a read is uncontended when, in the cycle after the tile's request register holds it,");
    $display("latency: its cache port's read queue is empty, no fill beat takes the banks and no clear is");
    $display("latency: pending, so that it goes straight on to the bank address register");
    read_max = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (free_reads[tile] == 0) begin
        fail($sformatf("tile %0d made no uncontended read", tile));
        continue;
      end
      $display("latency: tile %0d: %0d reads, %0d uncontended in %0d to %0d cycles, %0d behind a fill or read in up to %0d, %0d dropped",
               tile, reads[tile], free_reads[tile], free_min[tile], free_max[tile],
               reads[tile] - free_reads[tile], busy_max[tile], dropped[tile]);
      read_max = (free_max[tile] > read_max) ? free_max[tile] : read_max;
      if (request_cycle[tile].size() != 0) begin
        fail($sformatf("tile %0d: %0d reads never reached the filter input", tile, request_cycle[tile].size()));
      end
    end
    $display("FIGURE cache_read_cycles_max %0d", read_max);
    if (read_max > read_limit) begin
      fail($sformatf("an uncontended cache read took %0d cycles, more than %0d", read_max, read_limit));
    end

    // Report the through-bus
    bus_min = -1;
    bus_max = -1;
    for (int age = 0; age < HISTORY; age++) begin
      if (bus_latency_count[age] > 0) begin
        $display("latency: through-bus: %0d words in %0d cycles", bus_latency_count[age], age);
        bus_min = (bus_min < 0) ? age : bus_min;
        bus_max = age;
      end
    end
    $display("latency: through-bus: %0d words in, %0d out, %0d out without a match", bus_words_in,
             bus_words_out, bus_unmatched);
    if (bus_min == bus_max && bus_min >= 0) begin
      $display("FIGURE through_bus_cycles %0d", bus_min);
    end else begin
      $display("FIGURE through_bus_cycles %0d", bus_max);
    end
    if (bus_min != bus_cycles || bus_max != bus_cycles || bus_unmatched != 0 || bus_words_out < bus_words_in - HISTORY) begin
      fail($sformatf("through-bus latency %0d to %0d cycles, %0d words unmatched, exactly %0d required",
                     bus_min, bus_max, bus_unmatched, bus_cycles));
    end

    if (errors == 0) begin
      $display("latency: PASS");
    end else begin
      $display("latency: FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
