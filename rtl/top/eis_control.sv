// Control side of the top

module eis_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         irq,
  output logic [39:0]  job_src_addr,
  output logic [19:0]  job_src_stride,
  output logic [12:0]  job_src_width,
  output logic [12:0]  job_src_height,
  output logic [39:0]  job_dst_addr,
  output logic [19:0]  job_dst_stride,
  output logic [12:0]  job_dst_width,
  output logic [12:0]  job_dst_height,
  output logic         bc_valid,
  output logic [7:0]   bc_addr,
  output logic [31:0]  bc_data,
  output logic         strip_go,
  output logic         tile_clear,
  input  logic [7:0]   tile_done,
  output logic         dp_abort,
  input  logic         dp_idle,
  input  logic         dp_axi_error,
  output logic         gy_req_valid,
  output logic [39:0]  gy_req_addr,
  input  logic         gy_req_ready,
  input  logic         gy_beat_valid,
  input  logic [255:0] gy_beat_data
);

  logic        apb_req;
  logic [11:2] apb_held_addr;
  logic [31:0] apb_held_wdata;
  logic        apb_held_write;
  logic        core_ack;
  logic        core_ready;
  logic [31:0] resp_rdata;
  logic        resp_err;
  logic        hold;
  logic        job_start;
  logic        job_abort;
  logic        busy;
  logic        done_set;
  logic        aborted_set;
  logic        axi_error_set;
  logic [63:0] cam_q;
  logic [39:0] gyro_addr;
  logic [7:0]  gyro_count;
  logic [15:0] row_step;
  logic [23:0] row_offset;
  logic [4:0]  param_index;
  logic [31:0] param_data;
  logic        load_start;
  logic        load_done;
  logic        attitude_init;
  logic        strip_request;
  logic        attitude_busy;
  logic        strip_loaded;
  logic        matrix_valid;
  logic [7:0]  matrix_addr;
  logic [31:0] matrix_data;
  logic        table_write_valid;
  logic [6:0]  table_write_addr;
  logic [63:0] table_write_data;

  // pclk domain
  eis_apb_slave u_apb_slave (
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (apb_req),
    .held_addr  (apb_held_addr),
    .held_wdata (apb_held_wdata),
    .held_write (apb_held_write),
    .core_ack   (core_ack),
    .core_ready (core_ready),
    .resp_rdata (resp_rdata),
    .resp_err   (resp_err)
  );

  // clk domain
  eis_regfile u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .apb_req        (apb_req),
    .apb_held_addr  (apb_held_addr),
    .apb_held_wdata (apb_held_wdata),
    .apb_held_write (apb_held_write),
    .core_ack       (core_ack),
    .core_ready     (core_ready),
    .resp_rdata     (resp_rdata),
    .resp_err       (resp_err),
    .hold           (hold),
    .job_start      (job_start),
    .job_abort      (job_abort),
    .busy           (busy),
    .done_set       (done_set),
    .aborted_set    (aborted_set),
    .axi_error_set  (axi_error_set),
    .irq            (irq),
    .job_src_addr   (job_src_addr),
    .job_src_stride (job_src_stride),
    .job_src_width  (job_src_width),
    .job_src_height (job_src_height),
    .job_dst_addr   (job_dst_addr),
    .job_dst_stride (job_dst_stride),
    .job_dst_width  (job_dst_width),
    .job_dst_height (job_dst_height),
    .cam_q          (cam_q),
    .gyro_addr      (gyro_addr),
    .gyro_count     (gyro_count),
    .row_step       (row_step),
    .row_offset     (row_offset),
    .param_index    (param_index),
    .param_data     (param_data)
  );

  eis_job_ctrl u_job_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .busy          (busy),
    .done_set      (done_set),
    .aborted_set   (aborted_set),
    .axi_error_set (axi_error_set),
    .hold          (hold),
    .param_index   (param_index),
    .param_data    (param_data),
    .dst_height    (job_dst_height),
    .load_start    (load_start),
    .load_done     (load_done),
    .attitude_init (attitude_init),
    .strip_request (strip_request),
    .attitude_busy (attitude_busy),
    .strip_loaded  (strip_loaded),
    .matrix_valid  (matrix_valid),
    .matrix_addr   (matrix_addr),
    .matrix_data   (matrix_data),
    .bc_valid      (bc_valid),
    .bc_addr       (bc_addr),
    .bc_data       (bc_data),
    .strip_go      (strip_go),
    .tile_clear    (tile_clear),
    .tile_done     (tile_done),
    .dp_abort      (dp_abort),
    .dp_idle       (dp_idle),
    .dp_axi_error  (dp_axi_error)
  );

  eis_ctl_gyro_load u_gyro_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (load_start),
    .stop          (dp_abort),
    .gyro_addr     (gyro_addr),
    .gyro_count    (gyro_count),
    .done          (load_done),
    .gy_req_valid  (gy_req_valid),
    .gy_req_addr   (gy_req_addr),
    .gy_req_ready  (gy_req_ready),
    .gy_beat_valid (gy_beat_valid),
    .gy_beat_data  (gy_beat_data),
    .write_valid   (table_write_valid),
    .write_addr    (table_write_addr),
    .write_data    (table_write_data)
  );

  eis_attitude u_attitude (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init          (attitude_init),
    .strip_request (strip_request),
    .stop          (dp_abort),
    .busy          (attitude_busy),
    .strip_loaded  (strip_loaded),
    .row_step      (row_step),
    .row_offset    (row_offset),
    .gyro_count    (gyro_count),
    .cam_q         (cam_q),
    .write_valid   (table_write_valid),
    .write_addr    (table_write_addr),
    .write_data    (table_write_data),
    .matrix_valid  (matrix_valid),
    .matrix_addr   (matrix_addr),
    .matrix_data   (matrix_data)
  );

endmodule
