// Run state of the top: initialization, lookups and the memory test.
module top_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slice_init_done,   // captured from the slices
  input  logic       bist_start,
  input  logic       bist_done,
  output logic       run,               // lookups may leave the input stages
  output logic       accept,            // the device port may raise ready at this edge
  output logic       init_done,
  output logic       init_start,        // to the slices after the memory test
  output logic       credit_start       // the host credits go out once after reset
);

  typedef enum logic [1:0] {
    INIT,
    RUN,
    TEST,
    REINIT
  } state_t;

  state_t state;
  state_t state_next;
  logic   credits_sent;
  logic   all_done;

  assign all_done = (slice_init_done == 4'hF);

  always_comb begin
    state_next = state;
    case (state)
      INIT:    if (all_done) state_next = RUN;
      RUN:     if (bist_start) state_next = TEST;
      TEST:    if (bist_done) state_next = REINIT;
      // The slices drop init_done a few cycles after init_start.
      REINIT:  if (!all_done) state_next = INIT;
      default: state_next = INIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= INIT;
      credits_sent <= 1'b0;
      credit_start <= 1'b0;
      init_start   <= 1'b0;
    end else begin
      state        <= state_next;
      credit_start <= (state == INIT) && all_done && !credits_sent;
      init_start   <= (state == TEST) && bist_done;
      if ((state == INIT) && all_done) begin
        credits_sent <= 1'b1;
      end
    end
  end

  // The start pulse stops lookups in its own cycle, before the state moves.
  assign run       = (state == RUN) && !bist_start;
  assign accept    = (state_next == RUN) && !bist_start;
  assign init_done = (state == RUN) || (state == TEST);

endmodule
