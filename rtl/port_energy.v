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
  output reg  [45:0] energy
);

  reg          pick_valid;
  reg  [3:0]   pick_index;
  reg          pick_word;
  reg  [191:0] picked;

  reg          square_valid;
  reg  [3:0]   square_index;
  reg          square_word;

  wire [383:0] squares;

  // element of one row of a sorted column
  function [31:0] element_of;
    input [1:0]   column;
    input         row;
    input [255:0] columns;
    begin
      element_of = columns[64 * column + 32 * row +: 32];
    end
  endfunction

  // magnitudes of I and Q, 32768 included
  function [31:0] magnitudes;
    input [31:0] element;
    begin
      magnitudes[15:0] = element[15] ? 16'd0 - element[15:0] : element[15:0];
      magnitudes[31:16] = element[31] ? 16'd0 - element[31:16] : element[31:16];
    end
  endfunction

  wire [255:0] columns = {drain_col3, drain_col2, drain_col1, drain_col0};

  // Pick the three leading columns of both rows, as magnitudes. Element
  // 3h + i is row h, layer i.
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
    picked[31:0] <= magnitudes(element_of(drain_order[1:0], 1'b0, columns));
    picked[63:32] <= magnitudes(element_of(drain_order[3:2], 1'b0, columns));
    picked[95:64] <= magnitudes(element_of(drain_order[5:4], 1'b0, columns));
    picked[127:96] <= magnitudes(element_of(drain_order[1:0], 1'b1, columns));
    picked[159:128] <= magnitudes(element_of(drain_order[3:2], 1'b1, columns));
    picked[191:160] <= magnitudes(element_of(drain_order[5:4], 1'b1, columns));
  end

  // follow the squares
  always @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= pick_valid;
    end
  end

  always @(posedge clk) begin
    square_index <= pick_index;
    square_word <= pick_word;
  end

  // Square both magnitudes as a sum of folded partial products, one row
  // per bit, a_k (2^2k + sum over j > k of a_j 2^(k+j+1)), and keep the sum
  // in carry-save form. All rows are positive and I^2 + Q^2 is at most
  // 2^31, so no carry is lost at the top.
  function [31:0] folded_row;
    input [15:0]  value;
    input integer k;
    begin
      folded_row = value[k] ? ((({16'd0, value} >> (k + 1)) << (2 * k + 2)) | (32'd1 << (2 * k))) : 32'd0;
    end
  endfunction

  genvar e;
  genvar k;
  generate
    for (e = 0; e < 6; e = e + 1) begin : g_element
      wire [1023:0] rows;
      wire [31:0]   row_sum;
      wire [31:0]   row_carry;
      reg  [31:0]   square_sum;
      reg  [31:0]   square_carry;

      for (k = 0; k < 16; k = k + 1) begin : g_row
        assign rows[32 * k +: 32] = folded_row(picked[32 * e +: 16], k);
        assign rows[32 * (k + 16) +: 32] = folded_row(picked[32 * e + 16 +: 16], k);
      end

      carry_save_tree #(
        .ROWS (32),
        .WIDTH(32)
      ) u_square (
        .rows (rows),
        .sum  (row_sum),
        .carry(row_carry)
      );

      always @(posedge clk) begin
        square_sum <= row_sum;
        square_carry <= row_carry;
      end

      assign squares[64 * e +: 64] = {square_carry, square_sum};
    end
  endgenerate

  // Sum the leading squares of each row and round to Q0.3. The sums carry
  // the rounding half, 2^24, so the energies are their top bits.
  localparam [32:0] HALF = 33'h100_0000;

  function [32:0] widen;
    input [383:0]  parts;
    input integer  index;
    begin
      widen = {1'b0, parts[32 * index +: 32]};
    end
  endfunction

  wire [32:0] rank_sum [0:5];
  wire [32:0] rank_carry [0:5];

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_port
      carry_save_tree #(
        .ROWS (3),
        .WIDTH(33)
      ) u_rank1 (
        .rows ({HALF, widen(squares, 6 * p + 1), widen(squares, 6 * p)}),
        .sum  (rank_sum[3 * p]),
        .carry(rank_carry[3 * p])
      );

      carry_save_tree #(
        .ROWS (5),
        .WIDTH(33)
      ) u_rank2 (
        .rows ({HALF, widen(squares, 6 * p + 3), widen(squares, 6 * p + 2),
                widen(squares, 6 * p + 1), widen(squares, 6 * p)}),
        .sum  (rank_sum[3 * p + 1]),
        .carry(rank_carry[3 * p + 1])
      );

      carry_save_tree #(
        .ROWS (7),
        .WIDTH(33)
      ) u_rank3 (
        .rows ({HALF, widen(squares, 6 * p + 5), widen(squares, 6 * p + 4), widen(squares, 6 * p + 3),
                widen(squares, 6 * p + 2), widen(squares, 6 * p + 1), widen(squares, 6 * p)}),
        .sum  (rank_sum[3 * p + 2]),
        .carry(rank_carry[3 * p + 2])
      );
    end
  endgenerate

  wire [32:0] low_rank1 = rank_sum[0] + rank_carry[0];
  wire [32:0] low_rank2 = rank_sum[1] + rank_carry[1];
  wire [32:0] low_rank3 = rank_sum[2] + rank_carry[2];
  wire [32:0] high_rank1 = rank_sum[3] + rank_carry[3];
  wire [32:0] high_rank2 = rank_sum[4] + rank_carry[4];
  wire [32:0] high_rank3 = rank_sum[5] + rank_carry[5];

  always @(posedge clk) begin
    if (rst) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid;
    end
  end

  always @(posedge clk) begin
    energy_index <= square_index;
    energy_word <= square_word;
    energy <= {high_rank3[32:25], low_rank3[32:25],
               high_rank2[32:25], low_rank2[32:25],
               high_rank1[31:25], low_rank1[31:25]};
  end

endmodule
