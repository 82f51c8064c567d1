// Convergence test

module convergence_test (
  input  wire        clk,
  input  wire [9:0]  enable,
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
  reg  [33:0]    area_sum;
  reg  [33:0]    area_carry;
  reg  [33:0]    area;
  reg  [33:0]    square_sum;
  reg  [33:0]    square_carry;
  reg  [33:0]    square;
  reg  [49:0]    threshold_sum;
  reg  [49:0]    threshold_carry;
  reg  [49:0]    threshold;
  reg  [1:0]     nonzero;
  reg  [9:7]     passing;

  wire [28:0]    low_shifted;
  wire [17*34-1:0] area_rows;
  wire [17*34-1:0] square_rows;
  wire [16*50-1:0] threshold_rows;
  wire [33:0]    next_area_sum;
  wire [33:0]    next_area_carry;
  wire [33:0]    next_square_sum;
  wire [33:0]    next_square_carry;
  wire [49:0]    next_threshold_sum;
  wire [49:0]    next_threshold_carry;
  wire [50:0]    difference;

  genvar row;
  integer index;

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

  // reduce cm^2 to two rows, then add them
  generate
    for (row = 0; row < 17; row = row + 1) begin : square_partial
      assign square_rows[34*row +: 34] = {17'd0, magnitude & {17{magnitude[row]}}} << row;
    end
  endgenerate

  carry_save_tree #(
    .ROWS (17),
    .WIDTH(34)
  ) u_square (
    .rows (square_rows),
    .sum  (next_square_sum),
    .carry(next_square_carry)
  );

  always @(posedge clk) begin
    if (enable[4]) begin
      square_sum <= next_square_sum;
      square_carry <= next_square_carry;
    end
  end

  always @(posedge clk) begin
    if (enable[5]) begin
      square <= square_sum + square_carry;
    end
  end

  // The threshold product needs only the norms and tau2, so it runs
  // alongside the cm chain and is ready in the same cycle as cm^2.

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
    if (enable[2]) begin
      area_sum <= next_area_sum;
      area_carry <= next_area_carry;
    end
  end

  always @(posedge clk) begin
    if (enable[3]) begin
      area <= area_sum + area_carry;
    end
  end

  // reduce tau2 * a_n * b_n to two rows, then add them
  generate
    for (row = 0; row < 16; row = row + 1) begin : threshold_partial
      assign threshold_rows[50*row +: 50] = {16'd0, area & {34{tau2[row]}}} << row;
    end
  endgenerate

  carry_save_tree #(
    .ROWS (16),
    .WIDTH(50)
  ) u_threshold (
    .rows (threshold_rows),
    .sum  (next_threshold_sum),
    .carry(next_threshold_carry)
  );

  always @(posedge clk) begin
    if (enable[4]) begin
      threshold_sum <= next_threshold_sum;
      threshold_carry <= next_threshold_carry;
      nonzero[0] <= tau2 != 16'd0;
    end
  end

  always @(posedge clk) begin
    if (enable[5]) begin
      threshold <= threshold_sum + threshold_carry;
      nonzero[1] <= nonzero[0];
    end
  end

  // pass on cm^2 * 2^16 below the threshold with a nonzero tau2
  assign difference = {1'b0, square, 16'd0} - {1'b0, threshold};

  always @(posedge clk) begin
    if (enable[6]) begin
      passing[7] <= nonzero[1] && difference[50];
    end
  end

  // wait for the rotation-angle vectoring
  always @(posedge clk) begin
    for (index = 8; index <= 9; index = index + 1) begin
      if (enable[index-1]) begin
        passing[index] <= passing[index-1];
      end
    end
    if (enable[9]) begin
      passed <= passing[9];
    end
  end

endmodule
