-- SIZES
const
  LINKS: 2;
  MODULES: 2;
  QUEUES: 4;
  ENTRIES: 2;
  WINDOW: 1;
  SEQ_MOD: 4;
  TICK_MOD: 8;
  TICK_HALF: 3;
  QUARTER: TICK_MOD / 4;
  TICK_LAST: 2;
  GAP_THRESHOLD: 0;
  HIGH_MARK: 1;
  CHASE_DONE: 4;

-- CONFIGURATIONS
  -- flow 1 in module 0, so two entries share a queue
  SHARED_QUEUE: false;
  -- one flow, no toggles, and a time base that runs on and wraps instead of stopping at TICK_LAST
  RUNNING_TIME: false;
  -- one flow of four descriptors on a store of two, so that E - D can wrap, and link 0 toggles
  SEQ_WRAP: false;
  FLOWS: (RUNNING_TIME | SEQ_WRAP) ? 1 : 2;
  HANDLES: SEQ_WRAP ? 4 : 3;
  STORE: SEQ_WRAP ? 2 : HANDLES;
  DEFERRED_LIMIT: SEQ_WRAP ? SEQ_MOD / 4 : HANDLES;
  CONFIG_CHANGES: RUNNING_TIME ? 0 : 2;

-- VARIANTS
  -- the decision compares its index with C3 only
  BYPASS_ONE_STAGE: false;
  -- the index leaves the module out, so flows of two modules share an entry
  INDEX_WITHOUT_MODULE: false;
  -- an enqueue in the cycle of a last-descriptor pick links onto the departing tail
  NO_PICK_FORWARD: false;
  -- a drain counts as departed at once, even behind a send of its queue in the MAC
  DRAIN_COUNTED_AT_ONCE: false;
  -- a deferred drain counts together with the return that empties sent[q]
  DRAIN_COUNTED_WITH_RETURN: false;
  -- a queue takes enqueues however many drains it has deferred
  NO_DEFERRED_LIMIT: false;
  -- a reached mark is used however long ago it was taken
  MARK_AGE_UNCHECKED: false;

type
  value_t: -32..32;
  link_t: 0..LINKS-1;
  module_t: 0..MODULES-1;
  queue_t: 0..QUEUES-1;
  flow_t: 0..FLOWS-1;
  handle_t: 0..HANDLES-1;
  entry_index_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  tick_t: 0..TICK_MOD-1;
  quarter_t: 0..3;
  quarters_t: 0..2;
  count_t: 0..HANDLES;

  entry_t: record
    valid: boolean;
    link: link_t;
    last_seen: tick_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    flow: flow_t;
    handle: handle_t;
    data: entry_t;
  end;

  decision_t: record
    valid: boolean;
    enqueue: boolean;
    index: entry_index_t;
    entry: entry_t;
    queue: queue_t;
    handle: handle_t;
  end;

var
  now: tick_t;
  quarter_before: quarter_t;
  issued: count_t;
  changes_left: 0..CONFIG_CHANGES;

  -- flowlet table and pipeline
  ram: array [entry_index_t] of entry_t;
  c1: stage_t;
  c2: stage_t;
  c3: decision_t;
  c4: decision_t;

  -- queue_seq
  enq_count: array [queue_t] of seq_t;
  dep_count: array [queue_t] of seq_t;
  sent: array [queue_t] of 0..WINDOW;
  deferred: array [queue_t] of count_t;
  mark_seq: array [queue_t] of seq_t;
  mark_tick: array [queue_t] of tick_t;
  reached_tick: array [queue_t] of tick_t;
  mark_quarters: array [queue_t] of quarters_t;
  reached_quarters: array [queue_t] of quarters_t;

  -- link_load
  occupancy: array [link_t] of count_t;
  best: array [module_t] of 0..LINKS;
  link_down: array [link_t] of boolean;

  -- credits, credit-order FIFO of depth WINDOW, MAC
  credit: array [link_t] of 0..WINDOW;
  allowance_left: array [link_t] of 0..WINDOW;
  fifo_valid: array [link_t] of boolean;
  fifo_queue: array [link_t] of queue_t;
  fifo_handle: array [link_t] of handle_t;
  mac_owed: array [link_t] of 0..WINDOW;

  -- queue_state and next pointers (slot = handle)
  queue_length: array [queue_t] of count_t;
  head: array [queue_t] of handle_t;
  tail: array [queue_t] of handle_t;
  head_loaded: array [queue_t] of boolean;
  chase: array [queue_t] of 0..CHASE_DONE;
  chase_data: array [queue_t] of handle_t;
  next: array [handle_t] of handle_t;

  -- scoreboard
  shadow: array [entry_index_t] of entry_t;
  shadow_last: array [entry_index_t] of handle_t;
  departed: array [handle_t] of boolean;
  handle_queue: array [handle_t] of queue_t;
  handle_seq: array [handle_t] of seq_t;
  expected: array [queue_t] of array [count_t] of handle_t;
  expected_length: array [queue_t] of count_t;
  settled: array [queue_t] of 0..2;

-- HELPERS
function seq_wrap(x: value_t): seq_t;
begin
  return ((x % SEQ_MOD) + SEQ_MOD) % SEQ_MOD;
end;

function tick_wrap(x: value_t): tick_t;
begin
  return ((x % TICK_MOD) + TICK_MOD) % TICK_MOD;
end;

function module_of(f: flow_t): module_t;
begin
  if f = 0 | SHARED_QUEUE then
    return 0;
  end;
  return 1;
end;

-- New flowlets start on link 0, so with a shared queue link 0 toggles. Only then can one of three
-- descriptors drain behind an earlier send of its queue. The window-wrap sizes need the same.
function toggled_link(): link_t;
begin
  if SHARED_QUEUE | SEQ_WRAP then
    return 0;
  end;
  return 1;
end;

-- both flows fold to the same key bits
function index_of(f: flow_t): entry_index_t;
begin
  if INDEX_WITHOUT_MODULE then
    return 0;
  end;
  return f;
end;

function queue_of(l: link_t; m: module_t): queue_t;
begin
  return l * MODULES + m;
end;

function link_of(q: queue_t): link_t;
begin
  return q / MODULES;
end;

function outstanding(s: seq_t; q: queue_t): boolean;
begin
  return seq_wrap(s - dep_count[q]) < seq_wrap(enq_count[q] - dep_count[q]);
end;

function before_mark(last_seen: tick_t; q: queue_t): boolean;
var
  difference: tick_t;
begin
  difference := tick_wrap(reached_tick[q] - last_seen);
  return (MARK_AGE_UNCHECKED | reached_quarters[q] <= 1) & difference >= 1 & difference <= TICK_HALF;
end;

function quarters_after(count: quarters_t; crossing: boolean): quarters_t;
begin
  if crossing & count < 2 then
    return count + 1;
  end;
  return count;
end;

function closed(q: queue_t): boolean;
begin
  return !NO_DEFERRED_LIMIT & deferred[q] >= DEFERRED_LIMIT;
end;

-- An arrival waits while the store has no slot left for it, which stands for the input buffer and
-- in_ready. Descriptors in C1 and C2 hold a slot already.
function store_full(): boolean;
var
  used: value_t;
begin
  used := 0;
  for l: link_t do
    used := used + occupancy[l];
  end;
  if c1.valid then
    used := used + 1;
  end;
  if c2.valid then
    used := used + 1;
  end;
  return used >= STORE;
end;

function waiting(q: queue_t): value_t;
var
  count: value_t;
begin
  count := 0;
  for h: handle_t do
    if !isundefined(handle_queue[h]) then
      if handle_queue[h] = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function best_now(m: module_t): 0..LINKS;
var
  choice: 0..LINKS;
begin
  choice := LINKS;
  for l: link_t do
    if !link_down[l] & !closed(queue_of(l, m)) then
      if choice = LINKS then
        choice := l;
      elsif occupancy[l] < occupancy[choice] then
        choice := l;
      end;
    end;
  end;
  return choice;
end;

function eligible(q: queue_t): boolean;
begin
  return queue_length[q] > 0 & head_loaded[q] & (link_down[link_of(q)] | credit[link_of(q)] > 0);
end;

procedure depart(h: handle_t);
begin
  departed[h] := true;
  undefine handle_queue[h];
  undefine handle_seq[h];
end;

procedure shift_tick(var t: tick_t);
begin
  if !isundefined(t) then
    t := tick_wrap(t - QUARTER);
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.link;
  undefine e.last_seen;
  undefine e.seq;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.flow;
  undefine s.handle;
  undefine s.data;
end;

procedure clear_decision(var d: decision_t);
begin
  d.valid := false;
  undefine d.enqueue;
  undefine d.index;
  undefine d.entry;
  undefine d.queue;
  undefine d.handle;
end;

-- START
startstate "reset"
  now := 0;
  quarter_before := 0;
  issued := 0;
  changes_left := CONFIG_CHANGES;
  for i: entry_index_t do
    clear_entry(ram[i]);
    clear_entry(shadow[i]);
    undefine shadow_last[i];
  end;
  clear_stage(c1);
  clear_stage(c2);
  clear_decision(c3);
  clear_decision(c4);
  for q: queue_t do
    enq_count[q] := 0;
    dep_count[q] := 0;
    sent[q] := 0;
    deferred[q] := 0;
    mark_seq[q] := 0;
    mark_tick[q] := 0;
    reached_tick[q] := 0;
    mark_quarters[q] := 0;
    reached_quarters[q] := 0;
    queue_length[q] := 0;
    undefine head[q];
    undefine tail[q];
    head_loaded[q] := false;
    chase[q] := 0;
    undefine chase_data[q];
    undefine expected[q];
    expected_length[q] := 0;
    settled[q] := 2;
  end;
  for l: link_t do
    occupancy[l] := 0;
    link_down[l] := false;
    credit[l] := 0;
    allowance_left[l] := WINDOW;
    fifo_valid[l] := false;
    undefine fifo_queue[l];
    undefine fifo_handle[l];
    mac_owed[l] := WINDOW;
  end;
  for m: module_t do
    best[m] := 0;
  end;
  undefine next;
  for h: handle_t do
    departed[h] := false;
    undefine handle_queue[h];
    undefine handle_seq[h];
  end;
end;

-- ONE CLOCK CYCLE
-- arrival: FLOWS means none; pick: QUEUES means none; credit: LINKS means none
ruleset arrival: 0..FLOWS; tick: boolean; credit_link: 0..LINKS; pick: 0..QUEUES; toggle: boolean do
  rule "cycle"
    (arrival = FLOWS | (issued < HANDLES & !store_full()))
    & (!tick | RUNNING_TIME | now < TICK_LAST)
    & (credit_link = LINKS | mac_owed[credit_link] > 0)
    & (pick = QUEUES | eligible(pick))
    & (!toggle | changes_left > 0)
  ==>
  var
    crossing: boolean;
    e: entry_t;
    m: module_t;
    i: entry_index_t;
    q0: queue_t;
    target: 0..LINKS;
    decision: decision_t;
    next_enq_count: array [queue_t] of seq_t;
    next_sent: array [queue_t] of value_t;
    next_deferred: array [queue_t] of value_t;
    departures: array [queue_t] of count_t;
    next_occupancy: array [link_t] of value_t;
    next_ram: array [entry_index_t] of entry_t;
    read_data: entry_t;
    pick_last: boolean;
    picked: handle_t;
    l: link_t;
    q: queue_t;
    slot: handle_t;
    next_stage: stage_t;
  begin
    next_enq_count := enq_count;
    for j: queue_t do
      next_sent[j] := sent[j];
      next_deferred[j] := deferred[j];
      departures[j] := 0;
    end;
    for j: link_t do
      next_occupancy[j] := occupancy[j];
    end;
    next_ram := ram;

    -- C2 DECISION WITH BYPASS
    clear_decision(decision);
    if c2.valid then
      m := module_of(c2.flow);
      i := index_of(c2.flow);
      e := c2.data;
      if !BYPASS_ONE_STAGE & c4.valid & c4.enqueue & c4.index = i then
        e := c4.entry;
      end;
      if c3.valid & c3.enqueue & c3.index = i then
        e := c3.entry;
      end;
      assert e = shadow[i] "decision read a stale flowlet entry";

      if !e.valid then
        target := best[m];
      elsif link_down[e.link] then
        target := best[m];
      else
        q0 := queue_of(e.link, m);
        if (!outstanding(e.seq, q0) | before_mark(e.last_seen, q0))
           & (tick_wrap(now - e.last_seen) > GAP_THRESHOLD | occupancy[e.link] > HIGH_MARK) then
          assert departed[shadow_last[i]] "flowlet moved while its last packet is outstanding";
          target := best[m];
          if target = LINKS then
            target := e.link;
          end;
        else
          target := e.link;
        end;
      end;
      if target != LINKS then
        if closed(queue_of(target, m)) then
          target := LINKS;
        end;
      end;

      decision.valid := true;
      decision.index := i;
      decision.handle := c2.handle;
      if target = LINKS then
        decision.enqueue := false;
        depart(c2.handle);
      else
        decision.enqueue := true;
        q := queue_of(target, m);
        decision.queue := q;
        decision.entry.valid := true;
        decision.entry.link := target;
        decision.entry.last_seen := now;
        decision.entry.seq := enq_count[q];
        next_enq_count[q] := seq_wrap(enq_count[q] + 1);
        handle_queue[c2.handle] := q;
        handle_seq[c2.handle] := enq_count[q];
        next_occupancy[target] := next_occupancy[target] + 1;
        shadow[i] := decision.entry;
        shadow_last[i] := c2.handle;
      end;
    end;

    -- C3 WRITE-BACK, SAMPLED AT THIS EDGE
    if c3.valid & c3.enqueue then
      next_ram[c3.index] := c3.entry;
    end;

    -- D1 PICK
    pick_last := false;
    if pick != QUEUES then
      l := link_of(pick);
      picked := head[pick];
      assert picked = expected[pick][0] "pick out of queue order";
      for k: count_t do
        if k + 1 < expected_length[pick] then
          expected[pick][k] := expected[pick][k + 1];
        end;
      end;
      expected_length[pick] := expected_length[pick] - 1;
      undefine expected[pick][expected_length[pick]];
      next_occupancy[l] := next_occupancy[l] - 1;

      if link_down[l] then
        depart(picked);
        if DRAIN_COUNTED_AT_ONCE | (sent[pick] = 0 & deferred[pick] = 0) then
          departures[pick] := departures[pick] + 1;
        else
          next_deferred[pick] := next_deferred[pick] + 1;
        end;
      else
        assert !fifo_valid[l] "credit-order FIFO overflow";
        credit[l] := credit[l] - 1;
        fifo_valid[l] := true;
        fifo_queue[l] := pick;
        fifo_handle[l] := picked;
        next_sent[pick] := next_sent[pick] + 1;
        assert mac_owed[l] < WINDOW "frame beyond the MAC window";
        mac_owed[l] := mac_owed[l] + 1;
      end;

      head_loaded[pick] := false;
      if queue_length[pick] = 1 then
        pick_last := true;
        queue_length[pick] := 0;
        undefine head[pick];
        undefine tail[pick];
      else
        queue_length[pick] := queue_length[pick] - 1;
        chase[pick] := 1;
      end;
    end;

    -- NEXT-POINTER CHASE, RAM READ SAMPLED BEFORE THIS EDGE'S WRITE
    for j: queue_t do
      if chase[j] = 1 & j != pick then
        chase_data[j] := next[head[j]];
        chase[j] := 2;
      elsif chase[j] = 2 then
        head[j] := chase_data[j];
        undefine chase_data[j];
        chase[j] := 3;
      elsif chase[j] = 3 then
        chase[j] := CHASE_DONE;
      elsif chase[j] = CHASE_DONE then
        assert head[j] = expected[j][0] "head pointer lost its queue";
        head_loaded[j] := true;
        chase[j] := 0;
      end;
    end;

    -- C3 ENQUEUE INTO THE QUEUE MANAGER
    if c3.valid & c3.enqueue then
      q := c3.queue;
      slot := c3.handle;
      expected[q][expected_length[q]] := slot;
      expected_length[q] := expected_length[q] + 1;
      if queue_length[q] = 0 & !(NO_PICK_FORWARD & pick_last & pick = q) then
        head[q] := slot;
        tail[q] := slot;
        head_loaded[q] := true;
        queue_length[q] := 1;
      elsif NO_PICK_FORWARD & pick_last & pick = q then
        next[picked] := slot;
        tail[q] := slot;
        queue_length[q] := 1;
      else
        next[tail[q]] := slot;
        tail[q] := slot;
        queue_length[q] := queue_length[q] + 1;
      end;
    end;

    -- CREDIT RETURN
    if credit_link != LINKS then
      l := credit_link;
      mac_owed[l] := mac_owed[l] - 1;
      if allowance_left[l] > 0 then
        allowance_left[l] := allowance_left[l] - 1;
      else
        assert fifo_valid[l] "credit return with no pick waiting";
        q := fifo_queue[l];
        depart(fifo_handle[l]);
        departures[q] := departures[q] + 1;
        next_sent[q] := next_sent[q] - 1;
        fifo_valid[l] := false;
        undefine fifo_queue[l];
        undefine fifo_handle[l];
      end;
      assert credit[l] < WINDOW "credit beyond the window";
      credit[l] := credit[l] + 1;
    end;

    -- DEFERRED DRAINS, ONE A CYCLE
    for j: queue_t do
      if deferred[j] > 0 & (sent[j] = 0 | (DRAIN_COUNTED_WITH_RETURN & next_sent[j] = 0)) then
        departures[j] := departures[j] + 1;
        next_deferred[j] := next_deferred[j] - 1;
      end;
    end;

    -- DRAIN MARKS FROM REGISTERED VALUES
    crossing := now / QUARTER != quarter_before;
    for j: queue_t do
      if dep_count[j] = mark_seq[j] then
        reached_tick[j] := mark_tick[j];
        reached_quarters[j] := quarters_after(mark_quarters[j], crossing);
        mark_seq[j] := enq_count[j];
        mark_tick[j] := now;
        mark_quarters[j] := 0;
      else
        mark_quarters[j] := quarters_after(mark_quarters[j], crossing);
        reached_quarters[j] := quarters_after(reached_quarters[j], crossing);
      end;
    end;

    -- REGISTER UPDATES
    -- best is taken from this cycle's occupancy and closed flags, as the design registers it
    for k: module_t do
      best[k] := best_now(k);
    end;
    for j: queue_t do
      enq_count[j] := next_enq_count[j];
      dep_count[j] := seq_wrap(dep_count[j] + departures[j]);
      sent[j] := next_sent[j];
      deferred[j] := next_deferred[j];
      if enq_count[j] = dep_count[j] & deferred[j] = 0 then
        if settled[j] < 2 then
          settled[j] := settled[j] + 1;
        end;
      else
        settled[j] := 0;
      end;
    end;
    for j: link_t do
      occupancy[j] := next_occupancy[j];
    end;

    -- RAM READ FOR C1, OLD DATA ON A SAME-EDGE WRITE
    clear_stage(next_stage);
    if c1.valid then
      next_stage := c1;
      next_stage.data := ram[index_of(c1.flow)];
    end;
    c4 := c3;
    c3 := decision;
    c2 := next_stage;
    ram := next_ram;

    clear_stage(c1);
    if arrival != FLOWS then
      c1.valid := true;
      c1.flow := arrival;
      c1.handle := issued;
      issued := issued + 1;
    end;

    quarter_before := now / QUARTER;
    if tick then
      now := tick_wrap(now + 1);
    end;
    if toggle then
      link_down[toggled_link()] := !link_down[toggled_link()];
      changes_left := changes_left - 1;
    end;

    -- TIME KEPT WITHIN ONE QUARTER
    -- A running time base is moved back by a quarter, together with every stored tick, once it enters
    -- the next quarter. The rule tests only differences and crossings, so this folds states a whole
    -- quarter apart.
    if RUNNING_TIME & now = QUARTER then
      shift_tick(now);
      quarter_before := (quarter_before + 3) % 4;
      for j: entry_index_t do
        shift_tick(ram[j].last_seen);
        shift_tick(shadow[j].last_seen);
      end;
      shift_tick(c2.data.last_seen);
      shift_tick(c3.entry.last_seen);
      shift_tick(c4.entry.last_seen);
      for j: queue_t do
        shift_tick(mark_tick[j]);
        shift_tick(reached_tick[j]);
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "queue state matches its contents"
  forall q: queue_t do
    queue_length[q] = expected_length[q]
    & (queue_length[q] > 0 -> (head_loaded[q] | chase[q] != 0))
    & (head_loaded[q] -> head[q] = expected[q][0])
    & (queue_length[q] > 0 -> tail[q] = expected[q][expected_length[q] - 1])
  end;

invariant "credit within the window"
  forall l: link_t do
    credit[l] + (fifo_valid[l] ? 1 : 0) + allowance_left[l] = WINDOW
  end;

invariant "sends waiting match the credit order"
  forall q: queue_t do
    sent[q] = ((fifo_valid[link_of(q)] & fifo_queue[link_of(q)] = q) ? 1 : 0)
  end;

invariant "waiting descriptors fit the sequence window"
  forall q: queue_t do
    waiting(q) + deferred[q] < SEQ_MOD
  end;

invariant "departure count stays behind every waiting descriptor"
  forall h: handle_t do
    !isundefined(handle_seq[h]) -> outstanding(handle_seq[h], handle_queue[h])
  end;

invariant "idle queue keeps its drain mark current"
  forall q: queue_t do
    settled[q] = 2 -> mark_seq[q] = dep_count[q]
  end;

liveness "every descriptor leaves"
  issued = HANDLES & !c1.valid & !c2.valid & !c3.valid
  & (forall q: queue_t do queue_length[q] = 0 & dep_count[q] = enq_count[q] end)
  & (forall h: handle_t do departed[h] end);
