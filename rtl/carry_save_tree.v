// Carry-save reduction tree

module carry_save_tree #(
  parameter ROWS  = 4,
  parameter WIDTH = 36
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  localparam GROUPS    = ROWS / 3;
  localparam REMAINDER = ROWS - 3 * GROUPS;
  localparam NEXT_ROWS = 2 * GROUPS + REMAINDER;

  genvar group;

  generate
    if (ROWS == 2) begin : last_level
      assign sum = rows[WIDTH-1:0];
      assign carry = rows[2*WIDTH-1:WIDTH];
    end else begin : level
      wire [NEXT_ROWS*WIDTH-1:0] next_rows;

      // compress each full group of three rows
      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        carry_save_adder #(
          .WIDTH(WIDTH)
        ) u_adder (
          .a    (rows[(3*group)*WIDTH +: WIDTH]),
          .b    (rows[(3*group+1)*WIDTH +: WIDTH]),
          .c    (rows[(3*group+2)*WIDTH +: WIDTH]),
          .sum  (next_rows[(2*group)*WIDTH +: WIDTH]),
          .carry(next_rows[(2*group+1)*WIDTH +: WIDTH])
        );
      end

      // pass the leftover rows down
      if (REMAINDER > 0) begin : pass
        assign next_rows[NEXT_ROWS*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
      end

      carry_save_tree #(
        .ROWS (NEXT_ROWS),
        .WIDTH(WIDTH)
      ) u_next (
        .rows (next_rows),
        .sum  (sum),
        .carry(carry)
      );
    end
  endgenerate

endmodule
