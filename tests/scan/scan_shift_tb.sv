// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 14;

  // ports
  reg         clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  quoll_svd dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .ce_tvalid(1'b0),
    .ce_tdata(256'd0),
    .ce_tuser(28'd0),
    .ce_tlast(1'b0),
    .rpt_tready(1'b0),
    .axil_awvalid(1'b0),
    .axil_awaddr(12'd0),
    .axil_wvalid(1'b0),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_bready(1'b0),
    .axil_arvalid(1'b0),
    .axil_araddr(12'd0),
    .axil_rready(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  // chain list
  string  chains_file;
  integer lengths [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  integer listed [0:CHAINS-1];
  string  domains [0:CHAINS-1];

  // patterns, one stream of bits for each chain
  reg     streams [0:CHAINS-1][0:MAX_CYCLES-1];

  integer period_ns;
  integer seed;
  integer run_length;
  integer cycles;
  integer longest;
  integer compared;

  task automatic fail(input string message);
    $display("SCAN FAIL %s", message);
    $finish;
  endtask

  // Read the chain list
  // A chain is a header line and then one indented line per flop. Any other
  // line stops the run.
  task automatic read_chains();
    integer file_handle;
    integer line_number;
    integer current;
    integer index;
    integer length;
    integer inverting;
    string  line;
    string  domain;
    string  in_port;
    string  out_port;
    string  flop;

    file_handle = $fopen(chains_file, "r");
    if (file_handle == 0) begin
      fail($sformatf("cannot open the chain list %s", chains_file));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      listed[chain] = 0;
    end
    current = -1;
    line_number = 0;
    while ($fgets(line, file_handle) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "chain %d %s %s %s length %d inversions %d",
                  index, domain, in_port, out_port, length, inverting) == 6) begin
        if (index < 0 || index >= CHAINS || lengths[index] != -1) begin
          fail($sformatf("chain list line %0d: chain %0d is out of range or repeated", line_number, index));
        end
        if (in_port != $sformatf("scan_in[%0d]", index) || out_port != $sformatf("scan_out[%0d]", index)) begin
          fail($sformatf("chain list line %0d: chain %0d runs from %s to %s", line_number, index, in_port, out_port));
        end
        if (length < 1 || inverting < 0) begin
          fail($sformatf("chain list line %0d: chain %0d has length %0d and %0d inversions",
                         line_number, index, length, inverting));
        end
        lengths[index] = length;
        inversions[index] = inverting;
        domains[index] = domain;
        current = index;
      end else if (current >= 0 && line[0] == " " && $sscanf(line, "%s", flop) == 1) begin
        listed[current]++;
      end else begin
        fail($sformatf("chain list line %0d is not understood: %s", line_number, line));
      end
    end
    $fclose(file_handle);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == -1) begin
        fail($sformatf("chain %0d is missing from the chain list", chain));
      end
      if (listed[chain] != lengths[chain]) begin
        fail($sformatf("chain %0d lists %0d flops for a length of %0d", chain, listed[chain], lengths[chain]));
      end
    end
  endtask

  // Fill the streams
  // Each chain has its own xorshift generator, so that the chains carry
  // different patterns. A stream changes value on one bit in run_length on
  // average. Every change that a flop takes up sets off its whole fan-out
  // in this zero-delay simulation, so the number of changes sets the run
  // time, and a fully random stream is slow. A wrong link still moves the
  // changes to the wrong cycle or inverts the stream.
  task automatic make_streams();
    reg [31:0] state;
    reg        value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1) ^ seed;
      if (state == 0) begin
        state = 32'h1;
      end
      value = 1'b0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (state[31:8] % run_length == 0) begin
          value = ~value;
        end
        streams[chain][cycle] = value;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      fail("no +chains=FILE given");
    end
    if (!$value$plusargs("period_ns=%d", period_ns)) begin
      period_ns = 10;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("run_length=%d", run_length)) begin
      run_length = 8;
    end
    if (run_length < 2) begin
      fail($sformatf("+run_length=%0d is less than 2", run_length));
    end

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %-7s %5d flops, %5d inversions", chain, domains[chain], lengths[chain], inversions[chain]);
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // Load one full pattern and unload it while the next one goes in.
    cycles = 2 * longest;
    if (cycles >= MAX_CYCLES) begin
      fail($sformatf("the longest chain (%0d flops) needs more than %0d cycles", longest, MAX_CYCLES));
    end
    make_streams();
    $display("shifting %0d cycles at %0d ns, test_mode and scan_en high, mean run length %0d",
             cycles, period_ns, run_length);
    $fflush;

    // shift
    // Inputs change and outputs are sampled while both clocks are low. The
    // bit that went in before edge c comes out after edge c + length - 1.
    // Until then the last flop has never been loaded and its output must
    // still be unknown.
    compared = 0;
    #(period_ns);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== (streams[chain][cycle - lengths[chain]] ^ inversions[chain][0])) begin
            fail($sformatf("chain %0d bit %0d: scan_out[%0d] is %b after %0d shifts, expected %b",
                           chain, cycle - lengths[chain], chain, scan_out[chain], cycle,
                           streams[chain][cycle - lengths[chain]] ^ inversions[chain][0]));
          end
          compared++;
        end else if (cycle == lengths[chain] - 1 && scan_out[chain] !== 1'bx) begin
          fail($sformatf("chain %0d bit 0: scan_out[%0d] is %b after %0d shifts, before the first bit can arrive",
                         chain, chain, scan_out[chain], cycle));
        end
      end
      if (cycle == cycles) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = streams[chain][cycle];
      end
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      cfg_clk = 1'b0;
      if ((cycle + 1) % 250 == 0) begin
        $display("shift %0d of %0d, %0d bits compared", cycle + 1, cycles, compared);
        $fflush;
      end
    end

    $display("%0d bits compared on %0d chains", compared, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
