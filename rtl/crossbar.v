// Central crossbar and exchange select

module crossbar #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst,

  // column-store read data and its tag
  input  wire [63:0] rd_data0,
  input  wire [63:0] rd_data1,
  input  wire [63:0] rd_data2,
  input  wire [63:0] rd_data3,
  input  wire        fetch_valid,
  input  wire        fetch_drain,
  input  wire [11:0] fetch_tag,

  // slot input register to the rotators
  output wire        rot_valid,
  output wire        rot_lane,
  output wire [11:0] rot_tag,
  output wire [63:0] rot_x0,
  output wire [63:0] rot_y0,
  output wire [63:0] rot_x1,
  output wire [63:0] rot_y1,

  // drain of V to the selection
  output wire        drain_valid,
  output wire [3:0]  drain_index,
  output wire        drain_word,
  output wire [63:0] drain_col0,
  output wire [63:0] drain_col1,
  output wire [63:0] drain_col2,
  output wire [63:0] drain_col3,

  // rotator output registers
  input  wire        out_valid0,
  input  wire        out_bypass0,
  input  wire [11:0] out_tag0,
  input  wire [63:0] out_x0,
  input  wire [63:0] out_y0,
  input  wire        out_valid1,
  input  wire        out_bypass1,
  input  wire [63:0] out_x1,
  input  wire [63:0] out_y1,

  // reduction input register
  output reg         red_valid,
  output reg         red_first,
  output reg         red_last,
  output reg         red_lane,
  output reg  [11:0] red_tag,
  output reg  [63:0] red_x0,
  output reg  [63:0] red_y0,
  output reg  [63:0] red_x1,
  output reg  [63:0] red_y1,

  // loader writes
  input  wire        ld_wr_valid,
  input  wire [5:0]  ld_wr_addr,
  input  wire [63:0] ld_wr_data0,
  input  wire [63:0] ld_wr_data1,
  input  wire [63:0] ld_wr_data2,
  input  wire [63:0] ld_wr_data3,
  output wire        ld_wr_ready,

  // column-store write
  output reg         wr_en0,
  output reg         wr_en1,
  output reg         wr_en2,
  output reg         wr_en3,
  output reg  [5:0]  wr_addr,
  output reg  [63:0] wr_data0,
  output reg  [63:0] wr_data1,
  output reg  [63:0] wr_data2,
  output reg  [63:0] wr_data3,
  output wire [63:0] wr_mask
);

  // Slots are engine 0 x and y, then engine 1 x and y. Round 0 pairs the
  // columns as (0,1)(2,3), round 1 as (0,2)(1,3) and round 2 as (0,3)(1,2).
  // The tag's one-hot code [11:8] names the rotation round (bits 0 to 2) or
  // the reduction-only pass (bit 3), and drains carry no code.

  reg        slot_pass;
  reg        slot_drain;
  reg [11:0] slot_tag;
  reg [63:0] slot_x0;
  reg [63:0] slot_y0;
  reg [63:0] slot_x1;
  reg [63:0] slot_y1;
  reg [15:0] wr_lanes;

  genvar copy;

  // route columns to slots
  wire fetch_round1 = fetch_tag[9];
  wire fetch_round2 = fetch_tag[10];

  always @(posedge clk) begin
    if (rst) begin
      slot_pass <= 1'b0;
      slot_drain <= 1'b0;
    end else begin
      slot_pass <= fetch_valid && !fetch_drain;
      slot_drain <= fetch_valid && fetch_drain;
    end
  end

  always @(posedge clk) begin
    if (fetch_valid) begin
      slot_tag <= fetch_tag;
      slot_x0 <= rd_data0;
      slot_y0 <= fetch_round1 ? rd_data2 : fetch_round2 ? rd_data3 : rd_data1;
      slot_x1 <= (fetch_round1 || fetch_round2) ? rd_data1 : rd_data2;
      slot_y1 <= fetch_round2 ? rd_data2 : rd_data3;
    end
  end

  assign rot_valid = slot_pass;
  assign rot_lane = slot_tag[7];
  assign rot_tag = slot_tag;
  assign rot_x0 = slot_x0;
  assign rot_y0 = slot_y0;
  assign rot_x1 = slot_x1;
  assign rot_y1 = slot_y1;

  // drains read with the round-0 pairing, so the slots are in column order
  assign drain_valid = slot_drain;
  assign drain_index = slot_tag[3:0];
  assign drain_word = slot_tag[4];
  assign drain_col0 = slot_x0;
  assign drain_col1 = slot_y0;
  assign drain_col2 = slot_x1;
  assign drain_col3 = slot_y1;

  // exchange to the next pairing
  wire [3:0] out_code = out_tag0[11:8];
  wire [2:0] out_word = out_tag0[6:4];
  wire       out_lane = out_tag0[7];
  wire       last_lane = (LANES == 2) || out_lane;

  always @(posedge clk) begin
    if (rst) begin
      red_valid <= 1'b0;
      red_first <= 1'b0;
      red_last <= 1'b0;
    end else begin
      red_valid <= out_valid0 && (out_word < 3'd4);
      red_first <= out_valid0 && (out_word == 3'd0) && !out_lane;
      red_last <= out_valid0 && (out_word == 3'd3) && last_lane;
    end
  end

  always @(posedge clk) begin
    if (out_valid0) begin
      red_lane <= out_lane;
      red_tag <= out_tag0;
      red_x0 <= out_x0;
      red_y0 <= ({64{out_code[3]}} & out_y0) | ({64{out_code[0] | out_code[2]}} & out_x1) | ({64{out_code[1]}} & out_y1);
      red_x1 <= ({64{out_code[3] | out_code[1]}} & out_x1) | ({64{out_code[0]}} & out_y0) | ({64{out_code[2]}} & out_y1);
      red_y1 <= ({64{out_code[3] | out_code[0]}} & out_y1) | ({64{out_code[1] | out_code[2]}} & out_y0);
    end
  end

  // write back rotated columns
  wire rotation = out_valid0 && (|out_code[2:0]);
  wire keep0 = !out_bypass0;
  wire keep1 = !out_bypass1;
  wire write_column0 = rotation && keep0;
  wire write_column1 = rotation && (out_code[0] ? keep0 : keep1);
  wire write_column2 = rotation && (out_code[1] ? keep0 : keep1);
  wire write_column3 = rotation && (out_code[2] ? keep0 : keep1);
  wire writeback_due = write_column0 || write_column1 || write_column2 || write_column3;

  wire [63:0] column1 = out_code[0] ? out_y0 : out_x1;
  wire [63:0] column2 = out_code[1] ? out_y0 : out_code[2] ? out_y1 : out_x1;
  wire [63:0] column3 = out_code[2] ? out_y0 : out_y1;
  wire [5:0]  writeback_addr = {out_tag0[3:0], 2'b00} + {1'b0, out_tag0[3:0], 1'b0} + {3'b000, out_word};
  wire [1:0]  writeback_lanes = (LANES == 2) ? 2'b11 : {out_lane, !out_lane};

  // give free write cycles to the loader
  wire load_write = ld_wr_valid && !writeback_due;

  assign ld_wr_ready = !writeback_due;

  always @(posedge clk) begin
    if (rst) begin
      wr_en0 <= 1'b0;
      wr_en1 <= 1'b0;
      wr_en2 <= 1'b0;
      wr_en3 <= 1'b0;
    end else begin
      wr_en0 <= write_column0 || load_write;
      wr_en1 <= write_column1 || load_write;
      wr_en2 <= write_column2 || load_write;
      wr_en3 <= write_column3 || load_write;
    end
  end

  always @(posedge clk) begin
    if (writeback_due) begin
      wr_addr <= writeback_addr;
      wr_data0 <= out_x0;
      wr_data1 <= column1;
      wr_data2 <= column2;
      wr_data3 <= column3;
    end else if (ld_wr_valid) begin
      wr_addr <= ld_wr_addr;
      wr_data0 <= ld_wr_data0;
      wr_data1 <= ld_wr_data1;
      wr_data2 <= ld_wr_data2;
      wr_data3 <= ld_wr_data3;
    end
  end

  // Each lane bit of the mask reaches 128 SRAM pins, 32 in each column
  // bank, which is too much load for one flop. Eight copies of each lane
  // bit drive four mask bits each, and the keep attribute stops synthesis
  // from merging them.
  generate
    for (copy = 0; copy < 16; copy = copy + 1) begin : g_mask
      (* keep *)
      always @(posedge clk) begin
        if (writeback_due) begin
          wr_lanes[copy] <= writeback_lanes[copy / 8];
        end else if (ld_wr_valid) begin
          wr_lanes[copy] <= 1'b1;
        end
      end

      assign wr_mask[4*copy +: 4] = {4{wr_lanes[copy]}};
    end
  endgenerate

  // check accumulate enable and lockstep
  always @(posedge clk) begin
    if (!rst) begin
      if (red_valid) assert (red_tag[6:4] < 3'd4) else $error("crossbar: accumulate enable on word %0d of context %0d", red_tag[6:4], red_tag[3:0]);
      if (out_valid0 || out_valid1) assert (out_valid0 && out_valid1) else $error("crossbar: rotator outputs out of step");
    end
  end

endmodule
