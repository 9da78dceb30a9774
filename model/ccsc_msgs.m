-- ============================================================================
-- ccsc_msgs.m
-- Bank miss, victim and write-back message protocol
-- ============================================================================

-- One set of two ways, three flows of that set, two miss slots and two
-- victim entries: the smallest bank in which a miss must evict, a second miss
-- can find every way taken, and two copies of one flow can be written back.
-- Record data is reduced to one bit per copy that tells whether the copy holds
-- the newest value of its flow. An engine return makes every other copy old.

const
  FLOW_COUNT   : 3;
  WAY_COUNT    : 2;
  MISS_SLOTS   : 2;
  VICTIM_SLOTS : 2;
  QUEUE_DEPTH  : 4;

type
  flow_t   : scalarset(FLOW_COUNT);
  way_t    : scalarset(WAY_COUNT);
  slot_t   : scalarset(MISS_SLOTS);
  victim_t : 0..VICTIM_SLOTS-1;
  qidx_t   : 0..QUEUE_DEPTH-1;
  qcount_t : 0..QUEUE_DEPTH;
  write_id_t : 0..VICTIM_SLOTS-1;
  bcount_t : 0..VICTIM_SLOTS;

  flow_state_t   : enum { FLOW_IDLE, FLOW_ISSUED, FLOW_RUNNING };
  op_kind_t      : enum { OP_ISSUE, OP_UPDATE };
  miss_state_t   : enum { MISS_FREE, MISS_WAIT, MISS_READ, MISS_BUFFER, MISS_REPLAY };
  read_state_t   : enum { READ_IDLE, READ_ADDR, READ_DATA };
  victim_state_t : enum { VICTIM_FREE, VICTIM_WRITE, VICTIM_DONE, VICTIM_ACKED };

  op_t : record
    kind : op_kind_t;
    flow : flow_t;
  end;

  line_t : record
    valid   : boolean;
    filling : boolean;
    pinned  : boolean;
    dirty   : boolean;
    flow    : flow_t;
    fresh   : boolean;
  end;

  miss_t : record
    state  : miss_state_t;
    flow   : flow_t;
    way    : way_t;
    victim : victim_t;
  end;

  read_t : record
    state : read_state_t;
    flow  : flow_t;
    fresh : boolean;
  end;

  entry_t : record
    state : victim_state_t;
    flow  : flow_t;
    fresh : boolean;
    stale : boolean;
    age   : victim_t;
  end;

var
  flow_state   : array [flow_t] of flow_state_t;
  queue        : array [qidx_t] of op_t;
  queue_count  : qcount_t;
  miss_credits : 0..MISS_SLOTS;
  lines        : array [way_t] of line_t;
  misses       : array [slot_t] of miss_t;
  axi_read     : array [slot_t] of read_t;
  victims      : array [victim_t] of entry_t;
  b_pending    : array [write_id_t] of bcount_t;
  memory       : array [flow_t] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

-- AWID low bits of a write-back: one ID for every write of the bank
function write_id(v : victim_t) : write_id_t;
begin
  return 0;
end;

function entry_busy(v : victim_t) : boolean;
begin
  return victims[v].state = VICTIM_WRITE | victims[v].state = VICTIM_DONE;
end;

function entry_live(v : victim_t) : boolean;
begin
  return victims[v].state != VICTIM_FREE;
end;

function victim_count() : bcount_t;
var n : bcount_t;
begin
  n := 0;
  for v : victim_t do
    if entry_live(v) then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_held(v : victim_t) : boolean;
begin
  return exists s : slot_t do
    misses[s].state = MISS_BUFFER & misses[s].victim = v
  end;
end;

function update_queued(f : flow_t) : boolean;
begin
  return exists i : qidx_t do
    i < queue_count & queue[i].kind = OP_UPDATE & queue[i].flow = f
  end;
end;

function line_holds(w : way_t; f : flow_t) : boolean;
begin
  return lines[w].valid & lines[w].flow = f;
end;

function miss_holds(s : slot_t; f : flow_t) : boolean;
begin
  return misses[s].state != MISS_FREE & misses[s].flow = f;
end;

function issues_queued() : qcount_t;
var n : qcount_t;
begin
  n := 0;
  for i : qidx_t do
    if i < queue_count & queue[i].kind = OP_ISSUE then
      n := n + 1;
    end;
  end;
  return n;
end;

function misses_live() : 0..MISS_SLOTS;
var n : 0..MISS_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if misses[s].state != MISS_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_line(w : way_t);
begin
  lines[w].valid := false;
  lines[w].filling := false;
  lines[w].pinned := false;
  lines[w].dirty := false;
  undefine lines[w].flow;
  undefine lines[w].fresh;
end;

procedure free_miss(s : slot_t);
begin
  misses[s].state := MISS_FREE;
  undefine misses[s].flow;
  undefine misses[s].way;
  undefine misses[s].victim;
end;

procedure free_entry(v : victim_t);
begin
  for u : victim_t do
    if entry_live(u) & victims[u].age > victims[v].age then
      victims[u].age := victims[u].age - 1;
    end;
  end;
  victims[v].state := VICTIM_FREE;
  undefine victims[v].flow;
  undefine victims[v].fresh;
  undefine victims[v].stale;
  undefine victims[v].age;
end;

procedure push_op(k : op_kind_t; f : flow_t);
begin
  queue[queue_count].kind := k;
  queue[queue_count].flow := f;
  queue_count := queue_count + 1;
end;

procedure pop_op();
begin
  for i : qidx_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure dispatch(w : way_t);
begin
  assert lines[w].fresh "dispatch of a record that is not the newest";
  flow_state[lines[w].flow] := FLOW_RUNNING;
  miss_credits := miss_credits + 1;
end;

-- Fill of a way that a miss took as its victim; the fill pins the line so that
-- no other miss can take it before the replay dispatches it.
procedure fill_line(w : way_t; f : flow_t; fresh : boolean);
begin
  assert lines[w].filling "fill of a way that is not filling";
  assert !lines[w].pinned "fill writes a pinned way";
  lines[w].valid := true;
  lines[w].filling := false;
  lines[w].pinned := true;
  lines[w].dirty := false;
  lines[w].flow := f;
  lines[w].fresh := fresh;
end;

-- ============================================================================
-- Scheduler and engines
-- ============================================================================

ruleset f : flow_t do

  rule "issue"
    flow_state[f] = FLOW_IDLE & miss_credits > 0 & queue_count < QUEUE_DEPTH
  ==>
  begin
    miss_credits := miss_credits - 1;
    flow_state[f] := FLOW_ISSUED;
    push_op(OP_ISSUE, f);
  end;

  -- The returned record is the newest value of the flow from here on, and the
  -- lock is released once the update is in the bank's input queue.
  rule "engine return"
    flow_state[f] = FLOW_RUNNING & queue_count < QUEUE_DEPTH
  ==>
  begin
    for w : way_t do
      if lines[w].valid & lines[w].flow = f then
        lines[w].fresh := false;
      end;
    end;
    for v : victim_t do
      if entry_live(v) & victims[v].flow = f then
        victims[v].fresh := false;
      end;
    end;
    for s : slot_t do
      if axi_read[s].state = READ_DATA & axi_read[s].flow = f then
        axi_read[s].fresh := false;
      end;
    end;
    memory[f] := false;
    push_op(OP_UPDATE, f);
    flow_state[f] := FLOW_IDLE;
  end;

end;

-- ============================================================================
-- Bank look-up of the input queue head
-- ============================================================================

rule "look-up hits"
  queue_count > 0 & queue[0].kind = OP_ISSUE &
  exists w : way_t do line_holds(w, queue[0].flow) & !lines[w].filling end
==>
begin
  for w : way_t do
    if line_holds(w, queue[0].flow) then
      if lines[w].pinned then
        error "issue hits a pinned line";
      end;
      lines[w].pinned := true;
      dispatch(w);
    end;
  end;
  pop_op();
end;

ruleset s : slot_t do
  rule "look-up misses"
    queue_count > 0 & queue[0].kind = OP_ISSUE &
    !exists w : way_t do line_holds(w, queue[0].flow) end &
    misses[s].state = MISS_FREE
  ==>
  begin
    for t : slot_t do
      if miss_holds(t, queue[0].flow) then
        error "second miss for one flow";
      end;
    end;
    misses[s].state := MISS_WAIT;
    misses[s].flow := queue[0].flow;
    pop_op();
  end;
end;

rule "look-up misses with no free slot"
  queue_count > 0 & queue[0].kind = OP_ISSUE &
  !exists w : way_t do line_holds(w, queue[0].flow) end &
  forall s : slot_t do misses[s].state != MISS_FREE end
==>
begin
  error "miss with no free miss slot";
end;

rule "update"
  queue_count > 0 & queue[0].kind = OP_UPDATE
==>
var found : boolean;
begin
  found := false;
  for w : way_t do
    if line_holds(w, queue[0].flow) then
      if !lines[w].pinned then
        error "update for a line that is not pinned";
      end;
      lines[w].fresh := true;
      lines[w].dirty := true;
      lines[w].pinned := false;
      found := true;
    end;
  end;
  if !found then
    error "update misses";
  end;
  pop_op();
end;

-- ============================================================================
-- Victim choice and source of the fill
-- ============================================================================

-- A waiting miss takes any way that is neither pinned nor filling; the choice
-- is free, so every replacement order is covered. A dirty victim needs a free
-- victim entry, else the miss keeps waiting.
ruleset s : slot_t; w : way_t do
  rule "miss takes victim"
    misses[s].state = MISS_WAIT & !lines[w].pinned & !lines[w].filling &
    (!(lines[w].valid & lines[w].dirty) | victim_count() < VICTIM_SLOTS)
  ==>
  var f : flow_t;
  var v : victim_t;
  var placed : boolean;
  var source : boolean;
  begin
    f := misses[s].flow;

    -- dirty victim into the victim buffer
    if lines[w].valid & lines[w].dirty then
      placed := false;
      for u : victim_t do
        if !placed & !entry_live(u) then
          for o : victim_t do
            if entry_live(o) & victims[o].flow = lines[w].flow then
              victims[o].stale := true;
            end;
          end;
          victims[u].age := victim_count();
          victims[u].state := VICTIM_WRITE;
          victims[u].flow := lines[w].flow;
          victims[u].fresh := lines[w].fresh;
          victims[u].stale := false;
          placed := true;
        end;
      end;
      assert placed "no victim entry for a dirty victim";
    end;

    clear_line(w);
    lines[w].filling := true;
    misses[s].way := w;

    -- newest copy in the victim buffer, else context memory
    assert !exists a : victim_t do
      exists b : victim_t do
        a != b & entry_busy(a) & entry_busy(b) & victims[a].flow = f & victims[b].flow = f
      end
    end "a miss finds two copies of its flow in the victim buffer";
    source := false;
    for u : victim_t do
      if !source & entry_busy(u) & victims[u].flow = f & !victims[u].stale then
        v := u;
        source := true;
      end;
    end;
    if source then
      misses[s].state := MISS_BUFFER;
      misses[s].victim := v;
    else
      misses[s].state := MISS_READ;
      axi_read[s].state := READ_ADDR;
      axi_read[s].flow := f;
    end;
  end;
end;

-- ============================================================================
-- AXI read channel and fills
-- ============================================================================

ruleset s : slot_t do

  rule "memory returns read data"
    axi_read[s].state = READ_ADDR
  ==>
  begin
    axi_read[s].state := READ_DATA;
    axi_read[s].fresh := memory[axi_read[s].flow];
  end;

  rule "read data arrives"
    axi_read[s].state = READ_DATA
  ==>
  begin
    if misses[s].state != MISS_READ then
      error "read data for a slot that expects none";
    end;
    if misses[s].flow != axi_read[s].flow then
      error "read data for another flow";
    end;
    fill_line(misses[s].way, misses[s].flow, axi_read[s].fresh);
    misses[s].state := MISS_REPLAY;
    axi_read[s].state := READ_IDLE;
    undefine axi_read[s].flow;
    undefine axi_read[s].fresh;
  end;

  rule "fill from victim buffer"
    misses[s].state = MISS_BUFFER
  ==>
  var v : victim_t;
  begin
    v := misses[s].victim;
    if !entry_live(v) then
      error "victim entry freed before its fill";
    end;
    if victims[v].flow != misses[s].flow then
      error "victim entry reused before its fill";
    end;
    fill_line(misses[s].way, misses[s].flow, victims[v].fresh);
    misses[s].state := MISS_REPLAY;
    undefine misses[s].victim;
    if victims[v].state = VICTIM_ACKED then
      free_entry(v);
    end;
  end;

  rule "replay"
    misses[s].state = MISS_REPLAY
  ==>
  var w : way_t;
  begin
    w := misses[s].way;
    if !(line_holds(w, misses[s].flow) & lines[w].pinned) then
      error "replay misses";
    end;
    dispatch(w);
    free_miss(s);
  end;

end;

-- ============================================================================
-- AXI write channel and write responses
-- ============================================================================

-- Writes of one ID complete in issue order, writes of different IDs in any
-- order. The bank issues write-backs in victim buffer order.
ruleset v : victim_t do
  rule "memory performs write"
    victims[v].state = VICTIM_WRITE &
    !exists u : victim_t do
      victims[u].state = VICTIM_WRITE & victims[u].age < victims[v].age &
      write_id(u) = write_id(v)
    end
  ==>
  begin
    memory[victims[v].flow] := victims[v].fresh;
    victims[v].state := VICTIM_DONE;
    b_pending[write_id(v)] := b_pending[write_id(v)] + 1;
  end;
end;

-- The bank counts write responses in order and frees its oldest entry with a
-- write outstanding. An entry that a fill still reads is freed by that fill.
ruleset i : write_id_t do
  rule "write response arrives"
    b_pending[i] > 0
  ==>
  var found : boolean;
  begin
    b_pending[i] := b_pending[i] - 1;
    found := false;
    for v : victim_t do
      if !found & entry_busy(v) &
         !exists u : victim_t do entry_busy(u) & victims[u].age < victims[v].age end then
        found := true;
        if entry_held(v) then
          victims[v].state := VICTIM_ACKED;
        else
          free_entry(v);
        end;
      end;
    end;
    if !found then
      error "write response with no write outstanding";
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for f : flow_t do
    flow_state[f] := FLOW_IDLE;
    memory[f] := true;
  end;
  for i : qidx_t do
    undefine queue[i];
  end;
  queue_count := 0;
  miss_credits := MISS_SLOTS;
  for w : way_t do
    clear_line(w);
  end;
  for s : slot_t do
    free_miss(s);
    axi_read[s].state := READ_IDLE;
    undefine axi_read[s].flow;
    undefine axi_read[s].fresh;
  end;
  for v : victim_t do
    victims[v].state := VICTIM_FREE;
    undefine victims[v].flow;
    undefine victims[v].fresh;
    undefine victims[v].stale;
    undefine victims[v].age;
  end;
  for i : write_id_t do
    b_pending[i] := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line per flow"
  forall f : flow_t do
    forall a : way_t do
      forall b : way_t do
        (a != b & line_holds(a, f)) -> !line_holds(b, f)
      end
    end
  end;

invariant "one miss per flow, and none while the flow is cached"
  forall f : flow_t do
    forall s : slot_t do
      miss_holds(s, f) ->
        ((misses[s].state = MISS_REPLAY) |
         !exists w : way_t do line_holds(w, f) end) &
        !exists t : slot_t do t != s & miss_holds(t, f) end
    end
  end;

invariant "a running flow holds a pinned line"
  forall f : flow_t do
    (flow_state[f] = FLOW_RUNNING | update_queued(f)) ->
      exists w : way_t do line_holds(w, f) & lines[w].pinned end
  end;

invariant "a pinned line has an owner"
  forall w : way_t do
    lines[w].pinned ->
      (lines[w].valid &
       (flow_state[lines[w].flow] = FLOW_RUNNING | update_queued(lines[w].flow) |
        exists s : slot_t do misses[s].state = MISS_REPLAY & misses[s].way = w end))
  end;

-- Every dispatch ends in a return that writes the record, so a line that is
-- not pinned is always dirty and every valid victim is written back.
invariant "an unpinned line is dirty"
  forall w : way_t do
    (lines[w].valid & !lines[w].pinned) -> lines[w].dirty
  end;

invariant "an unpinned line holds the newest value"
  forall w : way_t do
    (lines[w].valid & !lines[w].pinned) -> lines[w].fresh
  end;

-- A flow that is neither cached, missing nor running is found where the next
-- miss will look: the newest victim entry of the flow, else context memory.
invariant "the copy a miss would read is the newest"
  forall f : flow_t do
    (flow_state[f] = FLOW_IDLE & !update_queued(f) &
     !exists w : way_t do line_holds(w, f) end &
     !exists s : slot_t do miss_holds(s, f) end) ->
      (exists v : victim_t do
         entry_busy(v) & victims[v].flow = f & !victims[v].stale
       end
       ->
       exists v : victim_t do
         entry_busy(v) & victims[v].flow = f & !victims[v].stale & victims[v].fresh
       end) &
      ((!exists v : victim_t do
          entry_busy(v) & victims[v].flow = f & !victims[v].stale
        end) -> memory[f])
  end;

invariant "credits match the misses in flight"
  miss_credits + issues_queued() + misses_live() = MISS_SLOTS;

liveness "bank can drain"
  queue_count = 0 &
  (forall s : slot_t do misses[s].state = MISS_FREE end) &
  (forall v : victim_t do victims[v].state = VICTIM_FREE end) &
  (forall f : flow_t do flow_state[f] = FLOW_IDLE end);

ruleset f : flow_t do
  liveness "every flow can be dispatched again"
    flow_state[f] = FLOW_RUNNING;
end;
