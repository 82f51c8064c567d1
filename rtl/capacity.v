// Capacity per rank

module capacity (
  input  wire        clk,
  input  wire        rst,
  input  wire        head_valid,
  input  wire        head_complete,
  input  wire [5:0]  head_count,
  input  wire [15:0] head_noise,
  input  wire [3:0]  head_exponent,
  input  wire [16:0] head_norm0,
  input  wire [16:0] head_norm1,
  input  wire [16:0] head_norm2,
  input  wire [16:0] head_norm3,
  input  wire [4:0]  head_shift01,
  input  wire [4:0]  head_shift23,
  input  wire [5:0]  head_order,
  input  wire        retire,
  output reg         capacity_valid,
  output reg  [9:0]  contribution1,
  output reg  [9:0]  contribution2,
  output reg  [9:0]  contribution3,
  output reg  [9:0]  contribution4
);

  localparam IDLE   = 3'd0;
  localparam SCALE  = 3'd1;
  localparam WAIT   = 3'd2;
  localparam LOAD   = 3'd3;
  localparam CHECK  = 3'd4;
  localparam DIVIDE = 3'd5;
  localparam FEED   = 3'd6;
  localparam FINISH = 3'd7;

  // floor((2^30 - 1 + 1) / 3), the rank-3 layer SNR of a saturated column
  localparam [29:0] THIRD_OF_FULL = 30'd357913941;

  reg [2:0]  state;
  reg [4:0]  count;

  reg [5:0]  scale_bits;
  reg [21:0] scale_operand;
  reg [27:0] divisor;

  reg        load_valid;
  reg [1:0]  load_column;
  reg [16:0] load_norm;
  reg [6:0]  load_shift;

  reg        place_valid;
  reg [1:0]  place_column;
  reg [58:0] place_value;
  reg        place_overflow;
  reg [2:0]  place_fine;

  reg        select_valid;
  reg [29:0] select_value;
  reg        select_carry;
  reg [3:0]  select_tag;

  reg        sum_valid;
  reg [30:0] sum_value;
  reg [3:0]  sum_tag;

  reg [14:0] total;
  reg        total_valid;
  reg        total_last;
  reg [1:0]  total_rank;

  // sorted columns, the fourth being the one left over
  wire [1:0] order0 = head_order[1:0];
  wire [1:0] order1 = head_order[3:2];
  wire [1:0] order2 = head_order[5:4];
  wire [1:0] order3 = order0 ^ order1 ^ order2;

  // sequence one entry
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          count <= 5'd0;
          if (head_valid) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          count <= count + 5'd1;
          if (count == 5'd11) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          count <= 5'd0;
          if (head_complete) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          count <= count + 5'd1;
          if (count == 5'd5) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          count <= 5'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (count == 5'd30) begin
            count <= 5'd0;
            state <= FEED;
          end else begin
            count <= count + 5'd1;
          end
        end
        FEED: begin
          count <= count + 5'd1;
          if (count == 5'd9) begin
            state <= FINISH;
          end
        end
        // FINISH
        default: begin
          if (retire) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Scale the noise by the squared RE count, n * (n * noise), as two
  // six-step shift-and-add passes on one adder.
  wire [21:0] noise_floor = (head_noise == 16'd0) ? 22'd1 : {6'd0, head_noise};
  wire [27:0] scale_next = {divisor[26:0], 1'b0} + (scale_bits[5] ? {6'd0, scale_operand} : 28'd0);

  always @(posedge clk) begin
    if (state == IDLE) begin
      scale_bits <= head_count;
      scale_operand <= noise_floor;
      divisor <= 28'd0;
    end else if (state == SCALE) begin
      if (count == 5'd5) begin
        scale_bits <= head_count;
        scale_operand <= scale_next[21:0];
        divisor <= 28'd0;
      end else begin
        scale_bits <= {scale_bits[4:0], 1'b0};
        divisor <= scale_next;
      end
    end
  end

  // pick one column per cycle for the shifter
  wire [1:0] column = count[1:0];
  wire       issue = (state == LOAD) && (count < 5'd4);
  wire [4:0] column_shift = column[1] ? head_shift23 : head_shift01;

  always @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= issue;
    end
  end

  always @(posedge clk) begin
    load_column <= column;
    load_shift <= {2'b00, column_shift} + {2'b00, head_exponent, 1'b0} + 7'd3;
    case (column)
      2'd0: load_norm <= head_norm0;
      2'd1: load_norm <= head_norm1;
      2'd2: load_norm <= head_norm2;
      default: load_norm <= head_norm3;
    endcase
  end

  // Place a_n * 2^(s + 2E + 3) = 2N in two steps, by a multiple of 8 and
  // then by the rest. Bits 58 to 31 start the remainder, bits 30 to 0 are
  // shifted in, and anything above bit 58 saturates.
  wire [80:0] coarse = {64'd0, load_norm} << {load_shift[6:3], 3'b000};

  always @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= load_valid;
    end
  end

  always @(posedge clk) begin
    place_column <= load_column;
    place_value <= coarse[58:0];
    place_overflow <= |coarse[80:59];
    place_fine <= load_shift[2:0];
  end

  wire [65:0] numerator = {7'd0, place_value} << place_fine;
  wire        numerator_overflow = place_overflow || (|numerator[65:59]);

  // four dividers, one per column
  wire        check = (state == CHECK);
  wire        step = (state == DIVIDE);
  wire [30:0] quotient0;
  wire [30:0] quotient1;
  wire [30:0] quotient2;
  wire [30:0] quotient3;
  wire        saturated0;
  wire        saturated1;
  wire        saturated2;
  wire        saturated3;

  snr_divider u_divider0 (
    .clk          (clk),
    .load         (place_valid && (place_column == 2'd0)),
    .load_high    (numerator[58:31]),
    .load_low     (numerator[30:0]),
    .load_overflow(numerator_overflow),
    .check        (check),
    .step         (step),
    .divisor      (divisor),
    .quotient     (quotient0),
    .saturated    (saturated0)
  );

  snr_divider u_divider1 (
    .clk          (clk),
    .load         (place_valid && (place_column == 2'd1)),
    .load_high    (numerator[58:31]),
    .load_low     (numerator[30:0]),
    .load_overflow(numerator_overflow),
    .check        (check),
    .step         (step),
    .divisor      (divisor),
    .quotient     (quotient1),
    .saturated    (saturated1)
  );

  snr_divider u_divider2 (
    .clk          (clk),
    .load         (place_valid && (place_column == 2'd2)),
    .load_high    (numerator[58:31]),
    .load_low     (numerator[30:0]),
    .load_overflow(numerator_overflow),
    .check        (check),
    .step         (step),
    .divisor      (divisor),
    .quotient     (quotient2),
    .saturated    (saturated2)
  );

  snr_divider u_divider3 (
    .clk          (clk),
    .load         (place_valid && (place_column == 2'd3)),
    .load_high    (numerator[58:31]),
    .load_low     (numerator[30:0]),
    .load_overflow(numerator_overflow),
    .check        (check),
    .step         (step),
    .divisor      (divisor),
    .quotient     (quotient3),
    .saturated    (saturated3)
  );

  // Divide the three leading quotients by three while they form. Each
  // takes the bit its divider produced in the cycle before, so it sees
  // bits 30 to 1 of the quotient, which is floor(2N / D) / 2.
  wire        third_clear = (state == LOAD) || (state == CHECK);
  wire        third_step = (state == DIVIDE) && (count != 5'd0);
  wire [3:0]  newest = {quotient3[0], quotient2[0], quotient1[0], quotient0[0]};
  wire [28:0] third0;
  wire [28:0] third1;
  wire [28:0] third2;
  wire [1:0]  third_remainder0;
  wire [1:0]  third_remainder1;
  wire [1:0]  third_remainder2;

  divide_by_three u_third0 (
    .clk      (clk),
    .clear    (third_clear),
    .step     (third_step),
    .bit_in   (newest[order0]),
    .quotient (third0),
    .remainder(third_remainder0)
  );

  divide_by_three u_third1 (
    .clk      (clk),
    .clear    (third_clear),
    .step     (third_step),
    .bit_in   (newest[order1]),
    .quotient (third1),
    .remainder(third_remainder1)
  );

  divide_by_three u_third2 (
    .clk      (clk),
    .clear    (third_clear),
    .step     (third_step),
    .bit_in   (newest[order2]),
    .quotient (third2),
    .remainder(third_remainder2)
  );

  // Walk the ten layer terms in rank order: rank 1 takes layer 0, rank 2
  // layers 0 and 1, and so on. The tag carries the rank, first and last.
  reg  [5:0] feed_code;
  wire [1:0] feed_rank = feed_code[5:4];
  wire [1:0] feed_layer = feed_code[3:2];
  wire       feed_first = feed_code[1];
  wire       feed_last = feed_code[0];

  always @(*) begin
    case (count[3:0])
      4'd0: feed_code = 6'b00_00_11;
      4'd1: feed_code = 6'b01_00_10;
      4'd2: feed_code = 6'b01_01_01;
      4'd3: feed_code = 6'b10_00_10;
      4'd4: feed_code = 6'b10_01_00;
      4'd5: feed_code = 6'b10_10_01;
      4'd6: feed_code = 6'b11_00_10;
      4'd7: feed_code = 6'b11_01_00;
      4'd8: feed_code = 6'b11_10_00;
      default: feed_code = 6'b11_11_01;
    endcase
  end

  reg [1:0] feed_column;

  always @(*) begin
    case (feed_layer)
      2'd0: feed_column = order0;
      2'd1: feed_column = order1;
      2'd2: feed_column = order2;
      default: feed_column = order3;
    endcase
  end

  reg [30:0] layer_quotient;
  reg        layer_saturated;

  always @(*) begin
    case (feed_column)
      2'd0: {layer_saturated, layer_quotient} = {saturated0, quotient0};
      2'd1: {layer_saturated, layer_quotient} = {saturated1, quotient1};
      2'd2: {layer_saturated, layer_quotient} = {saturated2, quotient2};
      default: {layer_saturated, layer_quotient} = {saturated3, quotient3};
    endcase
  end

  reg [28:0] layer_third;
  reg [1:0]  layer_third_remainder;

  always @(*) begin
    case (feed_layer)
      2'd0: {layer_third_remainder, layer_third} = {third_remainder0, third0};
      2'd1: {layer_third_remainder, layer_third} = {third_remainder1, third1};
      default: {layer_third_remainder, layer_third} = {third_remainder2, third2};
    endcase
  end

  // Form the operand of the layer SNR. With q = floor(2N / D), y is
  // (q + 1) >> 1 limited to 2^30 - 1, and for rank 3 x = floor((y + 1) / 3)
  // is the serial third of q >> 1 plus one when its remainder and the
  // dropped bit reach three.
  wire top = layer_saturated || (&layer_quotient);
  wire third_carry = (layer_third_remainder == 2'd2) || ((layer_third_remainder == 2'd1) && layer_quotient[0]);

  always @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= (state == FEED);
    end
  end

  always @(posedge clk) begin
    select_tag <= {feed_rank, feed_first, feed_last};
    if (feed_rank == 2'd2) begin
      select_value <= layer_saturated ? THIRD_OF_FULL : {1'b0, layer_third};
      select_carry <= !layer_saturated && third_carry;
    end else begin
      select_value <= top ? 30'h3FFF_FFFF : layer_quotient[30:1];
      select_carry <= !top && layer_quotient[0];
    end
  end

  // Add the rank's rounding term and 2^10, then divide by 1, 2 or 4:
  // u = x + 2^10 with x = y, (y + 1) >> 1, the third, or (y + 2) >> 2.
  reg [12:0] rank_offset;

  always @(*) begin
    case (select_tag[3:2])
      2'd1: rank_offset = 13'd2049;
      2'd3: rank_offset = 13'd4098;
      default: rank_offset = 13'd1024;
    endcase
  end

  // add the carry as the adder's carry-in, below a 1 in the spare low bit
  wire [31:0] offset_total = {1'b0, select_value, 1'b1} + {18'd0, rank_offset, select_carry};
  wire [30:0] offset_sum = offset_total[31:1];

  always @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= select_valid;
    end
  end

  always @(posedge clk) begin
    sum_tag <= select_tag;
    case (select_tag[3:2])
      2'd1: sum_value <= {1'b0, offset_sum[30:1]};
      2'd3: sum_value <= {2'b00, offset_sum[30:2]};
      default: sum_value <= offset_sum;
    endcase
  end

  // log2(1 + x) of each layer
  wire        term_valid;
  wire [12:0] term_value;
  wire [3:0]  term_tag;

  log2_unit u_log2 (
    .clk      (clk),
    .rst      (rst),
    .in_valid (sum_valid),
    .in_value (sum_value),
    .in_tag   (sum_tag),
    .out_valid(term_valid),
    .out_value(term_value),
    .out_tag  (term_tag)
  );

  // sum the layers of each rank
  always @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= term_valid;
    end
  end

  always @(posedge clk) begin
    total_last <= term_tag[0];
    total_rank <= term_tag[3:2];
    if (term_valid) begin
      total <= (term_tag[1] ? 15'd0 : total) + {2'b00, term_value};
    end
  end

  // round each rank's sum to Q13.3
  wire [15:0] rounded = {1'b0, total} + 16'd16;

  always @(posedge clk) begin
    if (total_valid && total_last) begin
      case (total_rank)
        2'd0: contribution1 <= rounded[14:5];
        2'd1: contribution2 <= rounded[14:5];
        2'd2: contribution3 <= rounded[14:5];
        default: contribution4 <= rounded[14:5];
      endcase
    end
  end

  // hold the result until the entry retires
  always @(posedge clk) begin
    if (rst) begin
      capacity_valid <= 1'b0;
    end else if (retire) begin
      capacity_valid <= 1'b0;
    end else if (total_valid && total_last && (total_rank == 2'd3)) begin
      capacity_valid <= 1'b1;
    end
  end

endmodule
