class device_agent;

  typedef struct {
    bit [1:0]  op;
    bit [13:0] tag;
    bit [47:0] line;
    bit        expect_error;
    longint    accepted;
    int        bis;          // back-invalidates seen for this request
    bit        acked;        // its back-invalidate was acknowledged
  } request_t;

  bit [13:0] next_tag;
  request_t  queue[$];
  request_t  outstanding[bit [13:0]];
  bit        enabled;

  // the request on the port, held until it transfers
  bit        driving;
  request_t  current;

  function new();
    enabled = 1'b1;
    next_tag = '0;
    core_reset();
  endfunction

  // The device fabric port shares the core reset and drops its transfers.
  function void core_reset();
    outstanding.delete();
    driving = 1'b0;
  endfunction

  function bit [13:0] request(bit [1:0] op, bit [47:0] line);
    request_t item;
    item = '{default: 0};
    while (tag_used(next_tag)) next_tag++;
    item.op = op;
    item.tag = next_tag;
    item.line = line;
    item.expect_error = (op == 2'd3) || (|line[47:34]);
    queue.push_back(item);
    next_tag++;
    return item.tag;
  endfunction

  function bit tag_used(bit [13:0] tag);
    if (outstanding.exists(tag)) return 1'b1;
    if (driving && current.tag == tag) return 1'b1;
    foreach (queue[i]) if (queue[i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  function bit line_busy(bit [33:0] line);
    if (driving && current.line[33:0] == line) return 1'b1;
    foreach (queue[i]) if (queue[i].line[33:0] == line) return 1'b1;
    foreach (outstanding[t]) if (outstanding[t].line[33:0] == line) return 1'b1;
    return 1'b0;
  endfunction

  function int pending();
    return queue.size() + outstanding.size() + (driving ? 1 : 0);
  endfunction

  // Valid and data for the next cycle; once raised they hold until the transfer.
  function bit pick(output bit [63:0] data);
    if (!driving && enabled && queue.size() != 0) begin
      current = queue.pop_front();
      driving = 1'b1;
    end
    data = driving ? {current.op, current.tag, current.line} : 64'd0;
    return driving;
  endfunction

  function void accepted(longint now);
    current.accepted = now;
    outstanding[current.tag] = current;
    driving = 1'b0;
  endfunction
endclass
