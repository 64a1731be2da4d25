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
  // The raw reset is gated by test_mode on a kept net before it joins the
  // synchronized one. As a plain choice, synthesis may cover the mux with
  // its redundant term (rst_in_n and held), through which the raw reset
  // would reach the output even with test_mode low.
  (* keep *) logic test_reset_n;

  assign test_reset_n = test_mode & rst_in_n;
  assign rst_out_n = test_reset_n | (~test_mode & held);

endmodule
