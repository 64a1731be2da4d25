// In-flight table: matches both heads against every open line and decides who allocates.
module top_inflight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        run,            // lookups may start this cycle

  // HOST HEAD
  input  logic        host_valid,
  input  logic        host_error,
  input  logic [33:0] host_line,
  input  logic        host_space,     // its slice queue and the error path can take it
  output logic        host_go,        // allocates and enters its slice queue
  output logic        host_error_go,  // leaves for the error response
  output logic [4:0]  host_ifid,

  // DEVICE HEAD
  input  logic        dev_valid,
  input  logic        dev_error,
  input  logic [33:0] dev_line,
  input  logic        dev_space,
  output logic        dev_go,
  output logic        dev_error_go,
  output logic [4:0]  dev_ifid,

  input  logic        host_error_space,
  input  logic        dev_error_space,

  // FREES, ALL FROM FLOPS
  input  logic        free_host,
  input  logic [4:0]  free_host_id,
  input  logic        free_dev,
  input  logic [4:0]  free_dev_id,
  input  logic [3:0]  release_valid,
  input  logic [19:0] release_id,

  output logic        empty
);

  localparam int N = 32;

  // TABLE
  logic [33:0] line [N];
  logic [N-1:0] valid;
  logic [N-1:0] valid_now;
  logic [N-1:0] freed;

  // CANDIDATES
  // Each port owns one free entry, chosen a cycle ahead. The entries that
  // were offered in the last cycle are held back from the search, because
  // whether they were taken is only known at the edge.
  logic         host_offered;
  logic         dev_offered;
  logic [N-1:0] host_offer;
  logic [N-1:0] dev_offer;
  logic [4:0]   host_taken_id;    // offer taken at the last edge
  logic [4:0]   dev_taken_id;
  logic         host_took;
  logic         dev_took;
  logic [N-1:0] host_taken;
  logic [N-1:0] dev_taken;
  logic         single_to_host;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      host_offer[i] = host_offered && (host_ifid == 5'(i));
      dev_offer[i]  = dev_offered && (dev_ifid == 5'(i));
      host_taken[i] = host_took && (host_taken_id == 5'(i));
      dev_taken[i]  = dev_took && (dev_taken_id == 5'(i));
    end
  end

  assign valid_now = valid | host_taken | dev_taken;
  assign empty     = (valid_now == '0);

  // MATCH
  logic [N-1:0] host_hit;
  logic [N-1:0] dev_hit;
  logic         host_match;
  logic         dev_match;
  logic         same_line;
  logic         host_normal;
  logic         dev_normal;
  logic         tie;
  logic         host_first;     // the host wins the next tie

  always_comb begin
    for (int i = 0; i < N; i++) begin
      host_hit[i] = valid_now[i] && (line[i] == host_line);
      dev_hit[i]  = valid_now[i] && (line[i] == dev_line);
    end
  end

  assign host_match  = (host_hit != '0);
  assign dev_match   = (dev_hit != '0);
  assign host_normal = host_valid && !host_error;
  assign dev_normal  = dev_valid && !dev_error;
  assign same_line   = host_normal && dev_normal && (host_line == dev_line);
  assign tie         = run && same_line && !host_match;

  // DECISION
  assign host_go = run && host_normal && !host_match && host_space && host_offered
                   && !(same_line && !host_first);
  assign dev_go  = run && dev_normal && !dev_match && dev_space && dev_offered
                   && !(same_line && host_first);

  assign host_error_go = run && host_valid && host_error && host_error_space;
  assign dev_error_go  = run && dev_valid && dev_error && dev_error_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_first <= 1'b1;
    end else if (tie) begin
      host_first <= !host_first;
    end
  end

  // LINE WRITE
  // The offered entries are free, so their lines are written whether or
  // not the heads allocate; only the valid bits wait for the decision. An
  // entry's clock gate opens while it is offered.
  for (genvar i = 0; i < N; i++) begin : g_line
    logic        load;
    logic        line_clk;
    logic [33:0] line_q;

    assign load = host_offer[i] || dev_offer[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (host_offer[i]) begin
        line_q <= host_line;
      end else if (dev_offer[i]) begin
        line_q <= dev_line;
      end
    end

    assign line[i] = line_q;
  end

  // FREES
  always_comb begin
    freed = '0;
    if (free_host) begin
      freed[free_host_id] = 1'b1;
    end
    if (free_dev) begin
      freed[free_dev_id] = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (release_valid[s]) begin
        freed[release_id[5*s +: 5]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      host_took <= 1'b0;
      dev_took  <= 1'b0;
    end else begin
      valid     <= valid_now & ~freed;
      host_took <= host_go;
      dev_took  <= dev_go;
    end
  end

  always_ff @(posedge clk) begin
    host_taken_id <= host_ifid;
    dev_taken_id  <= dev_ifid;
  end

  // SEARCH
  // The lowest free entry goes to the host and the highest to the device.
  // A single free entry goes to each port in turn.
  logic [N-1:0] search;
  logic [N-1:0] lowest;
  logic [N-1:0] highest;
  logic [N-1:0] search_reversed;
  logic [N-1:0] highest_reversed;
  logic         none_free;
  logic         one_free;
  logic [4:0]   lowest_id;
  logic [4:0]   highest_id;

  assign search = ~valid_now & ~host_offer & ~dev_offer;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      search_reversed[i] = search[N-1-i];
    end
  end

  assign lowest           = search & (~search + 1'b1);
  assign highest_reversed = search_reversed & (~search_reversed + 1'b1);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      highest[i] = highest_reversed[N-1-i];
    end
  end

  always_comb begin
    lowest_id  = '0;
    highest_id = '0;
    for (int i = 0; i < N; i++) begin
      lowest_id  = lowest_id | (5'(i) & {5{lowest[i]}});
      highest_id = highest_id | (5'(i) & {5{highest[i]}});
    end
  end

  assign none_free = (search == '0);
  assign one_free  = (lowest == highest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_offered   <= 1'b0;
      dev_offered    <= 1'b0;
      single_to_host <= 1'b1;
    end else begin
      host_offered <= !none_free && (!one_free || single_to_host);
      dev_offered  <= !none_free && (!one_free || !single_to_host);
      if (!none_free && one_free) begin
        single_to_host <= !single_to_host;
      end
    end
  end

  always_ff @(posedge clk) begin
    host_ifid <= lowest_id;
    dev_ifid  <= one_free ? lowest_id : highest_id;
  end

endmodule
