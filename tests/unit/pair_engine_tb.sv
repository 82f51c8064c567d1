// Pair engine unit testbench

`timescale 1ns / 1ps

module pair_engine_tb #(
  parameter LANES = 2
);

  localparam ROTATE_LATENCY = 18;
  localparam REDUCE_LATENCY = 7;
  localparam DEPTH          = 65536;
  localparam END            = 8'hff;
  localparam UNIT_VECTOR    = 7;
  localparam ORTHOGONALITY  = 9;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         rot_valid = 1'b0;
  logic         rot_bypass = 1'b0;
  logic         rot_lane = 1'b0;
  logic [15:0]  rot_phi = '0;
  logic [15:0]  rot_theta = '0;
  logic [63:0]  rot_x = '0;
  logic [63:0]  rot_y = '0;
  logic [7:0]   rot_tag = '0;
  wire          out_valid;
  wire  [63:0]  out_x;
  wire  [63:0]  out_y;
  wire  [7:0]   out_tag;
  wire          out_bypass;
  wire          out_lane;

  logic         red_valid = 1'b0;
  logic         red_first = 1'b0;
  logic         red_last = 1'b0;
  logic         red_lane = 1'b0;
  logic [63:0]  red_x = '0;
  logic [63:0]  red_y = '0;
  logic [7:0]   red_tag = '0;
  wire          res_valid;
  wire  [34:0]  res_a;
  wire  [34:0]  res_b;
  wire  [35:0]  res_cr;
  wire  [35:0]  res_ci;
  wire  [7:0]   res_tag;

  logic [319:0] rotate_vectors [0:DEPTH-1];
  logic [319:0] reduce_vectors [0:DEPTH-1];
  integer       rotate_length;
  integer       reduce_length;
  integer       checks [0:255];
  integer       errors [0:255];
  integer       inject;
  string        violate;
  string        rotate_file;
  string        reduce_file;
  string        names [0:255];

  always #0.4445 clk = ~clk;

  pair_engine #(
    .LANES    (LANES),
    .TAG_WIDTH(8)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .rot_valid (rot_valid),
    .rot_bypass(rot_bypass),
    .rot_lane  (rot_lane),
    .rot_phi   (rot_phi),
    .rot_theta (rot_theta),
    .rot_x     (rot_x),
    .rot_y     (rot_y),
    .rot_tag   (rot_tag),
    .out_valid (out_valid),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_tag   (out_tag),
    .out_bypass(out_bypass),
    .out_lane  (out_lane),
    .red_valid (red_valid),
    .red_first (red_first),
    .red_last  (red_last),
    .red_lane  (red_lane),
    .red_x     (red_x),
    .red_y     (red_y),
    .red_tag   (red_tag),
    .res_valid (res_valid),
    .res_a     (res_a),
    .res_b     (res_b),
    .res_cr    (res_cr),
    .res_ci    (res_ci),
    .res_tag   (res_tag)
  );

  // vector fields
  function automatic [7:0] test_of(input logic [319:0] line);
    return line[319:312];
  endfunction

  function automatic int signed element(input logic [63:0] word, input int index);
    return $signed(word[16*index +: 16]);
  endfunction

  task automatic record(input int test, input bit good, input string what);
    checks[test] = checks[test] + 1;
    if (!good) begin
      errors[test] = errors[test] + 1;
      if (errors[test] <= 5) begin
        $display("  mismatch in %s: %s", names[test], what);
      end
    end
  endtask

  // Check the rotator output against the line driven 18 cycles earlier.
  task automatic check_rotator(input integer line_index);
    logic [319:0] line;
    logic         expect_valid;
    logic [63:0]  expect_x;
    logic [63:0]  expect_y;
    int           test;

    if (line_index < 0 || line_index >= rotate_length) begin
      line = '0;
    end else begin
      line = rotate_vectors[line_index];
    end
    test = test_of(line);
    expect_valid = line[311];
    expect_x = line[140:77];
    expect_y = line[76:13];

    if (out_valid !== expect_valid) begin
      record(test == 0 ? 1 : test, 1'b0, $sformatf("line %0d out_valid %b, expected %b", line_index, out_valid, expect_valid));
      return;
    end
    if (!expect_valid) begin
      return;
    end
    if (inject == test) begin
      expect_x[0] = ~expect_x[0];
    end
    record(test, out_x === expect_x && out_y === expect_y,
           $sformatf("line %0d x %h y %h, expected x %h y %h", line_index, out_x, out_y, expect_x, expect_y));
    record(test, out_tag === line[148:141] && out_bypass === line[310] && out_lane === line[309],
           $sformatf("line %0d tag %h bypass %b lane %b", line_index, out_tag, out_bypass, out_lane));
    if (test == UNIT_VECTOR) begin
      check_orthogonality(line, line_index);
    end
  endtask

  // Rotating x = y = A e1 must leave x'^H y' near zero and the energy 2 A^2.
  task automatic check_orthogonality(input logic [319:0] line, input integer line_index);
    real amplitude;
    real cross_real;
    real cross_imaginary;
    real energy;
    real expected_energy;
    real cross_lsb;
    real energy_lsb;
    int  base;

    base = LANES == 2 ? 0 : 2 * line[309];
    amplitude = element(line[276:213], 0);
    cross_real = element(out_x, base) * element(out_y, base) + element(out_x, base + 1) * element(out_y, base + 1);
    cross_imaginary = element(out_x, base) * element(out_y, base + 1) - element(out_x, base + 1) * element(out_y, base);
    energy = element(out_x, base) ** 2 + element(out_x, base + 1) ** 2 + element(out_y, base) ** 2 + element(out_y, base + 1) ** 2;
    expected_energy = 2.0 * amplitude * amplitude;
    if (inject == ORTHOGONALITY) begin
      expected_energy = expected_energy + 40.0 * amplitude;
    end
    // errors in LSB of the rotated column, whose length is sqrt(2) A
    cross_lsb = $sqrt(cross_real ** 2 + cross_imaginary ** 2) / (1.41421356 * amplitude);
    energy_lsb = (energy - expected_energy) / (2.0 * 1.41421356 * amplitude);
    if (energy_lsb < 0.0) begin
      energy_lsb = -energy_lsb;
    end
    $display("  unit vector A = %0d: x'^H y' %0.2f LSB, energy error %0.2f LSB", $rtoi(amplitude), cross_lsb, energy_lsb);
    record(ORTHOGONALITY, cross_lsb <= 4.0 && energy_lsb <= 4.0,
           $sformatf("line %0d A %0d: cross %0.2f LSB, energy %0.2f LSB", line_index, $rtoi(amplitude), cross_lsb, energy_lsb));
  endtask

  // Check the reduction result against the last beat seven cycles earlier.
  task automatic check_reduction(input integer line_index);
    logic [319:0] line;
    logic         expect_valid;
    logic [34:0]  expect_a;
    int           test;

    if (line_index < 0 || line_index >= reduce_length) begin
      line = '0;
    end else begin
      line = reduce_vectors[line_index];
    end
    test = test_of(line);
    expect_valid = line[311] & line[309];
    expect_a = line[171:137];

    if (res_valid !== expect_valid) begin
      record(test == 0 ? 11 : test, 1'b0, $sformatf("line %0d res_valid %b, expected %b", line_index, res_valid, expect_valid));
      return;
    end
    if (!expect_valid) begin
      return;
    end
    if (inject == test) begin
      expect_a[0] = ~expect_a[0];
    end
    record(test, res_a === expect_a && res_b === line[136:102] && res_cr === line[101:66] && res_ci === line[65:30],
           $sformatf("line %0d a %0d b %0d cr %0d ci %0d, expected %0d %0d %0d %0d", line_index, res_a, res_b,
                     $signed(res_cr), $signed(res_ci), expect_a, line[136:102], $signed(line[101:66]), $signed(line[65:30])));
    record(test, res_tag === line[179:172], $sformatf("line %0d tag %h", line_index, res_tag));
  endtask

  task automatic drive(input integer cycle);
    logic [319:0] line;

    line = cycle < rotate_length ? rotate_vectors[cycle] : '0;
    rot_valid <= line[311];
    rot_bypass <= line[310];
    rot_lane <= line[309];
    rot_phi <= line[308:293];
    rot_theta <= line[292:277];
    rot_x <= line[276:213];
    rot_y <= line[212:149];
    rot_tag <= line[148:141];

    line = cycle < reduce_length ? reduce_vectors[cycle] : '0;
    red_valid <= line[311];
    red_first <= line[310];
    red_last <= line[309];
    red_lane <= line[308];
    red_x <= line[307:244];
    red_y <= line[243:180];
    red_tag <= line[179:172];

    // break a rule that an assertion guards, when asked to
    if (violate == "theta" && cycle == 10) begin
      rot_valid <= 1'b1;
      rot_bypass <= 1'b0;
      rot_theta <= 16'hb1e0;
    end
    if (violate == "spacing" && (cycle == 10 || cycle == 12)) begin
      red_valid <= 1'b1;
      red_last <= 1'b1;
    end
  endtask

  initial begin
    integer cycle;
    integer total;
    integer failed;

    for (int n = 0; n < 256; n++) begin
      checks[n] = 0;
      errors[n] = 0;
      names[n] = "";
    end
    names[1] = "rotate_random";
    names[2] = "rotate_phi_edges";
    names[3] = "rotate_theta_edges";
    names[4] = "rotate_zero";
    names[5] = "rotate_full_scale";
    names[6] = "rotate_bypass";
    names[7] = "rotate_unit_vector";
    names[9] = "unit_vector_orthogonality";
    names[11] = "reduce_random";
    names[12] = "reduce_full_scale";
    names[13] = "reduce_zero";
    names[14] = "reduce_back_to_back";

    if (!$value$plusargs("rotate=%s", rotate_file) || !$value$plusargs("reduce=%s", reduce_file)) begin
      $display("BENCH FAIL: +rotate= and +reduce= are required");
      $finish;
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    if (!$value$plusargs("violate=%s", violate)) begin
      violate = "";
    end
    $readmemh(rotate_file, rotate_vectors);
    $readmemh(reduce_file, reduce_vectors);
    rotate_length = 0;
    while (rotate_length < DEPTH && test_of(rotate_vectors[rotate_length]) !== END) begin
      rotate_length++;
    end
    reduce_length = 0;
    while (reduce_length < DEPTH && test_of(reduce_vectors[reduce_length]) !== END) begin
      reduce_length++;
    end
    $display("pair_engine_tb: LANES = %0d, %0d rotator lines, %0d reduction lines, inject %0d",
             LANES, rotate_length, reduce_length, inject);

    // hold reset, then stream both interfaces
    repeat (4) @(negedge clk);
    rst = 1'b0;
    total = rotate_length > reduce_length ? rotate_length : reduce_length;
    for (cycle = 0; cycle < total + ROTATE_LATENCY + 2; cycle++) begin
      @(negedge clk);
      check_rotator(cycle - ROTATE_LATENCY);
      check_reduction(cycle - REDUCE_LATENCY);
      drive(cycle);
      if (cycle % 2000 == 0) begin
        $display("  cycle %0d", cycle);
      end
    end

    failed = 0;
    for (int n = 1; n < 256; n++) begin
      if (names[n] != "") begin
        $display("%s: %0d checks, %0d errors", names[n], checks[n], errors[n]);
        if (errors[n] != 0 || checks[n] == 0) begin
          failed++;
        end
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d tests failed", failed);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
