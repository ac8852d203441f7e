const
  ENTRY_COUNT: 2;         -- cache indices, both swept after reset
  PAGE_COUNT: 2;          -- pages, both on index 0
  COUNTER_MAX: 2;         -- stands for a counter of all ones
  QUEUE_DEPTH: 4;         -- descriptor credits
  RESET_COUNT: 2;
  FAILURE_COUNT: 2;
  CREDIT_AFTER_SWEEP: true;
  PEER_RESET: true;       -- the table port drops its request and response at a core reset

type
  index_t: 0..ENTRY_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  counter_t: 0..COUNTER_MAX;
  depth_t: 0..QUEUE_DEPTH;

  operation_t: enum { LOOKUP, FLUSH, PURGE };
  step_t: enum { SWEEP, IDLE, READ, COMPARE, WRITE, EVICT_SEND, EVICT_WAIT, FETCH_SEND, FETCH_WAIT,
                 STEP_SEND, STEP_WAIT, STEP_WRITE };
  port_t: enum { EMPTY, HELD, ANSWERED };

  entry_t: record
    valid: boolean;
    dirty: boolean;
    tag: page_t;
    counter: counter_t;
  end;

  descriptor_t: record
    operation: operation_t;
    page: page_t;
  end;

  request_t: record
    write: boolean;
    page: page_t;
    data: counter_t;
    failed: boolean;
  end;

var
  sram: array [index_t] of entry_t;
  scrubbed: array [index_t] of boolean;      -- model only
  queue: array [0..QUEUE_DEPTH-1] of descriptor_t;
  queued: depth_t;
  credits: depth_t;
  step: step_t;
  operation: operation_t;
  page: page_t;
  index: index_t;
  sram_out: entry_t;                          -- registered SRAM read data
  work: entry_t;                              -- entry being updated
  step_failed: boolean;
  operation_failed: boolean;
  request: request_t;                         -- lane output register
  request_valid: boolean;
  port: port_t;
  port_request: request_t;
  response: request_t;                        -- lane input register
  response_valid: boolean;
  table: array [page_t] of counter_t;
  used: array [page_t] of counter_t;
  commit_pending: boolean;
  resets: 0..RESET_COUNT;
  failures: 0..FAILURE_COUNT;

-- HELPERS

procedure start_sweep();
begin
  undefine sram;
  for i: index_t do scrubbed[i] := false; end;
  undefine queue;
  queued := 0;
  credits := (CREDIT_AFTER_SWEEP ? 0 : QUEUE_DEPTH);
  step := SWEEP;
  undefine operation;
  undefine page;
  index := 0;
  undefine sram_out;
  undefine work;
  undefine step_failed;
  undefine operation_failed;
  undefine request;
  request_valid := false;
  port := EMPTY;
  undefine port_request;
  undefine response;
  response_valid := false;
  for p: page_t do
    table[p] := 0;
    used[p] := 0;
  end;
  commit_pending := false;
end;

function index_of(p: page_t): index_t;
begin
  return 0;
end;

procedure send(write: boolean; p: page_t; data: counter_t);
begin
  request.write := write;
  request.page := p;
  if write then request.data := data; end;
  request_valid := true;
end;

procedure finish();
var was_flush: boolean;
    was_purge: boolean;
begin
  was_flush := operation = FLUSH;
  was_purge := operation = PURGE;
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
  credits := credits + 1;
  step := IDLE;
  undefine operation;
  undefine page;
  index := 0;
  undefine sram_out;
  undefine work;
  undefine step_failed;
  if was_flush then
    for p: page_t do
      assert table[p] = used[p] | operation_failed "flush finished with a counter missing from the table";
    end;
  end;
  if was_purge then
    -- the next key starts from a zeroed table of its own
    for p: page_t do
      table[p] := 0;
      used[p] := 0;
    end;
    commit_pending := false;
  end;
  undefine operation_failed;
end;

-- Walk to the next index of a flush or purge, or finish.
procedure next_index();
begin
  if index = ENTRY_COUNT - 1 then
    finish();
  else
    index := index + 1;
    step := READ;
    undefine sram_out;
    undefine work;
    step_failed := false;
  end;
end;

procedure use_counter();
begin
  if work.counter != COUNTER_MAX then
    work.counter := work.counter + 1;
    work.dirty := true;
    assert work.counter > used[work.tag] "counter used twice";
    used[work.tag] := work.counter;
  end;
end;

-- CLOCK EDGE

ruleset deliver: boolean; blocked: boolean; arrival: 0..PAGE_COUNT + 1 do
  rule "clock"
    (!deliver | port = ANSWERED)
    & (arrival = 0 | (credits > 0 & !commit_pending))
  ==>
  var matches: boolean;
      consumed: boolean;
  begin
    consumed := response_valid & (step = EVICT_WAIT | step = FETCH_WAIT | step = STEP_WAIT);

    -- unit
    switch step
    case SWEEP:
      sram[index].valid := false;
      sram[index].dirty := false;
      scrubbed[index] := true;
      if index = ENTRY_COUNT - 1 then
        step := IDLE;
        index := 0;
        if CREDIT_AFTER_SWEEP then credits := QUEUE_DEPTH; end;
      else
        index := index + 1;
      end;
    case IDLE:
      if queued > 0 then
        operation := queue[0].operation;
        if operation = LOOKUP then
          page := queue[0].page;
          index := index_of(page);
        else
          index := 0;
        end;
        step := READ;
        step_failed := false;
        operation_failed := false;
      end;
    case READ:
      assert scrubbed[index] "entry read before the reset sweep wrote it";
      sram_out := sram[index];
      step := COMPARE;
    case COMPARE:
      work := sram_out;
      if operation = LOOKUP then
        if work.valid & work.tag = page then
          use_counter();
          step := WRITE;
        elsif work.valid & work.dirty then
          step := EVICT_SEND;
        else
          step := FETCH_SEND;
        end;
      elsif work.valid & work.dirty then
        step := STEP_SEND;
      elsif operation = PURGE & work.valid then
        step := STEP_WRITE;
      else
        next_index();
      end;
    case WRITE:
      sram[index] := work;
      finish();
    case EVICT_SEND:
      if !request_valid then
        send(true, work.tag, work.counter);
        step := EVICT_WAIT;
      end;
    case FETCH_SEND:
      if !request_valid then
        send(false, page, 0);
        step := FETCH_WAIT;
      end;
    case STEP_SEND:
      if !request_valid then
        send(true, work.tag, work.counter);
        step := STEP_WAIT;
      end;
    case STEP_WRITE:
      if operation = PURGE then
        sram[index].valid := false;
        sram[index].dirty := false;
        undefine sram[index].tag;
        undefine sram[index].counter;
      elsif !step_failed then
        sram[index].dirty := false;
      end;
      next_index();
    case EVICT_WAIT, FETCH_WAIT, STEP_WAIT:
      if response_valid then
        matches := response.page = (step = FETCH_WAIT ? page : work.tag)
                   & response.write = (step != FETCH_WAIT);
        assert matches "response the unit did not expect";
        switch step
        case EVICT_WAIT:
          if response.failed then
            -- the victim stays valid and dirty, nothing is written
            finish();
          else
            step := FETCH_SEND;
          end;
        case FETCH_WAIT:
          if response.failed then
            finish();
          else
            work.valid := true;
            work.dirty := false;
            work.tag := page;
            work.counter := response.data;
            use_counter();
            step := WRITE;
          end;
        case STEP_WAIT:
          step_failed := response.failed;
          operation_failed := operation_failed | response.failed;
          step := STEP_WRITE;
        end;
      end;
    end;

    assert consumed | !response_valid "response with no request waiting";
    response_valid := false;
    undefine response;

    -- output register to the port, in a cycle no grant claims
    if request_valid & !blocked & port = EMPTY then
      port := HELD;
      port_request := request;
      request_valid := false;
      undefine request;
    end;

    -- counter response from the top
    if deliver then
      response := port_request;
      response_valid := true;
      port := EMPTY;
      undefine port_request;
    end;

    -- descriptor from the top
    if arrival > 0 then
      assert queued < QUEUE_DEPTH "descriptor queue overflow";
      if arrival <= PAGE_COUNT then
        queue[queued].operation := LOOKUP;
        queue[queued].page := arrival - 1;
      else
        queue[queued].operation := FLUSH;
      end;
      queued := queued + 1;
      credits := credits - 1;
    end;
  end;
end;

-- TABLE

ruleset fail: boolean do
  rule "table"
    port = HELD & (!fail | failures < FAILURE_COUNT)
  ==>
  begin
    if fail then
      failures := failures + 1;
      port_request.data := 0;
    elsif port_request.write then
      table[port_request.page] := port_request.data;
      port_request.data := 0;
    else
      port_request.data := table[port_request.page];
    end;
    port_request.failed := fail;
    port := ANSWERED;
  end;
end;

-- SOFTWARE

rule "commit"
  !commit_pending & step = IDLE & queued = 0 & credits = QUEUE_DEPTH
==>
begin
  commit_pending := true;
  queue[0].operation := PURGE;
  queued := 1;
  credits := credits - 1;
end;

rule "core reset"
  resets < RESET_COUNT
==>
var kept: port_t;
    kept_request: request_t;
begin
  resets := resets + 1;
  kept := port;
  kept_request := port_request;
  start_sweep();
  if !PEER_RESET then
    port := kept;
    port_request := kept_request;
  end;
end;

startstate
begin
  resets := 0;
  failures := 0;
  start_sweep();
end;

-- PROPERTIES

invariant "one request outstanding"
  (request_valid ? 1 : 0) + (port != EMPTY ? 1 : 0) + (response_valid ? 1 : 0) <= 1;

invariant "table never ahead of use"
  forall p: page_t do table[p] <= used[p] end;

liveness "the unit can go idle with nothing queued"
  step = IDLE & queued = 0;
