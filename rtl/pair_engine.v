// Pair engine

module pair_engine #(
  parameter LANES     = 2,
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire                 rot_valid,
  input  wire                 rot_bypass,
  input  wire                 rot_lane,
  input  wire [15:0]          rot_phi,
  input  wire [15:0]          rot_theta,
  input  wire [63:0]          rot_x,
  input  wire [63:0]          rot_y,
  input  wire [TAG_WIDTH-1:0] rot_tag,
  output reg                  out_valid,
  output reg  [63:0]          out_x,
  output reg  [63:0]          out_y,
  output reg  [TAG_WIDTH-1:0] out_tag,
  output reg                  out_bypass,
  output reg                  out_lane,

  input  wire                 red_valid,
  input  wire                 red_first,
  input  wire                 red_last,
  input  wire                 red_lane,
  input  wire [63:0]          red_x,
  input  wire [63:0]          red_y,
  input  wire [TAG_WIDTH-1:0] red_tag,
  output wire                 res_valid,
  output wire [34:0]          res_a,
  output wire [34:0]          res_b,
  output wire [35:0]          res_cr,
  output wire [35:0]          res_ci,
  output wire [TAG_WIDTH-1:0] res_tag
);

  reg  [17:1]          valid_delay;
  reg  [17:1]          bypass_delay;
  reg  [17:1]          lane_delay;
  reg  [TAG_WIDTH-1:0] tag_delay [1:17];

  wire [16:0]          stage_valid;
  wire [16:0]          stage_active;
  wire                 phase_fold;
  wire [1:0]           phase_positive_start;
  wire [15:2]          phase_positive_next;
  wire                 real_fold_start;
  wire                 real_fold_multiply;
  wire                 real_fold_next;
  wire [15:0]          real_positive_next;
  wire [32*LANES-1:0]  x_elements;
  wire [32*LANES-1:0]  y_elements;
  wire [32*LANES-1:0]  x_rotated;
  wire [32*LANES-1:0]  y_rotated;

  genvar element;
  integer index;

  // carry valid, bypass, lane and tag along the 18 stages
  always @(posedge clk) begin
    if (rst) begin
      valid_delay <= 17'd0;
    end else begin
      valid_delay <= {valid_delay[16:1], rot_valid};
    end
  end

  always @(posedge clk) begin
    if (rot_valid) begin
      bypass_delay[1] <= rot_bypass;
      lane_delay[1] <= rot_lane;
      tag_delay[1] <= rot_tag;
    end
    for (index = 2; index <= 17; index = index + 1) begin
      if (valid_delay[index-1]) begin
        bypass_delay[index] <= bypass_delay[index-1];
        lane_delay[index] <= lane_delay[index-1];
        tag_delay[index] <= tag_delay[index-1];
      end
    end
  end

  assign stage_valid = {valid_delay[16:1], rot_valid};
  assign stage_active = ~{bypass_delay[16:1], rot_bypass};

  // angle paths shared by the elements of a word
  rotator_angles u_angles (
    .clk                 (clk),
    .stage_valid         (stage_valid[13:0]),
    .active              (!rot_bypass),
    .phi                 (rot_phi),
    .theta               (rot_theta),
    .phase_fold          (phase_fold),
    .phase_positive_start(phase_positive_start),
    .phase_positive_next (phase_positive_next),
    .real_fold_start     (real_fold_start),
    .real_fold_multiply  (real_fold_multiply),
    .real_fold_next      (real_fold_next),
    .real_positive_next  (real_positive_next)
  );

  // pick the elements to rotate
  generate
    if (LANES == 2) begin : both_lanes
      assign x_elements = rot_x;
      assign y_elements = rot_y;
    end else begin : one_lane
      assign x_elements = rot_lane ? rot_x[63:32] : rot_x[31:0];
      assign y_elements = rot_lane ? rot_y[63:32] : rot_y[31:0];
    end
  endgenerate

  generate
    for (element = 0; element < LANES; element = element + 1) begin : lane
      rotator_element u_element (
        .clk                 (clk),
        .stage_valid         (stage_valid),
        .stage_active        (stage_active),
        .phase_fold          (phase_fold),
        .phase_positive_start(phase_positive_start),
        .phase_positive_next (phase_positive_next),
        .real_fold_start     (real_fold_start),
        .real_fold_multiply  (real_fold_multiply),
        .real_fold_next      (real_fold_next),
        .real_positive_next  (real_positive_next),
        .x                   (x_elements[32*element +: 32]),
        .y                   (y_elements[32*element +: 32]),
        .x_rotated           (x_rotated[32*element +: 32]),
        .y_rotated           (y_rotated[32*element +: 32])
      );
    end
  endgenerate

  // rotator output register, the single-lane result in its own lane
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_delay[17];
    end
  end

  generate
    if (LANES == 2) begin : both_outputs
      always @(posedge clk) begin
        if (valid_delay[17]) begin
          out_x <= x_rotated;
          out_y <= y_rotated;
        end
      end
    end else begin : one_output
      always @(posedge clk) begin
        if (valid_delay[17]) begin
          out_x <= lane_delay[17] ? {x_rotated, 32'd0} : {32'd0, x_rotated};
          out_y <= lane_delay[17] ? {y_rotated, 32'd0} : {32'd0, y_rotated};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (valid_delay[17]) begin
      out_tag <= tag_delay[17];
      out_bypass <= bypass_delay[17];
      out_lane <= lane_delay[17];
    end
  end

  // The angle unit keeps theta within [-899, 17283], so the real CORDIC
  // implements the fold for theta above 16384 only.
  always @(posedge clk) begin
    if (!rst && rot_valid && !rot_bypass) begin
      assert ($signed(rot_theta) >= -16384)
      else $error("pair_engine: theta below -16384 needs a fold the rotator does not have");
    end
  end

  reduction #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_reduction (
    .clk      (clk),
    .rst      (rst),
    .red_valid(red_valid),
    .red_first(red_first),
    .red_last (red_last),
    .red_lane (red_lane),
    .red_x    (red_x),
    .red_y    (red_y),
    .red_tag  (red_tag),
    .res_valid(res_valid),
    .res_a    (res_a),
    .res_b    (res_b),
    .res_cr   (res_cr),
    .res_ci   (res_ci),
    .res_tag  (res_tag)
  );

endmodule
