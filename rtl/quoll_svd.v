// Quoll-SVD partition top

module quoll_svd #(
  // The first synthesis gave 261,630 cells at two lanes and 174,027 at
  // one, so the partition is built with one lane, the count nearest the
  // planned 50,000.
  parameter LANES = 1
) (
  // clocks and resets
  input  wire         clk,
  input  wire         cfg_clk,
  input  wire         rst_n,
  input  wire         cfg_rst_n,

  // channel estimates
  input  wire         ce_tvalid,
  output wire         ce_tready,
  input  wire [255:0] ce_tdata,
  input  wire [27:0]  ce_tuser,
  input  wire         ce_tlast,

  // reports
  output wire         rpt_tvalid,
  input  wire         rpt_tready,
  output wire [63:0]  rpt_tdata,
  output wire         rpt_tlast,

  // configuration
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [11:0]  axil_awaddr,
  input  wire         axil_wvalid,
  output wire         axil_wready,
  input  wire [31:0]  axil_wdata,
  input  wire [3:0]   axil_wstrb,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  output wire [1:0]   axil_bresp,
  input  wire         axil_arvalid,
  output wire         axil_arready,
  input  wire [11:0]  axil_araddr,
  output wire         axil_rvalid,
  input  wire         axil_rready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,

  // scan
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  localparam TAG_WIDTH = 12;

  // resets
  wire rst;
  wire cfg_rst;

  // configuration and events
  wire        enable;
  wire [15:0] threshold;
  wire [2:0]  sweep_cap;
  wire        ev_group_in;
  wire        ev_group_dropped;
  wire        ev_matrix_done;
  wire        ev_report_sent;
  wire        ev_closed_drop;

  // ingest to port buffer
  wire        pb_wr_en;
  wire [7:0]  pb_wr_addr;
  wire [63:0] pb_wr_data0;
  wire [63:0] pb_wr_data1;
  wire [63:0] pb_wr_data2;
  wire [63:0] pb_wr_data3;
  wire [6:0]  slots_filled;
  wire        slot_release;

  // port buffer to loader
  wire        pb_rd_en;
  wire [7:0]  pb_rd_addr;
  wire        pb_rd_ack;
  wire [63:0] pb_rd_data0;
  wire [63:0] pb_rd_data1;
  wire [63:0] pb_rd_data2;
  wire [63:0] pb_rd_data3;

  // loader
  wire [9:0]  entry_free;
  wire [9:0]  context_free;
  wire [3:0]  load_index;
  wire        reserve;
  wire [3:0]  reserve_index;
  wire        reserve_empty;
  wire [6:0]  reserve_user;
  wire [15:0] reserve_noise;
  wire        reserve_first;
  wire        reserve_last;
  wire [5:0]  reserve_count;
  wire [3:0]  reserve_exponent;
  wire        ld_wr_valid;
  wire [5:0]  ld_wr_addr;
  wire [63:0] ld_wr_data0;
  wire [63:0] ld_wr_data1;
  wire [63:0] ld_wr_data2;
  wire [63:0] ld_wr_data3;
  wire        ld_wr_ready;
  wire        ctx_load;
  wire [3:0]  ctx_load_index;
  wire [15:0] ctx_load_tau2;
  wire [2:0]  ctx_load_cap;

  // column store
  wire        cs_rd_en;
  wire [5:0]  cs_rd_addr;
  wire [63:0] cs_rd_data0;
  wire [63:0] cs_rd_data1;
  wire [63:0] cs_rd_data2;
  wire [63:0] cs_rd_data3;
  wire        cs_wr_en0;
  wire        cs_wr_en1;
  wire        cs_wr_en2;
  wire        cs_wr_en3;
  wire [5:0]  cs_wr_addr;
  wire [63:0] cs_wr_data0;
  wire [63:0] cs_wr_data1;
  wire [63:0] cs_wr_data2;
  wire [63:0] cs_wr_data3;
  wire [63:0] cs_wr_mask;

  // scheduler to crossbar and engines
  wire                 fetch_valid;
  wire                 fetch_drain;
  wire [TAG_WIDTH-1:0] fetch_tag;
  wire [15:0]          slot_phi0;
  wire [15:0]          slot_theta0;
  wire                 slot_bypass0;
  wire [15:0]          slot_phi1;
  wire [15:0]          slot_theta1;
  wire                 slot_bypass1;

  // slot input register
  wire                 rot_valid;
  wire                 rot_lane;
  wire [TAG_WIDTH-1:0] rot_tag;
  wire [63:0]          rot_x0;
  wire [63:0]          rot_y0;
  wire [63:0]          rot_x1;
  wire [63:0]          rot_y1;

  // rotator outputs
  wire                 out_valid0;
  wire                 out_bypass0;
  wire [TAG_WIDTH-1:0] out_tag0;
  wire [63:0]          out_x0;
  wire [63:0]          out_y0;
  wire                 out_valid1;
  wire                 out_bypass1;
  wire [63:0]          out_x1;
  wire [63:0]          out_y1;

  // reduction input register
  wire                 red_valid;
  wire                 red_first;
  wire                 red_last;
  wire                 red_lane;
  wire [TAG_WIDTH-1:0] red_tag;
  wire [63:0]          red_x0;
  wire [63:0]          red_y0;
  wire [63:0]          red_x1;
  wire [63:0]          red_y1;

  // reduction results
  wire                 res_valid0;
  wire [34:0]          res_a0;
  wire [34:0]          res_b0;
  wire [35:0]          res_cr0;
  wire [35:0]          res_ci0;
  wire [TAG_WIDTH-1:0] res_tag0;
  wire                 res_valid1;
  wire [34:0]          res_a1;
  wire [34:0]          res_b1;
  wire [35:0]          res_cr1;
  wire [35:0]          res_ci1;
  wire [TAG_WIDTH-1:0] res_tag1;
  wire [15:0]          reduction_tau2;

  // angle unit results
  wire                 angle_valid;
  wire                 angle_engine;
  wire [TAG_WIDTH-1:0] angle_tag;
  wire [15:0]          angle_phi;
  wire [15:0]          angle_theta;
  wire                 angle_pass;
  wire [16:0]          angle_a_norm;
  wire [16:0]          angle_b_norm;
  wire [4:0]           angle_shift;

  // completion to selection
  wire        fin_valid;
  wire [3:0]  fin_index;
  wire [16:0] fin_norm0;
  wire [16:0] fin_norm1;
  wire [16:0] fin_norm2;
  wire [16:0] fin_norm3;
  wire [4:0]  fin_shift01;
  wire [4:0]  fin_shift23;
  wire        drain_valid;
  wire [3:0]  drain_index;
  wire        drain_word;
  wire [63:0] drain_col0;
  wire [63:0] drain_col1;
  wire [63:0] drain_col2;
  wire [63:0] drain_col3;

  // tie scan outputs until stitching
  assign scan_out = 16'd0;

  reset_sync u_reset_clk (
    .clk      (clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  reset_sync u_reset_cfg (
    .clk      (cfg_clk),
    .arst_n   (cfg_rst_n),
    .test_mode(test_mode),
    .rst      (cfg_rst)
  );

  ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .ce_tvalid       (ce_tvalid),
    .ce_tready       (ce_tready),
    .ce_tdata        (ce_tdata),
    .ce_tuser        (ce_tuser),
    .ce_tlast        (ce_tlast),
    .pb_wr_en        (pb_wr_en),
    .pb_wr_addr      (pb_wr_addr),
    .pb_wr_data0     (pb_wr_data0),
    .pb_wr_data1     (pb_wr_data1),
    .pb_wr_data2     (pb_wr_data2),
    .pb_wr_data3     (pb_wr_data3),
    .slots_filled    (slots_filled),
    .slot_release    (slot_release),
    .ev_group_in     (ev_group_in),
    .ev_group_dropped(ev_group_dropped)
  );

  port_buffer u_port_buffer (
    .clk     (clk),
    .wr_en   (pb_wr_en),
    .wr_addr (pb_wr_addr),
    .wr_data0(pb_wr_data0),
    .wr_data1(pb_wr_data1),
    .wr_data2(pb_wr_data2),
    .wr_data3(pb_wr_data3),
    .rd_en   (pb_rd_en),
    .rd_addr (pb_rd_addr),
    .rd_ack  (pb_rd_ack),
    .rd_data0(pb_rd_data0),
    .rd_data1(pb_rd_data1),
    .rd_data2(pb_rd_data2),
    .rd_data3(pb_rd_data3)
  );

  loader u_loader (
    .clk             (clk),
    .rst             (rst),
    .threshold       (threshold),
    .sweep_cap       (sweep_cap),
    .slots_filled    (slots_filled),
    .slot_release    (slot_release),
    .rd_en           (pb_rd_en),
    .rd_addr         (pb_rd_addr),
    .rd_ack          (pb_rd_ack),
    .rd_data0        (pb_rd_data0),
    .rd_data1        (pb_rd_data1),
    .rd_data2        (pb_rd_data2),
    .rd_data3        (pb_rd_data3),
    .entry_free      (entry_free),
    .context_free    (context_free),
    .load_index      (load_index),
    .reserve         (reserve),
    .reserve_index   (reserve_index),
    .reserve_empty   (reserve_empty),
    .reserve_user    (reserve_user),
    .reserve_noise   (reserve_noise),
    .reserve_first   (reserve_first),
    .reserve_last    (reserve_last),
    .reserve_count   (reserve_count),
    .reserve_exponent(reserve_exponent),
    .ld_wr_valid     (ld_wr_valid),
    .ld_wr_addr      (ld_wr_addr),
    .ld_wr_data0     (ld_wr_data0),
    .ld_wr_data1     (ld_wr_data1),
    .ld_wr_data2     (ld_wr_data2),
    .ld_wr_data3     (ld_wr_data3),
    .ld_wr_ready     (ld_wr_ready),
    .ctx_load        (ctx_load),
    .ctx_load_index  (ctx_load_index),
    .ctx_load_tau2   (ctx_load_tau2),
    .ctx_load_cap    (ctx_load_cap)
  );

  column_store u_column_store (
    .clk     (clk),
    .rd_en   (cs_rd_en),
    .rd_addr (cs_rd_addr),
    .rd_data0(cs_rd_data0),
    .rd_data1(cs_rd_data1),
    .rd_data2(cs_rd_data2),
    .rd_data3(cs_rd_data3),
    .wr_en0  (cs_wr_en0),
    .wr_en1  (cs_wr_en1),
    .wr_en2  (cs_wr_en2),
    .wr_en3  (cs_wr_en3),
    .wr_addr0(cs_wr_addr),
    .wr_addr1(cs_wr_addr),
    .wr_addr2(cs_wr_addr),
    .wr_addr3(cs_wr_addr),
    .wr_data0(cs_wr_data0),
    .wr_data1(cs_wr_data1),
    .wr_data2(cs_wr_data2),
    .wr_data3(cs_wr_data3),
    .wr_mask0(cs_wr_mask),
    .wr_mask1(cs_wr_mask),
    .wr_mask2(cs_wr_mask),
    .wr_mask3(cs_wr_mask)
  );

  scheduler #(
    .LANES(LANES)
  ) u_scheduler (
    .clk           (clk),
    .rst           (rst),
    .load_index    (load_index),
    .ctx_load      (ctx_load),
    .ctx_load_index(ctx_load_index),
    .ctx_load_tau2 (ctx_load_tau2),
    .ctx_load_cap  (ctx_load_cap),
    .context_free  (context_free),
    .rd_en         (cs_rd_en),
    .rd_addr       (cs_rd_addr),
    .fetch_valid   (fetch_valid),
    .fetch_drain   (fetch_drain),
    .fetch_tag     (fetch_tag),
    .slot_phi0     (slot_phi0),
    .slot_theta0   (slot_theta0),
    .slot_bypass0  (slot_bypass0),
    .slot_phi1     (slot_phi1),
    .slot_theta1   (slot_theta1),
    .slot_bypass1  (slot_bypass1),
    .reduction_tag (res_tag0),
    .reduction_tau2(reduction_tau2),
    .result_valid  (angle_valid),
    .result_engine (angle_engine),
    .result_tag    (angle_tag),
    .result_phi    (angle_phi),
    .result_theta  (angle_theta),
    .result_pass   (angle_pass),
    .result_a_norm (angle_a_norm),
    .result_b_norm (angle_b_norm),
    .result_shift  (angle_shift),
    .fin_valid     (fin_valid),
    .fin_index     (fin_index),
    .fin_norm0     (fin_norm0),
    .fin_norm1     (fin_norm1),
    .fin_norm2     (fin_norm2),
    .fin_norm3     (fin_norm3),
    .fin_shift01   (fin_shift01),
    .fin_shift23   (fin_shift23),
    .ev_matrix_done(ev_matrix_done)
  );

  crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk        (clk),
    .rst        (rst),
    .rd_data0   (cs_rd_data0),
    .rd_data1   (cs_rd_data1),
    .rd_data2   (cs_rd_data2),
    .rd_data3   (cs_rd_data3),
    .fetch_valid(fetch_valid),
    .fetch_drain(fetch_drain),
    .fetch_tag  (fetch_tag),
    .rot_valid  (rot_valid),
    .rot_lane   (rot_lane),
    .rot_tag    (rot_tag),
    .rot_x0     (rot_x0),
    .rot_y0     (rot_y0),
    .rot_x1     (rot_x1),
    .rot_y1     (rot_y1),
    .drain_valid(drain_valid),
    .drain_index(drain_index),
    .drain_word (drain_word),
    .drain_col0 (drain_col0),
    .drain_col1 (drain_col1),
    .drain_col2 (drain_col2),
    .drain_col3 (drain_col3),
    .out_valid0 (out_valid0),
    .out_bypass0(out_bypass0),
    .out_tag0   (out_tag0),
    .out_x0     (out_x0),
    .out_y0     (out_y0),
    .out_valid1 (out_valid1),
    .out_bypass1(out_bypass1),
    .out_x1     (out_x1),
    .out_y1     (out_y1),
    .red_valid  (red_valid),
    .red_first  (red_first),
    .red_last   (red_last),
    .red_lane   (red_lane),
    .red_tag    (red_tag),
    .red_x0     (red_x0),
    .red_y0     (red_y0),
    .red_x1     (red_x1),
    .red_y1     (red_y1),
    .ld_wr_valid(ld_wr_valid),
    .ld_wr_addr (ld_wr_addr),
    .ld_wr_data0(ld_wr_data0),
    .ld_wr_data1(ld_wr_data1),
    .ld_wr_data2(ld_wr_data2),
    .ld_wr_data3(ld_wr_data3),
    .ld_wr_ready(ld_wr_ready),
    .wr_en0     (cs_wr_en0),
    .wr_en1     (cs_wr_en1),
    .wr_en2     (cs_wr_en2),
    .wr_en3     (cs_wr_en3),
    .wr_addr    (cs_wr_addr),
    .wr_data0   (cs_wr_data0),
    .wr_data1   (cs_wr_data1),
    .wr_data2   (cs_wr_data2),
    .wr_data3   (cs_wr_data3),
    .wr_mask    (cs_wr_mask)
  );

  pair_engine #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_pair_engine0 (
    .clk       (clk),
    .rst       (rst),
    .rot_valid (rot_valid),
    .rot_bypass(slot_bypass0),
    .rot_lane  (rot_lane),
    .rot_phi   (slot_phi0),
    .rot_theta (slot_theta0),
    .rot_x     (rot_x0),
    .rot_y     (rot_y0),
    .rot_tag   (rot_tag),
    .out_valid (out_valid0),
    .out_x     (out_x0),
    .out_y     (out_y0),
    .out_tag   (out_tag0),
    .out_bypass(out_bypass0),
    .out_lane  (),
    .red_valid (red_valid),
    .red_first (red_first),
    .red_last  (red_last),
    .red_lane  (red_lane),
    .red_x     (red_x0),
    .red_y     (red_y0),
    .red_tag   (red_tag),
    .res_valid (res_valid0),
    .res_a     (res_a0),
    .res_b     (res_b0),
    .res_cr    (res_cr0),
    .res_ci    (res_ci0),
    .res_tag   (res_tag0)
  );

  pair_engine #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_pair_engine1 (
    .clk       (clk),
    .rst       (rst),
    .rot_valid (rot_valid),
    .rot_bypass(slot_bypass1),
    .rot_lane  (rot_lane),
    .rot_phi   (slot_phi1),
    .rot_theta (slot_theta1),
    .rot_x     (rot_x1),
    .rot_y     (rot_y1),
    .rot_tag   (rot_tag),
    .out_valid (out_valid1),
    .out_x     (out_x1),
    .out_y     (out_y1),
    .out_tag   (),
    .out_bypass(out_bypass1),
    .out_lane  (),
    .red_valid (red_valid),
    .red_first (red_first),
    .red_last  (red_last),
    .red_lane  (red_lane),
    .red_x     (red_x1),
    .red_y     (red_y1),
    .red_tag   (red_tag),
    .res_valid (res_valid1),
    .res_a     (res_a1),
    .res_b     (res_b1),
    .res_cr    (res_cr1),
    .res_ci    (res_ci1),
    .res_tag   (res_tag1)
  );

  angle_unit #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_angle_unit (
    .clk       (clk),
    .rst       (rst),
    .req0_valid(res_valid0),
    .req0_a    (res_a0),
    .req0_b    (res_b0),
    .req0_cr   (res_cr0),
    .req0_ci   (res_ci0),
    .req0_tau2 (reduction_tau2),
    .req0_tag  (res_tag0),
    .req1_valid(res_valid1),
    .req1_a    (res_a1),
    .req1_b    (res_b1),
    .req1_cr   (res_cr1),
    .req1_ci   (res_ci1),
    .req1_tau2 (reduction_tau2),
    .req1_tag  (res_tag1),
    .res_valid (angle_valid),
    .res_engine(angle_engine),
    .res_tag   (angle_tag),
    .res_phi   (angle_phi),
    .res_theta (angle_theta),
    .res_pass  (angle_pass),
    .res_a_norm(angle_a_norm),
    .res_b_norm(angle_b_norm),
    .res_shift (angle_shift)
  );

  selection u_selection (
    .clk             (clk),
    .rst             (rst),
    .reserve         (reserve),
    .reserve_index   (reserve_index),
    .reserve_empty   (reserve_empty),
    .reserve_user    (reserve_user),
    .reserve_noise   (reserve_noise),
    .reserve_first   (reserve_first),
    .reserve_last    (reserve_last),
    .reserve_count   (reserve_count),
    .reserve_exponent(reserve_exponent),
    .entry_free      (entry_free),
    .fin_valid       (fin_valid),
    .fin_index       (fin_index),
    .fin_norm0       (fin_norm0),
    .fin_norm1       (fin_norm1),
    .fin_norm2       (fin_norm2),
    .fin_norm3       (fin_norm3),
    .fin_shift01     (fin_shift01),
    .fin_shift23     (fin_shift23),
    .drain_valid     (drain_valid),
    .drain_index     (drain_index),
    .drain_word      (drain_word),
    .drain_col0      (drain_col0),
    .drain_col1      (drain_col1),
    .drain_col2      (drain_col2),
    .drain_col3      (drain_col3),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .rpt_tdata       (rpt_tdata),
    .rpt_tlast       (rpt_tlast),
    .ev_report_sent  (ev_report_sent),
    .ev_closed_drop  (ev_closed_drop)
  );

  csr u_csr (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .clk             (clk),
    .rst             (rst),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .enable          (enable),
    .threshold       (threshold),
    .sweep_cap       (sweep_cap),
    .ev_group_in     (ev_group_in),
    .ev_group_dropped(ev_group_dropped),
    .ev_matrix_done  (ev_matrix_done),
    .ev_report_sent  (ev_report_sent),
    .ev_closed_drop  (ev_closed_drop)
  );

endmodule
