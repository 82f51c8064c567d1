// Convergence test

module convergence_test (
  input  wire        clk,
  input  wire [7:0]  enable,
  input  wire [19:0] correlation,
  input  wire [16:0] a_norm,
  input  wire [16:0] b_norm,
  input  wire [15:0] tau2,
  output reg         passed
);

  reg  [22:0]    five;
  reg  [23:0]    nine;
  reg  [19:0]    correlation_delay;
  reg  [25:0]    high;
  reg  [28:0]    low;
  reg  [25:0]    scaled;
  reg  [16:0]    magnitude;
  reg  [16:0]    magnitude_delay;
  reg  [33:0]    area_sum;
  reg  [33:0]    area_carry;
  reg  [33:0]    area;
  reg  [33:0]    square_sum;
  reg  [33:0]    square_carry;
  reg  [50:0]    threshold_sum;
  reg  [50:0]    threshold_carry;
  reg  [1:0]     nonzero;
  reg            low_carry;
  reg            negative_without;
  reg            negative_with;

  wire [28:0]    low_shifted;
  wire [17*34-1:0] area_rows;
  wire [17*34-1:0] square_rows;
  wire [34*51-1:0] threshold_rows;
  wire [33:0]    next_area_sum;
  wire [33:0]    next_area_carry;
  wire [33:0]    next_square_sum;
  wire [33:0]    next_square_carry;
  wire [50:0]    next_threshold_sum;
  wire [50:0]    next_threshold_carry;
  wire [50:0]    difference_sum;
  wire [50:0]    difference_carry;
  wire [25:0]    low_total;
  wire [25:0]    high_total;
  wire [25:0]    high_total_plus;

  genvar row;

  // Form cm = (Kc * IK + 2^17) >>> 18 with IK = 39797 = 39 * 2^10 - 139,
  // where 39Kc = 8 * 5Kc - Kc and 139Kc = 16 * 9Kc - 5Kc share 5Kc and 9Kc.
  always @(posedge clk) begin
    if (enable[0]) begin
      five <= {correlation, 2'b00} + correlation;
      nine <= {correlation, 3'b000} + correlation;
      correlation_delay <= correlation;
    end
  end

  always @(posedge clk) begin
    if (enable[1]) begin
      high <= {five, 3'b000} - correlation_delay;
      low <= five - {nine, 4'b0000};
    end
  end

  assign low_shifted = $signed(low) >>> 10;

  always @(posedge clk) begin
    if (enable[2]) begin
      scaled <= high + low_shifted[25:0];
    end
  end

  // Kc below 2^19 keeps cm below 2^17
  always @(posedge clk) begin
    if (enable[3]) begin
      magnitude <= (scaled + 26'd128) >> 8;
    end
  end

  // The products below are sums of non-negative partial-product rows, so a
  // carry-save tree as wide as the product never drops a carry.

  // reduce a_n * b_n to two rows, then add them
  generate
    for (row = 0; row < 17; row = row + 1) begin : area_partial
      assign area_rows[34*row +: 34] = {17'd0, a_norm & {17{b_norm[row]}}} << row;
    end
  endgenerate

  carry_save_tree #(
    .ROWS (17),
    .WIDTH(34)
  ) u_area (
    .rows (area_rows),
    .sum  (next_area_sum),
    .carry(next_area_carry)
  );

  always @(posedge clk) begin
    if (enable[3]) begin
      area_sum <= next_area_sum;
      area_carry <= next_area_carry;
    end
  end

  always @(posedge clk) begin
    if (enable[4]) begin
      area <= area_sum + area_carry;
      magnitude_delay <= magnitude;
    end
  end

  // reduce tau2 * a_n * b_n and cm^2 to two rows each
  generate
    for (row = 0; row < 34; row = row + 1) begin : threshold_partial
      assign threshold_rows[51*row +: 51] = {35'd0, tau2 & {16{area[row]}}} << row;
    end
    for (row = 0; row < 17; row = row + 1) begin : square_partial
      assign square_rows[34*row +: 34] = {17'd0, magnitude_delay & {17{magnitude_delay[row]}}} << row;
    end
  endgenerate

  carry_save_tree #(
    .ROWS (34),
    .WIDTH(51)
  ) u_threshold (
    .rows (threshold_rows),
    .sum  (next_threshold_sum),
    .carry(next_threshold_carry)
  );

  carry_save_tree #(
    .ROWS (17),
    .WIDTH(34)
  ) u_square (
    .rows (square_rows),
    .sum  (next_square_sum),
    .carry(next_square_carry)
  );

  always @(posedge clk) begin
    if (enable[5]) begin
      threshold_sum <= next_threshold_sum;
      threshold_carry <= next_threshold_carry;
      square_sum <= next_square_sum;
      square_carry <= next_square_carry;
      nonzero[0] <= tau2 != 16'd0;
    end
  end

  // Take the sign of cm^2 * 2^16 - tau2 * a_n * b_n modulo 2^51. The two
  // inverted rows need +2, placed in the free low bits of a square row.
  carry_save_tree #(
    .ROWS (4),
    .WIDTH(51)
  ) u_difference (
    .rows ({~threshold_carry, ~threshold_sum, {1'b0, square_carry, 16'd0}, {1'b0, square_sum, 16'd2}}),
    .sum  (difference_sum),
    .carry(difference_carry)
  );

  // split the sign's carry chain at bit 25, selecting the upper half
  assign low_total = {1'b0, difference_sum[24:0]} + {1'b0, difference_carry[24:0]};
  assign high_total = difference_sum[50:25] + difference_carry[50:25];
  assign high_total_plus = difference_sum[50:25] + difference_carry[50:25] + 26'd1;

  always @(posedge clk) begin
    if (enable[6]) begin
      low_carry <= low_total[25];
      negative_without <= high_total[25];
      negative_with <= high_total_plus[25];
      nonzero[1] <= nonzero[0];
    end
  end

  // pass on a negative difference with a nonzero threshold
  always @(posedge clk) begin
    if (enable[7]) begin
      passed <= nonzero[1] && (low_carry ? negative_with : negative_without);
    end
  end

endmodule
