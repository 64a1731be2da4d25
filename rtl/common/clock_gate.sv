// Clock gate: a latch open while the clock is low, and an AND.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Synthesis reads this module as the kit's integrated gate, which does the
  // same (flow/cells/clock_gate.sv).
  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q <= enable || test_enable;
    end
  end

  assign gated_clk = clk && open_q;

endmodule
