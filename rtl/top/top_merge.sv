// Round-robin merge of several response sources into one output register.
module top_merge #(
  parameter int N    = 5,
  parameter int W    = 32,
  parameter bit SKID = 1'b1
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [N-1:0]   source_valid,
  input  logic [N*W-1:0] source_data,
  output logic [N-1:0]   source_pop,
  output logic           out_valid,
  output logic [W-1:0]   out_data,
  input  logic           out_ready
);

  logic [N-1:0] grant;
  logic         stage_ready;
  logic [W-1:0] chosen;

  top_rr_arbiter #(
    .N (N)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (source_valid),
    .advance (stage_ready),
    .grant   (grant)
  );

  always_comb begin
    chosen = '0;
    for (int i = 0; i < N; i++) begin
      chosen = chosen | (source_data[W*i +: W] & {W{grant[i]}});
    end
  end

  assign source_pop = grant & {N{stage_ready}};

  top_out_stage #(
    .W    (W),
    .SKID (SKID)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (source_valid != '0),
    .in_data   (chosen),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
