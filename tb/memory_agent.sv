class memory_agent;

  typedef struct {
    bit [15:0] data;
    bit [33:0] line;
    longint    due;
  } response_t;

  bench_rng  rng;

  // METADATA STORE
  bit [1:0]  store[bit [33:0]];
  bit        forced[bit [33:0]];   // lines answered unreadable on purpose

  // READS IN FLIGHT
  response_t responses[$];
  int        latency_low;
  int        latency_high;
  longint    reads;
  longint    writes;

  // ONE-SHOT INJECTIONS
  int        next_status;          // -1 for a good read
  bit        next_bad_seq;

  function new(bench_rng rng);
    this.rng = rng;
    latency_low = 24;
    latency_high = 24;
    reads = 0;
    writes = 0;
    next_status = -1;
    next_bad_seq = 1'b0;
  endfunction

  // The memory controller shares the core reset and drops outstanding reads.
  function void core_reset();
    responses.delete();
  endfunction

  function bit [1:0] state_of(bit [33:0] line);
    if (store.exists(line)) return store[line];
    return 2'd0;
  endfunction

  function bit entry_busy(bit [1:0] slice, bit [4:0] entry);
    foreach (responses[i]) begin
      if (responses[i].data[6:5] == slice && responses[i].data[4:0] == entry) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Writes take effect as accepted and a read samples the store as accepted,
  // so a read always returns the latest accepted write to its line.
  function void accept(bit [47:0] request, longint now);
    response_t item;
    bit [1:0] status;
    bit [4:0] seq;
    bit [33:0] line;
    line = request[33:0];
    if (request[47:46] != 2'd0) begin
      store[line] = (request[47:46] == 2'd3) ? 2'd0 : request[47:46];
      writes++;
      return;
    end
    reads++;
    status = 2'd0;
    if (next_status >= 0) begin
      status = 2'(next_status);
      forced[line] = 1'b1;
      next_status = -1;
    end
    seq = request[45:41];
    if (next_bad_seq) begin
      seq = seq + 5'd7;
      next_bad_seq = 1'b0;
    end
    item.line = line;
    item.data = {status, state_of(line), seq, request[40:39], request[38:34]};
    item.due = now + longint'(rng.range(latency_low, latency_high));

    // Reads of different lines may overtake each other, reads of one line
    // may not, and one response leaves a cycle.
    foreach (responses[i]) if (responses[i].line == line && responses[i].due >= item.due) item.due = responses[i].due + 1;
    while (due_taken(item.due)) item.due++;
    for (int i = 0; i <= responses.size(); i++) begin
      if (i == responses.size() || responses[i].due > item.due) begin
        responses.insert(i, item);
        break;
      end
    end
  endfunction

  // a response for an entry with no read open, as a faulty controller would send
  function void unsolicited(bit [1:0] slice, bit [4:0] entry, longint now);
    response_t item;
    item.line = '0;
    item.data = {2'd0, 2'd2, 5'd0, slice, entry};
    item.due = now + 2;
    while (due_taken(item.due)) item.due++;
    for (int i = 0; i <= responses.size(); i++) begin
      if (i == responses.size() || responses[i].due > item.due) begin
        responses.insert(i, item);
        break;
      end
    end
  endfunction

  function bit due_taken(longint due);
    foreach (responses[i]) if (responses[i].due == due) return 1'b1;
    return 1'b0;
  endfunction

  // One response a cycle, in due order; the filter always accepts it.
  function bit respond(longint edge_now, output bit [15:0] data);
    data = '0;
    if (responses.size() == 0 || responses[0].due > edge_now) return 1'b0;
    data = responses[0].data;
    void'(responses.pop_front());
    return 1'b1;
  endfunction
endclass
