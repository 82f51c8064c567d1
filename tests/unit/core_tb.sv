// Core unit testbench

`timescale 1ns / 1ps

module core_tb;

  parameter LANES = 2;

  localparam TAG_WIDTH = 12;
  localparam MAX_SLOTS = 2048;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  // configuration and run options
  reg [15:0] threshold;
  reg [2:0]  sweep_cap;
  integer    slot_count;
  integer    feed_gap;
  integer    retire_delay;
  integer    reset_cycle;
  integer    seed;
  integer    gap_draw;
  integer    inject;
  integer    reset_at;
  integer    change_at;
  reg [15:0] threshold2;
  reg [2:0]  sweep_cap2;
  real       cycles_limit;
  reg [1023:0] case_dir;

  // expected results
  reg [63:0] slot_words [0:16*MAX_SLOTS-1];
  reg [63:0] expect_header [0:MAX_SLOTS-1];
  reg [79:0] expect_norms [0:MAX_SLOTS-1];
  reg [63:0] expect_drain [0:8*MAX_SLOTS-1];

  // port buffer writes from the feed
  reg        pb_wr_en;
  reg [7:0]  pb_wr_addr;
  reg [63:0] pb_wr_data0;
  reg [63:0] pb_wr_data1;
  reg [63:0] pb_wr_data2;
  reg [63:0] pb_wr_data3;
  reg [6:0]  slots_filled;
  wire       slot_release;

  wire        pb_rd_en;
  wire [7:0]  pb_rd_addr;
  wire        pb_rd_ack;
  wire [63:0] pb_rd_data0;
  wire [63:0] pb_rd_data1;
  wire [63:0] pb_rd_data2;
  wire [63:0] pb_rd_data3;

  reg  [9:0]  entry_free;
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

  wire                 fetch_valid;
  wire                 fetch_drain;
  wire [TAG_WIDTH-1:0] fetch_tag;
  wire [15:0]          slot_phi0;
  wire [15:0]          slot_theta0;
  wire                 slot_bypass0;
  wire [15:0]          slot_phi1;
  wire [15:0]          slot_theta1;
  wire                 slot_bypass1;
  wire                 rot_valid;
  wire                 rot_lane;
  wire [TAG_WIDTH-1:0] rot_tag;
  wire [63:0]          rot_x0;
  wire [63:0]          rot_y0;
  wire [63:0]          rot_x1;
  wire [63:0]          rot_y1;
  wire                 out_valid0;
  wire                 out_bypass0;
  wire [TAG_WIDTH-1:0] out_tag0;
  wire [63:0]          out_x0;
  wire [63:0]          out_y0;
  wire                 out_valid1;
  wire                 out_bypass1;
  wire [63:0]          out_x1;
  wire [63:0]          out_y1;
  wire                 red_valid;
  wire                 red_first;
  wire                 red_last;
  wire                 red_lane;
  wire [TAG_WIDTH-1:0] red_tag;
  wire [63:0]          red_x0;
  wire [63:0]          red_y0;
  wire [63:0]          red_x1;
  wire [63:0]          red_y1;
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
  wire                 angle_valid;
  wire                 angle_engine;
  wire [TAG_WIDTH-1:0] angle_tag;
  wire [15:0]          angle_phi;
  wire [15:0]          angle_theta;
  wire                 angle_pass;
  wire [16:0]          angle_a_norm;
  wire [16:0]          angle_b_norm;
  wire [4:0]           angle_shift;

  wire        fin_valid;
  wire [3:0]  fin_index;
  wire [16:0] fin_norm0;
  wire [16:0] fin_norm1;
  wire [16:0] fin_norm2;
  wire [16:0] fin_norm3;
  wire [4:0]  fin_shift01;
  wire [4:0]  fin_shift23;
  wire        ev_matrix_done;
  wire        drain_valid;
  wire [3:0]  drain_index;
  wire        drain_word;
  wire [63:0] drain_col0;
  wire [63:0] drain_col1;
  wire [63:0] drain_col2;
  wire [63:0] drain_col3;

  port_buffer u_port_buffer (
    .clk(clk), .wr_en(pb_wr_en), .wr_addr(pb_wr_addr),
    .wr_data0(pb_wr_data0), .wr_data1(pb_wr_data1), .wr_data2(pb_wr_data2), .wr_data3(pb_wr_data3),
    .rd_en(pb_rd_en), .rd_addr(pb_rd_addr), .rd_ack(pb_rd_ack),
    .rd_data0(pb_rd_data0), .rd_data1(pb_rd_data1), .rd_data2(pb_rd_data2), .rd_data3(pb_rd_data3)
  );

  loader u_loader (
    .clk(clk), .rst(rst), .threshold(threshold), .sweep_cap(sweep_cap),
    .slots_filled(slots_filled), .slot_release(slot_release),
    .rd_en(pb_rd_en), .rd_addr(pb_rd_addr), .rd_ack(pb_rd_ack),
    .rd_data0(pb_rd_data0), .rd_data1(pb_rd_data1), .rd_data2(pb_rd_data2), .rd_data3(pb_rd_data3),
    .entry_free(entry_free), .context_free(context_free), .load_index(load_index),
    .reserve(reserve), .reserve_index(reserve_index), .reserve_empty(reserve_empty),
    .reserve_user(reserve_user), .reserve_noise(reserve_noise), .reserve_first(reserve_first),
    .reserve_last(reserve_last), .reserve_count(reserve_count), .reserve_exponent(reserve_exponent),
    .ld_wr_valid(ld_wr_valid), .ld_wr_addr(ld_wr_addr),
    .ld_wr_data0(ld_wr_data0), .ld_wr_data1(ld_wr_data1), .ld_wr_data2(ld_wr_data2), .ld_wr_data3(ld_wr_data3),
    .ld_wr_ready(ld_wr_ready), .ctx_load(ctx_load), .ctx_load_index(ctx_load_index),
    .ctx_load_tau2(ctx_load_tau2), .ctx_load_cap(ctx_load_cap)
  );

  column_store u_column_store (
    .clk(clk), .rd_en(cs_rd_en), .rd_addr(cs_rd_addr),
    .rd_data0(cs_rd_data0), .rd_data1(cs_rd_data1), .rd_data2(cs_rd_data2), .rd_data3(cs_rd_data3),
    .wr_en0(cs_wr_en0), .wr_en1(cs_wr_en1), .wr_en2(cs_wr_en2), .wr_en3(cs_wr_en3),
    .wr_addr0(cs_wr_addr), .wr_addr1(cs_wr_addr), .wr_addr2(cs_wr_addr), .wr_addr3(cs_wr_addr),
    .wr_data0(cs_wr_data0), .wr_data1(cs_wr_data1), .wr_data2(cs_wr_data2), .wr_data3(cs_wr_data3),
    .wr_mask0(cs_wr_mask), .wr_mask1(cs_wr_mask), .wr_mask2(cs_wr_mask), .wr_mask3(cs_wr_mask)
  );

  scheduler #(.LANES(LANES)) u_scheduler (
    .clk(clk), .rst(rst), .load_index(load_index), .ctx_load(ctx_load), .ctx_load_index(ctx_load_index),
    .ctx_load_tau2(ctx_load_tau2), .ctx_load_cap(ctx_load_cap), .context_free(context_free),
    .rd_en(cs_rd_en), .rd_addr(cs_rd_addr), .fetch_valid(fetch_valid), .fetch_drain(fetch_drain),
    .fetch_tag(fetch_tag), .slot_phi0(slot_phi0), .slot_theta0(slot_theta0), .slot_bypass0(slot_bypass0),
    .slot_phi1(slot_phi1), .slot_theta1(slot_theta1), .slot_bypass1(slot_bypass1),
    .reduction_tag(res_tag0), .reduction_tau2(reduction_tau2),
    .result_valid(angle_valid), .result_engine(angle_engine), .result_tag(angle_tag),
    .result_phi(angle_phi), .result_theta(angle_theta), .result_pass(angle_pass),
    .result_a_norm(angle_a_norm), .result_b_norm(angle_b_norm), .result_shift(angle_shift),
    .fin_valid(fin_valid), .fin_index(fin_index), .fin_norm0(fin_norm0), .fin_norm1(fin_norm1),
    .fin_norm2(fin_norm2), .fin_norm3(fin_norm3), .fin_shift01(fin_shift01), .fin_shift23(fin_shift23),
    .ev_matrix_done(ev_matrix_done)
  );

  crossbar #(.LANES(LANES)) u_crossbar (
    .clk(clk), .rst(rst),
    .rd_data0(cs_rd_data0), .rd_data1(cs_rd_data1), .rd_data2(cs_rd_data2), .rd_data3(cs_rd_data3),
    .fetch_valid(fetch_valid), .fetch_drain(fetch_drain), .fetch_tag(fetch_tag),
    .rot_valid(rot_valid), .rot_lane(rot_lane), .rot_tag(rot_tag),
    .rot_x0(rot_x0), .rot_y0(rot_y0), .rot_x1(rot_x1), .rot_y1(rot_y1),
    .drain_valid(drain_valid), .drain_index(drain_index), .drain_word(drain_word),
    .drain_col0(drain_col0), .drain_col1(drain_col1), .drain_col2(drain_col2), .drain_col3(drain_col3),
    .out_valid0(out_valid0), .out_bypass0(out_bypass0), .out_tag0(out_tag0), .out_x0(out_x0), .out_y0(out_y0),
    .out_valid1(out_valid1), .out_bypass1(out_bypass1), .out_x1(out_x1), .out_y1(out_y1),
    .red_valid(red_valid), .red_first(red_first), .red_last(red_last), .red_lane(red_lane), .red_tag(red_tag),
    .red_x0(red_x0), .red_y0(red_y0), .red_x1(red_x1), .red_y1(red_y1),
    .ld_wr_valid(ld_wr_valid), .ld_wr_addr(ld_wr_addr),
    .ld_wr_data0(ld_wr_data0), .ld_wr_data1(ld_wr_data1), .ld_wr_data2(ld_wr_data2), .ld_wr_data3(ld_wr_data3),
    .ld_wr_ready(ld_wr_ready),
    .wr_en0(cs_wr_en0), .wr_en1(cs_wr_en1), .wr_en2(cs_wr_en2), .wr_en3(cs_wr_en3), .wr_addr(cs_wr_addr),
    .wr_data0(cs_wr_data0), .wr_data1(cs_wr_data1), .wr_data2(cs_wr_data2), .wr_data3(cs_wr_data3),
    .wr_mask(cs_wr_mask)
  );

  pair_engine #(.LANES(LANES), .TAG_WIDTH(TAG_WIDTH)) u_pair_engine0 (
    .clk(clk), .rst(rst), .rot_valid(rot_valid), .rot_bypass(slot_bypass0), .rot_lane(rot_lane),
    .rot_phi(slot_phi0), .rot_theta(slot_theta0), .rot_x(rot_x0), .rot_y(rot_y0), .rot_tag(rot_tag),
    .out_valid(out_valid0), .out_x(out_x0), .out_y(out_y0), .out_tag(out_tag0), .out_bypass(out_bypass0), .out_lane(),
    .red_valid(red_valid), .red_first(red_first), .red_last(red_last), .red_lane(red_lane),
    .red_x(red_x0), .red_y(red_y0), .red_tag(red_tag),
    .res_valid(res_valid0), .res_a(res_a0), .res_b(res_b0), .res_cr(res_cr0), .res_ci(res_ci0), .res_tag(res_tag0)
  );

  pair_engine #(.LANES(LANES), .TAG_WIDTH(TAG_WIDTH)) u_pair_engine1 (
    .clk(clk), .rst(rst), .rot_valid(rot_valid), .rot_bypass(slot_bypass1), .rot_lane(rot_lane),
    .rot_phi(slot_phi1), .rot_theta(slot_theta1), .rot_x(rot_x1), .rot_y(rot_y1), .rot_tag(rot_tag),
    .out_valid(out_valid1), .out_x(out_x1), .out_y(out_y1), .out_tag(), .out_bypass(out_bypass1), .out_lane(),
    .red_valid(red_valid), .red_first(red_first), .red_last(red_last), .red_lane(red_lane),
    .red_x(red_x1), .red_y(red_y1), .red_tag(red_tag),
    .res_valid(res_valid1), .res_a(res_a1), .res_b(res_b1), .res_cr(res_cr1), .res_ci(res_ci1), .res_tag(res_tag1)
  );

  angle_unit #(.TAG_WIDTH(TAG_WIDTH)) u_angle_unit (
    .clk(clk), .rst(rst),
    .req0_valid(res_valid0), .req0_a(res_a0), .req0_b(res_b0), .req0_cr(res_cr0), .req0_ci(res_ci0),
    .req0_tau2(reduction_tau2), .req0_tag(res_tag0),
    .req1_valid(res_valid1), .req1_a(res_a1), .req1_b(res_b1), .req1_cr(res_cr1), .req1_ci(res_ci1),
    .req1_tau2(reduction_tau2), .req1_tag(res_tag1),
    .res_valid(angle_valid), .res_engine(angle_engine), .res_tag(angle_tag), .res_phi(angle_phi),
    .res_theta(angle_theta), .res_pass(angle_pass), .res_a_norm(angle_a_norm), .res_b_norm(angle_b_norm),
    .res_shift(angle_shift)
  );

  // run state
  integer cycle = 0;
  integer errors = 0;
  integer fed = 0;
  integer released = 0;
  integer reserved = 0;
  integer retired = 0;
  integer retired_total = 0;
  integer segment = 0;
  integer segment_base = 0;
  integer segment_start;
  reg     feeding = 1'b0;
  integer next_case = 0;
  integer fin_count = 0;
  integer first_fin_cycle = 0;
  integer last_fin_cycle = 0;
  integer measure_from = 0;
  integer measure_to = 0;
  integer passes_issued [0:9];
  integer entry_slot [0:9];
  reg     entry_empty [0:9];
  reg     entry_fin [0:9];
  reg     entry_drain [0:9][0:1];
  integer entry_ready_cycle [0:9];
  integer retire_pointer = 0;
  integer k;
  real    work_cycles;
  integer i;

  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("  FAIL cycle %0d: %0s", cycle, message);
    end
  endtask

  // Feed: write slots in ring order, four words a cycle each, with optional
  // gaps, and never overwrite a slot that the loader has not released.
  task feed_slot(input integer position, input integer index);
    integer w;
    begin
      for (w = 0; w < 4; w = w + 1) begin
        @(negedge clk);
        pb_wr_en = 1'b1;
        pb_wr_addr = {position[5:0], w[1:0]};
        pb_wr_data0 = slot_words[16*index + 4*w + 0];
        pb_wr_data1 = slot_words[16*index + 4*w + 1];
        pb_wr_data2 = slot_words[16*index + 4*w + 2];
        pb_wr_data3 = slot_words[16*index + 4*w + 3];
      end
      @(negedge clk);
      pb_wr_en = 1'b0;
    end
  endtask

  reg feed_done_pulse = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      slots_filled <= 7'd0;
    end else begin
      slots_filled <= slots_filled + (feed_done_pulse ? 7'd1 : 7'd0) - (slot_release ? 7'd1 : 7'd0);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      released <= 0;
    end else if (slot_release) begin
      released <= released + 1;
    end
  end

  // selection side: reservations
  always @(posedge clk) begin
    if (rst) begin
      reserved <= 0;
    end
    if (!rst && reserve) begin
      integer slot;
      reg [63:0] h;
      slot = segment_base + reserved;
      h = expect_header[slot];
      if (!entry_free[reserve_index]) fail("reserve of an entry that is not free");
      if (reserve_index != (reserved % 10)) fail("reserve index out of sequence");
      if (reserve_empty !== h[0]) fail("reserve empty flag");
      if (reserve_user !== h[7:1] || reserve_first !== h[8] || reserve_last !== h[9] || reserve_noise !== h[25:10])
        fail("reserve header");
      if (!h[0] && (reserve_count !== h[31:26] || reserve_exponent !== h[35:32])) fail("reserve count or exponent");
      entry_free[reserve_index] <= 1'b0;
      entry_slot[reserve_index] = slot;
      entry_empty[reserve_index] = h[0];
      entry_fin[reserve_index] = 1'b0;
      entry_drain[reserve_index][0] = 1'b0;
      entry_drain[reserve_index][1] = 1'b0;
      entry_ready_cycle[reserve_index] = 0;
      reserved <= reserved + 1;
    end
  end

  // passes issued per context
  always @(posedge clk) begin
    if (!rst && ctx_load) passes_issued[ctx_load_index] = 0;
    if (!rst && u_scheduler.issue && !u_scheduler.issue_drain) passes_issued[u_scheduler.issue_context] = passes_issued[u_scheduler.issue_context] + 1;
  end

  // final norms
  always @(posedge clk) begin
    if (!rst && fin_valid) begin
      integer slot;
      reg [79:0] n;
      reg [63:0] h;
      slot = entry_slot[fin_index];
      n = expect_norms[slot];
      h = expect_header[slot];
      if (entry_free[fin_index] || entry_empty[fin_index]) fail("final norms for an entry without a matrix");
      if (entry_fin[fin_index]) fail("second final-norm capture");
      entry_fin[fin_index] = 1'b1;
      if (fin_norm0 !== n[16:0] || fin_norm1 !== n[33:17] || fin_norm2 !== n[50:34] || fin_norm3 !== n[67:51]
          || fin_shift01 !== n[72:68] || fin_shift23 !== n[77:73]) begin
        fail("final norms differ from the model");
        $display("    slot %0d: got %0d %0d %0d %0d s %0d %0d, model %0d %0d %0d %0d s %0d %0d", slot,
                 fin_norm0, fin_norm1, fin_norm2, fin_norm3, fin_shift01, fin_shift23,
                 n[16:0], n[33:17], n[50:34], n[67:51], n[72:68], n[77:73]);
      end
      if (passes_issued[fin_index] != h[43:36]) begin
        fail("pass count differs from the model");
        $display("    slot %0d: %0d passes, model %0d", slot, passes_issued[fin_index], h[43:36]);
      end
      fin_count <= fin_count + 1;
      if (fin_count == measure_from) first_fin_cycle <= cycle;
      if (fin_count == measure_to) last_fin_cycle <= cycle;
    end
  end

  // drained V
  always @(posedge clk) begin
    if (!rst && drain_valid) begin
      integer slot;
      slot = entry_slot[drain_index];
      if (entry_free[drain_index] || entry_empty[drain_index]) fail("drain for an entry without a matrix");
      if (!entry_fin[drain_index]) fail("drain before the final norms");
      if (entry_drain[drain_index][drain_word]) fail("second capture of a drain word");
      entry_drain[drain_index][drain_word] = 1'b1;
      if (drain_col0 !== expect_drain[8*slot + 4*drain_word + 0] || drain_col1 !== expect_drain[8*slot + 4*drain_word + 1]
          || drain_col2 !== expect_drain[8*slot + 4*drain_word + 2] || drain_col3 !== expect_drain[8*slot + 4*drain_word + 3]) begin
        fail("drained V differs from the model");
        $display("    slot %0d word %0d: got %h %h %h %h", slot, drain_word, drain_col0, drain_col1, drain_col2, drain_col3);
        $display("    model            %h %h %h %h", expect_drain[8*slot + 4*drain_word + 0], expect_drain[8*slot + 4*drain_word + 1],
                 expect_drain[8*slot + 4*drain_word + 2], expect_drain[8*slot + 4*drain_word + 3]);
      end
    end
  end

  // in-order retirement after a programmable delay, all entries freed by reset
  always @(posedge clk) begin
    if (rst) begin
      entry_free <= 10'h3ff;
      retire_pointer <= 0;
      retired <= 0;
      for (k = 0; k < 10; k = k + 1) begin
        entry_ready_cycle[k] = 0;
      end
    end else if (!(inject == 6 && retired == 5) && !entry_free[retire_pointer] && (entry_empty[retire_pointer]
        || (entry_fin[retire_pointer] && entry_drain[retire_pointer][0] && entry_drain[retire_pointer][1]))) begin
      if (entry_ready_cycle[retire_pointer] == 0) begin
        entry_ready_cycle[retire_pointer] = cycle;
      end else if (cycle - entry_ready_cycle[retire_pointer] >= retire_delay) begin
        entry_free[retire_pointer] <= 1'b1;
        retire_pointer <= (retire_pointer + 1) % 10;
        retired <= retired + 1;
        retired_total <= retired_total + 1;
      end
    end
  end

  // step loop, first column-store read of a pass to engine 0's table write
  integer loop_start [0:9];
  integer loop_max = 0;

  always @(posedge clk) begin
    if (!rst && cs_rd_en && !u_scheduler.read_drain && u_scheduler.read_word == 3'd0 && !u_scheduler.read_lane)
      loop_start[u_scheduler.read_context] = cycle;
    if (!rst && u_scheduler.result_valid && !u_scheduler.result_engine && cycle - loop_start[u_scheduler.result_context] > loop_max)
      loop_max = cycle - loop_start[u_scheduler.result_context];
  end

  // read-port and loader activity, sampled at the ends of the window
  integer idle_reads = 0;
  integer load_waits = 0;
  integer busy_contexts = 0;
  integer issued_passes = 0;
  integer full_idle = 0;
  integer snapshot [0:1][0:3];

  always @(posedge clk) begin
    if (!rst) begin
      if (!cs_rd_en) idle_reads <= idle_reads + 1;
      if (ld_wr_valid && !ld_wr_ready) load_waits <= load_waits + 1;
      busy_contexts <= busy_contexts + 10 - $countones(context_free);
      if (u_scheduler.issue && !u_scheduler.issue_drain) issued_passes <= issued_passes + 1;
      if (!cs_rd_en && context_free == 10'd0 && fin_count > 10) full_idle <= full_idle + 1;
    end
    if (!rst && fin_valid && (fin_count == measure_from || fin_count == measure_to)) begin
      snapshot[fin_count == measure_to][0] = idle_reads;
      snapshot[fin_count == measure_to][1] = load_waits;
      snapshot[fin_count == measure_to][2] = busy_contexts;
      snapshot[fin_count == measure_to][3] = issued_passes;
    end
  end

  // Forced faults in the design, each held for eight cycles and each of
  // which must trip a check: a write to the address being read, an
  // accumulate enable on a V word, an angle result for a context that is
  // not in a pass, and pass issue held off.
  integer forced = 0;
  integer idle_context;
  integer j;

  // find a context that is not in a pass
  always @(*) begin
    idle_context = 10;
    for (j = 9; j >= 0; j = j - 1) begin
      if (u_scheduler.state_bus[3*j +: 3] != 3'd2) idle_context = j;
    end
  end

  always @(negedge clk) begin
    if (inject == 7 && forced == 0 && cycle > 600 && cs_rd_en) begin
      force u_column_store.wr_en2 = 1'b1;
      force u_column_store.wr_addr2 = cs_rd_addr;
      forced = 1;
    end else if (inject == 8 && forced == 0 && cycle > 600 && red_valid) begin
      force u_crossbar.red_tag = {red_tag[11:7], 3'd4, red_tag[3:0]};
      forced = 1;
    end else if (inject == 9 && forced == 0 && cycle > 600 && !angle_valid && idle_context < 10) begin
      force u_scheduler.result_valid = 1'b1;
      force u_scheduler.result_tag = {8'h80, idle_context[3:0]};
      forced = 1;
    end else if (inject == 10 && forced == 0 && fin_count > 20 && context_free == 10'd0 && cs_rd_en
                 && !u_scheduler.read_drain && u_scheduler.read_word == 3'd0) begin
      force u_scheduler.issue = 1'b0;
      forced = 1;
    end else if (forced >= 1 && forced < 8) begin
      forced = forced + 1;
    end else if (forced == 8) begin
      release u_scheduler.issue;
      release u_column_store.wr_en2;
      release u_column_store.wr_addr2;
      release u_crossbar.red_tag;
      release u_scheduler.result_valid;
      release u_scheduler.result_tag;
      forced = 9;
    end
  end

  // column-store accesses of free contexts
  always @(posedge clk) begin
    if (!rst && cs_rd_en && context_free[cs_rd_addr / 6]) fail("read of a free context");
  end

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "build/unit_core/cases";
    if (!$value$plusargs("count=%d", slot_count)) slot_count = 40;
    if (!$value$plusargs("threshold=%d", threshold)) threshold = 16'd0;
    if (!$value$plusargs("cap=%d", sweep_cap)) sweep_cap = 3'd6;
    if (!$value$plusargs("gap=%d", feed_gap)) feed_gap = 0;
    if (!$value$plusargs("retire=%d", retire_delay)) retire_delay = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gap_draw = $urandom(seed);
    if (!$value$plusargs("measure=%d", measure_from)) measure_from = slot_count / 4;
    if (!$value$plusargs("measure_to=%d", measure_to)) measure_to = slot_count - 20;
    if (!$value$plusargs("inject=%d", inject)) inject = 0;
    if (!$value$plusargs("change_at=%d", change_at)) change_at = -1;
    if (!$value$plusargs("threshold2=%d", threshold2)) threshold2 = 16'd0;
    if (!$value$plusargs("cap2=%d", sweep_cap2)) sweep_cap2 = 3'd6;
    if (!$value$plusargs("cycles_limit=%f", cycles_limit)) cycles_limit = 0.0;
    $readmemh({case_dir, "/slots.hex"}, slot_words);
    $readmemh({case_dir, "/expect.hex"}, expect_header);
    $readmemh({case_dir, "/norms.hex"}, expect_norms);
    $readmemh({case_dir, "/drain.hex"}, expect_drain);
    // corrupted expectations, each of which must make the run fail
    if (inject == 1) expect_norms[0] = expect_norms[0] ^ 80'd1;
    if (inject == 2) expect_drain[5] = expect_drain[5] ^ 64'd1;
    if (inject == 3) expect_header[0] = expect_header[0] + (64'd1 << 36);
    if (inject == 4) expect_header[1] = expect_header[1] ^ 64'd2;
    if (inject == 5) expect_header[7] = expect_header[7] ^ (64'd1 << 32);
    $display("core: LANES %0d, %0d slots, threshold %0d, cap %0d, feed gap %0d, retire delay %0d",
             LANES, slot_count, threshold, sweep_cap, feed_gap, retire_delay);

    pb_wr_en = 1'b0;
    entry_free = 10'h3ff;
    for (i = 0; i < 10; i = i + 1) begin
      passes_issued[i] = 0;
      entry_empty[i] = 1'b0;
      entry_fin[i] = 1'b0;
      entry_drain[i][0] = 1'b0;
      entry_drain[i][1] = 1'b0;
      entry_ready_cycle[i] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // A slot cut by a reset is lost, and the ring starts again at slot 0.
    for (fed = 0; fed < slot_count; fed = fed + 1) begin
      next_case = fed;
      while (rst || fed - segment_base - released >= 64) @(negedge clk);

      // Change the configuration once every slot fed so far is loaded, with
      // the matrices still in flight, and before the next slot is fed.
      if (fed == change_at) begin
        while (slots_filled != 7'd0 || u_loader.phase != 2'd0) @(negedge clk);
        threshold = threshold2;
        sweep_cap = sweep_cap2;
        $display("  threshold %0d and cap %0d from slot %0d, cycle %0d, %0d contexts busy", threshold2, sweep_cap2, fed,
                 cycle, 10 - $countones(context_free));
      end

      segment_start = segment;
      feeding = 1'b1;
      feed_slot((fed - segment_base) % 64, fed);
      feeding = 1'b0;
      next_case = fed + 1;
      if (segment == segment_start) begin
        feed_done_pulse = 1'b1;
        @(negedge clk);
        feed_done_pulse = 1'b0;
      end
      if (feed_gap > 0) repeat ($urandom % feed_gap) @(negedge clk);
      if (fed % 10 == 9) $display("  fed %0d slots, %0d retired, cycle %0d", fed + 1, retired_total, cycle);
    end

    while (retired < slot_count - segment_base && cycle < 400000) @(negedge clk);
    repeat (20) @(negedge clk);

    if (retired != slot_count - segment_base) fail("not every slot retired");
    if (fin_count > measure_to && measure_to > measure_from) begin
      $display("core: cycles per matrix %0.1f over matrices %0d to %0d",
               1.0 * (last_fin_cycle - first_fin_cycle) / (measure_to - measure_from), measure_from, measure_to);
      // Matrices still in flight differ between the two ends of the window,
      // so scale by the passes issued in it, 19 to a matrix at the cap of 6.
      if (cycles_limit > 0.0) begin
        work_cycles = 19.0 * (last_fin_cycle - first_fin_cycle) / (snapshot[1][3] - snapshot[0][3]);
        $display("core: cycles per matrix %0.1f for 19 passes each, limit %0.1f", work_cycles, cycles_limit);
        if (work_cycles > cycles_limit) fail("throughput below the limit");
      end
    end
    if (fin_count > measure_to && measure_to > measure_from) begin
      $display("core: per matrix %0.2f idle read cycles, %0.2f loader wait cycles, %0.2f passes; %0.2f contexts busy on average",
               1.0 * (snapshot[1][0] - snapshot[0][0]) / (measure_to - measure_from),
               1.0 * (snapshot[1][1] - snapshot[0][1]) / (measure_to - measure_from),
               1.0 * (snapshot[1][3] - snapshot[0][3]) / (measure_to - measure_from),
               1.0 * (snapshot[1][2] - snapshot[0][2]) / (last_fin_cycle - first_fin_cycle));
    end
    $display("core: step loop up to %0d cycles", loop_max);
    $display("core: %0d idle read cycles with ten contexts busy", full_idle);
    if (cycles_limit > 0.0 && full_idle != 0) fail("pass issue stalled with ten contexts busy");
    $display("core: %0d slots retired, %0d matrices, %0d errors, %0d cycles", retired_total, fin_count, errors, cycle);
    if (errors == 0) $display("CORE PASS");
    else $display("CORE FAIL");
    $finish;
  end

  // Reset in mid-traffic: every matrix in flight is discarded, and the
  // segment after it starts with the next slot that is fed whole.
  initial begin
    @(negedge clk);
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (reset_at > 0) begin
      while (cycle < reset_at) @(posedge clk);
      #0.25;
      rst = 1'b1;
      segment = segment + 1;
      segment_base = feeding ? fed + 1 : next_case;
      $display("  reset at cycle %0d, %0d slots retired, next segment from slot %0d", cycle, retired_total, segment_base);
      repeat (3) @(posedge clk);
      #0.25;
      rst = 1'b0;
    end
  end

  // watchdog
  initial begin
    #500000;
    $display("CORE FAIL: watchdog");
    $finish;
  end

endmodule
