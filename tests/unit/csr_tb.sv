// CSR unit testbench

`timescale 1ps/1ps

module csr_tb;

  localparam integer WATCHDOG_CYCLES = 20000;

  // cfg_clk rises on every other clk rising edge, in the same time step
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;

  always begin
    #444;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #445;
    clk = 1'b0;
  end

  // Design under test

  reg         cfg_rst = 1'b1;
  reg         rst = 1'b1;
  reg         axil_awvalid = 1'b0;
  reg  [11:0] axil_awaddr = 12'd0;
  reg         axil_wvalid = 1'b0;
  reg  [31:0] axil_wdata = 32'd0;
  reg  [3:0]  axil_wstrb = 4'd0;
  reg         axil_bready = 1'b0;
  reg         axil_arvalid = 1'b0;
  reg  [11:0] axil_araddr = 12'd0;
  reg         axil_rready = 1'b0;
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire [1:0]  axil_bresp;
  wire        axil_arready;
  wire        axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        enable;
  wire [15:0] threshold;
  wire [2:0]  sweep_cap;
  reg  [4:0]  events = 5'd0;

  csr u_csr (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .clk             (clk),
    .rst             (rst),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .enable          (enable),
    .threshold       (threshold),
    .sweep_cap       (sweep_cap),
    .ev_group_in     (events[0]),
    .ev_group_dropped(events[1]),
    .ev_matrix_done  (events[2]),
    .ev_report_sent  (events[3]),
    .ev_closed_drop  (events[4])
  );

  localparam [11:0] ADDR_ID                = 12'h000;
  localparam [11:0] ADDR_CTRL              = 12'h004;
  localparam [11:0] ADDR_THRESHOLD         = 12'h008;
  localparam [11:0] ADDR_SWEEP_CAP         = 12'h00c;
  localparam [11:0] ADDR_COMMAND           = 12'h010;
  localparam [11:0] ADDR_STATUS            = 12'h014;
  localparam [11:0] ADDR_COUNTER0          = 12'h020;

  // Checks

  string  section = "";
  string  corrupt_section = "";
  integer corrupt_done = 0;
  integer errors = 0;
  integer checks = 0;
  integer cycle = 0;

  task automatic check(input string name, input [31:0] actual, input [31:0] expected_value);
    reg [31:0] expected;
    expected = expected_value;
    // a deliberately wrong expectation, to show that the section can fail
    if (section == corrupt_section && corrupt_done == 0) begin
      expected = expected ^ 32'd1;
      corrupt_done = 1;
    end
    checks = checks + 1;
    if (actual !== expected) begin
      errors = errors + 1;
      $display("ERROR cycle %0d [%s] %s: read %08x, expected %08x", cycle, section, name, actual,
               expected);
    end
  endtask

  task automatic check_response(input string name, input [1:0] response);
    checks = checks + 1;
    if (response !== 2'b00) begin
      errors = errors + 1;
      $display("ERROR cycle %0d [%s] %s %0d, expected OKAY", cycle, section, name, response);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL csr: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // no transfer is accepted while the cfg_clk domain is in reset
  always @(posedge cfg_clk) begin
    if (cfg_rst & (axil_awready | axil_wready | axil_arready)) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: AXI4-Lite ready high in cfg_clk reset", cycle);
    end
    if (axil_awready !== axil_wready) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: awready and wready differ", cycle);
    end
  end

  // Reference counters

  reg  [31:0] model_count [0:4];
  reg  [1:0]  model_status = 2'b00;
  reg         model_clear_cycle = 1'b0;

  // The clear acts in the clk cycle after the cfg_clk edge that accepted it,
  // and wins over any event of that cycle.
  always @(posedge clk) begin
    integer e;
    if (rst | model_clear_cycle) begin
      for (e = 0; e < 5; e = e + 1) begin
        model_count[e] <= 32'd0;
      end
      model_status <= 2'b00;
    end else begin
      for (e = 0; e < 5; e = e + 1) begin
        if (events[e]) begin
          model_count[e] <= model_count[e] + 32'd1;
        end
      end
      model_status <= model_status | {events[4], events[1]};
    end
    model_clear_cycle <= 1'b0;
  end

  // AXI4-Lite master

  integer write_accept_cycle = 0;
  integer read_accept_cycle = 0;

  task automatic cfg_step;
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic clk_step;
    @(posedge clk);
    #1;
  endtask

  task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe);
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    @(posedge cfg_clk);
    while (!(axil_awready & axil_wready)) begin
      @(posedge cfg_clk);
    end
    write_accept_cycle = cycle;
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    @(posedge cfg_clk);
    while (!axil_bvalid) begin
      @(posedge cfg_clk);
    end
    check_response("bresp", axil_bresp);
    #1;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    @(posedge cfg_clk);
    while (!axil_arready) begin
      @(posedge cfg_clk);
    end
    read_accept_cycle = cycle;
    #1;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    @(posedge cfg_clk);
    while (!axil_rvalid) begin
      @(posedge cfg_clk);
    end
    data = axil_rdata;
    check_response("rresp", axil_rresp);
    #1;
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input [11:0] address, input [31:0] expected);
    reg [31:0] data;
    axi_read(address, data);
    check($sformatf("read %03x", address), data, expected);
  endtask

  task automatic expect_counters;
    integer e;
    for (e = 0; e < 5; e = e + 1) begin
      expect_read(ADDR_COUNTER0 + 4 * e, model_count[e]);
    end
    expect_read(ADDR_STATUS, {30'd0, model_status});
  endtask

  task automatic expect_config(input [31:0] ctrl, input [31:0] threshold_value, input [31:0] cap);
    expect_read(ADDR_ID, 32'h51535644);
    expect_read(ADDR_CTRL, ctrl);
    expect_read(ADDR_THRESHOLD, threshold_value);
    expect_read(ADDR_SWEEP_CAP, cap);
    expect_read(ADDR_COMMAND, 32'd0);
    check("enable", {31'd0, enable}, ctrl);
    check("threshold", {16'd0, threshold}, threshold_value);
    check("sweep_cap", {29'd0, sweep_cap}, cap);
  endtask

  // pulse a set of events for one clk cycle
  task automatic pulse(input [4:0] mask);
    events = mask;
    clk_step();
    events = 5'd0;
  endtask

  // Write CLEAR, and note the clk cycle in which it must act.
  task automatic clear_command(input [31:0] data, input [3:0] strobe, input acts);
    fork
      begin
        axi_write(ADDR_COMMAND, data, strobe);
      end
      begin
        @(posedge cfg_clk);
        while (!(axil_awready & axil_wready)) begin
          @(posedge cfg_clk);
        end
        #1;
        model_clear_cycle = acts;
      end
    join
  endtask

  task automatic start_section(input string name);
    section = name;
    $display("  %s", name);
  endtask

  // Tests

  initial begin
    reg [31:0] data;
    reg [31:0] old_value;
    integer    e;
    integer    n;

    for (e = 0; e < 5; e = e + 1) begin
      model_count[e] = 32'd0;
    end
    if (!$value$plusargs("corrupt=%s", corrupt_section)) begin
      corrupt_section = "";
    end

    repeat (4) cfg_step();
    cfg_rst = 1'b0;
    rst = 1'b0;
    cfg_step();

    start_section("reset_values");
    expect_config(32'd1, 32'd0, 32'd6);
    expect_counters();
    expect_read(12'h018, 32'd0);
    expect_read(12'h01c, 32'd0);
    expect_read(12'h034, 32'd0);
    expect_read(12'h100, 32'd0);
    expect_read(12'hffc, 32'd0);

    start_section("writes");
    axi_write(ADDR_CTRL, 32'hfffffffe, 4'hf);
    axi_write(ADDR_THRESHOLD, 32'h1234abcd, 4'hf);
    axi_write(ADDR_SWEEP_CAP, 32'hfffffff3, 4'hf);
    expect_config(32'd0, 32'h0000abcd, 32'd3);
    axi_write(ADDR_CTRL, 32'h00000001, 4'hf);
    axi_write(ADDR_SWEEP_CAP, 32'd7, 4'hf);
    expect_config(32'd1, 32'h0000abcd, 32'd7);

    start_section("strobes");
    axi_write(ADDR_THRESHOLD, 32'h00005500, 4'b0010);
    expect_read(ADDR_THRESHOLD, 32'h000055cd);
    axi_write(ADDR_THRESHOLD, 32'h00000077, 4'b0001);
    expect_read(ADDR_THRESHOLD, 32'h00005577);
    axi_write(ADDR_THRESHOLD, 32'hffffffff, 4'b1100);
    axi_write(ADDR_THRESHOLD, 32'hffffffff, 4'b0000);
    expect_read(ADDR_THRESHOLD, 32'h00005577);
    axi_write(ADDR_CTRL, 32'h00000000, 4'b1110);
    axi_write(ADDR_SWEEP_CAP, 32'h00000002, 4'b0010);
    expect_config(32'd1, 32'h00005577, 32'd7);
    axi_write(ADDR_CTRL, 32'h00000000, 4'b0001);
    expect_read(ADDR_CTRL, 32'd0);
    axi_write(ADDR_CTRL, 32'h00000001, 4'b0001);

    start_section("unmapped");
    pulse(5'b00001);
    pulse(5'b00010);
    axi_write(12'h018, 32'hffffffff, 4'hf);
    axi_write(12'h034, 32'hffffffff, 4'hf);
    axi_write(12'hffc, 32'hffffffff, 4'hf);
    axi_write(ADDR_ID, 32'h00000000, 4'hf);
    axi_write(ADDR_STATUS, 32'h00000000, 4'hf);
    axi_write(ADDR_COUNTER0, 32'h00000000, 4'hf);
    axi_write(ADDR_COUNTER0 + 4, 32'h00000000, 4'hf);
    expect_read(12'h018, 32'd0);
    expect_read(12'h034, 32'd0);
    expect_read(12'hffc, 32'd0);
    expect_config(32'd1, 32'h00005577, 32'd7);
    expect_counters();

    start_section("counters");
    for (e = 0; e < 5; e = e + 1) begin
      for (n = 0; n <= e; n = n + 1) begin
        pulse(5'd1 << e);
      end
    end
    clk_step();
    expect_counters();
    pulse(5'b11111);
    pulse(5'b10101);
    pulse(5'b01010);
    pulse(5'b11111);
    clk_step();
    expect_counters();
    check("groups_in", model_count[0], 32'd5);

    start_section("counter_wrap");
    // preload two counters below a carry into bit 31 and a wrap, since 2^32
    // events do not fit a run
    clk_step();
    u_csr.reports_sent = 32'hfffffffe;
    u_csr.closed_user_drops = 32'h7fffffff;
    model_count[3] = 32'hfffffffe;
    model_count[4] = 32'h7fffffff;
    pulse(5'b11000);
    pulse(5'b01000);
    pulse(5'b01000);
    clk_step();
    expect_counters();
    check("wrapped", model_count[3], 32'd1);

    start_section("read_during_write");
    axi_read(ADDR_THRESHOLD, old_value);
    fork
      axi_write(ADDR_THRESHOLD, 32'h0000beef, 4'hf);
      axi_read(ADDR_THRESHOLD, data);
    join
    check("same accept edge", write_accept_cycle, read_accept_cycle);
    check("read during write", data, old_value);
    expect_read(ADDR_THRESHOLD, 32'h0000beef);
    fork
      axi_write(ADDR_CTRL, 32'h00000000, 4'hf);
      axi_read(ADDR_CTRL, data);
    join
    check("same accept edge", write_accept_cycle, read_accept_cycle);
    check("read during write", data, 32'd1);
    axi_write(ADDR_CTRL, 32'h00000001, 4'hf);

    start_section("counter_read_timing");
    // events every cycle: the value must be one that the counter held at a
    // clk edge between acceptance and data
    fork
      begin
        events = 5'b00001;
        repeat (40) clk_step();
        events = 5'd0;
      end
      begin
        repeat (3) cfg_step();
        old_value = model_count[0];
        axi_read(ADDR_COUNTER0, data);
        check("counter at or after acceptance", (data >= old_value) ? 32'd1 : 32'd0, 32'd1);
        check("counter at or before data", (data <= model_count[0]) ? 32'd1 : 32'd0, 32'd1);
      end
    join
    clk_step();
    expect_counters();

    start_section("clear");
    clear_command(32'd1, 4'hf, 1'b1);
    repeat (2) clk_step();
    expect_counters();
    check("cleared", model_count[2], 32'd0);
    expect_read(ADDR_COMMAND, 32'd0);
    pulse(5'b11111);
    clear_command(32'd0, 4'hf, 1'b0);
    clear_command(32'd1, 4'b1110, 1'b0);
    clk_step();
    expect_counters();
    check("not cleared", model_count[4], 32'd1);

    start_section("clear_coincident");
    pulse(5'b11111);
    pulse(5'b11111);
    // An event in the action cycle is lost; one in the next cycle, while the
    // command is still high, counts.
    fork
      axi_write(ADDR_COMMAND, 32'd1, 4'h1);
      begin
        @(posedge cfg_clk);
        while (!(axil_awready & axil_wready)) begin
          @(posedge cfg_clk);
        end
        #1;
        model_clear_cycle = 1'b1;
        events = 5'b11111;
        clk_step();
        events = 5'b01010;
        clk_step();
        events = 5'd0;
      end
    join
    clk_step();
    expect_counters();
    check("event after the action", model_count[1], 32'd1);
    check("event in the action", model_count[0], 32'd0);

    start_section("clear_cfg_reset");
    pulse(5'b00111);
    pulse(5'b00111);
    axi_write(ADDR_THRESHOLD, 32'h00001111, 4'hf);
    axi_write(ADDR_CTRL, 32'h00000000, 4'hf);
    // cfg_clk reset alone after a CLEAR: configuration to defaults, counters kept
    cfg_rst = 1'b1;
    repeat (3) cfg_step();
    cfg_rst = 1'b0;
    expect_counters();
    check("kept", model_count[2], 32'd2);
    expect_config(32'd1, 32'd0, 32'd6);
    // cfg_clk reset inside the command pulse: the clear acts once
    fork
      clear_command(32'd1, 4'hf, 1'b1);
      begin
        @(posedge cfg_clk);
        while (!(axil_awready & axil_wready)) begin
          @(posedge cfg_clk);
        end
        #1;
        cfg_rst = 1'b1;
        pulse(5'b00000);
        pulse(5'b00100);
        cfg_step();
        cfg_rst = 1'b0;
      end
    join
    repeat (4) clk_step();
    expect_counters();
    check("cleared once", model_count[2], 32'd1);

    start_section("clear_clk_reset");
    axi_write(ADDR_THRESHOLD, 32'h00002222, 4'hf);
    pulse(5'b11111);
    // CLEAR accepted in the last clk cycle of a clk reset: it must not act
    // again when the reset ends, so an event in the next cycle counts
    rst = 1'b1;
    fork
      axi_write(ADDR_COMMAND, 32'd1, 4'h1);
      begin
        @(posedge cfg_clk);
        while (!(axil_awready & axil_wready)) begin
          @(posedge cfg_clk);
        end
        @(posedge clk);
        #1;
        rst = 1'b0;
        events = 5'b11111;
        clk_step();
        events = 5'd0;
      end
    join
    clk_step();
    expect_counters();
    check("event after reset", model_count[3], 32'd1);
    expect_config(32'd1, 32'h00002222, 32'd6);
    // CLEAR accepted in the first clk cycle after a clk reset must act
    pulse(5'b11111);
    rst = 1'b1;
    fork
      axi_write(ADDR_COMMAND, 32'd1, 4'h1);
      begin
        @(posedge cfg_clk);
        while (!(axil_awready & axil_wready)) begin
          @(posedge cfg_clk);
        end
        #1;
        rst = 1'b0;
        model_clear_cycle = 1'b1;
        events = 5'b11111;
        clk_step();
        events = 5'd0;
      end
    join
    clk_step();
    expect_counters();
    check("event in the action after reset", model_count[3], 32'd0);

    start_section("waiting_response");
    // a second write or read waits while a response is not taken
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = ADDR_THRESHOLD;
    axil_wdata = 32'h00000101;
    axil_wstrb = 4'hf;
    axil_arvalid = 1'b1;
    axil_araddr = ADDR_ID;
    @(posedge cfg_clk);
    while (!axil_awready) begin
      @(posedge cfg_clk);
    end
    #1;
    axil_wdata = 32'h00000202;
    axil_araddr = ADDR_CTRL;
    for (n = 0; n < 4; n = n + 1) begin
      @(posedge cfg_clk);
      check("awready while a response waits", {31'd0, axil_awready}, 32'd0);
      check("arready while data waits", {31'd0, axil_arready}, 32'd0);
      #1;
    end
    check("first write only", {16'd0, threshold}, 32'h00000101);
    check("first read only", axil_rdata, 32'h51535644);
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    @(posedge cfg_clk);
    while (!(axil_awready & axil_arready)) begin
      @(posedge cfg_clk);
    end
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    @(posedge cfg_clk);
    while (!axil_rvalid) begin
      @(posedge cfg_clk);
    end
    check("second read", axil_rdata, 32'd1);
    #1;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    check("second write", {16'd0, threshold}, 32'h00000202);

    start_section("transfer_in_reset");
    // valids held through a cfg_clk reset are taken only after it
    cfg_rst = 1'b1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = ADDR_THRESHOLD;
    axil_wdata = 32'h00003333;
    axil_wstrb = 4'hf;
    axil_arvalid = 1'b1;
    axil_araddr = ADDR_ID;
    repeat (4) cfg_step();
    check("no write response in reset", {31'd0, axil_bvalid}, 32'd0);
    check("no read data in reset", {31'd0, axil_rvalid}, 32'd0);
    check("threshold in reset", {16'd0, threshold}, 32'd0);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    cfg_rst = 1'b0;
    // an access in the first cycle after the reset
    fork
      axi_write(ADDR_THRESHOLD, 32'h00004444, 4'hf);
      axi_read(ADDR_ID, data);
    join
    check("read after reset", data, 32'h51535644);
    expect_read(ADDR_THRESHOLD, 32'h00004444);
    // a cfg_clk reset in the cycle that would accept a write and a read
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = ADDR_THRESHOLD;
    axil_wdata = 32'h00006666;
    axil_arvalid = 1'b1;
    axil_araddr = ADDR_ID;
    @(posedge cfg_clk);
    #1;
    cfg_rst = 1'b1;
    repeat (2) cfg_step();
    check("no write response after reset", {31'd0, axil_bvalid}, 32'd0);
    check("no read data after reset", {31'd0, axil_rvalid}, 32'd0);
    check("threshold kept at default", {16'd0, threshold}, 32'd0);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    cfg_rst = 1'b0;
    cfg_step();
    // a cfg_clk reset ends a waiting response
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = ADDR_THRESHOLD;
    axil_wdata = 32'h00005555;
    @(posedge cfg_clk);
    while (!axil_awready) begin
      @(posedge cfg_clk);
    end
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    cfg_step();
    check("response waiting", {31'd0, axil_bvalid}, 32'd1);
    cfg_rst = 1'b1;
    cfg_step();
    check("response ended by reset", {31'd0, axil_bvalid}, 32'd0);
    cfg_rst = 1'b0;
    // counters read in the first cycle after a clk reset
    pulse(5'b11111);
    rst = 1'b1;
    repeat (3) clk_step();
    rst = 1'b0;
    expect_counters();
    check("counter after clk reset", model_count[0], 32'd0);

    if (corrupt_section != "" && corrupt_done == 0) begin
      errors = errors + 1;
      $display("ERROR: no section named %s", corrupt_section);
    end
    if (errors == 0) begin
      $display("PASS csr: %0d checks, %0d cycles", checks, cycle);
    end else begin
      $display("FAIL csr: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
