// Pass scheduler and context table

module scheduler #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst,

  // loader
  input  wire [3:0]  load_index,
  input  wire        ctx_load,
  input  wire [3:0]  ctx_load_index,
  input  wire [15:0] ctx_load_tau2,
  input  wire [2:0]  ctx_load_cap,
  output wire [9:0]  context_free,

  // column-store read
  output reg         rd_en,
  output reg  [5:0]  rd_addr,

  // word at the column-store output
  output reg         fetch_valid,
  output reg         fetch_drain,
  output reg  [11:0] fetch_tag,

  // angles of the pass in the slot input register
  output reg  [15:0] slot_phi0,
  output reg  [15:0] slot_theta0,
  output reg         slot_bypass0,
  output reg  [15:0] slot_phi1,
  output reg  [15:0] slot_theta1,
  output reg         slot_bypass1,

  // angle unit
  input  wire [11:0] reduction_tag,
  output wire [15:0] reduction_tau2,
  input  wire        result_valid,
  input  wire        result_engine,
  input  wire [11:0] result_tag,
  input  wire [15:0] result_phi,
  input  wire [15:0] result_theta,
  input  wire        result_pass,
  input  wire [16:0] result_a_norm,
  input  wire [16:0] result_b_norm,
  input  wire [4:0]  result_shift,

  // final norms to the selection
  output reg         fin_valid,
  output reg  [3:0]  fin_index,
  output reg  [16:0] fin_norm0,
  output reg  [16:0] fin_norm1,
  output reg  [16:0] fin_norm2,
  output reg  [16:0] fin_norm3,
  output reg  [4:0]  fin_shift01,
  output reg  [4:0]  fin_shift23,
  output wire        ev_matrix_done
);

  localparam CONTEXTS = 10;

  // Context states. READY and DONE are the only codes with bit 0 set, so
  // that bit alone marks a context with work due.
  localparam [2:0] FREE   = 3'd0;
  localparam [2:0] READY  = 3'd1;
  localparam [2:0] ACTIVE = 3'd2;
  localparam [2:0] DONE   = 3'd3;
  localparam [2:0] DRAIN  = 3'd4;

  // Tag fields: context [3:0], word [6:4], lane [7], and the one-hot pass
  // code [11:8]: rotation of round 0, 1 or 2, or the reduction-only pass.
  localparam [3:0] CODE_ROUND0 = 4'b0001;
  localparam [3:0] CODE_ROUND1 = 4'b0010;
  localparam [3:0] CODE_ROUND2 = 4'b0100;
  localparam [3:0] CODE_REDUCE = 4'b1000;

  // one-hot first set bit of a context vector, each bit from its own OR tree
  function [CONTEXTS-1:0] first_set;
    input [CONTEXTS-1:0] bits;
    integer i;
    begin
      for (i = 0; i < CONTEXTS; i = i + 1) begin
        first_set[i] = bits[i] && !(|(bits & ((10'd1 << i) - 10'd1)));
      end
    end
  endfunction

  // index of a one-hot context vector
  function [3:0] index_of;
    input [CONTEXTS-1:0] one_hot;
    integer i;
    begin
      index_of = 4'd0;
      for (i = 0; i < CONTEXTS; i = i + 1) begin
        index_of = index_of | ({4{one_hot[i]}} & i[3:0]);
      end
    end
  endfunction

  // pass code of the context in a one-hot vector
  function [3:0] code_of;
    input [CONTEXTS-1:0]   one_hot;
    input [4*CONTEXTS-1:0] codes;
    integer i;
    begin
      code_of = 4'd0;
      for (i = 0; i < CONTEXTS; i = i + 1) begin
        code_of = code_of | ({4{one_hot[i]}} & codes[4*i +: 4]);
      end
    end
  endfunction

  // context table read buses
  wire [3*CONTEXTS-1:0]  state_bus;
  wire [16*CONTEXTS-1:0] tau2_bus;
  wire [16*CONTEXTS-1:0] phi0_bus;
  wire [16*CONTEXTS-1:0] theta0_bus;
  wire [16*CONTEXTS-1:0] phi1_bus;
  wire [16*CONTEXTS-1:0] theta1_bus;
  wire [6*CONTEXTS-1:0]  passed_bus;
  wire [CONTEXTS-1:0]    candidate;
  wire [CONTEXTS-1:0]    from_load;
  wire [CONTEXTS-1:0]    done_bus;
  wire [4*CONTEXTS-1:0]  code_bus;

  // pick, returning context and read stage registers
  reg        pick_valid;
  reg  [3:0] pick_context;
  reg        pick_drain;
  reg  [3:0] pick_code;
  reg        pick_wrapped;
  reg        return_valid;
  reg  [3:0] return_context;
  reg        return_drain;
  reg  [3:0] return_code;
  reg        return_wrapped;
  reg  [2:0] read_word;
  reg        read_lane;
  reg  [3:0] read_context;
  reg        read_drain;
  reg  [3:0] read_code;
  reg  [CONTEXTS-1:0] load_mask;

  // engine 0 result waiting for its engine 1 partner
  reg  [3:0]  held_context;
  reg  [16:0] held_a_norm;
  reg  [16:0] held_b_norm;
  reg  [4:0]  held_shift;

  // Pass issue. The context whose results came back in the last cycle is
  // issued straight from them, which saves the cycle through the table and
  // the pick, unless the waiting pick is older. A context is older when it
  // lies before the load index in cyclic order from it.
  wire       lane_done = (LANES == 2) || read_lane;
  wire       read_last = rd_en && (read_word == 3'd5) && (read_drain || lane_done);
  wire       return_older = (return_wrapped == pick_wrapped) ? (return_context < pick_context) : pick_wrapped;
  wire       use_return = return_valid && (!pick_valid || return_older);
  wire       issue = (pick_valid || return_valid) && (!rd_en || read_last);
  wire [3:0] issue_context = use_return ? return_context : pick_context;
  wire       issue_drain = use_return ? return_drain : pick_drain;
  wire [3:0] issue_code = use_return ? return_code : pick_code;

  // Decode the angle result. Each context makes its own completion test,
  // so the result goes straight to a decoder and never through the table.
  wire [3:0] result_context = result_tag[3:0];
  wire [3:0] result_code = result_tag[11:8];
  wire [1:0] reduced_round = {result_code[1], result_code[0]};
  wire [CONTEXTS-1:0] done_here;
  wire       matrix_done = |done_here;

  // keep the context table
  genvar k;
  generate
    for (k = 0; k < CONTEXTS; k = k + 1) begin : entry
      reg  [2:0]  state;
      reg         primed;
      reg  [1:0]  round;
      reg  [2:0]  sweep;
      reg  [2:0]  cap;
      reg  [15:0] tau2;
      reg  [15:0] phi0;
      reg  [15:0] theta0;
      reg  [15:0] phi1;
      reg  [15:0] theta1;
      reg  [5:0]  passed;

      wire load_here = ctx_load && (ctx_load_index == k);
      wire issue_here = issue && (issue_context == k);
      wire drained_here = read_last && read_drain && (read_context == k);
      wire result_here = result_valid && (result_context == k);
      wire [2:0] sweep_next = sweep + {2'b00, result_code[2]};
      wire converged = passed[0] && result_pass && (&passed[5:2]);

      // update the state
      always @(posedge clk) begin
        if (rst) begin
          state <= FREE;
        end else if (load_here) begin
          state <= READY;
        end else if (issue_here) begin
          state <= issue_drain ? DRAIN : ACTIVE;
        end else if (drained_here) begin
          state <= FREE;
        end else if (result_here && result_engine) begin
          state <= matrix_done ? DONE : READY;
        end
      end

      // copy the matrix parameters
      always @(posedge clk) begin
        if (load_here) begin
          tau2 <= ctx_load_tau2;
          cap <= ctx_load_cap;
        end
      end

      // advance round, sweep and flags
      always @(posedge clk) begin
        if (load_here) begin
          primed <= 1'b0;
          round <= 2'd0;
          sweep <= 3'd0;
          passed <= 6'd0;
        end else if (result_here) begin
          if (result_engine) begin
            primed <= 1'b1;
            round <= reduced_round;
            sweep <= sweep_next;
          end
          if (reduced_round == 2'd0) begin
            passed[{2'b00, result_engine}] <= result_pass;
          end
          if (reduced_round == 2'd1) begin
            passed[{2'b01, result_engine}] <= result_pass;
          end
          if (reduced_round == 2'd2) begin
            passed[{2'b10, result_engine}] <= result_pass;
          end
        end
      end

      // store the next round's angles
      always @(posedge clk) begin
        if (result_here && !result_engine) begin
          phi0 <= result_phi;
          theta0 <= result_theta;
        end
        if (result_here && result_engine) begin
          phi1 <= result_phi;
          theta1 <= result_theta;
        end
      end

      assign done_here[k] = result_here && (reduced_round == 2'd0) && ((sweep_next == cap) || converged);
      assign state_bus[3*k +: 3] = state;
      assign tau2_bus[16*k +: 16] = tau2;
      assign phi0_bus[16*k +: 16] = phi0;
      assign theta0_bus[16*k +: 16] = theta0;
      assign phi1_bus[16*k +: 16] = phi1;
      assign theta1_bus[16*k +: 16] = theta1;
      assign passed_bus[6*k +: 6] = passed;

      assign candidate[k] = state[0];
      assign from_load[k] = candidate[k] && load_mask[k];
      assign done_bus[k] = state[0] && state[1];
      assign code_bus[4*k +: 4] = (state == DONE) ? 4'b0000 :
                                  !primed ? CODE_REDUCE :
                                  (round == 2'd1) ? CODE_ROUND1 :
                                  (round == 2'd2) ? CODE_ROUND2 :
                                  CODE_ROUND0;
      assign context_free[k] = state == FREE;
    end
  endgenerate

  // Pick the oldest context with a pass or a drain due. Contexts are loaded
  // in index order, so the oldest is the first found from the load index.
  // The mask of contexts at or above the load index lags it by a cycle,
  // which only affects the order.
  always @(posedge clk) begin
    load_mask <= {CONTEXTS{1'b1}} << load_index;
  end

  wire [CONTEXTS-1:0] chosen = (|from_load) ? first_set(from_load) : first_set(candidate);
  wire [3:0]          chosen_code = code_of(chosen, code_bus);

  // The pick is one cycle old when it is used. Every pass or drain lasts at
  // least two cycles, so the context issued last is never picked again.
  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |candidate;
    end
  end

  always @(posedge clk) begin
    pick_context <= index_of(chosen);
    pick_drain <= |(chosen & done_bus);
    pick_code <= chosen_code;
    pick_wrapped <= !(|from_load);
  end

  // take the returning context
  always @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= result_valid && result_engine;
    end
  end

  always @(posedge clk) begin
    return_context <= result_context;
    return_wrapped <= result_context < load_index;
    return_drain <= matrix_done;
    return_code <= matrix_done ? 4'b0000 :
                   (reduced_round == 2'd1) ? CODE_ROUND1 :
                   (reduced_round == 2'd2) ? CODE_ROUND2 :
                   CODE_ROUND0;
  end

  // run the read stage
  always @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else if (issue) begin
      rd_en <= 1'b1;
    end else if (read_last) begin
      rd_en <= 1'b0;
    end
  end

  // step the read address and tag
  always @(posedge clk) begin
    if (issue) begin
      rd_addr <= {issue_context, 2'b00} + {1'b0, issue_context, 1'b0} + (issue_drain ? 6'd4 : 6'd0);
      read_word <= issue_drain ? 3'd4 : 3'd0;
      read_lane <= 1'b0;
      read_context <= issue_context;
      read_drain <= issue_drain;
      read_code <= issue_code;
    end else if (rd_en) begin
      if (read_drain || lane_done) begin
        rd_addr <= rd_addr + 6'd1;
        read_word <= read_word + 3'd1;
        read_lane <= 1'b0;
      end else begin
        read_lane <= 1'b1;
      end
    end
  end

  // follow the column-store output
  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= rd_en;
    end
  end

  always @(posedge clk) begin
    if (rd_en) begin
      fetch_drain <= read_drain;
      fetch_tag <= {read_code, read_lane, read_word, read_context};
    end
  end

  // Load the angles when the first word of a pass moves into the slot input
  // register. The table entry cannot change while its context is in a pass.
  wire       fetch_first = fetch_valid && !fetch_drain && (fetch_tag[7:4] == 4'd0);
  wire [3:0] fetch_context = fetch_tag[3:0];
  wire [3:0] fetch_code = fetch_tag[11:8];
  wire [5:0] fetch_passed = passed_bus[6*fetch_context +: 6];

  always @(posedge clk) begin
    if (fetch_first) begin
      slot_phi0 <= phi0_bus[16*fetch_context +: 16];
      slot_theta0 <= theta0_bus[16*fetch_context +: 16];
      slot_phi1 <= phi1_bus[16*fetch_context +: 16];
      slot_theta1 <= theta1_bus[16*fetch_context +: 16];
      slot_bypass0 <= fetch_code[3] || (fetch_code[0] && fetch_passed[0]) || (fetch_code[1] && fetch_passed[2]) || (fetch_code[2] && fetch_passed[4]);
      slot_bypass1 <= fetch_code[3] || (fetch_code[0] && fetch_passed[1]) || (fetch_code[1] && fetch_passed[3]) || (fetch_code[2] && fetch_passed[5]);
    end
  end

  // look up the request threshold
  assign reduction_tau2 = tau2_bus[16*reduction_tag[3:0] +: 16];

  // Hold engine 0's result for the completion decision. The angle unit
  // returns engine 1's result in the next cycle, so one register serves
  // every context, and the assertion below checks the pairing.
  always @(posedge clk) begin
    if (result_valid && !result_engine) begin
      held_context <= result_context;
    end
    if (result_valid && !result_engine && (reduced_round == 2'd0)) begin
      held_a_norm <= result_a_norm;
      held_b_norm <= result_b_norm;
      held_shift <= result_shift;
    end
  end

  // send the final norms
  always @(posedge clk) begin
    if (rst) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= result_valid && result_engine && matrix_done;
    end
  end

  always @(posedge clk) begin
    if (result_valid && result_engine && matrix_done) begin
      fin_index <= result_context;
      fin_norm0 <= held_a_norm;
      fin_norm1 <= held_b_norm;
      fin_shift01 <= held_shift;
      fin_norm2 <= result_a_norm;
      fin_norm3 <= result_b_norm;
      fin_shift23 <= result_shift;
    end
  end

  assign ev_matrix_done = fin_valid;

  // check the table
  always @(posedge clk) begin
    if (!rst) begin
      if (issue) assert ((state_bus[3*issue_context +: 3] == READY) || (state_bus[3*issue_context +: 3] == DONE)) else $error("scheduler: context %0d issued from state %0d", issue_context, state_bus[3*issue_context +: 3]);
      if (issue) assert (issue_drain == (state_bus[3*issue_context +: 3] == DONE)) else $error("scheduler: context %0d issued with the wrong kind", issue_context);
      if (ctx_load) assert (state_bus[3*ctx_load_index +: 3] == FREE) else $error("scheduler: load into busy context %0d", ctx_load_index);
      if (result_valid) assert (state_bus[3*result_context +: 3] == ACTIVE) else $error("scheduler: result for context %0d, which is not in a pass", result_context);
      if (result_valid && result_engine) assert (held_context == result_context) else $error("scheduler: engine 1 result for context %0d follows engine 0 result for context %0d", result_context, held_context);
    end
  end

endmodule
