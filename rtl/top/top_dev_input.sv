// Device request port: capture flop and two-entry buffer behind a registered ready.
module top_dev_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PORT
  input  logic        dev_req_valid,
  input  logic [63:0] dev_req_data,
  output logic        dev_req_ready,

  // HEAD
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [13:0] head_tag,
  output logic [33:0] head_line,
  output logic        head_error,   // reserved op or line outside the window
  input  logic        head_pop,

  input  logic        accept        // ready may rise: initialized and no memory test
);

  localparam int DEPTH = 2;
  localparam int EW    = 51;

  // PORT FLOP
  logic        port_valid;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dev_req_valid && dev_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= dev_req_data;
  end

  // PORT WORD
  logic [EW-1:0] port_entry;
  logic          port_error;

  assign port_error = (port_data[63:62] == 2'd3) || (port_data[47:34] != 14'd0);
  assign port_entry = {port_error, port_data[63:48], port_data[33:0]};

  // BUFFER
  logic [EW-1:0] slot [DEPTH];
  logic          write_ptr;
  logic          read_ptr;
  logic [1:0]    count;
  logic          empty;
  logic          push;
  logic          buffer_pop;

  assign buffer_pop = head_pop && !empty;
  assign push       = port_valid && !(empty && head_pop);

  // NEXT COUNT
  // The pop is decided late in the cycle, so both outcomes are prepared
  // and the pop only selects between them.
  logic [1:0] count_stay;
  logic [1:0] count_pop;
  logic [1:0] count_next;
  logic [1:0] incoming;
  logic       ready_stay;
  logic       ready_pop;

  assign count_stay = count + {1'b0, port_valid};
  assign count_pop  = empty ? count : count + {1'b0, port_valid} - 2'd1;
  assign count_next = head_pop ? count_pop : count_stay;

  // Ready stays high while at most one request is held after this edge,
  // counting the one that may arrive in the port flop. Port flop and buffer
  // then never hold more than three.
  assign incoming   = {1'b0, dev_req_valid && dev_req_ready};
  assign ready_stay = (count_stay + incoming) <= 2'd1;
  assign ready_pop  = (count_pop + incoming) <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= 1'b0;
      read_ptr      <= 1'b0;
      count         <= '0;
      empty         <= 1'b1;
      dev_req_ready <= 1'b0;
    end else begin
      count         <= count_next;
      empty         <= (count_next == 2'd0);
      dev_req_ready <= accept && (head_pop ? ready_pop : ready_stay);
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (buffer_pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // The slot under the write pointer is loaded while the buffer has room,
  // and its clock gate opens for that load alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic          load;
    logic          slot_clk;
    logic [EW-1:0] entry_q;

    assign load = (count != 2'(DEPTH)) && (write_ptr == 1'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load) begin
        entry_q <= port_entry;
      end
    end

    assign slot[i] = entry_q;
  end

  // HEAD
  logic [EW-1:0] head_entry;

  assign head_entry = empty ? port_entry : slot[read_ptr];
  assign head_valid = empty ? port_valid : 1'b1;
  assign head_error = head_entry[50];
  assign head_op    = head_entry[49:48];
  assign head_tag   = head_entry[47:34];
  assign head_line  = head_entry[33:0];

endmodule
