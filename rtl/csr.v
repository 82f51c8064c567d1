// Configuration and status registers

module csr (
  input  wire        cfg_clk,
  input  wire        cfg_rst,
  input  wire        clk,
  input  wire        rst,

  input  wire        axil_awvalid,
  output wire        axil_awready,
  input  wire [11:0] axil_awaddr,
  input  wire        axil_wvalid,
  output wire        axil_wready,
  input  wire [31:0] axil_wdata,
  input  wire [3:0]  axil_wstrb,
  output wire        axil_bvalid,
  input  wire        axil_bready,
  output wire [1:0]  axil_bresp,
  input  wire        axil_arvalid,
  output wire        axil_arready,
  input  wire [11:0] axil_araddr,
  output wire        axil_rvalid,
  input  wire        axil_rready,
  output wire [31:0] axil_rdata,
  output wire [1:0]  axil_rresp,

  output wire        enable,
  output wire [15:0] threshold,
  output wire [2:0]  sweep_cap,

  input  wire        ev_group_in,
  input  wire        ev_group_dropped,
  input  wire        ev_matrix_done,
  input  wire        ev_report_sent,
  input  wire        ev_closed_drop
);

  localparam [31:0] PARTITION_ID = 32'h51535644;

  localparam [9:0] WORD_ID                = 10'h000;
  localparam [9:0] WORD_CTRL              = 10'h001;
  localparam [9:0] WORD_THRESHOLD         = 10'h002;
  localparam [9:0] WORD_SWEEP_CAP         = 10'h003;
  localparam [9:0] WORD_COMMAND           = 10'h004;
  localparam [9:0] WORD_STATUS            = 10'h005;
  localparam [9:0] WORD_GROUPS_IN         = 10'h008;
  localparam [9:0] WORD_GROUPS_DROPPED    = 10'h009;
  localparam [9:0] WORD_MATRICES_DONE     = 10'h00a;
  localparam [9:0] WORD_REPORTS_SENT      = 10'h00b;
  localparam [9:0] WORD_CLOSED_USER_DROPS = 10'h00c;

  // Write channel

  // Ready is raised in the cycle after both valids are seen, so that no
  // input reaches an AXI4-Lite output within one cfg_clk period.
  reg write_ready;
  reg write_response;

  wire       write_accept = write_ready & axil_awvalid & axil_wvalid;
  wire [9:0] write_word   = axil_awaddr[11:2];

  assign axil_awready = write_ready & ~cfg_rst;
  assign axil_wready  = write_ready & ~cfg_rst;
  assign axil_bvalid  = write_response;
  assign axil_bresp   = 2'b00;

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= axil_awvalid & axil_wvalid & ~write_ready & ~write_response;
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Configuration registers

  reg        ctrl_enable;
  reg [15:0] threshold_value;
  reg [2:0]  sweep_cap_value;
  reg        clear_pulse;

  wire write_byte0 = write_accept & axil_wstrb[0];
  wire write_byte1 = write_accept & axil_wstrb[1];

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctrl_enable     <= 1'b1;
      threshold_value <= 16'd0;
      sweep_cap_value <= 3'd6;
    end else begin
      if (write_byte0 & (write_word == WORD_CTRL)) begin
        ctrl_enable <= axil_wdata[0];
      end
      if (write_byte0 & (write_word == WORD_THRESHOLD)) begin
        threshold_value[7:0] <= axil_wdata[7:0];
      end
      if (write_byte1 & (write_word == WORD_THRESHOLD)) begin
        threshold_value[15:8] <= axil_wdata[15:8];
      end
      if (write_byte0 & (write_word == WORD_SWEEP_CAP)) begin
        sweep_cap_value <= axil_wdata[2:0];
      end
    end
  end

  // Hold CLEAR high for one cfg_clk period. The clk domain acts on the
  // rising edge, and a reset value of zero cannot make an edge.
  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= write_byte0 & (write_word == WORD_COMMAND) & axil_wdata[0];
    end
  end

  assign enable    = ctrl_enable;
  assign threshold = threshold_value;
  assign sweep_cap = sweep_cap_value;

  // Counters and status

  // The edge detector samples the pulse in clk reset too. Were it reset, a
  // pulse that spans the end of a clk reset would act a second time.
  reg  clear_seen;
  wire clear_now = clear_pulse & ~clear_seen;

  always @(posedge clk) begin
    clear_seen <= clear_pulse;
  end

  reg [31:0] groups_in;
  reg [31:0] groups_dropped;
  reg [31:0] matrices_done;
  reg [31:0] reports_sent;
  reg [31:0] closed_user_drops;
  reg [1:0]  status;

  always @(posedge clk) begin
    if (rst | clear_now) begin
      groups_in         <= 32'd0;
      groups_dropped    <= 32'd0;
      matrices_done     <= 32'd0;
      reports_sent      <= 32'd0;
      closed_user_drops <= 32'd0;
      status            <= 2'b00;
    end else begin
      if (ev_group_in) begin
        groups_in <= groups_in + 32'd1;
      end
      if (ev_group_dropped) begin
        groups_dropped <= groups_dropped + 32'd1;
      end
      if (ev_matrix_done) begin
        matrices_done <= matrices_done + 32'd1;
      end
      if (ev_report_sent) begin
        reports_sent <= reports_sent + 32'd1;
      end
      if (ev_closed_drop) begin
        closed_user_drops <= closed_user_drops + 32'd1;
      end
      status <= status | {ev_closed_drop, ev_group_dropped};
    end
  end

  // Read channel

  reg        read_ready;
  reg        read_valid;
  reg [31:0] read_data;
  reg [31:0] read_value;

  wire       read_accept = read_ready & axil_arvalid;
  wire [9:0] read_word   = axil_araddr[11:2];

  assign axil_arready = read_ready & ~cfg_rst;
  assign axil_rvalid  = read_valid;
  assign axil_rdata   = read_data;
  assign axil_rresp   = 2'b00;

  // select the register, clk-domain ones over the timed path
  always @(*) begin
    case (read_word)
      WORD_ID:                read_value = PARTITION_ID;
      WORD_CTRL:              read_value = {31'd0, ctrl_enable};
      WORD_THRESHOLD:         read_value = {16'd0, threshold_value};
      WORD_SWEEP_CAP:         read_value = {29'd0, sweep_cap_value};
      WORD_STATUS:            read_value = {30'd0, status};
      WORD_GROUPS_IN:         read_value = groups_in;
      WORD_GROUPS_DROPPED:    read_value = groups_dropped;
      WORD_MATRICES_DONE:     read_value = matrices_done;
      WORD_REPORTS_SENT:      read_value = reports_sent;
      WORD_CLOSED_USER_DROPS: read_value = closed_user_drops;
      default:                read_value = 32'd0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= axil_arvalid & ~read_ready & ~read_valid;
      if (read_accept) begin
        read_valid <= 1'b1;
      end else if (axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (read_accept) begin
      read_data <= read_value;
    end
  end

endmodule
