-- ============================================================================
-- ccsc_pipe.m
-- Bank look-up pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one clock edge of the bank. Stage 1 is the input register
-- (tag macro address), stage 2 the compare cycle (tag macro output, state
-- flops, data macro address), stage 3 the data macro cycle; an op leaves
-- stage 3 into the output register. Engines, AXI reads and write-back
-- completion act between edges. One set of two ways, three flows, two miss
-- slots, two victim entries. Record data is one bit per copy that tells
-- whether the copy holds the newest value of its flow.

const
  FLOW_COUNT   : 3;
  WAY_COUNT    : 2;
  MISS_SLOTS   : 2;
  VICTIM_SLOTS : 2;

type
  flow_t   : scalarset(FLOW_COUNT);
  way_t    : scalarset(WAY_COUNT);
  slot_t   : scalarset(MISS_SLOTS);
  victim_t : 0..VICTIM_SLOTS-1;
  vcount_t : 0..VICTIM_SLOTS;

  flow_state_t   : enum { FLOW_IDLE, FLOW_ISSUED, FLOW_RUNNING, FLOW_RETURNED };
  op_kind_t      : enum { OP_NONE, OP_ISSUE, OP_UPDATE, OP_RETRY, OP_FILL, OP_REPLAY };
  miss_state_t   : enum { MISS_FREE, MISS_WAIT, MISS_RETRY, MISS_READ, MISS_READY,
                          MISS_BUFFER, MISS_FILL, MISS_REPLAY, MISS_REPLAY_SENT };
  victim_state_t : enum { VICTIM_FREE, VICTIM_RESERVED, VICTIM_WRITE, VICTIM_ACKED };

  stage_t : record
    kind  : op_kind_t;
    flow  : flow_t;
    slot  : slot_t;
    way   : way_t;
    hit   : boolean;
    evict : boolean;
    entry : victim_t;
    fresh : boolean;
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
    armed  : boolean;
    flow   : flow_t;
    way    : way_t;
    victim : victim_t;
    fresh  : boolean;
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
  miss_credits : 0..MISS_SLOTS;
  stage1       : stage_t;
  stage2       : stage_t;
  stage3       : stage_t;
  lines        : array [way_t] of line_t;
  misses       : array [slot_t] of miss_t;
  victims      : array [victim_t] of entry_t;
  memory       : array [flow_t] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_stage(var st : stage_t);
begin
  st.kind := OP_NONE;
  undefine st.flow;
  undefine st.slot;
  undefine st.way;
  undefine st.hit;
  undefine st.evict;
  undefine st.entry;
  undefine st.fresh;
end;

procedure free_miss(s : slot_t);
begin
  misses[s].state := MISS_FREE;
  undefine misses[s].armed;
  undefine misses[s].flow;
  undefine misses[s].way;
  undefine misses[s].victim;
  undefine misses[s].fresh;
end;

function entry_live(v : victim_t) : boolean;
begin
  return victims[v].state != VICTIM_FREE;
end;

function entry_busy(v : victim_t) : boolean;
begin
  return victims[v].state = VICTIM_RESERVED | victims[v].state = VICTIM_WRITE;
end;

function victim_count() : vcount_t;
var n : vcount_t;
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
    (misses[s].state = MISS_BUFFER | misses[s].state = MISS_FILL) &
    !isundefined(misses[s].victim) & misses[s].victim = v
  end;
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

function in_stage(st : stage_t; k : op_kind_t; f : flow_t) : boolean;
begin
  return st.kind = k & st.flow = f;
end;

function update_in_flight(f : flow_t) : boolean;
begin
  return in_stage(stage1, OP_UPDATE, f) | in_stage(stage2, OP_UPDATE, f) |
         in_stage(stage3, OP_UPDATE, f);
end;

function line_holds(w : way_t; f : flow_t) : boolean;
begin
  return lines[w].valid & lines[w].flow = f;
end;

-- A line owned by an engine or reserved for a replay, whatever its pin flop
-- says. An update in stage 3 releases its line at this edge.
function line_owned(w : way_t) : boolean;
begin
  return lines[w].valid &
         (flow_state[lines[w].flow] = FLOW_RUNNING |
          flow_state[lines[w].flow] = FLOW_RETURNED |
          in_stage(stage1, OP_UPDATE, lines[w].flow) |
          in_stage(stage2, OP_UPDATE, lines[w].flow) |
          (stage3.kind != OP_NONE & stage3.hit & stage3.way = w) |
          exists s : slot_t do
            (misses[s].state = MISS_REPLAY | misses[s].state = MISS_REPLAY_SENT) &
            misses[s].flow = lines[w].flow
          end);
end;

-- Miss credits held by the scheduler, by issues in the pipeline and by misses
function credits_accounted() : 0..MISS_SLOTS+3;
var n : 0..MISS_SLOTS+3;
begin
  n := miss_credits;
  if stage1.kind = OP_ISSUE then
    n := n + 1;
  end;
  if stage2.kind = OP_ISSUE then
    n := n + 1;
  end;
  if stage3.kind != OP_NONE & stage3.hit then
    n := n + 1;
  end;
  for s : slot_t do
    if misses[s].state != MISS_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure arm_waiting_misses();
begin
  for s : slot_t do
    if misses[s].state = MISS_WAIT | misses[s].state = MISS_RETRY then
      misses[s].armed := true;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Stage 1 takes a fill first, then a replay, then an armed retry, and the
-- input queue only when none of these is waiting.
procedure select_stage1(var next : stage_t; in_kind : op_kind_t; in_flow : flow_t);
var chosen : boolean;
begin
  clear_stage(next);
  chosen := false;
  for s : slot_t do
    if !chosen & (misses[s].state = MISS_READY | misses[s].state = MISS_BUFFER) then
      next.kind := OP_FILL;
      next.flow := misses[s].flow;
      next.slot := s;
      chosen := true;
    end;
  end;
  for s : slot_t do
    if !chosen & misses[s].state = MISS_REPLAY then
      next.kind := OP_REPLAY;
      next.flow := misses[s].flow;
      next.slot := s;
      chosen := true;
    end;
  end;
  for s : slot_t do
    if !chosen & misses[s].state = MISS_WAIT & misses[s].armed then
      next.kind := OP_RETRY;
      next.flow := misses[s].flow;
      next.slot := s;
      chosen := true;
    end;
  end;
  if !chosen & in_kind != OP_NONE then
    next.kind := in_kind;
    next.flow := in_flow;
    chosen := true;
  end;

  -- bookkeeping of the op that enters
  if next.kind = OP_FILL then
    misses[next.slot].state := MISS_FILL;
  elsif next.kind = OP_REPLAY then
    misses[next.slot].state := MISS_REPLAY_SENT;
  elsif next.kind = OP_RETRY then
    misses[next.slot].state := MISS_RETRY;
    misses[next.slot].armed := false;
  elsif next.kind = OP_ISSUE then
    assert flow_state[next.flow] = FLOW_IDLE "issue of a flow that is not idle";
    flow_state[next.flow] := FLOW_ISSUED;
    miss_credits := miss_credits - 1;
  elsif next.kind = OP_UPDATE then
    -- the lock is released once the update is queued, so a re-issue of the
    -- flow can follow it in the next cycle
    flow_state[next.flow] := FLOW_IDLE;
  end;
end;

-- Victim choice and fill source of a missing look-up in stage 2. The state
-- flops are read with the held update of stage 3 already applied (bypass).
procedure take_victim(var st : stage_t; s : slot_t; pick : way_t;
                      held : boolean; held_way : way_t);
var w : way_t;
var found : boolean;
var pinned_now : boolean;
var dirty_now : boolean;
var dirty_victim : boolean;
var v : victim_t;
var source : boolean;
begin
  found := false;
  for c : way_t do
    pinned_now := lines[c].pinned & !(held & held_way = c);
    dirty_now := lines[c].dirty | (held & held_way = c);
    if !pinned_now & !lines[c].filling &
       (!(lines[c].valid & dirty_now) | victim_count() < VICTIM_SLOTS) then
      if !found | c = pick then
        w := c;
        dirty_victim := lines[c].valid & dirty_now;
        found := true;
      end;
    end;
  end;

  if !found then
    misses[s].state := MISS_WAIT;
    st.hit := false;
    st.evict := false;
    return;
  end;

  assert !line_owned(w) "a pinned line is taken as victim";

  -- victim record read in this data macro cycle
  st.evict := dirty_victim;
  st.hit := false;
  st.way := w;
  if dirty_victim then
    st.fresh := lines[w].fresh;
    for o : victim_t do
      if entry_live(o) & victims[o].flow = lines[w].flow then
        victims[o].stale := true;
      end;
    end;
    found := false;
    for u : victim_t do
      if !found & !entry_live(u) then
        victims[u].age := victim_count();
        victims[u].state := VICTIM_RESERVED;
        victims[u].flow := lines[w].flow;
        victims[u].stale := false;
        st.entry := u;
        found := true;
      end;
    end;
  end;

  lines[w].valid := false;
  lines[w].filling := true;
  lines[w].pinned := false;
  lines[w].dirty := false;
  undefine lines[w].flow;
  undefine lines[w].fresh;
  misses[s].way := w;

  -- newest copy in the victim buffer, else context memory
  source := false;
  for u : victim_t do
    if !source & entry_busy(u) & victims[u].flow = misses[s].flow & !victims[u].stale then
      v := u;
      source := true;
    end;
  end;
  if source then
    misses[s].state := MISS_BUFFER;
    misses[s].victim := v;
  else
    misses[s].state := MISS_READ;
  end;
end;

procedure clock(in_kind : op_kind_t; in_flow : flow_t; pick : way_t);
var next1 : stage_t;
var held : boolean;
var held_way : way_t;
var hit : boolean;
var w : way_t;
var s : slot_t;
var found : boolean;
begin
  -- stage 1 choice from the state before the edge
  select_stage1(next1, in_kind, in_flow);

  -- held index of an update in stage 3
  held := stage3.kind = OP_UPDATE;
  held_way := pick;
  if held then
    held_way := stage3.way;
  end;

  -- stage 2 compare and its data macro access
  if stage2.kind = OP_ISSUE | stage2.kind = OP_REPLAY then
    hit := false;
    for c : way_t do
      if line_holds(c, stage2.flow) & !lines[c].filling then
        hit := true;
        w := c;
      end;
    end;
    if stage2.kind = OP_REPLAY then
      if !hit then
        error "replay misses";
      end;
      if !lines[w].pinned then
        error "replay finds its line not pinned";
      end;
      free_miss(stage2.slot);
    elsif hit then
      if lines[w].pinned & !(held & held_way = w) then
        error "issue hits a pinned line";
      end;
    end;
    if hit then
      lines[w].pinned := true;
      stage2.hit := true;
      stage2.evict := false;
      stage2.way := w;
      stage2.fresh := lines[w].fresh;
    else
      found := false;
      for c : slot_t do
        if !found & misses[c].state = MISS_FREE then
          s := c;
          found := true;
        end;
      end;
      if !found then
        error "miss with no free miss slot";
      end;
      misses[s].state := MISS_RETRY;
      misses[s].armed := false;
      misses[s].flow := stage2.flow;
      stage2.slot := s;
      take_victim(stage2, s, pick, held, held_way);
    end;
  elsif stage2.kind = OP_RETRY then
    take_victim(stage2, stage2.slot, pick, held, held_way);
  elsif stage2.kind = OP_UPDATE then
    found := false;
    for c : way_t do
      if line_holds(c, stage2.flow) then
        if !lines[c].pinned then
          error "update for a line that is not pinned";
        end;
        w := c;
        found := true;
      end;
    end;
    if !found then
      error "update misses";
    end;
    -- record written in this data macro cycle
    lines[w].fresh := true;
    stage2.way := w;
    stage2.hit := false;
    stage2.evict := false;
  elsif stage2.kind = OP_FILL then
    s := stage2.slot;
    w := misses[s].way;
    assert !lines[w].pinned "fill writes a pinned way";
    assert !line_owned(w) "fill writes a way that an engine owns";
    assert lines[w].filling "fill of a way that is not filling";
    for t : slot_t do
      if t != s & misses[t].state != MISS_FREE & !isundefined(misses[t].way) &
         misses[t].way = w &
         (misses[t].state = MISS_READ | misses[t].state = MISS_READY |
          misses[t].state = MISS_BUFFER | misses[t].state = MISS_FILL) then
        error "two misses fill one way";
      end;
    end;
    if isundefined(misses[s].victim) then
      lines[w].fresh := misses[s].fresh;
    else
      if !(entry_live(misses[s].victim) & victims[misses[s].victim].flow = misses[s].flow) then
        error "victim entry reused before its fill";
      end;
      if victims[misses[s].victim].state = VICTIM_RESERVED then
        error "fill from a victim entry not yet written";
      end;
      lines[w].fresh := victims[misses[s].victim].fresh;
      if victims[misses[s].victim].state = VICTIM_ACKED then
        free_entry(misses[s].victim);
        arm_waiting_misses();
      end;
      undefine misses[s].victim;
    end;
    -- the fill pins the line for its replay
    lines[w].valid := true;
    lines[w].filling := false;
    lines[w].pinned := true;
    lines[w].dirty := false;
    lines[w].flow := misses[s].flow;
    undefine misses[s].fresh;
    misses[s].state := MISS_REPLAY;
    stage2.hit := false;
    stage2.evict := false;
  end;

  -- stage 3 leaves: dispatch and victim capture, after the compare of stage 2
  -- has seen the state before this edge
  if stage3.kind != OP_NONE then
    if stage3.hit then
      assert stage3.fresh "dispatch of a record that is not the newest";
      flow_state[stage3.flow] := FLOW_RUNNING;
      miss_credits := miss_credits + 1;
    end;
    if stage3.evict then
      victims[stage3.entry].fresh := stage3.fresh;
      victims[stage3.entry].state := VICTIM_WRITE;
    end;
  end;

  -- held write one cycle after the update's data write; a pin set by the
  -- look-up in stage 2 at this edge wins over the clear
  if held then
    lines[held_way].dirty := lines[held_way].dirty | lines[held_way].valid;
    if !(stage2.kind = OP_ISSUE & stage2.hit & stage2.way = held_way) then
      lines[held_way].pinned := false;
    end;
    arm_waiting_misses();
  end;

  -- shift; an op with nothing left to do leaves the model at stage 3
  stage3 := stage2;
  if stage3.kind != OP_NONE & stage3.kind != OP_UPDATE & !stage3.hit & !stage3.evict then
    clear_stage(stage3);
  end;
  stage2 := stage1;
  stage1 := next1;
end;

-- ============================================================================
-- Clock rules
-- ============================================================================

ruleset pick : way_t do

  rule "cycle"
    true
  ==>
  var none : flow_t;
  begin
    undefine none;
    clock(OP_NONE, none, pick);
  end;

  ruleset f : flow_t do
    rule "cycle with issue"
      flow_state[f] = FLOW_IDLE & miss_credits > 0
    ==>
    begin
      clock(OP_ISSUE, f, pick);
    end;

    rule "cycle with update"
      flow_state[f] = FLOW_RETURNED
    ==>
    begin
      clock(OP_UPDATE, f, pick);
    end;
  end;

end;

-- ============================================================================
-- Engines, AXI reads and write-back completion
-- ============================================================================

ruleset f : flow_t do
  rule "engine return"
    flow_state[f] = FLOW_RUNNING
  ==>
  begin
    for w : way_t do
      if line_holds(w, f) then
        lines[w].fresh := false;
      end;
    end;
    for v : victim_t do
      if victims[v].state = VICTIM_WRITE & victims[v].flow = f then
        victims[v].fresh := false;
      end;
    end;
    for s : slot_t do
      if misses[s].state = MISS_READY & misses[s].flow = f then
        misses[s].fresh := false;
      end;
    end;
    if stage3.kind != OP_NONE & stage3.evict & victims[stage3.entry].flow = f then
      stage3.fresh := false;
    end;
    memory[f] := false;
    flow_state[f] := FLOW_RETURNED;
  end;
end;

ruleset s : slot_t do
  rule "read data arrives"
    misses[s].state = MISS_READ
  ==>
  begin
    misses[s].fresh := memory[misses[s].flow];
    misses[s].state := MISS_READY;
  end;
end;

-- Write-backs complete in victim buffer order
rule "write-back acknowledged"
  exists v : victim_t do victims[v].state = VICTIM_WRITE & victims[v].age = 0 end
==>
begin
  for v : victim_t do
    if victims[v].state = VICTIM_WRITE & victims[v].age = 0 then
      memory[victims[v].flow] := victims[v].fresh;
      if entry_held(v) then
        victims[v].state := VICTIM_ACKED;
      else
        free_entry(v);
        arm_waiting_misses();
      end;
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
  miss_credits := MISS_SLOTS;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  for w : way_t do
    lines[w].valid := false;
    lines[w].filling := false;
    lines[w].pinned := false;
    lines[w].dirty := false;
    undefine lines[w].flow;
    undefine lines[w].fresh;
  end;
  for s : slot_t do
    free_miss(s);
  end;
  for v : victim_t do
    victims[v].state := VICTIM_FREE;
    undefine victims[v].flow;
    undefine victims[v].fresh;
    undefine victims[v].stale;
    undefine victims[v].age;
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

invariant "a running flow holds a pinned line"
  forall f : flow_t do
    (flow_state[f] = FLOW_RUNNING | flow_state[f] = FLOW_RETURNED) ->
      exists w : way_t do line_holds(w, f) & lines[w].pinned end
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

-- A flow that is neither cached, missing, in the pipeline nor running is
-- found where the next miss will look: its newest victim entry, else memory.
invariant "an updated record is never lost"
  forall f : flow_t do
    (flow_state[f] = FLOW_IDLE & !update_in_flight(f) &
     !exists w : way_t do line_holds(w, f) end &
     !exists s : slot_t do misses[s].state != MISS_FREE & misses[s].flow = f end &
     !(stage3.kind != OP_NONE & stage3.evict & victims[stage3.entry].flow = f)) ->
      ((exists v : victim_t do
          victims[v].state = VICTIM_WRITE & victims[v].flow = f & !victims[v].stale
        end)
       ->
       exists v : victim_t do
         victims[v].state = VICTIM_WRITE & victims[v].flow = f & !victims[v].stale &
         victims[v].fresh
       end) &
      ((!exists v : victim_t do
          entry_busy(v) & victims[v].flow = f & !victims[v].stale
        end) -> memory[f])
  end;

invariant "credits match the misses in flight"
  credits_accounted() = MISS_SLOTS;

-- A waiting miss that will not retry has no victim it could take now
invariant "a waiting miss is armed when a victim is free"
  forall s : slot_t do
    (misses[s].state = MISS_WAIT & !misses[s].armed) ->
      forall w : way_t do
        lines[w].pinned | lines[w].filling |
        (lines[w].valid & lines[w].dirty & victim_count() = VICTIM_SLOTS)
      end
  end;

liveness "bank can drain"
  stage1.kind = OP_NONE & stage2.kind = OP_NONE & stage3.kind = OP_NONE &
  (forall s : slot_t do misses[s].state = MISS_FREE end) &
  (forall v : victim_t do victims[v].state = VICTIM_FREE end) &
  (forall f : flow_t do flow_state[f] = FLOW_IDLE end);

ruleset f : flow_t do
  liveness "every flow can be dispatched again"
    flow_state[f] = FLOW_RUNNING;
end;
