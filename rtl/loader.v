// Context loader

module loader (
  input  wire        clk,
  input  wire        rst,

  // configuration, cfg_clk domain
  input  wire [15:0] threshold,
  input  wire [2:0]  sweep_cap,

  // port-buffer slots
  input  wire [6:0]  slots_filled,
  output reg         slot_release,
  output reg         rd_en,
  output wire [7:0]  rd_addr,
  input  wire        rd_ack,
  input  wire [63:0] rd_data0,
  input  wire [63:0] rd_data1,
  input  wire [63:0] rd_data2,
  input  wire [63:0] rd_data3,

  // free entries and contexts
  input  wire [9:0]  entry_free,
  input  wire [9:0]  context_free,
  output reg  [3:0]  load_index,

  // result-buffer reservation
  output reg         reserve,
  output wire [3:0]  reserve_index,
  output wire        reserve_empty,
  output reg  [6:0]  reserve_user,
  output reg  [15:0] reserve_noise,
  output reg         reserve_first,
  output reg         reserve_last,
  output reg  [5:0]  reserve_count,
  output reg  [3:0]  reserve_exponent,

  // column-store writes
  output reg         ld_wr_valid,
  output reg  [5:0]  ld_wr_addr,
  output reg  [63:0] ld_wr_data0,
  output reg  [63:0] ld_wr_data1,
  output reg  [63:0] ld_wr_data2,
  output reg  [63:0] ld_wr_data3,
  input  wire        ld_wr_ready,

  // context table entry
  output reg         ctx_load,
  output reg  [3:0]  ctx_load_index,
  output reg  [15:0] ctx_load_tau2,
  output reg  [2:0]  ctx_load_cap
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] READ    = 2'd1;
  localparam [1:0] PREPARE = 2'd2;
  localparam [1:0] WRITE   = 2'd3;

  // identity V in Q1.14, one in the first or the second element of a word
  localparam [63:0] V_ONE_FIRST = 64'h0000_0000_0000_4000;
  localparam [63:0] V_ONE_SECOND = 64'h0000_4000_0000_0000;

  // Working element of a mantissa: ((m << 4) + 2^(d - 1)) >>> d, with no
  // rounding term at d = 0. The sum fits 16 bits for d up to 12.
  function [15:0] align;
    input [9:0] mantissa;
    input [3:0] shift;
    reg signed [15:0] widened;
    reg signed [15:0] rounding;
    begin
      widened = {{2{mantissa[9]}}, mantissa, 4'b0000};
      rounding = (shift == 4'd0) ? 16'sd0 : (16'sd1 <<< (shift - 4'd1));
      align = (widened + rounding) >>> shift;
    end
  endfunction

  // two port-buffer elements to one column-store word
  function [63:0] align_word;
    input [39:0] raw;
    input [3:0]  shift;
    begin
      align_word = {align(raw[39:30], shift), align(raw[29:20], shift), align(raw[19:10], shift), align(raw[9:0], shift)};
    end
  endfunction

  function [3:0] larger;
    input [3:0] a;
    input [3:0] b;
    begin
      larger = (a > b) ? a : b;
    end
  endfunction

  reg [1:0]   phase;
  reg [5:0]   slot_pointer;
  reg [1:0]   read_word;
  reg         arrive_valid;
  reg [1:0]   arrive_word;
  reg [2:0]   write_word;
  reg [3:0]   slot_index;
  reg         dropped;
  reg [3:0]   exponent0;
  reg [3:0]   exponent1;
  reg [3:0]   exponent2;
  reg [3:0]   exponent3;
  reg [3:0]   shift0;
  reg [3:0]   shift1;
  reg [3:0]   shift2;
  reg [3:0]   shift3;
  reg [159:0] raw0;
  reg [159:0] raw1;
  reg [159:0] raw2;
  reg [159:0] raw3;
  reg [15:0]  slot_threshold;
  reg [2:0]   slot_cap;
  reg [15:0]  tau_high;
  reg [15:0]  tau_cross;
  reg [15:0]  tau_low;
  reg [15:0]  tau2;

  wire [3:0] next_index = (load_index == 4'd9) ? 4'd0 : load_index + 4'd1;
  wire start = (phase == IDLE) && (slots_filled != 7'd0) && entry_free[load_index] && context_free[load_index];
  wire accept = ld_wr_valid && ld_wr_ready;
  wire last_arrival = arrive_valid && (arrive_word == 2'd3);
  wire take_word = (phase == PREPARE) || (accept && (write_word < 3'd3));

  assign rd_addr = {slot_pointer, read_word};

  // step through the load
  always @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      rd_en <= 1'b0;
      ld_wr_valid <= 1'b0;
      load_index <= 4'd0;
      slot_pointer <= 6'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;
            rd_en <= 1'b1;
          end
        end
        READ: begin
          if (rd_ack && (read_word == 2'd3)) begin
            rd_en <= 1'b0;
          end
          if (last_arrival) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          load_index <= next_index;
          slot_pointer <= slot_pointer + 6'd1;
          if (dropped) begin
            phase <= IDLE;
          end else begin
            phase <= WRITE;
            ld_wr_valid <= 1'b1;
          end
        end
        WRITE: begin
          if (accept && (write_word == 3'd5)) begin
            phase <= IDLE;
            ld_wr_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // read the slot, repeating refused reads
  always @(posedge clk) begin
    if (start) begin
      read_word <= 2'd0;
    end else if (rd_ack) begin
      read_word <= read_word + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= rd_ack;
    end
  end

  always @(posedge clk) begin
    if (rd_ack) begin
      arrive_word <= read_word;
    end
  end

  // Shift each word in from the top, so word 0 sits at the bottom after
  // four arrivals and the writes take the words out in order.
  always @(posedge clk) begin
    if (arrive_valid) begin
      raw0 <= {rd_data0[39:0], raw0[159:40]};
      raw1 <= {rd_data1[39:0], raw1[159:40]};
      raw2 <= {rd_data2[39:0], raw2[159:40]};
      raw3 <= {rd_data3[39:0], raw3[159:40]};
    end else if (take_word) begin
      raw0 <= {40'd0, raw0[159:40]};
      raw1 <= {40'd0, raw1[159:40]};
      raw2 <= {40'd0, raw2[159:40]};
      raw3 <= {40'd0, raw3[159:40]};
    end
  end

  // capture the group header
  always @(posedge clk) begin
    if (arrive_valid && (arrive_word == 2'd0)) begin
      exponent0 <= rd_data0[43:40];
      exponent1 <= rd_data1[43:40];
      exponent2 <= rd_data2[43:40];
      exponent3 <= rd_data3[43:40];
      reserve_count <= rd_data0[49:44];
      dropped <= rd_data0[50];
    end
    if (arrive_valid && (arrive_word == 2'd1)) begin
      reserve_user <= rd_data0[46:40];
      reserve_first <= rd_data0[47];
      reserve_last <= rd_data0[48];
    end
    if (arrive_valid && (arrive_word == 2'd2)) begin
      reserve_noise <= rd_data0[55:40];
    end
  end

  // Alignment shifts follow the exponents by one cycle. Word 0 arrives three
  // cycles before word 3, so they are settled when the writes start.
  wire [3:0] exponent_max = larger(larger(exponent0, exponent1), larger(exponent2, exponent3));

  always @(posedge clk) begin
    reserve_exponent <= exponent_max;
    shift0 <= exponent_max - exponent0;
    shift1 <= exponent_max - exponent1;
    shift2 <= exponent_max - exponent2;
    shift3 <= exponent_max - exponent3;
  end

  // Reserve and release in the cycle after the last word arrives. The
  // release must reach ingest's count before the next start is decided.
  always @(posedge clk) begin
    if (rst) begin
      reserve <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      reserve <= last_arrival;
      slot_release <= last_arrival;
    end
  end

  assign reserve_index = load_index;
  assign reserve_empty = dropped;

  // prepare the column-store words
  always @(posedge clk) begin
    if (phase == PREPARE) begin
      write_word <= 3'd0;
      slot_index <= load_index;
      ld_wr_addr <= {load_index, 2'b00} + {1'b0, load_index, 1'b0};
    end else if (accept) begin
      write_word <= write_word + 3'd1;
      ld_wr_addr <= ld_wr_addr + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (take_word) begin
      ld_wr_data0 <= align_word(raw0[39:0], shift0);
      ld_wr_data1 <= align_word(raw1[39:0], shift1);
      ld_wr_data2 <= align_word(raw2[39:0], shift2);
      ld_wr_data3 <= align_word(raw3[39:0], shift3);
    end else if (accept && (write_word == 3'd3)) begin
      ld_wr_data0 <= V_ONE_FIRST;
      ld_wr_data1 <= V_ONE_SECOND;
      ld_wr_data2 <= 64'd0;
      ld_wr_data3 <= 64'd0;
    end else if (accept && (write_word == 3'd4)) begin
      ld_wr_data0 <= 64'd0;
      ld_wr_data1 <= 64'd0;
      ld_wr_data2 <= V_ONE_FIRST;
      ld_wr_data3 <= V_ONE_SECOND;
    end
  end

  // Sample the configuration when the slot read starts, so each matrix
  // takes its threshold and cap at one instant. The square is settled long
  // before the last write.
  always @(posedge clk) begin
    if (start) begin
      slot_threshold <= threshold;
      slot_cap <= (sweep_cap == 3'd0) ? 3'd1 : (sweep_cap > 3'd6) ? 3'd6 : sweep_cap;
    end
  end

  // square the threshold in two stages
  always @(posedge clk) begin
    tau_high <= slot_threshold[15:8] * slot_threshold[15:8];
    tau_cross <= slot_threshold[15:8] * slot_threshold[7:0];
    tau_low <= slot_threshold[7:0] * slot_threshold[7:0];
  end

  wire [31:0] tau_square = {tau_high, 16'd0} + {7'd0, tau_cross, 9'd0} + {16'd0, tau_low} + 32'd32768;

  always @(posedge clk) begin
    tau2 <= tau_square[31:16];
  end

  // Enter the context in the table after the last write. That word reaches
  // the SRAM through the crossbar's write register at the edge that makes
  // the context ready, and its first read comes two cycles later at least.
  always @(posedge clk) begin
    if (rst) begin
      ctx_load <= 1'b0;
    end else begin
      ctx_load <= (phase == WRITE) && accept && (write_word == 3'd5);
    end
  end

  always @(posedge clk) begin
    if ((phase == WRITE) && accept && (write_word == 3'd5)) begin
      ctx_load_index <= slot_index;
      ctx_load_tau2 <= tau2;
      ctx_load_cap <= slot_cap;
    end
  end

endmodule
