-- ------------------------------------------------------------------
-- kce_pipeline.m
-- Cycle model of one pipeline, stages P0 to P5
-- ------------------------------------------------------------------

const
  ACCESS_KEYS:    2;
  WAYS:           2;
  REPLAY_DEPTH:   3;
  INPUT_DEPTH:    2;
  CLEAR_DEPTH:    1;
  FILL_DEPTH:     3;
  PENDING:        10;
  WAIT_BOUND:     3;
  CHECK_LIVENESS: false;
  CHECK_WAKE_UP:  true;
  CHECK_ORDER:    true;
  CHECK_FORCED_ORDER: true;
  CHECK_DATA:     true;
  CHECK_PROGRESS: true;
  RESET_AT_EVICTION: true;
  START_WITH_HELD_WAY: true;
  START_WITH_FREE_WAYS: true;
  REFILL_HELD_KEY: true;

  -- Design rules, true as the design has them
  EDGE_RULE:         true;
  EDGE_RULE_ENTERING: true;
  ADMIT_P1_TO_P5:    true;
  PARK_FORWARD:      true;
  FILL_WAY_OF_KEY:   true;
  BUBBLE_AFTER_FILL: true;
  VICTIM_BEFORE_STALE: true;
  VICTIM_MOVES_ON:   true;
  KEEP_FORCED:       true;
  FORCED_ORDER_PARK: true;
  FILL_HOLD:         true;

  -- Rules added here, false as first written
  ARM_AT_WRITE:      true;
  FETCH_TO_WRITE:    true;
  KEEP_ENTRY:        true;
  MATCH_AHEAD:       true;
  PARK_TAKES_OLDER:  true;
  BUBBLE_TWO:        true;
  MARK_EARLY_ONCE:   true;

  -- Progress under repeated invalidates
  STALE_TAG_CLEAR:   true;
  WRITE_STALE_FILL:  true;
  MARK_EARLY:        true;
  FORCED_EXEMPT:     true;

  -- Ghost ages of copies
  NEWER:          PENDING;
  MARKED:         PENDING+1;

type
  -- Keys 0 and 1 share bucket 0 and set 0. Key 2 is a key of another
  -- bucket that holds way 1 in the second start state and is filled again
  -- whenever it loses its way, so that no way stays invalid for long.
  key_t:     0..ACCESS_KEYS;
  akey_t:    0..ACCESS_KEYS-1;
  way_t:     0..WAYS-1;
  seq_t:     0..PENDING-1;
  waits_t:   0..WAIT_BOUND+1;

  -- Fetches waited on since the first forced release or the last eviction
  -- of the key's way, plus one, and 0 before that release
  lost_t:    0..2;

  -- Ghost age of a copy of an entry: the rank of the first access that
  -- must not be answered from it, NEWER while no invalidate of its key has
  -- completed since it was read, MARKED in the edge of that completion
  rank_t:    0..PENDING+1;
  slot_t:    0..REPLAY_DEPTH-1;
  stage_t:   1..5;

  kind_t: enum { EMPTY, ACCESS, FILL, TAG_CLEAR };

  -- current: the version read or carried equals the replica, and the tag
  -- read is not stale
  -- converted: turned into a mismatch by the edge rule or a younger park
  -- forced: forced replay, stale: stale bit of the fill or of the tag read
  -- age: ghost age of a fill, old: the context read is too old for the access
  -- slot: replay entry held by a replayed access
  op_t: record
    kind:      kind_t;
    key:       key_t;
    seq:       seq_t;
    replay:    boolean;
    slot:      slot_t;
    way:       0..WAYS;
    current:   boolean;
    match:     boolean;
    converted: boolean;
    forced:    boolean;
    waits:     waits_t;
    lost:      lost_t;
    stale:     boolean;
    age:       rank_t;
    old:       boolean;
    ctx_key:   key_t;
  end;

  tag_t: record
    valid:   boolean;
    key:     key_t;
    current: boolean;
    stale:   boolean;
  end;

  context_t: record
    key: key_t;
    age: rank_t;
  end;

  access_t: record
    key: akey_t;
    seq: seq_t;
  end;

  entry_state_t: enum { PARKED, ARMED, FLIGHT };

  -- wait: key of the fetch waited on, ACCESS_KEYS for none
  -- reread: released by a fill and not yet through the tags again
  entry_t: record
    key:    akey_t;
    seq:    seq_t;
    state:  entry_state_t;
    wait:   key_t;
    early:  boolean;
    forced: boolean;
    waits:  waits_t;
    lost:   lost_t;
    reread: boolean;
  end;

  fill_t: record
    key:     key_t;
    current: boolean;
    age:     rank_t;
  end;

  fetch_state_t: enum { IDLE, OUTSTANDING };

  source_t: enum { NONE, NEW, REPLAY, FILL_QUEUE, CLEAR_QUEUE };

var
  config:      0..1;
  stage:       array [stage_t] of op_t;
  tags:        array [way_t] of tag_t;
  contexts:    array [way_t] of context_t;
  inputs:      array [0..INPUT_DEPTH-1] of access_t;
  input_count: 0..INPUT_DEPTH;
  buffer:      array [slot_t] of entry_t;
  parked:      0..REPLAY_DEPTH;
  fills:       array [0..FILL_DEPTH-1] of fill_t;
  fill_count:  0..FILL_DEPTH;
  clears:      array [0..CLEAR_DEPTH-1] of akey_t;
  clear_count: 0..CLEAR_DEPTH;
  credits:     0..CLEAR_DEPTH;
  victim:      way_t;
  fill_held:   boolean;
  hold_tail:   0..3;
  fetch:       array [akey_t] of fetch_state_t;
  stale:       array [akey_t] of boolean;
  requested:   array [akey_t] of boolean;
  read_age:    array [akey_t] of rank_t;
  ready:       array [source_t] of boolean;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := EMPTY;
end;

function way_of(k: key_t): 0..WAYS;
begin
  for w: way_t do
    if tags[w].valid then
      if tags[w].key = k then return w; end;
    end;
  end;
  return WAYS;
end;

-- An invalid way, else the victim. Without VICTIM_BEFORE_STALE a stale
-- way goes before the victim.
function free_way(): 0..WAYS;
begin
  for w: way_t do
    if !tags[w].valid then return w; end;
  end;
  if !VICTIM_BEFORE_STALE then
    for w: way_t do
      if tags[w].stale then return w; end;
    end;
  end;
  return WAYS;
end;

function held_key_refilled(): boolean;
begin
  if way_of(ACCESS_KEYS) != WAYS then return true; end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fills[i].key = ACCESS_KEYS then return true; end;
    end;
  end;
  for s: 1..2 do
    if stage[s].kind = FILL then
      if stage[s].key = ACCESS_KEYS then return true; end;
    end;
  end;
  return false;
end;

function accesses_in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  for s: stage_t do
    if stage[s].kind = ACCESS then n := n + 1; end;
  end;
  return n;
end;

function first_armed(): 0..REPLAY_DEPTH;
begin
  for i: slot_t do
    if i < parked then
      if buffer[i].state = ARMED then return i; end;
    end;
  end;
  return REPLAY_DEPTH;
end;

function clear_pending(k: key_t): boolean;
begin
  for i: 0..CLEAR_DEPTH-1 do
    if i < clear_count then
      if clears[i] = k then return true; end;
    end;
  end;
  return false;
end;

function fill_on_its_way(k: akey_t): boolean;
begin
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fills[i].key = k then return true; end;
    end;
  end;
  for s: 1..3 do
    if stage[s].kind = FILL then
      if stage[s].key = k then return true; end;
    end;
  end;
  return false;
end;

-- Bucket match of P1. A new access counts the entries of the bucket that
-- wait in the buffer, a replayed access only those ahead of its own. With
-- entries removed at issue, a replayed access counts the entries not armed.
function bucket_match(o: op_t): boolean;
begin
  for i: slot_t do
    if i < parked then
      if !o.replay then
        if !KEEP_ENTRY | buffer[i].state != FLIGHT then return true; end;
      elsif KEEP_ENTRY then
        if (i < o.slot | !MATCH_AHEAD) & buffer[i].state != FLIGHT then return true; end;
      else
        if buffer[i].state != ARMED then return true; end;
      end;
    end;
  end;
  return false;
end;

-- A forced replay hits any tag of its key, whatever its stale bit,
-- version and the clear queue
function p2_own_miss(): boolean;
begin
  if FORCED_EXEMPT & stage[2].forced then return stage[2].way = WAYS; end;
  return stage[2].converted | stage[2].way = WAYS | !stage[2].current | clear_pending(stage[2].key);
end;

function p2_parks(): boolean;
begin
  if stage[2].kind != ACCESS then return false; end;
  return stage[2].match | p2_own_miss();
end;

function fill_unwritten(k: akey_t): boolean;
begin
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fills[i].key = k then return true; end;
    end;
  end;
  for s: 1..2 do
    if stage[s].kind = FILL then
      if stage[s].key = k then return true; end;
    end;
  end;
  return false;
end;

procedure send_fetch(k: akey_t);
begin
  if fetch[k] = IDLE then
    assert !requested[k] & !fill_unwritten(k) "second fetch of a key whose fill is still to come";
    fetch[k] := OUTSTANDING;
    stale[k] := false;
    requested[k] := true;
    read_age[k] := NEWER;
  end;
end;

-- Waits are counted from the last eviction of the key's way, or from
-- acceptance without RESET_AT_EVICTION. A forced access waits on one fetch
-- at most after each eviction.
procedure count_wait(var n: waits_t);
begin
  if CHECK_PROGRESS & n <= WAIT_BOUND then n := n + 1; end;
  assert !CHECK_PROGRESS | n <= WAIT_BOUND "parked access waits on more fetches than the bound";
end;

procedure count_lost(var n: lost_t);
begin
  if CHECK_PROGRESS & n = 1 then n := 2;
  else assert !CHECK_PROGRESS | n = 0 "forced access waits on more than one fetch after losing its way";
  end;
end;

-- A park for its own miss waits on the key's fetch and drops the early
-- mark. The forced mark is kept until the access completes. The RTL writes
-- a park into the buffer as the access leaves P5, so a released access
-- parking from stage s holds the fills for 5 - s more cycles.
procedure park(o: op_t; own_miss: boolean; s: stage_t);
var n: slot_t;
begin
  if KEEP_ENTRY & o.replay then
    assert buffer[o.slot].state = FLIGHT "replayed access without its entry";
    n := o.slot;
    if buffer[n].reread & hold_tail < 5 - s then hold_tail := 5 - s; end;
  else
    assert parked < REPLAY_DEPTH "replay buffer overflow, access lost";
    n := parked;
    buffer[n].key := o.key;
    buffer[n].seq := o.seq;
    buffer[n].early := false;
    buffer[n].forced := false;
    buffer[n].waits := o.waits;
    buffer[n].lost := o.lost;
    buffer[n].reread := false;
    parked := parked + 1;
  end;
  buffer[n].state := PARKED;
  buffer[n].wait := ACCESS_KEYS;
  if own_miss then
    send_fetch(o.key);
    buffer[n].wait := o.key;
    buffer[n].early := false;
    buffer[n].reread := false;
    if !KEEP_FORCED then buffer[n].forced := false; end;
    count_wait(buffer[n].waits);
    count_lost(buffer[n].lost);
  end;
end;

procedure remove_entry(n: slot_t);
begin
  for i: slot_t do
    if i >= n then
      if i+1 < parked then buffer[i] := buffer[i+1]; else undefine buffer[i]; end;
    end;
  end;
  parked := parked - 1;
  for s: stage_t do
    if stage[s].kind = ACCESS then
      if stage[s].replay & KEEP_ENTRY then
        if stage[s].slot > n then stage[s].slot := stage[s].slot - 1; end;
      end;
    end;
  end;
end;

-- Sequence numbers rank the unanswered accesses by acceptance, and a ghost
-- age ranks the first access accepted after the copy became old
procedure lower(var r: rank_t; answered: seq_t);
begin
  if r < NEWER then
    if r > answered then r := r - 1; end;
  end;
end;

procedure renumber(o: op_t);
begin
  for s: 1..4 do
    if stage[s].kind = ACCESS then
      if stage[s].seq > o.seq then stage[s].seq := stage[s].seq - 1; end;
    end;
  end;
  for s: 1..2 do
    if stage[s].kind = FILL then lower(stage[s].age, o.seq); end;
  end;
  for i: slot_t do
    if i < parked then
      if buffer[i].seq > o.seq then buffer[i].seq := buffer[i].seq - 1; end;
    end;
  end;
  for i: 0..INPUT_DEPTH-1 do
    if i < input_count then
      if inputs[i].seq > o.seq then inputs[i].seq := inputs[i].seq - 1; end;
    end;
  end;
  for w: way_t do
    if !isundefined(contexts[w].key) then lower(contexts[w].age, o.seq); end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count then lower(fills[i].age, o.seq); end;
  end;
  for k: akey_t do lower(read_age[k], o.seq); end;
end;

procedure answer(o: op_t);
begin
  assert o.ctx_key = o.key "access answered from another key's context";
  assert !o.old "revoked key answered from its old entry to a request accepted after the replica write";
  if CHECK_ORDER & (CHECK_FORCED_ORDER | !(FORCED_EXEMPT & o.forced)) then
    assert o.seq = 0 "accesses of one bucket answered out of order";
  end;
  renumber(o);
  if KEEP_ENTRY & o.replay then remove_entry(o.slot); end;
end;

function pending_accesses(): 0..PENDING;
var n: 0..PENDING;
begin
  n := accesses_in_flight() + input_count;
  for i: slot_t do
    if i < parked then
      if buffer[i].state != FLIGHT then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure mark_early(k: akey_t);
begin
  for i: slot_t do
    if i < parked then
      if buffer[i].state = PARKED & buffer[i].wait = k & MARK_EARLY then buffer[i].early := true; end;
    end;
  end;
end;

procedure mark(var r: rank_t);
begin
  if CHECK_DATA & r = NEWER then r := MARKED; end;
end;

-- Broadcast of bucket 0 written into the replica at this edge, with the
-- key when this pipeline owns it
procedure version_step(owned: boolean; k: akey_t);
var filled: boolean;
begin
  for w: way_t do
    if tags[w].valid then
      if tags[w].key != ACCESS_KEYS then tags[w].current := false; end;
    end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count then fills[i].current := false; end;
  end;
  for s: stage_t do
    if stage[s].kind = FILL then stage[s].current := false; end;
  end;

  if owned then
    for w: way_t do
      if !isundefined(contexts[w].key) then
        if contexts[w].key = k then mark(contexts[w].age); end;
      end;
    end;
    filled := false;
    for i: 0..FILL_DEPTH-1 do
      if i < fill_count then
        if fills[i].key = k then mark(fills[i].age); filled := true; end;
      end;
    end;
    for s: 1..2 do
      if stage[s].kind = FILL then
        if stage[s].key = k then mark(stage[s].age); end;
      end;
    end;

    -- Fetch outstanding or filled: stale, and at the broadcast that makes
    -- it stale its waiting accesses early
    if requested[k] then mark(read_age[k]); end;
    if fetch[k] = OUTSTANDING & (requested[k] | filled) then
      if !stale[k] | !MARK_EARLY_ONCE then mark_early(k); end;
      stale[k] := true;
    end;
    assert clear_count < CLEAR_DEPTH "tag clear without a credit";
    clears[clear_count] := k;
    clear_count := clear_count + 1;
  end;
end;

-- The data may have been read at the home as early as the fetch was sent
procedure receive_fill(k: akey_t);
begin
  assert fill_count < FILL_DEPTH "fill queue overflow";
  fills[fill_count].key := k;
  fills[fill_count].current := true;
  fills[fill_count].age := read_age[k];
  fill_count := fill_count + 1;
  requested[k] := false;
  read_age[k] := NEWER;
end;

-- Copies that became old at this edge take the rank of the next request
procedure settle_ages();
var n: 0..PENDING;
begin
  n := pending_accesses();
  for w: way_t do
    if !isundefined(contexts[w].key) then
      if contexts[w].age = MARKED then contexts[w].age := n; end;
    end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fills[i].age = MARKED then fills[i].age := n; end;
    end;
  end;
  for s: 1..2 do
    if stage[s].kind = FILL then
      if stage[s].age = MARKED then stage[s].age := n; end;
    end;
  end;
  for k: akey_t do
    if read_age[k] = MARKED then read_age[k] := n; end;
  end;
end;

procedure evicted(k: key_t);
begin
  if k != ACCESS_KEYS then
    for s: stage_t do
      if stage[s].kind = ACCESS & stage[s].key = k then
        if RESET_AT_EVICTION then stage[s].waits := 0; end;
        if stage[s].lost = 2 then stage[s].lost := 1; end;
      end;
    end;
    for i: slot_t do
      if i < parked then
        if buffer[i].key = k then
          if RESET_AT_EVICTION then buffer[i].waits := 0; end;
          if buffer[i].lost = 2 then buffer[i].lost := 1; end;
        end;
      end;
    end;
  end;
end;

procedure release(k: akey_t; stale_fill: boolean);
begin
  for i: slot_t do
    if i < parked then
      if buffer[i].state = PARKED then
        if buffer[i].wait = k then
          buffer[i].forced := (KEEP_FORCED & buffer[i].forced) | !stale_fill | buffer[i].early;
          if CHECK_PROGRESS & buffer[i].forced & buffer[i].lost = 0 then buffer[i].lost := 1; end;
          buffer[i].early := false;
          buffer[i].reread := FILL_HOLD;
          buffer[i].wait := ACCESS_KEYS;
          buffer[i].state := ARMED;
        elsif buffer[i].wait = ACCESS_KEYS then
          buffer[i].state := ARMED;
        end;
      end;
    end;
  end;
end;

procedure pop_input();
begin
  for i: 0..INPUT_DEPTH-1 do
    if i+1 < input_count then inputs[i] := inputs[i+1]; else undefine inputs[i]; end;
  end;
  input_count := input_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..FILL_DEPTH-1 do
    if i+1 < fill_count then fills[i] := fills[i+1]; else undefine fills[i]; end;
  end;
  fill_count := fill_count - 1;
end;

procedure pop_clear();
begin
  for i: 0..CLEAR_DEPTH-1 do
    if i+1 < clear_count then clears[i] := clears[i+1]; else undefine clears[i]; end;
  end;
  clear_count := clear_count - 1;
end;

-- Fills of the set wait while an access released by a fill has not read
-- the tags again and is ready or in the pipeline. An entry is ready, as in
-- the RTL, when it is armed and every older entry is in flight.
function fills_held(): boolean;
var ahead: boolean;
begin
  if hold_tail > 0 then return true; end;
  ahead := false;
  for i: slot_t do
    if i < parked then
      if buffer[i].reread then
        if buffer[i].state = FLIGHT | (buffer[i].state = ARMED & !ahead) then return true; end;
      end;
      if buffer[i].state != FLIGHT then ahead := true; end;
    end;
  end;
  return false;
end;

-- With the hold, an access parked in bucket order is armed once no older
-- entry waits, as the RTL replays it, and not at the next fill. A released
-- access would otherwise hold nothing while it waits for that fill.
procedure arm_in_order();
var ahead: boolean;
begin
  ahead := false;
  for i: slot_t do
    if i < parked then
      if buffer[i].state = PARKED & buffer[i].wait = ACCESS_KEYS & !ahead then buffer[i].state := ARMED; end;
      if buffer[i].state = PARKED then ahead := true; end;
    end;
  end;
end;

-- Sources that may take P0 in this cycle
function p0_ready(src: source_t): boolean;
begin
  if BUBBLE_AFTER_FILL & (stage[2].kind = FILL | stage[2].kind = TAG_CLEAR) then return false; end;
  if BUBBLE_TWO & stage[1].kind = FILL then return false; end;
  switch src
  case REPLAY:      return first_armed() != REPLAY_DEPTH;
  case FILL_QUEUE:  return fill_count > 0 & !fill_held;
  case CLEAR_QUEUE: return clear_count > 0;
  case NEW:
    if input_count = 0 then return false; end;
    if first_armed() != REPLAY_DEPTH | (fill_count > 0 & !fill_held) | clear_count > 0 then return false; end;
    if ADMIT_P1_TO_P5 then
      return REPLAY_DEPTH - parked > accesses_in_flight();
    else
      return REPLAY_DEPTH - parked > (stage[1].kind = ACCESS ? 1 : 0)
                                   + (stage[2].kind = ACCESS ? 1 : 0);
    end;
  else
    return false;
  end;
end;

-- Kept with the state, of which it is a function
procedure update_ready();
begin
  ready[REPLAY] := p0_ready(REPLAY);
  ready[FILL_QUEUE] := p0_ready(FILL_QUEUE);
  ready[CLEAR_QUEUE] := p0_ready(CLEAR_QUEUE);
  ready[NEW] := p0_ready(NEW);
  ready[NONE] := !(ready[REPLAY] | ready[FILL_QUEUE] | ready[CLEAR_QUEUE] | ready[NEW]);
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

ruleset c: 0..1 do
startstate "reset"
begin
  config := c;
  if !START_WITH_HELD_WAY then config := 0; end;
  if !START_WITH_FREE_WAYS then config := 1; end;
  for s: stage_t do clear_op(stage[s]); end;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].key;
    undefine tags[w].current;
    tags[w].stale := false;
    undefine contexts[w];
  end;
  if config = 1 then
    tags[1].valid := true;
    tags[1].key := ACCESS_KEYS;
    contexts[1].key := ACCESS_KEYS;
    contexts[1].age := NEWER;
  end;
  undefine inputs;
  input_count := 0;
  undefine buffer;
  parked := 0;
  undefine fills;
  fill_count := 0;
  undefine clears;
  clear_count := 0;
  credits := CLEAR_DEPTH;
  victim := 0;
  fill_held := false;
  hold_tail := 0;
  for k: akey_t do
    fetch[k] := IDLE;
    stale[k] := false;
    requested[k] := false;
    read_age[k] := NEWER;
  end;
  update_ready();
end;
end;

-- ------------------------------------------------------------------
-- One clock edge
-- ------------------------------------------------------------------
-- src:        P0 source, any of the ready ones
-- arrive:     request arriving at the input queue, ACCESS_KEYS for none
-- bcast:      replica write of bucket 0 for key 0 or 1 (owned, with a tag
--             clear), for a key of another pipeline (2), or none (3)
-- deliver:    fill received from the home, ACCESS_KEYS for none
-- refill:     fill of the key of another bucket received instead

ruleset src: source_t; arrive: 0..ACCESS_KEYS; bcast: 0..3; deliver: 0..ACCESS_KEYS; refill: boolean do
  rule "clock"
    ready[src]
    & (arrive = ACCESS_KEYS | input_count < INPUT_DEPTH)
    & (bcast >= 2 | credits > 0)
    & (deliver = ACCESS_KEYS | requested[deliver])
    & (!refill | (REFILL_HELD_KEY & config = 1 & deliver = ACCESS_KEYS
                  & fill_count < FILL_DEPTH & !held_key_refilled()))
  ==>
  var entering: op_t;
  var next: array [stage_t] of op_t;
  var write_way: 0..WAYS;
  var f: fill_t;
  var n: 0..REPLAY_DEPTH;
  var p2_park: boolean;
  var p2_fetch: boolean;
  var p1_order: boolean;
  var converting: boolean;
  var holding: boolean;
  begin
    -- Fill hold of the next cycle, registered from this one, so the one
    -- fill at the tag slot after a release still enters
    holding := FILL_HOLD & fills_held();
    if hold_tail > 0 then hold_tail := hold_tail - 1; end;

    -- Edge rule of a replica write at this edge, not for forced replays.
    -- A forced replay behind an access converted at this edge parks too,
    -- from P3 and P4 at this edge, from P2 by its order match and from P1
    -- by the match it takes into P2.
    p1_order := false;
    if bcast != 3 & EDGE_RULE then
      converting := false;
      for s := 5 to 1 by -1 do
        if stage[s].kind = ACCESS then
          if !(FORCED_EXEMPT & stage[s].forced) then
            stage[s].converted := true;
            converting := true;
          elsif FORCED_ORDER_PARK & converting then
            if s = 1 then
              p1_order := true;
            elsif s = 2 then
              stage[2].match := true;
            else
              stage[s].converted := true;
            end;
          end;
        end;
      end;
    end;

    -- P2 park decision and P1 bucket match, from the state of this cycle
    p2_park := p2_parks();
    p2_fetch := p2_park & p2_own_miss();
    if stage[1].kind = ACCESS then
      stage[1].match := bucket_match(stage[1]) | (PARK_FORWARD & p2_park) | p1_order;
    end;

    -- A park in P2 takes the older accesses of its bucket in P3 to P5
    if PARK_TAKES_OLDER & p2_park then
      for s: 3..5 do
        if stage[s].kind = ACCESS then stage[s].converted := true; end;
      end;
    end;

    -- P5 completion, or park of accesses turned into mismatches, oldest
    -- first. A forced replay taken by a younger park had its hit and
    -- waits on no fetch.
    for s := 5 to 3 by -1 do
      if stage[s].kind = ACCESS & stage[s].converted then
        park(stage[s], !(FORCED_EXEMPT & stage[s].forced), s);
        clear_op(stage[s]);
      end;
    end;
    if stage[5].kind = ACCESS then
      answer(stage[5]);
    end;

    -- P0 selection, tag and replica read captured at this edge
    clear_op(entering);
    switch src
    case NEW:
      entering.kind := ACCESS;
      entering.key := inputs[0].key;
      entering.seq := inputs[0].seq;
      entering.replay := false;
      entering.forced := false;
      entering.waits := 0;
      entering.lost := 0;
      pop_input();
    case REPLAY:
      n := first_armed();
      entering.kind := ACCESS;
      entering.key := buffer[n].key;
      entering.seq := buffer[n].seq;
      entering.replay := true;
      entering.forced := buffer[n].forced;
      entering.waits := buffer[n].waits;
      entering.lost := buffer[n].lost;
      if KEEP_ENTRY then
        entering.slot := n;
        buffer[n].state := FLIGHT;
      else
        remove_entry(n);
      end;
    case FILL_QUEUE:
      f := fills[0];
      pop_fill();
      if f.key = ACCESS_KEYS then
        entering.kind := FILL;
        entering.key := f.key;
        entering.current := true;
        entering.stale := false;
        entering.age := f.age;
      elsif stale[f.key] & !WRITE_STALE_FILL then
        fetch[f.key] := IDLE;
        send_fetch(f.key);
        for i: slot_t do
          if i < parked then
            if buffer[i].state = PARKED & buffer[i].wait = f.key then
              count_wait(buffer[i].waits);
              count_lost(buffer[i].lost);
            end;
          end;
        end;
      else
        assert fetch[f.key] != IDLE "fill without an outstanding fetch";
        entering.kind := FILL;
        entering.key := f.key;
        entering.current := f.current;
        entering.stale := stale[f.key];
        entering.age := f.age;
      end;
    case CLEAR_QUEUE:
      entering.kind := TAG_CLEAR;
      entering.key := clears[0];
      pop_clear();
    else
    end;

    if entering.kind = ACCESS then
      entering.way := way_of(entering.key);
      entering.current := entering.way != WAYS;
      entering.stale := false;
      if entering.current then
        entering.stale := tags[entering.way].stale;
        entering.current := tags[entering.way].current & !entering.stale;
      end;
      entering.converted := false;
      entering.old := false;
    elsif entering.kind = FILL then
      entering.way := WAYS;
      if FILL_WAY_OF_KEY then entering.way := way_of(entering.key); end;
      if entering.way = WAYS then entering.way := free_way(); end;
    elsif entering.kind = TAG_CLEAR then
      entering.way := way_of(entering.key);
    end;

    if entering.kind != EMPTY then
      assert !(stage[2].kind = FILL | stage[2].kind = TAG_CLEAR) "tag read and tag write at one edge";
    end;

    -- Broadcast and fill received at this edge. The replica read of the
    -- entering access returns the old version, since the write is held.
    -- A fill read at the home before the invalidate arrives an edge earlier.
    -- A fill taken from the queue at the edge of its key's broadcast is
    -- marked stale with it.
    if bcast != 3 then
      if EDGE_RULE_ENTERING & entering.kind = ACCESS & !(FORCED_EXEMPT & entering.forced) then
        entering.converted := true;
      end;
      if entering.kind = FILL then entering.current := false; end;
      if bcast < 2 then
        credits := credits - 1;
        if entering.kind = FILL & entering.key = bcast then
          mark(entering.age);
          if !entering.stale | !MARK_EARLY_ONCE then mark_early(bcast); end;
          entering.stale := true;
        end;
      end;
      version_step(bcast < 2, bcast % 2);
    end;

    if deliver != ACCESS_KEYS then receive_fill(deliver); end;
    if refill then
      fills[fill_count].key := ACCESS_KEYS;
      fills[fill_count].current := true;
      fills[fill_count].age := NEWER;
      fill_count := fill_count + 1;
    end;

    -- P2 decision, way choice and SRAM writes
    write_way := WAYS;
    if stage[2].kind = ACCESS then
      if p2_park then
        park(stage[2], p2_fetch, 2);
        clear_op(stage[2]);
      else
        stage[2].ctx_key := contexts[stage[2].way].key;
        stage[2].old := contexts[stage[2].way].age <= stage[2].seq;
      end;
    elsif stage[2].kind = FILL then
      write_way := stage[2].way;
      if write_way = WAYS then write_way := victim; end;
      if write_way = victim & (VICTIM_MOVES_ON | stage[2].way = WAYS) then
        victim := (victim + 1) % WAYS;
      end;
      if tags[write_way].valid then
        if tags[write_way].key != stage[2].key then evicted(tags[write_way].key); end;
      end;
      tags[write_way].valid := true;
      tags[write_way].key := stage[2].key;
      tags[write_way].current := stage[2].current;
      tags[write_way].stale := stage[2].stale;
      if stage[2].key != ACCESS_KEYS then
        fetch[stage[2].key] := IDLE;
        stale[stage[2].key] := false;
      end;
      contexts[write_way].key := stage[2].key;
      contexts[write_way].age := stage[2].age;
    elsif stage[2].kind = TAG_CLEAR then
      if stage[2].way != WAYS then
        if tags[stage[2].way].valid then
          if tags[stage[2].way].key = stage[2].key then
            if STALE_TAG_CLEAR then
              tags[stage[2].way].stale := true;
            else
              tags[stage[2].way].valid := false;
              undefine tags[stage[2].way].key;
              undefine tags[stage[2].way].current;
              tags[stage[2].way].stale := false;
            end;
          end;
        end;
      end;
      assert credits < CLEAR_DEPTH "clear done without a credit taken";
      credits := credits + 1;
    end;

    -- Replay of the bucket armed once the fill has written. The accesses
    -- waiting on its fetch are released, forced when the fill is not stale
    -- or they are early, and those waiting on another fetch stay. A fill of
    -- another bucket arms nothing.
    if ARM_AT_WRITE & stage[2].kind = FILL then
      if stage[2].key != ACCESS_KEYS then release(stage[2].key, stage[2].stale); end;
    elsif !ARM_AT_WRITE & stage[3].kind = FILL then
      if stage[3].key != ACCESS_KEYS then release(stage[3].key, stage[3].stale); end;
    end;

    -- Advance
    clear_op(next[5]);
    if stage[4].kind = ACCESS then next[5] := stage[4]; end;
    clear_op(next[4]);
    if stage[3].kind = ACCESS then next[4] := stage[3]; end;
    -- The P2 compare inputs are dead after P2
    clear_op(next[3]);
    if stage[2].kind = ACCESS then
      next[3] := stage[2];
      undefine next[3].way;
      undefine next[3].current;
      undefine next[3].match;
      undefine next[3].stale;
    end;
    if stage[2].kind = FILL then
      next[3].kind := FILL;
      next[3].key := stage[2].key;
      next[3].stale := stage[2].stale;
    end;
    next[2] := stage[1];
    next[1] := entering;
    stage := next;
    if !FETCH_TO_WRITE & stage[1].kind = FILL then
      if stage[1].key != ACCESS_KEYS then fetch[stage[1].key] := IDLE; end;
    end;
    settle_ages();
    if FILL_HOLD then arm_in_order(); end;
    fill_held := holding;

    -- Request arriving at the input queue
    if arrive != ACCESS_KEYS then
      inputs[input_count].key := arrive;
      inputs[input_count].seq := pending_accesses();
      input_count := input_count + 1;
    end;

    update_ready();
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "key installed in one way at most"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & tags[w1].valid & tags[w2].valid) -> tags[w1].key != tags[w2].key
  end end;

-- An access waiting in the buffer is woken by an armed replay, a fill of
-- its bucket still to come or an outstanding fetch
invariant "no parked access is left without a wake-up"
  !CHECK_WAKE_UP
  | (((exists i: slot_t do i < parked & buffer[i].state = PARKED end)
      -> (first_armed() != REPLAY_DEPTH
          | fill_on_its_way(0) | fill_on_its_way(1)
          | fetch[0] != IDLE | fetch[1] != IDLE))
     & forall i: slot_t do
         (i < parked & buffer[i].state = PARKED & buffer[i].wait != ACCESS_KEYS)
           -> (fetch[buffer[i].wait] != IDLE | fill_on_its_way(buffer[i].wait))
       end);

liveness "every access is answered"
  !CHECK_LIVENESS | (parked = 0 & input_count = 0 & accesses_in_flight() = 0);
