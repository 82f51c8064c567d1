// Gain correction by 1/K^2

module gain_correction (
  input  wire               clk,
  input  wire               enable,
  input  wire               active,
  input  wire signed [21:0] value,
  output wire [15:0]        corrected
);

  // IK2 = 24167 = 3 * (2^13 - 2^7 - 2^3) - 1, so r * IK2 + 2^18 is
  // 2^13 t - 2^7 t - 2^3 t + (2^18 - r) with t = 3r, by the same
  // shared-subexpression method as the KC multiplier.
  localparam signed [21:0] UPPER_LIMIT = 22'sd710871;
  localparam signed [21:0] LOWER_LIMIT = -22'sd710893;

  reg  signed [23:0] triple;
  reg  signed [22:0] offset;
  reg                saturate_high;
  reg                saturate_low;
  reg                pass_through;

  wire [34:0]        row_triple;
  wire [34:0]        row_minus_shift7;
  wire [34:0]        row_minus_shift3;
  wire [34:0]        row_offset;
  wire [34:0]        partial_sum;
  wire [34:0]        partial_carry;
  wire [19:0]        low_total;
  wire [15:0]        high_total;
  wire [15:0]        high_total_plus;
  wire [15:0]        rounded;

  // form 3r and 2^18 - r, and decide saturation from r itself
  always @(posedge clk) begin
    if (enable) begin
      triple <= (value <<< 1) + value;
      offset <= active ? 23'sd262144 - value : value;
      saturate_high <= active && value >= UPPER_LIMIT;
      saturate_low <= active && value <= LOWER_LIMIT;
      pass_through <= !active;
    end
  end

  // sum the four rows modulo 2^35; 136 corrects the two inverted rows
  assign row_triple = {triple[21:0], 13'd136};
  assign row_minus_shift7 = {~{{4{triple[23]}}, triple}, 7'd0};
  assign row_minus_shift3 = {~{{8{triple[23]}}, triple}, 3'd0};
  assign row_offset = {{12{offset[22]}}, offset};

  carry_save_tree #(
    .ROWS (4),
    .WIDTH(35)
  ) u_tree (
    .rows ({row_offset, row_minus_shift3, row_minus_shift7, row_triple}),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  // Split the final add at bit 19: the low half gives only its carry, which
  // selects between the two precomputed upper halves.
  assign low_total = {1'b0, partial_sum[18:0]} + {1'b0, partial_carry[18:0]};
  assign high_total = partial_sum[34:19] + partial_carry[34:19];
  assign high_total_plus = partial_sum[34:19] + partial_carry[34:19] + 16'd1;
  assign rounded = low_total[19] ? high_total_plus : high_total;

  // saturate, or return the input of a bypassed pair
  assign corrected = saturate_high ? 16'h7fff :
                     saturate_low  ? 16'h8000 :
                     pass_through  ? offset[18:3] :
                     rounded;

endmodule
