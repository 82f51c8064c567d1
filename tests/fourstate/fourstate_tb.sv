// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam int RESET_CFG_CYCLES = 8;
  localparam int ACTED_EDGES      = 4;
  localparam int IDLE_CYCLES      = 400;
  localparam int SIGNALS          = 8;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;

  logic         ce_tvalid = 1'b0;
  wire          ce_tready;
  logic [255:0] ce_tdata = '0;
  logic [27:0]  ce_tuser = '0;
  logic         ce_tlast = 1'b0;

  wire          rpt_tvalid;
  logic         rpt_tready = 1'b0;
  wire  [63:0]  rpt_tdata;
  wire          rpt_tlast;

  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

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

  // clocks
  // cfg_clk toggles on every rising clk edge, as in the top-level testbench
  initial begin
    forever begin
      #0.445;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.444;
      clk = 1'b0;
    end
  end

  // edges since the resets were asserted
  int clk_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // control outputs and their domains
  string names [SIGNALS] = '{"ce_tready", "rpt_tvalid", "rpt_tlast", "axil_awready",
                             "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"};
  bit    cfg_domain [SIGNALS] = '{0, 0, 0, 1, 1, 1, 1, 1};
  wire [SIGNALS-1:0] levels = {axil_rvalid, axil_arready, axil_bvalid, axil_wready,
                               axil_awready, rpt_tlast, rpt_tvalid, ce_tready};

  // forced x for the bad run
`ifdef FOURSTATE_BAD
  initial begin
    wait (rst_n === 1'b1);
    repeat (50) @(negedge clk);
    $display("fourstate: forcing axil_rvalid to x at %0.3f ns", $realtime);
    force axil_rvalid = 1'bx;
  end
`endif

  // judge every falling clk edge once each domain's reset has acted
  int  checks = 0;
  bit  failed = 1'b0;

  always @(negedge clk) begin
    for (int i = 0; i < SIGNALS; i++) begin
      if (!failed && (cfg_domain[i] ? cfg_edges : clk_edges) >= ACTED_EDGES) begin
        checks++;
        if (levels[i] === 1'bx || levels[i] === 1'bz) begin
          failed = 1'b1;
          $display("FOURSTATE FAIL %s is %s at %0.3f ns, clk edge %0d after reset assertion",
                   names[i], levels[i] === 1'bz ? "z" : "x", $realtime, clk_edges);
          $finish;
        end
      end
    end
  end

  // reset, release and idle
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("fourstate: both resets asserted at 0 ns, scan_en 0, test_mode 0, registers uninitialised");

    repeat (2 * RESET_CFG_CYCLES) @(negedge clk);
    while (cfg_clk) begin
      @(negedge clk);
    end
    $display("fourstate: outputs known in reset: ce_tready %b, rpt_tvalid %b, axil_awready %b, axil_arready %b",
             ce_tready, rpt_tvalid, axil_awready, axil_arready);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("fourstate: both resets released at %0.3f ns, after %0d clk and %0d cfg_clk edges",
             $realtime, clk_edges, cfg_edges);

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 100 == 0) begin
        $display("fourstate: %0d idle cycles after release, %0d checks, outputs %b",
                 cycle, checks, levels);
      end
    end

    // Ingest is enabled by default with every slot free, so it must be ready.
    if (ce_tready !== 1'b1) begin
      $display("FOURSTATE FAIL ce_tready is %b, not 1, at %0.3f ns on an idle, enabled partition",
               ce_tready, $realtime);
      $finish;
    end
    $display("fourstate: %0d checks of %0d signals, none x or z", checks, SIGNALS);
    $display("FOURSTATE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2000;
    $display("FOURSTATE FAIL watchdog: the run did not end by %0.3f ns", $realtime);
    $finish;
  end

endmodule
