// Pending table: the open operations of the slice, one entry a line.
module slice_pending #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // LINE QUERY
  input  logic [31:0]      query_line,
  output logic [DEPTH-1:0] query_match,
  output logic [7:0]       query_protect,

  // FREE ENTRY
  output logic             free_valid,
  output logic [4:0]       free_index,
  output logic [DEPTH-1:0] free_now,
  output logic             all_free,

  // PASS CANDIDATE
  output logic             cand_valid,
  output logic             cand_update,
  output logic [4:0]       cand_entry,
  output logic [31:0]      cand_line,
  output logic [2:0]       cand_op,
  output logic [15:0]      cand_tag,
  output logic [4:0]       cand_ifid,
  input  logic             issue_valid,
  input  logic [4:0]       issue_entry,

  // PIPELINE WRITE
  input  logic             write_valid,
  input  logic             write_new,
  input  logic [4:0]       write_entry,
  input  logic [2:0]       write_state,
  input  logic             write_send,
  input  logic             write_hold,
  input  logic [4:0]       write_wait,
  input  logic [31:0]      write_line,
  input  logic [2:0]       write_op,
  input  logic [15:0]      write_tag,
  input  logic [4:0]       write_ifid,
  input  logic [1:0]       write_reason,
  input  logic [1:0]       write_held,
  input  logic [2:0]       write_way,
  input  logic             write_protect,
  input  logic [1:0]       write_code,
  input  logic             wake,

  // EVENTS FROM THE TOP
  input  logic             ack_valid,
  input  logic [4:0]       ack_entry,
  input  logic [31:0]      ack_line,
  input  logic             mr_valid,
  input  logic [4:0]       mr_entry,
  input  logic [1:0]       mr_state,
  input  logic             dv_valid,
  input  logic [4:0]       dv_entry,
  output logic             proto_err,

  // BACK-INVALIDATE TO SEND
  output logic             bi_ready_valid,
  output logic [4:0]       bi_ready_entry,
  output logic [1:0]       bi_ready_reason,
  output logic [1:0]       bi_ready_held,
  output logic [2:0]       bi_ready_way,
  output logic [1:0]       bi_ready_op,
  output logic [13:0]      bi_ready_tag,
  output logic [31:0]      bi_ready_line,
  input  logic             bi_take,

  // DEVICE RESULT TO SEND
  output logic             dr_ready_valid,
  output logic [4:0]       dr_ready_entry,
  output logic [1:0]       dr_ready_code,
  output logic [13:0]      dr_ready_tag,
  output logic [4:0]       dr_ready_ifid,
  input  logic             dr_take
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] PARKED  = 3'd1;
  localparam logic [2:0] REPLAY  = 3'd2;
  localparam logic [2:0] META    = 3'd3;
  localparam logic [2:0] BI      = 3'd4;
  localparam logic [2:0] UPDATE  = 3'd5;
  localparam logic [2:0] DELIVER = 3'd6;

  // ENTRIES
  logic [2:0]  state    [DEPTH];
  logic        send     [DEPTH];
  logic        inflight [DEPTH];
  logic        hold     [DEPTH];
  logic        follower [DEPTH];
  logic [4:0]  wait_on  [DEPTH];
  logic [31:0] line     [DEPTH];
  logic [2:0]  op       [DEPTH];
  logic [15:0] tag      [DEPTH];
  logic [4:0]  ifid     [DEPTH];
  logic [1:0]  reason   [DEPTH];
  logic [1:0]  held     [DEPTH];
  logic [2:0]  way      [DEPTH];
  logic        protect  [DEPTH];
  logic [1:0]  code     [DEPTH];

  // LOWEST SET BIT
  function automatic logic [4:0] lowest(input logic [DEPTH-1:0] mask);
    logic [4:0] found;
    found = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (mask[i]) begin
        found = 5'(i);
      end
    end
    return found;
  endfunction

  // QUERIES
  always_comb begin
    query_protect = '0;
    for (int i = 0; i < DEPTH; i++) begin
      query_match[i] = (state[i] != FREE) && !follower[i] && (line[i] == query_line);
      if (((state[i] == BI) || (state[i] == UPDATE)) && protect[i] && (line[i][7:0] == query_line[7:0])) begin
        query_protect[way[i]] = 1'b1;
      end
    end
  end

  // EVENT CHECKS
  // Each event names its entry by number. It is taken only when that entry
  // is in the state that waits for it, and is otherwise reported.
  logic [DEPTH-1:0] ack_select;
  logic [DEPTH-1:0] mr_select;
  logic [DEPTH-1:0] dv_select;
  logic [31:0]      ack_entry_line;
  logic             ack_waiting;
  logic             mr_waiting;
  logic             dv_waiting;
  logic             ack_ok;
  logic             mr_ok;
  logic             dv_ok;

  always_comb begin
    ack_entry_line = '0;
    ack_waiting    = 1'b0;
    mr_waiting     = 1'b0;
    dv_waiting     = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      ack_select[i] = (ack_entry == 5'(i));
      mr_select[i]  = (mr_entry == 5'(i));
      dv_select[i]  = (dv_entry == 5'(i));
      if (ack_select[i]) begin
        ack_entry_line = line[i];
        ack_waiting    = (state[i] == BI) && !send[i];
      end
      if (mr_select[i]) begin
        mr_waiting = (state[i] == META);
      end
      if (dv_select[i]) begin
        dv_waiting = (state[i] == DELIVER) && !send[i];
      end
    end
  end

  assign ack_ok = ack_valid && ack_waiting && (ack_entry_line == ack_line);
  assign mr_ok  = mr_valid && mr_waiting;
  assign dv_ok  = dv_valid && dv_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_err <= 1'b0;
    end else begin
      proto_err <= (ack_valid && !ack_ok) || (mr_valid && !mr_ok) || (dv_valid && !dv_ok);
    end
  end

  // ENDING ENTRIES
  logic [DEPTH-1:0] pass_select;
  logic [DEPTH-1:0] alloc_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pass_select[i]  = write_valid && !write_new && (write_entry == 5'(i));
      alloc_select[i] = write_valid && write_new && (free_index == 5'(i));
      free_now[i]     = (dv_ok && dv_select[i]) || (pass_select[i] && (write_state == FREE));
    end
  end

  // The entry parked behind one that ends is replayed.
  logic [DEPTH-1:0] ahead_ends;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_ends[i] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if ((wait_on[i] == 5'(k)) && free_now[k]) begin
          ahead_ends[i] = 1'b1;
        end
      end
    end
  end

  // A lookup that parks behind an entry ending in this same cycle is
  // replayed at once instead. Only a transfer report can end an entry in a
  // cycle that allocates, since the pipeline writes one entry a cycle.
  logic behind_ends;

  assign behind_ends = dv_ok && (dv_entry == write_wait);

  // SEND CHOICE
  // The lowest entry with a back-invalidate or a device result to send is
  // picked one cycle ahead. The entry taken in this cycle is left out, since
  // its send flag clears only at this edge.
  logic [DEPTH-1:0] bi_waiting;
  logic [DEPTH-1:0] dr_waiting;
  logic [4:0]       bi_pick;
  logic [4:0]       dr_pick;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      bi_waiting[i] = (state[i] == BI) && send[i] && !(bi_take && (bi_ready_entry == 5'(i)));
      dr_waiting[i] = (state[i] == DELIVER) && send[i] && !(dr_take && (dr_ready_entry == 5'(i)));
    end
  end

  assign bi_pick = lowest(bi_waiting);
  assign dr_pick = lowest(dr_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bi_ready_valid <= 1'b0;
      dr_ready_valid <= 1'b0;
    end else begin
      bi_ready_valid <= |bi_waiting;
      dr_ready_valid <= |dr_waiting;
    end
  end

  always_ff @(posedge clk) begin
    bi_ready_entry  <= bi_pick;
    dr_ready_entry  <= dr_pick;
    bi_ready_reason <= '0;
    bi_ready_held   <= '0;
    bi_ready_way    <= '0;
    bi_ready_op     <= '0;
    bi_ready_tag    <= '0;
    bi_ready_line   <= '0;
    dr_ready_code   <= '0;
    dr_ready_tag    <= '0;
    dr_ready_ifid   <= '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (bi_pick == 5'(i)) begin
        bi_ready_reason <= reason[i];
        bi_ready_held   <= held[i];
        bi_ready_way    <= way[i];
        bi_ready_op     <= op[i][1:0];
        bi_ready_tag    <= tag[i][13:0];
        bi_ready_line   <= line[i];
      end
      if (dr_pick == 5'(i)) begin
        dr_ready_code <= code[i];
        dr_ready_tag  <= tag[i][13:0];
        dr_ready_ifid <= ifid[i];
      end
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        state[i]    <= FREE;
        send[i]     <= 1'b0;
        inflight[i] <= 1'b0;
        hold[i]     <= 1'b0;
        follower[i] <= 1'b0;
      end else begin
        if (alloc_select[i] && (write_state == PARKED) && behind_ends) begin
          state[i]    <= REPLAY;
          send[i]     <= 1'b0;
          hold[i]     <= 1'b0;
          inflight[i] <= 1'b0;
        end else if (alloc_select[i] || pass_select[i]) begin
          state[i]    <= write_state;
          send[i]     <= write_send;
          hold[i]     <= write_hold && !wake;
          inflight[i] <= 1'b0;
        end else if (ack_ok && ack_select[i]) begin
          state[i] <= UPDATE;
        end else if (mr_ok && mr_select[i]) begin
          send[i] <= 1'b1;
          if ((mr_state == 2'd0) || ((mr_state == 2'd1) && (op[i][1:0] == 2'd0))) begin
            state[i] <= DELIVER;
          end else begin
            state[i] <= BI;
          end
        end else if (dv_ok && dv_select[i]) begin
          state[i] <= FREE;
        end else if ((state[i] == PARKED) && ahead_ends[i]) begin
          state[i] <= REPLAY;
          hold[i]  <= 1'b0;
        end else begin
          if (issue_valid && (issue_entry == 5'(i))) begin
            inflight[i] <= 1'b1;
          end
          if ((bi_take && (bi_ready_entry == 5'(i))) || (dr_take && (dr_ready_entry == 5'(i)))) begin
            send[i] <= 1'b0;
          end
          if (wake) begin
            hold[i] <= 1'b0;
          end
        end
        if (alloc_select[i]) begin
          follower[i] <= 1'b0;
        end else if (write_valid && write_new && (write_state == PARKED) && !behind_ends && (write_wait == 5'(i))) begin
          follower[i] <= 1'b1;
        end
      end
    end
  end

  // ENTRY FIELDS
  // An entry's clock gate opens for its allocation, a pass that writes it
  // and any metadata response that names it. The response's state check is
  // left out of the enable to keep it shallow.
  for (genvar i = 0; i < DEPTH; i++) begin : g_fields
    logic        load;
    logic        fields_clk;
    logic [4:0]  wait_on_q;
    logic [31:0] line_q;
    logic [2:0]  op_q;
    logic [15:0] tag_q;
    logic [4:0]  ifid_q;
    logic [1:0]  reason_q;
    logic [1:0]  held_q;
    logic [2:0]  way_q;
    logic        protect_q;
    logic [1:0]  code_q;

    assign load = alloc_select[i] || pass_select[i] || (mr_valid && mr_select[i]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      if (alloc_select[i]) begin
        wait_on_q <= write_wait;
        line_q    <= write_line;
        op_q      <= write_op;
        tag_q     <= write_tag;
        ifid_q    <= write_ifid;
      end
      if (alloc_select[i] || pass_select[i]) begin
        reason_q  <= write_reason;
        held_q    <= write_held;
        way_q     <= write_way;
        protect_q <= write_protect;
        code_q    <= write_code;
      end else if (mr_ok && mr_select[i]) begin
        reason_q  <= 2'd2;
        held_q    <= (mr_state == 2'd1) ? 2'd1 : 2'd2;
        way_q     <= 3'd0;
        protect_q <= 1'b0;
        code_q    <= (mr_state == 2'd0) ? 2'd0 : 2'd2;
      end
    end

    assign wait_on[i] = wait_on_q;
    assign line[i]    = line_q;
    assign op[i]      = op_q;
    assign tag[i]     = tag_q;
    assign ifid[i]    = ifid_q;
    assign reason[i]  = reason_q;
    assign held[i]    = held_q;
    assign way[i]     = way_q;
    assign protect[i] = protect_q;
    assign code[i]    = code_q;
  end

  // FREE ENTRY CHOICE
  // The offer is kept one cycle ahead. After an allocation the next free
  // entry is offered, and entries that end now are offered from next cycle.
  logic [DEPTH-1:0] free_mask;
  logic [DEPTH-1:0] free_rest;
  logic             alloc_now;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_mask[i] = (state[i] == FREE);
      free_rest[i] = free_mask[i] && (free_index != 5'(i));
    end
  end

  assign alloc_now = write_valid && write_new;
  assign all_free  = &free_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (alloc_now) begin
      free_valid <= |free_rest;
      free_index <= lowest(free_rest);
    end else begin
      free_valid <= |free_mask;
      free_index <= lowest(free_mask);
    end
  end

  // PASS CANDIDATE
  // An update pass goes before a replay. An offer that is not issued stays,
  // so a waiting pass keeps its place ahead of new lookups. The next offer
  // leaves out the entry offered now, which is marked in flight only at
  // this edge if it was issued.
  logic [DEPTH-1:0] update_mask;
  logic [DEPTH-1:0] replay_mask;
  logic [4:0]       pick;
  logic             keep_offer;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      update_mask[i] = (state[i] == UPDATE) && !inflight[i] && !(cand_valid && (cand_entry == 5'(i)));
      replay_mask[i] = (state[i] == REPLAY) && !inflight[i] && !hold[i] && !(cand_valid && (cand_entry == 5'(i)));
    end
  end

  assign pick       = (|update_mask) ? lowest(update_mask) : lowest(replay_mask);
  assign keep_offer = cand_valid && !issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (!keep_offer) begin
      cand_valid <= (|update_mask) || (|replay_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_offer) begin
      cand_update <= |update_mask;
      cand_entry  <= pick;
      cand_line   <= '0;
      cand_op     <= '0;
      cand_tag    <= '0;
      cand_ifid   <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (pick == 5'(i)) begin
          cand_line <= line[i];
          cand_op   <= op[i];
          cand_tag  <= tag[i];
          cand_ifid <= ifid[i];
        end
      end
    end
  end

endmodule
