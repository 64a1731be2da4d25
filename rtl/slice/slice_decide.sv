// Tag compare, victim choice and the outcome of one operation on its set.
module slice_decide (
  input  logic         lookup,
  input  logic         replay,
  input  logic         update,
  input  logic         clear,
  input  logic [2:0]   op,
  input  logic [23:0]  line_tag,
  input  logic [255:0] words,
  input  logic [7:0]   uncorrectable,
  input  logic [6:0]   tree,
  input  logic [7:0]   protect,
  input  logic         park_match,
  input  logic         tracking_lost,

  output logic         park,
  output logic         hit,
  output logic [1:0]   prior,
  output logic         no_victim,
  output logic         target_en,
  output logic [2:0]   target_way,
  output logic [1:0]   target_state,
  output logic [7:0]   zero_ways,
  output logic         touch_en,
  output logic [6:0]   touched_tree,
  output logic         spill,
  output logic [1:0]   spill_state,
  output logic [23:0]  spill_tag,
  output logic         write_clear,
  output logic         dev_plain,
  output logic         dev_refetch,
  output logic         dev_bi,
  output logic [1:0]   bi_reason,
  output logic [1:0]   bi_held,
  output logic [2:0]   bi_way,
  output logic         bi_protect
);

  // WAYS
  logic [1:0]  state [8];
  logic [23:0] tag   [8];
  logic [7:0]  tracked;
  logic [7:0]  poisoned;
  logic [7:0]  invalid;
  logic [7:0]  hits;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      state[w]    = words[32*w+24 +: 2];
      tag[w]      = words[32*w +: 24];
      tracked[w]  = (state[w] == 2'd1) || (state[w] == 2'd2);
      poisoned[w] = (state[w] == 2'd3);
      invalid[w]  = (state[w] == 2'd0);
      hits[w]     = tracked[w] && (tag[w] == line_tag);
    end
  end

  function automatic logic [2:0] first(input logic [7:0] mask);
    logic [2:0] found;
    found = '0;
    for (int w = 7; w >= 0; w--) begin
      if (mask[w]) begin
        found = 3'(w);
      end
    end
    return found;
  endfunction

  logic [2:0] hit_way;

  assign hit     = |hits;
  assign hit_way = first(hits);
  assign prior   = hit ? state[hit_way] : 2'd0;

  // VICTIM
  // The lowest invalid way, else the PLRU way, else the lowest way that is
  // neither poisoned nor held by a back-invalidate in flight.
  logic [7:0] excluded;
  logic [7:0] open_invalid;
  logic [2:0] plru_way;
  logic [2:0] touch_way;
  logic       victim_ok;
  logic [2:0] victim_way;

  assign excluded     = poisoned | protect;
  assign open_invalid = invalid & ~protect;

  slice_plru u_plru (
    .tree      (tree),
    .touch_way (touch_way),
    .victim    (plru_way),
    .touched   (touched_tree)
  );

  always_comb begin
    victim_ok  = 1'b1;
    victim_way = plru_way;
    if (|open_invalid) begin
      victim_way = first(open_invalid);
    end else if (excluded[plru_way]) begin
      victim_ok  = |(~excluded);
      victim_way = first(~excluded);
    end
  end

  // OUTCOME
  logic host;
  logic host_read;
  logic host_evict;
  logic device;
  logic device_read;
  logic [1:0] grant_state;

  assign host        = (lookup || replay) && !op[2];
  assign host_read   = host && !op[1];
  assign host_evict  = host && op[1];
  assign device      = (lookup || replay) && op[2];
  assign device_read = (op[1:0] == 2'd0);
  assign grant_state = op[0] ? 2'd2 : 2'd1;
  assign park        = lookup && park_match;

  always_comb begin
    no_victim    = 1'b0;
    target_en    = 1'b0;
    target_way   = hit_way;
    target_state = grant_state;
    zero_ways    = '0;
    touch_en     = 1'b0;
    touch_way    = hit_way;
    spill        = 1'b0;
    spill_state  = state[victim_way];
    spill_tag    = tag[victim_way];
    write_clear  = 1'b0;
    dev_plain    = 1'b0;
    dev_refetch  = 1'b0;
    dev_bi       = 1'b0;
    bi_reason    = 2'd0;
    bi_held      = 2'd0;
    bi_way       = hit ? hit_way : 3'd0;
    bi_protect   = hit;

    if (host_read && !park) begin
      if (hit) begin
        target_en = (prior != grant_state);
        touch_en  = 1'b1;
      end else if (victim_ok) begin
        target_en  = 1'b1;
        target_way = victim_way;
        touch_en   = 1'b1;
        touch_way  = victim_way;
        spill      = tracked[victim_way];
      end else begin
        no_victim = 1'b1;
      end
    end

    if (host_evict && !park) begin
      if (hit) begin
        zero_ways[hit_way] = 1'b1;
      end else begin
        write_clear = 1'b1;
      end
    end

    if (device && !park) begin
      if (|poisoned) begin
        dev_bi    = 1'b1;
        bi_reason = 2'd3;
      end else if (hit && (prior == 2'd2)) begin
        dev_bi    = 1'b1;
        bi_reason = device_read ? 2'd1 : 2'd0;
        bi_held   = 2'd2;
      end else if (hit && device_read) begin
        dev_plain = 1'b1;
      end else if (hit) begin
        dev_bi    = 1'b1;
        bi_held   = 2'd1;
      end else if (tracking_lost) begin
        dev_bi    = 1'b1;
        bi_reason = 2'd2;
      end else begin
        dev_refetch = 1'b1;
      end
    end

    if (update) begin
      zero_ways   = hits;
      write_clear = 1'b1;
    end

    if (clear) begin
      zero_ways = poisoned & ~uncorrectable;
    end
  end

endmodule
