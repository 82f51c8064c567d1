// Ingest and port buffer unit testbench

`timescale 1ps/1ps

module ingest_tb;

  localparam integer MAX_SLOTS = 4096;
  localparam integer MAX_EPOCHS = 16;
  localparam integer WATCHDOG_CYCLES = 400000;

  reg clk = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // Design under test

  reg          rst = 1'b1;
  wire         enable;
  reg          ce_tvalid = 1'b0;
  reg  [255:0] ce_tdata = 256'd0;
  reg  [27:0]  ce_tuser = 28'd0;
  reg          ce_tlast = 1'b0;
  wire         ce_tready;
  wire         pb_wr_en;
  wire [7:0]   pb_wr_addr;
  wire [63:0]  pb_wr_data0;
  wire [63:0]  pb_wr_data1;
  wire [63:0]  pb_wr_data2;
  wire [63:0]  pb_wr_data3;
  wire [6:0]   slots_filled;
  reg          slot_release = 1'b0;
  wire         ev_group_in;
  wire         ev_group_dropped;

  reg          rd_en = 1'b0;
  reg  [7:0]   rd_addr = 8'd0;
  wire         rd_ack;
  wire [63:0]  rd_data0;
  wire [63:0]  rd_data1;
  wire [63:0]  rd_data2;
  wire [63:0]  rd_data3;

  ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .ce_tvalid       (ce_tvalid),
    .ce_tready       (ce_tready),
    .ce_tdata        (ce_tdata),
    .ce_tuser        (ce_tuser),
    .ce_tlast        (ce_tlast),
    .pb_wr_en        (pb_wr_en),
    .pb_wr_addr      (pb_wr_addr),
    .pb_wr_data0     (pb_wr_data0),
    .pb_wr_data1     (pb_wr_data1),
    .pb_wr_data2     (pb_wr_data2),
    .pb_wr_data3     (pb_wr_data3),
    .slots_filled    (slots_filled),
    .slot_release    (slot_release),
    .ev_group_in     (ev_group_in),
    .ev_group_dropped(ev_group_dropped)
  );

  port_buffer u_port_buffer (
    .clk     (clk),
    .wr_en   (pb_wr_en),
    .wr_addr (pb_wr_addr),
    .wr_data0(pb_wr_data0),
    .wr_data1(pb_wr_data1),
    .wr_data2(pb_wr_data2),
    .wr_data3(pb_wr_data3),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_ack  (rd_ack),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .rd_data2(rd_data2),
    .rd_data3(rd_data3)
  );

  // Expected slots

  reg [63:0] expected_words [0:MAX_SLOTS*16-1];
  integer    expected_epoch [0:MAX_SLOTS-1];
  integer    expected_total = 0;
  integer    epoch_groups [0:MAX_EPOCHS-1];
  integer    epoch_dropped [0:MAX_EPOCHS-1];

  string     case_name;
  string     stimulus_path;
  string     expected_path;
  integer    seed = 1;
  integer    errors = 0;
  integer    cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic load_expected;
    integer file;
    integer code;
    integer epoch_index;
    integer groups;
    integer dropped;
    integer w;
    string  kind;
    reg [63:0] word;
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $display("FAIL ingest %s: cannot open %s", case_name, expected_path);
      $finish;
    end
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) begin
        break;
      end
      if (kind == "S") begin
        code = $fscanf(file, "%d", epoch_index);
        expected_epoch[expected_total] = epoch_index;
        for (w = 0; w < 16; w = w + 1) begin
          code = $fscanf(file, "%h", word);
          expected_words[expected_total*16 + w] = word;
        end
        expected_total = expected_total + 1;
      end else if (kind == "N") begin
        code = $fscanf(file, "%d %d %d", epoch_index, groups, dropped);
        epoch_groups[epoch_index] = groups;
        epoch_dropped[epoch_index] = dropped;
      end
    end
    $fclose(file);
  endtask

  // Loader model

  // Reads each filled slot a word at a time, repeats a read that the port
  // buffer did not acknowledge, and compares the slot with the model.
  integer    epoch = 0;
  integer    expected_next = 0;
  integer    slots_read = 0;
  integer    slots_compared = 0;
  integer    dropped_read = 0;
  integer    releases = 0;
  wire       loader_pause;
  reg [5:0]  read_slot = 6'd0;
  reg [2:0]  read_word = 3'd0;
  reg [2:0]  captured = 3'd0;
  reg        capture_pending = 1'b0;
  reg [1:0]  capture_word = 2'd0;
  reg        reading = 1'b0;
  reg [63:0] slot_words [0:15];

  task automatic compare_slot;
    integer w;
    if (expected_next >= expected_total || expected_epoch[expected_next] != epoch) begin
      fail($sformatf("slot %0d read with no group expected", read_slot));
    end else begin
      for (w = 0; w < 16; w = w + 1) begin
        if (slot_words[w] !== expected_words[expected_next*16 + w]) begin
          fail($sformatf("slot %0d bank %0d word %0d: read %016x, expected %016x", read_slot,
                         w / 4, w % 4, slot_words[w], expected_words[expected_next*16 + w]));
        end
      end
      if (expected_words[expected_next*16][50]) begin
        dropped_read = dropped_read + 1;
      end
      expected_next = expected_next + 1;
      slots_compared = slots_compared + 1;
    end
    slots_read = slots_read + 1;
  endtask

  always @(posedge clk) begin
    slot_release <= 1'b0;
    if (rst) begin
      rd_en <= 1'b0;
      reading <= 1'b0;
      capture_pending <= 1'b0;
      read_slot <= 6'd0;
      releases <= 0;
      slots_read <= 0;
      dropped_read <= 0;
      while (expected_next < expected_total && expected_epoch[expected_next] < epoch) begin
        expected_next = expected_next + 1;
      end
    end else begin
      if (rd_ack !== (rd_en & ~pb_wr_en)) begin
        fail("rd_ack does not follow rd_en and the write");
      end
      if (capture_pending) begin
        slot_words[0 + capture_word] = rd_data0;
        slot_words[4 + capture_word] = rd_data1;
        slot_words[8 + capture_word] = rd_data2;
        slot_words[12 + capture_word] = rd_data3;
        if (capture_word == 2'd3) begin
          compare_slot();
          slot_release <= 1'b1;
          releases <= releases + 1;
          read_slot <= read_slot + 6'd1;
          reading <= 1'b0;
        end
      end
      capture_pending <= rd_en & rd_ack;
      capture_word <= read_word[1:0];
      if (rd_en & rd_ack) begin
        read_word = read_word + 3'd1;
      end
      if (reading & (read_word != 3'd4) & ($urandom % 8 != 0)) begin
        rd_en <= 1'b1;
        rd_addr <= {read_slot, read_word[1:0]};
      end else begin
        rd_en <= 1'b0;
      end
      if (!reading & !slot_release & !loader_pause & (slots_filled != 7'd0) & ($urandom % 4 != 0)) begin
        reading <= 1'b1;
        read_word = 3'd0;
        rd_en <= 1'b1;
        rd_addr <= {read_slot, 2'd0};
      end
    end
  end

  // Enable and loader pauses

  integer closes_taken = 0;
  integer closes_in_epoch = 0;

  integer enable_low_until = 0;
  integer pause_until = 0;
  integer pause_check = -1;

  assign enable = cycle >= enable_low_until;
  assign loader_pause = cycle < pause_until;

  always @(posedge clk) begin
    if (pause_check >= 0 && cycle == pause_until - 1) begin
      if (closes_taken - releases != pause_check) begin
        fail($sformatf("pause end: %0d slots reserved, expected %0d", closes_taken - releases,
                       pause_check));
      end
    end
  end


  // Latency of the first group

  integer close_cycle = -1;
  integer filled_cycle = -1;
  integer event_cycle = -1;

  always @(posedge clk) begin
    if (close_cycle < 0 && ce_tvalid && ce_tready && beat_closes) begin
      close_cycle <= cycle;
    end
    if (close_cycle >= 0 && event_cycle < 0 && ev_group_in) begin
      event_cycle <= cycle;
    end
    if (close_cycle >= 0 && filled_cycle < 0 && slots_filled != 7'd0) begin
      filled_cycle <= cycle;
      $display("  first group: ev_group_in %0d and slots_filled %0d cycles after its ce_tlast",
               event_cycle - close_cycle, cycle - close_cycle);
    end
  end

  // Monitors

  integer groups_in_seen = 0;
  integer groups_dropped_seen = 0;
  reg [5:0] write_slot = 6'd0;
  reg [1:0] write_word = 2'd0;
  reg       beat_closes = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL ingest %s: watchdog after %0d cycles", case_name, cycle);
      $finish;
    end
    if (rst & ce_tready) begin
      fail("ce_tready high in reset");
    end
    if (!enable & ce_tready) begin
      fail("ce_tready high with enable low");
    end
    if (ce_tready & (closes_taken - releases > 62)) begin
      fail($sformatf("ce_tready high with %0d slots reserved", closes_taken - releases));
    end
    if (rst) begin
      write_slot <= 6'd0;
      write_word <= 2'd0;
      groups_in_seen <= 0;
      groups_dropped_seen <= 0;
    end else begin
      if (pb_wr_en) begin
        if (pb_wr_addr !== {write_slot, write_word}) begin
          fail($sformatf("write to %02x, expected %02x", pb_wr_addr, {write_slot, write_word}));
        end
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          write_slot <= write_slot + 6'd1;
        end
      end
      if (ev_group_in) begin
        groups_in_seen <= groups_in_seen + 1;
      end
      if (ev_group_dropped) begin
        groups_dropped_seen <= groups_dropped_seen + 1;
        if (!ev_group_in) begin
          fail("ev_group_dropped without ev_group_in");
        end
      end
    end
  end

  // Driver

  // Drive one picosecond after the rising edge and sample ce_tready at the
  // edge, so that the driver never races the design's registers.
  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic send_beat(input [255:0] data, input [27:0] user, input last, input closes,
                           input no_stall);
    ce_tvalid = 1'b1;
    ce_tdata = data;
    ce_tuser = user;
    ce_tlast = last;
    beat_closes = closes;
    @(posedge clk);
    while (!ce_tready) begin
      if (no_stall) begin
        fail("beat of a back-to-back group stalled");
      end
      @(posedge clk);
    end
    #1;
    if (closes) begin
      closes_taken = closes_taken + 1;
      closes_in_epoch = closes_in_epoch + 1;
    end
    ce_tvalid = 1'b0;
  endtask

  // Wait until every closed group is read, then check that nothing follows.
  task automatic drain(input integer last_of_epoch);
    integer waited;
    ce_tvalid = 1'b0;
    waited = 0;
    while ((slots_read != closes_in_epoch || slots_filled != 7'd0) && waited < 20000) begin
      step();
      waited = waited + 1;
    end
    repeat (40) step();
    if (slots_read != closes_in_epoch || slots_filled != 7'd0) begin
      fail($sformatf("drain: %0d slots read, %0d groups closed, %0d filled", slots_read,
                     closes_in_epoch, slots_filled));
    end
    if (groups_in_seen != closes_in_epoch) begin
      fail($sformatf("drain: %0d ev_group_in, %0d groups closed", groups_in_seen, closes_in_epoch));
    end
    if (groups_dropped_seen != dropped_read) begin
      fail($sformatf("drain: %0d ev_group_dropped, %0d dropped slots", groups_dropped_seen,
                     dropped_read));
    end
    if (last_of_epoch && epoch_groups[epoch] >= 0) begin
      if (epoch_groups[epoch] != closes_in_epoch || epoch_dropped[epoch] != dropped_read) begin
        fail($sformatf("epoch %0d: %0d groups, %0d dropped; model %0d and %0d", epoch,
                       closes_in_epoch, dropped_read, epoch_groups[epoch], epoch_dropped[epoch]));
      end
    end
    $display("  drained epoch %0d: %0d groups, %0d dropped", epoch, closes_in_epoch, dropped_read);
  endtask

  // Hold reset for four cycles; the next beat is offered in the first cycle after it.
  task automatic reset_now;
    $display("  reset after %0d of %0d groups of epoch %0d were read", slots_read, closes_in_epoch,
             epoch);
    rst = 1'b1;
    epoch = epoch + 1;
    repeat (4) step();
    closes_taken = 0;
    closes_in_epoch = 0;
    rst = 1'b0;
    $display("  reset, epoch %0d starts at cycle %0d", epoch, cycle);
  endtask

  initial begin
    integer    file;
    integer    code;
    integer    count;
    integer    check;
    integer    beats;
    string     kind;
    reg [255:0] data;
    reg [27:0] user;
    integer    last;
    integer    closes;
    integer    no_stall;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    if (!$value$plusargs("stim=%s", stimulus_path)) begin
      stimulus_path = {"build/unit_ingest/", case_name, ".stim"};
    end
    if (!$value$plusargs("exp=%s", expected_path)) begin
      expected_path = {"build/unit_ingest/", case_name, ".exp"};
    end
    if ($value$plusargs("seed=%d", seed)) begin
      code = $urandom(seed);
    end
    load_expected();
    $display("ingest %s: %0d slots expected", case_name, expected_total);

    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $display("FAIL ingest %s: cannot open %s", case_name, stimulus_path);
      $finish;
    end

    repeat (5) step();
    rst = 1'b0;
    beats = 0;

    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) begin
        break;
      end
      if (kind == "B") begin
        code = $fscanf(file, "%h %h %d %d %d", data, user, last, closes, no_stall);
        send_beat(data, user, last[0], closes[0], no_stall[0]);
        beats = beats + 1;
      end else if (kind == "I") begin
        code = $fscanf(file, "%d", count);
        repeat (count) step();
      end else if (kind == "E") begin
        code = $fscanf(file, "%d", count);
        enable_low_until = cycle + count;
      end else if (kind == "P") begin
        code = $fscanf(file, "%d %d", count, check);
        pause_until = cycle + count;
        pause_check = check;
      end else if (kind == "D") begin
        drain(0);
      end else if (kind == "R") begin
        drain(1);
        reset_now();
      end else if (kind == "Q") begin
        reset_now();
      end
    end
    $fclose(file);
    drain(1);

    if (expected_next != expected_total) begin
      fail($sformatf("%0d of %0d expected slots were read", expected_next, expected_total));
    end
    if (errors == 0) begin
      $display("PASS ingest %s: %0d beats, %0d of %0d slots compared, %0d cycles", case_name,
               beats, slots_compared, expected_total, cycle);
    end else begin
      $display("FAIL ingest %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
