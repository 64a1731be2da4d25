// Queue controller around a register file, with a two-word prefetch at its head.
module top_meta_queue #(
  parameter int DEPTH = 128,
  parameter int W     = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,       // memory test done: pointers back to zero

  input  logic                     push,
  input  logic [W-1:0]             push_data,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   written,     // words written so far, modulo twice the depth

  output logic                     head_valid,
  output logic [W-1:0]             head_data,
  input  logic                     pop,
  output logic                     empty,       // nothing in the file or the prefetch

  // REGISTER FILE
  output logic                     ram_we,
  output logic [$clog2(DEPTH)-1:0] ram_waddr,
  output logic [63:0]              ram_wdata,
  output logic                     ram_re,
  output logic [$clog2(DEPTH)-1:0] ram_raddr,
  // Words are narrower than the file; the upper read bits are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              ram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int AW = $clog2(DEPTH);

  // POINTERS
  logic [AW:0] write_ptr;
  logic [AW:0] read_ptr;

  assign written   = write_ptr;
  assign full      = ((write_ptr - read_ptr) == (AW+1)'(DEPTH));
  assign ram_we    = push && !full;
  assign ram_waddr = write_ptr[AW-1:0];
  assign ram_wdata = 64'(push_data);

  // PREFETCH
  // Words read from the file wait in the read capture flop, then in the
  // hold register. At most two are out of the file and not yet popped, so
  // a read never lands on a capture flop that still holds a word.
  logic [1:0]   fetched;        // reads issued and not yet popped
  logic         reading;        // a read was sampled at the last edge
  logic         capture_valid;
  logic         hold_valid;
  logic [W-1:0] hold_data;
  logic         file_empty;

  assign file_empty = (write_ptr == read_ptr);
  assign ram_re     = !file_empty && ((fetched < 2'd2) || pop);
  assign ram_raddr  = read_ptr[AW-1:0];

  assign head_valid = hold_valid || capture_valid;
  assign head_data  = hold_valid ? hold_data : ram_rdata[W-1:0];
  assign empty      = file_empty && (fetched == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      fetched       <= '0;
      reading       <= 1'b0;
      capture_valid <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      if (ram_we) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (ram_re) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fetched       <= fetched + {1'b0, ram_re} - {1'b0, pop && head_valid};
      reading       <= ram_re;
      capture_valid <= reading || (capture_valid && hold_valid && !pop);
      if (hold_valid) begin
        hold_valid <= !pop || capture_valid;
      end else begin
        hold_valid <= capture_valid && !pop;
      end
    end
  end

  // The capture flop moves to the hold register whenever the hold register
  // is free or leaves.
  always_ff @(posedge clk) begin
    if (!hold_valid || pop) begin
      hold_data <= ram_rdata[W-1:0];
    end
  end

endmodule
