// Selection: capacity, retirement and reports

module selection (
  input  wire        clk,
  input  wire        rst,

  input  wire        reserve,
  input  wire [3:0]  reserve_index,
  input  wire        reserve_empty,
  input  wire [6:0]  reserve_user,
  input  wire [15:0] reserve_noise,
  input  wire        reserve_first,
  input  wire        reserve_last,
  input  wire [5:0]  reserve_count,
  input  wire [3:0]  reserve_exponent,
  output wire [9:0]  entry_free,

  input  wire        fin_valid,
  input  wire [3:0]  fin_index,
  input  wire [16:0] fin_norm0,
  input  wire [16:0] fin_norm1,
  input  wire [16:0] fin_norm2,
  input  wire [16:0] fin_norm3,
  input  wire [4:0]  fin_shift01,
  input  wire [4:0]  fin_shift23,

  input  wire        drain_valid,
  input  wire [3:0]  drain_index,
  input  wire        drain_word,
  input  wire [63:0] drain_col0,
  input  wire [63:0] drain_col1,
  input  wire [63:0] drain_col2,
  input  wire [63:0] drain_col3,

  output wire        rpt_tvalid,
  input  wire        rpt_tready,
  output wire [63:0] rpt_tdata,
  output wire        rpt_tlast,

  output wire        ev_report_sent,
  output wire        ev_closed_drop
);

  wire        retire;
  wire        head_reserved;
  wire        head_empty;
  wire        head_complete;
  wire [6:0]  head_user;
  wire        head_first;
  wire        head_last;
  wire [5:0]  head_count;
  wire [15:0] head_noise;
  wire [3:0]  head_exponent;
  wire [16:0] head_norm0;
  wire [16:0] head_norm1;
  wire [16:0] head_norm2;
  wire [16:0] head_norm3;
  wire [4:0]  head_shift01;
  wire [4:0]  head_shift23;
  wire [5:0]  head_order;
  wire [27:0] head_energy1;
  wire [31:0] head_energy2;
  wire [31:0] head_energy3;

  result_buffer u_result_buffer (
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
    .retire          (retire),
    .head_reserved   (head_reserved),
    .head_empty      (head_empty),
    .head_complete   (head_complete),
    .head_user       (head_user),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_count      (head_count),
    .head_noise      (head_noise),
    .head_exponent   (head_exponent),
    .head_norm0      (head_norm0),
    .head_norm1      (head_norm1),
    .head_norm2      (head_norm2),
    .head_norm3      (head_norm3),
    .head_shift01    (head_shift01),
    .head_shift23    (head_shift23),
    .head_order      (head_order),
    .head_energy1    (head_energy1),
    .head_energy2    (head_energy2),
    .head_energy3    (head_energy3)
  );

  // capacity of the head entry
  wire       capacity_valid;
  wire [9:0] contribution1;
  wire [9:0] contribution2;
  wire [9:0] contribution3;
  wire [9:0] contribution4;

  capacity u_capacity (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_reserved && !head_empty),
    .head_complete (head_complete),
    .head_count    (head_count),
    .head_noise    (head_noise),
    .head_exponent (head_exponent),
    .head_norm0    (head_norm0),
    .head_norm1    (head_norm1),
    .head_norm2    (head_norm2),
    .head_norm3    (head_norm3),
    .head_shift01  (head_shift01),
    .head_shift23  (head_shift23),
    .head_order    (head_order),
    .retire        (retire),
    .capacity_valid(capacity_valid),
    .contribution1 (contribution1),
    .contribution2 (contribution2),
    .contribution3 (contribution3),
    .contribution4 (contribution4)
  );

  // accumulate per user
  wire        store_ce;
  wire        store_we;
  wire [7:0]  store_addr;
  wire [63:0] store_wdata;
  wire [63:0] store_rdata;

  user_accumulator u_user_accumulator (
    .clk           (clk),
    .rst           (rst),
    .head_ready    (head_reserved && (head_empty || capacity_valid)),
    .head_user     (head_user),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_empty    (head_empty),
    .contribution1 (contribution1),
    .contribution2 (contribution2),
    .contribution3 (contribution3),
    .contribution4 (contribution4),
    .head_energy1  (head_energy1),
    .head_energy2  (head_energy2),
    .head_energy3  (head_energy3),
    .store_ce      (store_ce),
    .store_we      (store_we),
    .store_addr    (store_addr),
    .store_wdata   (store_wdata),
    .store_rdata   (store_rdata),
    .retire        (retire),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .ev_report_sent(ev_report_sent),
    .ev_closed_drop(ev_closed_drop)
  );

  // two words per user
  sram_sp_256x64 u_user_store (
    .clk  (clk),
    .ce   (store_ce),
    .we   (store_we),
    .addr (store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

endmodule
