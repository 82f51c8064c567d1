// Pair reduction

module reduction #(
  parameter LANES     = 2,
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 red_valid,
  input  wire                 red_first,
  input  wire                 red_last,
  input  wire                 red_lane,
  input  wire [63:0]          red_x,
  input  wire [63:0]          red_y,
  input  wire [TAG_WIDTH-1:0] red_tag,
  output wire                 res_valid,
  output reg  [34:0]          res_a,
  output reg  [34:0]          res_b,
  output reg  [35:0]          res_cr,
  output reg  [35:0]          res_ci,
  output reg  [TAG_WIDTH-1:0] res_tag
);

  localparam SQUARE_ROWS = 6 * LANES;
  localparam CROSS_ROWS  = 8 * LANES;

  // Offsets per element and beat, modulo 2^36: -2^25 for each pair of
  // squares, -(2^32 + 2^25) for c_r and -(2^32 + 2^25) + 2^9 + 1 for c_i.
  localparam [35:0] SQUARE_OFFSET      = LANES == 2 ? 36'hffc000000 : 36'hffe000000;
  localparam [35:0] REAL_CROSS_OFFSET  = LANES == 2 ? 36'hdfc000000 : 36'hefe000000;
  localparam [35:0] IMAGINARY_OFFSET   = LANES == 2 ? 36'hdfc000402 : 36'hefe000201;

  wire [32*LANES-1:0]  x_elements;
  wire [32*LANES-1:0]  y_elements;
  reg  [32*LANES-1:0]  x_operands;
  reg  [32*LANES-1:0]  y_operands;
  reg                  operand_first;
  reg                  operand_valid;

  reg  [15:0]          square_high [0:4*LANES-1];
  reg  [15:0]          square_middle [0:4*LANES-1];
  reg  [15:0]          square_low [0:4*LANES-1];
  reg  [15:0]          cross_high [0:4*LANES-1];
  reg  [15:0]          cross_upper [0:4*LANES-1];
  reg  [15:0]          cross_lower [0:4*LANES-1];
  reg  [15:0]          cross_low [0:4*LANES-1];
  reg                  first_beat;
  reg                  valid_beat;

  wire [36*SQUARE_ROWS-1:0] rows_a;
  wire [36*SQUARE_ROWS-1:0] rows_b;
  wire [36*CROSS_ROWS-1:0]  rows_cr;
  wire [36*CROSS_ROWS-1:0]  rows_ci;
  wire [35:0]          history [0:7];
  wire [35:0]          next_sum [0:3];
  wire [35:0]          next_carry [0:3];
  reg  [35:0]          sum [0:3];
  reg  [35:0]          carry [0:3];

  reg  [18:0]          low_total [0:3];
  reg  [17:0]          high_sum [0:3];
  reg  [17:0]          high_carry [0:3];

  reg  [7:1]           closing;
  reg  [TAG_WIDTH-1:0] tag_delay [1:4];

  genvar element;
  genvar operand;
  genvar quantity;
  integer index;

  // pick the element of a single-lane beat
  generate
    if (LANES == 2) begin : both_lanes
      assign x_elements = red_x;
      assign y_elements = red_y;
    end else begin : one_lane
      assign x_elements = red_lane ? red_x[63:32] : red_x[31:0];
      assign y_elements = red_lane ? red_y[63:32] : red_y[31:0];
    end
  endgenerate

  // Register the selected operands before the multipliers, so that the
  // lane select is not in series with them. The results are ready before
  // res_valid with cycles to spare, so this adds no latency.
  always @(posedge clk) begin
    if (red_valid) begin
      x_operands <= x_elements;
      y_operands <= y_elements;
      operand_first <= red_first;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= red_valid;
    end
  end

  // Split every 16x16 product into 8x8 quarter products on signed high and
  // unsigned low bytes. A square needs three, since its two middle quarters
  // are equal. Squares: xI, xQ, yI, yQ; cross products: xI yI, xQ yQ,
  // xI yQ, xQ yI.
  generate
    for (element = 0; element < LANES; element = element + 1) begin : split
      wire [63:0] values = {y_operands[32*element +: 32], x_operands[32*element +: 32]};

      for (operand = 0; operand < 4; operand = operand + 1) begin : multiply
        wire [15:0]       square_value = values[16*operand +: 16];
        wire [15:0]       cross_left = values[16*(operand % 2) +: 16];
        wire [15:0]       cross_right = values[16*(2 + (operand == 1 || operand == 2)) +: 16];
        wire signed [8:0] square_top = $signed(square_value[15:8]);
        wire signed [8:0] square_bottom = $signed({1'b0, square_value[7:0]});
        wire signed [8:0] left_top = $signed(cross_left[15:8]);
        wire signed [8:0] left_bottom = $signed({1'b0, cross_left[7:0]});
        wire signed [8:0] right_top = $signed(cross_right[15:8]);
        wire signed [8:0] right_bottom = $signed({1'b0, cross_right[7:0]});
        wire signed [17:0] square_high_product = square_top * square_top;
        wire signed [17:0] square_middle_product = square_top * square_bottom;
        wire signed [17:0] square_low_product = square_bottom * square_bottom;
        wire signed [17:0] cross_high_product = left_top * right_top;
        wire signed [17:0] cross_upper_product = left_top * right_bottom;
        wire signed [17:0] cross_lower_product = left_bottom * right_top;
        wire signed [17:0] cross_low_product = left_bottom * right_bottom;

        always @(posedge clk) begin
          if (operand_valid) begin
            square_high[4*element+operand] <= square_high_product[15:0];
            square_middle[4*element+operand] <= square_middle_product[15:0];
            square_low[4*element+operand] <= square_low_product[15:0];
            cross_high[4*element+operand] <= cross_high_product[15:0];
            cross_upper[4*element+operand] <= cross_upper_product[15:0];
            cross_lower[4*element+operand] <= cross_lower_product[15:0];
            cross_low[4*element+operand] <= cross_low_product[15:0];
          end
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (operand_valid) begin
      first_beat <= operand_first;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_beat <= 1'b0;
    end else begin
      valid_beat <= operand_valid;
    end
  end

  // Arrange the quarter products as 16-bit fields of 36-bit rows. A signed
  // field v enters as v ^ 0x8000, which is v + 2^15, so it needs no sign
  // extension; the 2^15 offsets of all fields go into one constant row per
  // quantity. High quarters of squares and low quarters are never negative.
  // For c_i the quarters of xQ yI are subtracted as their complements, with
  // their +1 corrections in the same constant.
  generate
    for (element = 0; element < LANES; element = element + 1) begin : arrange
      for (operand = 0; operand < 2; operand = operand + 1) begin : pair
        localparam SQUARE = 4 * element + operand;
        localparam SQUARE_ROW = 6 * element + 3 * operand;
        localparam CROSS_ROW = 8 * element + 4 * operand;

        wire [15:0] a_high = square_high[SQUARE];
        wire [15:0] a_middle = square_middle[SQUARE] ^ 16'h8000;
        wire [15:0] a_low = square_low[SQUARE];
        wire [15:0] b_high = square_high[SQUARE+2];
        wire [15:0] b_middle = square_middle[SQUARE+2] ^ 16'h8000;
        wire [15:0] b_low = square_low[SQUARE+2];
        wire [15:0] cr_high = cross_high[SQUARE] ^ 16'h8000;
        wire [15:0] cr_upper = cross_upper[SQUARE] ^ 16'h8000;
        wire [15:0] cr_lower = cross_lower[SQUARE] ^ 16'h8000;
        wire [15:0] cr_low = cross_low[SQUARE];
        wire [15:0] ci_high = (operand == 0 ? cross_high[SQUARE+2] : ~cross_high[SQUARE+2]) ^ 16'h8000;
        wire [15:0] ci_upper = (operand == 0 ? cross_upper[SQUARE+2] : ~cross_upper[SQUARE+2]) ^ 16'h8000;
        wire [15:0] ci_lower = (operand == 0 ? cross_lower[SQUARE+2] : ~cross_lower[SQUARE+2]) ^ 16'h8000;
        wire [15:0] ci_low = operand == 0 ? cross_low[SQUARE+2] : ~cross_low[SQUARE+2];

        assign rows_a[36*SQUARE_ROW +: 108] = {{20'd0, a_low}, {11'd0, a_middle, 9'd0}, {4'd0, a_high, 16'd0}};
        assign rows_b[36*SQUARE_ROW +: 108] = {{20'd0, b_low}, {11'd0, b_middle, 9'd0}, {4'd0, b_high, 16'd0}};
        assign rows_cr[36*CROSS_ROW +: 144] = {{20'd0, cr_low}, {12'd0, cr_lower, 8'd0}, {12'd0, cr_upper, 8'd0}, {4'd0, cr_high, 16'd0}};
        assign rows_ci[36*CROSS_ROW +: 144] = {{20'd0, ci_low}, {12'd0, ci_lower, 8'd0}, {12'd0, ci_upper, 8'd0}, {4'd0, ci_high, 16'd0}};
      end
    end
  endgenerate

  // accumulate in carry-save form, restarting on the first beat
  generate
    for (quantity = 0; quantity < 4; quantity = quantity + 1) begin : accumulate
      assign history[2*quantity] = first_beat ? 36'd0 : sum[quantity];
      assign history[2*quantity+1] = first_beat ? 36'd0 : carry[quantity];

      if (quantity < 2) begin : norm
        carry_save_tree #(
          .ROWS (SQUARE_ROWS + 3),
          .WIDTH(36)
        ) u_tree (
          .rows ({history[2*quantity+1], history[2*quantity], SQUARE_OFFSET, quantity == 0 ? rows_a : rows_b}),
          .sum  (next_sum[quantity]),
          .carry(next_carry[quantity])
        );
      end else begin : correlation
        carry_save_tree #(
          .ROWS (CROSS_ROWS + 3),
          .WIDTH(36)
        ) u_tree (
          .rows ({history[2*quantity+1], history[2*quantity], quantity == 2 ? REAL_CROSS_OFFSET : IMAGINARY_OFFSET, quantity == 2 ? rows_cr : rows_ci}),
          .sum  (next_sum[quantity]),
          .carry(next_carry[quantity])
        );
      end

      always @(posedge clk) begin
        if (valid_beat) begin
          sum[quantity] <= next_sum[quantity];
          carry[quantity] <= next_carry[quantity];
        end
      end

      // resolve the low 18 bits, then the high 18 bits with their carry
      always @(posedge clk) begin
        if (closing[3]) begin
          low_total[quantity] <= {1'b0, sum[quantity][17:0]} + {1'b0, carry[quantity][17:0]};
          high_sum[quantity] <= sum[quantity][35:18];
          high_carry[quantity] <= carry[quantity][35:18];
        end
      end
    end
  endgenerate

  // The results load two cycles before res_valid and hold, because the
  // next pass ends at least four beats later (asserted below).
  always @(posedge clk) begin
    if (closing[4]) begin
      res_a <= {high_sum[0][16:0] + high_carry[0][16:0] + {16'd0, low_total[0][18]}, low_total[0][17:0]};
      res_b <= {high_sum[1][16:0] + high_carry[1][16:0] + {16'd0, low_total[1][18]}, low_total[1][17:0]};
      res_cr <= {high_sum[2] + high_carry[2] + {17'd0, low_total[2][18]}, low_total[2][17:0]};
      res_ci <= {high_sum[3] + high_carry[3] + {17'd0, low_total[3][18]}, low_total[3][17:0]};
      res_tag <= tag_delay[4];
    end
  end

  // track the last beat to the result
  always @(posedge clk) begin
    if (rst) begin
      closing <= 7'd0;
    end else begin
      closing <= {closing[6:1], red_valid & red_last};
    end
  end

  always @(posedge clk) begin
    if (red_valid && red_last) begin
      tag_delay[1] <= red_tag;
    end
    for (index = 2; index <= 4; index = index + 1) begin
      if (closing[index-1]) begin
        tag_delay[index] <= tag_delay[index-1];
      end
    end
  end

  assign res_valid = closing[7];

  always @(posedge clk) begin
    if (!rst && red_valid && red_last) begin
      assert (closing[3:1] == 3'd0)
      else $error("reduction: passes end less than four beats apart");
    end
  end

endmodule
