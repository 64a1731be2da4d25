// Counts the clock edges at which each clock gate is open.
module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint edges = 0;
  longint open_edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable || test_enable) begin
      open_edges <= open_edges + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", open_edges, edges);
  end

endmodule

bind clock_gate gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
