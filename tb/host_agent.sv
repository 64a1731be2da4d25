class host_agent;

  typedef struct {
    bit [1:0]  op;
    bit [15:0] tag;
    bit [45:0] line;
    bit        expect_error;
    bit        raw;           // sent as written, no credit (malformed acknowledgements)
    bit [63:0] raw_data;
    longint    sent;          // clock edge at which the filter sampled it
  } request_t;

  typedef struct {
    bit [6:0]  id;
    bit [33:0] line;
    longint    due;
  } ack_t;

  bench_rng rng;

  // CREDITS
  int     credits;
  longint credits_returned;
  longint requests_sent;

  // REQUESTS
  bit [15:0] next_tag;
  request_t  queue[$];
  request_t  outstanding[bit [15:0]];
  bit        enabled;

  // CACHE
  bit [1:0]  holds[bit [33:0]];
  bit        granted_ever[bit [33:0]];
  bit        exclusive_ever[bit [33:0]];

  // BACK-INVALIDATES
  ack_t      acks[$];
  bit        hold_acks;
  int        ack_delay_low;
  int        ack_delay_high;
  longint    bis_taken;
  longint    acks_sent;
  bit        last_ack_valid;   // the word picked last is an acknowledgement
  bit [6:0]  last_ack_id;

  function new(bench_rng rng);
    this.rng = rng;
    enabled = 1'b1;
    hold_acks = 1'b0;
    next_tag = '0;
    bis_taken = 0;
    acks_sent = 0;
    last_ack_valid = 1'b0;
    last_ack_id = '0;
    ack_delay_low = 2;
    ack_delay_high = 6;
    core_reset();
  endfunction

  // The host link controller shares the core reset: credits, transfers and
  // acknowledgements are dropped, the cache is kept.
  function void core_reset();
    credits = 0;
    credits_returned = 0;
    requests_sent = 0;
    outstanding.delete();
    acks.delete();
  endfunction

  function bit [15:0] request(bit [1:0] op, bit [45:0] line);
    request_t item;
    item = '{default: 0};
    while (outstanding.exists(next_tag) || queued_tag(next_tag)) next_tag++;
    item.op = op;
    item.tag = next_tag;
    item.line = line;
    item.expect_error = |line[45:34];
    queue.push_back(item);
    next_tag++;
    return item.tag;
  endfunction

  function void raw_ack(bit [63:0] data);
    request_t item;
    item = '{default: 0};
    item.op = 2'd3;
    item.raw = 1'b1;
    item.raw_data = data;
    queue.push_back(item);
  endfunction

  function bit queued_tag(bit [15:0] tag);
    foreach (queue[i]) if (!queue[i].raw && queue[i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  function bit [1:0] state_of(bit [33:0] line);
    if (holds.exists(line)) return holds[line];
    return 2'd0;
  endfunction

  function bit line_busy(bit [33:0] line);
    foreach (queue[i]) if (!queue[i].raw && queue[i].line[33:0] == line) return 1'b1;
    foreach (outstanding[t]) if (outstanding[t].line[33:0] == line) return 1'b1;
    return 1'b0;
  endfunction

  function void take_bi(bit [6:0] id, bit [33:0] line, longint now);
    ack_t ack;
    holds.delete(line);
    ack.id = id;
    ack.line = line;
    ack.due = now + longint'(rng.range(ack_delay_low, ack_delay_high));
    acks.push_back(ack);
    bis_taken++;
  endfunction

  function void take_grant(bit [33:0] line, bit exclusive);
    holds[line] = exclusive ? 2'd2 : 2'd1;
    granted_ever[line] = 1'b1;
    if (exclusive) exclusive_ever[line] = 1'b1;
  endfunction

  // One request-channel word for the next cycle. An acknowledgement that is
  // due goes first because it needs no credit and must never wait.
  function bit pick(longint now, output bit [63:0] data);
    request_t item;
    data = '0;
    last_ack_valid = 1'b0;
    if (!hold_acks) begin
      foreach (acks[i]) begin
        if (acks[i].due <= now) begin
          data = {2'd3, 9'd0, acks[i].id, 12'd0, acks[i].line};
          last_ack_valid = 1'b1;
          last_ack_id = acks[i].id;
          acks.delete(i);
          acks_sent++;
          return 1'b1;
        end
      end
    end
    if (!enabled || queue.size() == 0) return 1'b0;
    if (queue[0].raw) begin
      data = queue[0].raw_data;
      void'(queue.pop_front());
      return 1'b1;
    end
    if (credits == 0) return 1'b0;
    item = queue.pop_front();
    item.sent = now + 1;
    credits--;
    requests_sent++;
    // the cache drops an evicted line as the request leaves
    if (item.op == 2'd2) holds.delete(item.line[33:0]);
    outstanding[item.tag] = item;
    data = {item.op, item.tag, item.line};
    return 1'b1;
  endfunction
endclass
