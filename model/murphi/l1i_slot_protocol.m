-- Slot protocol of the fill, store invalidation, re-predecode and fetch paths.
--
-- Each rule is one message taking effect: a fill beat accepted, a store
-- accepted, its read with the mark-valid clear, a line write resolving and
-- landing, a re-predecode queued or started, a fetch accepted or read, and
-- a carry table flush. Cycle timing, banks and the carry values themselves
-- are left out (see l1i_predecode_pipe.m). The carry out of a resolved line
-- is chosen freely, which covers every change that content can cause. The
-- line address of slot data is kept as a ghost next to the SRAM so that
-- ownership can be checked; the hardware has no such field.
--
-- The FIX_ constants select the rules added to the first revision of the
-- interface specification. Setting one to 0 gives that revision, and the
-- checker then reports the counterexample for that rule. FIX_LATE_FILL
-- discards a waiting store on any later fill to its slot, which is stricter
-- than the specification, where a refill of the same line takes the store.

const
  NSLOT:  2;
  NADDR:  3;
  NPIPE:  2;     -- lines in the predecode pipeline
  NQUEUE: 2;     -- re-predecode queue
  NTABLE: 2;     -- carry table entries
  NCARRY: 2;
  MAXVER: 2;     -- stores merged into one fill

  -- store presented at the port is withdrawn when a fill to its slot is presented
  FIX_STORE_PORT: 1;
  -- a fill accepted while a store to its slot waits discards the store
  FIX_LATE_FILL: 1;
  -- a queued re-predecode waits for line writes to its slot, is dropped when
  -- a fill or store to the slot resolves or is accepted, and is not queued
  -- while a line write to the slot is staged or in flight (that write's own
  -- resolution reads the new carry)
  FIX_REPREDECODE_SLOT: 1;
  -- a store is compared with the newest staged or in-flight fill to its slot only
  FIX_DISCARD_NEWEST: 1;
  -- a new line enters only while the queue has a free entry for every line in flight
  FIX_QUEUE_CREDIT: 1;

type
  slot_t:  scalarset(NSLOT);
  addr_t:  0..NADDR-1;
  ver_t:   0..MAXVER;
  carry_t: 0..NCARRY-1;
  rank_t:  0..7;
  pipe_i:  0..NPIPE-1;
  queue_i: 0..NQUEUE-1;
  table_i: 0..NTABLE-1;

  kind_t: enum { FILL, STORE, REPREDECODE };

  write_t: record
    kind:       kind_t;
    slot:       slot_t;
    line:       addr_t;
    ver:        ver_t;
    rank:       rank_t;    -- acceptance order among pending writes to the slot
  end;

  request_t: record
    valid: boolean;
    slot:  slot_t;
    line:  addr_t;
    rank:  rank_t;    -- stores only
  end;

  fill_t: record
    valid: boolean;
    beat1: boolean;
    slot:  slot_t;
    line:  addr_t;
    rank:  rank_t;
  end;

  entry_t: record
    valid:      boolean;
    addr:       addr_t;
    carry:      carry_t;
    slot_valid: boolean;
    slot:       slot_t;
  end;

  port_t: record
    valid: boolean;
    slot:  slot_t;
    line:  addr_t;
  end;

  fetch_t: record
    valid: boolean;
    slot:  slot_t;
  end;

var
  -- SRAM rows of each slot (line is a ghost tag)
  mem_valid:      array [slot_t] of boolean;
  mem_line:       array [slot_t] of addr_t;
  mem_ver:        array [slot_t] of ver_t;

  -- last accepted fill and stores accepted after it; also the tag side's view
  expect_valid: array [slot_t] of boolean;
  expect_line:  array [slot_t] of addr_t;
  expect_ver:   array [slot_t] of ver_t;

  fill:        fill_t;
  pipe:        array [pipe_i] of write_t;
  pipe_count:  0..NPIPE;
  port:        port_t;
  store:       request_t;
  queue:       array [queue_i] of request_t;
  queue_count: 0..NQUEUE;
  carry_table: array [table_i] of entry_t;   -- index 0 is the oldest
  fetch:       fetch_t;

-- Pending line writes

function ranked(s: slot_t): rank_t;
var n: rank_t;
begin
  n := 0;
  if fill.valid & fill.slot = s then n := n + 1; endif;
  for i: pipe_i do
    if i < pipe_count & pipe[i].slot = s & pipe[i].kind != REPREDECODE then n := n + 1; endif;
  endfor;
  if store.valid & store.slot = s then n := n + 1; endif;
  return n;
end;

-- Fetches are also held by a re-predecode of the slot, queued or in flight.
function pending(s: slot_t): 0..7;
var n: 0..7;
begin
  n := ranked(s);
  for i: pipe_i do
    if i < pipe_count & pipe[i].slot = s & pipe[i].kind = REPREDECODE then n := n + 1; endif;
  endfor;
  for i: queue_i do
    if i < queue_count & queue[i].slot = s then n := n + 1; endif;
  endfor;
  return n;
end;

-- Fills and stores carry their acceptance order; a re-predecode writes back
-- the data it read and has no rank.
-- Close the gap that a write of rank r leaves in its slot's order.
procedure retire(s: slot_t; r: rank_t);
begin
  if fill.valid & fill.slot = s & fill.rank > r then fill.rank := fill.rank - 1; endif;
  for i: pipe_i do
    if i < pipe_count & pipe[i].slot = s & pipe[i].kind != REPREDECODE & pipe[i].rank > r then
      pipe[i].rank := pipe[i].rank - 1;
    endif;
  endfor;
  if store.valid & store.slot = s & store.rank > r then store.rank := store.rank - 1; endif;
end;

function fill_pending(s: slot_t): boolean;
begin
  if fill.valid & fill.slot = s then return true; endif;
  for i: pipe_i do
    if i < pipe_count & pipe[i].slot = s & pipe[i].kind = FILL then return true; endif;
  endfor;
  return false;
end;

function lines_in_flight(): 0..NPIPE+1;
begin
  if fill.valid then return pipe_count + 1; endif;
  return pipe_count;
end;

function stores_outstanding(s: slot_t): 0..NPIPE+2;
var n: 0..NPIPE+2;
begin
  n := 0;
  if port.valid & port.slot = s then n := n + 1; endif;
  if store.valid & store.slot = s then n := n + 1; endif;
  for i: pipe_i do
    if i < pipe_count & pipe[i].slot = s & pipe[i].kind = STORE then n := n + 1; endif;
  endfor;
  return n;
end;

-- Re-predecode queue

procedure queue_remove(k: queue_i);
begin
  for i: queue_i do
    if i >= k & i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  queue[queue_count].valid := false;
end;

procedure queue_drop_slot(s: slot_t);
var k: 0..NQUEUE;
begin
  k := 0;
  while k < queue_count do
    if queue[k].slot = s then
      queue_remove(k);
    else
      k := k + 1;
    endif;
  endwhile;
end;

procedure enqueue(s: slot_t; a: addr_t);
begin
  for i: queue_i do
    if i < queue_count & queue[i].slot = s & queue[i].line = a then return; endif;
  endfor;
  if FIX_REPREDECODE_SLOT = 1 & ranked(s) > 0 then return; endif;
  if queue_count = NQUEUE then
    error "re-predecode lost: queue full when a carry changed";
  endif;
  queue[queue_count].valid := true;
  queue[queue_count].slot := s;
  queue[queue_count].line := a;
  queue_count := queue_count + 1;
end;

-- Carry table

function lookup(a: addr_t): 0..NTABLE;
var hit: 0..NTABLE;
begin
  hit := NTABLE;
  for i: table_i do
    if carry_table[i].valid & carry_table[i].addr = a then
      if hit != NTABLE then error "carry table search hits twice"; endif;
      hit := i;
    endif;
  endfor;
  return hit;
end;

-- Create an entry for a, replacing the oldest when all are valid.
function allocate(a: addr_t): table_i;
var k: 0..NTABLE;
begin
  k := NTABLE;
  for i: table_i do
    if k = NTABLE & !carry_table[i].valid then k := i; endif;
  endfor;
  if k = NTABLE then
    for i: table_i do
      if i + 1 < NTABLE then carry_table[i] := carry_table[i + 1]; endif;
    endfor;
    k := NTABLE - 1;
  endif;
  undefine carry_table[k];
  carry_table[k].valid := true;
  carry_table[k].addr := a;
  carry_table[k].slot_valid := false;
  return k;
end;

-- Write a carry; a change under a valid slot queues that slot.
procedure table_write(a: addr_t; c: carry_t; set_slot: boolean; s: slot_t);
var k: 0..NTABLE;
begin
  k := lookup(a);
  if k = NTABLE then
    k := allocate(a);
    carry_table[k].carry := c;
  elsif carry_table[k].carry != c then
    carry_table[k].carry := c;
    if carry_table[k].slot_valid then
      enqueue(carry_table[k].slot, a);
    endif;
  endif;
  if set_slot then
    carry_table[k].slot_valid := true;
    carry_table[k].slot := s;
  endif;
end;

procedure clear_slot_fields(s: slot_t; keep: addr_t);
begin
  for i: table_i do
    if carry_table[i].valid & carry_table[i].slot_valid & carry_table[i].slot = s & carry_table[i].addr != keep then
      carry_table[i].slot_valid := false;
      undefine carry_table[i].slot;
    endif;
  endfor;
end;

procedure pipe_push(k: kind_t; s: slot_t; a: addr_t; v: ver_t; r: rank_t);
begin
  pipe[pipe_count].kind := k;
  pipe[pipe_count].slot := s;
  pipe[pipe_count].line := a;
  pipe[pipe_count].ver := v;
  pipe[pipe_count].rank := r;
  pipe_count := pipe_count + 1;
end;

function newest_fill(s: slot_t): 0..NADDR;
var a: 0..NADDR;
begin
  a := NADDR;
  for i: pipe_i do
    if i < pipe_count & pipe[i].slot = s & pipe[i].kind = FILL then a := pipe[i].line; endif;
  endfor;
  if fill.valid & fill.slot = s then a := fill.line; endif;
  return a;
end;

function store_for_other_line(): boolean;
begin
  if FIX_DISCARD_NEWEST = 1 then
    return newest_fill(store.slot) != NADDR & newest_fill(store.slot) != store.line;
  endif;
  return (fill.valid & fill.slot = store.slot & fill.line != store.line)
    | exists i: pipe_i do
        i < pipe_count & pipe[i].slot = store.slot & pipe[i].kind = FILL & pipe[i].line != store.line
      endexists;
end;

-- Checked whenever a store or a fill is accepted, so a store never outlives
-- the condition.
procedure check_discard();
begin
  if store.valid & store_for_other_line() then
    retire(store.slot, store.rank);
    undefine store;
    store.valid := false;
  endif;
end;

-- Fill port

ruleset s: slot_t; a: addr_t do
  rule "fill beat 0 accepted"
    !fill.valid
    & (FIX_QUEUE_CREDIT = 0 | queue_count + lines_in_flight() + 1 <= NQUEUE)
    & queue_count < NQUEUE
    & !(exists t: slot_t do t != s & expect_valid[t] & expect_line[t] = a endexists)
    & !(expect_valid[s] & expect_line[s] = a)
  ==>
  begin
    if FIX_STORE_PORT = 1 & port.valid & port.slot = s then
      port.valid := false;
      undefine port.slot;
      undefine port.line;
    endif;
    if FIX_LATE_FILL = 1 & store.valid & store.slot = s then
      retire(store.slot, store.rank);
      undefine store;
      store.valid := false;
    endif;
    fill.rank := ranked(s);
    fill.valid := true;
    fill.beat1 := false;
    fill.slot := s;
    fill.line := a;
    expect_valid[s] := true;
    expect_line[s] := a;
    expect_ver[s] := 0;
    check_discard();
  end;
endruleset;

-- A refill of the line already in the slot, after the tag side dropped it.
ruleset s: slot_t do
  rule "refill of the same line accepted"
    !fill.valid
    & (FIX_QUEUE_CREDIT = 0 | queue_count + lines_in_flight() + 1 <= NQUEUE)
    & queue_count < NQUEUE
    & expect_valid[s]
  ==>
  begin
    if FIX_STORE_PORT = 1 & port.valid & port.slot = s then
      port.valid := false;
      undefine port.slot;
      undefine port.line;
    endif;
    if FIX_LATE_FILL = 1 & store.valid & store.slot = s then
      retire(store.slot, store.rank);
      undefine store;
      store.valid := false;
    endif;
    fill.rank := ranked(s);
    fill.valid := true;
    fill.beat1 := false;
    fill.slot := s;
    fill.line := expect_line[s];
    expect_ver[s] := 0;
    check_discard();
  end;
endruleset;

rule "fill beat 1 accepted"
  fill.valid & !fill.beat1
==>
begin
  fill.beat1 := true;
end;

rule "fill line enters pipeline"
  fill.valid & fill.beat1 & pipe_count < NPIPE
==>
begin
  pipe_push(FILL, fill.slot, fill.line, 0, fill.rank);
  undefine fill;
  fill.valid := false;
end;

-- Store invalidation port

ruleset s: slot_t do
  rule "store presented"
    !port.valid & expect_valid[s] & expect_ver[s] + stores_outstanding(s) < MAXVER
  ==>
  begin
    port.valid := true;
    port.slot := s;
    port.line := expect_line[s];
  end;
endruleset;

rule "store accepted"
  port.valid & !store.valid
==>
begin
  store.rank := ranked(port.slot);
  store.valid := true;
  store.slot := port.slot;
  store.line := port.line;
  if FIX_REPREDECODE_SLOT = 1 then queue_drop_slot(port.slot); endif;
  if expect_valid[port.slot] & expect_line[port.slot] = port.line then
    expect_ver[port.slot] := expect_ver[port.slot] + 1;
  endif;
  undefine port;
  port.valid := false;
  check_discard();
end;

-- Read, mark-valid clear and merge once nothing older is pending to the slot.
rule "store read and mark-valid clear"
    store.valid & store.rank = 0 & pipe_count < NPIPE
    & !(fill.valid & fill.slot = store.slot)
    & !(exists i: pipe_i do i < pipe_count & pipe[i].slot = store.slot endexists)
    & (FIX_QUEUE_CREDIT = 0 | queue_count + lines_in_flight() + 1 <= NQUEUE)
  ==>
  var s: slot_t;
  begin
    s := store.slot;
    if !mem_valid[s] | mem_line[s] != store.line then
      error "store merged into a line it was not meant for";
    endif;
    if !expect_valid[s] | expect_line[s] != store.line | expect_ver[s] != mem_ver[s] + 1 then
      error "store merged although a later fill replaced its line";
    endif;
    pipe_push(STORE, s, store.line, mem_ver[s] + 1, store.rank);
    undefine store;
    store.valid := false;
  end;

-- Re-predecode from a carry change

rule "re-predecode starts"
  queue_count > 0 & pipe_count < NPIPE
  & (FIX_REPREDECODE_SLOT = 0 | (ranked(queue[0].slot) = 0
      & !(exists i: pipe_i do i < pipe_count & pipe[i].slot = queue[0].slot endexists)))
==>
var s: slot_t;
begin
  s := queue[0].slot;
  if !mem_valid[s] | mem_line[s] != queue[0].line then
    error "re-predecode reads a line it was not queued for";
  endif;
  pipe_push(REPREDECODE, s, queue[0].line, mem_ver[s], 0);
  for i: queue_i do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  queue[queue_count].valid := false;
end;

-- Resolution, carry table update and line write (carry out chosen freely)

ruleset co: carry_t do
  rule "line write resolves and lands"
    pipe_count > 0
  ==>
  var w: write_t;
      k: 0..NTABLE;
      ci: carry_t;
  begin
    w := pipe[0];
    for i: pipe_i do
      if i + 1 < pipe_count then pipe[i] := pipe[i + 1]; endif;
    endfor;
    pipe_count := pipe_count - 1;
    undefine pipe[pipe_count];

    k := lookup(w.line);
    if k = NTABLE then ci := 0; else ci := carry_table[k].carry; endif;
    if w.kind = FILL then
      clear_slot_fields(w.slot, w.line);
      if FIX_REPREDECODE_SLOT = 1 then queue_drop_slot(w.slot); endif;
    endif;
    table_write(w.line, ci, true, w.slot);
    if w.line + 1 < NADDR then
      table_write(w.line + 1, co, false, w.slot);
    endif;

    if w.kind != REPREDECODE then
      if w.rank != 0 then
        error "line writes to one slot land out of acceptance order";
      endif;
      retire(w.slot, w.rank);
    endif;
    mem_valid[w.slot] := true;
    mem_line[w.slot] := w.line;
    mem_ver[w.slot] := w.ver;
  end;
endruleset;

rule "carry table flush"
  exists i: table_i do carry_table[i].valid endexists
==>
begin
  for i: table_i do
    undefine carry_table[i];
    carry_table[i].valid := false;
  endfor;
end;

-- Fetch port

ruleset s: slot_t do
  rule "fetch accepted"
    !fetch.valid
  ==>
  begin
    fetch.valid := true;
    fetch.slot := s;
  end;
endruleset;

rule "fetch reads slot"
  fetch.valid & pending(fetch.slot) = 0
==>
var s: slot_t;
begin
  s := fetch.slot;
  if expect_valid[s] then
    if !mem_valid[s] | mem_line[s] != expect_line[s] | mem_ver[s] != expect_ver[s] then
      error "fetch returns a line that an accepted fill or store replaced";
    endif;
  endif;
  undefine fetch;
  fetch.valid := false;
end;

startstate
begin
  for s: slot_t do
    mem_valid[s] := false;
    undefine mem_line[s];
    undefine mem_ver[s];
    expect_valid[s] := false;
    undefine expect_line[s];
    undefine expect_ver[s];
  endfor;
  undefine fill;
  fill.valid := false;
  undefine pipe;
  pipe_count := 0;
  undefine port;
  port.valid := false;
  undefine store;
  store.valid := false;
  undefine queue;
  for i: queue_i do queue[i].valid := false; endfor;
  queue_count := 0;
  undefine carry_table;
  for i: table_i do carry_table[i].valid := false; endfor;
  undefine fetch;
  fetch.valid := false;
end;

-- Properties

invariant "slot data is the last accepted fill with the stores accepted after it"
  forall s: slot_t do
    (expect_valid[s] & pending(s) = 0)
    -> (mem_valid[s] & mem_line[s] = expect_line[s] & mem_ver[s] = expect_ver[s])
  endforall;

invariant "at most one carry table entry per address"
  forall i: table_i do forall j: table_i do
    (i != j & carry_table[i].valid & carry_table[j].valid) -> carry_table[i].addr != carry_table[j].addr
  endforall endforall;

invariant "an entry names only the slot of its own line"
  forall i: table_i do
    (carry_table[i].valid & carry_table[i].slot_valid & !fill_pending(carry_table[i].slot))
    -> (expect_valid[carry_table[i].slot] & expect_line[carry_table[i].slot] = carry_table[i].addr)
  endforall;

liveness "every fetch is answered" !fetch.valid;
liveness "every store leaves staging" !store.valid;
liveness "every re-predecode runs" queue_count = 0;
liveness "every line write lands" !fill.valid & pipe_count = 0;
