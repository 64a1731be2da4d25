-- SIZES
const
  LINE_COUNT    : 3;   -- lines 0 and 1 share set 0 of slice 0, line 2 sits in slice 1
  SLICE_COUNT   : 2;
  WAY_COUNT     : 1;
  PEND_DEPTH    : 2;
  IFT_DEPTH     : 2;
  HOST_MAX      : 2;   -- host requests outstanding at once
  DEV_MAX       : 2;   -- device requests outstanding at once
  HOST_BUF      : 1;
  DEV_BUF       : 1;
  SLICE_QUEUE   : 1;
  SPILL_DEPTH   : 2;
  REFETCH_DEPTH : 1;
  RSP_SLOTS     : 1;
  BI_SLOTS      : 1;
  ARRIVE_MAX    : 3;
  DEV_SLICE1    : true;   -- the device also writes line 2

  NONE   : 0;
  SHARED : 1;
  EXCL   : 2;

-- TYPES
type
  Line    : 0..LINE_COUNT-1;
  Slice   : 0..SLICE_COUNT-1;
  Way     : 0..WAY_COUNT-1;
  Entry   : scalarset(PEND_DEPTH);
  IftIdx  : scalarset(IFT_DEPTH);
  DevId   : scalarset(DEV_MAX);
  Hold    : 0..2;

  Op      : enum { RD_SHARED, RD_OWN, EVICT, DEV_READ, DEV_WRITE };
  MetaOp  : enum { M_WRITE_SHARED, M_WRITE_EXCL, M_CLEAR };
  HostCode: enum { GRANT_SHARED, GRANT_EXCL, EVICT_DONE };
  DevCode : enum { DONE, DONE_AFTER_BI, DONE_SHARED };
  PendSt  : enum { P_FREE, P_REFETCH, P_DECIDE, P_BIWAIT, P_UPDATE, P_DRSP,
                   P_PARKED, P_REPLAY };
  Outcome : enum { O_PARK, O_RETRY, O_GRANT, O_EVICT_HIT, O_EVICT_MISS,
                   O_PLAIN_HIT, O_DEV_BI, O_DEV_MISS };

  Lookup: record
    op   : Op;
    line : Line;
    ift  : IftIdx;
    dev  : DevId;     -- device ops only
  end;

  WayRec: record
    tag   : Line;     -- undefined while invalid
    state : Hold;
  end;

  PendRec: record
    st     : PendSt;
    look   : Lookup;
    meta   : Hold;    -- refetched state, P_DECIDE only
    behind : Entry;   -- P_PARKED only
  end;

  SpillRec: record
    op   : MetaOp;
    line : Line;
  end;

  RefetchRec: record
    line  : Line;
    entry : Entry;
    ptr   : 0..SPILL_DEPTH;   -- spills ahead of it in the spill queue
    older : 0..SPILL_DEPTH;   -- of those, writes of its own line
  end;

  HostRsp: record
    line : Line;
    code : HostCode;
    ift  : IftIdx;
  end;

  DevRsp: record
    line  : Line;
    op    : Op;
    code  : DevCode;
    pend  : boolean;
    entry : Entry;    -- pend only
    ift   : IftIdx;   -- not pend only
    dev   : DevId;
  end;

  BiRec: record
    line  : Line;
    entry : Entry;
    held  : Hold;
  end;

  Arrival: record
    host : boolean;
    dev  : DevId;     -- device lookups only
  end;

  SliceRec: record
    way       : array [Way] of WayRec;
    pend      : array [Entry] of PendRec;
    retry     : Lookup;
    has_retry : boolean;
    queue     : array [0..SLICE_QUEUE-1] of Lookup;
    queue_n   : 0..SLICE_QUEUE;
  end;

-- STATE
var
  host_cache : array [Line] of Hold;
  host_out   : array [Line] of Op;          -- undefined when idle
  host_buf   : array [0..HOST_BUF-1] of Lookup;
  host_buf_n : 0..HOST_BUF;

  dev_out    : array [DevId] of boolean;
  dev_buf    : array [0..DEV_BUF-1] of Lookup;
  dev_buf_n  : 0..DEV_BUF;

  ift        : array [IftIdx] of record valid: boolean; line: Line; end;
  tie_host   : boolean;                     -- host wins the next same-line tie

  slice      : array [Slice] of SliceRec;

  spill      : array [0..SPILL_DEPTH-1] of SpillRec;
  spill_n    : 0..SPILL_DEPTH;
  refetch    : array [0..REFETCH_DEPTH-1] of RefetchRec;
  refetch_n  : 0..REFETCH_DEPTH;
  meta_store : array [Line] of Hold;

  host_rsp   : array [0..RSP_SLOTS-1] of HostRsp;
  host_rsp_n : 0..RSP_SLOTS;
  dev_rsp    : array [0..RSP_SLOTS-1] of DevRsp;
  dev_rsp_n  : 0..RSP_SLOTS;
  bi         : array [0..BI_SLOTS-1] of BiRec;
  bi_n       : 0..BI_SLOTS;

  arrive     : array [Line] of record n: 0..ARRIVE_MAX; q: array [0..ARRIVE_MAX-1] of Arrival; end;

-- TRAFFIC
-- Line 2 only has to put slice 1's clears and refetches among slice 0's
-- spills, and the device uses line 0 for both lines of the shared set. Line 1
-- is the host's second line of that set and is never taken exclusive.
function host_may_send(l: Line; op: Op): boolean;
begin
  return l = 0 | (l = 1 & op != RD_OWN) | (l = 2 & op != RD_SHARED);
end;

function device_may_send(l: Line; op: Op): boolean;
begin
  return l = 0 | (DEV_SLICE1 & l = 2 & op = DEV_WRITE);
end;

-- HELPERS
function slice_of(l: Line): Slice;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function is_host(op: Op): boolean;
begin
  return op = RD_SHARED | op = RD_OWN | op = EVICT;
end;

function host_count(): 0..LINE_COUNT;
var n: 0..LINE_COUNT;
begin
  n := 0;
  for l: Line do
    if !isundefined(host_out[l]) then n := n + 1; endif;
  endfor;
  return n;
end;

function max_hold(a: Hold; b: Hold): Hold;
begin
  if a > b then return a; else return b; endif;
end;

-- The host may hold what it has taken and what is granted on its way.
function host_may_hold(l: Line): Hold;
var h: Hold;
begin
  h := host_cache[l];
  for i: 0..RSP_SLOTS-1 do
    if i < host_rsp_n & host_rsp[i].line = l then
      if host_rsp[i].code = GRANT_SHARED then h := max_hold(h, SHARED); endif;
      if host_rsp[i].code = GRANT_EXCL then h := EXCL; endif;
    endif;
  endfor;
  return h;
end;

function hit_way(s: Slice; l: Line): 0..WAY_COUNT;
begin
  for w: Way do
    if slice[s].way[w].state != NONE & slice[s].way[w].tag = l then return w; endif;
  endfor;
  return WAY_COUNT;
end;

function tracked(l: Line): Hold;
var w: 0..WAY_COUNT;
begin
  w := hit_way(slice_of(l), l);
  if w = WAY_COUNT then return NONE; endif;
  return slice[slice_of(l)].way[w].state;
end;

function write_value(op: MetaOp): Hold;
begin
  switch op
    case M_WRITE_SHARED: return SHARED;
    case M_WRITE_EXCL: return EXCL;
    else return NONE;
  endswitch;
end;

-- The newest metadata write of the line on its way, else the stored value.
function meta_effective(l: Line): Hold;
begin
  for i := SPILL_DEPTH-1 to 0 by -1 do
    if i < spill_n & spill[i].line = l then
      return write_value(spill[i].op);
    endif;
  endfor;
  return meta_store[l];
end;

function writes_ahead(l: Line): 0..SPILL_DEPTH;
var n: 0..SPILL_DEPTH;
begin
  n := 0;
  for i: 0..SPILL_DEPTH-1 do
    if i < spill_n & spill[i].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function has_free_entry(s: Slice): boolean;
begin
  return exists e: Entry do slice[s].pend[e].st = P_FREE endexists;
end;

function ift_match(l: Line): boolean;
begin
  return exists i: IftIdx do ift[i].valid & ift[i].line = l endexists;
end;

function free_ifts(): 0..IFT_DEPTH;
var n: 0..IFT_DEPTH;
begin
  n := 0;
  for i: IftIdx do
    if !ift[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function open_entry(s: Slice; l: Line): boolean;
begin
  return exists e: Entry do
    slice[s].pend[e].st != P_FREE & slice[s].pend[e].look.line = l
  endexists;
end;

-- The open entry of the line with nothing parked behind it.
function last_entry(s: Slice; l: Line): Entry;
var last: Entry;
begin
  for e: Entry do
    if slice[s].pend[e].st != P_FREE & slice[s].pend[e].look.line = l then
      if !(exists f: Entry do
             slice[s].pend[f].st = P_PARKED & slice[s].pend[f].behind = e
           endexists) then
        last := e;
      endif;
    endif;
  endfor;
  return last;
end;

-- A way is excluded while an open entry holds its line.
function way_excluded(s: Slice; w: Way): boolean;
begin
  return slice[s].way[w].state != NONE & open_entry(s, slice[s].way[w].tag);
end;

-- Lowest invalid way, else the lowest eligible way. The tree-PLRU order
-- among eligible ways is left to the pipeline model.
function victim_way(s: Slice): 0..WAY_COUNT;
begin
  for w: Way do
    if slice[s].way[w].state = NONE then return w; endif;
  endfor;
  for w: Way do
    if !way_excluded(s, w) then return w; endif;
  endfor;
  return WAY_COUNT;
end;

-- LOOKUP OUTCOME
-- A replay is the oldest open entry of its line, so it never parks.
function outcome(s: Slice; lk: Lookup; replay: boolean): Outcome;
var w: 0..WAY_COUNT;
begin
  if !replay & open_entry(s, lk.line) then
    if !has_free_entry(s) then return O_RETRY; endif;
    return O_PARK;
  endif;
  w := hit_way(s, lk.line);
  switch lk.op
    case RD_SHARED, RD_OWN:
      if w = WAY_COUNT & victim_way(s) = WAY_COUNT then return O_RETRY; endif;
      return O_GRANT;
    case EVICT:
      if w != WAY_COUNT then return O_EVICT_HIT; endif;
      return O_EVICT_MISS;
  else
    if w != WAY_COUNT & slice[s].way[w].state = SHARED & lk.op = DEV_READ then
      return O_PLAIN_HIT;
    endif;
    if !replay & !has_free_entry(s) then return O_RETRY; endif;
    if w != WAY_COUNT then return O_DEV_BI; endif;
    return O_DEV_MISS;
  endswitch;
end;

function needs_new_entry(o: Outcome; replay: boolean): boolean;
begin
  return !replay & (o = O_PARK | o = O_DEV_BI | o = O_DEV_MISS);
end;

function needs_spill(s: Slice; lk: Lookup): boolean;
var w: 0..WAY_COUNT;
begin
  if hit_way(s, lk.line) != WAY_COUNT then return false; endif;
  w := victim_way(s);
  return w != WAY_COUNT & slice[s].way[w].state != NONE;
end;

-- The slice holds a lookup while an output that it needs is full.
function room(s: Slice; lk: Lookup; o: Outcome; from_retry: boolean): boolean;
begin
  switch o
    case O_RETRY:
      return from_retry | !slice[s].has_retry;
    case O_PARK:
      return true;
    case O_GRANT:
      return host_rsp_n < RSP_SLOTS & (!needs_spill(s, lk) | spill_n < SPILL_DEPTH);
    case O_EVICT_HIT:
      return host_rsp_n < RSP_SLOTS;
    case O_EVICT_MISS:
      return host_rsp_n < RSP_SLOTS & spill_n < SPILL_DEPTH;
    case O_PLAIN_HIT:
      return dev_rsp_n < RSP_SLOTS;
    case O_DEV_BI:
      return bi_n < BI_SLOTS;
    case O_DEV_MISS:
      return refetch_n < REFETCH_DEPTH;
  endswitch;
end;

-- QUEUE OPERATIONS
-- The top takes each slice's ordered channel in order, so a message enters
-- its queue as the slice sends it. A refetch records the spill queue's write
-- position, here the number of spills still ahead of it.
procedure send_write(op: MetaOp; l: Line);
begin
  spill[spill_n].op := op;
  spill[spill_n].line := l;
  spill_n := spill_n + 1;
end;

procedure send_refetch(l: Line; e: Entry);
begin
  refetch[refetch_n].line := l;
  refetch[refetch_n].entry := e;
  refetch[refetch_n].ptr := spill_n;
  refetch[refetch_n].older := writes_ahead(l);
  refetch_n := refetch_n + 1;
end;

procedure send_spill(s: Slice; w: Way);
begin
  if slice[s].way[w].state = SHARED then
    send_write(M_WRITE_SHARED, slice[s].way[w].tag);
  elsif slice[s].way[w].state = EXCL then
    send_write(M_WRITE_EXCL, slice[s].way[w].tag);
  endif;
end;

procedure host_rsp_push(l: Line; code: HostCode; i: IftIdx);
begin
  host_rsp[host_rsp_n].line := l;
  host_rsp[host_rsp_n].code := code;
  host_rsp[host_rsp_n].ift := i;
  host_rsp_n := host_rsp_n + 1;
end;

procedure dev_rsp_push(lk: Lookup; code: DevCode; pend: boolean; e: Entry);
begin
  alias r: dev_rsp[dev_rsp_n] do
    r.line := lk.line;
    r.op := lk.op;
    r.code := code;
    r.pend := pend;
    r.dev := lk.dev;
    if pend then
      r.entry := e;
      undefine r.ift;
    else
      undefine r.entry;
      r.ift := lk.ift;
    endif;
  endalias;
  dev_rsp_n := dev_rsp_n + 1;
end;

procedure bi_push(l: Line; e: Entry; held: Hold);
begin
  bi[bi_n].line := l;
  bi[bi_n].entry := e;
  bi[bi_n].held := held;
  bi_n := bi_n + 1;
end;

procedure free_ift(i: IftIdx);
begin
  ift[i].valid := false;
  undefine ift[i].line;
end;

-- An entry that ends replays the one parked behind it.
procedure free_pend(s: Slice; e: Entry);
begin
  for f: Entry do
    if slice[s].pend[f].st = P_PARKED & slice[s].pend[f].behind = e then
      slice[s].pend[f].st := P_REPLAY;
      undefine slice[s].pend[f].behind;
    endif;
  endfor;
  undefine slice[s].pend[e];
  slice[s].pend[e].st := P_FREE;
end;

procedure arrive_push(lk: Lookup);
var l: Line;
begin
  l := lk.line;
  assert arrive[l].n < ARRIVE_MAX "arrival record overflow";
  arrive[l].q[arrive[l].n].host := is_host(lk.op);
  if is_host(lk.op) then
    undefine arrive[l].q[arrive[l].n].dev;
  else
    arrive[l].q[arrive[l].n].dev := lk.dev;
  endif;
  arrive[l].n := arrive[l].n + 1;
end;

-- Lookups to one line are served in the order that they reached the slice.
procedure arrive_serve(lk: Lookup);
var l: Line;
begin
  l := lk.line;
  assert arrive[l].n > 0 "lookup served without arriving";
  assert arrive[l].q[0].host = is_host(lk.op) "lookup served out of arrival order";
  if !is_host(lk.op) then
    assert arrive[l].q[0].dev = lk.dev "lookup served out of arrival order";
  endif;
  for i := 0 to ARRIVE_MAX-1 do
    if i + 1 < arrive[l].n then arrive[l].q[i] := arrive[l].q[i+1]; endif;
  endfor;
  arrive[l].n := arrive[l].n - 1;
  undefine arrive[l].q[arrive[l].n];
end;

-- LOOKUP
-- A lookup from the input queue, the retry buffer or a parked entry (replay).
-- e is the entry that the lookup takes, or the replayed entry. The guard has
-- checked room().
procedure do_lookup(s: Slice; lk: Lookup; from_retry: boolean; replay: boolean; e: Entry);
var
  o: Outcome;
  w: 0..WAY_COUNT;
begin
  o := outcome(s, lk, replay);

  if o = O_RETRY then
    if !replay & !from_retry then
      slice[s].retry := lk;
      slice[s].has_retry := true;
    endif;
    return;
  endif;

  if from_retry then
    undefine slice[s].retry;
    slice[s].has_retry := false;
  endif;

  if o = O_PARK then
    slice[s].pend[e].behind := last_entry(s, lk.line);
    slice[s].pend[e].st := P_PARKED;
    slice[s].pend[e].look := lk;
    undefine slice[s].pend[e].meta;
    if !is_host(lk.op) then free_ift(lk.ift); endif;
    return;
  endif;

  arrive_serve(lk);

  switch o
    case O_GRANT:
      w := hit_way(s, lk.line);
      if w = WAY_COUNT then
        w := victim_way(s);
        send_spill(s, w);
        slice[s].way[w].tag := lk.line;
      endif;
      if lk.op = RD_SHARED then
        slice[s].way[w].state := SHARED;
        host_rsp_push(lk.line, GRANT_SHARED, lk.ift);
      else
        slice[s].way[w].state := EXCL;
        host_rsp_push(lk.line, GRANT_EXCL, lk.ift);
      endif;
      if replay then free_pend(s, e); endif;

    case O_EVICT_HIT:
      w := hit_way(s, lk.line);
      undefine slice[s].way[w];
      slice[s].way[w].state := NONE;
      host_rsp_push(lk.line, EVICT_DONE, lk.ift);
      if replay then free_pend(s, e); endif;

    case O_EVICT_MISS:
      send_write(M_CLEAR, lk.line);
      host_rsp_push(lk.line, EVICT_DONE, lk.ift);
      if replay then free_pend(s, e); endif;

    case O_PLAIN_HIT:
      if replay then
        -- a parked lookup has already handed its line to the pending table
        dev_rsp_push(lk, DONE_SHARED, true, e);
        slice[s].pend[e].st := P_DRSP;
      else
        dev_rsp_push(lk, DONE_SHARED, false, e);
      endif;

    case O_DEV_BI, O_DEV_MISS:
      if !replay then free_ift(lk.ift); endif;
      slice[s].pend[e].look := lk;
      undefine slice[s].pend[e].behind;
      undefine slice[s].pend[e].meta;
      if o = O_DEV_BI then
        bi_push(lk.line, e, slice[s].way[hit_way(s, lk.line)].state);
        slice[s].pend[e].st := P_BIWAIT;
      else
        send_refetch(lk.line, e);
        slice[s].pend[e].st := P_REFETCH;
      endif;
  endswitch;
end;

-- START
startstate "reset"
begin
  for l: Line do
    host_cache[l] := NONE;
    undefine host_out[l];
    meta_store[l] := NONE;
    arrive[l].n := 0;
    undefine arrive[l].q;
  endfor;
  undefine host_buf;
  host_buf_n := 0;
  for d: DevId do dev_out[d] := false; endfor;
  undefine dev_buf;
  dev_buf_n := 0;
  for i: IftIdx do free_ift(i); endfor;
  tie_host := true;
  for s: Slice do
    for w: Way do undefine slice[s].way[w]; slice[s].way[w].state := NONE; endfor;
    for e: Entry do undefine slice[s].pend[e]; slice[s].pend[e].st := P_FREE; endfor;
    undefine slice[s].retry;
    slice[s].has_retry := false;
    undefine slice[s].queue;
    slice[s].queue_n := 0;
  endfor;
  undefine spill;
  spill_n := 0;
  undefine refetch;
  refetch_n := 0;
  undefine host_rsp;
  host_rsp_n := 0;
  undefine dev_rsp;
  dev_rsp_n := 0;
  undefine bi;
  bi_n := 0;
end;

-- HOST
ruleset l: Line; op: Op do
  rule "host sends a request"
    is_host(op) & host_may_send(l, op) & isundefined(host_out[l])
    & host_buf_n < HOST_BUF & host_count() < HOST_MAX
    & ((op = RD_SHARED & host_cache[l] = NONE)
       | (op = RD_OWN & host_cache[l] != EXCL)
       | (op = EVICT & host_cache[l] != NONE))
  ==>
  begin
    host_buf[host_buf_n].op := op;
    host_buf[host_buf_n].line := l;
    undefine host_buf[host_buf_n].ift;
    undefine host_buf[host_buf_n].dev;
    host_buf_n := host_buf_n + 1;
    host_out[l] := op;
    if op = EVICT then host_cache[l] := NONE; endif;
  end;
endruleset;

-- The host applies a response as it takes it.
ruleset i: 0..RSP_SLOTS-1 do
  rule "host takes a response"
    i < host_rsp_n
  ==>
  var r: HostRsp;
  begin
    r := host_rsp[i];
    if isundefined(host_out[r.line]) then error "host response without a request"; endif;
    switch r.code
      case GRANT_SHARED:
        if host_out[r.line] != RD_SHARED then error "GrantShared for another op"; endif;
        host_cache[r.line] := SHARED;
      case GRANT_EXCL:
        if host_out[r.line] != RD_OWN then error "GrantExclusive for another op"; endif;
        host_cache[r.line] := EXCL;
      case EVICT_DONE:
        if host_out[r.line] != EVICT then error "EvictDone for another op"; endif;
    endswitch;
    undefine host_out[r.line];
    if !ift[r.ift].valid then error "host response frees a free in-flight entry"; endif;
    if ift[r.ift].line != r.line then error "host response frees another line's in-flight entry"; endif;
    free_ift(r.ift);
    for j := i to RSP_SLOTS-1 do
      if j + 1 < host_rsp_n then host_rsp[j] := host_rsp[j+1]; endif;
    endfor;
    host_rsp_n := host_rsp_n - 1;
    undefine host_rsp[host_rsp_n];
  end;
endruleset;

-- The host invalidates, then acknowledges without waiting for anything. The
-- slice sinks an acknowledgement in every cycle, so it arrives here.
ruleset i: 0..BI_SLOTS-1 do
  rule "host takes a back-invalidate and acknowledges"
    i < bi_n
  ==>
  var b: BiRec;
  begin
    b := bi[i];
    host_cache[b.line] := NONE;
    alias p: slice[slice_of(b.line)].pend[b.entry] do
      if p.st != P_BIWAIT then error "BIAck for an entry without a back-invalidate"; endif;
      if p.look.line != b.line then error "BIAck for another line"; endif;
      p.st := P_UPDATE;
    endalias;
    for j := i to BI_SLOTS-1 do
      if j + 1 < bi_n then bi[j] := bi[j+1]; endif;
    endfor;
    bi_n := bi_n - 1;
    undefine bi[bi_n];
  end;
endruleset;

-- DEVICE
ruleset d: DevId; l: Line; op: Op do
  rule "device sends a request"
    (op = DEV_READ | op = DEV_WRITE) & device_may_send(l, op) & !dev_out[d]
    & dev_buf_n < DEV_BUF
  ==>
  begin
    dev_buf[dev_buf_n].op := op;
    dev_buf[dev_buf_n].line := l;
    dev_buf[dev_buf_n].dev := d;
    undefine dev_buf[dev_buf_n].ift;
    dev_buf_n := dev_buf_n + 1;
    dev_out[d] := true;
  end;
endruleset;

-- Once a response transfers the device may use the line in memory.
ruleset i: 0..RSP_SLOTS-1 do
  rule "device takes a response"
    i < dev_rsp_n
  ==>
  var r: DevRsp;
  begin
    r := dev_rsp[i];
    switch r.code
      case DONE, DONE_AFTER_BI:
        assert host_may_hold(r.line) = NONE "device completes while the host may hold the line";
      case DONE_SHARED:
        assert r.op = DEV_READ "DoneShared for a write";
        assert host_may_hold(r.line) != EXCL "device read completes while the host may hold the line exclusive";
    endswitch;
    if !dev_out[r.dev] then error "device response without a request"; endif;
    dev_out[r.dev] := false;
    if r.pend then
      alias p: slice[slice_of(r.line)].pend[r.entry] do
        if p.st != P_DRSP then error "transfer report for an entry that sent no response"; endif;
        if p.look.line != r.line then error "transfer report for another line"; endif;
      endalias;
      free_pend(slice_of(r.line), r.entry);
    else
      if !ift[r.ift].valid then error "device response frees a free in-flight entry"; endif;
      if ift[r.ift].line != r.line then error "device response frees another line's in-flight entry"; endif;
      free_ift(r.ift);
    endif;
    for j := i to RSP_SLOTS-1 do
      if j + 1 < dev_rsp_n then dev_rsp[j] := dev_rsp[j+1]; endif;
    endfor;
    dev_rsp_n := dev_rsp_n - 1;
    undefine dev_rsp[dev_rsp_n];
  end;
endruleset;

-- TOP: IN-FLIGHT TABLE
function head_can_go(lk: Lookup): boolean;
begin
  return !ift_match(lk.line) & free_ifts() > 0
         & slice[slice_of(lk.line)].queue_n < SLICE_QUEUE;
end;

-- Both heads are decided in one cycle. A same-line tie alternates. When the
-- heads carry different lines and only one can have the last free entry or
-- slice queue slot, which one wins is left open (pick_host).
function host_goes(pick_host: boolean): boolean;
var s: Slice;
begin
  if host_buf_n = 0 | !head_can_go(host_buf[0]) then return false; endif;
  if dev_buf_n = 0 | !head_can_go(dev_buf[0]) then return true; endif;
  if host_buf[0].line = dev_buf[0].line then return tie_host; endif;
  s := slice_of(host_buf[0].line);
  if free_ifts() < 2 | (s = slice_of(dev_buf[0].line) & slice[s].queue_n + 2 > SLICE_QUEUE) then
    return pick_host;
  endif;
  return true;
end;

function dev_goes(pick_host: boolean): boolean;
var s: Slice;
begin
  if dev_buf_n = 0 | !head_can_go(dev_buf[0]) then return false; endif;
  if host_buf_n = 0 | !head_can_go(host_buf[0]) then return true; endif;
  if host_buf[0].line = dev_buf[0].line then return !tie_host; endif;
  s := slice_of(host_buf[0].line);
  if free_ifts() < 2 | (s = slice_of(dev_buf[0].line) & slice[s].queue_n + 2 > SLICE_QUEUE) then
    return !pick_host;
  endif;
  return true;
end;

procedure admit(lk: Lookup; i: IftIdx);
var s: Slice;
begin
  ift[i].valid := true;
  ift[i].line := lk.line;
  s := slice_of(lk.line);
  slice[s].queue[slice[s].queue_n] := lk;
  slice[s].queue[slice[s].queue_n].ift := i;
  slice[s].queue_n := slice[s].queue_n + 1;
end;

ruleset pick_host: boolean; hi: IftIdx; di: IftIdx do
  rule "in-flight table decides the heads"
    (host_goes(pick_host) | dev_goes(pick_host))
    & (host_goes(pick_host) -> !ift[hi].valid)
    & (dev_goes(pick_host) -> !ift[di].valid)
    & ((host_goes(pick_host) & dev_goes(pick_host)) -> hi != di)
  ==>
  var
    hgo: boolean;
    dgo: boolean;
    lk: Lookup;
  begin
    hgo := host_goes(pick_host);
    dgo := dev_goes(pick_host);
    if host_buf_n > 0 & dev_buf_n > 0 & host_buf[0].line = dev_buf[0].line
       & head_can_go(host_buf[0]) & head_can_go(dev_buf[0]) then
      tie_host := !tie_host;
    endif;
    if hgo then
      lk := host_buf[0];
      for j := 0 to HOST_BUF-1 do
        if j + 1 < host_buf_n then host_buf[j] := host_buf[j+1]; endif;
      endfor;
      host_buf_n := host_buf_n - 1;
      undefine host_buf[host_buf_n];
      admit(lk, hi);
    endif;
    if dgo then
      lk := dev_buf[0];
      for j := 0 to DEV_BUF-1 do
        if j + 1 < dev_buf_n then dev_buf[j] := dev_buf[j+1]; endif;
      endfor;
      dev_buf_n := dev_buf_n - 1;
      undefine dev_buf[dev_buf_n];
      admit(lk, di);
    endif;
  end;
endruleset;

-- SLICE
ruleset s: Slice; e: Entry do
  rule "slice takes a new lookup"
    slice[s].queue_n > 0
    & room(s, slice[s].queue[0], outcome(s, slice[s].queue[0], false), false)
    & (needs_new_entry(outcome(s, slice[s].queue[0], false), false)
       -> slice[s].pend[e].st = P_FREE)
  ==>
  var lk: Lookup;
  begin
    lk := slice[s].queue[0];
    for j := 0 to SLICE_QUEUE-1 do
      if j + 1 < slice[s].queue_n then slice[s].queue[j] := slice[s].queue[j+1]; endif;
    endfor;
    slice[s].queue_n := slice[s].queue_n - 1;
    undefine slice[s].queue[slice[s].queue_n];
    arrive_push(lk);
    do_lookup(s, lk, false, false, e);
  end;

  rule "slice retries a lookup"
    slice[s].has_retry & outcome(s, slice[s].retry, false) != O_RETRY
    & room(s, slice[s].retry, outcome(s, slice[s].retry, false), true)
    & (needs_new_entry(outcome(s, slice[s].retry, false), false)
       -> slice[s].pend[e].st = P_FREE)
  ==>
  begin
    do_lookup(s, slice[s].retry, true, false, e);
  end;

  rule "slice replays a parked lookup"
    slice[s].pend[e].st = P_REPLAY & outcome(s, slice[s].pend[e].look, true) != O_RETRY
    & room(s, slice[s].pend[e].look, outcome(s, slice[s].pend[e].look, true), true)
  ==>
  begin
    do_lookup(s, slice[s].pend[e].look, false, true, e);
  end;

  rule "slice decides on a refetched state"
    slice[s].pend[e].st = P_DECIDE
    & ((slice[s].pend[e].meta = NONE
        | (slice[s].pend[e].meta = SHARED & slice[s].pend[e].look.op = DEV_READ))
       -> dev_rsp_n < RSP_SLOTS)
    & (!(slice[s].pend[e].meta = NONE
         | (slice[s].pend[e].meta = SHARED & slice[s].pend[e].look.op = DEV_READ))
       -> bi_n < BI_SLOTS)
  ==>
  begin
    alias p: slice[s].pend[e] do
      if p.meta = NONE then
        dev_rsp_push(p.look, DONE, true, e);
        p.st := P_DRSP;
      elsif p.meta = SHARED & p.look.op = DEV_READ then
        dev_rsp_push(p.look, DONE_SHARED, true, e);
        p.st := P_DRSP;
      else
        bi_push(p.look.line, e, p.meta);
        p.st := P_BIWAIT;
      endif;
      undefine p.meta;
    endalias;
  end;

  -- The update finds the line by its tag.
  rule "slice runs the update pass"
    slice[s].pend[e].st = P_UPDATE & spill_n < SPILL_DEPTH & dev_rsp_n < RSP_SLOTS
  ==>
  var w: 0..WAY_COUNT;
  begin
    alias p: slice[s].pend[e] do
      w := hit_way(s, p.look.line);
      if w != WAY_COUNT then
        undefine slice[s].way[w];
        slice[s].way[w].state := NONE;
      endif;
      send_write(M_CLEAR, p.look.line);
      dev_rsp_push(p.look, DONE_AFTER_BI, true, e);
      p.st := P_DRSP;
    endalias;
  end;
endruleset;

-- METADATA ARBITER AND MEMORY CONTROLLER
-- The refetch at the head goes once every spill older than its pointer has
-- gone, otherwise the head spill goes. Each request completes as the memory
-- controller accepts it, which keeps the per-line order of the neighbour
-- rules and leaves out reordering between lines.
rule "metadata arbiter sends a request"
  (refetch_n > 0 & refetch[0].ptr = 0) | spill_n > 0
==>
var w: SpillRec;
begin
  if refetch_n > 0 & refetch[0].ptr = 0 then
    assert refetch[0].older = 0 "refetch reads metadata older than a spill sent before it";
    alias p: slice[slice_of(refetch[0].line)].pend[refetch[0].entry] do
      if p.st != P_REFETCH then error "metadata response for an entry without a refetch"; endif;
      if p.look.line != refetch[0].line then error "metadata response for another line"; endif;
      p.meta := meta_store[refetch[0].line];
      p.st := P_DECIDE;
    endalias;
    for j := 0 to REFETCH_DEPTH-1 do
      if j + 1 < refetch_n then refetch[j] := refetch[j+1]; endif;
    endfor;
    refetch_n := refetch_n - 1;
    undefine refetch[refetch_n];
  else
    w := spill[0];
    for j := 0 to SPILL_DEPTH-1 do
      if j + 1 < spill_n then spill[j] := spill[j+1]; endif;
    endfor;
    spill_n := spill_n - 1;
    undefine spill[spill_n];
    meta_store[w.line] := write_value(w.op);
    for j := 0 to REFETCH_DEPTH-1 do
      if j < refetch_n then
        refetch[j].ptr := refetch[j].ptr - 1;
        if refetch[j].line = w.line then refetch[j].older := refetch[j].older - 1; endif;
      endif;
    endfor;
  endif;
end;

-- PROPERTIES
invariant "a host-held line is tracked or spilled"
  forall l: Line do
    host_may_hold(l) != NONE
    -> (tracked(l) >= host_may_hold(l) | meta_effective(l) >= host_may_hold(l))
  endforall;

liveness "every request is answered"
  forall l: Line do isundefined(host_out[l]) endforall
  & forall d: DevId do !dev_out[d] endforall;

-- REVIEW SCENARIOS REACHED
cover "same-line tie at the two heads"
  host_buf_n > 0 & dev_buf_n > 0 & host_buf[0].line = dev_buf[0].line
  & head_can_go(host_buf[0]) & head_can_go(dev_buf[0]);

cover "device write hit under back-invalidate, host re-request parked, same-set host miss retried"
  exists e: Entry do exists f: Entry do
    slice[0].pend[e].st = P_BIWAIT & slice[0].pend[e].look.op = DEV_WRITE
    & slice[0].pend[f].st = P_PARKED & slice[0].pend[f].behind = e
    & is_host(slice[0].pend[f].look.op)
  endexists endexists
  & slice[0].has_retry & is_host(slice[0].retry.op) & slice[0].retry.op != EVICT;

cover "eviction spill ahead of a refetch of the same line"
  refetch_n > 0 & refetch[0].older > 0;

cover "spills of both slices queued"
  spill_n = 2 & slice_of(spill[0].line) != slice_of(spill[1].line);

cover "host request parked behind a back-invalidate"
  exists s: Slice do exists e: Entry do exists f: Entry do
    slice[s].pend[e].st = P_BIWAIT & slice[s].pend[f].st = P_PARKED
    & slice[s].pend[f].behind = e & is_host(slice[s].pend[f].look.op)
  endexists endexists endexists;

cover "grant waits for the host while a device write to the line arrives"
  host_rsp_n > 0 & host_rsp[0].code != EVICT_DONE
  & dev_buf_n > 0 & dev_buf[0].op = DEV_WRITE & dev_buf[0].line = host_rsp[0].line;

cover "device response waits for the device while the host requests the line"
  dev_rsp_n > 0 & dev_rsp[0].pend
  & exists f: Entry do
      slice[slice_of(dev_rsp[0].line)].pend[f].st = P_PARKED
      & slice[slice_of(dev_rsp[0].line)].pend[f].behind = dev_rsp[0].entry
      & is_host(slice[slice_of(dev_rsp[0].line)].pend[f].look.op)
    endexists;

cover "device lookup parked behind a device entry"
  exists s: Slice do exists f: Entry do
    slice[s].pend[f].st = P_PARKED & !is_host(slice[s].pend[f].look.op)
  endexists endexists;
