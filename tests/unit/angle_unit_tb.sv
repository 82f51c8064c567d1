// Angle unit unit testbench

`timescale 1ns / 1ps

module angle_unit_tb;

  localparam LATENCY = 20;
  localparam DEPTH   = 65536;
  localparam END     = 8'hff;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         req0_valid = 1'b0;
  logic [34:0]  req0_a = '0;
  logic [34:0]  req0_b = '0;
  logic [35:0]  req0_cr = '0;
  logic [35:0]  req0_ci = '0;
  logic [15:0]  req0_tau2 = '0;
  logic [7:0]   req0_tag = '0;
  logic         req1_valid = 1'b0;
  logic [34:0]  req1_a = '0;
  logic [34:0]  req1_b = '0;
  logic [35:0]  req1_cr = '0;
  logic [35:0]  req1_ci = '0;
  logic [15:0]  req1_tau2 = '0;
  logic [7:0]   req1_tag = '0;

  wire          res_valid;
  wire          res_engine;
  wire  [7:0]   res_tag;
  wire  [15:0]  res_phi;
  wire  [15:0]  res_theta;
  wire          res_pass;
  wire  [16:0]  res_a_norm;
  wire  [16:0]  res_b_norm;
  wire  [4:0]   res_shift;

  logic [511:0] vectors [0:DEPTH-1];
  integer       length;
  integer       checks [0:255];
  integer       errors [0:255];
  integer       passes [0:255];
  integer       theta_low;
  integer       theta_high;
  integer       inject;
  string        violate;
  string        vector_file;
  string        names [0:255];

  always #0.4445 clk = ~clk;

  angle_unit #(
    .TAG_WIDTH(8)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .req0_valid(req0_valid),
    .req0_a    (req0_a),
    .req0_b    (req0_b),
    .req0_cr   (req0_cr),
    .req0_ci   (req0_ci),
    .req0_tau2 (req0_tau2),
    .req0_tag  (req0_tag),
    .req1_valid(req1_valid),
    .req1_a    (req1_a),
    .req1_b    (req1_b),
    .req1_cr   (req1_cr),
    .req1_ci   (req1_ci),
    .req1_tau2 (req1_tau2),
    .req1_tag  (req1_tag),
    .res_valid (res_valid),
    .res_engine(res_engine),
    .res_tag   (res_tag),
    .res_phi   (res_phi),
    .res_theta (res_theta),
    .res_pass  (res_pass),
    .res_a_norm(res_a_norm),
    .res_b_norm(res_b_norm),
    .res_shift (res_shift)
  );

  function automatic logic [511:0] line_at(input integer index);
    if (index < 0 || index >= length) begin
      return '0;
    end
    return vectors[index];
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

  // Engine 0's result comes 20 cycles after its request, engine 1's 21.
  task automatic check(input integer cycle);
    logic [511:0] engine0_line;
    logic [511:0] engine1_line;
    logic         engine0_valid;
    logic         engine1_valid;
    logic [71:0]  expected;
    logic [7:0]   tag;
    int           test;
    int           theta;

    engine0_line = line_at(cycle - LATENCY);
    engine1_line = line_at(cycle - LATENCY - 1);
    engine0_valid = engine0_line[503];
    engine1_valid = engine1_line[336];

    if (res_valid !== (engine0_valid | engine1_valid)) begin
      test = engine0_valid ? engine0_line[511:504] : engine1_valid ? engine1_line[511:504] : 21;
      record(test, 1'b0, $sformatf("cycle %0d res_valid %b", cycle, res_valid));
      return;
    end
    if (!res_valid) begin
      return;
    end
    if (engine0_valid) begin
      test = engine0_line[511:504];
      expected = engine0_line[169:98];
      tag = engine0_line[344:337];
    end else begin
      test = engine1_line[511:504];
      expected = engine1_line[97:26];
      tag = engine1_line[177:170];
    end
    if (inject == test) begin
      expected[71] = ~expected[71];
    end
    record(test, res_engine === engine1_valid && res_tag === tag,
           $sformatf("cycle %0d engine %b tag %h", cycle, res_engine, res_tag));
    record(test, {res_phi, res_theta, res_pass, res_a_norm, res_b_norm, res_shift} === expected,
           $sformatf("cycle %0d phi %0d theta %0d pass %b a_n %0d b_n %0d s %0d, expected %0d %0d %b %0d %0d %0d",
                     cycle, $signed(res_phi), $signed(res_theta), res_pass, res_a_norm, res_b_norm, res_shift,
                     $signed(expected[71:56]), $signed(expected[55:40]), expected[39], expected[38:22],
                     expected[21:5], expected[4:0]));
    passes[test] = passes[test] + res_pass;
    theta = $signed(res_theta);
    if (theta < theta_low) begin
      theta_low = theta;
    end
    if (theta > theta_high) begin
      theta_high = theta;
    end
  endtask

  task automatic drive(input integer cycle);
    logic [511:0] line;

    line = line_at(cycle);
    req0_valid <= line[503];
    req0_a <= line[502:468];
    req0_b <= line[467:433];
    req0_cr <= line[432:397];
    req0_ci <= line[396:361];
    req0_tau2 <= line[360:345];
    req0_tag <= line[344:337];
    req1_valid <= line[336];
    req1_a <= line[335:301];
    req1_b <= line[300:266];
    req1_cr <= line[265:230];
    req1_ci <= line[229:194];
    req1_tau2 <= line[193:178];
    req1_tag <= line[177:170];

    // break a rule that an assertion guards, when asked to
    if (violate == "collision" && (cycle == 1 || cycle == 2)) begin
      req0_valid <= 1'b1;
      req1_valid <= cycle == 1;
    end
    if ((violate == "range" || violate == "magnitude") && cycle == 1) begin
      req0_valid <= 1'b1;
      req0_a <= 35'd65535;
      req0_b <= 35'd65535;
      req0_cr <= violate == "range" ? 36'd65535 : 36'd1 << 30;
      req0_ci <= violate == "range" ? 36'd65535 : 36'd0;
      req0_tau2 <= 16'd1;
    end
  endtask

  initial begin
    integer cycle;
    integer failed;

    for (int n = 0; n < 256; n++) begin
      checks[n] = 0;
      errors[n] = 0;
      passes[n] = 0;
      names[n] = "";
    end
    names[21] = "angle_random";
    names[22] = "angle_single_engine";
    names[23] = "angle_zero";
    names[24] = "angle_full_scale";
    names[25] = "angle_phi_wrap";
    names[26] = "angle_threshold";
    names[27] = "angle_unit_vector";
    names[28] = "angle_extreme_theta";
    theta_low = 32767;
    theta_high = -32768;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("BENCH FAIL: +vectors= is required");
      $finish;
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    if (!$value$plusargs("violate=%s", violate)) begin
      violate = "";
    end
    $readmemh(vector_file, vectors);
    length = 0;
    while (length < DEPTH && vectors[length][511:504] !== END) begin
      length++;
    end
    $display("angle_unit_tb: %0d lines, inject %0d", length, inject);

    // hold reset, then stream the requests
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (cycle = 0; cycle < length + LATENCY + 2; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
      if (cycle % 2000 == 0) begin
        $display("  cycle %0d", cycle);
      end
    end

    failed = 0;
    for (int n = 1; n < 256; n++) begin
      if (names[n] != "") begin
        $display("%s: %0d checks, %0d errors, %0d passed the test", names[n], checks[n], errors[n], passes[n]);
        if (errors[n] != 0 || checks[n] == 0) begin
          failed++;
        end
      end
    end
    $display("theta seen from %0d to %0d", theta_low, theta_high);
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
