-- ------------------------------------------------------------------
-- kce_messages.m
-- Message-level model of versions, fetches and replay
-- ------------------------------------------------------------------

const
  KEYS:               2;
  PIPES:              2;
  WAYS:               2;
  PORTS:              1;
  VERSIONS:           4;
  REPLAY_DEPTH:       2;
  CLEAR_DEPTH:        1;
  FILL_DEPTH:         2;
  WAIT_BOUND:         3;
  CHECK_LIVENESS:     false;
  CHECK_DATA:         true;
  CHECK_PROGRESS:     true;
  CHECK_FORCED_ORDER: true;
  RESET_AT_EVICTION:  true;

  -- Design rules, true as the design has them
  STEER_BY_OWNER:     true;
  BUCKET_RULE:        true;
  CLEAR_CREDITS:      true;
  HOME_SET_LOCK:      true;
  STICKY_MISS:        true;
  OWNER_TAG_CLEAR:    true;
  VICTIM_BEFORE_STALE: true;
  KEEP_FORCED:        true;

  -- Rules added here, false as first written
  STALE_AT_INSTALL:   true;
  CLEAR_PENDING_MISS: true;
  REPLAY_EVERY_FILL:  true;
  MARK_EARLY_ONCE:    true;

  -- Progress under repeated invalidates
  STALE_TAG_CLEAR:    true;
  WRITE_STALE_FILL:   true;
  MARK_EARLY:         true;
  FORCED_EXEMPT:      true;

type
  key_t:      0..KEYS-1;
  pipe_t:     0..PIPES-1;
  way_t:      0..WAYS-1;
  port_t:     0..PORTS-1;
  version_t:  0..VERSIONS-1;
  seq_t:      0..REPLAY_DEPTH-1;
  waits_t:    0..WAIT_BOUND+1;

  -- Fetches waited on since the first forced release or the last eviction
  -- of the key's way, plus one, and 0 before that release
  lost_t:     0..2;

  -- Age of a copy of a host entry: 0 is older than the last completed
  -- invalidate of its key, 1 is as written before it, 2 and 3 are written
  -- by one or two later updates whose invalidates are still in flight.
  -- With age 0, first is the rank of the first access of the owning
  -- pipeline accepted after the copy became old, 0 otherwise.
  age_t:      0..3;

  copy_t: record
    age:   age_t;
    first: 0..REPLAY_DEPTH;
  end;

  -- wait: parked on the fetch of its key
  access_t: record
    port:   port_t;
    key:    key_t;
    seq:    seq_t;
    wait:   boolean;
    early:  boolean;
    forced: boolean;
    waits:  waits_t;
    lost:   lost_t;
  end;

  fill_t: record
    key:     key_t;
    version: version_t;
    age:     copy_t;
  end;

  way_entry_t: record
    valid:   boolean;
    key:     key_t;
    version: version_t;
    stale:   boolean;
    age:     copy_t;
  end;

  fetch_state_t: enum { IDLE, OUTSTANDING, STALE };

  pipe_state_t: record
    ways:          array [way_t] of way_entry_t;
    fetch:         array [key_t] of fetch_state_t;
    channel:       array [0..FILL_DEPTH-1] of fill_t;
    channel_count: 0..FILL_DEPTH;
    fills:         array [0..FILL_DEPTH-1] of fill_t;
    fill_count:    0..FILL_DEPTH;
    clears:        array [0..CLEAR_DEPTH-1] of key_t;
    clear_count:   0..CLEAR_DEPTH;
    parked:        array [0..REPLAY_DEPTH-1] of access_t;
    parked_count:  0..REPLAY_DEPTH;
    round:         0..REPLAY_DEPTH;
    blocked:       boolean;
    rerun:         boolean;
  end;

  miss_state_t: enum { FREE, READING, RETURNED, INSTALLING };

  miss_t: record
    state:  miss_state_t;
    sticky: boolean;
    age:    copy_t;
    pipe:   pipe_t;
  end;

  rmw_op_t: enum { NONE, INSTALL, INVALIDATE };

  rmw_t: record
    op:   rmw_op_t;
    key:  key_t;
    word: array [key_t] of boolean;
    age:  copy_t;
  end;

  fetch_queue_t: record
    entry: array [0..KEYS-1] of key_t;
    count: 0..KEYS;
  end;

  command_t: record
    valid: boolean;
    key:   key_t;
  end;

-- Versions are kept as their distance behind the master version, and the
-- broadcast writes every replica at one edge, so each replica is 0.
var
  config:   0..1;
  tag_word: array [key_t] of boolean;
  backing:  array [key_t] of copy_t;
  miss:     array [key_t] of miss_t;
  rmw:      array [0..1] of rmw_t;
  fetches:  array [pipe_t] of fetch_queue_t;
  command:  command_t;
  credits:  array [pipe_t] of 0..CLEAR_DEPTH;
  updates:  array [key_t] of 0..2;
  pipes:    array [pipe_t] of pipe_state_t;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function owner(k: key_t): pipe_t;
begin
  if config = 1 then return 0; end;
  return k;
end;

function set_locked(): boolean;
begin
  return HOME_SET_LOCK & (rmw[0].op != NONE | rmw[1].op != NONE);
end;

function free_rmw(): 0..2;
begin
  for i: 0..1 do
    if rmw[i].op = NONE then return i; end;
  end;
  return 2;
end;

-- Any tag of the key, stale or not
function way_of(p: pipe_t; k: key_t): 0..WAYS;
begin
  for w: way_t do
    if pipes[p].ways[w].valid then
      if pipes[p].ways[w].key = k then return w; end;
    end;
  end;
  return WAYS;
end;

-- An invalid way, else the victim. Without VICTIM_BEFORE_STALE a stale
-- way goes before the victim.
function free_way(p: pipe_t): 0..WAYS;
begin
  for w: way_t do
    if !pipes[p].ways[w].valid then return w; end;
  end;
  if !VICTIM_BEFORE_STALE then
    for w: way_t do
      if pipes[p].ways[w].stale then return w; end;
    end;
  end;
  return WAYS;
end;

function clear_pending(p: pipe_t; k: key_t): boolean;
begin
  for i: 0..CLEAR_DEPTH-1 do
    if i < pipes[p].clear_count then
      if pipes[p].clears[i] = k then return true; end;
    end;
  end;
  return false;
end;

function pending(p: pipe_t; q: port_t): 0..REPLAY_DEPTH;
var n: 0..REPLAY_DEPTH;
begin
  n := 0;
  for i: 0..REPLAY_DEPTH-1 do
    if i < pipes[p].parked_count then
      if pipes[p].parked[i].port = q then n := n + 1; end;
    end;
  end;
  return n;
end;

function fresh(a: age_t): copy_t;
var c: copy_t;
begin
  c.age := a;
  c.first := 0;
  return c;
end;

-- An invalidate of the key completed, or an access of its pipeline was
-- answered
procedure older(var c: copy_t; k: key_t);
begin
  if !CHECK_DATA then return; end;
  if c.age = 1 then c.first := pending(owner(k), 0); end;
  if c.age > 0 then c.age := c.age - 1; end;
end;

procedure lower(var c: copy_t; answered: seq_t);
begin
  if c.age = 0 & c.first > answered then c.first := c.first - 1; end;
end;

-- Every copy of the key, aged by an invalidate or lowered by an answer
procedure update_copies(k: key_t; invalidate: boolean; answered: seq_t);
begin
  if !isundefined(backing[k].age) then
    if invalidate then older(backing[k], k); else lower(backing[k], answered); end;
  end;
  if miss[k].state != FREE then
    if invalidate then older(miss[k].age, k); else lower(miss[k].age, answered); end;
  end;
  for i: 0..1 do
    if rmw[i].op = INSTALL then
      if rmw[i].key = k then
        if invalidate then older(rmw[i].age, k); else lower(rmw[i].age, answered); end;
      end;
    end;
  end;
  for p: pipe_t do
    for w: way_t do
      if pipes[p].ways[w].valid then
        if pipes[p].ways[w].key = k then
          if invalidate then older(pipes[p].ways[w].age, k); else lower(pipes[p].ways[w].age, answered); end;
        end;
      end;
    end;
    for i: 0..FILL_DEPTH-1 do
      if i < pipes[p].fill_count then
        if pipes[p].fills[i].key = k then
          if invalidate then older(pipes[p].fills[i].age, k); else lower(pipes[p].fills[i].age, answered); end;
        end;
      end;
      if i < pipes[p].channel_count then
        if pipes[p].channel[i].key = k then
          if invalidate then older(pipes[p].channel[i].age, k); else lower(pipes[p].channel[i].age, answered); end;
        end;
      end;
    end;
  end;
end;

-- A version broadcast: every copy falls one further behind
procedure version_step();
begin
  for p: pipe_t do
    for w: way_t do
      if pipes[p].ways[w].valid then
        pipes[p].ways[w].version := (pipes[p].ways[w].version + 1) % VERSIONS;
      end;
    end;
    for i: 0..FILL_DEPTH-1 do
      if i < pipes[p].fill_count then
        pipes[p].fills[i].version := (pipes[p].fills[i].version + 1) % VERSIONS;
      end;
      if i < pipes[p].channel_count then
        pipes[p].channel[i].version := (pipes[p].channel[i].version + 1) % VERSIONS;
      end;
    end;
  end;
end;

procedure send_fetch(p: pipe_t; k: key_t);
begin
  assert fetches[p].count < KEYS "fetch queue overflow";
  fetches[p].entry[fetches[p].count] := k;
  fetches[p].count := fetches[p].count + 1;
end;

procedure send_fill(p: pipe_t; k: key_t; a: copy_t);
var f: fill_t;
begin
  f.key := k;
  f.version := 0;
  f.age := a;
  if STALE_AT_INSTALL then
    assert pipes[p].fill_count < FILL_DEPTH "fill queue overflow";
    pipes[p].fills[pipes[p].fill_count] := f;
    pipes[p].fill_count := pipes[p].fill_count + 1;
  else
    assert pipes[p].channel_count < FILL_DEPTH "fill channel overflow";
    pipes[p].channel[pipes[p].channel_count] := f;
    pipes[p].channel_count := pipes[p].channel_count + 1;
  end;
end;

procedure start_replay(p: pipe_t);
begin
  if pipes[p].round = 0 then
    pipes[p].round := pipes[p].parked_count;
    pipes[p].blocked := false;
  elsif REPLAY_EVERY_FILL then
    pipes[p].rerun := true;
  end;
end;

-- Sequence numbers rank the unanswered accesses of the port by acceptance
procedure answer(p: pipe_t; a: access_t; w: way_t);
begin
  assert !CHECK_DATA | !(pipes[p].ways[w].age.age = 0 & a.seq >= pipes[p].ways[w].age.first)
    "access answered from an entry older than a completed invalidate before its acceptance";
  assert a.seq = 0 | (!CHECK_FORCED_ORDER & FORCED_EXEMPT & a.forced) "accesses of one bucket answered out of order on a port";
  for i: 0..REPLAY_DEPTH-1 do
    if i < pipes[p].parked_count then
      if pipes[p].parked[i].port = a.port & pipes[p].parked[i].seq > a.seq then
        pipes[p].parked[i].seq := pipes[p].parked[i].seq - 1;
      end;
    end;
  end;
  for k: key_t do
    if owner(k) = p then update_copies(k, false, a.seq); end;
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

-- Look the access up, returns true when it parks. A forced replay hits
-- any tag of its key, whatever its stale bit, version and the clear queue.
function lookup(p: pipe_t; a: access_t; behind: boolean): boolean;
var w: 0..WAYS;
var current: boolean;
var b: access_t;
begin
  w := way_of(p, a.key);
  current := w != WAYS;
  if current & !(FORCED_EXEMPT & a.forced) then
    current := !pipes[p].ways[w].stale
               & pipes[p].ways[w].version = 0
               & !(CLEAR_PENDING_MISS & clear_pending(p, a.key));
  end;

  if !behind & current then
    answer(p, a, w);
    return false;
  end;

  b := a;
  b.wait := false;
  if !current then
    if pipes[p].fetch[a.key] = IDLE then
      pipes[p].fetch[a.key] := OUTSTANDING;
      send_fetch(p, a.key);
    end;
    b.wait := true;
    b.early := false;
    if !KEEP_FORCED then b.forced := false; end;
    count_wait(b.waits);
    count_lost(b.lost);
  end;

  pipes[p].parked[pipes[p].parked_count] := b;
  pipes[p].parked_count := pipes[p].parked_count + 1;
  return true;
end;

-- Broadcast of a key with an outstanding fetch
procedure mark_early(p: pipe_t; k: key_t);
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < pipes[p].parked_count then
      if pipes[p].parked[i].key = k & pipes[p].parked[i].wait & MARK_EARLY then
        pipes[p].parked[i].early := true;
      end;
    end;
  end;
end;

-- Fill written: its waiting accesses are released, forced when the fill
-- is not stale, they are early or they were forced before
procedure release(p: pipe_t; k: key_t; stale_fill: boolean);
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < pipes[p].parked_count then
      if pipes[p].parked[i].key = k & pipes[p].parked[i].wait then
        pipes[p].parked[i].forced := (KEEP_FORCED & pipes[p].parked[i].forced) | !stale_fill | pipes[p].parked[i].early;
        if CHECK_PROGRESS & pipes[p].parked[i].forced & pipes[p].parked[i].lost = 0 then
          pipes[p].parked[i].lost := 1;
        end;
        pipes[p].parked[i].early := false;
        pipes[p].parked[i].wait := false;
      end;
    end;
  end;
end;

-- A stale fill dropped and fetched again
procedure refetch(p: pipe_t; k: key_t);
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < pipes[p].parked_count then
      if pipes[p].parked[i].key = k & pipes[p].parked[i].wait then
        count_wait(pipes[p].parked[i].waits);
        count_lost(pipes[p].parked[i].lost);
      end;
    end;
  end;
end;

procedure evicted(p: pipe_t; w: way_t);
begin
  if pipes[p].ways[w].valid then
    for i: 0..REPLAY_DEPTH-1 do
      if i < pipes[p].parked_count then
        if pipes[p].parked[i].key = pipes[p].ways[w].key then
          if RESET_AT_EVICTION then pipes[p].parked[i].waits := 0; end;
          if pipes[p].parked[i].lost = 2 then pipes[p].parked[i].lost := 1; end;
        end;
      end;
    end;
  end;
end;

procedure install(p: pipe_t; f: fill_t; victim: way_t; stale_fill: boolean);
var w: 0..WAYS;
begin
  w := way_of(p, f.key);
  if w = WAYS then w := free_way(p); end;
  if w = WAYS then w := victim; end;
  if pipes[p].ways[w].valid then
    if pipes[p].ways[w].key != f.key then evicted(p, w); end;
  end;
  pipes[p].ways[w].valid := true;
  pipes[p].ways[w].key := f.key;
  pipes[p].ways[w].version := f.version;
  pipes[p].ways[w].stale := stale_fill;
  pipes[p].ways[w].age := f.age;
  if STALE_AT_INSTALL then pipes[p].fetch[f.key] := IDLE; end;
  release(p, f.key, stale_fill);
  start_replay(p);
end;

-- ------------------------------------------------------------------
-- Start states, one per key placement
-- ------------------------------------------------------------------

ruleset c: 0..1 do
  startstate "reset"
  begin
    config := c;
    for k: key_t do
      tag_word[k] := false;
      miss[k].state := FREE;
      miss[k].sticky := false;
      undefine miss[k].age;
      undefine miss[k].pipe;
      updates[k] := 0;
    end;
    for i: 0..1 do
      rmw[i].op := NONE;
      undefine rmw[i].key;
      undefine rmw[i].word;
      undefine rmw[i].age;
    end;
    command.valid := false;
    undefine command.key;
    for p: pipe_t do
      undefine fetches[p].entry;
      fetches[p].count := 0;
      credits[p] := CLEAR_DEPTH;
      for w: way_t do
        pipes[p].ways[w].valid := false;
        undefine pipes[p].ways[w].key;
        undefine pipes[p].ways[w].version;
        pipes[p].ways[w].stale := false;
        undefine pipes[p].ways[w].age;
      end;
      for k: key_t do pipes[p].fetch[k] := IDLE; end;
      undefine pipes[p].channel;
      pipes[p].channel_count := 0;
      undefine pipes[p].fills;
      pipes[p].fill_count := 0;
      undefine pipes[p].clears;
      pipes[p].clear_count := 0;
      undefine pipes[p].parked;
      pipes[p].parked_count := 0;
      pipes[p].round := 0;
      pipes[p].blocked := false;
      pipes[p].rerun := false;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Host and software
-- ------------------------------------------------------------------

-- Software rewrites the entry, then sends the invalidate
ruleset k: key_t do
  rule "software invalidate"
    !command.valid
  ==>
  begin
    assert updates[k] < 2 "more than two invalidates of one key in flight";
    updates[k] := updates[k] + 1;
    command.valid := true;
    command.key := k;
  end;
end;

-- Reads are answered in any order, with the entry as it was when the read
-- was issued (newer data never breaks a property that older data keeps)
ruleset k: key_t do
  rule "host answers read"
    miss[k].state = READING
  ==>
  begin
    miss[k].state := RETURNED;
  end;
end;

-- ------------------------------------------------------------------
-- Home
-- ------------------------------------------------------------------

ruleset p: pipe_t do
  rule "home looks up fetch"
    fetches[p].count > 0 & !set_locked()
  ==>
  var k: key_t;
  begin
    k := fetches[p].entry[0];
    for i: 0..KEYS-1 do
      if i+1 < fetches[p].count then
        fetches[p].entry[i] := fetches[p].entry[i+1];
      else
        undefine fetches[p].entry[i];
      end;
    end;
    fetches[p].count := fetches[p].count - 1;

    if tag_word[k] then
      send_fill(p, k, backing[k]);
    else
      assert miss[k].state = FREE "fetch for a key with a host read in flight";
      miss[k].state := READING;
      miss[k].sticky := false;
      miss[k].age := fresh(updates[k] + 1);
      miss[k].pipe := p;
    end;
  end;
end;

-- Data of an entry marked by an invalidate is passed to the pipeline
-- without an install
ruleset k: key_t do
  rule "home takes host data"
    miss[k].state = RETURNED
    & ((STICKY_MISS & miss[k].sticky) | (!set_locked() & free_rmw() != 2))
  ==>
  var i: 0..1;
  begin
    if STICKY_MISS & miss[k].sticky then
      send_fill(miss[k].pipe, k, miss[k].age);
      miss[k].state := FREE;
      miss[k].sticky := false;
      undefine miss[k].age;
      undefine miss[k].pipe;
    else
      i := free_rmw();
      rmw[i].op := INSTALL;
      rmw[i].key := k;
      rmw[i].word := tag_word;
      rmw[i].age := miss[k].age;
      miss[k].state := INSTALLING;
    end;
  end;
end;

rule "home accepts invalidate"
  command.valid & (!CLEAR_CREDITS | credits[owner(command.key)] > 0)
  & !set_locked() & free_rmw() != 2
==>
var i: 0..1;
begin
  if credits[owner(command.key)] > 0 then
    credits[owner(command.key)] := credits[owner(command.key)] - 1;
  end;
  i := free_rmw();
  rmw[i].op := INVALIDATE;
  rmw[i].key := command.key;
  rmw[i].word := tag_word;
  command.valid := false;
  undefine command.key;
end;

ruleset i: 0..1 do
  rule "home writes tag word"
    rmw[i].op != NONE
  ==>
  var k: key_t;
  var o: pipe_t;
  begin
    k := rmw[i].key;
    tag_word := rmw[i].word;
    if rmw[i].op = INSTALL then
      tag_word[k] := true;
      backing[k] := rmw[i].age;
      send_fill(miss[k].pipe, k, rmw[i].age);
      miss[k].state := FREE;
      miss[k].sticky := false;
      undefine miss[k].age;
      undefine miss[k].pipe;
    else
      tag_word[k] := false;
      if HOME_SET_LOCK then undefine backing[k]; end;
      if miss[k].state != FREE then miss[k].sticky := true; end;

      -- Broadcast, written into every replica at one edge. The fetch of
      -- the key is marked stale and its waiting accesses early.
      version_step();
      o := owner(k);
      assert pipes[o].clear_count < CLEAR_DEPTH "tag clear without a credit";
      pipes[o].clears[pipes[o].clear_count] := k;
      pipes[o].clear_count := pipes[o].clear_count + 1;
      if pipes[o].fetch[k] = OUTSTANDING | (!MARK_EARLY_ONCE & pipes[o].fetch[k] = STALE) then
        mark_early(o, k);
      end;
      if pipes[o].fetch[k] = OUTSTANDING then pipes[o].fetch[k] := STALE; end;

      -- Invalidate complete
      update_copies(k, true, 0);
      updates[k] := updates[k] - 1;
    end;
    rmw[i].op := NONE;
    undefine rmw[i].key;
    undefine rmw[i].word;
    undefine rmw[i].age;
  end;
end;

-- ------------------------------------------------------------------
-- Pipelines
-- ------------------------------------------------------------------

ruleset p: pipe_t; k: key_t; q: port_t do
  rule "access arrives"
    (owner(k) = p | !STEER_BY_OWNER) & pipes[p].round = 0
    & pipes[p].parked_count < REPLAY_DEPTH
  ==>
  var a: access_t;
  var parked: boolean;
  begin
    a.port := q;
    a.key := k;
    a.seq := pending(p, q);
    a.wait := false;
    a.early := false;
    a.forced := false;
    a.waits := 0;
    a.lost := 0;
    parked := lookup(p, a, BUCKET_RULE & pipes[p].parked_count > 0);
  end;
end;

ruleset p: pipe_t do
  rule "replay parked access"
    pipes[p].round > 0
  ==>
  var a: access_t;
  begin
    a := pipes[p].parked[0];
    for i: 0..REPLAY_DEPTH-1 do
      if i+1 < pipes[p].parked_count then
        pipes[p].parked[i] := pipes[p].parked[i+1];
      else
        undefine pipes[p].parked[i];
      end;
    end;
    pipes[p].parked_count := pipes[p].parked_count - 1;
    pipes[p].round := pipes[p].round - 1;

    -- An access still waiting on its fetch stays parked as it is
    if a.wait then
      pipes[p].parked[pipes[p].parked_count] := a;
      pipes[p].parked_count := pipes[p].parked_count + 1;
      pipes[p].blocked := true;
    elsif lookup(p, a, BUCKET_RULE & pipes[p].blocked) then
      pipes[p].blocked := true;
    end;

    if pipes[p].round = 0 then
      pipes[p].blocked := false;
      if pipes[p].rerun then
        pipes[p].rerun := false;
        pipes[p].round := pipes[p].parked_count;
      end;
    end;
  end;
end;

ruleset p: pipe_t do
  rule "fill arrives"
    !STALE_AT_INSTALL & pipes[p].channel_count > 0
  ==>
  var f: fill_t;
  begin
    f := pipes[p].channel[0];
    for i: 0..FILL_DEPTH-1 do
      if i+1 < pipes[p].channel_count then
        pipes[p].channel[i] := pipes[p].channel[i+1];
      else
        undefine pipes[p].channel[i];
      end;
    end;
    pipes[p].channel_count := pipes[p].channel_count - 1;

    if pipes[p].fetch[f.key] = STALE then
      pipes[p].fetch[f.key] := OUTSTANDING;
      send_fetch(p, f.key);
      refetch(p, f.key);
    else
      assert pipes[p].fetch[f.key] = OUTSTANDING "fill without an outstanding fetch";
      pipes[p].fetch[f.key] := IDLE;
      assert pipes[p].fill_count < FILL_DEPTH "fill queue overflow";
      pipes[p].fills[pipes[p].fill_count] := f;
      pipes[p].fill_count := pipes[p].fill_count + 1;
    end;
  end;
end;

-- The victim v may be any way, since the fills of other sets move the
-- round-robin pointer that the sets of a pipeline share.
ruleset p: pipe_t; v: way_t do
  rule "fill installs"
    pipes[p].fill_count > 0
    & (v = 0 | (way_of(p, pipes[p].fills[0].key) = WAYS & free_way(p) = WAYS))
  ==>
  var f: fill_t;
  begin
    f := pipes[p].fills[0];
    for i: 0..FILL_DEPTH-1 do
      if i+1 < pipes[p].fill_count then
        pipes[p].fills[i] := pipes[p].fills[i+1];
      else
        undefine pipes[p].fills[i];
      end;
    end;
    pipes[p].fill_count := pipes[p].fill_count - 1;

    -- A stale fill is written with the stale bit set
    if !STALE_AT_INSTALL then
      install(p, f, v, false);
    elsif pipes[p].fetch[f.key] = STALE & !WRITE_STALE_FILL then
      pipes[p].fetch[f.key] := OUTSTANDING;
      send_fetch(p, f.key);
      refetch(p, f.key);
    else
      assert pipes[p].fetch[f.key] != IDLE "fill without an outstanding fetch";
      install(p, f, v, pipes[p].fetch[f.key] = STALE);
    end;
  end;
end;

ruleset p: pipe_t do
  rule "tag clear"
    pipes[p].clear_count > 0
  ==>
  var k: key_t;
  var w: 0..WAYS;
  begin
    k := pipes[p].clears[0];
    for i: 0..CLEAR_DEPTH-1 do
      if i+1 < pipes[p].clear_count then
        pipes[p].clears[i] := pipes[p].clears[i+1];
      else
        undefine pipes[p].clears[i];
      end;
    end;
    pipes[p].clear_count := pipes[p].clear_count - 1;

    -- The stale bit is set and the key kept
    w := way_of(p, k);
    if OWNER_TAG_CLEAR & w != WAYS then
      if STALE_TAG_CLEAR then
        pipes[p].ways[w].stale := true;
      else
        pipes[p].ways[w].valid := false;
        undefine pipes[p].ways[w].key;
        undefine pipes[p].ways[w].version;
        pipes[p].ways[w].stale := false;
        undefine pipes[p].ways[w].age;
      end;
    end;

    assert credits[p] < CLEAR_DEPTH "clear done without a credit taken";
    credits[p] := credits[p] + 1;
  end;
end;

-- A fill of a key outside the model takes the way
ruleset p: pipe_t; w: way_t do
  rule "other key evicts way"
    pipes[p].ways[w].valid
  ==>
  begin
    evicted(p, w);
    pipes[p].ways[w].valid := false;
    undefine pipes[p].ways[w].key;
    undefine pipes[p].ways[w].version;
    pipes[p].ways[w].stale := false;
    undefine pipes[p].ways[w].age;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "key fetched and installed only by its owning pipeline"
  forall p: pipe_t do
    (forall w: way_t do
       pipes[p].ways[w].valid -> owner(pipes[p].ways[w].key) = p
     end)
    & (forall k: key_t do
         p != owner(k) -> pipes[p].fetch[k] = IDLE
       end)
  end;

invariant "key installed in one way at most"
  forall p: pipe_t do forall w1: way_t do forall w2: way_t do
    (w1 != w2 & pipes[p].ways[w1].valid & pipes[p].ways[w2].valid)
      -> pipes[p].ways[w1].key != pipes[p].ways[w2].key
  end end end;

-- Every fetch that is not idle has exactly one request, read or fill on its way
function fetch_tokens(p: pipe_t; k: key_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: 0..KEYS-1 do
    if i < fetches[p].count then
      if fetches[p].entry[i] = k then n := n + 1; end;
    end;
  end;
  if miss[k].state = READING | miss[k].state = RETURNED then
    if miss[k].pipe = p then n := n + 1; end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < pipes[p].fill_count then
      if pipes[p].fills[i].key = k then n := n + 1; end;
    end;
    if i < pipes[p].channel_count then
      if pipes[p].channel[i].key = k then n := n + 1; end;
    end;
  end;
  for i: 0..1 do
    if rmw[i].op = INSTALL then
      if rmw[i].key = k & miss[k].pipe = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every outstanding fetch has one request, read or fill on its way"
  forall k: key_t do
      (pipes[owner(k)].fetch[k] = IDLE) = (fetch_tokens(owner(k), k) = 0)
      & fetch_tokens(owner(k), k) <= 1
    end;

-- Parked accesses are woken by a replay in progress or a fill to come
invariant "no parked access is left without a wake-up"
  forall p: pipe_t do
    (pipes[p].parked_count > 0
      -> (pipes[p].round > 0
          | pipes[p].fill_count > 0
          | exists i: 0..REPLAY_DEPTH-1 do
              i < pipes[p].parked_count
              & pipes[p].fetch[pipes[p].parked[i].key] != IDLE
            end))
    & forall i: 0..REPLAY_DEPTH-1 do
        (i < pipes[p].parked_count & pipes[p].parked[i].wait)
          -> pipes[p].fetch[pipes[p].parked[i].key] != IDLE
      end
  end;

liveness "every parked access is answered"
  !CHECK_LIVENESS | forall p: pipe_t do pipes[p].parked_count = 0 end;
