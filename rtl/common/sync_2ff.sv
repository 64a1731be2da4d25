// Two-flop synchronizer for level signals entering the clk domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      held <= '0;
    end else begin
      meta <= d;
      held <= meta;
    end
  end

  assign q = held;

endmodule
