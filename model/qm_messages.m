const
  NUM_CELLS: 4;
  NUM_PORTS: 3;
  NUM_RX: 2;                -- ports 0 and 1 receive, every port sends
  NUM_CLASSES: 1;
  NUM_QUEUES: NUM_PORTS * NUM_CLASSES;
  NUM_ENTRIES: NUM_QUEUES + 3;
  PORT_LIMIT: 2;
  MAX_CELLS: 3;             -- longest frame in cells

type
  cell_t: scalarset(NUM_CELLS);
  ncell_t: 0..NUM_CELLS;
  len_t: 1..MAX_CELLS;
  entry_t: scalarset(NUM_ENTRIES);
  nentry_t: 0..NUM_ENTRIES;
  port_t: 0..NUM_PORTS-1;
  rx_t: 0..NUM_RX-1;
  class_t: 0..NUM_CLASSES-1;
  queue_t: 0..NUM_QUEUES-1;
  copies_t: 0..NUM_PORTS;
  portset_t: array[port_t] of boolean;

  desc_t: record
    first: cell_t;
    last: cell_t;
    len: len_t;
    copies: copies_t;
  end;

  qent_t: record
    frame: cell_t;
    len: len_t;
    next: entry_t;
  end;

  queue_state_t: record
    head: entry_t;
    tail: entry_t;          -- spare entry
    count: nentry_t;
  end;

  rx_state_t: enum { RX_IDLE, RX_BUSY, RX_LINK };
  rx_port_t: record
    state: rx_state_t;
    first: cell_t;
    last: cell_t;
    taken: cell_t;          -- popped, not yet linked
    n: ncell_t;
  end;

  kind_t: enum { FR_GOOD, FR_ERR, FR_NOBUF };
  request_t: record
    kind: kind_t;
    port: rx_t;
    first: cell_t;
    last: cell_t;
    n: 0..MAX_CELLS;
    dest: portset_t;
    class: class_t;
  end;

  tx_state_t: enum { TX_IDLE, TX_SEND, TX_RELEASE };
  tx_port_t: record
    state: tx_state_t;
    frame: cell_t;
    len: len_t;
  end;

  ghost_t: record
    frame: cell_t;
    len: len_t;
  end;

var
  -- TABLES
  link: array[cell_t] of cell_t;
  desc: array[cell_t] of desc_t;
  qent: array[entry_t] of qent_t;
  queue: array[queue_t] of queue_state_t;
  port_total: array[port_t] of nentry_t;

  -- FREE LISTS
  cell_head: cell_t;
  cell_tail: cell_t;
  cell_count: ncell_t;
  entry_head: entry_t;
  entry_tail: entry_t;
  entry_count: nentry_t;

  -- CLIENTS
  rx: array[rx_t] of rx_port_t;
  request: array[0..NUM_RX-1] of request_t;
  request_count: 0..NUM_RX;
  tx: array[port_t] of tx_port_t;

  -- COMMIT IN PROGRESS
  commit_busy: boolean;
  commit_frame: cell_t;
  commit_len: len_t;
  commit_class: class_t;
  commit_set: portset_t;

  -- EXPECTED QUEUE CONTENTS
  ghost: array[queue_t] of array[0..PORT_LIMIT-1] of ghost_t;

-- HELPERS

function queue_of(p: port_t; c: class_t): queue_t;
begin
  return p * NUM_CLASSES + c;
end;

function set_size(s: portset_t): copies_t;
var n: copies_t;
begin
  n := 0;
  for p: port_t do
    if s[p] then n := n + 1; end;
  end;
  return n;
end;

function stored(f: cell_t): boolean;
begin
  return !isundefined(desc[f].copies);
end;

-- Cells held by a chain of n cells starting at first
function chain_holds(first: cell_t; n: ncell_t; c: cell_t): 0..NUM_CELLS;
var cursor: cell_t; hits: 0..NUM_CELLS;
begin
  hits := 0;
  if n = 0 then return 0; end;
  cursor := first;
  for i := 1 to n do
    if cursor = c then hits := hits + 1; end;
    if i < n then cursor := link[cursor]; end;
  end;
  return hits;
end;

function chain_ends(first: cell_t; n: ncell_t; last: cell_t): boolean;
var cursor: cell_t; i: ncell_t;
begin
  cursor := first;
  i := 1;
  while i < n do
    cursor := link[cursor];
    i := i + 1;
  end;
  return cursor = last;
end;

function cell_holders(c: cell_t): 0..4 * NUM_CELLS;
var hits: 0..4 * NUM_CELLS;
begin
  hits := chain_holds(cell_head, cell_count, c);
  for r: rx_t do
    if rx[r].state != RX_IDLE then
      hits := hits + chain_holds(rx[r].first, rx[r].n, c);
    end;
    if rx[r].state = RX_LINK & rx[r].taken = c then
      hits := hits + 1;
    end;
  end;
  for i := 0 to NUM_RX-1 do
    if i < request_count then
      hits := hits + chain_holds(request[i].first, request[i].n, c);
    end;
  end;
  for f: cell_t do
    if stored(f) then
      hits := hits + chain_holds(f, desc[f].len, c);
    end;
  end;
  return hits;
end;

function entry_walk_holds(first: entry_t; n: nentry_t; e: entry_t): 0..NUM_ENTRIES;
var cursor: entry_t; hits: 0..NUM_ENTRIES;
begin
  hits := 0;
  if n = 0 then return 0; end;
  cursor := first;
  for i := 1 to n do
    if cursor = e then hits := hits + 1; end;
    if i < n then cursor := qent[cursor].next; end;
  end;
  return hits;
end;

function entry_holders(e: entry_t): 0..2 * NUM_ENTRIES;
var hits: 0..2 * NUM_ENTRIES;
begin
  hits := entry_walk_holds(entry_head, entry_count, e);
  for q: queue_t do
    hits := hits + entry_walk_holds(queue[q].head, queue[q].count + 1, e);
  end;
  return hits;
end;

function queued_copies(f: cell_t): 0..NUM_ENTRIES + 2 * NUM_PORTS;
var n: 0..NUM_ENTRIES + 2 * NUM_PORTS; cursor: entry_t; i: nentry_t;
begin
  n := 0;
  for q: queue_t do
    cursor := queue[q].head;
    i := 0;
    while i < queue[q].count do
      if qent[cursor].frame = f then n := n + 1; end;
      cursor := qent[cursor].next;
      i := i + 1;
    end;
  end;
  for p: port_t do
    if tx[p].state != TX_IDLE & tx[p].frame = f then n := n + 1; end;
  end;
  if commit_busy & commit_frame = f then
    n := n + set_size(commit_set);
  end;
  return n;
end;

function port_entries(p: port_t): 0..NUM_ENTRIES * NUM_CLASSES;
var n: 0..NUM_ENTRIES * NUM_CLASSES;
begin
  n := 0;
  for c: class_t do
    n := n + queue[queue_of(p, c)].count;
  end;
  return n;
end;

function idle(): boolean;
begin
  return cell_count = NUM_CELLS & entry_count = NUM_ENTRIES - NUM_QUEUES
       & request_count = 0 & !commit_busy
       & (forall r: rx_t do rx[r].state = RX_IDLE end)
       & (forall p: port_t do tx[p].state = TX_IDLE end);
end;

-- LIST OPERATIONS

procedure push_chain(first: cell_t; last: cell_t; n: ncell_t);
begin
  if cell_count = 0 then
    cell_head := first;
  else
    link[cell_tail] := first;
  end;
  cell_tail := last;
  cell_count := cell_count + n;
end;

procedure push_entry(e: entry_t);
begin
  undefine qent[e];
  if entry_count = 0 then
    entry_head := e;
  else
    qent[entry_tail].next := e;
  end;
  entry_tail := e;
  entry_count := entry_count + 1;
end;

procedure queue_request(r: rx_t; k: kind_t; d: portset_t; c: class_t);
begin
  assert request_count < NUM_RX "request channel overflow";
  request[request_count].kind := k;
  request[request_count].port := r;
  request[request_count].n := rx[r].n;
  if rx[r].n > 0 then
    request[request_count].first := rx[r].first;
    request[request_count].last := rx[r].last;
  end;
  request[request_count].dest := d;
  request[request_count].class := c;
  request_count := request_count + 1;
  undefine rx[r];
  rx[r].state := RX_IDLE;
end;

procedure pop_request();
begin
  for i := 0 to NUM_RX-2 do
    request[i] := request[i+1];
  end;
  undefine request[NUM_RX-1];
  request_count := request_count - 1;
end;

-- START

startstate "reset"
var built: 0..NUM_ENTRIES; previous_cell: cell_t; previous_entry: entry_t;
begin
  undefine link;
  cell_count := 0;
  for c: cell_t do
    if cell_count = 0 then
      cell_head := c;
    else
      link[previous_cell] := c;
    end;
    previous_cell := c;
    cell_count := cell_count + 1;
  end;
  cell_tail := previous_cell;

  undefine desc;
  undefine qent;
  built := 0;
  entry_count := 0;
  for e: entry_t do
    if built < NUM_QUEUES then
      queue[built].head := e;
      queue[built].tail := e;
      queue[built].count := 0;
    elsif entry_count = 0 then
      entry_head := e;
      entry_count := 1;
    else
      qent[previous_entry].next := e;
      entry_count := entry_count + 1;
    end;
    if built >= NUM_QUEUES then previous_entry := e; end;
    built := built + 1;
  end;
  entry_tail := previous_entry;
  for p: port_t do port_total[p] := 0; end;

  undefine rx;
  for r: rx_t do rx[r].state := RX_IDLE; end;
  undefine request;
  request_count := 0;
  undefine tx;
  for p: port_t do tx[p].state := TX_IDLE; end;

  commit_busy := false;
  undefine commit_frame;
  undefine commit_len;
  undefine commit_class;
  undefine commit_set;
  undefine ghost;
end;

-- RECEIVE

ruleset r: rx_t do

  rule "allocate"
    (rx[r].state = RX_IDLE | (rx[r].state = RX_BUSY & rx[r].n < MAX_CELLS))
    & cell_count > 0
  ==>
  var c: cell_t;
  begin
    c := cell_head;
    if cell_count > 1 then
      cell_head := link[c];
    else
      undefine cell_head;
      undefine cell_tail;
    end;
    cell_count := cell_count - 1;
    undefine link[c];
    if rx[r].state = RX_IDLE then
      rx[r].state := RX_BUSY;
      rx[r].first := c;
      rx[r].last := c;
      rx[r].n := 1;
    else
      rx[r].state := RX_LINK;
      rx[r].taken := c;
    end;
  end;

  rule "link"
    rx[r].state = RX_LINK
  ==>
  begin
    assert isundefined(link[rx[r].last]) "link of a linked cell";
    link[rx[r].last] := rx[r].taken;
    rx[r].last := rx[r].taken;
    undefine rx[r].taken;
    rx[r].n := rx[r].n + 1;
    rx[r].state := RX_BUSY;
  end;

  ruleset d0: boolean; d1: boolean; d2: boolean; c: class_t do
    rule "end good"
      rx[r].state = RX_BUSY & request_count < NUM_RX
      & !(r = 0 & d0) & !(r = 1 & d1)
    ==>
    var d: portset_t;
    begin
      d[0] := d0;
      d[1] := d1;
      d[2] := d2;
      queue_request(r, FR_GOOD, d, c);
    end;
  end;

  rule "end errored"
    rx[r].state = RX_BUSY & request_count < NUM_RX
  ==>
  var d: portset_t;
  begin
    for p: port_t do d[p] := false; end;
    queue_request(r, FR_ERR, d, 0);
  end;

  -- No cell for the next word 0, or a port reset during receive
  rule "end truncated"
    (rx[r].state = RX_BUSY | rx[r].state = RX_IDLE) & request_count < NUM_RX
    & (cell_count = 0 | rx[r].state = RX_BUSY)
  ==>
  var d: portset_t;
  begin
    if rx[r].state = RX_IDLE then
      rx[r].n := 0;
    end;
    for p: port_t do d[p] := false; end;
    queue_request(r, FR_NOBUF, d, 0);
  end;

end;

-- ENQUEUE AND DROP

rule "request"
  request_count > 0 & !commit_busy
==>
var admitted: portset_t; spare: nentry_t; k: copies_t;
begin
  alias rq: request[0] do
    assert rq.n > 0 | rq.kind = FR_NOBUF "empty frame not marked nobuf";
    k := 0;
    spare := entry_count;
    for p: port_t do
      admitted[p] := false;
      if rq.kind = FR_GOOD & rq.dest[p] then
        assert p != rq.port "copy to the ingress port";
        if port_total[p] < PORT_LIMIT & spare > 0 then
          admitted[p] := true;
          spare := spare - 1;
          k := k + 1;
        end;
      end;
    end;
    if k > 0 then
      assert !stored(rq.first) "descriptor in use";
      desc[rq.first].first := rq.first;
      desc[rq.first].last := rq.last;
      desc[rq.first].len := rq.n;
      desc[rq.first].copies := k;
      commit_busy := true;
      commit_frame := rq.first;
      commit_len := rq.n;
      commit_class := rq.class;
      commit_set := admitted;
    elsif rq.n > 0 then
      push_chain(rq.first, rq.last, rq.n);
    end;
  end;
  pop_request();
end;

ruleset p: port_t do
  rule "enqueue"
    commit_busy & commit_set[p]
    & (forall lower: port_t do lower < p -> !commit_set[lower] end)
  ==>
  var q: queue_t; s: entry_t;
  begin
    q := queue_of(p, commit_class);
    assert entry_count > 0 "admitted copy without an entry";
    s := entry_head;
    if entry_count > 1 then
      entry_head := qent[s].next;
    else
      undefine entry_head;
      undefine entry_tail;
    end;
    entry_count := entry_count - 1;
    undefine qent[s];

    qent[queue[q].tail].frame := commit_frame;
    qent[queue[q].tail].len := commit_len;
    qent[queue[q].tail].next := s;
    queue[q].tail := s;
    ghost[q][queue[q].count].frame := commit_frame;
    ghost[q][queue[q].count].len := commit_len;
    queue[q].count := queue[q].count + 1;
    port_total[p] := port_total[p] + 1;

    commit_set[p] := false;
    if set_size(commit_set) = 0 then
      commit_busy := false;
      undefine commit_frame;
      undefine commit_len;
      undefine commit_class;
      undefine commit_set;
    end;
  end;
end;

-- TRANSMIT

ruleset p: port_t; c: class_t do
  rule "dequeue"
    tx[p].state = TX_IDLE & queue[queue_of(p, c)].count > 0
  ==>
  var q: queue_t; e: entry_t;
  begin
    q := queue_of(p, c);
    e := queue[q].head;
    assert stored(qent[e].frame) "dequeued frame has no descriptor";
    assert qent[e].frame = ghost[q][0].frame "queue order";
    assert qent[e].len = ghost[q][0].len & qent[e].len = desc[qent[e].frame].len
      "frame length";
    tx[p].state := TX_SEND;
    tx[p].frame := qent[e].frame;
    tx[p].len := qent[e].len;
    queue[q].head := qent[e].next;
    queue[q].count := queue[q].count - 1;
    port_total[p] := port_total[p] - 1;
    for i: 0..PORT_LIMIT-1 do
      if i < PORT_LIMIT-1 then ghost[q][i] := ghost[q][i+1]; end;
    end;
    undefine ghost[q][PORT_LIMIT-1];
    push_entry(e);
  end;
end;

ruleset p: port_t do
  -- Frame sent, or a port reset during transmit
  rule "send done"
    tx[p].state = TX_SEND
  ==>
  begin
    tx[p].state := TX_RELEASE;
  end;

  rule "release"
    tx[p].state = TX_RELEASE
  ==>
  var f: cell_t;
  begin
    f := tx[p].frame;
    assert stored(f) "release of a free descriptor";
    assert desc[f].copies > 0 "release with no copy outstanding";
    desc[f].copies := desc[f].copies - 1;
    undefine tx[p];
    tx[p].state := TX_IDLE;
    if desc[f].copies = 0 then
      assert desc[f].first = f "descriptor names another frame";
      push_chain(f, desc[f].last, desc[f].len);
      undefine desc[f];
    end;
  end;
end;

-- INVARIANTS

invariant "one owner per cell"
  forall c: cell_t do cell_holders(c) = 1 end;

invariant "one owner per entry"
  forall e: entry_t do entry_holders(e) = 1 end;

invariant "free list ends at its tail"
  cell_count > 0 -> chain_ends(cell_head, cell_count, cell_tail);

invariant "stored chains end at their last cell"
  forall f: cell_t do stored(f) -> chain_ends(f, desc[f].len, desc[f].last) end;

invariant "copies outstanding"
  forall f: cell_t do stored(f) -> desc[f].copies = queued_copies(f) end;

invariant "port totals"
  forall p: port_t do
    port_total[p] = port_entries(p) & port_total[p] <= PORT_LIMIT
  end;

liveness "drains to idle" idle();
