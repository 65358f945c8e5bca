-- Predecode pipeline of the fill, store and re-predecode paths, one rule per core_clk cycle.
--
-- The rule "clock" moves every register by one cycle: the line write stage,
-- the resolve stage (carry select, carry table update, re-predecode queue),
-- the decode stage, line entry from the store staging register, the queue or
-- fill staging, the fill, store and fetch ports with their registered ready
-- outputs, and the fetch request and skid registers. Other rules present port
-- inputs between edges, which gives every arrival time.
--
-- Left out to keep the run short: the decode passes (one decode stage stands
-- for cycles 2 to 8), successor pairing of beat 0, bank conflicts other than
-- the slot hold, parity and predecode enable 0. A carry is 0 or 1 and the
-- carry out of a line is its carry in XOR its content bit. The environment
-- presents no fill to a slot while a store to it is at the port or staged,
-- and by default no carry table flush: a flush drops the links that correct
-- a resident line later, so settled marks may keep a stale carry after one.
-- The table has one entry per address, so replacement of the oldest entry
-- is not exercised (with NTABLE 2 the checker shows a resident line keeping
-- a stale carry after its entry was replaced). The environment sends no
-- store for a line that is not resident. Slot ownership under these
-- collisions is checked in l1i_slot_protocol.m.
--
-- The FIX_ constants select the rules added to the first revision of the
-- interface specification.

const
  NSLOT:  2;
  NADDR:  3;
  NQUEUE: 2;
  NTABLE: 3;     -- one entry per address, so no replacement (see the header)

  -- a store re-predecode takes the table's carry on a hit, old marks only on a miss
  FIX_STORE_CARRY: 1;
  -- replacing an entry whose slot field is valid clears that slot's mark-valid
  FIX_EVICT_CLEAR: 1;
  -- flush requests from the environment (see the header)
  FLUSH_ENABLED: 0;
  -- a new line enters only while the queue has a free entry for every line in flight
  FIX_QUEUE_CREDIT: 1;

type
  slot_t:  scalarset(NSLOT);
  addr_t:  0..NADDR-1;
  bit_t:   0..1;
  queue_i: 0..NQUEUE-1;
  table_i: 0..NTABLE-1;

  kind_t: enum { FILL, STORE, REPREDECODE };

  line_t: record
    valid:      boolean;
    kind:       kind_t;
    slot:       slot_t;
    addr:       addr_t;
    content:    bit_t;
    old_valid:  boolean;   -- store: old marks of slices 0 and 1 were valid
    old_carry:  bit_t;     -- store: first start from the old marks
    early:      boolean;   -- store: touches bytes below the old first start
    carry:      bit_t;     -- carry in, from the resolve stage on
    mark_valid: boolean;
  end;

  entry_t: record
    valid:      boolean;
    addr:       addr_t;
    carry:      bit_t;
    slot_valid: boolean;
    slot:       slot_t;
  end;

  request_t: record
    valid: boolean;
    slot:  slot_t;
    addr:  addr_t;
  end;

  store_t: record
    valid: boolean;
    slot:  slot_t;
    addr:  addr_t;
    early: boolean;
  end;

  fetch_t: record
    valid: boolean;
    slot:  slot_t;
  end;

var
  -- memory content and SRAM rows (line and carry of the marks are ghosts)
  content:        array [addr_t] of bit_t;
  sram_valid:     array [slot_t] of boolean;
  sram_addr:      array [slot_t] of addr_t;
  sram_content:   array [slot_t] of bit_t;
  sram_carry:     array [slot_t] of bit_t;
  sram_mark_valid: array [slot_t] of boolean;
  flushed:        array [slot_t] of boolean;   -- link dropped by a flush since the resolve
  write_flushed:  boolean;                     -- same for the line in the write stage

  -- tag side's view of each slot
  tag_valid:      array [slot_t] of boolean;
  tag_addr:       array [slot_t] of addr_t;

  -- ports (inputs held until accepted) and registered ready outputs
  fill_in:     request_t;
  fill_beat1:  boolean;          -- beat presented is beat 1
  store_in:    store_t;
  fetch_in:    fetch_t;
  flush_in:    boolean;
  fill_ready:  boolean;
  inv_ready:   boolean;
  fetch_ready: boolean;

  -- predecode side
  staging:       request_t;
  staging_full:  boolean;        -- both beats in
  store_stage:   store_t;
  decode:        line_t;
  resolve:       line_t;
  write:         line_t;
  last_valid:    boolean;        -- line resolved just before
  last_addr:     addr_t;
  last_carry:    bit_t;          -- its carry out
  queue:         array [queue_i] of request_t;
  queue_count:   0..NQUEUE;
  carry_table:   array [table_i] of entry_t;   -- index 0 is the oldest

  -- fetch side
  fetch_request: fetch_t;
  fetch_skid:    fetch_t;

-- Pending line writes and stalls

function in_pipe(s: slot_t): boolean;
begin
  return (decode.valid & decode.slot = s) | (resolve.valid & resolve.slot = s) | (write.valid & write.slot = s);
end;

function write_pending(s: slot_t): boolean;
begin
  return (staging.valid & staging.slot = s) | in_pipe(s) | (store_stage.valid & store_stage.slot = s);
end;

-- A store waits for a fill staged or any line write in flight to its slot.
function write_pending_other(s: slot_t): boolean;
begin
  return (staging.valid & staging.slot = s) | in_pipe(s);
end;

function fetch_held(s: slot_t): boolean;
begin
  return write_pending(s)
    | exists i: queue_i do i < queue_count & queue[i].slot = s endexists;
end;

function lines_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if staging.valid then n := n + 1; endif;
  if decode.valid then n := n + 1; endif;
  if resolve.valid then n := n + 1; endif;
  if write.valid then n := n + 1; endif;
  return n;
end;

function credit(): boolean;
begin
  return FIX_QUEUE_CREDIT = 0 | queue_count + lines_in_flight() + 1 <= NQUEUE;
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

function allocate(a: addr_t): table_i;
var k: 0..NTABLE;
begin
  k := NTABLE;
  for i: table_i do
    if k = NTABLE & !carry_table[i].valid then k := i; endif;
  endfor;
  if k = NTABLE then
    -- The replaced entry's line can no longer learn a new carry.
    if FIX_EVICT_CLEAR = 1 & carry_table[0].slot_valid then
      if sram_valid[carry_table[0].slot] & sram_addr[carry_table[0].slot] = carry_table[0].addr then
        sram_mark_valid[carry_table[0].slot] := false;
      endif;
    endif;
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

-- A write of the line in flight to the slot resolves later with the new carry.
procedure enqueue(s: slot_t; a: addr_t);
begin
  for i: queue_i do
    if i < queue_count & queue[i].slot = s & queue[i].addr = a then return; endif;
  endfor;
  if write_pending(s) then return; endif;
  if queue_count = NQUEUE then
    error "re-predecode lost: queue full when a carry changed";
  endif;
  queue[queue_count].valid := true;
  queue[queue_count].slot := s;
  queue[queue_count].addr := a;
  queue_count := queue_count + 1;
end;

procedure table_write(a: addr_t; c: bit_t; set_slot: boolean; s: slot_t);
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

procedure queue_drop_slot(s: slot_t);
var k: 0..NQUEUE;
begin
  k := 0;
  while k < queue_count do
    if queue[k].slot = s then
      for i: queue_i do
        if i >= k & i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      queue[queue_count].valid := false;
    else
      k := k + 1;
    endif;
  endwhile;
end;

procedure clear_line(var l: line_t);
begin
  undefine l;
  l.valid := false;
end;

-- Environment: port inputs

ruleset s: slot_t; a: addr_t do
  rule "fill beat 0 presented"
    !fill_in.valid & !staging.valid
    & !(store_in.valid & store_in.slot = s) & !(store_stage.valid & store_stage.slot = s)
    & !(exists t: slot_t do tag_valid[t] & tag_addr[t] = a endexists)
  ==>
  begin
    tag_valid[s] := true;
    tag_addr[s] := a;
    fill_in.valid := true;
    fill_in.slot := s;
    fill_in.addr := a;
    fill_beat1 := false;
  end;
endruleset;

rule "fill beat 1 presented"
  !fill_in.valid & staging.valid & !staging_full
==>
begin
  fill_in := staging;
  fill_beat1 := true;
end;

ruleset s: slot_t; early: boolean do
  rule "store presented"
    !store_in.valid & sram_valid[s] & !write_pending(s)
    & !(fill_in.valid & fill_in.slot = s)
  ==>
  begin
    store_in.valid := true;
    store_in.slot := s;
    store_in.addr := sram_addr[s];
    store_in.early := early;
  end;
endruleset;

ruleset s: slot_t do
  rule "fetch presented"
    !fetch_in.valid
  ==>
  begin
    fetch_in.valid := true;
    fetch_in.slot := s;
  end;
endruleset;

rule "flush requested"
  FLUSH_ENABLED = 1 & !flush_in & exists i: table_i do carry_table[i].valid endexists
==>
begin
  flush_in := true;
end;

-- One core_clk cycle

rule "clock"
  true
==>
var c: bit_t;
    k: 0..NTABLE;
    issued: boolean;
begin
  -- line write
  if write.valid then
    sram_valid[write.slot] := true;
    sram_addr[write.slot] := write.addr;
    sram_content[write.slot] := write.content;
    sram_carry[write.slot] := write.carry;
    sram_mark_valid[write.slot] := write.mark_valid;
    flushed[write.slot] := write_flushed;
  endif;
  clear_line(write);
  write_flushed := false;

  -- resolve: carry select and table update
  if resolve.valid then
    k := lookup(resolve.addr);
    if resolve.kind = STORE & resolve.old_valid & !resolve.early
       & (FIX_STORE_CARRY = 0 | k = NTABLE) then
      c := resolve.old_carry;
    elsif last_valid & last_addr + 1 = resolve.addr then
      c := last_carry;
    elsif k != NTABLE then
      c := carry_table[k].carry;
    else
      c := 0;
    endif;
    resolve.carry := c;
    resolve.mark_valid := !(resolve.kind = STORE & resolve.early);

    if resolve.kind = FILL then
      for i: table_i do
        if carry_table[i].valid & carry_table[i].slot_valid & carry_table[i].slot = resolve.slot
           & carry_table[i].addr != resolve.addr then
          carry_table[i].slot_valid := false;
          undefine carry_table[i].slot;
        endif;
      endfor;
      queue_drop_slot(resolve.slot);
    endif;
    table_write(resolve.addr, c, true, resolve.slot);
    if resolve.addr + 1 < NADDR then
      table_write(resolve.addr + 1, (c + resolve.content) % 2, false, resolve.slot);
    endif;
    last_valid := true;
    last_addr := resolve.addr;
    last_carry := (c + resolve.content) % 2;
  endif;
  write := resolve;
  resolve := decode;
  clear_line(decode);

  -- fetch arbitration (after the line write, so a read never meets it)
  issued := false;
  if fetch_request.valid & !fetch_held(fetch_request.slot) then
    issued := true;
  endif;

  -- line entry: store, then re-predecode, then fill
  if store_stage.valid & !write_pending_other(store_stage.slot) & credit() then
    decode.valid := true;
    decode.kind := STORE;
    decode.slot := store_stage.slot;
    decode.addr := store_stage.addr;
    if sram_addr[store_stage.slot] != store_stage.addr then
      error "store merged into a line it was not meant for";
    endif;
    decode.content := 1 - sram_content[store_stage.slot];
    decode.old_valid := sram_mark_valid[store_stage.slot];
    if decode.old_valid then decode.old_carry := sram_carry[store_stage.slot]; endif;
    decode.early := store_stage.early;
    sram_mark_valid[store_stage.slot] := false;
    undefine store_stage;
    store_stage.valid := false;
  elsif queue_count > 0 & !write_pending(queue[0].slot) then
    if sram_addr[queue[0].slot] != queue[0].addr then
      error "re-predecode reads a line it was not queued for";
    endif;
    decode.valid := true;
    decode.kind := REPREDECODE;
    decode.slot := queue[0].slot;
    decode.addr := queue[0].addr;
    decode.content := sram_content[queue[0].slot];
    decode.old_valid := false;
    decode.early := false;
    for i: queue_i do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    queue[queue_count].valid := false;
  elsif staging_full then
    decode.valid := true;
    decode.kind := FILL;
    decode.slot := staging.slot;
    decode.addr := staging.addr;
    decode.content := content[staging.addr];
    decode.old_valid := false;
    decode.early := false;
    undefine staging;
    staging.valid := false;
    staging_full := false;
  endif;

  -- fill port
  if fill_in.valid & fill_ready then
    if fill_beat1 then
      staging_full := true;
    else
      staging := fill_in;
    endif;
    undefine fill_in;
    fill_in.valid := false;
  endif;
  fill_ready := (staging.valid & !staging_full) | (!staging.valid & queue_count < NQUEUE & credit());

  -- store port
  if store_in.valid & inv_ready then
    store_stage := store_in;
    content[store_in.addr] := 1 - content[store_in.addr];
    undefine store_in;
    store_in.valid := false;
  endif;
  inv_ready := !store_stage.valid;

  -- fetch request register and skid
  if issued then
    fetch_request := fetch_skid;
    undefine fetch_skid;
    fetch_skid.valid := false;
  endif;
  if fetch_in.valid & fetch_ready then
    if !fetch_request.valid then
      fetch_request := fetch_in;
    else
      fetch_skid := fetch_in;
    endif;
    undefine fetch_in;
    fetch_in.valid := false;
  endif;
  fetch_ready := !fetch_skid.valid;

  -- carry table flush on the synchronized request
  if flush_in then
    for s: slot_t do flushed[s] := sram_valid[s]; endfor;
    write_flushed := write.valid;
    for i: table_i do
      undefine carry_table[i];
      carry_table[i].valid := false;
    endfor;
    flush_in := false;
  endif;
end;

startstate
begin
  for a: addr_t do content[a] := 0; endfor;
  for s: slot_t do
    sram_valid[s] := false;
    tag_valid[s] := false;
    flushed[s] := false;
    undefine tag_addr[s];
    undefine sram_addr[s];
    undefine sram_content[s];
    undefine sram_carry[s];
    undefine sram_mark_valid[s];
  endfor;
  undefine fill_in;
  fill_in.valid := false;
  fill_beat1 := false;
  undefine store_in;
  store_in.valid := false;
  undefine fetch_in;
  fetch_in.valid := false;
  flush_in := false;
  fill_ready := false;
  inv_ready := false;
  fetch_ready := false;
  undefine staging;
  staging.valid := false;
  staging_full := false;
  undefine store_stage;
  store_stage.valid := false;
  clear_line(decode);
  clear_line(resolve);
  clear_line(write);
  write_flushed := false;
  last_valid := false;
  undefine last_addr;
  undefine last_carry;
  undefine queue;
  for i: queue_i do queue[i].valid := false; endfor;
  queue_count := 0;
  undefine carry_table;
  for i: table_i do carry_table[i].valid := false; endfor;
  undefine fetch_request;
  fetch_request.valid := false;
  undefine fetch_skid;
  fetch_skid.valid := false;
end;

-- Properties

function idle(): boolean;
begin
  return !staging.valid & !store_stage.valid & !decode.valid & !resolve.valid & !write.valid
    & queue_count = 0 & !store_in.valid;
end;

invariant "settled slot holds the line's current content"
  idle() -> forall s: slot_t do sram_valid[s] -> sram_content[s] = content[sram_addr[s]] endforall;

-- Marks of a line must follow from the marks and content of its resident
-- predecessor, unless a flush dropped the line's table link since its write.
invariant "settled marks use the carry out of the resident predecessor"
  idle() ->
  forall s: slot_t do forall t: slot_t do
    (sram_valid[s] & sram_valid[t] & sram_mark_valid[s] & sram_mark_valid[t]
     & sram_addr[t] + 1 = sram_addr[s]
     & !flushed[s])
    -> sram_carry[s] = (sram_carry[t] + sram_content[t]) % 2
  endforall endforall;

invariant "at most one carry table entry per address"
  forall i: table_i do forall j: table_i do
    (i != j & carry_table[i].valid & carry_table[j].valid) -> carry_table[i].addr != carry_table[j].addr
  endforall endforall;

liveness "every fetch is answered" !fetch_request.valid & !fetch_skid.valid & !fetch_in.valid;
liveness "every store is written" !store_in.valid & !store_stage.valid;
liveness "every fill is written" !fill_in.valid & !staging.valid;
liveness "every re-predecode runs" queue_count = 0;
