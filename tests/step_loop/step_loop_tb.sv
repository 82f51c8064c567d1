// Step-loop and throughput measurement

`timescale 1ns / 1ps

module step_loop_tb;

  localparam GROUPS = 600;
  localparam RES_PER_PORT = 4;
  localparam MEASURE_FROM = 100;
  localparam MEASURE_TO = 560;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  // cfg_clk rises on every other clk rising edge
  always #0.5 clk = ~clk;
  always #1.0 cfg_clk = ~cfg_clk;

  reg          ce_tvalid = 1'b0;
  wire         ce_tready;
  reg  [255:0] ce_tdata = 256'd0;
  reg  [27:0]  ce_tuser = 28'd0;
  reg          ce_tlast = 1'b0;
  wire         rpt_tvalid;
  wire [63:0]  rpt_tdata;
  wire         rpt_tlast;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire [15:0]  scan_out;

  quoll_svd dut (
    .clk(clk), .cfg_clk(cfg_clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n),
    .ce_tvalid(ce_tvalid), .ce_tready(ce_tready), .ce_tdata(ce_tdata), .ce_tuser(ce_tuser), .ce_tlast(ce_tlast),
    .rpt_tvalid(rpt_tvalid), .rpt_tready(1'b1), .rpt_tdata(rpt_tdata), .rpt_tlast(rpt_tlast),
    .axil_awvalid(1'b0), .axil_awready(axil_awready), .axil_awaddr(12'd0),
    .axil_wvalid(1'b0), .axil_wready(axil_wready), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid), .axil_bready(1'b1), .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0), .axil_arready(axil_arready), .axil_araddr(12'd0),
    .axil_rvalid(axil_rvalid), .axil_rready(1'b1), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_in(16'd0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
  );

  integer cycle = 0;
  integer loop_start [0:9];
  integer loop_min = 1000000;
  integer loop_max = 0;
  integer loops = 0;
  integer done_count = 0;
  integer passes = 0;
  integer drains = 0;
  integer window [0:1][0:2];
  integer g;
  integer b;
  integer s;

  always @(posedge clk) cycle <= cycle + 1;

  // The loop starts at the clock edge that samples the first read address of
  // a pass and ends at the edge that writes engine 0's angles into the table.
  always @(posedge clk) begin
    if (dut.u_scheduler.rd_en && !dut.u_scheduler.read_drain && dut.u_scheduler.read_word == 3'd0 && !dut.u_scheduler.read_lane)
      loop_start[dut.u_scheduler.read_context] <= cycle;
    if (dut.u_scheduler.result_valid && !dut.u_scheduler.result_engine) begin
      integer length;
      length = cycle - loop_start[dut.u_scheduler.result_context];
      if (length < loop_min) loop_min = length;
      if (length > loop_max) loop_max = length;
      loops = loops + 1;
    end
    if (dut.u_scheduler.issue && !dut.u_scheduler.issue_drain) passes <= passes + 1;
    if (dut.u_scheduler.issue && dut.u_scheduler.issue_drain) drains <= drains + 1;
  end

  // matrices done, with the read work at both ends of the window
  always @(posedge clk) begin
    if (dut.ev_matrix_done) begin
      if (done_count == MEASURE_FROM || done_count == MEASURE_TO) begin
        window[done_count == MEASURE_TO][0] = cycle;
        window[done_count == MEASURE_TO][1] = passes;
        window[done_count == MEASURE_TO][2] = drains;
      end
      done_count <= done_count + 1;
    end
  end

  // one beat of random samples
  task send_beat(input integer user, input integer port, input bit start, input bit last);
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1) ce_tdata[32*k +: 32] = $urandom;
      ce_tuser = {start, 1'b1, 1'b1, 16'd100, port[1:0], user[6:0]};
      ce_tlast = last;
      ce_tvalid = 1'b1;
      @(negedge clk);
      while (!ce_tready) @(negedge clk);
      @(posedge clk);
      #0.1;
    end
  endtask

  initial begin
    $display("step loop: %0d groups of %0d REs per port, threshold 0, cap 6", GROUPS, RES_PER_PORT);
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;

    for (g = 0; g < GROUPS; g = g + 1) begin
      for (b = 0; b < RES_PER_PORT; b = b + 1) begin
        for (s = 0; s < 4; s = s + 1) begin
          send_beat(g % 128, s, (b == 0) && (s == 0), (b == RES_PER_PORT - 1) && (s == 3));
        end
      end
      ce_tvalid = 1'b0;
      if (g % 100 == 99) $display("  sent %0d groups, %0d matrices done, cycle %0d", g + 1, done_count, cycle);
    end

    while (done_count < GROUPS && cycle < 200000) @(posedge clk);
    if (done_count < MEASURE_TO + 1) begin
      $display("step loop: only %0d matrices finished", done_count);
      $display("STEP LOOP FAIL");
      $finish;
    end

    $display("step loop: %0d passes measured, %0d to %0d cycles", loops, loop_min, loop_max);
    $display("step loop: %0.2f passes and %0.2f drains issued per matrix done over matrices %0d to %0d",
             1.0 * (window[1][1] - window[0][1]) / (MEASURE_TO - MEASURE_FROM),
             1.0 * (window[1][2] - window[0][2]) / (MEASURE_TO - MEASURE_FROM), MEASURE_FROM, MEASURE_TO);
    // Matrices in flight differ between the ends of the window, so the
    // cycles are also given per 19 passes, the work of one matrix at the cap.
    $display("cycles per matrix %0.1f at threshold 0, %0.1f per 19 passes issued",
             1.0 * (window[1][0] - window[0][0]) / (MEASURE_TO - MEASURE_FROM),
             19.0 * (window[1][0] - window[0][0]) / (window[1][1] - window[0][1]));
    $display("step loop %0d cycles", loop_max);
    $finish;
  end

  initial begin
    #300000;
    $display("STEP LOOP FAIL: watchdog");
    $finish;
  end

endmodule
