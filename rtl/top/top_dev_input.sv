// Device request port: capture flop and two-entry buffer behind a registered ready.
module top_dev_input (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [1:0]    count_next;
  logic [1:0]    held_next;
  logic          empty;
  logic          push;
  logic          buffer_pop;

  assign empty      = (count == 2'd0);
  assign buffer_pop = head_pop && !empty;
  assign push       = port_valid && !(empty && head_pop);

  always_comb begin
    count_next = count;
    if (push && !buffer_pop) begin
      count_next = count + 1'b1;
    end else if (buffer_pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Ready stays high while at most one request is held after this edge,
  // counting the one that may arrive in the port flop. Port flop and buffer
  // then never hold more than three.
  assign held_next = count_next + {1'b0, dev_req_valid && dev_req_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= 1'b0;
      read_ptr      <= 1'b0;
      count         <= '0;
      dev_req_ready <= 1'b0;
    end else begin
      count         <= count_next;
      dev_req_ready <= accept && (held_next <= 2'd1);
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (buffer_pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count != 2'(DEPTH)) begin
      slot[write_ptr] <= port_entry;
    end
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
