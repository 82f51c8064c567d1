// Quoll-SVD top-level testbench

`timescale 1ns / 1ps

module quoll_svd_tb;

  localparam int MAX_BEATS   = 1 << 18;
  localparam int MAX_REPORTS = 1 << 14;

  // register map
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CTRL              = 12'h004;
  localparam logic [11:0] REG_THRESHOLD         = 12'h008;
  localparam logic [11:0] REG_SWEEP_CAP         = 12'h00C;
  localparam logic [11:0] REG_COMMAND           = 12'h010;
  localparam logic [11:0] REG_STATUS            = 12'h014;
  localparam logic [11:0] REG_GROUPS_IN         = 12'h020;
  localparam logic [11:0] REG_GROUPS_DROPPED    = 12'h024;
  localparam logic [11:0] REG_MATRICES_DONE     = 12'h028;
  localparam logic [11:0] REG_REPORTS_SENT      = 12'h02C;
  localparam logic [11:0] REG_CLOSED_USER_DROPS = 12'h030;

  localparam logic [31:0] PARTITION_ID = 32'h5153_5644;

  // words of config.hex
  localparam int CFG_THRESHOLD    = 0;
  localparam int CFG_SWEEP_CAP    = 1;
  localparam int CFG_BEATS_0      = 2;
  localparam int CFG_REPORTS_0    = 3;
  localparam int CFG_BEATS_1      = 4;
  localparam int CFG_REPORTS_1    = 5;
  localparam int CFG_COUNTERS     = 6;
  localparam int CFG_THRESHOLD_2  = 11;
  localparam int CFG_SWITCH_GROUP = 12;
  localparam int CFG_GROUPS       = 13;
  localparam int CFG_CASE         = 14;
  localparam int CFG_WORDS        = 15;

  // A run fails when no beat, report or register transfer moves for this
  // long. The backpressure run holds reports for 10,000 cycles, and ingest
  // can sit behind that hold for nearly as long.
  localparam longint IDLE_LIMIT = 30000;

  // ports
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;

  logic         ce_tvalid;
  wire          ce_tready;
  logic [255:0] ce_tdata;
  logic [27:0]  ce_tuser;
  logic         ce_tlast;

  wire          rpt_tvalid;
  logic         rpt_tready;
  wire  [63:0]  rpt_tdata;
  wire          rpt_tlast;

  logic         axil_awvalid;
  wire          axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  wire          axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  wire          axil_bvalid;
  logic         axil_bready;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid;
  wire          axil_arready;
  logic [11:0]  axil_araddr;
  wire          axil_rvalid;
  logic         axil_rready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  quoll_svd dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ce_tvalid   (ce_tvalid),
    .ce_tready   (ce_tready),
    .ce_tdata    (ce_tdata),
    .ce_tuser    (ce_tuser),
    .ce_tlast    (ce_tlast),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (rpt_tready),
    .rpt_tdata   (rpt_tdata),
    .rpt_tlast   (rpt_tlast),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // run state
  string           test_name = "";
  string           cases_root = "tests/cases";
  string           case_dir = "";
  int              shift = 0;
  bit              failed = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 400000;
  longint unsigned last_activity = 0;

  // vectors
  logic [287:0] beats [MAX_BEATS];
  logic [64:0]  expected [MAX_REPORTS];
  logic [32:0]  config_words [16];
  int           beats_total = 0;
  int           reports_total = 0;

  // traffic state
  int              beats_sent = 0;
  int              groups_sent = 0;
  longint unsigned ingest_stalls = 0;
  bit              report_ready = 1'b0;
  int              ready_limit = MAX_REPORTS;
  int              reports_taken = 0;
  longint unsigned report_cycle [MAX_REPORTS];
  int              report_interval = 1;
  int              axil_transfers = 0;

  // fail and stop
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic string describe_report(input logic [63:0] report);
    return $sformatf("%016h (user %0d, rank %0d, SRI %04b, groups %0d, sum %0d)",
                     report, report[6:0], report[11:8], report[15:12],
                     report[23:16], report[39:24]);
  endfunction

  // clocks
  // cfg_clk toggles on every clk rising edge, so its period is exactly two
  // clk periods and its rising edges coincide with every other clk edge.
  initial begin
    real  period_ns;
    int   period_ps;
    real  high_ns;
    real  low_ns;

    clk = 1'b0;
    cfg_clk = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    $display("clocks: clk %0d ps, cfg_clk %0d ps", period_ps, 2 * period_ps);
    forever begin
      #(low_ns);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed its limit of %0d cycles", watchdog_cycles));
    end
    if (cycle > last_activity + IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", IDLE_LIMIT));
    end
  end

  // clk-domain monitor
  // The synchronizer asserts the domain's reset two edges after rst_n falls
  // and releases it four edges after rst_n rises, so the ports are checked
  // closed from the fourth edge of the reset to the fourth edge after it.
  // test_mode bypasses the synchronizer, and the ports are then checked
  // closed on every edge while rst_n is low.
  logic            clk_level = 1'b1;
  longint unsigned clk_edges = 0;
  bit              clk_judging = 1'b0;
  int              beats_accepted = 0;
  bit              report_pending = 1'b0;
  logic [63:0]     report_held = '0;

  always @(posedge clk) begin
    bit closed;

    if (rst_n != clk_level) begin
      clk_level = rst_n;
      clk_edges = 1;
    end else begin
      clk_edges = clk_edges + 1;
    end
    if (test_mode) begin
      closed = !rst_n;
    end else begin
      closed = (!rst_n && clk_edges >= 4) || (rst_n && clk_edges <= 4);
    end
    if (rst_n && clk_edges == 1) begin
      clk_judging = 1'b1;
    end

    // ports closed in reset
    if (closed && ce_tready) begin
      fail("ce_tready is high while the clk domain is in reset");
    end
    if (closed && rpt_tvalid) begin
      fail("rpt_tvalid is high while the clk domain is in reset");
    end

    // beats
    if (ce_tvalid && ce_tready) begin
      beats_accepted = beats_accepted + 1;
      last_activity = cycle;
    end else if (ce_tvalid && rst_n && beats_accepted > 0) begin
      ingest_stalls = ingest_stalls + 1;
    end

    // report stream rules
    if (!rst_n) begin
      report_pending = 1'b0;
    end
    if (clk_judging) begin
      if (rpt_tvalid && !rpt_tlast) begin
        fail("rpt_tlast is low with rpt_tvalid");
      end
      if (report_pending && !rpt_tvalid) begin
        fail($sformatf("rpt_tvalid fell before report %0d was taken", reports_taken + 1));
      end
      if (report_pending && rpt_tdata != report_held) begin
        fail($sformatf("rpt_tdata changed from %016h to %016h while rpt_tready was low",
                       report_held, rpt_tdata));
      end
      if (rpt_tvalid && rpt_tready) begin
        take_report(rpt_tdata);
      end
      report_pending = rst_n && rpt_tvalid && !rpt_tready;
      report_held = rpt_tdata;
    end
    rpt_tready <= report_ready && (reports_taken < ready_limit);
  end

  // compare one report
  task automatic take_report(input logic [63:0] report);
    last_activity = cycle;
    if (reports_taken >= reports_total) begin
      fail($sformatf("report beyond the %0d expected: %s", reports_total, describe_report(report)));
    end else if (report != expected[reports_taken][63:0]) begin
      fail($sformatf("report %0d mismatch: got %s, expected %s", reports_taken + 1,
                     describe_report(report), describe_report(expected[reports_taken][63:0])));
    end
    report_cycle[reports_taken] = cycle;
    reports_taken = reports_taken + 1;
    if (reports_taken % report_interval == 0 || reports_taken == reports_total) begin
      $display("reports: %0d of %0d taken at cycle %0d", reports_taken, reports_total, cycle);
    end
  endtask

  // cfg_clk-domain monitor
  logic            cfg_level = 1'b1;
  longint unsigned cfg_edges = 0;
  bit              cfg_judging = 1'b0;
  int              address_count = 0;
  int              data_count = 0;
  int              response_count = 0;
  int              read_request_count = 0;
  int              read_data_count = 0;
  longint unsigned address_cycle = 0;
  longint unsigned data_cycle = 0;
  longint unsigned read_request_cycle = 0;
  logic [31:0]     read_data_taken = '0;
  bit              address_taken = 1'b0;
  bit              write_offered = 1'b0;
  bit              read_offered = 1'b0;
  bit              data_taken = 1'b0;
  bit              write_open = 1'b0;
  bit              read_open = 1'b0;
  bit              response_pending = 1'b0;
  logic [1:0]      response_held = '0;
  bit              read_pending = 1'b0;
  logic [33:0]     read_held = '0;

  always @(posedge cfg_clk) begin
    bit closed;
    bit exempt;

    if (cfg_rst_n != cfg_level) begin
      cfg_level = cfg_rst_n;
      cfg_edges = 1;
    end else begin
      cfg_edges = cfg_edges + 1;
    end
    if (test_mode) begin
      closed = !cfg_rst_n;
    end else begin
      closed = (!cfg_rst_n && cfg_edges >= 4) || (cfg_rst_n && cfg_edges <= 4);
    end
    exempt = !cfg_rst_n || cfg_edges <= 5;
    if (cfg_rst_n && cfg_edges == 1) begin
      cfg_judging = 1'b1;
    end

    // ports closed in reset
    if (closed && (axil_awready || axil_wready || axil_arready)) begin
      fail($sformatf("AXI4-Lite ready high while the cfg_clk domain is in reset (aw %b, w %b, ar %b)",
                     axil_awready, axil_wready, axil_arready));
    end

    if (!cfg_rst_n) begin
      address_taken = 1'b0;
      data_taken = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
      write_offered = 1'b0;
      read_offered = 1'b0;
      response_pending = 1'b0;
      read_pending = 1'b0;
    end else if (cfg_judging) begin
      // response channels
      if (axil_bvalid && !write_open) begin
        fail("axil_bvalid without an accepted write");
      end
      if (axil_bvalid && axil_bresp != 2'b00) begin
        fail($sformatf("axil_bresp is %b, not OKAY", axil_bresp));
      end
      if (response_pending && (!axil_bvalid || axil_bresp != response_held)) begin
        fail("write response changed or fell before axil_bready");
      end
      if (axil_rvalid && !read_open) begin
        fail("axil_rvalid without an accepted read");
      end
      if (axil_rvalid && axil_rresp != 2'b00) begin
        fail($sformatf("axil_rresp is %b, not OKAY", axil_rresp));
      end
      if (read_pending && (!axil_rvalid || {axil_rresp, axil_rdata} != read_held)) begin
        fail("read data changed or fell before axil_rready");
      end

      // acceptance rules of the slave
      if (!exempt && write_offered && axil_awvalid && axil_wvalid && !(axil_awready && axil_wready)) begin
        fail("write not accepted one cycle after axil_awvalid and axil_wvalid with no response waiting");
      end
      if (!exempt && read_offered && axil_arvalid && !axil_arready) begin
        fail("read not accepted one cycle after axil_arvalid with no read data waiting");
      end
      write_offered = axil_awvalid && axil_wvalid && !address_taken && !data_taken && !write_open
                      && !(axil_awready && axil_wready);
      read_offered = axil_arvalid && !read_open && !axil_arready;

      // handshakes
      if (axil_bvalid && axil_bready) begin
        write_open = 1'b0;
        response_count = response_count + 1;
        last_activity = cycle;
      end
      if (axil_rvalid && axil_rready) begin
        read_open = 1'b0;
        read_data_taken = axil_rdata;
        read_data_count = read_data_count + 1;
        last_activity = cycle;
      end
      if (axil_awvalid && axil_awready) begin
        if (address_taken || write_open) begin
          fail("write address accepted while a write was open");
        end
        address_taken = 1'b1;
        address_count = address_count + 1;
        address_cycle = cycle;
      end
      if (axil_wvalid && axil_wready) begin
        if (data_taken || write_open) begin
          fail("write data accepted while a write was open");
        end
        data_taken = 1'b1;
        data_count = data_count + 1;
        data_cycle = cycle;
      end
      if (address_taken && data_taken) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
        write_open = 1'b1;
        last_activity = cycle;
      end
      if (axil_arvalid && axil_arready) begin
        if (read_open) begin
          fail("read address accepted while read data was waiting");
        end
        read_open = 1'b1;
        read_request_count = read_request_count + 1;
        read_request_cycle = cycle;
        last_activity = cycle;
      end
      response_pending = axil_bvalid && !axil_bready;
      response_held = axil_bresp;
      read_pending = axil_rvalid && !axil_rready;
      read_held = {axil_rresp, axil_rdata};
    end
  end

  // drive points
  // A nonblocking assignment in an initial block runs as a blocking one
  // in this simulator, so the sequence drives inputs with blocking
  // assignments at falling clk edges, and the monitors count handshakes at
  // rising edges.
  task automatic clk_align();
    if (clk) begin
      @(negedge clk);
    end
  endtask

  task automatic clk_step();
    @(negedge clk);
  endtask

  // falling clk edge just before a rising cfg_clk edge
  task automatic cfg_align();
    while (clk || cfg_clk) begin
      @(negedge clk);
    end
  endtask

  task automatic cfg_step();
    @(negedge clk);
    cfg_align();
  endtask

  // AXI4-Lite write
  // bready and rready are held low for a cycle with the response waiting on
  // every third transfer, so that the slave's hold rules are exercised.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    int address_start;
    int data_start;

    cfg_align();
    address_start = address_count;
    data_start = data_count;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = (axil_transfers % 3 != 2);
    while (axil_awvalid || axil_wvalid) begin
      cfg_step();
      if (address_count != address_start) begin
        axil_awvalid = 1'b0;
      end
      if (data_count != data_start) begin
        axil_wvalid = 1'b0;
      end
    end
    wait_write_response();
  endtask

  task automatic wait_write_response();
    int response_start;

    response_start = response_count;
    if (!axil_bready) begin
      while (!axil_bvalid) begin
        cfg_step();
      end
      cfg_step();
      axil_bready = 1'b1;
    end
    while (response_count == response_start) begin
      cfg_step();
    end
    axil_bready = 1'b0;
    axil_transfers = axil_transfers + 1;
  endtask

  // AXI4-Lite read
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int request_start;

    cfg_align();
    request_start = read_request_count;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = (axil_transfers % 3 != 1);
    while (read_request_count == request_start) begin
      cfg_step();
    end
    axil_arvalid = 1'b0;
    wait_read_data(data);
  endtask

  task automatic wait_read_data(output logic [31:0] data);
    int data_start;

    data_start = read_data_count;
    if (!axil_rready) begin
      while (!axil_rvalid) begin
        cfg_step();
      end
      cfg_step();
      axil_rready = 1'b1;
    end
    while (read_data_count == data_start) begin
      cfg_step();
    end
    data = read_data_taken;
    axil_rready = 1'b0;
    axil_transfers = axil_transfers + 1;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;

    axil_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, data, value, mask));
    end
  endtask

  // read and write THRESHOLD in one cycle
  // Both requests are raised together on an idle slave, which accepts both
  // at once, and the read must return the value from before the write.
  task automatic write_and_read_threshold(input logic [31:0] value, input logic [31:0] old_value);
    int          address_start;
    int          data_start;
    int          request_start;
    int          response_start;
    int          read_start;
    logic [31:0] data;

    cfg_align();
    address_start = address_count;
    data_start = data_count;
    request_start = read_request_count;
    response_start = response_count;
    read_start = read_data_count;
    axil_awaddr = REG_THRESHOLD;
    axil_wdata = value;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = REG_THRESHOLD;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    while (axil_awvalid || axil_wvalid || axil_arvalid) begin
      cfg_step();
      if (address_count != address_start) begin
        axil_awvalid = 1'b0;
      end
      if (data_count != data_start) begin
        axil_wvalid = 1'b0;
      end
      if (read_request_count != request_start) begin
        axil_arvalid = 1'b0;
      end
    end
    while (response_count == response_start || read_data_count == read_start) begin
      cfg_step();
    end
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_transfers = axil_transfers + 2;
    data = read_data_taken;

    if (address_cycle != read_request_cycle || data_cycle != read_request_cycle) begin
      fail("read and write of THRESHOLD were not accepted in one cycle");
    end
    if (data[15:0] != old_value[15:0]) begin
      fail($sformatf("THRESHOLD read in the cycle of its write returned 0x%04h, expected the old 0x%04h",
                     data[15:0], old_value[15:0]));
    end
    $display("registers: THRESHOLD read and written in one cycle returned the old value");
  endtask

  // send beats back to back
  // The first beat is driven at the falling edge where the call starts.
  task automatic send_beats(input int first, input int count);
    int index;
    int accepted;

    clk_align();
    index = first;
    while (index < first + count) begin
      ce_tvalid = 1'b1;
      ce_tlast = beats[index][284];
      ce_tuser = beats[index][283:256];
      ce_tdata = beats[index][255:0];
      accepted = beats_accepted;
      while (beats_accepted == accepted) begin
        clk_step();
      end
      if (beats[index][284]) begin
        groups_sent = groups_sent + 1;
      end
      index = index + 1;
      beats_sent = beats_sent + 1;
      if (beats_sent % 4096 == 0) begin
        $display("beats: %0d of %0d taken, %0d groups, cycle %0d", beats_sent, beats_total,
                 groups_sent, cycle);
      end
    end
    ce_tvalid = 1'b0;
  endtask

  // beat index after the given number of group ends
  function automatic int beats_before_group(input int group);
    int ends;

    ends = 0;
    for (int i = 0; i < beats_total; i++) begin
      if (ends == group) begin
        return i;
      end
      if (beats[i][284]) begin
        ends = ends + 1;
      end
    end
    return beats_total;
  endfunction

  // load the case
  task automatic require_file(input string name);
    int file;

    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", name));
    end else begin
      $fclose(file);
    end
  endtask

  task automatic load_case();
    string name;
    int    groups;

    case_dir = {cases_root, "/", test_name};
    foreach (beats[i]) begin
      beats[i] = {3'b111, 285'd0};
    end
    foreach (expected[i]) begin
      expected[i] = {1'b1, 64'd0};
    end
    foreach (config_words[i]) begin
      config_words[i] = {1'b1, 32'd0};
    end

    name = {case_dir, "/config.hex"};
    require_file(name);
    $readmemh(name, config_words);
    for (int i = 0; i < CFG_WORDS; i++) begin
      if (config_words[i][32]) begin
        fail($sformatf("%s has fewer than %0d words", name, CFG_WORDS));
      end
    end

    beats_total = config_words[CFG_BEATS_0][31:0] + config_words[CFG_BEATS_1][31:0];
    reports_total = config_words[CFG_REPORTS_0][31:0] + config_words[CFG_REPORTS_1][31:0];
    if (beats_total >= MAX_BEATS || reports_total >= MAX_REPORTS) begin
      fail($sformatf("case too large: %0d beats, %0d reports", beats_total, reports_total));
    end

    name = {case_dir, "/beats.hex"};
    require_file(name);
    $readmemh(name, beats);
    for (int i = 0; i < beats_total; i++) begin
      if (beats[i][287:285] != 3'b000) begin
        fail($sformatf("%s has %0d beats, config.hex says %0d", name, i, beats_total));
      end
    end
    if (beats[beats_total][287:285] == 3'b000) begin
      fail($sformatf("%s has more than the %0d beats that config.hex gives", name, beats_total));
    end

    name = {case_dir, "/reports.hex"};
    require_file(name);
    $readmemh(name, expected);
    for (int i = 0; i < reports_total; i++) begin
      if (expected[i][64]) begin
        fail($sformatf("%s has %0d reports, config.hex says %0d", name, i, reports_total));
      end
    end
    if (!expected[reports_total][64]) begin
      fail($sformatf("%s has more than the %0d reports that config.hex gives", name, reports_total));
    end

    groups = config_words[CFG_GROUPS][31:0];
    report_interval = (reports_total >= 8) ? reports_total / 8 : 1;
    $display("case %s: %0d beats, %0d groups, %0d reports, threshold 0x%04h, sweep cap %0d, case word 0x%08h",
             case_dir, beats_total, groups, reports_total, config_words[CFG_THRESHOLD][15:0],
             config_words[CFG_SWEEP_CAP][31:0], config_words[CFG_CASE][31:0]);

    // Allow 300 cycles a group, over twice the cap figure at one lane, plus
    // ingest at one beat a cycle and the longest hold of the report stream.
    watchdog_cycles = 40000 + 2 * beats_total + 300 * groups;
    if (test_name == "backpressure") begin
      watchdog_cycles = watchdog_cycles + config_words[CFG_CASE][31:0];
    end
    $display("watchdog: %0d cycles", watchdog_cycles);
  endtask

  // registers after reset
  task automatic check_reset_values();
    expect_register(REG_ID, PARTITION_ID, 32'hFFFF_FFFF, "ID");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL");
    expect_register(REG_THRESHOLD, 32'h0, 32'hFFFF, "THRESHOLD");
    expect_register(REG_SWEEP_CAP, 32'h6, 32'h7, "SWEEP_CAP");
    expect_register(REG_STATUS, 32'h0, 32'h3, "STATUS");
    expect_register(REG_GROUPS_IN, 32'h0, 32'hFFFF_FFFF, "GROUPS_IN");
    expect_register(REG_GROUPS_DROPPED, 32'h0, 32'hFFFF_FFFF, "GROUPS_DROPPED");
    expect_register(REG_MATRICES_DONE, 32'h0, 32'hFFFF_FFFF, "MATRICES_DONE");
    expect_register(REG_REPORTS_SENT, 32'h0, 32'hFFFF_FFFF, "REPORTS_SENT");
    expect_register(REG_CLOSED_USER_DROPS, 32'h0, 32'hFFFF_FFFF, "CLOSED_USER_DROPS");

    // unmapped addresses
    axil_write(12'h018, 32'hFFFF_FFFF, 4'hF);
    expect_register(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped 0x018");
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    $display("registers: ID 0x%08h and reset values read back", PARTITION_ID);
  endtask

  // write strobes and the run's configuration
  task automatic configure();
    logic [31:0] threshold;
    logic [31:0] sweep_cap;

    threshold = config_words[CFG_THRESHOLD][31:0];
    sweep_cap = config_words[CFG_SWEEP_CAP][31:0];

    axil_write(REG_THRESHOLD, 32'h0000_ABCD, 4'b0001);
    expect_register(REG_THRESHOLD, 32'h0000_00CD, 32'hFFFF, "THRESHOLD after a byte-0 write");
    axil_write(REG_THRESHOLD, 32'h0000_1234, 4'b0010);
    expect_register(REG_THRESHOLD, 32'h0000_12CD, 32'hFFFF, "THRESHOLD after a byte-1 write");
    write_and_read_threshold(threshold, 32'h0000_12CD);
    expect_register(REG_THRESHOLD, threshold, 32'hFFFF, "THRESHOLD");

    axil_write(REG_SWEEP_CAP, sweep_cap, 4'hF);
    expect_register(REG_SWEEP_CAP, sweep_cap, 32'h7, "SWEEP_CAP");
    $display("registers: threshold 0x%04h and sweep cap %0d written", threshold[15:0], sweep_cap[2:0]);
  endtask

  // power-on reset
  // rst_n starts high and falls a moment later, so that the synchronizers
  // see a real edge whatever the simulator's start state.
  task automatic power_on_reset();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) clk_step();
    cfg_align();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) cfg_step();
    $display("reset: both domains released at cycle %0d", cycle);
  endtask

  // send every beat, switching the threshold where the case asks
  task automatic send_case_traffic();
    int switch_group;
    int split;

    if (config_words[CFG_SWITCH_GROUP][31:0] == 32'hFFFF_FFFF) begin
      send_beats(0, beats_total);
      return;
    end

    // Wait until the first groups are loaded. None of them can finish in
    // 200 cycles, so they are all in flight when the write lands.
    switch_group = config_words[CFG_SWITCH_GROUP][31:0];
    split = beats_before_group(switch_group);
    send_beats(0, split);
    $display("threshold: %0d groups sent, waiting 200 cycles", groups_sent);
    repeat (200) clk_step();
    axil_write(REG_THRESHOLD, config_words[CFG_THRESHOLD_2][31:0], 4'hF);
    $display("threshold: 0x%04h written at cycle %0d, applies from group %0d",
             config_words[CFG_THRESHOLD_2][15:0], cycle, switch_group);
    send_beats(split, beats_total - split);
  endtask

  // wait for every expected report
  task automatic wait_reports();
    while (reports_taken < reports_total) begin
      clk_step();
    end
    $display("reports: all %0d taken at cycle %0d", reports_total, cycle);
  endtask

  // counters against the case
  // Matrices of users that never report can still be in flight after the
  // last report, so the counters are polled until they match and read once
  // more after a settling time.
  task automatic check_counters();
    string           names [5];
    logic [31:0]     values [5];
    bit              match;
    longint unsigned deadline;

    names = '{"GROUPS_IN", "GROUPS_DROPPED", "MATRICES_DONE", "REPORTS_SENT", "CLOSED_USER_DROPS"};
    deadline = cycle + 20000;
    forever begin
      match = 1'b1;
      for (int i = 0; i < 5; i++) begin
        axil_read(REG_GROUPS_IN + 12'(4 * i), values[i]);
        if (values[i] != config_words[CFG_COUNTERS + i][31:0]) begin
          match = 1'b0;
        end
      end
      if (match || cycle > deadline) begin
        break;
      end
      repeat (100) cfg_step();
    end

    repeat (1000) cfg_step();
    for (int i = 0; i < 5; i++) begin
      axil_read(REG_GROUPS_IN + 12'(4 * i), values[i]);
      if (values[i] != config_words[CFG_COUNTERS + i][31:0]) begin
        fail($sformatf("%s reads %0d, expected %0d", names[i], values[i],
                       config_words[CFG_COUNTERS + i][31:0]));
      end
    end
    $display("counters: GROUPS_IN %0d, GROUPS_DROPPED %0d, MATRICES_DONE %0d, REPORTS_SENT %0d, CLOSED_USER_DROPS %0d",
             values[0], values[1], values[2], values[3], values[4]);

    // status follows the counters
    expect_register(REG_STATUS, {30'd0, values[4] != 0, values[1] != 0}, 32'h3, "STATUS");

    // clear
    axil_write(REG_COMMAND, 32'h1, 4'hF);
    for (int i = 0; i < 5; i++) begin
      expect_register(REG_GROUPS_IN + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, {names[i], " after CLEAR"});
    end
    expect_register(REG_STATUS, 32'h0, 32'h3, "STATUS after CLEAR");
    $display("counters: match the case, and CLEAR zeroes them");
  endtask

  // cycles per matrix from report first to report last, rounded up
  function automatic longint unsigned cycles_per_matrix(input int first, input int last);
    longint unsigned span;
    longint unsigned count;

    span = report_cycle[last - 1] - report_cycle[first - 1];
    count = longint'(last - first);
    return (span + count - 1) / count;
  endfunction

  // workload and ingest48
  // The workload figure spans reports 50 to 150. A case with fewer reports
  // is measured from its first quarter to its end.
  task automatic run_sustained();
    int              first;
    int              last;
    longint unsigned figure;

    report_ready = 1'b1;
    repeat (shift) clk_step();
    send_case_traffic();
    wait_reports();
    first = 50;
    last = 150;
    if (reports_total < 150) begin
      first = reports_total / 4;
      last = reports_total;
    end
    if (first < 1 || last - first < 20) begin
      fail($sformatf("the case has %0d reports, too few for the figure", reports_total));
    end
    figure = cycles_per_matrix(first, last);
    $display("ingest: %0d stall cycles after the first beat", ingest_stalls);
    $display("figure: reports %0d to %0d, cycles %0d to %0d", first, last,
             report_cycle[first - 1], report_cycle[last - 1]);
    if (test_name == "workload") begin
      $display("FIGURE cycles_per_matrix %0d", figure);
    end else begin
      $display("FIGURE cycles_per_matrix_48re %0d", figure);
      if (figure < 220 || figure > 240) begin
        fail($sformatf("%0d cycles per matrix at 48 REs, outside 220 to 240", figure));
      end
      if (ingest_stalls != 0) begin
        fail($sformatf("ce_tready fell for %0d cycles in a back-to-back stream of well-formed groups",
                       ingest_stalls));
      end
    end
  endtask

  // clk-domain reset in mid-group
  task automatic run_reset_clk();
    int          segment_beats;
    int          segment_reports;
    logic [63:0] dropped_report;

    segment_beats = config_words[CFG_BEATS_0][31:0];
    segment_reports = config_words[CFG_REPORTS_0][31:0];
    if (beats[segment_beats - 1][284] || !beats[segment_beats][283]) begin
      fail("segment 0 must end inside a group and segment 1 must open with a group start");
    end

    // segment 0, last report held back
    report_ready = 1'b1;
    ready_limit = segment_reports;
    send_beats(0, segment_beats);
    $display("reset_clk: segment 0 sent, %0d beats", segment_beats);
    while (!(reports_taken == segment_reports && rpt_tvalid)) begin
      clk_step();
    end
    repeat (4) clk_step();
    dropped_report = rpt_tdata;
    $display("reset_clk: report %0d held back: %s", segment_reports + 1, describe_report(dropped_report));

    // rst_n alone, with register reads while it is low
    rst_n = 1'b0;
    $display("reset_clk: rst_n asserted at cycle %0d", cycle);
    repeat (8) clk_step();
    expect_register(REG_ID, PARTITION_ID, 32'hFFFF_FFFF, "ID during the clk-domain reset");
    expect_register(REG_THRESHOLD, config_words[CFG_THRESHOLD][31:0], 32'hFFFF,
                    "THRESHOLD during the clk-domain reset");
    expect_register(REG_SWEEP_CAP, config_words[CFG_SWEEP_CAP][31:0], 32'h7,
                    "SWEEP_CAP during the clk-domain reset");
    expect_register(REG_GROUPS_IN, 32'h0, 32'hFFFF_FFFF, "GROUPS_IN during the clk-domain reset");
    repeat (4) cfg_step();

    // release, with a beat and a read in the first cycle
    rst_n = 1'b1;
    ready_limit = MAX_REPORTS;
    $display("reset_clk: rst_n released at cycle %0d", cycle);
    fork
      send_beats(segment_beats, config_words[CFG_BEATS_1][31:0]);
      begin
        expect_register(REG_GROUPS_IN, 32'h0, 32'hFFFF_FFFF, "GROUPS_IN just after the clk-domain reset");
        expect_register(REG_REPORTS_SENT, 32'h0, 32'hFFFF_FFFF,
                        "REPORTS_SENT just after the clk-domain reset");
      end
    join
    wait_reports();
    if (expected[segment_reports][63:0] == dropped_report) begin
      $display("reset_clk: note, the dropped report equals the first report of segment 1");
    end
  endtask

  // leave a write and a read waiting on their responses
  task automatic hold_open_transfers();
    int address_start;
    int data_start;
    int request_start;

    cfg_align();
    address_start = address_count;
    data_start = data_count;
    request_start = read_request_count;
    axil_awaddr = 12'h018;
    axil_wdata = 32'hFFFF_FFFF;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    while (axil_awvalid || axil_wvalid || axil_arvalid) begin
      cfg_step();
      if (address_count != address_start) begin
        axil_awvalid = 1'b0;
      end
      if (data_count != data_start) begin
        axil_wvalid = 1'b0;
      end
      if (read_request_count != request_start) begin
        axil_arvalid = 1'b0;
      end
    end
    while (!(axil_bvalid && axil_rvalid)) begin
      cfg_step();
    end
    $display("reset_cfg: a write response and read data are waiting");
  endtask

  // cfg_clk-domain reset in mid-traffic
  // The reset must end the waiting transfers, so a response that is still
  // offered after it fails the run.
  task automatic run_reset_cfg();
    report_ready = 1'b1;
    axil_write(REG_COMMAND, 32'h1, 4'hF);
    $display("reset_cfg: CLEAR written before traffic");
    fork
      send_beats(0, beats_total);
      begin
        while (groups_sent <= config_words[CFG_CASE][31:0]) begin
          clk_step();
        end

        // Pause ingest first. Only the reset can enable it again, so a
        // reset that leaves CTRL alone stops the run.
        axil_write(REG_CTRL, 32'h0, 4'hF);
        repeat (2) clk_step();
        if (ce_tready) begin
          fail("ce_tready still high after CTRL.ENABLE was written 0");
        end
        hold_open_transfers();
        cfg_rst_n = 1'b0;
        $display("reset_cfg: cfg_rst_n asserted at cycle %0d, %0d beats sent", cycle, beats_sent);
        repeat (10) cfg_step();
        cfg_rst_n = 1'b1;
        $display("reset_cfg: cfg_rst_n released at cycle %0d", cycle);
        expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after the cfg_clk-domain reset");
        expect_register(REG_THRESHOLD, 32'h0, 32'hFFFF, "THRESHOLD after the cfg_clk-domain reset");
        expect_register(REG_SWEEP_CAP, 32'h6, 32'h7, "SWEEP_CAP after the cfg_clk-domain reset");
        expect_register(REG_ID, PARTITION_ID, 32'hFFFF_FFFF, "ID after the cfg_clk-domain reset");
        if (config_words[CFG_THRESHOLD][31:0] != 32'h0 || config_words[CFG_SWEEP_CAP][31:0] != 32'h6) begin
          axil_write(REG_THRESHOLD, config_words[CFG_THRESHOLD][31:0], 4'hF);
          axil_write(REG_SWEEP_CAP, config_words[CFG_SWEEP_CAP][31:0], 4'hF);
          $display("reset_cfg: threshold and sweep cap written again");
        end
      end
    join
    wait_reports();
  endtask

  // ports closed on one edge of clk and of cfg_clk
  task automatic expect_closed(input string when);
    if (ce_tready || rpt_tvalid) begin
      fail($sformatf("ce_tready %b, rpt_tvalid %b %s", ce_tready, rpt_tvalid, when));
    end
    if (axil_awready || axil_wready || axil_arready) begin
      fail($sformatf("AXI4-Lite ready high %s (aw %b, w %b, ar %b)", when, axil_awready,
                     axil_wready, axil_arready));
    end
  endtask

  // both resets with the synchronizers bypassed
  // Without the bypass the domains enter reset two edges after the reset
  // pins fall and leave it four edges after they rise, so each check below
  // falls inside that delay.
  task automatic run_test_mode_reset();
    int          request_start;
    logic [31:0] data;

    axil_write(REG_THRESHOLD, 32'h0000_5A5A, 4'hF);
    expect_register(REG_THRESHOLD, 32'h0000_5A5A, 32'hFFFF, "THRESHOLD before the test-mode reset");
    test_mode = 1'b1;
    cfg_align();
    if (!ce_tready) begin
      fail("ce_tready is low on an idle, enabled partition before the test-mode reset");
    end

    // assert both resets with a read offered
    request_start = read_request_count;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    $display("test_mode: both resets asserted at cycle %0d with test_mode 1", cycle);
    for (int i = 1; i <= 8; i++) begin
      clk_step();
      expect_closed($sformatf("%0d clk edges into a reset with test_mode 1", i));
    end

    // release, and ingest must be ready one edge later
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("test_mode: both resets released at cycle %0d", cycle);
    repeat (2) clk_step();
    if (!ce_tready) begin
      fail("ce_tready is still low two clk edges after a reset with test_mode 1");
    end

    // the offered read completes after the release
    while (read_request_count == request_start) begin
      cfg_step();
    end
    axil_arvalid = 1'b0;
    wait_read_data(data);
    if (data != PARTITION_ID) begin
      fail($sformatf("ID read across the test-mode reset returned 0x%08h", data));
    end

    // Return to functional mode once both synchronizers have released,
    // four edges of each clock after the pins rose. The domains must then
    // stay out of reset.
    while (clk_edges < 4 || cfg_edges < 4) begin
      clk_step();
    end
    test_mode = 1'b0;
    for (int i = 0; i < 8; i++) begin
      clk_step();
      if (!ce_tready) begin
        fail("ce_tready fell when test_mode returned to 0 after the reset");
      end
    end
    expect_register(REG_THRESHOLD, 32'h0, 32'hFFFF, "THRESHOLD after the test-mode reset");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after the test-mode reset");
    expect_register(REG_SWEEP_CAP, 32'h6, 32'h7, "SWEEP_CAP after the test-mode reset");
    $display("test_mode: ports closed from the first edge, open one edge after release, defaults read back");
  endtask

  // reports held for the first cycles of traffic
  task automatic run_backpressure();
    report_ready = 1'b0;
    fork
      send_case_traffic();
      begin
        repeat (config_words[CFG_CASE][31:0]) clk_step();
        report_ready = 1'b1;
        $display("backpressure: rpt_tready raised at cycle %0d with %0d beats sent", cycle, beats_sent);
      end
    join
    wait_reports();
  endtask

  // every other case
  task automatic run_plain();
    report_ready = 1'b1;
    repeat (shift) clk_step();
    send_case_traffic();
    wait_reports();
  endtask

  // test sequence
  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ce_tvalid = 1'b0;
    ce_tdata = '0;
    ce_tuser = '0;
    ce_tlast = 1'b0;
    rpt_tready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("cases=%s", cases_root));
    $display("run: test %s, shift %0d", test_name, shift);
    load_case();

    power_on_reset();
    check_reset_values();
    configure();

    case (test_name)
      "workload", "ingest48": run_sustained();
      "reset_clk": run_reset_clk();
      "reset_cfg": run_reset_cfg();
      "backpressure": run_backpressure();
      "threshold", "corner", "fullscale", "counters", "selection", "one_sweep": run_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_counters();
    if (test_name == "reset_clk") begin
      run_test_mode_reset();
    end
    if (beats_sent != beats_total) begin
      fail($sformatf("%0d of %0d beats were sent", beats_sent, beats_total));
    end
    $display("summary: %0d beats, %0d reports, %0d register transfers, %0d ingest stall cycles, %0d cycles",
             beats_sent, reports_taken, axil_transfers, ingest_stalls, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
