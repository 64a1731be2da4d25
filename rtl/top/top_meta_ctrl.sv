// Spill and refetch queues, the metadata arbiter and the metadata read return.
module top_meta_ctrl #(
  parameter int PENDING_DEPTH = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,          // memory test done: pointers back to zero

  // SLICE CHANNELS, PACKED BY SLICE
  input  logic [3:0]   mq_valid,
  output logic [3:0]   mq_ready,
  input  logic [7:0]   mq_op,
  input  logic [19:0]  mq_entry,
  input  logic [127:0] mq_line,

  // METADATA PORT
  output logic         meta_req_valid,
  input  logic         meta_req_ready,
  output logic [47:0]  meta_req_data,
  input  logic         meta_rsp_valid,
  input  logic [15:0]  meta_rsp_data,

  // REFETCH RESULTS; ENTRY AND STATE GO TO ALL FOUR SLICES
  output logic [3:0]   mr_valid,
  output logic [4:0]   mr_entry,
  output logic [1:0]   mr_state,

  // REGISTER FILES
  output logic         spill_we,
  output logic [6:0]   spill_waddr,
  output logic [63:0]  spill_wdata,
  output logic         spill_re,
  output logic [6:0]   spill_raddr,
  input  logic [63:0]  spill_rdata,
  output logic         refetch_we,
  output logic [5:0]   refetch_waddr,
  output logic [63:0]  refetch_wdata,
  output logic         refetch_re,
  output logic [5:0]   refetch_raddr,
  input  logic [63:0]  refetch_rdata,

  output logic         proto_err,      // bad status, seq or entry in a metadata response
  output logic         empty
);

  localparam logic [1:0] OP_READ = 2'd0;

  // CHANNEL LANDING
  logic [3:0]  head_valid;
  logic [38:0] head [4];
  logic [3:0]  head_pop;
  logic [3:0]  spill_request;
  logic [3:0]  refetch_request;

  for (genvar s = 0; s < 4; s++) begin : g_channel
    top_rx_fifo #(
      .W     (39),
      .DEPTH (2)
    ) u_landing (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .clear       (clear),
      .in_valid    (mq_valid[s]),
      .in_data     ({mq_op[2*s +: 2], mq_entry[5*s +: 5], mq_line[32*s +: 32]}),
      .in_ready    (mq_ready[s]),
      .out_valid   (head_valid[s]),
      .out_data    (head[s]),
      .out_pop     (head_pop[s])
    );

    assign spill_request[s]   = head_valid[s] && (head[s][38:37] != OP_READ);
    assign refetch_request[s] = head_valid[s] && (head[s][38:37] == OP_READ);
  end

  // QUEUE WRITE
  // Each cycle one write goes to the spill queue and one read to the
  // refetch queue. A slice's channel is in order, so its older spills are
  // in the spill queue before its refetch records the write pointer.
  logic [3:0]  spill_grant;
  logic [3:0]  refetch_grant;
  logic        spill_full;
  logic        refetch_full;
  logic [7:0]  spill_written;
  logic [40:0] spill_word;
  logic [46:0] refetch_word;
  logic [4:0]  spill_slot;

  top_rr_arbiter #(
    .N (4)
  ) u_spill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (spill_request),
    .advance (!spill_full),
    .grant   (spill_grant)
  );

  top_rr_arbiter #(
    .N (4)
  ) u_refetch_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (refetch_request),
    .advance (!refetch_full),
    .grant   (refetch_grant)
  );

  assign spill_slot = spill_written[4:0];

  always_comb begin
    spill_word   = '0;
    refetch_word = '0;
    for (int s = 0; s < 4; s++) begin
      if (spill_grant[s]) begin
        spill_word = {head[s][38:37], 2'(s), spill_slot, head[s][31:0]};
      end
      if (refetch_grant[s]) begin
        refetch_word = {spill_written, 2'(s), head[s][36:0]};
      end
    end
  end

  assign head_pop = (spill_grant & {4{!spill_full}}) | (refetch_grant & {4{!refetch_full}});

  // QUEUES
  logic        spill_head_valid;
  logic [40:0] spill_head;
  logic        spill_pop;
  logic        spill_empty;
  logic        refetch_head_valid;
  logic [46:0] refetch_head;
  logic        refetch_pop;
  logic        refetch_empty;
  // Only the spill queue's write count is recorded.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  refetch_written;
  /* verilator lint_on UNUSEDSIGNAL */

  top_meta_queue #(
    .DEPTH (128),
    .W     (41)
  ) u_spill (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .push       (spill_request != '0),
    .push_data  (spill_word),
    .full       (spill_full),
    .written    (spill_written),
    .head_valid (spill_head_valid),
    .head_data  (spill_head),
    .pop        (spill_pop),
    .empty      (spill_empty),
    .ram_we     (spill_we),
    .ram_waddr  (spill_waddr),
    .ram_wdata  (spill_wdata),
    .ram_re     (spill_re),
    .ram_raddr  (spill_raddr),
    .ram_rdata  (spill_rdata)
  );

  top_meta_queue #(
    .DEPTH (64),
    .W     (47)
  ) u_refetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .push       (refetch_request != '0),
    .push_data  (refetch_word),
    .full       (refetch_full),
    .written    (refetch_written),
    .head_valid (refetch_head_valid),
    .head_data  (refetch_head),
    .pop        (refetch_pop),
    .empty      (refetch_empty),
    .ram_we     (refetch_we),
    .ram_waddr  (refetch_waddr),
    .ram_wdata  (refetch_wdata),
    .ram_re     (refetch_re),
    .ram_raddr  (refetch_raddr),
    .ram_rdata  (refetch_rdata)
  );

  // METADATA ARBITER
  // The head refetch goes once the spills sent equal its recorded pointer.
  // While the refetch queue holds anything, spills go only against a head
  // refetch that still waits, so the count sent never passes a recorded
  // pointer and an equality compare is enough.
  logic [7:0]  spill_sent;
  logic        refetch_ready;
  logic        stage_ready;
  logic        issue_valid;
  logic [4:0]  seq;
  logic [47:0] issue_word;

  assign refetch_ready = refetch_head_valid && (refetch_head[46:39] == spill_sent);
  assign refetch_pop   = stage_ready && refetch_ready;
  assign spill_pop     = stage_ready && spill_head_valid && !refetch_ready
                         && (refetch_empty || refetch_head_valid);
  assign issue_valid   = refetch_ready || (spill_head_valid && (refetch_empty || refetch_head_valid));

  // {op, seq, slice, entry, line}
  assign issue_word = refetch_ready
    ? {OP_READ, seq, refetch_head[38:37], refetch_head[36:32], refetch_head[31:0], refetch_head[38:37]}
    : {spill_head[40:39], seq, spill_head[38:37], spill_head[36:32], spill_head[31:0], spill_head[38:37]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      spill_sent <= '0;
    end else if (spill_pop) begin
      spill_sent <= spill_sent + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (stage_ready && issue_valid) begin
      seq <= seq + 1'b1;
    end
  end

  logic stage_empty;

  top_out_stage #(
    .W (48)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .in_data   (issue_word),
    .in_ready  (stage_ready),
    .out_valid (meta_req_valid),
    .out_data  (meta_req_data),
    .out_ready (meta_req_ready)
  );

  assign stage_empty = stage_ready && !meta_req_valid;

  // OUTSTANDING READS
  // Each pending entry has at most one refetch open; the seq that it was
  // sent with is kept to check the response.
  logic [PENDING_DEPTH-1:0] open_read [4];
  logic [4:0]               open_seq [4][PENDING_DEPTH];

  // RESPONSE CAPTURE
  logic        rsp_valid;
  logic [15:0] rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= meta_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= meta_rsp_data;
  end

  logic [1:0] rsp_status;
  logic [1:0] rsp_state;
  logic [4:0] rsp_seq;
  logic [1:0] rsp_slice;
  logic [4:0] rsp_entry;
  logic       rsp_known;
  logic       rsp_in_order;
  logic [1:0] rsp_mapped;
  logic [1:0] issue_slice;
  logic [4:0] issue_entry;
  logic       issue_read;

  assign rsp_status = rsp_data[15:14];
  assign rsp_state  = rsp_data[13:12];
  assign rsp_seq    = rsp_data[11:7];
  assign rsp_slice  = rsp_data[6:5];
  assign rsp_entry  = rsp_data[4:0];

  always_comb begin
    rsp_known    = 1'b0;
    rsp_in_order = 1'b0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (rsp_entry == 5'(e)) begin
        rsp_known    = open_read[rsp_slice][e];
        rsp_in_order = (open_seq[rsp_slice][e] == rsp_seq);
      end
    end
  end

  // Unreadable, reserved and state 3 are all taken as exclusive.
  assign rsp_mapped = ((rsp_status != 2'd0) || (rsp_state == 2'd3)) ? 2'd2 : rsp_state;

  assign issue_read  = stage_ready && refetch_ready;
  assign issue_slice = refetch_head[38:37];
  assign issue_entry = refetch_head[36:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        open_read[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e < PENDING_DEPTH; e++) begin
          if (issue_read && issue_slice == 2'(s) && issue_entry == 5'(e)) begin
            open_read[s][e] <= 1'b1;
          end else if (rsp_valid && rsp_slice == 2'(s) && rsp_entry == 5'(e)) begin
            open_read[s][e] <= 1'b0;
          end
        end
      end
    end
  end

  // A slice's recorded numbers sit behind one clock gate, which opens when
  // a refetch of that slice is issued.
  for (genvar s = 0; s < 4; s++) begin : g_seq
    logic       load;
    logic       seq_clk;
    logic [4:0] seq_q [PENDING_DEPTH];

    assign load = issue_read && (issue_slice == 2'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      for (int e = 0; e < PENDING_DEPTH; e++) begin
        if (issue_read && issue_slice == 2'(s) && issue_entry == 5'(e)) begin
          seq_q[e] <= seq;
        end
      end
    end

    for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_entry
      assign open_seq[s][e] = seq_q[e];
    end
  end

  // RESULT TO THE SLICE
  // A response is always passed on; a bad one also raises the error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_valid  <= '0;
      proto_err <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        mr_valid[s] <= rsp_valid && (rsp_slice == 2'(s));
      end
      proto_err <= rsp_valid && (rsp_status[1] || !rsp_known || !rsp_in_order);
    end
  end

  always_ff @(posedge clk) begin
    mr_entry <= rsp_entry;
    mr_state <= rsp_mapped;
  end

  assign empty = (head_valid == '0) && spill_empty && refetch_empty && stage_empty
                 && (open_read[0] == '0) && (open_read[1] == '0)
                 && (open_read[2] == '0) && (open_read[3] == '0);

endmodule
