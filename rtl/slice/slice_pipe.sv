// Lookup pipeline from the tag read to the result and write-back stage.
module slice_pipe #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // ISSUE
  input  logic             issue,
  input  logic             issue_lookup,
  input  logic             issue_replay,
  input  logic             issue_update,
  input  logic             issue_clear,
  input  logic [2:0]       issue_op,
  input  logic [31:0]      issue_line,
  input  logic [15:0]      issue_tag,
  input  logic [4:0]       issue_ifid,
  input  logic [4:0]       issue_entry,
  input  logic             issue_hr,
  input  logic             issue_dr,
  input  logic             issue_mq,
  input  logic             issue_retry,

  // OPERATIONS IN FLIGHT
  output logic [3:0]       stage_valid,
  output logic [31:0]      stage_set,
  output logic [3:0]       stage_host,
  output logic [3:0]       stage_hr,
  output logic [3:0]       stage_dr,
  output logic [3:0]       stage_mq,
  output logic [3:0]       stage_retry,
  output logic             last_device_lookup,

  // PENDING TABLE
  output logic [31:0]      query_line,
  input  logic [DEPTH-1:0] query_match,
  input  logic [7:0]       query_protect,
  input  logic [DEPTH-1:0] free_now,
  input  logic             free_valid,
  input  logic [4:0]       free_index,
  output logic             pend_write,
  output logic             pend_new,
  output logic [4:0]       pend_entry,
  output logic [2:0]       pend_state,
  output logic             pend_send,
  output logic             pend_hold,
  output logic [4:0]       pend_wait,
  output logic [31:0]      pend_line,
  output logic [2:0]       pend_op,
  output logic [15:0]      pend_tag,
  output logic [4:0]       pend_ifid,
  output logic [1:0]       pend_reason,
  output logic [1:0]       pend_held,
  output logic [2:0]       pend_way,
  output logic             pend_protect,
  output logic [1:0]       pend_code,
  output logic             wake,

  // MEMORIES
  input  logic [255:0]     tag_rdata,
  input  logic [27:0]      plru_rdata,
  input  logic             tracking_lost,
  output logic [3:0]       tag_write,
  output logic [7:0]       tag_set,
  output logic [255:0]     tag_data,
  output logic             plru_write,
  output logic [5:0]       plru_address,
  output logic [27:0]      plru_data,

  // RESULTS
  output logic             hr_push,
  output logic [34:0]      hr_data,
  output logic             dr_push,
  output logic [26:0]      dr_data,
  output logic             mq_push,
  output logic [38:0]      mq_data,
  output logic             retry_push,
  output logic [55:0]      retry_data,
  output logic             rl_valid,
  output logic [4:0]       rl_ifid,
  output logic             ecc_corrected,
  output logic             ecc_uncorrectable
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] PARKED  = 3'd1;
  localparam logic [2:0] REPLAY  = 3'd2;
  localparam logic [2:0] META    = 3'd3;
  localparam logic [2:0] BI      = 3'd4;
  localparam logic [2:0] DELIVER = 3'd6;

  typedef struct packed {
    logic        lookup;
    logic        replay;
    logic        update;
    logic        clear;
    logic [2:0]  op;
    logic [31:0] line;
    logic [15:0] tag;
    logic [4:0]  ifid;
    logic [4:0]  entry;
    logic        hr;
    logic        dr;
    logic        mq;
    logic        retry;
  } operation_t;

  operation_t issued;
  operation_t s1;
  operation_t s2;
  operation_t s3;
  operation_t s4;
  logic       v1;
  logic       v2;
  logic       v3;
  logic       v4;

  assign issued = '{
    lookup: issue_lookup,
    replay: issue_replay,
    update: issue_update,
    clear:  issue_clear,
    op:     issue_op,
    line:   issue_line,
    tag:    issue_tag,
    ifid:   issue_ifid,
    entry:  issue_entry,
    hr:     issue_hr,
    dr:     issue_dr,
    mq:     issue_mq,
    retry:  issue_retry
  };

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
    end else begin
      v1 <= issue;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
    end
  end

  always_ff @(posedge clk) begin
    s1 <= issued;
    s2 <= s1;
    s3 <= s2;
    s4 <= s3;
  end

  assign stage_valid = {v4, v3, v2, v1};
  assign stage_set   = {s4.line[7:0], s3.line[7:0], s2.line[7:0], s1.line[7:0]};
  assign stage_host  = {!s4.op[2] && (s4.lookup || s4.replay),
                        !s3.op[2] && (s3.lookup || s3.replay),
                        !s2.op[2] && (s2.lookup || s2.replay),
                        !s1.op[2] && (s1.lookup || s1.replay)};
  assign stage_hr    = {s4.hr, s3.hr, s2.hr, s1.hr};
  assign stage_dr    = {s4.dr, s3.dr, s2.dr, s1.dr};
  assign stage_mq    = {s4.mq, s3.mq, s2.mq, s1.mq};
  assign stage_retry = {s4.retry, s3.retry, s2.retry, s1.retry};

  assign last_device_lookup = v4 && s4.lookup && s4.op[2];

  // PENDING MATCH
  // The match starts while the tag read is under way. Entries that end on
  // the way are dropped from it at every stage, so a lookup never parks
  // behind an entry that has gone.
  logic [DEPTH-1:0] match2;
  logic [DEPTH-1:0] match3;
  logic [DEPTH-1:0] match4;
  logic [7:0]       protect2;
  logic [7:0]       protect3;

  assign query_line = s1.line;

  always_ff @(posedge clk) begin
    match2   <= (s1.lookup ? query_match : '0) & ~free_now;
    match3   <= match2 & ~free_now;
    match4   <= match3 & ~free_now;
    protect2 <= query_protect;
    protect3 <= protect2;
  end

  // SEC-DED
  logic [255:0] fixed;
  logic [7:0]   corrected;
  logic [7:0]   uncorrectable;

  for (genvar w = 0; w < 8; w++) begin : g_way
    slice_ecc_dec u_dec (
      .word          (tag_rdata[32*w +: 32]),
      .fixed         (fixed[32*w +: 32]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  logic [255:0] words3;
  logic [7:0]   fix3;
  logic [7:0]   corrected3;
  logic [7:0]   uncorrectable3;
  logic [6:0]   tree3;
  logic [27:0]  plru_word3;

  always_ff @(posedge clk) begin
    words3         <= fixed;
    fix3           <= corrected | uncorrectable;
    corrected3     <= corrected;
    uncorrectable3 <= uncorrectable;
    tree3          <= plru_rdata[7*s2.line[1:0] +: 7];
    plru_word3     <= plru_rdata;
  end

  function automatic logic [3:0] ones(input logic [7:0] flags);
    logic [3:0] total;
    total = '0;
    for (int w = 0; w < 8; w++) begin
      total = total + 4'(flags[w]);
    end
    return total;
  endfunction

  // COMPARE AND VICTIM
  logic        park;
  logic        hit;
  logic [1:0]  prior;
  logic        no_victim;
  logic        target_en;
  logic [2:0]  target_way;
  logic [1:0]  target_state;
  logic [7:0]  zero_ways;
  logic        touch_en;
  logic [6:0]  touched_tree;
  logic        spill;
  logic [1:0]  spill_state;
  logic [23:0] spill_tag;
  logic        write_clear;
  logic        dev_plain;
  logic        dev_refetch;
  logic        dev_bi;
  logic [1:0]  bi_reason;
  logic [1:0]  bi_held;
  logic [2:0]  bi_way;
  logic        bi_protect;

  slice_decide u_decide (
    .lookup        (s3.lookup),
    .replay        (s3.replay),
    .update        (s3.update),
    .clear         (s3.clear),
    .op            (s3.op),
    .line_tag      (s3.line[31:8]),
    .words         (words3),
    .uncorrectable (uncorrectable3),
    .tree          (tree3),
    .protect       (protect3),
    .park_match    (|match3),
    .tracking_lost (tracking_lost),
    .park          (park),
    .hit           (hit),
    .prior         (prior),
    .no_victim     (no_victim),
    .target_en     (target_en),
    .target_way    (target_way),
    .target_state  (target_state),
    .zero_ways     (zero_ways),
    .touch_en      (touch_en),
    .touched_tree  (touched_tree),
    .spill         (spill),
    .spill_state   (spill_state),
    .spill_tag     (spill_tag),
    .write_clear   (write_clear),
    .dev_plain     (dev_plain),
    .dev_refetch   (dev_refetch),
    .dev_bi        (dev_bi),
    .bi_reason     (bi_reason),
    .bi_held       (bi_held),
    .bi_way        (bi_way),
    .bi_protect    (bi_protect)
  );

  logic [255:0] words4;
  logic [7:0]   fix4;
  logic         corrected4;
  logic [3:0]   corrected_ways4;
  logic [3:0]   uncorrectable_ways4;
  logic [27:0]  plru_word4;
  logic         park4;
  logic         hit4;
  logic [1:0]   prior4;
  logic         no_victim4;
  logic         target_en4;
  logic [2:0]   target_way4;
  logic [1:0]   target_state4;
  logic [7:0]   zero_ways4;
  logic         touch_en4;
  logic [6:0]   touched_tree4;
  logic [6:0]   tree4;
  logic         spill4;
  logic [1:0]   spill_state4;
  logic [23:0]  spill_tag4;
  logic         write_clear4;
  logic         dev_plain4;
  logic         dev_refetch4;
  logic         dev_bi4;
  logic [1:0]   bi_reason4;
  logic [1:0]   bi_held4;
  logic [2:0]   bi_way4;
  logic         bi_protect4;

  always_ff @(posedge clk) begin
    words4        <= words3;
    fix4          <= fix3;
    corrected4          <= |corrected3;
    corrected_ways4     <= ones(corrected3);
    uncorrectable_ways4 <= ones(uncorrectable3);
    plru_word4    <= plru_word3;
    park4         <= park;
    hit4          <= hit;
    prior4        <= prior;
    no_victim4    <= no_victim;
    target_en4    <= target_en;
    target_way4   <= target_way;
    target_state4 <= target_state;
    zero_ways4    <= zero_ways;
    touch_en4     <= touch_en;
    touched_tree4 <= touched_tree;
    tree4         <= tree3;
    spill4        <= spill;
    spill_state4  <= spill_state;
    spill_tag4    <= spill_tag;
    write_clear4  <= write_clear;
    dev_plain4    <= dev_plain;
    dev_refetch4  <= dev_refetch;
    dev_bi4       <= dev_bi;
    bi_reason4    <= bi_reason;
    bi_held4      <= bi_held;
    bi_way4       <= bi_way;
    bi_protect4   <= bi_protect;
  end

  // RESULT STAGE
  // An entry that ends in this very cycle is caught by the pending table,
  // which then replays the new entry instead of parking it.
  logic             park_live;
  logic [4:0]       park_behind;
  logic             host4;
  logic             needs_entry;
  logic             allocate;
  logic             host_done;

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

  assign park_live   = |match4;
  assign park_behind = lowest(match4);
  assign host4       = v4 && (s4.lookup || s4.replay) && !s4.op[2];
  assign needs_entry = v4 && s4.lookup && (park4 || dev_refetch4 || dev_bi4);
  assign allocate    = needs_entry && free_valid;
  assign host_done   = host4 && !park4 && !no_victim4;

  assign retry_push = v4 && s4.lookup && ((needs_entry && !free_valid) || no_victim4);
  assign retry_data = {s4.op, s4.line, s4.tag, s4.ifid};

  // Pending entry write
  always_comb begin
    pend_write   = allocate || (v4 && (s4.replay || s4.update));
    pend_new     = s4.lookup;
    pend_entry   = s4.entry;
    pend_hold    = 1'b0;
    pend_send    = dev_bi4;
    pend_code    = 2'd2;
    pend_state   = BI;
    if (s4.update) begin
      pend_state = DELIVER;
      pend_send  = 1'b1;
      pend_code  = 2'd1;
    end else if (park4) begin
      pend_state = park_live ? PARKED : REPLAY;
    end else if (host4) begin
      pend_state = no_victim4 ? REPLAY : FREE;
      pend_hold  = no_victim4;
    end else if (dev_plain4) begin
      pend_state = DELIVER;
      pend_send  = 1'b1;
    end else if (dev_refetch4) begin
      pend_state = META;
    end
  end

  assign pend_wait    = park_behind;
  assign pend_line    = s4.line;
  assign pend_op      = s4.op;
  assign pend_tag     = s4.tag;
  assign pend_ifid    = s4.ifid;
  assign pend_reason  = bi_reason4;
  assign pend_held    = bi_held4;
  assign pend_way     = bi_way4;
  assign pend_protect = bi_protect4;

  assign wake = (|free_now) || (v4 && (s4.update || s4.clear));

  // Host result
  assign hr_push = host_done;
  assign hr_data = {s4.op[1:0], s4.tag, prior4, hit4, corrected4, s4.line[7:0], s4.ifid};

  // Device result of a plain hit, which holds no entry
  assign dr_push = v4 && s4.lookup && dev_plain4;
  assign dr_data = {2'd2, s4.tag[13:0], s4.ifid, 1'b0, 5'd0};

  // Metadata request
  logic       refetch_go;
  logic [4:0] refetch_entry;

  assign refetch_go    = dev_refetch4 && (s4.lookup ? allocate : (v4 && s4.replay));
  assign refetch_entry = s4.lookup ? free_index : s4.entry;

  always_comb begin
    mq_push = 1'b0;
    mq_data = {2'd3, 5'd0, s4.line};
    if (host_done && spill4) begin
      mq_push = 1'b1;
      mq_data = {spill_state4, 5'd0, spill_tag4, s4.line[7:0]};
    end else if ((host_done || (v4 && s4.update)) && write_clear4) begin
      mq_push = 1'b1;
    end else if (refetch_go) begin
      mq_push = 1'b1;
      mq_data = {2'd0, refetch_entry, s4.line};
    end
  end

  // Tag write-back
  // Corrected and poisoned words go back with the operation's own change,
  // whether the operation ends here, parks or is retried.
  logic [5:0]  target_check;
  logic [31:0] target_word;
  logic [7:0]  way_write;

  slice_ecc_enc u_enc (
    .data  ({target_state4, s4.line[31:8]}),
    .check (target_check)
  );

  assign target_word = {target_check, target_state4, s4.line[31:8]};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_write[w] = v4 && (zero_ways4[w] || (target_en4 && (target_way4 == 3'(w))) || fix4[w]);
      if (zero_ways4[w]) begin
        tag_data[32*w +: 32] = '0;
      end else if (target_en4 && (target_way4 == 3'(w))) begin
        tag_data[32*w +: 32] = target_word;
      end else begin
        tag_data[32*w +: 32] = words4[32*w +: 32];
      end
    end
    for (int m = 0; m < 4; m++) begin
      tag_write[m] = way_write[2*m] || way_write[2*m+1];
    end
  end

  assign tag_set = s4.line[7:0];

  // PLRU write-back
  // Each lane is written at a constant offset. A variable offset becomes a
  // part-select with a negative base in the Yosys reading, which Verilator
  // reads as a shift, so the mutant check's netlist wrote lanes 1 to 3 as 0.
  always_comb begin
    plru_data = plru_word4;
    for (int lane = 0; lane < 4; lane++) begin
      if (s4.line[1:0] == 2'(lane)) begin
        plru_data[7*lane +: 7] = touched_tree4;
      end
    end
  end

  // A touch that leaves the tree as it was is not written back, which
  // keeps the PLRU macro free for the next host lookup.
  assign plru_write   = v4 && touch_en4 && (touched_tree4 != tree4);
  assign plru_address = s4.line[7:2];

  // REGISTERED PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_valid <= 1'b0;
    end else begin
      rl_valid <= allocate && s4.op[2];
    end
  end

  // ECC counts
  // Each corrected or poisoned way gives one pulse. A pass can find up to
  // eight, so the rest wait in a backlog that saturates at 63.
  logic [5:0] corrected_backlog;
  logic [5:0] uncorrectable_backlog;
  logic [6:0] corrected_total;
  logic [6:0] uncorrectable_total;

  assign corrected_total     = 7'(corrected_backlog) + (v4 ? 7'(corrected_ways4) : 7'd0);
  assign uncorrectable_total = 7'(uncorrectable_backlog) + (v4 ? 7'(uncorrectable_ways4) : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected         <= 1'b0;
      ecc_uncorrectable     <= 1'b0;
      corrected_backlog     <= '0;
      uncorrectable_backlog <= '0;
    end else begin
      ecc_corrected         <= (corrected_total != '0);
      ecc_uncorrectable     <= (uncorrectable_total != '0);
      corrected_backlog     <= (corrected_total > 7'd64) ? 6'd63 : ((corrected_total == '0) ? 6'd0 : 6'(corrected_total - 7'd1));
      uncorrectable_backlog <= (uncorrectable_total > 7'd64) ? 6'd63 : ((uncorrectable_total == '0) ? 6'd0 : 6'(uncorrectable_total - 7'd1));
    end
  end

  always_ff @(posedge clk) begin
    rl_ifid <= s4.ifid;
  end

endmodule
