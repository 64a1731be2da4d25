-- SIZES
const
  LINE_COUNT  : 3;    -- lines 0 and 1 in set 0, line 2 in set 1; both sets share a PLRU word
  SET_COUNT   : 2;
  PEND_DEPTH  : 2;
  RETRY_DEPTH : 1;
  INQ_DEPTH   : 1;
  HOST_MAX    : 2;
  DEV_MAX     : 1;
  HR_DEPTH    : 2;    -- output queues hold every result that can be open
  DR_DEPTH    : 1;
  BI_DEPTH    : 1;
  MQ_DEPTH    : 2;
  ARRIVE_MAX  : 2;
  DEV_LINE_MAX : 0;   -- the device uses lines 0 to DEV_LINE_MAX

  NONE   : 0;
  SHARED : 1;
  EXCL   : 2;

  -- Readings that the specification leaves open (see the models note).
  WINDOW_FROM_ISSUE : true;   -- an older operation blocks its set from issue, not only once its write is known
  PARK_CHECKS_END   : false;  -- a lookup parked behind an entry that ends meanwhile is replayed at once
  RETRY_RESERVE     : false;  -- a new lookup issues only while the retry buffer has room for all in flight
  MQ_RESERVE        : false;  -- an operation issues only while the metadata queue has room for all in flight

-- TYPES
type
  Line    : 0..LINE_COUNT-1;
  SetIdx  : 0..SET_COUNT-1;
  Entry   : scalarset(PEND_DEPTH);
  Hold    : 0..2;

  Op      : enum { RD_SHARED, RD_OWN, EVICT, DEV_READ, DEV_WRITE };
  MetaOp  : enum { M_READ, M_WRITE_SHARED, M_WRITE_EXCL, M_CLEAR };
  Kind    : enum { K_NEW, K_RETRY, K_REPLAY, K_UPDATE };
  Outcome : enum { O_PARK, O_RETRY, O_GRANT, O_EVICT_HIT, O_EVICT_MISS,
                   O_PLAIN_HIT, O_DEV_BI, O_DEV_MISS, O_UPDATE };
  PendSt  : enum { P_FREE,
                   P_REFETCH_Q, P_REFETCH, P_DECIDE,
                   P_BI_Q, P_BIWAIT, P_UPDATE, P_UPDATE_RUN,
                   P_DRSP_Q, P_DRSP,
                   P_PARKED, P_REPLAY, P_REPLAY_RUN };

  WayRec: record
    tag   : Line;     -- undefined while invalid
    state : Hold;
  end;

  Lookup: record
    op   : Op;
    line : Line;
  end;

  PipeOp: record
    kind     : Kind;
    look     : Lookup;
    entry    : Entry;     -- K_REPLAY and K_UPDATE
    cap      : WayRec;    -- the set's way as read
    tag_late : boolean;   -- read while a known tag write to its set was still to land
    plru_late: boolean;   -- host op read while a known PLRU write was still to land
    -- decided in stage 7
    outcome  : Outcome;
    behind   : Entry;     -- O_PARK
    tag_wr   : boolean;
    new_way  : WayRec;
    plru_wr  : boolean;
    spill    : boolean;
    spill_op : MetaOp;
    spill_ln : Line;
  end;

  Stage: record
    valid : boolean;
    p     : PipeOp;
  end;

  PendRec: record
    st     : PendSt;
    look   : Lookup;
    meta   : Hold;        -- refetched state
    behind : Entry;       -- P_PARKED
  end;

  MqRec: record
    op    : MetaOp;
    line  : Line;
    entry : Entry;        -- M_READ
  end;

  DrRec: record
    look  : Lookup;
    done  : Hold;         -- NONE Done, SHARED DoneShared, EXCL DoneAfterBI
    pend  : boolean;
    entry : Entry;
  end;

  HrRec: record
    line  : Line;
    op    : Op;
  end;

  BiRec: record
    line  : Line;
    entry : Entry;
  end;

-- STATE
var
  -- slice
  way        : array [SetIdx] of WayRec;      -- tag macro, one way a set
  wb         : record tag_wr: boolean; set: SetIdx; way: WayRec; plru_wr: boolean; end;
  stage      : array [5..8] of Stage;
  pend       : array [Entry] of PendRec;
  retry      : array [0..RETRY_DEPTH-1] of Lookup;
  retry_n    : 0..RETRY_DEPTH;
  inq        : array [0..INQ_DEPTH-1] of Lookup;
  inq_n      : 0..INQ_DEPTH;

  -- slice outputs
  hr         : array [0..HR_DEPTH-1] of HrRec;
  hr_n       : 0..HR_DEPTH;
  dr         : array [0..DR_DEPTH-1] of DrRec;
  dr_n       : 0..DR_DEPTH;
  bi         : array [0..BI_DEPTH-1] of BiRec;
  bi_n       : 0..BI_DEPTH;
  mq         : array [0..MQ_DEPTH-1] of MqRec;
  mq_n       : 0..MQ_DEPTH;

  -- neighbours
  host_cache : array [Line] of Hold;
  host_out   : array [Line] of boolean;
  host_ift   : array [Line] of boolean;       -- in-flight entry held by a host request
  dev_ift    : array [Line] of boolean;       -- in-flight entry held by a device lookup
  dev_n      : 0..DEV_MAX;
  meta_store : array [Line] of Hold;

  -- arrival order of lookups still to be served, per line
  arrive     : array [Line] of record n: 0..ARRIVE_MAX; host: array [0..ARRIVE_MAX-1] of boolean; end;

-- HELPERS
function set_of(l: Line): SetIdx;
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
    if host_out[l] then n := n + 1; endif;
  endfor;
  return n;
end;

function entry_open(e: Entry): boolean;
begin
  return pend[e].st != P_FREE;
end;

function open_entry(l: Line): boolean;
begin
  return exists e: Entry do entry_open(e) & pend[e].look.line = l endexists;
end;

function has_free_entry(): boolean;
begin
  return exists e: Entry do pend[e].st = P_FREE endexists;
end;

function last_entry(l: Line): Entry;
var last: Entry;
begin
  for e: Entry do
    if entry_open(e) & pend[e].look.line = l then
      if !(exists f: Entry do pend[f].st = P_PARKED & pend[f].behind = e endexists) then
        last := e;
      endif;
    endif;
  endfor;
  return last;
end;

-- The way as the next read will see it, with a write-back still to land.
function way_now(s: SetIdx): WayRec;
begin
  if wb.tag_wr & wb.set = s then return wb.way; endif;
  return way[s];
end;

function write_value(op: MetaOp): Hold;
begin
  switch op
    case M_WRITE_SHARED: return SHARED;
    case M_WRITE_EXCL: return EXCL;
    else return NONE;
  endswitch;
end;

function meta_effective(l: Line): Hold;
begin
  for i := MQ_DEPTH-1 to 0 by -1 do
    if i < mq_n & mq[i].line = l & mq[i].op != M_READ then
      return write_value(mq[i].op);
    endif;
  endfor;
  return meta_store[l];
end;

function host_may_hold(l: Line): Hold;
var h: Hold;
begin
  h := host_cache[l];
  for i: 0..HR_DEPTH-1 do
    if i < hr_n & hr[i].line = l then
      if hr[i].op = RD_SHARED & h = NONE then h := SHARED; endif;
      if hr[i].op = RD_OWN then h := EXCL; endif;
    endif;
  endfor;
  return h;
end;

function tracked(l: Line): Hold;
var w: WayRec;
begin
  w := way_now(set_of(l));
  if w.state != NONE & w.tag = l then return w.state; endif;
  return NONE;
end;

-- SCHEDULER
-- An older operation on the set, not yet past its write, blocks a tag read.
function set_blocked(s: SetIdx): boolean;
begin
  if wb.tag_wr then return true; endif;
  for i: 5..7 do
    if stage[i].valid & set_of(stage[i].p.look.line) = s then
      if WINDOW_FROM_ISSUE then return true; endif;
    endif;
  endfor;
  if stage[8].valid & stage[8].p.tag_wr & set_of(stage[8].p.look.line) = s then return true; endif;
  return false;
end;

-- Both sets share one PLRU word.
function plru_blocked(): boolean;
begin
  if wb.plru_wr then return true; endif;
  for i: 5..7 do
    if stage[i].valid & stage[i].p.kind != K_UPDATE & is_host(stage[i].p.look.op) then
      if WINDOW_FROM_ISSUE then return true; endif;
    endif;
  endfor;
  return stage[8].valid & stage[8].p.plru_wr;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  for i: 5..8 do
    if stage[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Every operation sends at most one metadata message, from stage 8.
function can_issue(lk: Lookup; update: boolean): boolean;
begin
  if MQ_RESERVE & mq_n + in_flight() >= MQ_DEPTH then return false; endif;
  if set_blocked(set_of(lk.line)) then return false; endif;
  if !update & is_host(lk.op) & plru_blocked() then return false; endif;
  return true;
end;

function in_flight_new(): 0..5;
var n: 0..5;
begin
  n := 0;
  for i: 5..8 do
    if stage[i].valid & (stage[i].p.kind = K_NEW | stage[i].p.kind = K_RETRY) then n := n + 1; endif;
  endfor;
  return n;
end;

function update_ready(e: Entry): boolean;
begin
  return pend[e].st = P_UPDATE & can_issue(pend[e].look, true);
end;

function replay_ready(e: Entry): boolean;
begin
  return pend[e].st = P_REPLAY & can_issue(pend[e].look, false);
end;

function any_update(): boolean;
begin
  return exists e: Entry do update_ready(e) endexists;
end;

function any_replay(): boolean;
begin
  return exists e: Entry do replay_ready(e) endexists;
end;

function retry_ready(): boolean;
begin
  return retry_n > 0 & can_issue(retry[0], false);
end;

function new_ready(): boolean;
begin
  if inq_n = 0 | !can_issue(inq[0], false) then return false; endif;
  if RETRY_RESERVE & retry_n + in_flight_new() >= RETRY_DEPTH then return false; endif;
  return true;
end;

-- STAGE 7 DECISION
function decide(p: PipeOp): PipeOp;
var
  q: PipeOp;
  hit: boolean;
begin
  q := p;
  q.tag_wr := false;
  q.plru_wr := false;
  q.spill := false;
  undefine q.new_way;
  undefine q.behind;
  undefine q.spill_op;
  undefine q.spill_ln;
  hit := p.cap.state != NONE & p.cap.tag = p.look.line;

  if p.kind = K_UPDATE then
    q.outcome := O_UPDATE;
    if hit then
      q.tag_wr := true;
      q.new_way.state := NONE;
    endif;
    return q;
  endif;

  if p.kind != K_REPLAY & open_entry(p.look.line) then
    q.outcome := O_PARK;
    q.behind := last_entry(p.look.line);
    return q;
  endif;

  switch p.look.op
    case RD_SHARED, RD_OWN:
      if !hit & p.cap.state != NONE & open_entry(p.cap.tag) then
        q.outcome := O_RETRY;
        return q;
      endif;
      q.outcome := O_GRANT;
      q.plru_wr := true;
      q.new_way.tag := p.look.line;
      if p.look.op = RD_SHARED then q.new_way.state := SHARED; else q.new_way.state := EXCL; endif;
      q.tag_wr := !hit | p.cap.state != q.new_way.state;
      if !hit & p.cap.state != NONE then
        q.spill := true;
        q.spill_ln := p.cap.tag;
        if p.cap.state = SHARED then q.spill_op := M_WRITE_SHARED; else q.spill_op := M_WRITE_EXCL; endif;
      endif;
    case EVICT:
      if hit then
        q.outcome := O_EVICT_HIT;
        q.tag_wr := true;
        q.new_way.state := NONE;
      else
        q.outcome := O_EVICT_MISS;
      endif;
  else
    if hit & p.cap.state = SHARED & p.look.op = DEV_READ then
      q.outcome := O_PLAIN_HIT;
    elsif hit then
      q.outcome := O_DEV_BI;
    else
      q.outcome := O_DEV_MISS;
    endif;
  endswitch;
  return q;
end;

-- OUTPUTS
procedure mq_push(op: MetaOp; l: Line; e: Entry);
begin
  assert mq_n < MQ_DEPTH "metadata queue overflow";
  mq[mq_n].op := op;
  mq[mq_n].line := l;
  if op = M_READ then mq[mq_n].entry := e; else undefine mq[mq_n].entry; endif;
  mq_n := mq_n + 1;
end;

procedure hr_push(lk: Lookup);
begin
  assert hr_n < HR_DEPTH "host result queue overflow";
  hr[hr_n].line := lk.line;
  hr[hr_n].op := lk.op;
  hr_n := hr_n + 1;
end;

procedure dr_push(lk: Lookup; done: Hold; pnd: boolean; e: Entry);
begin
  assert dr_n < DR_DEPTH "device result queue overflow";
  dr[dr_n].look := lk;
  dr[dr_n].done := done;
  dr[dr_n].pend := pnd;
  if pnd then dr[dr_n].entry := e; else undefine dr[dr_n].entry; endif;
  dr_n := dr_n + 1;
end;

procedure bi_push(l: Line; e: Entry);
begin
  assert bi_n < BI_DEPTH "back-invalidate queue overflow";
  bi[bi_n].line := l;
  bi[bi_n].entry := e;
  bi_n := bi_n + 1;
end;

procedure retry_push(lk: Lookup);
begin
  assert retry_n < RETRY_DEPTH "retry buffer overflow: a lookup is dropped";
  retry[retry_n] := lk;
  retry_n := retry_n + 1;
end;

procedure arrive_serve(lk: Lookup);
var l: Line;
begin
  l := lk.line;
  assert arrive[l].n > 0 "lookup served without arriving";
  assert arrive[l].host[0] = is_host(lk.op) "lookup served out of arrival order";
  for i := 0 to ARRIVE_MAX-1 do
    if i + 1 < arrive[l].n then arrive[l].host[i] := arrive[l].host[i+1]; endif;
  endfor;
  arrive[l].n := arrive[l].n - 1;
  undefine arrive[l].host[arrive[l].n];
end;

-- Ending an entry replays the one registered behind it.
procedure end_entry(e: Entry);
begin
  for f: Entry do
    if pend[f].st = P_PARKED & pend[f].behind = e then
      pend[f].st := P_REPLAY;
      undefine pend[f].behind;
    endif;
  endfor;
  undefine pend[e];
  pend[e].st := P_FREE;
end;

-- STAGE 8
-- pick is the entry taken, free at the start of the cycle if pick_free.
procedure stage8(p: PipeOp; pick: Entry; pick_free: boolean);
var e: Entry;
begin
  if p.outcome = O_UPDATE then
    if p.tag_wr then
      wb.tag_wr := true;
      wb.set := set_of(p.look.line);
      wb.way := p.new_way;
      if p.new_way.state = NONE then undefine wb.way.tag; endif;
    endif;
    mq_push(M_CLEAR, p.look.line, p.entry);
    dr_push(p.look, EXCL, true, p.entry);
    pend[p.entry].st := P_DRSP_Q;
    return;
  endif;

  -- an operation that needs an entry and finds none goes to the retry buffer
  if p.kind != K_REPLAY & (p.outcome = O_PARK | p.outcome = O_DEV_BI | p.outcome = O_DEV_MISS)
     & !pick_free then
    retry_push(p.look);
    return;
  endif;

  if p.outcome = O_RETRY then
    if p.kind = K_REPLAY then
      pend[p.entry].st := P_REPLAY;
    else
      retry_push(p.look);
    endif;
    return;
  endif;

  if p.outcome = O_PARK then
    pend[pick].look := p.look;
    undefine pend[pick].meta;
    if PARK_CHECKS_END & pend[p.behind].st = P_FREE then
      pend[pick].st := P_REPLAY;
      undefine pend[pick].behind;
    else
      pend[pick].st := P_PARKED;
      pend[pick].behind := p.behind;
    endif;
    if !is_host(p.look.op) then dev_ift[p.look.line] := false; endif;
    return;
  endif;

  arrive_serve(p.look);

  if p.tag_wr then
    wb.tag_wr := true;
    wb.set := set_of(p.look.line);
    wb.way := p.new_way;
    if p.new_way.state = NONE then undefine wb.way.tag; endif;
  endif;
  if p.plru_wr then wb.plru_wr := true; endif;
  if p.spill then mq_push(p.spill_op, p.spill_ln, pick); endif;

  switch p.outcome
    case O_GRANT, O_EVICT_HIT:
      hr_push(p.look);
      if p.kind = K_REPLAY then end_entry(p.entry); endif;
    case O_EVICT_MISS:
      mq_push(M_CLEAR, p.look.line, pick);
      hr_push(p.look);
      if p.kind = K_REPLAY then end_entry(p.entry); endif;
    case O_PLAIN_HIT:
      if p.kind = K_REPLAY then
        dr_push(p.look, SHARED, true, p.entry);
        pend[p.entry].st := P_DRSP_Q;
      else
        dr_push(p.look, SHARED, false, pick);
      endif;
    case O_DEV_BI, O_DEV_MISS:
      if p.kind = K_REPLAY then
        e := p.entry;
      else
        e := pick;
        dev_ift[p.look.line] := false;
      endif;
      pend[e].look := p.look;
      undefine pend[e].behind;
      undefine pend[e].meta;
      if p.outcome = O_DEV_BI then
        bi_push(p.look.line, e);
        pend[e].st := P_BI_Q;
      else
        mq_push(M_READ, p.look.line, e);
        pend[e].st := P_REFETCH_Q;
      endif;
  endswitch;
end;

-- START
startstate "reset"
begin
  for s: SetIdx do undefine way[s]; way[s].state := NONE; endfor;
  undefine wb;
  wb.tag_wr := false;
  wb.plru_wr := false;
  for i: 5..8 do undefine stage[i]; stage[i].valid := false; endfor;
  for e: Entry do undefine pend[e]; pend[e].st := P_FREE; endfor;
  undefine retry;
  retry_n := 0;
  undefine inq;
  inq_n := 0;
  undefine hr;
  hr_n := 0;
  undefine dr;
  dr_n := 0;
  undefine bi;
  bi_n := 0;
  undefine mq;
  mq_n := 0;
  for l: Line do
    host_cache[l] := NONE;
    host_out[l] := false;
    host_ift[l] := false;
    dev_ift[l] := false;
    meta_store[l] := NONE;
    arrive[l].n := 0;
    undefine arrive[l].host;
  endfor;
  dev_n := 0;
end;

-- TRAFFIC
-- Line 1 is the host's second line in set 0 and line 2 only shares the PLRU
-- word, so neither takes RdOwn.
function may_send(l: Line; k: 0..4): boolean;
begin
  if k >= 3 then return l <= DEV_LINE_MAX; endif;
  return l = 0 | k != 1;
end;

-- CLOCK
-- arrival: a lookup offered to the input queue at this edge (the top's
-- in-flight rules applied). event: an acknowledgement, refetch result or
-- transfer report for entry ev_entry at this edge. sched and pick: the
-- entry issued and the entry taken where the choice is free.
function arrival_ok(arrival: 0..LINE_COUNT*5): boolean;
var
  l: Line;
  k: 0..4;
begin
  if arrival = 0 then return true; endif;
  l := (arrival-1) % LINE_COUNT;
  k := (arrival-1) / LINE_COUNT;
  if inq_n = INQ_DEPTH | host_ift[l] | dev_ift[l] | !may_send(l, k) then return false; endif;
  if k >= 3 then return dev_n < DEV_MAX; endif;
  if host_out[l] | host_count() = HOST_MAX then return false; endif;
  switch k
    case 0: return host_cache[l] = NONE;
    case 1: return host_cache[l] != EXCL;
    else return host_cache[l] != NONE;
  endswitch;
end;

function s8_needs_entry(): boolean;
begin
  return stage[8].valid & stage[8].p.kind != K_REPLAY
         & (stage[8].p.outcome = O_PARK | stage[8].p.outcome = O_DEV_BI
            | stage[8].p.outcome = O_DEV_MISS);
end;

ruleset arrival: 0..LINE_COUNT*5; event: 0..3; ev_entry: Entry; sched: Entry; pick: Entry do
  rule "clock"
    arrival_ok(arrival)
    & (event = 0 | (event = 1 & pend[ev_entry].st = P_BIWAIT)
                 | (event = 2 & pend[ev_entry].st = P_REFETCH)
                 | (event = 3 & pend[ev_entry].st = P_DRSP))
    & (any_update() -> update_ready(sched))
    & ((!any_update() & any_replay()) -> replay_ready(sched))
    & ((s8_needs_entry() & has_free_entry()) -> pend[pick].st = P_FREE)
    -- a choice that does not matter in this state follows another one
    & (event = 0 -> ev_entry = sched)
    & (!(any_update() | any_replay()) -> sched = pick)
    & (!(s8_needs_entry() & has_free_entry()) -> pick = ev_entry)
  ==>
  var
    old      : array [5..8] of Stage;
    lk       : Lookup;
    p        : PipeOp;
    d7       : PipeOp;
    issued   : boolean;
    pick_free: boolean;
    decide_e : array [Entry] of boolean;
    do_upd   : boolean;
    do_rep   : boolean;
    go_retry : boolean;
    go_new   : boolean;
    cap      : WayRec;
    wb_tag   : boolean;
    wb_set   : SetIdx;
    wb_plru  : boolean;
  begin
    -- everything below is sampled before this edge changes anything
    for i: 5..8 do old[i] := stage[i]; endfor;
    wb_tag := wb.tag_wr;
    wb_plru := wb.plru_wr;
    if wb_tag then wb_set := wb.set; endif;
    for e: Entry do decide_e[e] := pend[e].st = P_DECIDE; endfor;
    pick_free := pend[pick].st = P_FREE;
    do_upd := any_update();
    do_rep := !do_upd & any_replay();
    go_retry := retry_ready();
    go_new := new_ready();
    if old[7].valid then d7 := decide(old[7].p); endif;
    undefine cap;
    if do_upd | do_rep then
      cap := way[set_of(pend[sched].look.line)];
    elsif go_retry then
      cap := way[set_of(retry[0].line)];
    elsif go_new then
      cap := way[set_of(inq[0].line)];
    endif;

    -- write-back lands in the macro
    if wb.tag_wr then
      way[wb.set] := wb.way;
    endif;
    wb.tag_wr := false;
    wb.plru_wr := false;
    undefine wb.set;
    undefine wb.way;

    -- acknowledgement, refetch result or transfer report
    if event = 1 then
      pend[ev_entry].st := P_UPDATE;
    elsif event = 2 then
      pend[ev_entry].st := P_DECIDE;
    elsif event = 3 then
      end_entry(ev_entry);
    endif;

    -- stage 8
    if old[8].valid then
      stage8(old[8].p, pick, pick_free);
    endif;

    -- a refetched state decides outside the pipeline
    for e: Entry do
      if decide_e[e] then
        if pend[e].meta = NONE then
          dr_push(pend[e].look, NONE, true, e);
          pend[e].st := P_DRSP_Q;
        elsif pend[e].meta = SHARED & pend[e].look.op = DEV_READ then
          dr_push(pend[e].look, SHARED, true, e);
          pend[e].st := P_DRSP_Q;
        else
          bi_push(pend[e].look.line, e);
          pend[e].st := P_BI_Q;
        endif;
        undefine pend[e].meta;
      endif;
    endfor;

    -- stages 7 to 5
    if old[7].valid then
      stage[8].valid := true;
      stage[8].p := d7;
    else
      undefine stage[8];
      stage[8].valid := false;
    endif;
    stage[7] := old[6];
    stage[6] := old[5];

    -- scheduler: update pass, replay, retry, new lookup
    issued := false;
    undefine p;
    if do_upd then
      p.kind := K_UPDATE;
      p.entry := sched;
      p.look := pend[sched].look;
      pend[sched].st := P_UPDATE_RUN;
      issued := true;
    elsif do_rep then
      p.kind := K_REPLAY;
      p.entry := sched;
      p.look := pend[sched].look;
      pend[sched].st := P_REPLAY_RUN;
      issued := true;
    elsif go_retry then
      p.kind := K_RETRY;
      p.look := retry[0];
      for j := 0 to RETRY_DEPTH-1 do
        if j + 1 < retry_n then retry[j] := retry[j+1]; endif;
      endfor;
      retry_n := retry_n - 1;
      undefine retry[retry_n];
      issued := true;
    elsif go_new then
      p.kind := K_NEW;
      p.look := inq[0];
      for j := 0 to INQ_DEPTH-1 do
        if j + 1 < inq_n then inq[j] := inq[j+1]; endif;
      endfor;
      inq_n := inq_n - 1;
      undefine inq[inq_n];
      issued := true;
    endif;
    if issued then
      p.cap := cap;
      -- the macro reads the old word at the edge where a write lands
      p.tag_late := (wb_tag & wb_set = set_of(p.look.line))
                    | (old[8].valid & old[8].p.tag_wr & set_of(old[8].p.look.line) = set_of(p.look.line));
      p.plru_late := p.kind != K_UPDATE & is_host(p.look.op)
                     & (wb_plru | (old[8].valid & old[8].p.plru_wr));
      stage[5].valid := true;
      stage[5].p := p;
    else
      undefine stage[5];
      stage[5].valid := false;
    endif;

    -- a new lookup reaches the input queue
    if arrival != 0 then
      lk.line := (arrival-1) % LINE_COUNT;
      switch (arrival-1) / LINE_COUNT
        case 0: lk.op := RD_SHARED;
        case 1: lk.op := RD_OWN;
        case 2: lk.op := EVICT;
        case 3: lk.op := DEV_READ;
        else lk.op := DEV_WRITE;
      endswitch;
      inq[inq_n] := lk;
      inq_n := inq_n + 1;
      assert arrive[lk.line].n < ARRIVE_MAX "arrival record overflow";
      arrive[lk.line].host[arrive[lk.line].n] := is_host(lk.op);
      arrive[lk.line].n := arrive[lk.line].n + 1;
      if is_host(lk.op) then
        host_out[lk.line] := true;
        host_ift[lk.line] := true;
        if lk.op = EVICT then host_cache[lk.line] := NONE; endif;
      else
        dev_n := dev_n + 1;
        dev_ift[lk.line] := true;
      endif;
    endif;
  end;
endruleset;

-- NEIGHBOURS
-- Each output transfers at an edge of the neighbour's choosing. The host and
-- the device take a result as it transfers; the top's own queues are folded
-- into that transfer.
rule "host takes a result"
  hr_n > 0
==>
var r: HrRec;
begin
  r := hr[0];
  for j := 0 to HR_DEPTH-1 do
    if j + 1 < hr_n then hr[j] := hr[j+1]; endif;
  endfor;
  hr_n := hr_n - 1;
  undefine hr[hr_n];
  if !host_out[r.line] then error "host result without a request"; endif;
  if r.op = RD_SHARED then host_cache[r.line] := SHARED; endif;
  if r.op = RD_OWN then host_cache[r.line] := EXCL; endif;
  host_out[r.line] := false;
  host_ift[r.line] := false;
end;

rule "device takes a result"
  dr_n > 0
==>
var r: DrRec;
begin
  r := dr[0];
  for j := 0 to DR_DEPTH-1 do
    if j + 1 < dr_n then dr[j] := dr[j+1]; endif;
  endfor;
  dr_n := dr_n - 1;
  undefine dr[dr_n];
  if r.done = SHARED then
    assert r.look.op = DEV_READ "DoneShared for a write";
    assert host_may_hold(r.look.line) != EXCL "device read completes while the host may hold the line exclusive";
  else
    assert host_may_hold(r.look.line) = NONE "device completes while the host may hold the line";
  endif;
  dev_n := dev_n - 1;
  if r.pend then
    if pend[r.entry].st != P_DRSP_Q then error "device result of an entry in another state"; endif;
    pend[r.entry].st := P_DRSP;
  else
    dev_ift[r.look.line] := false;
  endif;
end;

rule "host takes a back-invalidate"
  bi_n > 0
==>
var b: BiRec;
begin
  b := bi[0];
  for j := 0 to BI_DEPTH-1 do
    if j + 1 < bi_n then bi[j] := bi[j+1]; endif;
  endfor;
  bi_n := bi_n - 1;
  undefine bi[bi_n];
  if pend[b.entry].st != P_BI_Q then error "back-invalidate of an entry in another state"; endif;
  host_cache[b.line] := NONE;
  pend[b.entry].st := P_BIWAIT;
end;

rule "metadata request is sent"
  mq_n > 0
==>
var m: MqRec;
begin
  m := mq[0];
  for j := 0 to MQ_DEPTH-1 do
    if j + 1 < mq_n then mq[j] := mq[j+1]; endif;
  endfor;
  mq_n := mq_n - 1;
  undefine mq[mq_n];
  if m.op = M_READ then
    if pend[m.entry].st != P_REFETCH_Q then error "refetch of an entry in another state"; endif;
    pend[m.entry].meta := meta_store[m.line];
    pend[m.entry].st := P_REFETCH;
  else
    meta_store[m.line] := write_value(m.op);
  endif;
end;

-- PROPERTIES
invariant "a host-held line is tracked or spilled"
  forall l: Line do
    host_may_hold(l) != NONE
    -> (tracked(l) >= host_may_hold(l) | meta_effective(l) >= host_may_hold(l))
  endforall;

-- A parked lookup is replayed only when the entry ahead of it ends.
invariant "a parked lookup waits behind an open entry of its line"
  forall e: Entry do
    pend[e].st = P_PARKED
    -> (pend[e].behind != e & entry_open(pend[e].behind)
        & pend[pend[e].behind].look.line = pend[e].look.line)
  endforall;

-- A tag read never sees a word with an older write still to land: neither
-- one decided at stage 8 nor one still to be decided behind it.
invariant "no tag read of a word with a write in flight"
  (stage[8].valid & stage[8].p.tag_wr
   -> forall i: 5..7 do
        !(stage[i].valid & set_of(stage[i].p.look.line) = set_of(stage[8].p.look.line))
      endforall)
  & forall i: 5..8 do !(stage[i].valid & stage[i].p.tag_late) endforall;

invariant "no PLRU read of a word with a write in flight"
  (stage[8].valid & stage[8].p.plru_wr
   -> forall i: 5..7 do
        !(stage[i].valid & stage[i].p.kind != K_UPDATE & is_host(stage[i].p.look.op))
      endforall)
  & forall i: 5..8 do !(stage[i].valid & stage[i].p.plru_late) endforall;

-- The reservation keeps room for every lookup that may come back.
invariant "retry buffer holds every new lookup in flight"
  RETRY_RESERVE -> retry_n + in_flight_new() <= RETRY_DEPTH;

liveness "every request is answered"
  forall l: Line do !host_out[l] endforall & dev_n = 0;

-- SCENARIOS REACHED
cover "host lookup waits for a device lookup of its set"
  inq_n > 0 & is_host(inq[0].op)
  & exists i: 5..8 do
      stage[i].valid & !is_host(stage[i].p.look.op)
      & set_of(stage[i].p.look.line) = set_of(inq[0].line)
    endexists;

cover "device lookup waits for a host write-back to its set"
  inq_n > 0 & !is_host(inq[0].op)
  & stage[8].valid & stage[8].p.tag_wr & is_host(stage[8].p.look.op)
  & set_of(stage[8].p.look.line) = set_of(inq[0].line);

cover "host lookup waits for a PLRU write of the other set"
  inq_n > 0 & is_host(inq[0].op)
  & stage[8].valid & stage[8].p.plru_wr
  & set_of(stage[8].p.look.line) != set_of(inq[0].line);

cover "device write hit under back-invalidate, host re-request parked, same-set host miss retried"
  exists e: Entry do exists f: Entry do
    (pend[e].st = P_BI_Q | pend[e].st = P_BIWAIT) & pend[e].look.op = DEV_WRITE
    & pend[f].st = P_PARKED & pend[f].behind = e & is_host(pend[f].look.op)
  endexists endexists
  & retry_n > 0 & is_host(retry[0].op);

cover "host request parked behind a device result that waits for the device"
  exists e: Entry do exists f: Entry do
    pend[e].st = P_DRSP_Q & pend[f].st = P_PARKED & pend[f].behind = e
    & is_host(pend[f].look.op)
  endexists endexists;

cover "lookup reaches stage 8 to park behind an entry that has ended"
  stage[8].valid & stage[8].p.kind != K_REPLAY & stage[8].p.outcome = O_PARK
  & pend[stage[8].p.behind].st = P_FREE;

cover "retry issued"
  stage[5].valid & stage[5].p.kind = K_RETRY;

cover "update pass issued"
  stage[5].valid & stage[5].p.kind = K_UPDATE;
