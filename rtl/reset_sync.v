// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst
);

  reg [1:0] sync_n;
  reg [1:0] retime;

  // assert asynchronously, release on the second edge
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // Retime both edges through two plain flops, so that assertion also
  // reaches the synchronous resets on a clock edge and is timed.
  always @(posedge clk) begin
    retime <= {retime[0], ~sync_n[1]};
  end

  // scan takes the reset pin directly
  assign rst = test_mode ? ~arst_n : retime[1];

endmodule
