-- SIZES
const
  -- a credit window of one, sequence counts modulo 4 and a store of two, so that E - D can wrap
  SEQ_WRAP: false;
  LINKS: 2;
  FLOWS: 2;
  PACKETS: 2;
  HANDLES: 4;
  ENTRIES: 2;
  WINDOW: SEQ_WRAP ? 1 : 2;
  SEQ_MOD: SEQ_WRAP ? 4 : 8;
  STORE: SEQ_WRAP ? 2 : HANDLES;
  DEFERRED_LIMIT: SEQ_MOD / 4;
  TICK_LAST: 1;
  GAP_THRESHOLD: 0;
  HIGH_MARK: 1;
  CONFIG_CHANGES: 2;

-- VARIANTS
  -- start-up returns pop the credit-order FIFO
  BROKEN_ALLOWANCE: false;
  -- a drain counts as departed at once, even behind a send of its queue in the MAC
  DRAIN_COUNTED_AT_ONCE: false;
  -- a queue takes enqueues however many drains it has deferred
  NO_DEFERRED_LIMIT: false;

type
  value_t: -32..32;
  link_t: 0..LINKS-1;
  flow_t: 0..FLOWS-1;
  packet_t: 0..PACKETS-1;
  handle_t: 0..HANDLES-1;
  entry_index_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  tick_t: 0..TICK_LAST;
  count_t: 0..HANDLES;
  credit_t: 0..WINDOW;
  status_t: enum { WAITING, QUEUED, IN_MAC, EXITED, DRAINED, DISCARDED };

  entry_t: record
    valid: boolean;
    link: link_t;
    last_seen: tick_t;
    seq: seq_t;
  end;

var
  shared_entry: boolean;
  now: tick_t;
  table: array [entry_index_t] of entry_t;

  -- per queue (one module, so one queue per link and sent[q] is the credit-order FIFO length)
  enq_count: array [link_t] of seq_t;
  dep_count: array [link_t] of seq_t;
  deferred: array [link_t] of count_t;
  queue: array [link_t] of array [count_t] of handle_t;
  queue_length: array [link_t] of count_t;

  -- per link
  link_down: array [link_t] of boolean;
  module_mask: array [link_t] of boolean;
  credit: array [link_t] of credit_t;
  allowance_left: array [link_t] of credit_t;
  credit_fifo_length: array [link_t] of credit_t;

  -- MAC and return wire
  mac: array [link_t] of array [credit_t] of handle_t;
  mac_length: array [link_t] of credit_t;
  returns_in_flight: array [link_t] of credit_t;

  -- scoreboard
  issued: array [flow_t] of 0..PACKETS;
  status: array [handle_t] of status_t;
  last_exit: array [flow_t] of -1..PACKETS-1;
  order_waived: array [flow_t] of boolean;
  forced_moves: 0..HANDLES;
  changes_left: 0..CONFIG_CHANGES;

-- HELPERS
function wrap(x: value_t): seq_t;
begin
  return ((x % SEQ_MOD) + SEQ_MOD) % SEQ_MOD;
end;

function handle_of(f: flow_t; p: packet_t): handle_t;
begin
  return f * PACKETS + p;
end;

function flow_of(h: handle_t): flow_t;
begin
  return h / PACKETS;
end;

function packet_of(h: handle_t): packet_t;
begin
  return h % PACKETS;
end;

function entry_of(f: flow_t): entry_index_t;
begin
  if shared_entry then
    return 0;
  end;
  return f;
end;

function reach(l: link_t): boolean;
begin
  return module_mask[l] & !link_down[l];
end;

function outstanding(s: seq_t; l: link_t): boolean;
begin
  return wrap(s - dep_count[l]) < wrap(enq_count[l] - dep_count[l]);
end;

function closed(l: link_t): boolean;
begin
  return !NO_DEFERRED_LIMIT & deferred[l] >= DEFERRED_LIMIT;
end;

function stored(): value_t;
var
  total: value_t;
begin
  total := 0;
  for l: link_t do
    total := total + queue_length[l];
  end;
  return total;
end;

-- least-loaded reachable link with its queue open, LINKS when none
function best_link(): 0..LINKS;
var
  best: 0..LINKS;
begin
  best := LINKS;
  for l: link_t do
    if reach(l) & !closed(l) then
      if best = LINKS then
        best := l;
      elsif queue_length[l] < queue_length[best] then
        best := l;
      end;
    end;
  end;
  return best;
end;

function flow_pending(f: flow_t): boolean;
begin
  for p: packet_t do
    if status[handle_of(f, p)] = QUEUED | status[handle_of(f, p)] = IN_MAC then
      return true;
    end;
  end;
  return false;
end;

procedure settle_waiver(f: flow_t);
begin
  if !flow_pending(f) then
    order_waived[f] := false;
  end;
end;

procedure count_departure(l: link_t);
begin
  dep_count[l] := wrap(dep_count[l] + 1);
end;

-- START
ruleset share: boolean do
  startstate "reset"
    shared_entry := share;
    now := 0;
    for i: entry_index_t do
      table[i].valid := false;
      undefine table[i].link;
      undefine table[i].last_seen;
      undefine table[i].seq;
    end;
    for l: link_t do
      enq_count[l] := 0;
      dep_count[l] := 0;
      deferred[l] := 0;
      undefine queue[l];
      queue_length[l] := 0;
      link_down[l] := false;
      module_mask[l] := true;
      credit[l] := 0;
      allowance_left[l] := WINDOW;
      credit_fifo_length[l] := 0;
      undefine mac[l];
      mac_length[l] := 0;
      -- the MAC advertises its window after reset
      returns_in_flight[l] := WINDOW;
    end;
    for f: flow_t do
      issued[f] := 0;
      last_exit[f] := -1;
      order_waived[f] := false;
    end;
    for h: handle_t do
      status[h] := WAITING;
    end;
    forced_moves := 0;
    changes_left := CONFIG_CHANGES;
  end;
end;

-- DESCRIPTOR ARRIVAL AND DECISION
-- An arrival waits while the store is full, which stands for the input buffer and in_ready.
ruleset f: flow_t do
  rule "arrive"
    issued[f] < PACKETS & stored() < STORE
  ==>
  var
    h: handle_t;
    i: entry_index_t;
    target: 0..LINKS;
    forced: boolean;
  begin
    h := handle_of(f, issued[f]);
    issued[f] := issued[f] + 1;
    i := entry_of(f);
    forced := false;

    if !table[i].valid then
      target := best_link();
    elsif !reach(table[i].link) then
      target := best_link();
      forced := true;
    elsif !outstanding(table[i].seq, table[i].link)
          & (now - table[i].last_seen > GAP_THRESHOLD | queue_length[table[i].link] > HIGH_MARK) then
      target := best_link();
      if target = LINKS then
        target := table[i].link;
      end;
    else
      target := table[i].link;
    end;

    if target != LINKS then
      if closed(target) then
        target := LINKS;
      end;
    end;

    if target = LINKS then
      status[h] := DISCARDED;
    else
      if forced then
        forced_moves := forced_moves + 1;
        for g: flow_t do
          if entry_of(g) = i then
            order_waived[g] := true;
          end;
        end;
      end;
      table[i].valid := true;
      table[i].link := target;
      table[i].last_seen := now;
      table[i].seq := enq_count[target];
      enq_count[target] := wrap(enq_count[target] + 1);
      queue[target][queue_length[target]] := h;
      queue_length[target] := queue_length[target] + 1;
      status[h] := QUEUED;
    end;
  end;
end;

-- PICK, SEND OR DRAIN
ruleset l: link_t do
  rule "pick"
    queue_length[l] > 0 & (link_down[l] | credit[l] > 0)
  ==>
  var
    h: handle_t;
  begin
    h := queue[l][0];
    for k: count_t do
      if k + 1 < queue_length[l] then
        queue[l][k] := queue[l][k + 1];
      end;
    end;
    queue_length[l] := queue_length[l] - 1;
    undefine queue[l][queue_length[l]];

    if link_down[l] then
      status[h] := DRAINED;
      if DRAIN_COUNTED_AT_ONCE | (credit_fifo_length[l] = 0 & deferred[l] = 0) then
        count_departure(l);
      else
        deferred[l] := deferred[l] + 1;
      end;
      settle_waiver(flow_of(h));
    else
      assert credit_fifo_length[l] < WINDOW "credit-order FIFO overflow";
      credit[l] := credit[l] - 1;
      credit_fifo_length[l] := credit_fifo_length[l] + 1;
      assert mac_length[l] < WINDOW "frame beyond the MAC window";
      mac[l][mac_length[l]] := h;
      mac_length[l] := mac_length[l] + 1;
      status[h] := IN_MAC;
    end;
  end;
end;

-- FRAME LEAVES THE LINK
ruleset l: link_t do
  rule "exit"
    mac_length[l] > 0
  ==>
  var
    h: handle_t;
  begin
    h := mac[l][0];
    for k: credit_t do
      if k + 1 < mac_length[l] then
        mac[l][k] := mac[l][k + 1];
      end;
    end;
    mac_length[l] := mac_length[l] - 1;
    undefine mac[l][mac_length[l]];

    assert packet_of(h) > last_exit[flow_of(h)] | order_waived[flow_of(h)] "flow order broken at link exit";
    last_exit[flow_of(h)] := packet_of(h);
    status[h] := EXITED;
    returns_in_flight[l] := returns_in_flight[l] + 1;
    settle_waiver(flow_of(h));
  end;
end;

-- CREDIT RETURN
ruleset l: link_t do
  rule "credit return"
    returns_in_flight[l] > 0
  ==>
  begin
    returns_in_flight[l] := returns_in_flight[l] - 1;
    if allowance_left[l] > 0 & !BROKEN_ALLOWANCE then
      allowance_left[l] := allowance_left[l] - 1;
    else
      if BROKEN_ALLOWANCE & allowance_left[l] > 0 then
        allowance_left[l] := allowance_left[l] - 1;
      end;
      assert credit_fifo_length[l] > 0 "credit return with no pick waiting";
      credit_fifo_length[l] := credit_fifo_length[l] - 1;
      count_departure(l);
    end;
    assert credit[l] < WINDOW "credit beyond the window";
    credit[l] := credit[l] + 1;
  end;
end;

-- DEFERRED DRAIN
-- The design counts one a cycle. Here the rule can fire at any time once no send of the queue
-- waits for its credit, which covers that.
ruleset l: link_t do
  rule "count deferred drain"
    credit_fifo_length[l] = 0 & deferred[l] > 0
  ==>
  begin
    count_departure(l);
    deferred[l] := deferred[l] - 1;
  end;
end;

-- GAP EXPIRY
rule "tick"
  now < TICK_LAST
==>
begin
  now := now + 1;
end;

-- CONFIGURATION
ruleset l: link_t do
  rule "toggle link down"
    changes_left > 0
  ==>
  begin
    link_down[l] := !link_down[l];
    changes_left := changes_left - 1;
  end;

  rule "toggle module mask"
    changes_left > 0
  ==>
  begin
    module_mask[l] := !module_mask[l];
    changes_left := changes_left - 1;
  end;
end;

-- PROPERTIES
invariant "credit within the window"
  forall l: link_t do
    credit[l] + credit_fifo_length[l] + allowance_left[l] = WINDOW
    & credit[l] + mac_length[l] + returns_in_flight[l] = WINDOW
  end;

invariant "each handle held exactly once"
  forall h: handle_t do
    (status[h] = QUEUED
       -> exists l: link_t do exists k: count_t do k < queue_length[l] & queue[l][k] = h end end)
    & (status[h] = IN_MAC
       -> exists l: link_t do exists k: credit_t do k < mac_length[l] & mac[l][k] = h end end)
    & forall l: link_t do
        (forall j: count_t do forall k: count_t do
           (j < k & k < queue_length[l]) -> queue[l][j] != queue[l][k] end end)
        & (forall k: count_t do k < queue_length[l] -> status[queue[l][k]] = QUEUED end)
        & (forall k: credit_t do k < mac_length[l] -> status[mac[l][k]] = IN_MAC end)
      end
  end;

invariant "waiting descriptors fit the sequence window"
  forall l: link_t do
    queue_length[l] + credit_fifo_length[l] + deferred[l] < SEQ_MOD
  end;

invariant "departure count matches"
  forall l: link_t do
    wrap(enq_count[l] - dep_count[l]) = queue_length[l] + credit_fifo_length[l] + deferred[l]
  end;

invariant "queued descriptor can move"
  forall l: link_t do
    (queue_length[l] > 0 & !link_down[l]) -> (credit[l] > 0 | mac_length[l] > 0 | returns_in_flight[l] > 0)
  end;

liveness "every descriptor leaves and every credit returns"
  (forall h: handle_t do status[h] = EXITED | status[h] = DRAINED | status[h] = DISCARDED end)
  & (forall l: link_t do credit[l] = WINDOW & dep_count[l] = enq_count[l] end);
