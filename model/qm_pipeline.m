const
  NUM_CELLS: 4;
  NUM_PORTS: 3;
  NUM_RX: 1;                -- port 0 receives, every port sends
  NUM_CLASSES: 1;
  NUM_QUEUES: NUM_PORTS * NUM_CLASSES;
  NUM_ENTRIES: NUM_QUEUES + 3;
  PORT_LIMIT: 2;
  MAX_CELLS: 2;
  CELL_PREFETCH: 2;
  ENTRY_PREFETCH: 2;

  -- Forwarding rules, set false to see the hazards
  DR6_FORWARD: true;
  DR7_CELL_FORWARD: true;
  DR7_ENTRY_FORWARD: true;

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
  stage_t: 0..3;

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

  op_t: enum { OP_IDLE, OP_READ, OP_WRITE, OP_WRITE_NEXT };

  queue_state_t: record
    head: entry_t;
    tail: entry_t;
    count: nentry_t;
  end;

  chain_t: record
    valid: boolean;
    first: cell_t;
    last: cell_t;
    n: ncell_t;
  end;

  rx_state_t: enum { RX_IDLE, RX_BUSY };
  rx_port_t: record
    state: rx_state_t;
    first: cell_t;
    last: cell_t;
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

  tx_state_t: enum { TX_IDLE, TX_WAIT, TX_SEND, TX_RELEASE };
  tx_port_t: record
    state: tx_state_t;
    frame: cell_t;
    len: len_t;
  end;

  dequeue_stage_t: record
    valid: boolean;
    port: port_t;
    class: class_t;
    entry: entry_t;
  end;

  release_stage_t: record
    valid: boolean;
    frame: cell_t;
    forward: boolean;
  end;

  commit_state_t: enum { CM_IDLE, CM_DESC, CM_ENTRIES };

  ghost_t: record
    frame: cell_t;
    len: len_t;
  end;

var
  -- MEMORIES
  link: array[cell_t] of cell_t;
  qent: array[entry_t] of qent_t;
  desc: array[cell_t] of desc_t;

  -- MEMORY PORT REGISTERS AND DOUT
  link_a_op: op_t;
  link_a_addr: cell_t;
  link_a_din: cell_t;
  link_macro: cell_t;       -- read data inside the macro
  link_dout: cell_t;
  qent_a_op: op_t;
  qent_a_addr: entry_t;
  qent_a_din: qent_t;
  qent_b_op: op_t;
  qent_b_addr: entry_t;
  qent_macro: qent_t;
  qent_dout: qent_t;
  desc_op: op_t;
  desc_addr: cell_t;
  desc_din: desc_t;
  desc_macro: desc_t;
  desc_dout: desc_t;

  -- FREE-CELL LIST
  cell_head: cell_t;
  cell_head_valid: boolean;
  cell_tail: cell_t;
  cell_count: ncell_t;
  pop_stage: stage_t;       -- 1 on the pins, 2 in the macro, 3 head in DOUT
  pop_load: boolean;
  pop_cell: cell_t;
  cell_prefetch: array[0..CELL_PREFETCH-1] of cell_t;
  cell_prefetch_count: 0..CELL_PREFETCH;

  link_write: chain_t;      -- pending wheel link write, first = cell_prev, last = cell_next
  release_push: chain_t;
  drop_push: chain_t;

  -- FREE-ENTRY LIST
  entry_head: entry_t;
  entry_head_valid: boolean;
  entry_tail: entry_t;
  entry_count: nentry_t;
  entry_pop_stage: stage_t;
  entry_pop_load: boolean;
  entry_pop: entry_t;
  entry_prefetch: array[0..ENTRY_PREFETCH-1] of entry_t;
  entry_prefetch_count: 0..ENTRY_PREFETCH;

  -- QUEUES
  queue: array[queue_t] of queue_state_t;
  port_total: array[port_t] of nentry_t;
  dequeue: array[1..3] of dequeue_stage_t;

  -- RELEASE PIPELINE
  release: array[1..3] of release_stage_t;
  written_copies: copies_t;

  -- COMMIT
  commit_state: commit_state_t;
  commit_frame: cell_t;
  commit_last: cell_t;
  commit_len: len_t;
  commit_class: class_t;
  commit_copies: copies_t;
  commit_set: portset_t;

  -- CLIENTS
  rx: array[rx_t] of rx_port_t;
  request: array[0..NUM_RX-1] of request_t;
  request_count: 0..NUM_RX;
  tx: array[port_t] of tx_port_t;
  took_last: boolean;

  -- INPUTS OF THE CURRENT CYCLE
  in_take: boolean;
  in_take_port: rx_t;
  in_dequeue: boolean;
  in_dequeue_port: port_t;
  in_dequeue_class: class_t;

  -- EXPECTED QUEUE CONTENTS
  ghost: array[queue_t] of array[0..PORT_LIMIT-1] of ghost_t;
  ghost_count: array[queue_t] of 0..PORT_LIMIT;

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

procedure copy_cell(var target: cell_t; source: cell_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

procedure copy_entry(var target: entry_t; source: entry_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

procedure copy_qent(var target: qent_t; source: qent_t);
begin
  undefine target;
  if !isundefined(source.frame) then target.frame := source.frame; end;
  if !isundefined(source.len) then target.len := source.len; end;
  if !isundefined(source.next) then target.next := source.next; end;
end;

procedure copy_desc(var target: desc_t; source: desc_t);
begin
  undefine target;
  if !isundefined(source.first) then target.first := source.first; end;
  if !isundefined(source.last) then target.last := source.last; end;
  if !isundefined(source.len) then target.len := source.len; end;
  if !isundefined(source.copies) then target.copies := source.copies; end;
end;

-- Memory contents with the write in the port register applied

function link_value(c: cell_t): cell_t;
begin
  if link_a_op = OP_WRITE & link_a_addr = c then return link_a_din; end;
  if link_write.valid & link_write.first = c then return link_write.last; end;
  return link[c];
end;

function qent_frame(e: entry_t): cell_t;
begin
  if qent_a_op = OP_WRITE & qent_a_addr = e then return qent_a_din.frame; end;
  return qent[e].frame;
end;

function qent_next(e: entry_t): entry_t;
begin
  if qent_a_op != OP_IDLE & qent_a_addr = e then return qent_a_din.next; end;
  return qent[e].next;
end;

function desc_written(f: cell_t): boolean;
begin
  return desc_op = OP_WRITE & desc_addr = f;
end;

function stored(f: cell_t): boolean;
begin
  if commit_state != CM_IDLE & commit_frame = f then return true; end;
  if desc_written(f) then return desc_din.copies > 0; end;
  return !isundefined(desc[f].copies);
end;

function current_copies(f: cell_t): copies_t;
begin
  if commit_state = CM_DESC & commit_frame = f then return commit_copies; end;
  if desc_written(f) then return desc_din.copies; end;
  return desc[f].copies;
end;

function current_len(f: cell_t): len_t;
begin
  if commit_state != CM_IDLE & commit_frame = f then return commit_len; end;
  if desc_written(f) then return desc_din.len; end;
  return desc[f].len;
end;

function current_last(f: cell_t): cell_t;
begin
  if commit_state != CM_IDLE & commit_frame = f then return commit_last; end;
  if desc_written(f) then return desc_din.last; end;
  return desc[f].last;
end;

-- Heads as the reads in flight will deliver them
function cell_list_head(): cell_t;
begin
  if pop_stage = 0 | !pop_load then return cell_head; end;
  if pop_stage = 1 then return link_value(pop_cell); end;
  if pop_stage = 2 then return link_macro; end;
  return link_dout;
end;

function entry_list_head(): entry_t;
begin
  if entry_pop_stage = 0 | !entry_pop_load then return entry_head; end;
  if entry_pop_stage = 1 then return qent_next(entry_pop); end;
  if entry_pop_stage = 2 then return qent_macro.next; end;
  return qent_dout.next;
end;

function dequeued_frame(s: 1..3): cell_t;
begin
  if s = 1 then return qent_frame(dequeue[s].entry); end;
  if s = 2 then return qent_macro.frame; end;
  return qent_dout.frame;
end;

function queue_head(q: queue_t): entry_t;
begin
  for s: 1..3 do
    if dequeue[s].valid & queue_of(dequeue[s].port, dequeue[s].class) = q then
      if s = 1 then return qent_next(dequeue[s].entry); end;
      if s = 2 then return qent_macro.next; end;
      return qent_dout.next;
    end;
  end;
  return queue[q].head;
end;

function chain_holds(first: cell_t; n: ncell_t; c: cell_t): ncell_t;
var cursor: cell_t; hits: ncell_t; i: 0..NUM_CELLS+1;
begin
  hits := 0;
  if n = 0 then return 0; end;
  cursor := first;
  i := 1;
  while i <= n do
    if cursor = c then hits := hits + 1; end;
    if i < n then cursor := link_value(cursor); end;
    i := i + 1;
  end;
  return hits;
end;

function chain_ends(first: cell_t; n: ncell_t; last: cell_t): boolean;
var cursor: cell_t; i: ncell_t;
begin
  cursor := first;
  i := 1;
  while i < n do
    cursor := link_value(cursor);
    i := i + 1;
  end;
  return cursor = last;
end;

function entry_chain_ends(first: entry_t; n: nentry_t; last: entry_t): boolean;
var cursor: entry_t; i: nentry_t;
begin
  cursor := first;
  i := 1;
  while i < n do
    cursor := qent_next(cursor);
    i := i + 1;
  end;
  return cursor = last;
end;

-- Cells that tx_fetch may be reading on link port B
function in_sent_frame(c: cell_t): boolean;
begin
  for p: port_t do
    if tx[p].state = TX_SEND then
      if chain_holds(tx[p].frame, tx[p].len, c) > 0 then return true; end;
    end;
  end;
  return false;
end;

function cell_holders(c: cell_t): 0..8 * NUM_CELLS;
var hits: 0..8 * NUM_CELLS;
begin
  hits := 0;
  if cell_count > 0 then
    hits := chain_holds(cell_list_head(), cell_count, c);
  end;
  for i := 0 to CELL_PREFETCH-1 do
    if i < cell_prefetch_count & cell_prefetch[i] = c then hits := hits + 1; end;
  end;
  if pop_stage = 1 & pop_cell = c then hits := hits + 1; end;
  for r: rx_t do
    if rx[r].state = RX_BUSY then
      hits := hits + chain_holds(rx[r].first, rx[r].n, c);
    end;
  end;
  for i := 0 to NUM_RX-1 do
    if i < request_count then
      hits := hits + chain_holds(request[i].first, request[i].n, c);
    end;
  end;
  if release_push.valid then
    hits := hits + chain_holds(release_push.first, release_push.n, c);
  end;
  if drop_push.valid then
    hits := hits + chain_holds(drop_push.first, drop_push.n, c);
  end;
  for f: cell_t do
    if stored(f) then
      hits := hits + chain_holds(f, current_len(f), c);
    end;
  end;
  return hits;
end;

function entry_walk_holds(first: entry_t; n: nentry_t; e: entry_t): nentry_t;
var cursor: entry_t; hits: nentry_t; i: 0..NUM_ENTRIES+1;
begin
  hits := 0;
  if n = 0 then return 0; end;
  cursor := first;
  i := 1;
  while i <= n do
    if cursor = e then hits := hits + 1; end;
    if i < n then cursor := qent_next(cursor); end;
    i := i + 1;
  end;
  return hits;
end;

function entry_holders(e: entry_t): 0..4 * NUM_ENTRIES;
var hits: 0..4 * NUM_ENTRIES;
begin
  hits := 0;
  if entry_count > 0 then
    hits := entry_walk_holds(entry_list_head(), entry_count, e);
  end;
  for i := 0 to ENTRY_PREFETCH-1 do
    if i < entry_prefetch_count & entry_prefetch[i] = e then hits := hits + 1; end;
  end;
  for q: queue_t do
    hits := hits + entry_walk_holds(queue_head(q), queue[q].count + 1, e);
  end;
  for s: 1..3 do
    if dequeue[s].valid & dequeue[s].entry = e then hits := hits + 1; end;
  end;
  return hits;
end;

function queue_ends(q: queue_t): boolean;
var cursor: entry_t; i: nentry_t;
begin
  cursor := queue_head(q);
  i := 0;
  while i < queue[q].count do
    cursor := qent_next(cursor);
    i := i + 1;
  end;
  return cursor = queue[q].tail;
end;

function outstanding(f: cell_t): 0..4 * NUM_ENTRIES;
var n: 0..4 * NUM_ENTRIES; cursor: entry_t; i: nentry_t;
begin
  n := 0;
  for q: queue_t do
    cursor := queue_head(q);
    i := 0;
    while i < queue[q].count do
      if qent_frame(cursor) = f then n := n + 1; end;
      cursor := qent_next(cursor);
      i := i + 1;
    end;
  end;
  for s: 1..3 do
    if dequeue[s].valid then
      if dequeued_frame(s) = f then n := n + 1; end;
    end;
  end;
  for p: port_t do
    if (tx[p].state = TX_SEND | tx[p].state = TX_RELEASE) & tx[p].frame = f then
      n := n + 1;
    end;
  end;
  for s: 1..3 do
    if release[s].valid & release[s].frame = f then n := n + 1; end;
  end;
  if commit_state != CM_IDLE & commit_frame = f then
    n := n + set_size(commit_set);
  end;
  return n;
end;

function idle(): boolean;
begin
  return cell_count + cell_prefetch_count = NUM_CELLS
       & entry_count + entry_prefetch_count = NUM_ENTRIES - NUM_QUEUES
       & request_count = 0 & commit_state = CM_IDLE
       & !release_push.valid & !drop_push.valid & !link_write.valid
       & (forall s: 1..3 do !release[s].valid & !dequeue[s].valid end)
       & (forall r: rx_t do rx[r].state = RX_IDLE end)
       & (forall p: port_t do tx[p].state = TX_IDLE end);
end;

-- CLOCK EDGE

procedure push_cells(chain: chain_t; var port_busy: boolean);
begin
  if cell_count = 0 then
    cell_head := chain.first;
    cell_head_valid := true;
  else
    assert !port_busy "push without link port";
    link_a_op := OP_WRITE;
    link_a_addr := cell_tail;
    link_a_din := chain.first;
    port_busy := true;
  end;
  cell_tail := chain.last;
  cell_count := cell_count + chain.n;
end;

procedure clock();
var
  old_link_dout: cell_t;
  old_qent_dout: qent_t;
  old_desc_dout: desc_t;
  old_commit_state: commit_state_t;
  old_drop_valid: boolean;
  old_port_total: array[port_t] of nentry_t;
  old_free_entries: nentry_t;
  old_release: array[1..3] of release_stage_t;
  port_busy: boolean;
  pushed: boolean;
  popped: boolean;
  pop_entering: boolean;
  head_in_dout: boolean;
  entry_popped: boolean;
  popped_entry: entry_t;
  freed: boolean;
  freed_entry: entry_t;
  recycled: boolean;
  count_before_pop: nentry_t;
  copies: copies_t;
  q: queue_t;
  p: port_t;
  c: cell_t;
  s: entry_t;
  found: boolean;
  admitted: portset_t;
  spare: nentry_t;
  k: copies_t;
  taken: boolean;
begin
  copy_cell(old_link_dout, link_dout);
  copy_qent(old_qent_dout, qent_dout);
  copy_desc(old_desc_dout, desc_dout);
  old_commit_state := commit_state;
  old_drop_valid := drop_push.valid;
  for i: port_t do old_port_total[i] := port_total[i]; end;
  old_free_entries := entry_count + entry_prefetch_count;
  for i: 1..3 do old_release[i] := release[i]; end;

  -- MACROS
  copy_cell(link_dout, link_macro);
  undefine link_macro;
  if link_a_op = OP_READ then
    copy_cell(link_macro, link[link_a_addr]);
  elsif link_a_op = OP_WRITE then
    assert !in_sent_frame(link_a_addr) "link write to a cell that may be read on port B";
    link[link_a_addr] := link_a_din;
  end;

  copy_qent(qent_dout, qent_macro);
  undefine qent_macro;
  if qent_a_op != OP_IDLE & qent_b_op = OP_READ then
    assert qent_a_addr != qent_b_addr "qent read and write of one address";
  end;
  if qent_b_op = OP_READ then
    copy_qent(qent_macro, qent[qent_b_addr]);
  end;
  if qent_a_op = OP_WRITE then
    qent[qent_a_addr] := qent_a_din;
  elsif qent_a_op = OP_WRITE_NEXT then
    qent[qent_a_addr].next := qent_a_din.next;
  end;

  copy_desc(desc_dout, desc_macro);
  undefine desc_macro;
  if desc_op = OP_READ then
    copy_desc(desc_macro, desc[desc_addr]);
  elsif desc_op = OP_WRITE then
    if desc_din.copies = 0 then
      undefine desc[desc_addr];
    else
      desc[desc_addr] := desc_din;
    end;
  end;

  link_a_op := OP_IDLE;
  undefine link_a_addr;
  undefine link_a_din;
  qent_a_op := OP_IDLE;
  undefine qent_a_addr;
  undefine qent_a_din;
  qent_b_op := OP_IDLE;
  undefine qent_b_addr;
  desc_op := OP_IDLE;
  undefine desc_addr;
  undefine desc_din;

  -- POP STAGES
  -- The next head is in DOUT for one cycle. A pop issued now takes it
  -- straight from there, otherwise it is loaded into cell_head at the next edge.
  pop_entering := false;
  head_in_dout := false;
  if pop_stage = 1 then
    pop_entering := true;
    pop_stage := 2;
  elsif pop_stage = 2 then
    if pop_load | !DR7_CELL_FORWARD then
      head_in_dout := true;
      pop_stage := 3;
    else
      pop_stage := 0;
    end;
  elsif pop_stage = 3 then
    copy_cell(cell_head, old_link_dout);
    cell_head_valid := true;
    pop_stage := 0;
  end;

  -- LINK PORT A
  port_busy := false;
  pushed := false;
  popped := false;
  if release_push.valid then
    push_cells(release_push, port_busy);
    undefine release_push;
    release_push.valid := false;
    pushed := true;
  end;
  if link_write.valid & !port_busy then
    link_a_op := OP_WRITE;
    link_a_addr := link_write.first;
    link_a_din := link_write.last;
    port_busy := true;
    undefine link_write;
    link_write.valid := false;
  end;
  if drop_push.valid & !pushed & (cell_count = 0 | !port_busy) then
    push_cells(drop_push, port_busy);
    undefine drop_push;
    drop_push.valid := false;
    pushed := true;
  end;
  if !port_busy & !pushed & pop_stage != 2 & (cell_head_valid | head_in_dout) & cell_count > 0
     & cell_prefetch_count < CELL_PREFETCH then
    link_a_op := OP_READ;
    if head_in_dout then
      link_a_addr := link_dout;
    else
      link_a_addr := cell_head;
    end;
    port_busy := true;
    popped := true;
    pop_cell := link_a_addr;
    pop_load := cell_count > 1;
    pop_stage := 1;
    cell_count := cell_count - 1;
    cell_head_valid := false;
    undefine cell_head;
  end;

  -- WHEEL TAKE
  taken := false;
  if in_take then
    alias r: rx[in_take_port] do
      assert cell_prefetch_count > 0 "take without a cell";
      c := cell_prefetch[0];
      for i := 0 to CELL_PREFETCH-2 do
        copy_cell(cell_prefetch[i], cell_prefetch[i+1]);
      end;
      undefine cell_prefetch[CELL_PREFETCH-1];
      cell_prefetch_count := cell_prefetch_count - 1;
      undefine link[c];
      if r.state = RX_IDLE then
        r.state := RX_BUSY;
        r.first := c;
        r.n := 1;
      else
        assert !link_write.valid "link write overrun";
        link_write.valid := true;
        link_write.first := r.last;
        link_write.last := c;
        r.n := r.n + 1;
      end;
      r.last := c;
    end;
    taken := true;
  end;
  took_last := taken;
  if pop_entering then
    cell_prefetch[cell_prefetch_count] := pop_cell;
    cell_prefetch_count := cell_prefetch_count + 1;
    undefine pop_cell;
  end;

  -- RELEASE WRITE
  if old_release[3].valid then
    alias f: old_release[3].frame do
      assert old_desc_dout.first = f "descriptor names another frame";
      if DR6_FORWARD & old_release[3].forward then
        copies := written_copies;
      else
        copies := old_desc_dout.copies;
      end;
      assert copies > 0 "release with no copy outstanding";
      copies := copies - 1;
      desc_op := OP_WRITE;
      desc_addr := f;
      copy_desc(desc_din, old_desc_dout);
      desc_din.copies := copies;
      written_copies := copies;
      if copies = 0 then
        assert !release_push.valid "release push overrun";
        release_push.valid := true;
        release_push.first := f;
        release_push.last := old_desc_dout.last;
        release_push.n := old_desc_dout.len;
      end;
    end;
  end;

  -- COMMIT DESCRIPTOR WRITE
  if desc_op = OP_IDLE & commit_state = CM_DESC then
    desc_op := OP_WRITE;
    desc_addr := commit_frame;
    desc_din.first := commit_frame;
    desc_din.last := commit_last;
    desc_din.len := commit_len;
    desc_din.copies := commit_copies;
    commit_state := CM_ENTRIES;
  end;

  -- RELEASE READ
  release[3] := old_release[2];
  release[2] := old_release[1];
  undefine release[1];
  release[1].valid := false;
  if desc_op = OP_IDLE & !old_release[1].valid then
    found := false;
    for i: port_t do
      if !found & tx[i].state = TX_RELEASE then
        found := true;
        p := i;
      end;
    end;
    if found then
      desc_op := OP_READ;
      desc_addr := tx[p].frame;
      release[1].valid := true;
      release[1].frame := tx[p].frame;
      release[1].forward := old_release[2].valid & old_release[2].frame = tx[p].frame;
      undefine tx[p];
      tx[p].state := TX_IDLE;
    end;
  end;

  -- ENTRY POP COMPLETION
  if entry_pop_stage = 3 then
    if entry_pop_load | !DR7_ENTRY_FORWARD then
      copy_entry(entry_head, old_qent_dout.next);
      entry_head_valid := true;
    end;
    entry_pop_stage := 0;
    undefine entry_pop;
  elsif entry_pop_stage > 0 then
    entry_pop_stage := entry_pop_stage + 1;
  end;

  -- DEQUEUE COMPLETION
  freed := false;
  if dequeue[3].valid then
    p := dequeue[3].port;
    q := queue_of(p, dequeue[3].class);
    assert ghost_count[q] > 0 "dequeue of an empty queue";
    assert old_qent_dout.frame = ghost[q][0].frame "queue order";
    assert old_qent_dout.len = ghost[q][0].len "frame length";
    assert stored(old_qent_dout.frame) "dequeued frame has no descriptor";
    for i: 0..PORT_LIMIT-1 do
      if i < PORT_LIMIT-1 then ghost[q][i] := ghost[q][i+1]; end;
    end;
    undefine ghost[q][PORT_LIMIT-1];
    ghost_count[q] := ghost_count[q] - 1;
    queue[q].head := old_qent_dout.next;
    tx[p].state := TX_SEND;
    tx[p].frame := old_qent_dout.frame;
    tx[p].len := old_qent_dout.len;
    freed := true;
    freed_entry := dequeue[3].entry;
  end;
  dequeue[3] := dequeue[2];
  dequeue[2] := dequeue[1];
  undefine dequeue[1];
  dequeue[1].valid := false;

  -- DEQUEUE READ
  if in_dequeue then
    q := queue_of(in_dequeue_port, in_dequeue_class);
    assert queue[q].count > 0 "dequeue request for an empty queue";
    qent_b_op := OP_READ;
    qent_b_addr := queue[q].head;
    dequeue[1].valid := true;
    dequeue[1].port := in_dequeue_port;
    dequeue[1].class := in_dequeue_class;
    dequeue[1].entry := queue[q].head;
    undefine queue[q].head;
    queue[q].count := queue[q].count - 1;
    port_total[in_dequeue_port] := port_total[in_dequeue_port] - 1;
    tx[in_dequeue_port].state := TX_WAIT;
  end;

  -- ENTRY POP
  count_before_pop := entry_count;
  entry_popped := false;
  if qent_b_op = OP_IDLE & entry_pop_stage = 0 & entry_head_valid & entry_count > 0
     & entry_prefetch_count < ENTRY_PREFETCH then
    qent_b_op := OP_READ;
    qent_b_addr := entry_head;
    entry_popped := true;
    popped_entry := entry_head;
    entry_pop := entry_head;
    entry_pop_load := entry_count > 1;
    entry_pop_stage := 1;
    entry_count := entry_count - 1;
    entry_head_valid := false;
    undefine entry_head;
  end;

  -- ENTRY PUSH
  recycled := false;
  if freed & entry_prefetch_count + (entry_popped ? 1 : 0) < ENTRY_PREFETCH then
    undefine qent[freed_entry];
    recycled := true;
  elsif freed then
    undefine qent[freed_entry];
    if (DR7_ENTRY_FORWARD & entry_count = 0) | (!DR7_ENTRY_FORWARD & count_before_pop = 0) then
      entry_head := freed_entry;
      entry_head_valid := true;
    else
      qent_a_op := OP_WRITE_NEXT;
      qent_a_addr := entry_tail;
      qent_a_din.next := freed_entry;
    end;
    entry_tail := freed_entry;
    entry_count := entry_count + 1;
  end;

  -- ENQUEUE
  if old_commit_state = CM_ENTRIES & qent_a_op = OP_IDLE & entry_prefetch_count > 0 then
    found := false;
    for i: port_t do
      if !found & commit_set[i] then
        found := true;
        p := i;
      end;
    end;
    assert found "commit with no copy left";
    q := queue_of(p, commit_class);
    s := entry_prefetch[0];
    for i := 0 to ENTRY_PREFETCH-2 do
      copy_entry(entry_prefetch[i], entry_prefetch[i+1]);
    end;
    undefine entry_prefetch[ENTRY_PREFETCH-1];
    entry_prefetch_count := entry_prefetch_count - 1;
    qent_a_op := OP_WRITE;
    qent_a_addr := queue[q].tail;
    qent_a_din.frame := commit_frame;
    qent_a_din.len := commit_len;
    qent_a_din.next := s;
    undefine qent[s];
    queue[q].tail := s;
    queue[q].count := queue[q].count + 1;
    port_total[p] := port_total[p] + 1;
    ghost[q][ghost_count[q]].frame := commit_frame;
    ghost[q][ghost_count[q]].len := commit_len;
    ghost_count[q] := ghost_count[q] + 1;
    commit_set[p] := false;
    if set_size(commit_set) = 0 then
      commit_state := CM_IDLE;
      undefine commit_frame;
      undefine commit_last;
      undefine commit_len;
      undefine commit_class;
      undefine commit_copies;
      undefine commit_set;
    end;
  end;
  if entry_popped then
    entry_prefetch[entry_prefetch_count] := popped_entry;
    entry_prefetch_count := entry_prefetch_count + 1;
  end;
  if recycled then
    entry_prefetch[entry_prefetch_count] := freed_entry;
    entry_prefetch_count := entry_prefetch_count + 1;
  end;

  -- REQUEST ACCEPT
  if old_commit_state = CM_IDLE & !old_drop_valid & request_count > 0 then
    alias rq: request[0] do
      k := 0;
      spare := old_free_entries;
      for i: port_t do
        admitted[i] := false;
        if rq.kind = FR_GOOD & rq.dest[i] then
          if old_port_total[i] < PORT_LIMIT & spare > 0 then
            admitted[i] := true;
            spare := spare - 1;
            k := k + 1;
          end;
        end;
      end;
      if k > 0 then
        commit_state := CM_DESC;
        commit_frame := rq.first;
        commit_last := rq.last;
        commit_len := rq.n;
        commit_class := rq.class;
        commit_copies := k;
        commit_set := admitted;
      elsif rq.n > 0 then
        drop_push.valid := true;
        drop_push.first := rq.first;
        drop_push.last := rq.last;
        drop_push.n := rq.n;
      end;
    end;
    for i: 0..NUM_RX-1 do
      if i < NUM_RX-1 then request[i] := request[i+1]; end;
    end;
    undefine request[NUM_RX-1];
    request_count := request_count - 1;
  end;

  in_take := false;
  undefine in_take_port;
  in_dequeue := false;
  undefine in_dequeue_port;
  undefine in_dequeue_class;
end;

procedure end_frame(r: rx_t; k: kind_t; d: portset_t; c: class_t);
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

-- START AFTER THE BUILD

startstate "lists built"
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
  cell_head_valid := true;
  pop_stage := 0;
  pop_load := false;
  undefine pop_cell;
  undefine cell_prefetch;
  cell_prefetch_count := 0;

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
  entry_head_valid := true;
  entry_pop_stage := 0;
  entry_pop_load := false;
  undefine entry_pop;
  undefine entry_prefetch;
  entry_prefetch_count := 0;
  for i: port_t do port_total[i] := 0; end;

  undefine desc;
  link_a_op := OP_IDLE;
  undefine link_a_addr;
  undefine link_a_din;
  undefine link_macro;
  undefine link_dout;
  qent_a_op := OP_IDLE;
  undefine qent_a_addr;
  undefine qent_a_din;
  qent_b_op := OP_IDLE;
  undefine qent_b_addr;
  undefine qent_macro;
  undefine qent_dout;
  desc_op := OP_IDLE;
  undefine desc_addr;
  undefine desc_din;
  undefine desc_macro;
  undefine desc_dout;

  undefine link_write;
  link_write.valid := false;
  undefine release_push;
  release_push.valid := false;
  undefine drop_push;
  drop_push.valid := false;
  undefine dequeue;
  undefine release;
  for i: 1..3 do
    dequeue[i].valid := false;
    release[i].valid := false;
  end;
  undefine written_copies;

  commit_state := CM_IDLE;
  undefine commit_frame;
  undefine commit_last;
  undefine commit_len;
  undefine commit_class;
  undefine commit_copies;
  undefine commit_set;

  undefine rx;
  for r: rx_t do rx[r].state := RX_IDLE; end;
  undefine request;
  request_count := 0;
  undefine tx;
  for i: port_t do tx[i].state := TX_IDLE; end;
  took_last := false;

  in_take := false;
  undefine in_take_port;
  in_dequeue := false;
  undefine in_dequeue_port;
  undefine in_dequeue_class;

  undefine ghost;
  for i: queue_t do ghost_count[i] := 0; end;
end;

-- ONE EVENT PER CYCLE

rule "quiet cycle"
  true
==>
begin
  clock();
end;

ruleset r: rx_t do
  rule "take"
    !took_last & cell_prefetch_count > 0
    & (rx[r].state = RX_IDLE | rx[r].n < MAX_CELLS)
  ==>
  begin
    in_take := true;
    in_take_port := r;
    clock();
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
      end_frame(r, FR_GOOD, d, c);
      clock();
    end;
  end;

  rule "end errored"
    rx[r].state = RX_BUSY & request_count < NUM_RX
  ==>
  var d: portset_t;
  begin
    for i: port_t do d[i] := false; end;
    end_frame(r, FR_ERR, d, 0);
    clock();
  end;

  -- Truncated for want of a cell, or a port reset during receive
  rule "end nobuf"
    request_count < NUM_RX
    & (rx[r].state = RX_BUSY | cell_prefetch_count = 0)
  ==>
  var d: portset_t;
  begin
    if rx[r].state = RX_IDLE then rx[r].n := 0; end;
    for i: port_t do d[i] := false; end;
    end_frame(r, FR_NOBUF, d, 0);
    clock();
  end;
end;

ruleset p: port_t; c: class_t do
  rule "dequeue"
    tx[p].state = TX_IDLE & queue[queue_of(p, c)].count > 0
  ==>
  begin
    in_dequeue := true;
    in_dequeue_port := p;
    in_dequeue_class := c;
    clock();
  end;
end;

-- Frame sent, or a port reset during transmit
ruleset p: port_t do
  rule "send done"
    tx[p].state = TX_SEND
  ==>
  begin
    tx[p].state := TX_RELEASE;
    clock();
  end;
end;

-- INVARIANTS

invariant "one owner per cell"
  forall c: cell_t do cell_holders(c) = 1 end;

invariant "one owner per entry"
  forall e: entry_t do entry_holders(e) = 1 end;

invariant "free list ends at its tail"
  cell_count > 0 -> chain_ends(cell_list_head(), cell_count, cell_tail);

invariant "free-entry list ends at its tail"
  entry_count > 0 -> entry_chain_ends(entry_list_head(), entry_count, entry_tail);

invariant "queues end at their spare"
  forall q: queue_t do queue_ends(q) end;

invariant "stored chains end at their last cell"
  forall f: cell_t do stored(f) -> chain_ends(f, current_len(f), current_last(f)) end;

invariant "copies outstanding"
  forall f: cell_t do stored(f) -> current_copies(f) = outstanding(f) end;

invariant "port totals"
  forall p: port_t do port_total[p] <= PORT_LIMIT end;

liveness "drains to idle" idle();
