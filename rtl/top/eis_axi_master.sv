// AXI4 master

module eis_axi_master
  import eis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         fill_ar_valid,
  input  logic [2:0]   fill_ar_tile,
  input  logic [39:0]  fill_ar_addr,
  output logic         fill_ar_ready,
  input  logic         gy_req_valid,
  input  logic [39:0]  gy_req_addr,
  output logic         gy_req_ready,
  output logic [NUM_TILES-1:0] r_head_tile,
  output logic [NUM_TILES-1:0] r_next_tile,
  output logic [255:0] r_head_data,
  input  logic [NUM_TILES-1:0] r_accept,
  input  logic [NUM_TILES-1:0] r_accept_two,
  output logic         r_pop,
  output logic         gy_beat_valid,
  output logic [255:0] gy_beat_data,
  input  logic         wr_valid,
  input  logic [39:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb,
  output logic         wr_ready,
  output logic         aw_done,
  output logic         w_done,
  output logic         b_done,
  output logic         axi_error,
  output logic         idle
);

  localparam int R_DEPTH = 8;

  // Every transfer is one 32-byte beat
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wlast = 1'b1;

  // Read address channel
  logic        gyro_turn;
  logic        take_fill;
  logic        take_gyro;
  logic        ar_free;
  logic        ar_clk;
  logic [9:0]  reads_owed;

  // The valids and readies at the port are reset from the rst_n pin as
  // well as from the west-edge reset register, so that they are low from the
  // first clk edge that samples rst_n low, as AXI4 asks of a master in
  // reset. The rest of the master follows one edge later.
  logic port_reset_n;

  assign port_reset_n = rst_n && port_rst_n;

  // A read counts as issued once it is in the address register, which holds
  // it until axi_arready. The sources wait outside, so a read that has not
  // been issued can still be withdrawn, as an abort needs. The register takes
  // a read only when empty, at most every second cycle, which keeps
  // axi_arready off the paths back into the fill engine.
  assign ar_free = !axi_arvalid;
  assign fill_ar_ready = ar_free && (!gy_req_valid || !gyro_turn);
  assign gy_req_ready = ar_free && (!fill_ar_valid || gyro_turn);
  assign take_fill = fill_ar_valid && fill_ar_ready;
  assign take_gyro = gy_req_valid && gy_req_ready;

  // alternate between refills and the gyro table when both wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gyro_turn <= 1'b0;
    end else if (take_gyro) begin
      gyro_turn <= 1'b0;
    end else if (take_fill) begin
      gyro_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_free) begin
      axi_arvalid <= take_fill || take_gyro;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  eis_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (take_fill || take_gyro),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_arid <= take_gyro ? 4'(GYRO_ARID) : {1'b0, fill_ar_tile};
    axi_araddr <= take_gyro ? gy_req_addr : fill_ar_addr;
  end

  // R FIFO. A beat's data is written into its entry in the cycle it
  // arrives, and its ID and the count follow a cycle later, which keeps the
  // R inputs off the FIFO's control.
  logic [3:0]         r_count;
  logic [2:0]         r_read;
  logic [R_DEPTH-1:0] r_write;
  logic [255:0]       r_entry_data [R_DEPTH];
  logic               r_push;
  logic               push_q;

  assign r_push = axi_rvalid && axi_rready;

  // select the head data as an AND-OR of decoded entries, which maps
  // smaller than an indexed mux
  always_comb begin
    r_head_data = '0;
    for (int i = 0; i < R_DEPTH; i++) begin
      r_head_data |= r_entry_data[i] & {256{r_read == 3'(i)}};
    end
  end

  // The IDs move through a shift register with the head at place 0, so the
  // head comes straight from a register. Each ID is held one-hot, a bit for
  // each tile and one for the gyro table, and place 0 is all zero while the
  // FIFO is empty. Each tile's logic in the fill engine then needs just its
  // own bit of the head.
  localparam int GYRO_BIT = NUM_TILES;

  logic [GYRO_BIT:0] rid_onehot;
  logic [GYRO_BIT:0] rid_q;
  logic [GYRO_BIT:0] id_place [R_DEPTH];

  always_comb begin
    rid_onehot = '0;
    if (axi_rid[3]) begin
      rid_onehot[GYRO_BIT] = 1'b1;
    end else begin
      rid_onehot[axi_rid[2:0]] = 1'b1;
    end
  end

  // register the arriving beat's ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= r_push;
    end
  end

  always_ff @(posedge clk) begin
    rid_q <= rid_onehot;
  end

  assign r_head_tile = id_place[0][NUM_TILES-1:0];
  assign r_next_tile = id_place[1][NUM_TILES-1:0] & {NUM_TILES{r_count[3:1] != 3'd0}};

  for (genvar i = 0; i < R_DEPTH; i++) begin : g_id_place
    logic [GYRO_BIT:0] id_q;
    logic [GYRO_BIT:0] id_above;
    logic              take;

    // the new ID goes behind the last one held, which moves up on a pop
    assign take = push_q && (r_pop ? r_count == 4'(i + 1) : r_count == 4'(i));

    if (i == R_DEPTH - 1) begin : g_last
      assign id_above = '0;
    end else if (i == 0) begin : g_head
      assign id_above = (r_count != 4'd1) ? id_place[i + 1] : '0;
    end else begin : g_middle
      assign id_above = id_place[i + 1];
    end

    always_ff @(posedge clk) begin
      if (i == 0 && !rst_n) begin
        id_q <= '0;
      end else if (take) begin
        id_q <= rid_q;
      end else if (r_pop) begin
        id_q <= id_above;
      end
    end

    assign id_place[i] = id_q;
  end

  // Decide each pop a cycle ahead and register it. A refill beat leaves
  // when the fill engine has flagged its tile as ready, and a gyro beat at
  // once. In the cycle of a pop the next beat is decided, and a beat for the
  // same tile then needs the flag for two beats. The fill engine decides its
  // part of each pop alike from the same registers.
  logic [NUM_TILES-1:0] next_accept;
  logic                 pop_head;
  logic                 pop_next;

  assign next_accept = (r_accept & ~r_head_tile) | (r_accept_two & r_head_tile);
  assign pop_head = (id_place[0] & {1'b1, r_accept}) != '0;
  assign pop_next = (r_next_tile & next_accept) != '0 || (id_place[1][GYRO_BIT] && r_count[3:1] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pop <= 1'b0;
    end else begin
      r_pop <= r_pop ? pop_next : pop_head;
    end
  end

  // the control takes a gyro beat in the cycle it is offered
  assign gy_beat_valid = r_pop && id_place[0][GYRO_BIT];
  assign gy_beat_data = r_head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_count <= 4'd0;
      r_read <= 3'd0;
      r_write <= R_DEPTH'(1);
    end else begin
      r_count <= r_count + {3'd0, push_q} - {3'd0, r_pop};
      if (r_push) begin
        r_write <= {r_write[R_DEPTH-2:0], r_write[R_DEPTH-1]};
      end
      if (r_pop) begin
        r_read <= r_read + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < R_DEPTH; i++) begin : g_r_entry
    logic         entry_clk;
    logic [255:0] data_q;

    eis_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (r_push && r_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= axi_rdata;
    end

    assign r_entry_data[i] = data_q;
  end

  // RREADY comes from a register. It drops while the beats held, the one
  // not yet counted and the one that may still arrive would fill the FIFO.
  logic [4:0] r_held;

  assign r_held = 5'(r_count) + 5'(push_q) + 5'(axi_rready);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= r_held < 5'(R_DEPTH);
    end
  end

  // Count reads owed by the interconnect. The handshakes are counted a
  // cycle late, which keeps the ports out of the count's adder.
  logic ar_taken;
  logic r_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_taken <= 1'b0;
      r_taken <= 1'b0;
      reads_owed <= 10'd0;
    end else begin
      ar_taken <= axi_arvalid && axi_arready;
      r_taken <= r_push;
      reads_owed <= reads_owed + {9'd0, ar_taken} - {9'd0, r_taken};
    end
  end

  // Write channels. AW and W are loaded together and each is held until
  // its own handshake.
  logic w_clk;
  logic aw_taken;
  logic w_taken;
  logic b_taken;

  assign wr_ready = !axi_awvalid && !axi_wvalid;
  assign aw_taken = axi_awvalid && axi_awready;
  assign w_taken = axi_wvalid && axi_wready;
  assign b_taken = axi_bvalid && axi_bready;

  // Report the handshakes a cycle late, which keeps the ready and valid
  // inputs out of the write combiner's counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_done <= 1'b0;
      w_done <= 1'b0;
      b_done <= 1'b0;
    end else begin
      aw_done <= aw_taken;
      w_done <= w_taken;
      b_done <= b_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      if (wr_valid && wr_ready) begin
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
      end else begin
        if (aw_taken) begin
          axi_awvalid <= 1'b0;
        end
        if (w_taken) begin
          axi_wvalid <= 1'b0;
        end
      end
    end
  end

  eis_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (wr_valid && wr_ready),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    axi_awaddr <= wr_addr;
    axi_wdata <= wr_data;
    axi_wstrb <= wr_strb;
  end

  // flag error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= (r_push && axi_rresp != 2'd0) || (b_taken && axi_bresp != 2'd0);
    end
  end

  // Register the idle flag for the control at the far end of the west
  // column. A handshake not yet counted still counts as work.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !axi_arvalid && !ar_taken && reads_owed == 10'd0 && r_count == 4'd0 && !push_q && !axi_awvalid && !axi_wvalid && !aw_done;
    end
  end

`ifndef SYNTHESIS
  a_r_room: assert property (@(posedge clk) disable iff (!rst_n)
    r_push |-> 5'(r_count) + 5'(push_q) != 5'(R_DEPTH) || r_pop)
    else $error("R FIFO overflow");

  a_ar_held: assert property (@(posedge clk) disable iff (!port_reset_n)
    $past(axi_arvalid && !axi_arready) |-> axi_arvalid && $stable(axi_araddr) && $stable(axi_arid))
    else $error("read address changed before axi_arready");

  a_head_id: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(id_place[0]) && ((id_place[0] != '0) == (r_count != 4'd0)))
    else $error("R FIFO head ID does not match its count");

  a_r_expected: assert property (@(posedge clk) disable iff (!rst_n)
    r_taken |-> reads_owed != 10'd0)
    else $error("R beat without a read owed");
`endif

endmodule
