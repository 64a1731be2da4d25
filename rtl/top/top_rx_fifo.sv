// Small FIFO that takes a slice output under a registered ready.
module top_rx_fifo #(
  parameter int W     = 8,
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,      // memory test done: pointers back to zero
  input  logic         in_valid,
  input  logic [W-1:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [W-1:0] out_data,
  input  logic         out_pop
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH + 1);

  logic [W-1:0]  slot [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [CW-1:0] count;
  logic [CW-1:0] count_next;
  logic          push;
  logic          pop;

  assign push      = in_valid && in_ready;
  assign pop       = out_pop && out_valid;
  assign out_valid = (count != '0);

  if (DEPTH == 1) begin : g_single
    assign out_data = slot[0];
  end else begin : g_multi
    assign out_data = slot[read_ptr];
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // POINTERS
  // Ready is taken from the next count, so a transfer always finds a free
  // slot even when nothing leaves in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      in_ready  <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= (count_next < CW'(DEPTH));
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // STORAGE
  // The slot under the write pointer is free whenever ready is high.
  if (DEPTH == 1) begin : g_single_write
    always_ff @(posedge clk) begin
      if (in_ready) begin
        slot[0] <= in_data;
      end
    end
  end else begin : g_multi_write
    // Each slot's clock gate opens while ready is high and the write
    // pointer is on it. A single slot loads in most cycles and is left free.
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic         load;
      logic         slot_clk;
      logic [W-1:0] word_q;

      assign load = in_ready && (write_ptr == PW'(i));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (load) begin
          word_q <= in_data;
        end
      end

      assign slot[i] = word_q;
    end
  end

endmodule
