const
  LANE_COUNT: 2;
  PAGE_COUNT: 2;          -- pages of lane 0, on one cache index; lane 1 uses page 0 alone
  KEY_COUNT: 2;
  COUNTER_MAX: 2;         -- stands for a counter of all ones
  SLOT_COUNT: 4;          -- requests and responses in flight, stale ones included
  RESET_COUNT: 1;
  FAILURE_COUNT: 1;       -- error responses from the table
  PEER_RESET: true;       -- the table port drops its requests and responses at a core reset
  SAME_KEY_COMMIT: false; -- software may commit the key that is in use

type
  lane_t: 0..LANE_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  key_t: scalarset(KEY_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  counter_t: 0..COUNTER_MAX;

  state_t: enum { IDLE, EVICT_WAIT, READ_WAIT, FLUSH_WAIT, PURGE_WAIT };

  entry_t: record
    valid: boolean;
    dirty: boolean;
    tag: page_t;
    counter: counter_t;
  end;

  message_t: record
    response: boolean;    -- false while the table holds the request
    lane: lane_t;
    page: page_t;
    write: boolean;
    data: counter_t;
    failed: boolean;
    table: key_t;         -- table of the key in use when it was sent
    stale: boolean;       -- sent before the last core reset
  end;

  lane_record_t: record
    state: state_t;
    entry: entry_t;
    page: page_t;         -- page of the record in progress
    request: page_t;      -- page in the tag of the outstanding request
    flush: boolean;       -- flush descriptor queued
    purge: boolean;       -- purge descriptor queued
  end;

var
  lanes: array [lane_t] of lane_record_t;
  network: array [slot_t] of message_t;
  table: array [key_t] of array [lane_t] of array [page_t] of counter_t;
  used: array [lane_t] of array [page_t] of counter_t;  -- last counter used under the key in use
  burned: array [key_t] of boolean;
  key_valid: boolean;
  key: key_t;
  commit_pending: boolean;
  next_key: key_t;
  resets: 0..RESET_COUNT;
  failures: 0..FAILURE_COUNT;

-- HELPERS

function empty(s: slot_t): boolean;
begin
  return isundefined(network[s].lane);
end;

procedure send(l: lane_t; write: boolean; p: page_t; data: counter_t);
var sent: boolean;
begin
  sent := false;
  for s: slot_t do
    if !sent & empty(s) then
      network[s].response := false;
      network[s].lane := l;
      network[s].page := p;
      network[s].write := write;
      if write then network[s].data := data; end;
      network[s].table := key;
      network[s].stale := false;
      sent := true;
    end;
  end;
  assert sent "network full";
  lanes[l].request := p;
end;

procedure clear_entry(l: lane_t);
begin
  lanes[l].entry.valid := false;
  lanes[l].entry.dirty := false;
  undefine lanes[l].entry.tag;
  undefine lanes[l].entry.counter;
end;

procedure finish(l: lane_t);
begin
  lanes[l].state := IDLE;
  undefine lanes[l].page;
  undefine lanes[l].request;
end;

-- A counter of all ones is left as it is and the record gets an error trailer.
procedure use_counter(l: lane_t);
var next: counter_t;
begin
  if lanes[l].entry.counter != COUNTER_MAX then
    next := lanes[l].entry.counter + 1;
    assert next > used[l][lanes[l].entry.tag] "counter used twice under one key";
    used[l][lanes[l].entry.tag] := next;
    lanes[l].entry.counter := next;
    lanes[l].entry.dirty := true;
  end;
end;

procedure flush_done(l: lane_t; failed: boolean);
begin
  if !failed then
    for p: page_t do
      assert table[key][l][p] = used[l][p] "flush finished with a counter missing from the table";
    end;
  end;
  lanes[l].flush := false;
end;

-- A key that comes back finds every counter it used in its table, because the invariant below
-- held for it up to the end of its purge.
procedure take_key(k: key_t);
begin
  assert !burned[k] "commit ends on a key that lost a counter";
  key := k;
  key_valid := true;
  for l: lane_t do
    for p: page_t do
      used[l][p] := table[k][l][p];
    end;
  end;
end;

procedure purge_done(l: lane_t);
var all_done: boolean;
begin
  clear_entry(l);
  lanes[l].purge := false;
  all_done := true;
  for m: lane_t do
    if lanes[m].purge then all_done := false; end;
  end;
  if all_done then
    if burned[key] then
      undefine table[key];
    end;
    take_key(next_key);
    undefine next_key;
    commit_pending := false;
  end;
end;

procedure write_back(l: lane_t; wait: state_t);
begin
  send(l, true, lanes[l].entry.tag, lanes[l].entry.counter);
  lanes[l].state := wait;
end;

-- LANE OPERATIONS

ruleset l: lane_t; p: page_t do
  rule "record"
    key_valid & !commit_pending & lanes[l].state = IDLE & !lanes[l].flush & !lanes[l].purge
    & (l = 0 | p = 0)
  ==>
  begin
    if lanes[l].entry.valid & lanes[l].entry.tag = p then
      use_counter(l);
    elsif lanes[l].entry.valid & lanes[l].entry.dirty then
      write_back(l, EVICT_WAIT);
      lanes[l].page := p;
    else
      send(l, false, p, 0);
      lanes[l].page := p;
      lanes[l].state := READ_WAIT;
    end;
  end;
end;

ruleset l: lane_t do
  rule "flush step"
    lanes[l].state = IDLE & lanes[l].flush
  ==>
  begin
    if lanes[l].entry.valid & lanes[l].entry.dirty then
      write_back(l, FLUSH_WAIT);
    else
      flush_done(l, false);
    end;
  end;

  rule "purge step"
    lanes[l].state = IDLE & lanes[l].purge & !lanes[l].flush
  ==>
  begin
    if lanes[l].entry.valid & lanes[l].entry.dirty then
      write_back(l, PURGE_WAIT);
    else
      purge_done(l);
    end;
  end;
end;

-- RESPONSES AT THE LANE

ruleset s: slot_t do
  rule "response"
    !empty(s) & network[s].response
  ==>
  var l: lane_t;
      m: message_t;
      matches: boolean;
  begin
    m := network[s];
    l := m.lane;
    undefine network[s];
    matches := lanes[l].state != IDLE & lanes[l].request = m.page;

    if !matches then
      -- a lane drops a response that does not carry its request's tag
      assert m.stale "response the lane did not expect";
    else
      assert !m.stale "stale response taken for a new request";
      assert m.write = (lanes[l].state != READ_WAIT) "response of the wrong kind";

      switch lanes[l].state
      case EVICT_WAIT:
        if m.failed then
          finish(l);
        else
          send(l, false, lanes[l].page, 0);
          lanes[l].state := READ_WAIT;
        end;
      case READ_WAIT:
        if !m.failed then
          lanes[l].entry.valid := true;
          lanes[l].entry.dirty := false;
          lanes[l].entry.tag := m.page;
          lanes[l].entry.counter := m.data;
          use_counter(l);
        end;
        finish(l);
      case FLUSH_WAIT:
        if !m.failed then
          lanes[l].entry.dirty := false;
        end;
        finish(l);
        flush_done(l, m.failed);
      case PURGE_WAIT:
        if m.failed then
          -- the counter is lost with the entry, so the old key must never come back
          burned[key] := true;
        end;
        finish(l);
        purge_done(l);
      end;
    end;
  end;
end;

-- TABLE

ruleset s: slot_t; fail: boolean do
  rule "table"
    !empty(s) & !network[s].response & (!fail | failures < FAILURE_COUNT)
  ==>
  var m: message_t;
  begin
    m := network[s];
    if !fail & !isundefined(table[m.table][m.lane][m.page]) then
      if m.write then
        table[m.table][m.lane][m.page] := m.data;
      else
        m.data := table[m.table][m.lane][m.page];
      end;
    end;
    if m.write | fail then
      m.data := 0;
    end;
    m.failed := fail;
    if fail then
      failures := failures + 1;
    end;
    m.response := true;
    if PEER_RESET & m.stale then
      undefine network[s];
    else
      network[s] := m;
    end;
  end;
end;

-- SOFTWARE

rule "flush"
  key_valid & !commit_pending & forall l: lane_t do !lanes[l].flush end
==>
begin
  for l: lane_t do
    lanes[l].flush := true;
  end;
end;

ruleset k: key_t do
  rule "commit"
    !burned[k] & !commit_pending & (SAME_KEY_COMMIT | !key_valid | k != key)
  ==>
  begin
    if key_valid then
      commit_pending := true;
      next_key := k;
      for l: lane_t do
        lanes[l].purge := true;
      end;
    else
      take_key(k);
    end;
  end;

  -- a new key with a zeroed table of its own takes the place of a burned one
  rule "new key"
    burned[k] & !(key_valid & key = k)
    & forall s: slot_t do empty(s) | network[s].table != k end
  ==>
  begin
    burned[k] := false;
    for l: lane_t do
      for p: page_t do
        table[k][l][p] := 0;
      end;
    end;
  end;
end;

rule "core reset"
  resets < RESET_COUNT
==>
begin
  resets := resets + 1;
  if key_valid then
    burned[key] := true;
    undefine table[key];
  end;
  undefine used;
  key_valid := false;
  undefine key;
  commit_pending := false;
  undefine next_key;
  for l: lane_t do
    clear_entry(l);
    finish(l);
    lanes[l].flush := false;
    lanes[l].purge := false;
  end;
  for s: slot_t do
    if !empty(s) then
      -- a request the table had taken may still be carried out, but only on the table of a
      -- key that is now burned, so it is left out
      if PEER_RESET then
        undefine network[s];
      else
        network[s].stale := true;
      end;
    end;
  end;
end;

startstate
begin
  undefine lanes;
  undefine network;
  for l: lane_t do
    clear_entry(l);
    finish(l);
    lanes[l].flush := false;
    lanes[l].purge := false;
  end;
  for k: key_t do
    burned[k] := false;
    for l: lane_t do
      for p: page_t do
        table[k][l][p] := 0;
      end;
    end;
  end;
  undefine used;
  key_valid := false;
  undefine key;
  commit_pending := false;
  undefine next_key;
  resets := 0;
  failures := 0;
end;

-- PROPERTIES

invariant "one request a lane"
  forall l: lane_t do
    (lanes[l].state = IDLE) =
      forall s: slot_t do empty(s) | network[s].stale | network[s].lane != l end
    & forall s: slot_t do forall t: slot_t do
        s = t | empty(s) | empty(t) | network[s].stale | network[t].stale
        | network[s].lane != l | network[t].lane != l
      end end
  end;

invariant "table never ahead of use"
  key_valid -> forall l: lane_t do forall p: page_t do
    table[key][l][p] <= used[l][p]
  end end;

-- the newest counter of every page of the key in use is in the cache, in flight or in the table
invariant "newest counter kept"
  (key_valid & !burned[key]) ->
  forall l: lane_t do forall p: page_t do
    (lanes[l].entry.valid & lanes[l].entry.dirty & lanes[l].entry.tag = p)
    | used[l][p] = table[key][l][p]
    | exists s: slot_t do
        !empty(s) & !network[s].stale & network[s].write & !network[s].response
        & network[s].lane = l & network[s].page = p & network[s].data = used[l][p]
      end
  end end;

liveness "lanes can go idle with no commit pending"
  !commit_pending & forall l: lane_t do lanes[l].state = IDLE end;
