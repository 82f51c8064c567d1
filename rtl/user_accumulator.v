// Per-user accumulation and reports

module user_accumulator (
  input  wire        clk,
  input  wire        rst,
  input  wire        head_ready,
  input  wire [6:0]  head_user,
  input  wire        head_first,
  input  wire        head_last,
  input  wire        head_empty,
  input  wire [9:0]  contribution1,
  input  wire [9:0]  contribution2,
  input  wire [9:0]  contribution3,
  input  wire [9:0]  contribution4,
  input  wire [27:0] head_energy1,
  input  wire [31:0] head_energy2,
  input  wire [31:0] head_energy3,
  output wire        store_ce,
  output wire        store_we,
  output wire [7:0]  store_addr,
  output wire [63:0] store_wdata,
  input  wire [63:0] store_rdata,
  output wire        retire,
  output wire        rpt_tvalid,
  input  wire        rpt_tready,
  output wire [63:0] rpt_tdata,
  output wire        rpt_tlast,
  output reg         ev_report_sent,
  output reg         ev_closed_drop
);

  localparam IDLE    = 4'd0;
  localparam READ0   = 4'd1;
  localparam READ1   = 4'd2;
  localparam TAKE    = 4'd3;
  localparam RANK1   = 4'd4;
  localparam RANK2   = 4'd5;
  localparam RANK3   = 4'd6;
  localparam PACK3   = 4'd7;
  localparam WRITE1  = 4'd8;
  localparam FINISH  = 4'd9;

  reg [3:0]   state;
  reg [127:0] open_flags;
  reg [6:0]   user;
  reg         first;
  reg         last;
  reg         empty;
  reg         was_open;
  reg [63:0]  sums;
  reg [63:0]  fields;
  reg [1:0]   rank;
  reg [11:0]  total0;
  reg [11:0]  total1;
  reg [11:0]  total2;
  reg [11:0]  total3;

  reg         report_valid;
  reg [6:0]   report_user;
  reg [2:0]   report_rank;
  reg [3:0]   report_sri;
  reg [6:0]   report_groups;
  reg [15:0]  report_sum;

  // An entry of a closed user without the first-group flag is dropped, and
  // an empty entry of an open user leaves the user store as it is.
  wire dropped = !was_open && !first;
  wire writes = !dropped && !(empty && !first);
  wire reports = !dropped && last;
  wire report_blocked = reports && report_valid;

  // step through one entry
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_ready) begin
            state <= READ0;
          end
        end
        FINISH: begin
          if (!report_blocked) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= state + 4'd1;
        end
      endcase
    end
  end

  assign retire = (state == FINISH) && !report_blocked;

  // Read both words, then write word 0 while the energies are folded and
  // word 1 after them.
  wire write0 = (state == RANK2) && writes;
  wire write1 = (state == WRITE1) && writes;

  assign store_ce = (state == READ0) || (state == READ1) || write0 || write1;
  assign store_we = write0 || write1;
  assign store_addr = {(state == READ0) ? head_user : user, (state == READ1) || (state == WRITE1)};
  assign store_wdata = write1 ? fields : sums;

  // take the header and look up the open flag
  always @(posedge clk) begin
    if (state == READ0) begin
      user <= head_user;
      first <= head_first;
      last <= head_last;
      empty <= head_empty;
    end
    if (state == READ1) begin
      was_open <= open_flags[user];
    end
  end

  // Add the contributions to the capacity sums, or restart them. The old
  // sums are taken from the store one cycle before they are added to.
  function [15:0] add_sum;
    input [15:0] old;
    input [9:0]  contribution;
    input        restart;
    input        absent;
    reg   [16:0] total;
    begin
      total = (restart ? 17'd0 : {1'b0, old}) + (absent ? 17'd0 : {7'd0, contribution});
      add_sum = total[16] ? 16'hFFFF : total[15:0];
    end
  endfunction

  always @(posedge clk) begin
    if (state == READ1) begin
      sums <= store_rdata;
    end else if (state == TAKE) begin
      sums[15:0] <= add_sum(sums[15:0], contribution1, first, empty);
      sums[31:16] <= add_sum(sums[31:16], contribution2, first, empty);
      sums[47:32] <= add_sum(sums[47:32], contribution3, first, empty);
      sums[63:48] <= add_sum(sums[63:48], contribution4, first, empty);
    end
  end

  // pick the rank with the largest sum, ties to the lower rank
  wire [15:0] sum1 = sums[15:0];
  wire [15:0] sum2 = sums[31:16];
  wire [15:0] sum3 = sums[47:32];
  wire [15:0] sum4 = sums[63:48];
  wire        upper_first = sum2 > sum1;
  wire        upper_second = sum4 > sum3;
  wire [15:0] best_first = upper_first ? sum2 : sum1;
  wire [15:0] best_second = upper_second ? sum4 : sum3;
  wire        second_wins = best_second > best_first;

  always @(posedge clk) begin
    if (state == RANK1) begin
      rank <= second_wins ? {1'b1, upper_second} : {1'b0, upper_first};
    end
  end

  // Fold the group's energies into one rank's field: add them to the
  // stored energies, or restart from them.
  reg [18:0] fold_field;
  reg [31:0] fold_energy;

  always @(*) begin
    case (state)
      RANK1: fold_field = fields[18:0];
      RANK2: fold_field = fields[37:19];
      default: fold_field = fields[56:38];
    endcase
  end

  always @(*) begin
    case (state)
      RANK1: fold_energy = {1'b0, head_energy1[27:21], 1'b0, head_energy1[20:14],
                            1'b0, head_energy1[13:7], 1'b0, head_energy1[6:0]};
      RANK2: fold_energy = head_energy2;
      default: fold_energy = head_energy3;
    endcase
  end

  function [11:0] add_energy;
    input [2:0] exponent;
    input [3:0] mantissa;
    input [7:0] energy;
    input       restart;
    input       absent;
    reg   [10:0] stored;
    begin
      stored = {7'd0, mantissa} << exponent;
      add_energy = (restart ? 12'd0 : {1'b0, stored}) + (absent ? 12'd0 : {4'd0, energy});
    end
  endfunction

  always @(posedge clk) begin
    if ((state == RANK1) || (state == RANK2) || (state == RANK3)) begin
      total0 <= add_energy(fold_field[18:16], fold_field[3:0], fold_energy[7:0], first, empty);
      total1 <= add_energy(fold_field[18:16], fold_field[7:4], fold_energy[15:8], first, empty);
      total2 <= add_energy(fold_field[18:16], fold_field[11:8], fold_energy[23:16], first, empty);
      total3 <= add_energy(fold_field[18:16], fold_field[15:12], fold_energy[31:24], first, empty);
    end
  end

  // Store the totals with the smallest exponent for which every rounded
  // mantissa is 15 or less, and limit them to 15 at exponent 7. A total
  // rounds to 15 or less at exponent e when it is at most 15.5 * 2^e - 1,
  // or 15 at exponent 0.
  function fits;
    input [11:0] total;
    input [2:0]  exponent;
    begin
      fits = total <= ((12'd31 << exponent) >> 1) - 12'd1 + (exponent == 3'd0 ? 12'd1 : 12'd0);
    end
  endfunction

  function [3:0] mantissa_of;
    input [11:0] total;
    input [2:0]  exponent;
    reg   [11:0] halved;
    reg   [6:0]  rounded;
    begin
      halved = (exponent == 3'd0) ? {total[10:0], 1'b0} : total >> (exponent - 3'd1);
      rounded = {1'b0, halved[5:0]} + 7'd1;
      mantissa_of = (halved[11:6] != 6'd0 || rounded[6:5] != 2'd0) ? 4'd15 : rounded[4:1];
    end
  endfunction

  reg [2:0] exponent;
  integer   e;

  always @(*) begin
    exponent = 3'd7;
    for (e = 6; e >= 0; e = e - 1) begin
      if (fits(total0, e[2:0]) && fits(total1, e[2:0]) && fits(total2, e[2:0]) && fits(total3, e[2:0])) begin
        exponent = e[2:0];
      end
    end
  end

  wire [18:0] folded = {exponent,
                        mantissa_of(total3, exponent), mantissa_of(total2, exponent),
                        mantissa_of(total1, exponent), mantissa_of(total0, exponent)};

  // count the group
  wire [6:0] groups = fields[63:57];
  wire [6:0] groups_next = first ? {6'd0, !empty} :
                           (empty || (groups == 7'd127)) ? groups : groups + 7'd1;

  always @(posedge clk) begin
    if (state == TAKE) begin
      fields <= store_rdata;
    end else begin
      if (state == RANK1) begin
        fields[63:57] <= groups_next;
      end
      if (state == RANK2) begin
        fields[18:0] <= folded;
      end
      if (state == RANK3) begin
        fields[37:19] <= folded;
      end
      if (state == PACK3) begin
        fields[56:38] <= folded;
      end
    end
  end

  // Choose the SRI: the R ports with the largest mantissas of rank R,
  // ties to the lower port, or all four ports at rank 4.
  reg [15:0] sri_mantissas;

  always @(*) begin
    case (rank)
      2'd0: sri_mantissas = fields[15:0];
      2'd1: sri_mantissas = fields[34:19];
      default: sri_mantissas = fields[53:38];
    endcase
  end

  wire [3:0] m0 = sri_mantissas[3:0];
  wire [3:0] m1 = sri_mantissas[7:4];
  wire [3:0] m2 = sri_mantissas[11:8];
  wire [3:0] m3 = sri_mantissas[15:12];
  wire [1:0] place0 = {1'b0, m1 > m0} + {1'b0, m2 > m0} + {1'b0, m3 > m0};
  wire [1:0] place1 = {1'b0, m0 >= m1} + {1'b0, m2 > m1} + {1'b0, m3 > m1};
  wire [1:0] place2 = {1'b0, m0 >= m2} + {1'b0, m1 >= m2} + {1'b0, m3 > m2};
  wire [1:0] place3 = {1'b0, m0 >= m3} + {1'b0, m1 >= m3} + {1'b0, m2 >= m3};
  wire [3:0] sri = (rank == 2'd3) ? 4'b1111 : {place3 <= rank, place2 <= rank, place1 <= rank, place0 <= rank};

  reg [15:0] rank_sum;

  always @(*) begin
    case (rank)
      2'd0: rank_sum = sum1;
      2'd1: rank_sum = sum2;
      2'd2: rank_sum = sum3;
      default: rank_sum = sum4;
    endcase
  end

  // hold the report until it is taken
  wire send = retire && reports;

  always @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else if (send) begin
      report_valid <= 1'b1;
    end else if (rpt_tready) begin
      report_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      report_user <= user;
      report_rank <= {1'b0, rank} + 3'd1;
      report_sri <= sri;
      report_groups <= groups;
      report_sum <= rank_sum;
    end
  end

  assign rpt_tvalid = report_valid && !rst;
  assign rpt_tlast = rpt_tvalid;
  assign rpt_tdata = {24'd0, report_sum, 1'b0, report_groups, report_sri, 1'b0, report_rank, 1'b0, report_user};

  // open and close users
  always @(posedge clk) begin
    if (rst) begin
      open_flags <= 128'd0;
    end else if (retire && !dropped) begin
      open_flags[user] <= !last;
    end
  end

  // count the events
  always @(posedge clk) begin
    if (rst) begin
      ev_report_sent <= 1'b0;
      ev_closed_drop <= 1'b0;
    end else begin
      ev_report_sent <= rpt_tvalid && rpt_tready;
      ev_closed_drop <= retire && dropped;
    end
  end

endmodule
