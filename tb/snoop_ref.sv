class snoop_ref;

  // WAY STATES AND CODES
  localparam bit [1:0] INVALID   = 2'd0;
  localparam bit [1:0] SHARED    = 2'd1;
  localparam bit [1:0] EXCLUSIVE = 2'd2;
  localparam bit [1:0] POISONED  = 2'd3;

  localparam bit [1:0] META_READ        = 2'd0;
  localparam bit [1:0] META_WRITE_SHARED = 2'd1;
  localparam bit [1:0] META_WRITE_EXCL  = 2'd2;
  localparam bit [1:0] META_WRITE_CLEAR = 2'd3;

  localparam int RESULT_DONE    = 0;
  localparam int RESULT_BI      = 1;
  localparam int RESULT_REFETCH = 2;
  localparam int RESULT_RETRY   = 3;

  typedef struct packed {
    bit [1:0]  op;
    bit [33:0] line;
  } meta_t;

  typedef struct {
    int       kind;
    bit [1:0] code;
    bit [1:0] prior;
    bit       hit;
    bit       corrected;
    bit [1:0] reason;
    bit [1:0] held;
    bit [2:0] way;
  } result_t;

  // TRACKING STATE
  bit [23:0] way_tag   [4][256][8];
  bit [1:0]  way_state [4][256][8];
  bit [1:0]  way_errors[4][256][8];   // injected flips not yet seen by a lookup
  bit        way_held  [4][256][8];   // held by an open back-invalidate
  bit [6:0]  plru      [4][256];
  bit [1:0]  meta      [bit [33:0]];
  bit        tracking_lost;
  int        corrected_count;
  int        uncorrectable_count;

  // ARMED INJECTION
  bit       inject_armed;
  bit       inject_double;
  bit [1:0] inject_slice;
  bit [1:0] inject_macro;
  bit [5:0] inject_bit_a;
  bit [5:0] inject_bit_b;

  // metadata requests made by the last call, in the order sent
  meta_t meta_out[$];

  function new();
    clear_tracking();
    tracking_lost = 1'b1;
  endfunction

  function void clear_tracking();
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 256; set++) begin
        plru[s][set] = '0;
        for (int w = 0; w < 8; w++) begin
          way_tag[s][set][w] = '0;
          way_state[s][set][w] = INVALID;
          way_errors[s][set][w] = '0;
          way_held[s][set][w] = 1'b0;
        end
      end
    end
    inject_armed = 1'b0;
  endfunction

  // Reset and BIST both lose every tracked line.
  function void core_reset();
    clear_tracking();
    tracking_lost = 1'b1;
    corrected_count = 0;
    uncorrectable_count = 0;
  endfunction

  function void bist_done();
    clear_tracking();
    tracking_lost = 1'b1;
  endfunction

  function void arm_injection(bit [1:0] slice, bit [1:0] macro, bit double_error,
                              bit [5:0] bit_a, bit [5:0] bit_b);
    inject_armed = 1'b1;
    inject_slice = slice;
    inject_macro = macro;
    inject_double = double_error;
    inject_bit_a = bit_a;
    inject_bit_b = bit_b;
  endfunction

  // TREE PLRU
  // Node 0 is the root, nodes 1 and 2 the halves, nodes 3 to 6 the way pairs.
  // A node bit of 0 points at its lower half.
  function int plru_victim(bit [6:0] tree);
    int upper;
    int middle;
    int lower;
    upper = int'(tree[0]);
    middle = int'(tree[1 + upper]);
    lower = int'(tree[3 + 2 * upper + middle]);
    return 4 * upper + 2 * middle + lower;
  endfunction

  function void touch(int s, int set, int way);
    bit [2:0] w;
    w = 3'(way);
    plru[s][set][0] = ~w[2];
    plru[s][set][1 + w[2]] = ~w[1];
    plru[s][set][3 + 2 * w[2] + w[1]] = ~w[0];
  endfunction

  // TAG WRITES
  // A write is a read-modify-write of the word of two ways, so the partner way
  // is written back corrected as well.
  function void write_way(int s, int set, int way, bit [23:0] tag, bit [1:0] state);
    int macro;
    macro = way / 2;
    way_tag[s][set][way] = tag;
    way_state[s][set][way] = state;
    way_errors[s][set][2 * macro] = '0;
    way_errors[s][set][2 * macro + 1] = '0;
    if (inject_armed && inject_slice == 2'(s) && inject_macro == 2'(macro)) begin
      way_errors[s][set][2 * macro + inject_bit_a[5]]++;
      if (inject_double) way_errors[s][set][2 * macro + inject_bit_b[5]]++;
      inject_armed = 1'b0;
    end
  endfunction

  // Every lookup checks all eight ways and writes back what it repairs.
  function bit check_set(int s, int set);
    bit corrected;
    corrected = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (way_errors[s][set][w] == 2'd1) begin
        corrected_count++;
        corrected = 1'b1;
        way_errors[s][set][w] = '0;
      end else if (way_errors[s][set][w] >= 2'd2) begin
        uncorrectable_count++;
        way_errors[s][set][w] = '0;
        way_tag[s][set][w] = '0;
        way_state[s][set][w] = POISONED;
      end
    end
    return corrected;
  endfunction

  function int find_way(int s, int set, bit [23:0] tag);
    for (int w = 0; w < 8; w++) begin
      if ((way_state[s][set][w] == SHARED || way_state[s][set][w] == EXCLUSIVE) &&
          way_tag[s][set][w] == tag)
        return w;
    end
    return -1;
  endfunction

  function bit excluded(int s, int set, int way);
    return way_state[s][set][way] == POISONED || way_held[s][set][way];
  endfunction

  function int choose_victim(int s, int set);
    int victim;
    for (int w = 0; w < 8; w++) begin
      if (way_state[s][set][w] == INVALID) return w;
    end
    victim = plru_victim(plru[s][set]);
    if (!excluded(s, set, victim)) return victim;
    for (int w = 0; w < 8; w++) begin
      if (!excluded(s, set, w)) return w;
    end
    return -1;
  endfunction

  function bit [33:0] line_of(int s, int set, int way);
    return {way_tag[s][set][way], 8'(set), 2'(s)};
  endfunction

  function void meta_write(bit [1:0] op, bit [33:0] line);
    meta_t item;
    item.op = op;
    item.line = line;
    meta_out.push_back(item);
    meta[line] = (op == META_WRITE_CLEAR) ? 2'd0 : op;
  endfunction

  function bit [1:0] meta_state(bit [33:0] line);
    if (meta.exists(line)) return meta[line];
    return 2'd0;
  endfunction

  // HOST LOOKUP
  // op: 0 RdShared, 1 RdOwn, 2 Evict
  function result_t host_lookup(bit [1:0] op, bit [33:0] line);
    result_t r;
    int s;
    int set;
    int way;
    bit [1:0] wanted;
    s = int'(line[1:0]);
    set = int'(line[9:2]);
    meta_out.delete();
    r = '{default: 0};
    r.kind = RESULT_DONE;
    r.corrected = check_set(s, set);
    way = find_way(s, set, line[33:10]);

    if (op == 2'd2) begin
      r.code = 2'd2;
      if (way >= 0) begin
        r.hit = 1'b1;
        r.prior = way_state[s][set][way];
        write_way(s, set, way, way_tag[s][set][way], INVALID);
      end else begin
        meta_write(META_WRITE_CLEAR, line);
      end
      return r;
    end

    wanted = (op == 2'd1) ? EXCLUSIVE : SHARED;
    r.code = (op == 2'd1) ? 2'd1 : 2'd0;
    if (way >= 0) begin
      r.hit = 1'b1;
      r.prior = way_state[s][set][way];
      if (way_state[s][set][way] != wanted) write_way(s, set, way, way_tag[s][set][way], wanted);
      touch(s, set, way);
      return r;
    end

    way = choose_victim(s, set);
    if (way < 0) begin
      r.kind = RESULT_RETRY;
      return r;
    end
    if (way_state[s][set][way] == SHARED) meta_write(META_WRITE_SHARED, line_of(s, set, way));
    if (way_state[s][set][way] == EXCLUSIVE) meta_write(META_WRITE_EXCL, line_of(s, set, way));
    write_way(s, set, way, line[33:10], wanted);
    touch(s, set, way);
    return r;
  endfunction

  // DEVICE LOOKUP
  // op: 0 Read, 1 Write, 2 ReadOwn
  function result_t device_lookup(bit [1:0] op, bit [33:0] line);
    result_t r;
    int s;
    int set;
    int way;
    bit poisoned;
    s = int'(line[1:0]);
    set = int'(line[9:2]);
    meta_out.delete();
    r = '{default: 0};
    r.corrected = check_set(s, set);
    way = find_way(s, set, line[33:10]);
    poisoned = 1'b0;
    for (int w = 0; w < 8; w++) poisoned |= (way_state[s][set][w] == POISONED);

    r.kind = RESULT_BI;
    r.code = 2'd1;
    if (way >= 0) r.way = 3'(way);
    if (poisoned) begin
      r.reason = 2'd3;
      r.held = 2'd0;
      if (way >= 0) way_held[s][set][way] = 1'b1;
    end else if (way >= 0 && way_state[s][set][way] == EXCLUSIVE) begin
      r.reason = (op == 2'd0) ? 2'd1 : 2'd0;
      r.held = 2'd2;
      way_held[s][set][way] = 1'b1;
    end else if (way >= 0 && op == 2'd0) begin
      r.kind = RESULT_DONE;
      r.code = 2'd2;
      r.way = '0;
    end else if (way >= 0) begin
      r.reason = 2'd0;
      r.held = 2'd1;
      way_held[s][set][way] = 1'b1;
    end else if (tracking_lost) begin
      r.reason = 2'd2;
      r.held = 2'd0;
    end else begin
      r.kind = RESULT_REFETCH;
      r.code = 2'd0;
      meta_out.push_back('{op: META_READ, line: line});
    end
    return r;
  endfunction

  // Outcome of a refetch. status: 0 good, 1 unreadable, 2 and 3 taken as 1.
  function result_t device_refetch(bit [1:0] op, bit [33:0] line, bit [1:0] status);
    result_t r;
    bit [1:0] state;
    meta_out.delete();
    r = '{default: 0};
    state = (status != 2'd0) ? EXCLUSIVE : meta_state(line);
    if (state == 2'd3) state = EXCLUSIVE;
    r.kind = RESULT_BI;
    r.code = 2'd1;
    r.reason = 2'd2;
    if (state == INVALID) begin
      r.kind = RESULT_DONE;
      r.code = 2'd0;
    end else if (state == SHARED && op == 2'd0) begin
      r.kind = RESULT_DONE;
      r.code = 2'd2;
    end else begin
      r.held = state;
    end
    return r;
  endfunction

  // The update after an acknowledged back-invalidate finds the line by tag.
  function void bi_update(bit [33:0] line);
    int s;
    int set;
    int way;
    s = int'(line[1:0]);
    set = int'(line[9:2]);
    meta_out.delete();
    way = find_way(s, set, line[33:10]);
    if (way >= 0) begin
      way_held[s][set][way] = 1'b0;
      write_way(s, set, way, way_tag[s][set][way], INVALID);
    end
    meta_write(META_WRITE_CLEAR, line);
  endfunction

  // A poisoned way's line is unknown and the host may still hold it, so every
  // clear sets tracking_lost, whether or not the set holds a poisoned way.
  function void poison_clear(int s, int set);
    for (int w = 0; w < 8; w++) begin
      if (way_state[s][set][w] == POISONED) write_way(s, set, w, '0, INVALID);
    end
    tracking_lost = 1'b1;
  endfunction

  function bit [1:0] tracked_state(bit [33:0] line);
    int way;
    way = find_way(int'(line[1:0]), int'(line[9:2]), line[33:10]);
    if (way < 0) return INVALID;
    return way_state[int'(line[1:0])][int'(line[9:2])][way];
  endfunction

  function int tracked_way(bit [33:0] line);
    return find_way(int'(line[1:0]), int'(line[9:2]), line[33:10]);
  endfunction

  function int set_victim(bit [33:0] line);
    return choose_victim(int'(line[1:0]), int'(line[9:2]));
  endfunction
endclass
