// Lignite-EIS top

module eis_top
  import eis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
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
  input  logic         axi_rlast,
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
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         isp_valid,
  input  logic [271:0] isp_data,
  output logic         enc_valid,
  output logic [271:0] enc_data,
  output logic         irq,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int COLUMNS = NUM_TILES / 2;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // Resets
  logic               west_rst_n;
  logic [COLUMNS-1:0] column_rst_n;

  eis_reset_pipe #(
    .COLUMNS (COLUMNS)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .west_rst_n   (west_rst_n),
    .column_rst_n (column_rst_n)
  );

  // Control
  logic [39:0]          job_src_addr;
  logic [19:0]          job_src_stride;
  logic [12:0]          job_src_height;
  logic [39:0]          job_dst_addr;
  logic [19:0]          job_dst_stride;
  logic [12:0]          job_dst_width;
  logic                 bc_valid;
  logic [7:0]           bc_addr;
  logic [31:0]          bc_data;
  logic                 strip_go;
  logic                 tile_clear;
  logic [NUM_TILES-1:0] tile_done;
  logic                 dp_abort;
  logic                 dp_idle;
  logic                 dp_axi_error;
  logic                 gy_req_valid;
  logic [39:0]          gy_req_addr;
  logic                 gy_req_ready;
  logic                 gy_beat_valid;
  logic [255:0]         gy_beat_data;

  eis_control u_control (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .irq            (irq),
    .job_src_addr   (job_src_addr),
    .job_src_stride (job_src_stride),
    .job_src_width  (),
    .job_src_height (job_src_height),
    .job_dst_addr   (job_dst_addr),
    .job_dst_stride (job_dst_stride),
    .job_dst_width  (job_dst_width),
    .job_dst_height (),
    .bc_valid       (bc_valid),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .strip_go       (strip_go),
    .tile_clear     (tile_clear),
    .tile_done      (tile_done),
    .dp_abort       (dp_abort),
    .dp_idle        (dp_idle),
    .dp_axi_error   (dp_axi_error),
    .gy_req_valid   (gy_req_valid),
    .gy_req_addr    (gy_req_addr),
    .gy_req_ready   (gy_req_ready),
    .gy_beat_valid  (gy_beat_valid),
    .gy_beat_data   (gy_beat_data)
  );

  // Through-bus
  eis_through_bus u_thru (
    .clk       (clk),
    .scan_en   (scan_en),
    .isp_valid (isp_valid),
    .isp_data  (isp_data),
    .enc_valid (enc_valid),
    .enc_data  (enc_data)
  );

  // Tile side of the spine
  logic [NUM_TILES-1:0]        tile_rf_valid;
  logic [NUM_TILES-1:0][8:0]   tile_rf_line_col;
  logic [NUM_TILES-1:0][10:0]  tile_rf_line_row;
  logic [NUM_TILES-1:0][4:0]   tile_rf_set;
  logic [NUM_TILES-1:0]        tile_out_valid;
  logic [NUM_TILES-1:0][9:0]   tile_out_sample;
  logic [NUM_TILES-1:0][12:0]  tile_out_col;
  logic [NUM_TILES-1:0][12:0]  tile_out_row;
  logic [NUM_TILES-1:0]        tile_strip_done;
  logic [NUM_TILES-1:0]        tile_rd_valid;
  logic [NUM_TILES-1:0][7:0]   tile_rd_addr_even;
  logic [NUM_TILES-1:0][7:0]   tile_rd_addr_odd;
  logic [NUM_TILES-1:0]        port_rd_credit;
  logic [NUM_TILES-1:0]        port_rd_data_valid;
  logic [NUM_TILES-1:0][63:0]  port_rd_data_even;
  logic [NUM_TILES-1:0][63:0]  port_rd_data_odd;
  logic [NUM_TILES-1:0]        port_fd_valid;
  logic [NUM_TILES-1:0][4:0]   port_fd_set;
  logic [NUM_TILES-1:0]        port_fill_credit;

  // Eastbound stages. Index 0 is the west end, index c + 1 the output of
  // column c.
  logic [COLUMNS:0]                      east_bc_valid;
  logic [COLUMNS:0][7:0]                 east_bc_addr;
  logic [COLUMNS:0][31:0]                east_bc_data;
  logic [COLUMNS:0]                      east_strip_go;
  logic [COLUMNS:0]                      east_tile_clear;
  logic [COLUMNS:0][NUM_TILES-1:0]       east_rf_credit;
  logic [COLUMNS:0][NUM_TILES-1:0]       east_out_credit;
  logic [COLUMNS:0]                      east_fill_valid;
  logic [COLUMNS-1:0]                    east_fill_load;
  logic [COLUMNS:0][2:0]                 east_fill_tile;
  logic [COLUMNS:0][4:0]                 east_fill_set;
  logic [COLUMNS:0][1:0]                 east_fill_row;
  logic [COLUMNS:0][255:0]               east_fill_data;
  logic [COLUMNS-1:0][1:0]               port_fill_valid;
  logic                                  fill_clear;

  // Westbound stages. Index c is the output of column c, and nothing enters
  // east of the last column.
  logic [COLUMNS:0][NUM_TILES-1:0]       west_rf_valid;
  logic [COLUMNS:0][NUM_TILES-1:0][8:0]  west_rf_line_col;
  logic [COLUMNS:0][NUM_TILES-1:0][10:0] west_rf_line_row;
  logic [COLUMNS:0][NUM_TILES-1:0][4:0]  west_rf_set;
  logic [COLUMNS:0][NUM_TILES-1:0]       west_out_valid;
  logic [COLUMNS:0][NUM_TILES-1:0][9:0]  west_out_sample;
  logic [COLUMNS:0][NUM_TILES-1:0][12:0] west_out_col;
  logic [COLUMNS:0][NUM_TILES-1:0][12:0] west_out_row;
  logic [COLUMNS:0][NUM_TILES-1:0]       west_done;
  logic [COLUMNS:0][NUM_TILES-1:0]       west_fill_credit;
  logic [COLUMNS-1:0]                    west_out_busy;

  assign east_bc_valid[0] = bc_valid;
  assign east_bc_addr[0] = bc_addr;
  assign east_bc_data[0] = bc_data;
  assign east_strip_go[0] = strip_go;
  assign east_tile_clear[0] = fill_clear;

  assign west_rf_valid[COLUMNS] = '0;
  assign west_rf_line_col[COLUMNS] = '0;
  assign west_rf_line_row[COLUMNS] = '0;
  assign west_rf_set[COLUMNS] = '0;
  assign west_out_valid[COLUMNS] = '0;
  assign west_out_sample[COLUMNS] = '0;
  assign west_out_col[COLUMNS] = '0;
  assign west_out_row[COLUMNS] = '0;
  assign west_done[COLUMNS] = '0;
  assign west_fill_credit[COLUMNS] = '0;

  assign tile_done = west_done[0];

  // Past the first column the fill stages load only valid beats
  assign east_fill_load[COLUMNS-1:1] = east_fill_valid[COLUMNS-1:1];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    eis_spine_east #(
      .COLUMN (c)
    ) u_east (
      .clk             (clk),
      .rst_n           (west_rst_n),
      .scan_en         (scan_en),
      .west_bc_valid   (east_bc_valid[c]),
      .west_bc_addr    (east_bc_addr[c]),
      .west_bc_data    (east_bc_data[c]),
      .west_strip_go   (east_strip_go[c]),
      .west_tile_clear (east_tile_clear[c]),
      .west_rf_credit  (east_rf_credit[c]),
      .west_out_credit (east_out_credit[c]),
      .west_fill_valid (east_fill_valid[c]),
      .west_fill_load  (east_fill_load[c]),
      .west_fill_tile  (east_fill_tile[c]),
      .west_fill_set   (east_fill_set[c]),
      .west_fill_row   (east_fill_row[c]),
      .west_fill_data  (east_fill_data[c]),
      .bc_valid        (east_bc_valid[c + 1]),
      .bc_addr         (east_bc_addr[c + 1]),
      .bc_data         (east_bc_data[c + 1]),
      .strip_go        (east_strip_go[c + 1]),
      .tile_clear      (east_tile_clear[c + 1]),
      .rf_credit       (east_rf_credit[c + 1]),
      .out_credit      (east_out_credit[c + 1]),
      .east_fill_valid (east_fill_valid[c + 1]),
      .fill_tile       (east_fill_tile[c + 1]),
      .fill_set        (east_fill_set[c + 1]),
      .fill_row        (east_fill_row[c + 1]),
      .fill_data       (east_fill_data[c + 1]),
      .port_fill_valid (port_fill_valid[c])
    );

    eis_spine_west #(
      .COLUMN (c)
    ) u_west (
      .clk              (clk),
      .rst_n            (west_rst_n),
      .scan_en          (scan_en),
      .tile_rf_valid    ({tile_rf_valid[c + COLUMNS], tile_rf_valid[c]}),
      .tile_rf_line_col ({tile_rf_line_col[c + COLUMNS], tile_rf_line_col[c]}),
      .tile_rf_line_row ({tile_rf_line_row[c + COLUMNS], tile_rf_line_row[c]}),
      .tile_rf_set      ({tile_rf_set[c + COLUMNS], tile_rf_set[c]}),
      .tile_out_valid   ({tile_out_valid[c + COLUMNS], tile_out_valid[c]}),
      .tile_out_sample  ({tile_out_sample[c + COLUMNS], tile_out_sample[c]}),
      .tile_out_col     ({tile_out_col[c + COLUMNS], tile_out_col[c]}),
      .tile_out_row     ({tile_out_row[c + COLUMNS], tile_out_row[c]}),
      .tile_done        ({tile_strip_done[c + COLUMNS], tile_strip_done[c]}),
      .port_fill_credit ({port_fill_credit[c + COLUMNS], port_fill_credit[c]}),
      .east_rf_valid    (west_rf_valid[c + 1]),
      .east_rf_line_col (west_rf_line_col[c + 1]),
      .east_rf_line_row (west_rf_line_row[c + 1]),
      .east_rf_set      (west_rf_set[c + 1]),
      .east_out_valid   (west_out_valid[c + 1]),
      .east_out_sample  (west_out_sample[c + 1]),
      .east_out_col     (west_out_col[c + 1]),
      .east_out_row     (west_out_row[c + 1]),
      .east_done        (west_done[c + 1]),
      .east_fill_credit (west_fill_credit[c + 1]),
      .rf_valid         (west_rf_valid[c]),
      .rf_line_col      (west_rf_line_col[c]),
      .rf_line_row      (west_rf_line_row[c]),
      .rf_set           (west_rf_set[c]),
      .out_valid        (west_out_valid[c]),
      .out_sample       (west_out_sample[c]),
      .out_col          (west_out_col[c]),
      .out_row          (west_out_row[c]),
      .done             (west_done[c]),
      .fill_credit      (west_fill_credit[c]),
      .out_busy         (west_out_busy[c])
    );
  end

  // AXI master
  logic         fill_ar_valid;
  logic [2:0]   fill_ar_tile;
  logic [39:0]  fill_ar_addr;
  logic         fill_ar_ready;
  logic [NUM_TILES-1:0] r_head_tile;
  logic [255:0] r_head_data;
  logic [NUM_TILES-1:0] r_accept;
  logic [NUM_TILES-1:0] r_accept_two;
  logic [NUM_TILES-1:0] r_next_tile;
  logic         r_pop;
  logic         wr_valid;
  logic [39:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_strb;
  logic         wr_ready;
  logic         aw_done;
  logic         w_done;
  logic         b_done;
  logic         axi_idle;

  eis_axi_master u_axi (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .fill_ar_valid (fill_ar_valid),
    .fill_ar_tile  (fill_ar_tile),
    .fill_ar_addr  (fill_ar_addr),
    .fill_ar_ready (fill_ar_ready),
    .gy_req_valid  (gy_req_valid),
    .gy_req_addr   (gy_req_addr),
    .gy_req_ready  (gy_req_ready),
    .r_head_tile   (r_head_tile),
    .r_next_tile   (r_next_tile),
    .r_head_data   (r_head_data),
    .r_accept      (r_accept),
    .r_accept_two  (r_accept_two),
    .r_pop         (r_pop),
    .gy_beat_valid (gy_beat_valid),
    .gy_beat_data  (gy_beat_data),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_ready      (wr_ready),
    .aw_done       (aw_done),
    .w_done        (w_done),
    .b_done        (b_done),
    .axi_error     (dp_axi_error),
    .idle          (axi_idle)
  );

  // Fill engine
  logic fill_busy;

  eis_fill_engine u_fill (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .scan_en     (scan_en),
    .tile_clear  (tile_clear),
    .dp_abort    (dp_abort),
    .src_addr    (job_src_addr),
    .src_stride  (job_src_stride),
    .src_height  (job_src_height),
    .rf_valid    (west_rf_valid[0]),
    .rf_line_col (west_rf_line_col[0]),
    .rf_line_row (west_rf_line_row[0]),
    .rf_set      (west_rf_set[0]),
    .rf_credit   (east_rf_credit[0]),
    .ar_valid    (fill_ar_valid),
    .ar_tile     (fill_ar_tile),
    .ar_addr     (fill_ar_addr),
    .ar_ready    (fill_ar_ready),
    .r_tile      (r_head_tile),
    .r_next_tile (r_next_tile),
    .r_data      (r_head_data),
    .r_accept    (r_accept),
    .r_accept_two (r_accept_two),
    .r_pop       (r_pop),
    .fill_credit (west_fill_credit[0]),
    .fill_valid  (east_fill_valid[0]),
    .fill_load   (east_fill_load[0]),
    .fill_tile   (east_fill_tile[0]),
    .fill_set    (east_fill_set[0]),
    .fill_row    (east_fill_row[0]),
    .fill_data   (east_fill_data[0]),
    .clear_out   (fill_clear),
    .busy        (fill_busy)
  );

  // Write combiner
  logic combiner_idle;

  eis_write_combiner u_combiner (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .scan_en    (scan_en),
    .tile_clear (tile_clear),
    .dp_abort   (dp_abort),
    .dst_addr   (job_dst_addr),
    .dst_stride (job_dst_stride),
    .dst_width  (job_dst_width),
    .out_valid  (west_out_valid[0]),
    .out_sample (west_out_sample[0]),
    .out_col    (west_out_col[0]),
    .out_row    (west_out_row[0]),
    .out_credit (east_out_credit[0]),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_strb    (wr_strb),
    .wr_ready   (wr_ready),
    .aw_done    (aw_done),
    .w_done     (w_done),
    .b_done     (b_done),
    .idle       (combiner_idle)
  );

  // Samples still on the spine count as work, except after an abort, when
  // only the AXI traffic already issued has to finish.
  assign dp_idle = axi_idle && !fill_busy && combiner_idle && (dp_abort || west_out_busy == '0);

  // Cache ports, one per tile under its column
  eis_cache_port u_port_0 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[1]),
    .fill_valid    (port_fill_valid[0][0]),
    .fill_set      (east_fill_set[1]),
    .fill_row      (east_fill_row[1]),
    .fill_data     (east_fill_data[1]),
    .fill_credit   (port_fill_credit[0]),
    .rd_valid      (tile_rd_valid[0]),
    .rd_addr_even  (tile_rd_addr_even[0]),
    .rd_addr_odd   (tile_rd_addr_odd[0]),
    .rd_credit     (port_rd_credit[0]),
    .rd_data_valid (port_rd_data_valid[0]),
    .rd_data_even  (port_rd_data_even[0]),
    .rd_data_odd   (port_rd_data_odd[0]),
    .fd_valid      (port_fd_valid[0]),
    .fd_set        (port_fd_set[0])
  );

  eis_cache_port u_port_1 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[2]),
    .fill_valid    (port_fill_valid[1][0]),
    .fill_set      (east_fill_set[2]),
    .fill_row      (east_fill_row[2]),
    .fill_data     (east_fill_data[2]),
    .fill_credit   (port_fill_credit[1]),
    .rd_valid      (tile_rd_valid[1]),
    .rd_addr_even  (tile_rd_addr_even[1]),
    .rd_addr_odd   (tile_rd_addr_odd[1]),
    .rd_credit     (port_rd_credit[1]),
    .rd_data_valid (port_rd_data_valid[1]),
    .rd_data_even  (port_rd_data_even[1]),
    .rd_data_odd   (port_rd_data_odd[1]),
    .fd_valid      (port_fd_valid[1]),
    .fd_set        (port_fd_set[1])
  );

  eis_cache_port u_port_2 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[3]),
    .fill_valid    (port_fill_valid[2][0]),
    .fill_set      (east_fill_set[3]),
    .fill_row      (east_fill_row[3]),
    .fill_data     (east_fill_data[3]),
    .fill_credit   (port_fill_credit[2]),
    .rd_valid      (tile_rd_valid[2]),
    .rd_addr_even  (tile_rd_addr_even[2]),
    .rd_addr_odd   (tile_rd_addr_odd[2]),
    .rd_credit     (port_rd_credit[2]),
    .rd_data_valid (port_rd_data_valid[2]),
    .rd_data_even  (port_rd_data_even[2]),
    .rd_data_odd   (port_rd_data_odd[2]),
    .fd_valid      (port_fd_valid[2]),
    .fd_set        (port_fd_set[2])
  );

  eis_cache_port u_port_3 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[4]),
    .fill_valid    (port_fill_valid[3][0]),
    .fill_set      (east_fill_set[4]),
    .fill_row      (east_fill_row[4]),
    .fill_data     (east_fill_data[4]),
    .fill_credit   (port_fill_credit[3]),
    .rd_valid      (tile_rd_valid[3]),
    .rd_addr_even  (tile_rd_addr_even[3]),
    .rd_addr_odd   (tile_rd_addr_odd[3]),
    .rd_credit     (port_rd_credit[3]),
    .rd_data_valid (port_rd_data_valid[3]),
    .rd_data_even  (port_rd_data_even[3]),
    .rd_data_odd   (port_rd_data_odd[3]),
    .fd_valid      (port_fd_valid[3]),
    .fd_set        (port_fd_set[3])
  );

  eis_cache_port u_port_4 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[1]),
    .fill_valid    (port_fill_valid[0][1]),
    .fill_set      (east_fill_set[1]),
    .fill_row      (east_fill_row[1]),
    .fill_data     (east_fill_data[1]),
    .fill_credit   (port_fill_credit[4]),
    .rd_valid      (tile_rd_valid[4]),
    .rd_addr_even  (tile_rd_addr_even[4]),
    .rd_addr_odd   (tile_rd_addr_odd[4]),
    .rd_credit     (port_rd_credit[4]),
    .rd_data_valid (port_rd_data_valid[4]),
    .rd_data_even  (port_rd_data_even[4]),
    .rd_data_odd   (port_rd_data_odd[4]),
    .fd_valid      (port_fd_valid[4]),
    .fd_set        (port_fd_set[4])
  );

  eis_cache_port u_port_5 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[2]),
    .fill_valid    (port_fill_valid[1][1]),
    .fill_set      (east_fill_set[2]),
    .fill_row      (east_fill_row[2]),
    .fill_data     (east_fill_data[2]),
    .fill_credit   (port_fill_credit[5]),
    .rd_valid      (tile_rd_valid[5]),
    .rd_addr_even  (tile_rd_addr_even[5]),
    .rd_addr_odd   (tile_rd_addr_odd[5]),
    .rd_credit     (port_rd_credit[5]),
    .rd_data_valid (port_rd_data_valid[5]),
    .rd_data_even  (port_rd_data_even[5]),
    .rd_data_odd   (port_rd_data_odd[5]),
    .fd_valid      (port_fd_valid[5]),
    .fd_set        (port_fd_set[5])
  );

  eis_cache_port u_port_6 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[3]),
    .fill_valid    (port_fill_valid[2][1]),
    .fill_set      (east_fill_set[3]),
    .fill_row      (east_fill_row[3]),
    .fill_data     (east_fill_data[3]),
    .fill_credit   (port_fill_credit[6]),
    .rd_valid      (tile_rd_valid[6]),
    .rd_addr_even  (tile_rd_addr_even[6]),
    .rd_addr_odd   (tile_rd_addr_odd[6]),
    .rd_credit     (port_rd_credit[6]),
    .rd_data_valid (port_rd_data_valid[6]),
    .rd_data_even  (port_rd_data_even[6]),
    .rd_data_odd   (port_rd_data_odd[6]),
    .fd_valid      (port_fd_valid[6]),
    .fd_set        (port_fd_set[6])
  );

  eis_cache_port u_port_7 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .clear         (east_tile_clear[4]),
    .fill_valid    (port_fill_valid[3][1]),
    .fill_set      (east_fill_set[4]),
    .fill_row      (east_fill_row[4]),
    .fill_data     (east_fill_data[4]),
    .fill_credit   (port_fill_credit[7]),
    .rd_valid      (tile_rd_valid[7]),
    .rd_addr_even  (tile_rd_addr_even[7]),
    .rd_addr_odd   (tile_rd_addr_odd[7]),
    .rd_credit     (port_rd_credit[7]),
    .rd_data_valid (port_rd_data_valid[7]),
    .rd_data_even  (port_rd_data_even[7]),
    .rd_data_odd   (port_rd_data_odd[7]),
    .fd_valid      (port_fd_valid[7]),
    .fd_set        (port_fd_set[7])
  );

  // Tiles: 0 to 3 along the north edge, 4 to 7 along the south edge
  eis_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .tile_id        (3'd0),
    .bc_valid       (east_bc_valid[1]),
    .bc_addr        (east_bc_addr[1]),
    .bc_data        (east_bc_data[1]),
    .ctl_strip_go   (east_strip_go[1]),
    .ctl_clear      (east_tile_clear[1]),
    .ctl_strip_done (tile_strip_done[0]),
    .rf_valid       (tile_rf_valid[0]),
    .rf_line_col    (tile_rf_line_col[0]),
    .rf_line_row    (tile_rf_line_row[0]),
    .rf_set         (tile_rf_set[0]),
    .rf_credit      (east_rf_credit[1][0]),
    .fd_valid       (port_fd_valid[0]),
    .fd_set         (port_fd_set[0]),
    .rd_valid       (tile_rd_valid[0]),
    .rd_addr_even   (tile_rd_addr_even[0]),
    .rd_addr_odd    (tile_rd_addr_odd[0]),
    .rd_credit      (port_rd_credit[0]),
    .rd_data_valid  (port_rd_data_valid[0]),
    .rd_data_even   (port_rd_data_even[0]),
    .rd_data_odd    (port_rd_data_odd[0]),
    .out_valid      (tile_out_valid[0]),
    .out_sample     (tile_out_sample[0]),
    .out_col        (tile_out_col[0]),
    .out_row        (tile_out_row[0]),
    .out_credit     (east_out_credit[1][0]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .tile_id        (3'd1),
    .bc_valid       (east_bc_valid[2]),
    .bc_addr        (east_bc_addr[2]),
    .bc_data        (east_bc_data[2]),
    .ctl_strip_go   (east_strip_go[2]),
    .ctl_clear      (east_tile_clear[2]),
    .ctl_strip_done (tile_strip_done[1]),
    .rf_valid       (tile_rf_valid[1]),
    .rf_line_col    (tile_rf_line_col[1]),
    .rf_line_row    (tile_rf_line_row[1]),
    .rf_set         (tile_rf_set[1]),
    .rf_credit      (east_rf_credit[2][1]),
    .fd_valid       (port_fd_valid[1]),
    .fd_set         (port_fd_set[1]),
    .rd_valid       (tile_rd_valid[1]),
    .rd_addr_even   (tile_rd_addr_even[1]),
    .rd_addr_odd    (tile_rd_addr_odd[1]),
    .rd_credit      (port_rd_credit[1]),
    .rd_data_valid  (port_rd_data_valid[1]),
    .rd_data_even   (port_rd_data_even[1]),
    .rd_data_odd    (port_rd_data_odd[1]),
    .out_valid      (tile_out_valid[1]),
    .out_sample     (tile_out_sample[1]),
    .out_col        (tile_out_col[1]),
    .out_row        (tile_out_row[1]),
    .out_credit     (east_out_credit[2][1]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .tile_id        (3'd2),
    .bc_valid       (east_bc_valid[3]),
    .bc_addr        (east_bc_addr[3]),
    .bc_data        (east_bc_data[3]),
    .ctl_strip_go   (east_strip_go[3]),
    .ctl_clear      (east_tile_clear[3]),
    .ctl_strip_done (tile_strip_done[2]),
    .rf_valid       (tile_rf_valid[2]),
    .rf_line_col    (tile_rf_line_col[2]),
    .rf_line_row    (tile_rf_line_row[2]),
    .rf_set         (tile_rf_set[2]),
    .rf_credit      (east_rf_credit[3][2]),
    .fd_valid       (port_fd_valid[2]),
    .fd_set         (port_fd_set[2]),
    .rd_valid       (tile_rd_valid[2]),
    .rd_addr_even   (tile_rd_addr_even[2]),
    .rd_addr_odd    (tile_rd_addr_odd[2]),
    .rd_credit      (port_rd_credit[2]),
    .rd_data_valid  (port_rd_data_valid[2]),
    .rd_data_even   (port_rd_data_even[2]),
    .rd_data_odd    (port_rd_data_odd[2]),
    .out_valid      (tile_out_valid[2]),
    .out_sample     (tile_out_sample[2]),
    .out_col        (tile_out_col[2]),
    .out_row        (tile_out_row[2]),
    .out_credit     (east_out_credit[3][2]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .tile_id        (3'd3),
    .bc_valid       (east_bc_valid[4]),
    .bc_addr        (east_bc_addr[4]),
    .bc_data        (east_bc_data[4]),
    .ctl_strip_go   (east_strip_go[4]),
    .ctl_clear      (east_tile_clear[4]),
    .ctl_strip_done (tile_strip_done[3]),
    .rf_valid       (tile_rf_valid[3]),
    .rf_line_col    (tile_rf_line_col[3]),
    .rf_line_row    (tile_rf_line_row[3]),
    .rf_set         (tile_rf_set[3]),
    .rf_credit      (east_rf_credit[4][3]),
    .fd_valid       (port_fd_valid[3]),
    .fd_set         (port_fd_set[3]),
    .rd_valid       (tile_rd_valid[3]),
    .rd_addr_even   (tile_rd_addr_even[3]),
    .rd_addr_odd    (tile_rd_addr_odd[3]),
    .rd_credit      (port_rd_credit[3]),
    .rd_data_valid  (port_rd_data_valid[3]),
    .rd_data_even   (port_rd_data_even[3]),
    .rd_data_odd    (port_rd_data_odd[3]),
    .out_valid      (tile_out_valid[3]),
    .out_sample     (tile_out_sample[3]),
    .out_col        (tile_out_col[3]),
    .out_row        (tile_out_row[3]),
    .out_credit     (east_out_credit[4][3]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .tile_id        (3'd4),
    .bc_valid       (east_bc_valid[1]),
    .bc_addr        (east_bc_addr[1]),
    .bc_data        (east_bc_data[1]),
    .ctl_strip_go   (east_strip_go[1]),
    .ctl_clear      (east_tile_clear[1]),
    .ctl_strip_done (tile_strip_done[4]),
    .rf_valid       (tile_rf_valid[4]),
    .rf_line_col    (tile_rf_line_col[4]),
    .rf_line_row    (tile_rf_line_row[4]),
    .rf_set         (tile_rf_set[4]),
    .rf_credit      (east_rf_credit[1][4]),
    .fd_valid       (port_fd_valid[4]),
    .fd_set         (port_fd_set[4]),
    .rd_valid       (tile_rd_valid[4]),
    .rd_addr_even   (tile_rd_addr_even[4]),
    .rd_addr_odd    (tile_rd_addr_odd[4]),
    .rd_credit      (port_rd_credit[4]),
    .rd_data_valid  (port_rd_data_valid[4]),
    .rd_data_even   (port_rd_data_even[4]),
    .rd_data_odd    (port_rd_data_odd[4]),
    .out_valid      (tile_out_valid[4]),
    .out_sample     (tile_out_sample[4]),
    .out_col        (tile_out_col[4]),
    .out_row        (tile_out_row[4]),
    .out_credit     (east_out_credit[1][4]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .tile_id        (3'd5),
    .bc_valid       (east_bc_valid[2]),
    .bc_addr        (east_bc_addr[2]),
    .bc_data        (east_bc_data[2]),
    .ctl_strip_go   (east_strip_go[2]),
    .ctl_clear      (east_tile_clear[2]),
    .ctl_strip_done (tile_strip_done[5]),
    .rf_valid       (tile_rf_valid[5]),
    .rf_line_col    (tile_rf_line_col[5]),
    .rf_line_row    (tile_rf_line_row[5]),
    .rf_set         (tile_rf_set[5]),
    .rf_credit      (east_rf_credit[2][5]),
    .fd_valid       (port_fd_valid[5]),
    .fd_set         (port_fd_set[5]),
    .rd_valid       (tile_rd_valid[5]),
    .rd_addr_even   (tile_rd_addr_even[5]),
    .rd_addr_odd    (tile_rd_addr_odd[5]),
    .rd_credit      (port_rd_credit[5]),
    .rd_data_valid  (port_rd_data_valid[5]),
    .rd_data_even   (port_rd_data_even[5]),
    .rd_data_odd    (port_rd_data_odd[5]),
    .out_valid      (tile_out_valid[5]),
    .out_sample     (tile_out_sample[5]),
    .out_col        (tile_out_col[5]),
    .out_row        (tile_out_row[5]),
    .out_credit     (east_out_credit[2][5]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .tile_id        (3'd6),
    .bc_valid       (east_bc_valid[3]),
    .bc_addr        (east_bc_addr[3]),
    .bc_data        (east_bc_data[3]),
    .ctl_strip_go   (east_strip_go[3]),
    .ctl_clear      (east_tile_clear[3]),
    .ctl_strip_done (tile_strip_done[6]),
    .rf_valid       (tile_rf_valid[6]),
    .rf_line_col    (tile_rf_line_col[6]),
    .rf_line_row    (tile_rf_line_row[6]),
    .rf_set         (tile_rf_set[6]),
    .rf_credit      (east_rf_credit[3][6]),
    .fd_valid       (port_fd_valid[6]),
    .fd_set         (port_fd_set[6]),
    .rd_valid       (tile_rd_valid[6]),
    .rd_addr_even   (tile_rd_addr_even[6]),
    .rd_addr_odd    (tile_rd_addr_odd[6]),
    .rd_credit      (port_rd_credit[6]),
    .rd_data_valid  (port_rd_data_valid[6]),
    .rd_data_even   (port_rd_data_even[6]),
    .rd_data_odd    (port_rd_data_odd[6]),
    .out_valid      (tile_out_valid[6]),
    .out_sample     (tile_out_sample[6]),
    .out_col        (tile_out_col[6]),
    .out_row        (tile_out_row[6]),
    .out_credit     (east_out_credit[3][6]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  eis_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .tile_id        (3'd7),
    .bc_valid       (east_bc_valid[4]),
    .bc_addr        (east_bc_addr[4]),
    .bc_data        (east_bc_data[4]),
    .ctl_strip_go   (east_strip_go[4]),
    .ctl_clear      (east_tile_clear[4]),
    .ctl_strip_done (tile_strip_done[7]),
    .rf_valid       (tile_rf_valid[7]),
    .rf_line_col    (tile_rf_line_col[7]),
    .rf_line_row    (tile_rf_line_row[7]),
    .rf_set         (tile_rf_set[7]),
    .rf_credit      (east_rf_credit[4][7]),
    .fd_valid       (port_fd_valid[7]),
    .fd_set         (port_fd_set[7]),
    .rd_valid       (tile_rd_valid[7]),
    .rd_addr_even   (tile_rd_addr_even[7]),
    .rd_addr_odd    (tile_rd_addr_odd[7]),
    .rd_credit      (port_rd_credit[7]),
    .rd_data_valid  (port_rd_data_valid[7]),
    .rd_data_even   (port_rd_data_even[7]),
    .rd_data_odd    (port_rd_data_odd[7]),
    .out_valid      (tile_out_valid[7]),
    .out_sample     (tile_out_sample[7]),
    .out_col        (tile_out_col[7]),
    .out_row        (tile_out_row[7]),
    .out_credit     (east_out_credit[4][7]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       ()
  );

endmodule
