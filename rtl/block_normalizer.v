// Block normalizer of one port word

module block_normalizer (
  input  wire [3:0]  exponent,
  input  wire [87:0] sums,
  output wire [39:0] mantissas
);

  genvar k;

  // shift, round half up and saturate each value
  // The value is doubled before the shift, so that adding one and halving
  // gives the half-LSB rounding for every exponent, zero included. The
  // exponent bounds the shifted value to eleven bits.
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_value
      wire signed [22:0] doubled = {sums[22*k +: 22], 1'b0};
      wire signed [22:0] shifted = doubled >>> exponent;
      wire        [11:0] rounded = {shifted[10], shifted[10:0]} + 12'd1;
      wire        [10:0] halved  = rounded[11:1];
      wire               clipped = halved[10] ^ halved[9];

      assign mantissas[10*k +: 10] = clipped ? {halved[10], {9{~halved[10]}}} : halved[9:0];
    end
  endgenerate

endmodule
