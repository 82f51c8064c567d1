// Port energies of the leading columns

module port_energy (
  input  wire        clk,
  input  wire        rst,
  input  wire        drain_valid,
  input  wire [3:0]  drain_index,
  input  wire        drain_word,
  input  wire [63:0] drain_col0,
  input  wire [63:0] drain_col1,
  input  wire [63:0] drain_col2,
  input  wire [63:0] drain_col3,
  input  wire [5:0]  drain_order,
  output reg         energy_valid,
  output reg  [3:0]  energy_index,
  output reg         energy_word,
  output wire [45:0] energy
);

  reg         pick_valid;
  reg  [3:0]  pick_index;
  reg         pick_word;
  reg  [191:0] picked;

  reg         part_valid;
  reg  [3:0]  part_index;
  reg         part_word;

  wire [191:0] squares;

  // element of one row of a sorted column
  function [31:0] element_of;
    input [1:0]   column;
    input         row;
    input [255:0] columns;
    begin
      element_of = columns[64 * column + 32 * row +: 32];
    end
  endfunction

  wire [255:0] columns = {drain_col3, drain_col2, drain_col1, drain_col0};

  // Pick the three leading columns of both rows. Element 3h + i is row h,
  // layer i.
  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= drain_valid;
    end
  end

  always @(posedge clk) begin
    pick_index <= drain_index;
    pick_word <= drain_word;
    picked[31:0] <= element_of(drain_order[1:0], 1'b0, columns);
    picked[63:32] <= element_of(drain_order[3:2], 1'b0, columns);
    picked[95:64] <= element_of(drain_order[5:4], 1'b0, columns);
    picked[127:96] <= element_of(drain_order[1:0], 1'b1, columns);
    picked[159:128] <= element_of(drain_order[3:2], 1'b1, columns);
    picked[191:160] <= element_of(drain_order[5:4], 1'b1, columns);
  end

  // Square in two halves. With v = 256 h + l, h signed and l unsigned,
  // |v|^2 = 2^16 (h_I^2 + h_Q^2) + 2^9 (h_I l_I + h_Q l_Q) + (l_I^2 + l_Q^2),
  // which splits the 16-bit squares across two stages.
  always @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= pick_valid;
    end
  end

  always @(posedge clk) begin
    part_index <= pick_index;
    part_word <= pick_word;
  end

  genvar e;
  generate
    for (e = 0; e < 6; e = e + 1) begin : g_element
      wire signed [7:0]  high_i = picked[32 * e + 15 -: 8];
      wire signed [7:0]  high_q = picked[32 * e + 31 -: 8];
      wire        [7:0]  low_i = picked[32 * e +: 8];
      wire        [7:0]  low_q = picked[32 * e + 16 +: 8];
      wire signed [15:0] high_i_square = high_i * high_i;
      wire signed [15:0] high_q_square = high_q * high_q;
      wire signed [16:0] cross_i = high_i * $signed({1'b0, low_i});
      wire signed [16:0] cross_q = high_q * $signed({1'b0, low_q});
      reg         [15:0] part_high;
      reg         [16:0] part_cross;
      reg         [16:0] part_low;
      reg         [31:0] square;

      always @(posedge clk) begin
        part_high <= high_i_square + high_q_square;
        part_cross <= cross_i + cross_q;
        part_low <= low_i * low_i + low_q * low_q;
      end

      // join the halves
      wire [33:0] joined = {2'b00, part_high, 16'd0}
                         + {{8{part_cross[16]}}, part_cross, 9'd0}
                         + {17'd0, part_low};

      always @(posedge clk) begin
        square <= joined[31:0];
      end

      assign squares[32 * e +: 32] = square;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= part_valid;
    end
  end

  always @(posedge clk) begin
    energy_index <= part_index;
    energy_word <= part_word;
  end

  // Sum the leading squares of each row and round to Q0.3. The sums carry
  // the rounding half, 2^24, so the energies are their top bits.
  wire [32:0] low_rank1 = {1'b0, squares[31:0]} + 33'h100_0000;
  wire [32:0] low_rank2 = {1'b0, squares[31:0]} + {1'b0, squares[63:32]} + 33'h100_0000;
  wire [32:0] low_rank3 = {1'b0, squares[31:0]} + {1'b0, squares[63:32]} + {1'b0, squares[95:64]} + 33'h100_0000;
  wire [32:0] high_rank1 = {1'b0, squares[127:96]} + 33'h100_0000;
  wire [32:0] high_rank2 = {1'b0, squares[127:96]} + {1'b0, squares[159:128]} + 33'h100_0000;
  wire [32:0] high_rank3 = {1'b0, squares[127:96]} + {1'b0, squares[159:128]} + {1'b0, squares[191:160]} + 33'h100_0000;

  assign energy = {high_rank3[32:25], low_rank3[32:25],
                   high_rank2[32:25], low_rank2[32:25],
                   high_rank1[31:25], low_rank1[31:25]};

endmodule
