// March C- sequencer that drives the memory-test broadcast to every macro wrapper.
module bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       start,
  output logic       busy,
  output logic       done_pulse,
  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_bit,
  output logic       bist_cmp,
  output logic       bist_exp,
  output logic       bist_clear
);

  // Elements 0 to 5 are the march, in the order
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  // Element 6 is the drain, which holds the test enable while the last reads
  // pass the two broadcast registers, the macro, the capture flop and the
  // comparator, and the fail bits reach the status register.
  localparam logic [2:0] ELEM_LAST  = 3'd5;
  localparam logic [2:0] ELEM_DRAIN = 3'd6;
  localparam logic [7:0] DRAIN_LAST = 8'd7;

  logic       running;
  logic [2:0] element;
  logic       phase;                // second operation of a two-operation element

  // STEP DECODE
  logic       two_ops;
  logic       going_down;
  logic       last_op;
  logic       last_addr;
  logic [2:0] next_element;
  logic       next_down;

  assign two_ops      = (element != 3'd0) && (element != ELEM_LAST);
  assign going_down   = (element == 3'd3) || (element == 3'd4);
  assign last_op      = !two_ops || phase;
  assign last_addr    = going_down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign next_element = element + 3'd1;
  assign next_down    = (next_element == 3'd3) || (next_element == 3'd4);

  // SEQUENCER
  // Between tests the sequencer holds, so its clock gate opens only for a
  // reset, a start, a run and the cycle after the done pulse, which clears it.
  logic load;
  logic sequencer_clk;

  assign load = !rst_n || start || running || done_pulse;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      element    <= 3'd0;
      phase      <= 1'b0;
      bist_addr  <= 8'd0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_cmp   <= 1'b0;
      bist_bit   <= 1'b0;
      bist_exp   <= 1'b0;
      bist_clear <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      done_pulse <= 1'b0;

      if (!running) begin
        if (start) begin
          running    <= 1'b1;
          bist_clear <= 1'b1;
          element    <= 3'd0;
          phase      <= 1'b0;
          bist_addr  <= 8'd0;
          bist_ce    <= 1'b1;
          bist_we    <= 1'b1;
          bist_cmp   <= 1'b0;
          bist_bit   <= 1'b0;
          bist_exp   <= 1'b0;
        end
      end else if (element == ELEM_DRAIN) begin
        bist_addr <= bist_addr + 8'd1;
        if (bist_addr == DRAIN_LAST) begin
          running    <= 1'b0;
          done_pulse <= 1'b1;
        end
      end else if (!last_op) begin
        phase    <= 1'b1;
        bist_we  <= 1'b1;
        bist_cmp <= 1'b0;
      end else if (!last_addr) begin
        phase     <= 1'b0;
        bist_addr <= going_down ? bist_addr - 8'd1 : bist_addr + 8'd1;
        bist_we   <= (element == 3'd0);
        bist_cmp  <= (element != 3'd0);
      end else begin
        element   <= next_element;
        phase     <= 1'b0;
        bist_addr <= next_down ? 8'd255 : 8'd0;
        bist_ce   <= (element != ELEM_LAST);
        bist_we   <= 1'b0;
        bist_cmp  <= (element != ELEM_LAST);
        bist_bit  <= (next_element == 3'd1) || (next_element == 3'd3);
        bist_exp  <= (next_element == 3'd2) || (next_element == 3'd4);
      end
    end
  end

  assign busy    = running;
  assign bist_en = running;

endmodule
