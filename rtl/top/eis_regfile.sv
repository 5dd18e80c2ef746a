// Register file, core side of the register crossing

module eis_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        apb_req,
  input  logic [11:2] apb_held_addr,
  input  logic [31:0] apb_held_wdata,
  input  logic        apb_held_write,
  output logic        core_ack,
  output logic        core_ready,
  output logic [31:0] resp_rdata,
  output logic        resp_err,
  input  logic        hold,
  output logic        job_start,
  output logic        job_abort,
  input  logic        busy,
  input  logic        done_set,
  input  logic        aborted_set,
  input  logic        axi_error_set,
  output logic        irq,
  output logic [39:0] job_src_addr,
  output logic [19:0] job_src_stride,
  output logic [12:0] job_src_width,
  output logic [12:0] job_src_height,
  output logic [39:0] job_dst_addr,
  output logic [19:0] job_dst_stride,
  output logic [12:0] job_dst_width,
  output logic [12:0] job_dst_height,
  output logic [63:0] cam_q,
  output logic [39:0] gyro_addr,
  output logic [7:0]  gyro_count,
  output logic [15:0] row_step,
  output logic [23:0] row_offset,
  input  logic [4:0]  param_index,
  output logic [31:0] param_data
);

  localparam logic [31:0] ID_VALUE = 32'h4549_0001;

  // word offsets
  localparam int W_ID = 0;
  localparam int W_CTRL = 1;
  localparam int W_STATUS = 2;
  localparam int W_IRQ_EN = 3;
  localparam int W_SRC_ADDR_LO = 4;
  localparam int W_SRC_ADDR_HI = 5;
  localparam int W_SRC_STRIDE = 6;
  localparam int W_SRC_SIZE = 7;
  localparam int W_DST_ADDR_LO = 8;
  localparam int W_DST_ADDR_HI = 9;
  localparam int W_DST_STRIDE = 10;
  localparam int W_DST_SIZE = 11;
  localparam int W_OUT_CENTER = 12;
  localparam int W_SCALE = 13;
  localparam int W_VLENS = 14;
  localparam int W_FISHEYE0 = 15;
  localparam int W_FISHEYE1 = 16;
  localparam int W_SRC_CX = 17;
  localparam int W_SRC_CY = 18;
  localparam int W_CAM_Q0 = 19;
  localparam int W_CAM_Q1 = 20;
  localparam int W_GYRO_ADDR_LO = 21;
  localparam int W_GYRO_ADDR_HI = 22;
  localparam int W_GYRO_CTRL = 23;
  localparam int W_ROW_OFFSET = 24;
  localparam int W_SEG = 32;
  localparam int W_LAST = 39;

  // Bits outside a register's fields are never stored, so they read 0.
  function automatic logic [31:0] field_mask(input int index);
    case (index)
      W_SRC_ADDR_LO, W_DST_ADDR_LO, W_GYRO_ADDR_LO: return 32'hffff_ffe0;
      W_SRC_ADDR_HI, W_DST_ADDR_HI, W_GYRO_ADDR_HI: return 32'h0000_00ff;
      W_SRC_STRIDE, W_DST_STRIDE: return 32'h000f_ffe0;
      W_SRC_SIZE, W_DST_SIZE: return 32'h1fff_1fff;
      W_OUT_CENTER: return 32'h7fff_7fff;
      W_SCALE, W_VLENS, W_FISHEYE0, W_FISHEYE1, W_CAM_Q0, W_CAM_Q1: return 32'hffff_ffff;
      W_SRC_CX, W_SRC_CY: return 32'h0003_ffff;
      W_GYRO_CTRL: return 32'hffff_00ff;
      W_ROW_OFFSET: return 32'h00ff_ffff;
      default: return (index >= W_SEG && index <= W_LAST) ? 32'h01ff_01ff : 32'h0;
    endcase
  endfunction

  logic        request_seen;
  logic        capture;
  logic        command_valid;
  logic [9:0]  command_index;
  logic [31:0] command_wdata;
  logic        command_write;
  logic        command_known;
  logic [9:0]  param_word;
  logic [9:0]  read_index;
  logic [W_LAST:0] read_select;
  logic [31:0] word [0:W_LAST];
  logic        param_full;
  logic        param_upper;
  logic [31:0] read_data;
  logic        response_clk;
  logic        write_ctrl;
  logic        write_status;
  logic        start_now;
  logic        working_clk;
  logic [31:0] shadow [W_SRC_ADDR_LO:W_LAST];
  logic [2:0]  irq_enable;
  logic        status_done;
  logic        status_aborted;
  logic        status_axi_error;
  logic [3:0]  status;
  logic [7:0]  count_written;
  logic [7:0]  count_clamped;
  logic [34:0] src_base_q;
  logic [14:0] src_stride_q;
  logic [34:0] dst_base_q;
  logic [14:0] dst_stride_q;
  logic [34:0] gyro_base_q;

  // synchronize the request
  eis_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (request_seen)
  );

  // A held access is taken once per request, and not while the job
  // parameters are being broadcast from the shadow set. The held address and
  // data are stable from before the request rises until after the
  // acknowledge is seen, so they are used here without a capture register.
  assign capture = request_seen && !core_ack && !command_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      command_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      command_valid <= capture;
      if (command_valid) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  assign command_index = apb_held_addr;
  assign command_wdata = apb_held_wdata;
  assign command_write = apb_held_write;

  // decode
  assign command_known = (command_index <= 10'(W_ROW_OFFSET)) || (command_index >= 10'(W_SEG) && command_index <= 10'(W_LAST));
  assign write_ctrl = command_valid && command_write && (command_index == 10'(W_CTRL));
  assign write_status = command_valid && command_write && (command_index == 10'(W_STATUS));
  assign start_now = write_ctrl && command_wdata[0] && !busy;

  // shadow set, one gated word each
  for (genvar index = W_SRC_ADDR_LO; index <= W_LAST; index++) begin : g_shadow
    if (field_mask(index) != 32'h0) begin : g_word
      logic word_enable;
      logic word_clk;
      logic [31:0] word_q;

      assign word_enable = (command_valid && command_write && (command_index == 10'(index))) || !rst_n;

      eis_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word_q <= 32'h0;
        end else begin
          word_q <= command_wdata & field_mask(index);
        end
      end

      assign shadow[index] = word_q;
    end else begin : g_none
      assign shadow[index] = 32'h0;
    end
  end

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_abort <= 1'b0;
      irq_enable <= 3'b000;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_axi_error <= 1'b0;
    end else begin
      job_start <= start_now;
      job_abort <= write_ctrl && command_wdata[1];
      if (command_valid && command_write && (command_index == 10'(W_IRQ_EN))) begin
        irq_enable <= command_wdata[3:1];
      end
      status_done <= done_set || (status_done && !(write_status && command_wdata[1]));
      status_aborted <= aborted_set || (status_aborted && !(write_status && command_wdata[2]));
      status_axi_error <= axi_error_set || (status_axi_error && !(write_status && command_wdata[3]));
    end
  end

  // irq is an output of the macro, so like the AXI valids it is reset from
  // the rst_n pin as well, and is low from the first clk edge that samples
  // rst_n low
  always_ff @(posedge clk) begin
    if (!(rst_n && port_rst_n)) begin
      irq <= 1'b0;
    end else begin
      irq <= |({status_axi_error, status_aborted, status_done} & irq_enable);
    end
  end

  // The job control clears busy at the edge that pulses done_set or
  // aborted_set, and the sticky bit follows one edge later, so the pulse
  // reads as its bit in between: BUSY reads clear only with DONE or ABORTED
  // set.
  assign status = {status_axi_error, status_aborted || aborted_set, status_done || done_set, busy};

  // Read, shared with the parameter broadcast. No access is taken while the
  // parameter words go out, so the index can be taken over then. The index
  // and the selected word are registered to keep the wide read multiplexer
  // in a stage of its own.
  always_comb begin
    case (param_index)
      5'd0, 5'd1: param_word = 10'(W_DST_SIZE);
      5'd2, 5'd3: param_word = 10'(W_SRC_SIZE);
      5'd4, 5'd5: param_word = 10'(W_OUT_CENTER);
      5'd6, 5'd7: param_word = 10'(W_SCALE);
      5'd8, 5'd9: param_word = 10'(W_VLENS);
      5'd10, 5'd11: param_word = 10'(W_FISHEYE0);
      5'd12, 5'd13: param_word = 10'(W_FISHEYE1);
      5'd14: param_word = 10'(W_SRC_CX);
      5'd15: param_word = 10'(W_SRC_CY);
      default: param_word = 10'(W_SEG) + 10'(param_index[3:1]);
    endcase
  end

  assign read_index = hold ? param_word : command_index;

  // The index is registered as a one-hot select, so the read is a plain
  // AND-OR of the words.
  always_ff @(posedge clk) begin
    for (int index = 0; index <= W_LAST; index++) begin
      read_select[index] <= (read_index == 10'(index));
    end
    param_full <= (param_index == 5'd14) || (param_index == 5'd15);
    param_upper <= param_index[0];
  end

  always_comb begin
    read_data = 32'h0;
    for (int index = 0; index <= W_LAST; index++) begin
      read_data = read_data | ({32{read_select[index]}} & word[index]);
    end
  end

  // readable words
  for (genvar index = 0; index <= W_LAST; index++) begin : g_word
    if (index == W_ID) begin : g_id
      assign word[index] = ID_VALUE;
    end else if (index == W_STATUS) begin : g_status
      assign word[index] = {28'h0, status};
    end else if (index == W_IRQ_EN) begin : g_irq_enable
      assign word[index] = {28'h0, irq_enable, 1'b0};
    end else if (index == W_GYRO_CTRL) begin : g_gyro_ctrl
      assign word[index] = {shadow[index][31:8], count_clamped};
    end else if (index >= W_SRC_ADDR_LO) begin : g_shadow
      assign word[index] = shadow[index];
    end else begin : g_none
      assign word[index] = 32'h0;
    end
  end

  // Every field starts at bit 0 or bit 16 and the unused bits are stored as
  // 0, so a parameter word is the lower or upper half of its register.
  always_ff @(posedge clk) begin
    if (param_full) begin
      param_data <= read_data;
    end else if (param_upper) begin
      param_data <= {16'h0, read_data[31:16]};
    end else begin
      param_data <= {16'h0, read_data[15:0]};
    end
  end

  // respond
  eis_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_rdata <= (command_write || !command_known) ? 32'h0 : read_data;
    resp_err <= !command_known;
  end

  // working set, copied on START
  assign count_written = shadow[W_GYRO_CTRL][7:0];
  assign count_clamped = (count_written < 8'd2) ? 8'd2 : ((count_written > 8'd128) ? 8'd128 : count_written);

  eis_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (start_now || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!rst_n) begin
      src_base_q <= 35'h0;
      src_stride_q <= 15'h0;
      job_src_width <= 13'h0;
      job_src_height <= 13'h0;
      dst_base_q <= 35'h0;
      dst_stride_q <= 15'h0;
      job_dst_width <= 13'h0;
      job_dst_height <= 13'h0;
      cam_q <= 64'h0;
      gyro_base_q <= 35'h0;
      gyro_count <= 8'd2;
      row_step <= 16'h0;
      row_offset <= 24'h0;
    end else begin
      src_base_q <= {shadow[W_SRC_ADDR_HI][7:0], shadow[W_SRC_ADDR_LO][31:5]};
      src_stride_q <= shadow[W_SRC_STRIDE][19:5];
      job_src_width <= shadow[W_SRC_SIZE][12:0];
      job_src_height <= shadow[W_SRC_SIZE][28:16];
      dst_base_q <= {shadow[W_DST_ADDR_HI][7:0], shadow[W_DST_ADDR_LO][31:5]};
      dst_stride_q <= shadow[W_DST_STRIDE][19:5];
      job_dst_width <= shadow[W_DST_SIZE][12:0];
      job_dst_height <= shadow[W_DST_SIZE][28:16];
      cam_q <= {shadow[W_CAM_Q1], shadow[W_CAM_Q0]};
      gyro_base_q <= {shadow[W_GYRO_ADDR_HI][7:0], shadow[W_GYRO_ADDR_LO][31:5]};
      gyro_count <= count_clamped;
      row_step <= shadow[W_GYRO_CTRL][31:16];
      row_offset <= shadow[W_ROW_OFFSET][23:0];
    end
  end

  assign job_src_addr = {src_base_q, 5'h0};
  assign job_src_stride = {src_stride_q, 5'h0};
  assign job_dst_addr = {dst_base_q, 5'h0};
  assign job_dst_stride = {dst_stride_q, 5'h0};
  assign gyro_addr = {gyro_base_q, 5'h0};

  // Check the handshake rules. The registers here only feed the checks, so
  // synthesis removes them.
  logic check_on;
  logic ack_q;
  logic request_q;
  logic command_q;

  always_ff @(posedge clk) begin
    check_on <= rst_n;
    ack_q <= core_ack;
    request_q <= request_seen;
    command_q <= command_valid;
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_on) begin
      assert (!(core_ack && !ack_q && !command_q)) else $error("acknowledge raised without a command");
      assert (!(!core_ack && ack_q && request_q)) else $error("acknowledge dropped while requested");
      assert (!(command_valid && (core_ack || command_q))) else $error("second command in one handshake");
      assert (!(command_valid && hold)) else $error("register access during the parameter broadcast");
    end
  end

endmodule
