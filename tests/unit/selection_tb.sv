// Selection unit testbench

`timescale 1ps/1ps

module selection_tb;

  localparam MAX_ENTRIES = 1024;
  localparam MAX_REPORTS = 1024;
  localparam QUEUE = 64;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // loader side
  logic        reserve = 1'b0;
  logic [3:0]  reserve_index = 4'd0;
  logic        reserve_empty = 1'b0;
  logic [6:0]  reserve_user = 7'd0;
  logic [15:0] reserve_noise = 16'd0;
  logic        reserve_first = 1'b0;
  logic        reserve_last = 1'b0;
  logic [5:0]  reserve_count = 6'd0;
  logic [3:0]  reserve_exponent = 4'd0;
  wire  [9:0]  entry_free;

  // scheduler side
  logic        fin_valid = 1'b0;
  logic [3:0]  fin_index = 4'd0;
  logic [16:0] fin_norm0 = 17'd0;
  logic [16:0] fin_norm1 = 17'd0;
  logic [16:0] fin_norm2 = 17'd0;
  logic [16:0] fin_norm3 = 17'd0;
  logic [4:0]  fin_shift01 = 5'd0;
  logic [4:0]  fin_shift23 = 5'd0;
  logic        drain_valid = 1'b0;
  logic [3:0]  drain_index = 4'd0;
  logic        drain_word = 1'b0;
  logic [63:0] drain_col0 = 64'd0;
  logic [63:0] drain_col1 = 64'd0;
  logic [63:0] drain_col2 = 64'd0;
  logic [63:0] drain_col3 = 64'd0;

  // report side
  wire         rpt_tvalid;
  logic        rpt_tready = 1'b0;
  wire  [63:0] rpt_tdata;
  wire         rpt_tlast;
  wire         ev_report_sent;
  wire         ev_closed_drop;

  selection dut (
    .clk             (clk),
    .rst             (rst),
    .reserve         (reserve),
    .reserve_index   (reserve_index),
    .reserve_empty   (reserve_empty),
    .reserve_user    (reserve_user),
    .reserve_noise   (reserve_noise),
    .reserve_first   (reserve_first),
    .reserve_last    (reserve_last),
    .reserve_count   (reserve_count),
    .reserve_exponent(reserve_exponent),
    .entry_free      (entry_free),
    .fin_valid       (fin_valid),
    .fin_index       (fin_index),
    .fin_norm0       (fin_norm0),
    .fin_norm1       (fin_norm1),
    .fin_norm2       (fin_norm2),
    .fin_norm3       (fin_norm3),
    .fin_shift01     (fin_shift01),
    .fin_shift23     (fin_shift23),
    .drain_valid     (drain_valid),
    .drain_index     (drain_index),
    .drain_word      (drain_word),
    .drain_col0      (drain_col0),
    .drain_col1      (drain_col1),
    .drain_col2      (drain_col2),
    .drain_col3      (drain_col3),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .rpt_tdata       (rpt_tdata),
    .rpt_tlast       (rpt_tlast),
    .ev_report_sent  (ev_report_sent),
    .ev_closed_drop  (ev_closed_drop)
  );

  // case files
  logic [127:0] entries [0:MAX_ENTRIES-1];
  logic [63:0]  vwords [0:8*MAX_ENTRIES-1];
  logic [63:0]  reports [0:MAX_REPORTS-1];
  logic [63:0]  store [0:255];
  logic         touched [0:127];
  logic [31:0]  meta [0:8];
  logic [135:0] results [0:MAX_ENTRIES-1];

  // settings
  string  cases;
  int     seed = 1;
  int     gap = 4;
  int     fin_rate = 30;
  int     ready_mode = 0;
  int     hold_cycles = 0;
  int     reset_after = -1;
  int     inject = 0;
  int     watchdog = 400000;

  // random numbers, xorshift so that a seed gives the same run anywhere
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // run state
  int segments;
  int segment = 0;
  int entry_base = 0;
  int report_base = 0;
  int segment_entries;
  int segment_reports;
  int segment_drops;
  int next_entry = 0;
  int wait_count = 0;
  int pool [0:MAX_ENTRIES-1];
  int pool_count = 0;
  int queue_entry [0:QUEUE-1];
  longint queue_due [0:QUEUE-1];
  int queue_head = 0;
  int queue_tail = 0;
  int drain_second = -1;
  int reports_taken = 0;
  int reports_counted = 0;
  int drops_counted = 0;
  int fins_sent = 0;
  int errors = 0;
  longint cycle = 0;
  longint ready_hold_until = 0;
  int     just_reserved = -1;
  int     slot_entry [0:9];
  int     energy_checks = 0;
  int     capacity_checks = 0;
  logic   last_capacity_valid = 1'b0;
  int     early_drain = -1;
  logic   running = 1'b0;
  logic   holding = 1'b0;
  logic   release_next = 1'b0;
  logic   last_valid = 1'b0;
  logic   last_ready = 1'b0;
  logic [63:0] last_data = 64'd0;

  // retirement figures
  longint last_retire = -1;
  longint retire_gap_sum = 0;
  longint retire_gap_max = 0;
  int     retire_gaps = 0;

  task automatic fail(string message);
    $display("selection_tb: FAIL at cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  // Load the case and set up the first segment.
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("selection_tb: FAIL: no +cases=DIR");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("fin_rate=%d", fin_rate));
    void'($value$plusargs("ready=%d", ready_mode));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("inject=%d", inject));
    void'($value$plusargs("watchdog=%d", watchdog));
    random_state = 32'h9E37_79B9 ^ seed;
    for (int i = 0; i < 9; i++) begin
      meta[i] = 32'hFFFF_FFFF;
    end
    $readmemh({cases, "/entries.hex"}, entries);
    $readmemh({cases, "/vwords.hex"}, vwords);
    $readmemh({cases, "/reports.hex"}, reports);
    $readmemh({cases, "/store.hex"}, store);
    $readmemh({cases, "/touched.hex"}, touched);
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/results.hex"}, results);
    segments = 0;
    while (segments < 3 && meta[3 * segments] != 32'hFFFF_FFFF) begin
      segments++;
    end
    segment_entries = meta[0];
    segment_reports = meta[1];
    segment_drops = meta[2];
    $display("selection_tb: %s, %0d segment(s), %0d entries, %0d reports, %0d drops in the first",
             cases, segments, segment_entries, segment_reports, segment_drops);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    running <= 1'b1;
  end

  // fields of one entry
  function automatic logic [127:0] entry_of(int number);
    return entries[entry_base + number];
  endfunction

  function automatic logic [63:0] vword_of(int number, int word, int column);
    return vwords[8 * (entry_base + number) + 4 * word + column];
  endfunction

  // Reserve entries in sequence order as their buffer entries come free.
  // An entry joins the pool of matrices in flight one cycle after it is
  // reserved.
  always @(posedge clk) begin
    reserve <= 1'b0;
    if (just_reserved >= 0) begin
      pool[pool_count] = just_reserved;
      pool_count = pool_count + 1;
      just_reserved = -1;
    end
    if (running && (!rst || release_next) && next_entry < segment_entries) begin
      logic [127:0] item;
      logic [3:0]   index;
      item = entry_of(next_entry);
      index = next_entry % 10;
      if (wait_count > 0) begin
        wait_count <= wait_count - 1;
      end else if (entry_free[index]) begin
        reserve <= 1'b1;
        reserve_index <= index;
        reserve_empty <= item[35];
        reserve_user <= item[34:28];
        reserve_first <= item[27];
        reserve_last <= item[26];
        reserve_count <= item[25:20];
        reserve_noise <= item[19:4];
        reserve_exponent <= item[3:0];
        if (!item[35]) begin
          just_reserved = next_entry;
        end
        slot_entry[index] = next_entry;
        next_entry <= next_entry + 1;
        wait_count <= (gap == 0) ? 0 : next_random() % (gap + 1);
      end
    end
  end

  // Finish matrices in random order: the norms first, then both V words
  // two or more cycles later. The scheduler leaves three.
  always @(posedge clk) begin
    fin_valid <= 1'b0;
    if (running && !rst && pool_count > 0 && chance(fin_rate)) begin
      int pick;
      int number;
      logic [127:0] item;
      pick = next_random() % pool_count;
      number = pool[pick];
      pool[pick] = pool[pool_count - 1];
      pool_count = pool_count - 1;
      item = entry_of(number);
      fin_valid <= 1'b1;
      fin_index <= number % 10;
      fin_norm0 <= item[52:36];
      fin_norm1 <= item[69:53];
      fin_norm2 <= item[86:70];
      fin_norm3 <= item[103:87];
      fin_shift01 <= item[108:104];
      fin_shift23 <= item[113:109];
      fins_sent = fins_sent + 1;
      if (inject == 3 && fins_sent == 5) begin
        early_drain = number;
      end else begin
        queue_entry[queue_tail % QUEUE] = number;
        queue_due[queue_tail % QUEUE] = cycle + 2 + next_random() % 5;
        queue_tail = queue_tail + 1;
      end
    end else if (running && !rst && inject == 1 && fins_sent == 5) begin
      fin_valid <= 1'b1;
      fins_sent = fins_sent + 1;
    end
  end

  always @(posedge clk) begin
    drain_valid <= 1'b0;
    if (running && !rst) begin
      if (drain_second >= 0) begin
        drain_valid <= 1'b1;
        drain_index <= drain_second % 10;
        drain_word <= 1'b1;
        drain_col0 <= vword_of(drain_second, 1, 0);
        drain_col1 <= vword_of(drain_second, 1, 1);
        drain_col2 <= vword_of(drain_second, 1, 2);
        drain_col3 <= vword_of(drain_second, 1, 3);
        drain_second <= -1;
      end else if (early_drain >= 0 || (queue_head != queue_tail && queue_due[queue_head % QUEUE] <= cycle)) begin
        int number;
        if (early_drain >= 0) begin
          number = early_drain;
          early_drain = -1;
        end else begin
          number = queue_entry[queue_head % QUEUE];
          queue_head = queue_head + 1;
        end
        drain_valid <= 1'b1;
        drain_index <= number % 10;
        drain_word <= 1'b0;
        drain_col0 <= vword_of(number, 0, 0);
        drain_col1 <= vword_of(number, 0, 1);
        drain_col2 <= vword_of(number, 0, 2);
        drain_col3 <= vword_of(number, 0, 3);
        drain_second <= number;
      end else if (inject == 2 && reserve && reserve_empty) begin
        drain_valid <= 1'b1;
        drain_index <= reserve_index;
        drain_word <= 1'b0;
      end
    end
  end

  // Take reports: always, at random, or held back for a while.
  always @(posedge clk) begin
    if (holding) begin
      rpt_tready <= 1'b0;
    end else if (ready_mode == 0) begin
      rpt_tready <= 1'b1;
    end else if (ready_mode == 2 && cycle < ready_hold_until) begin
      rpt_tready <= 1'b0;
    end else begin
      rpt_tready <= chance(50);
    end
  end

  // check the report stream
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rpt_tlast !== rpt_tvalid) begin
      fail("rpt_tlast differs from rpt_tvalid");
    end
    if (rst && rpt_tvalid) begin
      fail("rpt_tvalid high during reset");
    end
    if (!rst && last_valid && !last_ready && !(rpt_tvalid && rpt_tdata == last_data)) begin
      fail("report changed or withdrawn while rpt_tready was low");
    end
    if (ready_mode == 2 && ready_hold_until == 0 && rpt_tvalid) begin
      ready_hold_until <= cycle + hold_cycles;
      $display("selection_tb: first report valid at cycle %0d, rpt_tready held low for %0d cycles", cycle, hold_cycles);
    end
    if (!rst && rpt_tvalid && rpt_tready) begin
      if (reports_taken >= segment_reports) begin
        fail($sformatf("unexpected report %016x", rpt_tdata));
      end else if (rpt_tdata !== reports[report_base + reports_taken]) begin
        fail($sformatf("report %0d is %016x, expected %016x", reports_taken, rpt_tdata,
                       reports[report_base + reports_taken]));
      end else if (segment == 0 && reports_taken < 3) begin
        $display("selection_tb: report %0d %016x: user %0d, rank %0d, SRI %04b, G %0d, S %0d",
                 reports_taken, rpt_tdata, rpt_tdata[6:0], rpt_tdata[11:8], rpt_tdata[15:12],
                 rpt_tdata[23:16], rpt_tdata[39:24]);
      end
      reports_taken <= reports_taken + 1;
    end
    if (!rst && ev_report_sent) begin
      reports_counted <= reports_counted + 1;
    end
    if (!rst && ev_closed_drop) begin
      drops_counted <= drops_counted + 1;
    end
    last_valid <= rpt_tvalid;
    last_ready <= rpt_tready;
    last_data <= rpt_tdata;
  end

  // Check the energies as they are written and the contributions as they
  // are handed to the accumulator.
  always @(posedge clk) begin
    last_capacity_valid <= dut.u_capacity.capacity_valid;
    if (!rst && dut.u_result_buffer.energy_valid) begin
      int number;
      logic [45:0] expected;
      number = slot_entry[dut.u_result_buffer.energy_index];
      expected = results[entry_base + number][40 + 46 * dut.u_result_buffer.energy_word +: 46];
      if (dut.u_result_buffer.energy !== expected) begin
        fail($sformatf("entry %0d V word %0d energies %012x, expected %012x", number,
                       dut.u_result_buffer.energy_word, dut.u_result_buffer.energy, expected));
      end
      energy_checks <= energy_checks + 1;
    end
    if (!rst && dut.u_capacity.capacity_valid && !last_capacity_valid) begin
      int number;
      logic [39:0] expected;
      logic [39:0] actual;
      number = slot_entry[dut.u_result_buffer.head];
      expected = results[entry_base + number][39:0];
      actual = {dut.u_capacity.contribution4, dut.u_capacity.contribution3,
                dut.u_capacity.contribution2, dut.u_capacity.contribution1};
      if (actual !== expected) begin
        fail($sformatf("entry %0d contributions %010x, expected %010x", number, actual, expected));
      end
      capacity_checks <= capacity_checks + 1;
    end
  end

  // measure the retirement interval
  always @(posedge clk) begin
    if (!rst && dut.retire) begin
      if (last_retire >= 0) begin
        retire_gap_sum <= retire_gap_sum + (cycle - last_retire);
        retire_gaps <= retire_gaps + 1;
        if (cycle - last_retire > retire_gap_max) begin
          retire_gap_max <= cycle - last_retire;
        end
      end
      last_retire <= cycle;
    end
  end

  // Cut the first segment with a reset while a report is held and entries
  // are still in flight, then reserve in the first cycle after the reset.
  int reset_phase = 0;
  int reset_count = 0;

  always @(posedge clk) begin
    case (reset_phase)
      0: begin
        if (reset_after >= 0 && running && reports_taken == reset_after) begin
          holding <= 1'b1;
          reset_phase <= 1;
        end
      end
      1: begin
        if (rpt_tvalid && !rpt_tready) begin
          $display("selection_tb: reset at cycle %0d with %0d of %0d entries reserved, report %016x held",
                   cycle, next_entry, segment_entries, rpt_tdata);
          if (next_entry >= segment_entries && entry_free == 10'h3FF) begin
            fail("nothing in flight at the reset");
          end
          rst <= 1'b1;
          reset_count <= 5;
          reset_phase <= 2;
        end
      end
      2: begin
        reset_count <= reset_count - 1;
        if (reset_count == 1) begin
          begin_segment(1);
          release_next <= 1'b1;
          reset_phase <= 3;
        end
      end
      3: begin
        rst <= 1'b0;
        holding <= 1'b0;
        release_next <= 1'b0;
        reset_phase <= 4;
      end
      4: begin
        if (entry_free != 10'h3FF) begin
          fail($sformatf("entries %03x still taken in the first cycle after the reset", ~entry_free));
        end
        if (!reserve) begin
          fail("no reservation in the first cycle after the reset");
        end
        $display("selection_tb: reset released at cycle %0d, entry %0d reserved in the first cycle",
                 cycle - 1, reserve_index);
        reset_phase <= 5;
      end
      default: begin
      end
    endcase
  end

  task automatic begin_segment(int number);
    entry_base = entry_base + segment_entries;
    report_base = report_base + segment_reports;
    segment = number;
    segment_entries = meta[3 * number];
    segment_reports = meta[3 * number + 1];
    segment_drops = meta[3 * number + 2];
    next_entry = 0;
    wait_count = 0;
    pool_count = 0;
    queue_head = 0;
    queue_tail = 0;
    drain_second = -1;
    just_reserved = -1;
    reports_taken = 0;
    reports_counted = 0;
    drops_counted = 0;
    last_retire = -1;
  endtask

  // End a segment when every entry has retired and every report is taken.
  initial begin
    wait (running);
    forever begin
      @(posedge clk);
      if (!rst && next_entry == segment_entries && pool_count == 0 && queue_head == queue_tail &&
          entry_free == 10'h3FF && !rpt_tvalid && reports_taken == segment_reports && segment == segments - 1) begin
        repeat (4) @(posedge clk);
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int checked;
    if (reports_counted != reports_taken) begin
      fail($sformatf("ev_report_sent pulsed %0d times for %0d reports", reports_counted, reports_taken));
    end
    if (drops_counted != segment_drops) begin
      fail($sformatf("ev_closed_drop pulsed %0d times, expected %0d", drops_counted, segment_drops));
    end
    checked = 0;
    for (int user = 0; user < 128; user++) begin
      if (touched[user]) begin
        for (int word = 0; word < 2; word++) begin
          if (dut.u_user_store.u_macro.mem[2 * user + word] !== store[2 * user + word]) begin
            fail($sformatf("user %0d word %0d is %016x, expected %016x", user, word,
                           dut.u_user_store.u_macro.mem[2 * user + word], store[2 * user + word]));
          end
        end
        checked++;
      end
    end
    $display("selection_tb: %0d reports and %0d closed-user drops matched, user store of %0d users checked",
             reports_taken, drops_counted, checked);
    $display("selection_tb: %0d energy writes and %0d contribution sets matched", energy_checks, capacity_checks);
    if (retire_gaps > 0) begin
      $display("selection_tb: retirement interval %0d.%02d cycles on average, %0d at most, over %0d entries",
               retire_gap_sum / retire_gaps, (retire_gap_sum * 100 / retire_gaps) % 100, retire_gap_max,
               retire_gaps + 1);
    end
    if (errors == 0) begin
      $display("SELECTION PASS");
    end else begin
      $display("SELECTION FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    wait (running);
    wait (cycle == watchdog);
    fail($sformatf("watchdog: %0d of %0d entries reserved, %0d of %0d reports taken, entries %03x taken",
                   next_entry, segment_entries, reports_taken, segment_reports, ~entry_free));
    $display("SELECTION FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
