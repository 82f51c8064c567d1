// Rotator angle paths

module rotator_angles (
  input  wire        clk,
  input  wire [13:0] stage_valid,
  input  wire        active,
  input  wire [15:0] phi,
  input  wire [15:0] theta,
  output wire        phase_fold,
  output wire [1:0]  phase_positive_start,
  output wire [15:2] phase_positive_next,
  output wire        real_fold_start,
  output wire        real_fold_multiply,
  output wire        real_fold_next,
  output wire [15:0] real_positive_next
);

  function integer arctangent;
    input integer iteration;
    begin
      case (iteration)
        0:       arctangent = 8192;
        1:       arctangent = 4836;
        2:       arctangent = 2555;
        3:       arctangent = 1297;
        4:       arctangent = 651;
        5:       arctangent = 326;
        6:       arctangent = 163;
        7:       arctangent = 81;
        8:       arctangent = 41;
        9:       arctangent = 20;
        10:      arctangent = 10;
        11:      arctangent = 5;
        12:      arctangent = 3;
        13:      arctangent = 1;
        14:      arctangent = 1;
        default: arctangent = 0;
      endcase
    end
  endfunction

  wire        fold_up;
  wire        fold_down;
  wire        phase_positive_first;
  reg  [15:0] phase_offset;
  wire [15:0] phase_first;
  wire [15:0] phase_second;
  wire [15:0] phase_second_down;
  wire [15:0] phase_second_up;
  wire [15:0] phase_third_down_down;
  wire [15:0] phase_third_down_up;
  wire [15:0] phase_third_up_down;
  wire [15:0] phase_third_up_up;
  wire [15:0] phase_third_down;
  wire [15:0] phase_third_up;

  wire [15:0] real_start;
  wire [15:0] real_first;

  reg  [6:1][15:0] phase_angle;
  reg  [6:1][1:0]  phase_direction;
  reg  [14:1][15:0] real_angle;
  reg  [14:8][1:0]  real_direction;
  reg  [7:1]  real_fold_delay;
  reg  [7:1][1:0]  real_start_direction;

  genvar stage;
  integer index;

  // The stage registers are packed arrays and the iteration angles are
  // parameters, because the synthesis front end read the unpacked arrays
  // and the function calls on variable directions differently from
  // simulation.

  // Every stage but the first finds its two directions from registers, so
  // the angle adds run one stage ahead of the data they steer. The
  // directions leave as they are found, and each rotator stage registers
  // its own decoded copy.

  // fold -phi into [-16384, 16384]; phi = -32768 folds down
  assign fold_up = phi[15:14] == 2'b10 && phi[13:0] != 14'd0;
  assign fold_down = (phi[15:14] == 2'b01 && phi[13:0] != 14'd0) || phi == 16'h8000;
  assign phase_fold = active && (fold_up || fold_down);
  assign phase_positive_first = fold_up || (!fold_down && (phi[15] || phi == 16'd0));

  // Take -phi, the fold and iteration 0 as one add to ~phi, and step by
  // iteration 1 in both directions and by iteration 2 in all four as
  // parallel adds to ~phi; the signs then pick the results.
  always @(*) begin
    case ({fold_up, fold_down, phase_positive_first})
      3'b101:  phase_offset = 16'd1 - 16'd16384 - 16'd8192;
      3'b010:  phase_offset = 16'd1 + 16'd16384 + 16'd8192;
      3'b001:  phase_offset = 16'd1 - 16'd8192;
      default: phase_offset = 16'd1 + 16'd8192;
    endcase
  end

  assign phase_first = ~phi + phase_offset;
  assign phase_second_down = ~phi + (phase_offset - 16'd4836);
  assign phase_second_up = ~phi + (phase_offset + 16'd4836);
  assign phase_third_down_down = ~phi + (phase_offset - 16'd4836 - 16'd2555);
  assign phase_third_down_up = ~phi + (phase_offset - 16'd4836 + 16'd2555);
  assign phase_third_up_down = ~phi + (phase_offset + 16'd4836 - 16'd2555);
  assign phase_third_up_up = ~phi + (phase_offset + 16'd4836 + 16'd2555);
  assign phase_second = phase_first[15] ? phase_second_up : phase_second_down;
  assign phase_third_down = phase_first[15] ? phase_third_up_down : phase_third_down_down;
  assign phase_third_up = phase_first[15] ? phase_third_up_up : phase_third_down_up;
  assign phase_positive_start[0] = phase_positive_first;
  assign phase_positive_start[1] = !phase_first[15];
  assign phase_positive_next[3:2] = {phase_second[15] ? !phase_third_up[15] : !phase_third_down[15], !phase_second[15]};

  always @(posedge clk) begin
    if (stage_valid[0]) begin
      phase_angle[1] <= phase_second;
      phase_direction[1] <= phase_positive_next[3:2];
    end
  end

  // directions of phase stages 3 to 8
  generate
    for (stage = 2; stage <= 7; stage = stage + 1) begin : phase_stage
      wire [15:0] angle = phase_angle[stage-1];
      wire [1:0]  direction = phase_direction[stage-1];
      reg  [15:0] step;
      reg  [15:0] step_down;
      reg  [15:0] step_up;
      wire [15:0] after;
      wire [15:0] after_down;
      wire [15:0] after_up;

      // Step by both iterations, and by the next one in either direction,
      // as three parallel adds of constants.
      localparam [15:0] FIRST = arctangent(2 * stage - 2);
      localparam [15:0] SECOND = arctangent(2 * stage - 1);
      localparam [15:0] NEXT = arctangent(2 * stage);

      always @(*) begin
        step = (direction[0] ? -FIRST : FIRST) + (direction[1] ? -SECOND : SECOND);
        step_down = step - NEXT;
        step_up = step + NEXT;
      end

      assign after = angle + step;
      assign after_down = angle + step_down;
      assign after_up = angle + step_up;

      assign phase_positive_next[2*stage+1:2*stage] = {after[15] ? !after_up[15] : !after_down[15], !after[15]};

      if (stage < 7) begin : hold
        always @(posedge clk) begin
          if (stage_valid[stage-1]) begin
            phase_angle[stage] <= after;
            phase_direction[stage] <= phase_positive_next[2*stage+1:2*stage];
          end
        end
      end
    end
  endgenerate

  // Theta from the angle unit can exceed 16384 by up to 899, which needs
  // the fold down; it never falls below -16384, so there is no fold up.
  assign real_fold_start = active && theta[15:14] == 2'b01 && theta[13:0] != 14'd0;
  assign real_start = ~theta + (real_fold_start ? 16'd16385 : 16'd1);
  assign real_first = real_start[15] ? real_start + 16'd8192 : real_start - 16'd8192;

  // hold -theta, its first directions and the fold through the phase stages
  always @(posedge clk) begin
    if (stage_valid[0]) begin
      real_angle[1] <= real_start;
      real_start_direction[1] <= {!real_first[15], !real_start[15]};
      real_fold_delay[1] <= real_fold_start;
    end
    for (index = 2; index <= 8; index = index + 1) begin
      if (stage_valid[index-1]) begin
        real_angle[index] <= real_angle[index-1];
      end
    end
    for (index = 2; index <= 7; index = index + 1) begin
      if (stage_valid[index-1]) begin
        real_fold_delay[index] <= real_fold_delay[index-1];
      end
    end
    for (index = 2; index <= 7; index = index + 1) begin
      if (stage_valid[index-1]) begin
        real_start_direction[index] <= real_start_direction[index-1];
      end
    end
    if (stage_valid[7]) begin
      real_direction[8] <= real_start_direction[7];
    end
  end

  assign real_fold_multiply = real_fold_delay[5];
  assign real_fold_next = real_fold_delay[7];
  assign real_positive_next[1:0] = real_start_direction[7];

  // directions of real stages 2 to 8
  generate
    for (stage = 1; stage <= 7; stage = stage + 1) begin : real_stage
      wire [15:0] angle = real_angle[stage+7];
      wire [1:0]  direction = real_direction[stage+7];
      reg  [15:0] step;
      reg  [15:0] step_down;
      reg  [15:0] step_up;
      wire [15:0] after;
      wire [15:0] after_down;
      wire [15:0] after_up;

      localparam [15:0] FIRST = arctangent(2 * stage - 2);
      localparam [15:0] SECOND = arctangent(2 * stage - 1);
      localparam [15:0] NEXT = arctangent(2 * stage);

      always @(*) begin
        step = (direction[0] ? -FIRST : FIRST) + (direction[1] ? -SECOND : SECOND);
        step_down = step - NEXT;
        step_up = step + NEXT;
      end

      assign after = angle + step;
      assign after_down = angle + step_down;
      assign after_up = angle + step_up;

      assign real_positive_next[2*stage+1:2*stage] = {after[15] ? !after_up[15] : !after_down[15], !after[15]};

      if (stage < 7) begin : hold
        always @(posedge clk) begin
          if (stage_valid[stage+7]) begin
            real_angle[stage+8] <= after;
            real_direction[stage+8] <= real_positive_next[2*stage+1:2*stage];
          end
        end
      end
    end
  endgenerate

endmodule
