// Host request port: capture flop, eight-entry buffer and credit return.
module top_host_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PORT
  input  logic        host_req_valid,
  input  logic [63:0] host_req_data,
  output logic        host_req_credit,

  // CAPTURED WORD, ALSO READ BY THE ACKNOWLEDGE CHECK
  output logic        port_valid,
  output logic [63:0] port_data,

  // HEAD
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [15:0] head_tag,
  output logic [33:0] head_line,
  output logic        head_error,   // line outside the window
  input  logic        head_pop,

  // CREDITS
  input  logic        credit_start  // initialization ended for the first time
);

  localparam int DEPTH = 8;
  localparam int EW    = 53;

  // PORT FLOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= host_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= host_req_data;
  end

  // PORT WORD
  logic          port_request;
  logic [EW-1:0] port_entry;

  assign port_request = port_valid && (port_data[63:62] != 2'd3);
  assign port_entry   = {(port_data[45:34] != 12'd0), port_data[63:46], port_data[33:0]};

  // BUFFER
  logic [EW-1:0]    slot [DEPTH];
  logic [2:0]       write_ptr;
  logic [DEPTH-1:0] read_sel;       // one-hot read pointer
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             empty;
  logic             full;
  logic             push;
  logic             buffer_pop;
  logic [EW-1:0]    buffer_head;

  assign full       = (count == 4'(DEPTH));
  assign buffer_pop = head_pop && !empty;
  // A request sent without a credit finds the buffer full and is dropped.
  assign push       = port_request && !(empty && head_pop) && !full;

  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      buffer_head = buffer_head | (slot[i] & {EW{read_sel[i]}});
    end
  end

  // The pop is decided late in the cycle, so both outcomes are prepared
  // and the pop only selects between them.
  logic       push_stay;
  logic [3:0] count_stay;
  logic [3:0] count_pop;

  assign push_stay  = port_request && !full;
  assign count_stay = count + {3'd0, push_stay};
  assign count_pop  = empty ? count : count + {3'd0, push_stay} - 4'd1;
  assign count_next = head_pop ? count_pop : count_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_sel  <= DEPTH'(1);
      count     <= '0;
      empty     <= 1'b1;
    end else begin
      count <= count_next;
      empty <= (count_next == 4'd0);
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (buffer_pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
    end
  end

  // The slot under the write pointer is free unless the buffer is full.
  // The slot under the write pointer is loaded while the buffer has room,
  // and its clock gate opens for that load alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic          load;
    logic          slot_clk;
    logic [EW-1:0] entry_q;

    assign load = !full && (write_ptr == 3'(i));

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
  // An empty buffer passes the port flop straight to the in-flight stage.
  logic [EW-1:0] head_entry;

  assign head_entry = empty ? port_entry : buffer_head;
  assign head_valid = empty ? port_request : 1'b1;
  assign head_error = head_entry[52];
  assign head_op    = head_entry[51:50];
  assign head_tag   = head_entry[49:34];
  assign head_line  = head_entry[33:0];

  // CREDIT RETURN
  // Credits owed are returned one a cycle; a request that leaves while none
  // are owed returns its credit at once.
  logic [3:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed            <= '0;
      host_req_credit <= 1'b0;
    end else if (credit_start) begin
      owed            <= 4'(DEPTH);
      host_req_credit <= 1'b0;
    end else begin
      host_req_credit <= (owed != 4'd0) || head_pop;
      if (owed != 4'd0 && !head_pop) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
