// Two-flop reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // Both edges of the reset are taken through the two flops, so no flop
  // downstream sees an asynchronous assertion.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= meta;
  end

  // TEST BYPASS
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
