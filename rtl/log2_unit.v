// log2 with table interpolation

module log2_unit (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire [30:0] in_value,
  input  wire [3:0]  in_tag,
  output reg         out_valid,
  output reg  [12:0] out_value,
  output reg  [3:0]  out_tag
);

  // Zeros above the leading one. The input is at least 2^10, so the
  // leading one sits between bits 10 and 30.
  function [4:0] leading_zeros;
    input [30:0] value;
    integer b;
    begin
      leading_zeros = 5'd20;
      for (b = 10; b <= 30; b = b + 1) begin
        if (value[b]) begin
          leading_zeros = 5'd30 - b[4:0];
        end
      end
    end
  endfunction

  reg        normal_valid;
  reg [4:0]  normal_exponent;
  reg [13:0] normal_fraction;
  reg [3:0]  normal_tag;

  reg        lookup_valid;
  reg [4:0]  lookup_exponent;
  reg [12:0] lookup_low;
  reg [6:0]  lookup_delta;
  reg [7:0]  lookup_step;
  reg [3:0]  lookup_tag;

  reg        blend_valid;
  reg [4:0]  blend_exponent;
  reg [12:0] blend_low;
  reg [6:0]  blend_offset;
  reg [3:0]  blend_tag;

  // normalize
  wire [4:0]  zeros = leading_zeros(in_value);
  wire [30:0] aligned = in_value << zeros;

  always @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    normal_exponent <= 5'd20 - zeros;
    normal_fraction <= aligned[29:16];
    normal_tag <= in_tag;
  end

  // look up both table points
  wire [5:0]  segment = normal_fraction[13:8];
  wire [12:0] table_low;
  wire [12:0] table_high;

  log2_table u_table_low (
    .index({1'b0, segment}),
    .value(table_low)
  );

  log2_table u_table_high (
    .index({1'b0, segment} + 7'd1),
    .value(table_high)
  );

  wire [12:0] table_delta = table_high - table_low;

  always @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= normal_valid;
    end
  end

  always @(posedge clk) begin
    lookup_exponent <= normal_exponent;
    lookup_low <= table_low;
    lookup_delta <= table_delta[6:0];
    lookup_step <= normal_fraction[7:0];
    lookup_tag <= normal_tag;
  end

  // interpolate
  wire [14:0] product = lookup_delta * lookup_step + 15'd128;

  always @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    blend_exponent <= lookup_exponent;
    blend_low <= lookup_low;
    blend_offset <= product[14:8];
    blend_tag <= lookup_tag;
  end

  // round to Q.8 and add the integer part
  wire [12:0] fraction = blend_low + {6'd0, blend_offset} + 13'd8;
  wire [8:0]  rounded = fraction[12:4];
  wire [4:0]  integer_part = blend_exponent + rounded[8];

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= blend_valid;
    end
  end

  always @(posedge clk) begin
    out_value <= {integer_part, rounded[7:0]};
    out_tag <= blend_tag;
  end

endmodule
