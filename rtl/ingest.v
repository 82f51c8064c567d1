// Channel-estimate ingest

module ingest (
  input  wire         clk,
  input  wire         rst,
  input  wire         enable,

  input  wire         ce_tvalid,
  output wire         ce_tready,
  input  wire [255:0] ce_tdata,
  input  wire [27:0]  ce_tuser,
  input  wire         ce_tlast,

  output wire         pb_wr_en,
  output wire [7:0]   pb_wr_addr,
  output wire [63:0]  pb_wr_data0,
  output wire [63:0]  pb_wr_data1,
  output wire [63:0]  pb_wr_data2,
  output wire [63:0]  pb_wr_data3,
  output reg  [6:0]   slots_filled,
  input  wire         slot_release,

  output wire         ev_group_in,
  output wire         ev_group_dropped
);

  genvar p;
  genvar k;
  integer i;
  integer j;

  // Beat acceptance

  reg        ready_q;
  reg        discarding;
  reg [5:0]  slots_reserved;
  reg [2:0]  writer_backlog;

  wire beat_taken   = ce_tvalid & ce_tready;
  wire beat_kept    = beat_taken & (~discarding | ce_tuser[27]);
  wire group_closed = beat_kept & ce_tlast;

  assign ce_tready = ready_q & enable & ~rst;

  // count reserved slots
  wire [5:0] reserved_next = slots_reserved + {5'd0, group_closed} - {5'd0, slot_release};

  // Keep a copy of the slot writer's schedule as seen at the input. Each
  // group adds four write cycles, and the input stalls while more than three
  // are queued, so a group of four or more beats always finds the writer idle
  // and only short, dropped groups wait for it.
  wire [2:0] backlog_drained = (writer_backlog == 3'd0) ? 3'd0 : writer_backlog - 3'd1;
  wire [2:0] backlog_next    = group_closed ? writer_backlog + 3'd3 : backlog_drained;

  always @(posedge clk) begin
    if (rst) begin
      ready_q        <= 1'b0;
      slots_reserved <= 6'd0;
      writer_backlog <= 3'd0;
    end else begin
      ready_q        <= (reserved_next <= 6'd62) & (backlog_next <= 3'd3);
      slots_reserved <= reserved_next;
      writer_backlog <= backlog_next;
    end
  end

  // drop beats after reset until a group start
  always @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b1;
    end else if (beat_taken & ce_tuser[27]) begin
      discarding <= 1'b0;
    end
  end

  // Input register

  reg         beat_valid;
  reg         beat_last;
  reg [3:0]   beat_port;
  reg [255:0] beat_data;
  reg [6:0]   beat_user;
  reg [15:0]  beat_noise;
  reg         beat_first_group;
  reg         beat_last_group;

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_kept;
    end
  end

  // Decide add or load in the input register, so that the bank select
  // leaves a flop. The port's first-beat flag is the one that the previous
  // beat leaves behind.
  wire [3:0] fresh_next;
  wire [3:0] add_next = (4'd1 << ce_tuser[8:7]) & ~fresh_next;

  always @(posedge clk) begin
    if (ce_tvalid) begin
      beat_last        <= ce_tlast;
      beat_port        <= 4'd1 << ce_tuser[8:7];
      beat_data        <= ce_tdata;
      beat_user        <= ce_tuser[6:0];
      beat_noise       <= ce_tuser[24:9];
      beat_first_group <= ce_tuser[25];
      beat_last_group  <= ce_tuser[26];
    end
  end

  // Accumulation

  reg [1407:0] accumulators;
  reg [3:0]    port_fresh;
  reg [23:0]   port_count;
  reg [3:0]    port_overflow;

  wire [3:0] port_hit   = beat_valid ? beat_port : 4'd0;
  wire       beat_close = beat_valid & beat_last;

  // add the beat to its port's sum, or load it on the port's first beat
  wire [351:0] bank_sum;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_sum
      reg  [3:0]  beat_add;
      wire [21:0] bank_base;

      // Each sum has its own copy of the add flags, so that a flag drives
      // 22 bits of the bank select rather than 352. The keep attribute
      // stops synthesis from merging the copies back into one.
      (* keep *)
      always @(posedge clk) begin
        if (ce_tvalid) begin
          beat_add <= add_next;
        end
      end

      assign bank_base = (accumulators[22*k +: 22] & {22{beat_add[0]}})
                       | (accumulators[352+22*k +: 22] & {22{beat_add[1]}})
                       | (accumulators[704+22*k +: 22] & {22{beat_add[2]}})
                       | (accumulators[1056+22*k +: 22] & {22{beat_add[3]}});

      assign bank_sum[22*k +: 22] = bank_base + {{6{beat_data[16*k+15]}}, beat_data[16*k +: 16]};
    end
  endgenerate

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (port_hit[i]) begin
        accumulators[352*i +: 352] <= bank_sum;
      end
    end
  end

  // count the REs of each port
  reg [23:0] count_next;
  reg [3:0]  overflow_next;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (port_hit[i] & port_fresh[i]) begin
        count_next[6*i +: 6] = 6'd1;
        overflow_next[i]     = 1'b0;
      end else if (port_hit[i]) begin
        count_next[6*i +: 6] = port_count[6*i +: 6] + 6'd1;
        overflow_next[i]     = port_overflow[i] | (&port_count[6*i +: 6]);
      end else begin
        count_next[6*i +: 6] = port_count[6*i +: 6];
        overflow_next[i]     = port_overflow[i];
      end
    end
  end

  always @(posedge clk) begin
    port_count    <= count_next;
    port_overflow <= overflow_next;
  end

  assign fresh_next = beat_close ? 4'hf : (port_fresh & ~port_hit);

  always @(posedge clk) begin
    if (rst) begin
      port_fresh <= 4'hf;
    end else begin
      port_fresh <= fresh_next;
    end
  end

  // Group close

  reg        close_valid;
  reg [23:0] close_count;
  reg [3:0]  close_empty;
  reg [3:0]  close_overflow;
  reg [6:0]  close_user;
  reg [15:0] close_noise;
  reg        close_first_group;
  reg        close_last_group;

  always @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= beat_close;
    end
  end

  always @(posedge clk) begin
    if (beat_close) begin
      close_count       <= count_next;
      close_empty       <= port_fresh & ~port_hit;
      close_overflow    <= overflow_next;
      close_user        <= beat_user;
      close_noise       <= beat_noise;
      close_first_group <= beat_first_group;
      close_last_group  <= beat_last_group;
    end
  end

  // keep a group whose ports have equal counts of 1 to 63
  wire counts_equal = (close_count[5:0] == close_count[11:6])
                    & (close_count[5:0] == close_count[17:12])
                    & (close_count[5:0] == close_count[23:18]);
  wire close_keep   = counts_equal & ~(|close_empty) & ~(|close_overflow);
  wire close_hold   = close_valid & close_keep;

  // mark the bits that each port's sums use above the mantissa field
  // An OR over the sign-flipped bits gives the largest signed width of a
  // port's sixteen values.
  reg [47:0] close_marks;

  always @(*) begin
    close_marks = 48'd0;
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < 16; j = j + 1) begin
        close_marks[12*i +: 12] = close_marks[12*i +: 12]
                                | (accumulators[352*i+22*j+9 +: 12] ^ {12{accumulators[352*i+22*j+21]}});
      end
    end
  end

  // take each port's exponent from its leading mark
  reg [15:0] close_exponents;

  always @(*) begin
    close_exponents = 16'd0;
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < 12; j = j + 1) begin
        if (close_marks[12*i+j]) begin
          close_exponents[4*i +: 4] = j[3:0] + 4'd1;
        end
      end
    end
  end

  // Hold the finished sums of a kept group. Kept groups close at least four
  // cycles apart, so the next group accumulates while these are normalized.
  reg [1407:0] held_sums;
  reg [15:0]   held_exponents;
  wire         held_shift;

  always @(posedge clk) begin
    if (close_hold) begin
      held_exponents <= close_exponents;
    end
  end

  // shift each port's next word down as the sequence goes, so that the
  // normalizers always take word 0
  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (close_hold) begin
        held_sums[352*i +: 352] <= accumulators[352*i +: 352];
      end else if (held_shift) begin
        held_sums[352*i +: 264] <= held_sums[352*i+88 +: 264];
      end
    end
  end

  reg ev_in_q;
  reg ev_dropped_q;

  always @(posedge clk) begin
    if (rst) begin
      ev_in_q      <= 1'b0;
      ev_dropped_q <= 1'b0;
    end else begin
      ev_in_q      <= close_valid;
      ev_dropped_q <= close_valid & ~close_keep;
    end
  end

  assign ev_group_in      = ev_in_q;
  assign ev_group_dropped = ev_dropped_q;

  // Slot sequence

  reg        sequence_active;
  reg [1:0]  sequence_word;
  reg        sequence_keep;
  reg [5:0]  sequence_count;
  reg [6:0]  sequence_user;
  reg [15:0] sequence_noise;
  reg        sequence_first_group;
  reg        sequence_last_group;
  reg        pending_valid;
  reg [6:0]  pending_user;
  reg [15:0] pending_noise;
  reg        pending_first_group;
  reg        pending_last_group;

  // A dropped group that finds the sequence busy waits in the pending entry.
  // The input backlog limit lets it start before the next group closes.
  wire sequence_last  = sequence_active & (sequence_word == 2'd3);
  wire sequence_free  = ~sequence_active | sequence_last;
  wire start_pending  = sequence_free & pending_valid;
  wire start_close    = sequence_free & close_valid;
  wire sequence_start = start_pending | start_close;
  wire park_close     = close_valid & ~sequence_free;

  always @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_word   <= 2'd0;
      pending_valid   <= 1'b0;
    end else begin
      sequence_active <= sequence_start | (sequence_active & ~sequence_last);
      pending_valid   <= park_close | (pending_valid & ~start_pending);
      if (sequence_start) begin
        sequence_word <= 2'd0;
      end else if (sequence_active) begin
        sequence_word <= sequence_word + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_pending) begin
      sequence_keep        <= 1'b0;
      sequence_count       <= 6'd0;
      sequence_user        <= pending_user;
      sequence_noise       <= pending_noise;
      sequence_first_group <= pending_first_group;
      sequence_last_group  <= pending_last_group;
    end else if (start_close) begin
      sequence_keep        <= close_keep;
      sequence_count       <= close_keep ? close_count[5:0] : 6'd0;
      sequence_user        <= close_user;
      sequence_noise       <= close_noise;
      sequence_first_group <= close_first_group;
      sequence_last_group  <= close_last_group;
    end
  end

  always @(posedge clk) begin
    if (park_close) begin
      pending_user        <= close_user;
      pending_noise       <= close_noise;
      pending_first_group <= close_first_group;
      pending_last_group  <= close_last_group;
    end
  end

  assign held_shift = sequence_active & sequence_keep;

  // normalize the word of each port
  wire [159:0] word_mantissas;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_normalizer
      block_normalizer u_normalizer (
        .exponent (held_exponents[4*p +: 4]),
        .sums     (held_sums[352*p +: 88]),
        .mantissas(word_mantissas[40*p +: 40])
      );
    end
  endgenerate

  // build the word of every bank
  wire [255:0] build_word;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_word
      wire [23:0] field0 = {13'd0, ~sequence_keep, sequence_count, sequence_keep ? held_exponents[4*p +: 4] : 4'd0};
      wire [23:0] field1 = (p == 0) ? {15'd0, sequence_last_group, sequence_first_group, sequence_user} : 24'd0;
      wire [23:0] field2 = (p == 0) ? {8'd0, sequence_noise} : 24'd0;
      reg  [23:0] field;

      always @(*) begin
        case (sequence_word)
          2'd0:    field = field0;
          2'd1:    field = field1;
          2'd2:    field = field2;
          default: field = 24'd0;
        endcase
      end

      assign build_word[64*p +: 64] = {field, sequence_keep ? word_mantissas[40*p +: 40] : 40'd0};
    end
  endgenerate

  // Slot writer

  reg         write_active;
  reg [1:0]   write_word;
  reg [5:0]   write_slot;
  reg [255:0] slot_word;

  wire slot_done = write_active & (write_word == 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_word   <= 2'd0;
      write_slot   <= 6'd0;
      slots_filled <= 7'd0;
    end else begin
      write_active <= sequence_active;
      write_word   <= sequence_word;
      slots_filled <= slots_filled + {6'd0, slot_done} - {6'd0, slot_release};
      if (slot_done) begin
        write_slot <= write_slot + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (sequence_active) begin
      slot_word <= build_word;
    end
  end

  assign pb_wr_en    = write_active;
  assign pb_wr_addr  = {write_slot, write_word};
  assign pb_wr_data0 = slot_word[63:0];
  assign pb_wr_data1 = slot_word[127:64];
  assign pb_wr_data2 = slot_word[191:128];
  assign pb_wr_data3 = slot_word[255:192];

  // Checks

  always @(posedge clk) begin
    if (!rst) begin
      // a kept group never finds the sequence busy
      assert (!(park_close & close_keep));
      // a waiting group starts before the next one closes
      assert (!(close_valid & pending_valid));
      // held sums stay until the sequence has read them
      assert (!(close_hold & sequence_active & sequence_keep & ~sequence_last));
      // a closed group always has a free slot
      assert (!(group_closed & (slots_reserved == 6'd63) & ~slot_release));
      // the loader releases only filled slots
      assert (!(slot_release & (slots_filled == 7'd0)));
    end
  end

endmodule
