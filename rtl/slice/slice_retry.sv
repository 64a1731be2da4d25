// Retry buffer: lookups that found no free pending entry or no victim.
module slice_retry #(
  parameter int DEPTH = 8,
  parameter int CW    = $clog2(DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          push,
  input  logic [55:0]   push_data,
  input  logic          pop,
  input  logic          wake,
  output logic          head_valid,
  output logic [55:0]   head_data,
  output logic [CW-1:0] count
);

  logic          stored_valid;
  logic [CW-1:0] woken;
  logic [CW-1:0] count_next;
  logic          wake_last;

  slice_queue #(
    .WIDTH (56),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .head_valid  (stored_valid),
    .head_data   (head_data),
    .count       (count)
  );

  // WAKING
  // A wake wakes every stored lookup, so the woken ones are always the
  // oldest and a count of them is enough. A lookup pushed in the cycle of a
  // wake or the one after it is woken too: its decision was taken on state
  // older than that wake.
  assign count_next = count + CW'(push) - CW'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      woken     <= '0;
      wake_last <= 1'b0;
    end else begin
      wake_last <= wake;
      if (wake || wake_last) begin
        woken <= count_next;
      end else if (pop) begin
        woken <= woken - 1'b1;
      end
    end
  end

  assign head_valid = stored_valid && (woken != '0);

endmodule
