// Sort of the final norms

module column_sort (
  input  wire        clk,
  input  wire        rst,
  input  wire        fin_valid,
  input  wire [3:0]  fin_index,
  input  wire [16:0] fin_norm0,
  input  wire [16:0] fin_norm1,
  input  wire [16:0] fin_norm2,
  input  wire [16:0] fin_norm3,
  input  wire [4:0]  fin_shift01,
  input  wire [4:0]  fin_shift23,
  output reg         norm_valid,
  output reg  [3:0]  norm_index,
  output reg  [16:0] norm0,
  output reg  [16:0] norm1,
  output reg  [16:0] norm2,
  output reg  [16:0] norm3,
  output reg  [4:0]  shift01,
  output reg  [4:0]  shift23,
  output reg         order_valid,
  output reg  [3:0]  order_index,
  output wire [5:0]  order
);

  reg       lead;
  reg [4:0] distance;
  reg       ge01;
  reg       ge02;
  reg       ge03;
  reg       ge12;
  reg       ge13;
  reg       ge23;

  // Find which engine's shift is larger and by how much. A distance of 17
  // already puts any nonzero norm above every unshifted one, so it is
  // clamped there.
  wire [5:0] shift_difference = {1'b0, fin_shift01} - {1'b0, fin_shift23};
  wire       shift_lead = !shift_difference[5];
  wire [5:0] shift_magnitude = shift_lead ? shift_difference : 6'd0 - shift_difference;
  wire [4:0] shift_distance = (shift_magnitude > 6'd17) ? 5'd17 : shift_magnitude[4:0];

  // capture the norms
  always @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= fin_valid;
    end
  end

  always @(posedge clk) begin
    norm_index <= fin_index;
    norm0 <= fin_norm0;
    norm1 <= fin_norm1;
    norm2 <= fin_norm2;
    norm3 <= fin_norm3;
    shift01 <= fin_shift01;
    shift23 <= fin_shift23;
    lead <= shift_lead;
    distance <= shift_distance;
  end

  // align the pair with the larger shift and compare
  wire [16:0] raise_a = lead ? norm0 : norm2;
  wire [16:0] raise_b = lead ? norm1 : norm3;
  wire [33:0] raised_a = {17'd0, raise_a} << distance;
  wire [33:0] raised_b = {17'd0, raise_b} << distance;
  wire [33:0] left0 = lead ? raised_a : {17'd0, norm0};
  wire [33:0] left1 = lead ? raised_b : {17'd0, norm1};
  wire [33:0] right2 = lead ? {17'd0, norm2} : raised_a;
  wire [33:0] right3 = lead ? {17'd0, norm3} : raised_b;

  always @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= norm_valid;
    end
  end

  always @(posedge clk) begin
    order_index <= norm_index;
    ge01 <= norm0 >= norm1;
    ge23 <= norm2 >= norm3;
    ge02 <= left0 >= right2;
    ge03 <= left0 >= right3;
    ge12 <= left1 >= right2;
    ge13 <= left1 >= right3;
  end

  // Rank each column by the columns ahead of it. Equal norms put the
  // lower column first, and column 0 takes the rank that no other holds.
  wire [1:0] rank1 = {1'b0, ge01} + {1'b0, !ge12} + {1'b0, !ge13};
  wire [1:0] rank2 = {1'b0, ge02} + {1'b0, ge12} + {1'b0, !ge23};
  wire [1:0] rank3 = {1'b0, ge03} + {1'b0, ge13} + {1'b0, ge23};

  // list the columns of ranks 0 to 2
  function [1:0] column_at;
    input [1:0] position;
    input [1:0] r1;
    input [1:0] r2;
    input [1:0] r3;
    begin
      column_at = 2'd0;
      if (r1 == position) begin
        column_at = 2'd1;
      end
      if (r2 == position) begin
        column_at = 2'd2;
      end
      if (r3 == position) begin
        column_at = 2'd3;
      end
    end
  endfunction

  assign order = {column_at(2'd2, rank1, rank2, rank3),
                  column_at(2'd1, rank1, rank2, rank3),
                  column_at(2'd0, rank1, rank2, rank3)};

endmodule
