// Output register, with an optional skid slot that gives the input side a registered ready.
module top_out_stage #(
  parameter int W    = 32,
  parameter bit SKID = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [W-1:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [W-1:0] out_data,
  input  logic         out_ready
);

  if (SKID) begin : g_skid
    logic         skid_valid;
    logic [W-1:0] skid_data;
    logic         accept;
    logic         load;

    assign in_ready = !skid_valid;
    assign accept   = in_valid && !skid_valid;
    assign load     = !out_valid || out_ready;

    // VALID
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
      end else if (load) begin
        out_valid  <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end

    // DATA
    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end else begin : g_plain
    // The port's ready reaches the source side in the same cycle.
    assign in_ready = !out_valid || out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (in_ready) begin
        out_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (in_ready) begin
        out_data <= in_data;
      end
    end
  end

endmodule
