// First-in first-out queue whose oldest entry sits in a register of its own.
module slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int CW    = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [CW-1:0]    count
);

  // The head register drives the consumer straight from a flop. The body
  // holds the younger entries in a ring of DEPTH-1 words.
  localparam int BODY = DEPTH - 1;
  localparam int PW   = (BODY > 1) ? $clog2(BODY) : 1;

  logic [WIDTH-1:0] body [BODY];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [CW-1:0]    body_count;
  logic [WIDTH-1:0] body_head;
  logic             body_empty;
  logic             body_full;
  logic             take;
  logic             body_push;
  logic             body_pop;

  assign body_empty = (body_count == '0);
  assign body_full  = (body_count == CW'(BODY));
  assign take       = pop || !head_valid;
  assign body_push  = push && !(take && body_empty);
  assign body_pop   = pop && !body_empty;

  // HEAD
  // The push and pop inputs only steer the valid flag and one mux level, so
  // both may arrive late in the cycle.
  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY; i++) begin
      if (read_ptr == PW'(i)) begin
        body_head = body[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= push || !body_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_data <= body_empty ? push_data : body_head;
    end
  end

  // BODY
  // The free word at the write pointer is loaded every cycle and only the
  // pointer move depends on the push. Each word's clock gate opens for that
  // load alone.
  for (genvar i = 0; i < BODY; i++) begin : g_word
    logic             load;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign load = !body_full && (write_ptr == PW'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (load) begin
        word <= push_data;
      end
    end

    assign body[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      body_count <= '0;
    end else begin
      if (body_push) begin
        write_ptr <= (write_ptr == PW'(BODY - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (body_pop) begin
        read_ptr <= (read_ptr == PW'(BODY - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (body_push && !body_pop) begin
        body_count <= body_count + 1'b1;
      end else if (body_pop && !body_push) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  assign count = body_count + CW'(head_valid);

endmodule
