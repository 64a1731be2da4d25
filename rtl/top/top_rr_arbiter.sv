// Round-robin arbiter that starts the search after the last grant.
module top_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,    // the grant is taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  // Bits above the last grant come first; a grant of the top bit leaves
  // the mask empty.
  assign above         = ~((last << 1) - 1'b1);
  assign masked        = request & above;
  assign masked_first  = masked & (~masked + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant         = (masked != '0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(N-1){1'b0}}};
    end else if (advance && (request != '0)) begin
      last <= grant;
    end
  end

endmodule
