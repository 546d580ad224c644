-- sizes
const
  BANKS: 2;
  ENTRIES: 2;
  DIGEST_MODULUS: 2;
  EPOCH_MODULUS: 2;

  -- slot timing, in turns of a phase (two cycles) and in slots
  PHASE_TURNS: 4;
  REFRESH_SHARE: 4;

  -- true modifies the entry in the cycle of its sram read, and false one
  -- cycle later from the absorb register
  EARLY_UPDATE: false;

  -- false gives the table without forwarding
  FORWARDING: true;

  -- revision B: sweep starts with priority, granted within PRIORITY_WAIT edges
  PRIORITY_STARTS: false;
  PRIORITY_WAIT: 6;

type
  bank_t: scalarset(BANKS);
  index_t: scalarset(ENTRIES);
  digest_t: 0..DIGEST_MODULUS - 1;
  epoch_t: 0..EPOCH_MODULUS - 1;
  phase_t: 0..1;
  busy_t: 0..PHASE_TURNS - 1;
  run_t: 0..REFRESH_SHARE - 1;
  wait_t: 0..PRIORITY_WAIT + 1;

  entry_t: record
    epoch: epoch_t;
    digest: digest_t;
  end;

  -- refresh_start reads the entry, refresh_line checks or re-tags a staged
  -- line without the table, refresh_close writes the entry of the next epoch
  kind_t: enum { demand_read, demand_write, refresh_start, refresh_line, refresh_close };

  request_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    index: index_t;
    priority: boolean;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    index: index_t;
    value: entry_t;
  end;

  buffer_t: record
    valid: boolean;
    index: index_t;
    value: entry_t;
  end;

var
  -- mac phases and slot arbiter
  phase: phase_t;
  busy: array [phase_t] of busy_t;
  demand: request_t;
  refresh: request_t;
  demand_run: run_t;

  -- grants of the edge before, which hold back a start
  write_recent: boolean;
  refresh_recent: boolean;
  priority_wait: wait_t;

  -- table pipeline
  address: stage_t;
  read: stage_t;
  absorb: stage_t;
  buffer: array [bank_t] of buffer_t;
  sram: array [bank_t] of array [index_t] of entry_t;

  -- checker: entry values as the slots that passed absorb made them
  truth: array [bank_t] of array [index_t] of entry_t;
  slots_since_refresh: run_t;

function uses_table(s: stage_t): boolean;
begin
  return s.valid & s.kind != refresh_line;
end;

function same_entry(s: stage_t; b: bank_t; i: index_t): boolean;
begin
  return uses_table(s) & s.bank = b & s.index = i;
end;

-- the newest copy of an entry, in the write buffer or the sram, is the truth
function entry_current(b: bank_t; i: index_t): boolean;
begin
  if buffer[b].valid then
    if buffer[b].index = i then
      return buffer[b].value = truth[b][i];
    endif;
  endif;
  return sram[b][i] = truth[b][i];
end;

-- check or modify of one slot's entry, with the truth kept alongside
procedure modify(s: stage_t; var updated: boolean; var update: entry_t);
begin
  switch s.kind
  case demand_read, refresh_start:
    assert s.value = truth[s.bank][s.index] "stale entry read";
  case demand_write:
    updated := true;
    update.epoch := s.value.epoch;
    update.digest := (s.value.digest + 1) % DIGEST_MODULUS;
    truth[s.bank][s.index].digest := (truth[s.bank][s.index].digest + 1) % DIGEST_MODULUS;
  case refresh_close:
    updated := true;
    update.epoch := (s.value.epoch + 1) % EPOCH_MODULUS;
    update.digest := 0;
    truth[s.bank][s.index] := update;
  endswitch;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "table cleared"
begin
  phase := 0;
  for p: phase_t do
    busy[p] := 0;
  endfor;
  clear_request(demand);
  clear_request(refresh);
  demand_run := 0;
  write_recent := false;
  refresh_recent := false;
  undefine priority_wait;
  clear_stage(address);
  clear_stage(read);
  clear_stage(absorb);
  for b: bank_t do
    undefine buffer[b];
    buffer[b].valid := false;
    for i: index_t do
      sram[b][i].epoch := 0;
      sram[b][i].digest := 0;
      truth[b][i] := sram[b][i];
    endfor;
  endfor;
  slots_since_refresh := REFRESH_SHARE - 1;
end;

-- environment
ruleset b: bank_t; i: index_t do

  rule "demand read arrives"
    !demand.valid
  ==>
  begin
    demand.valid := true;
    demand.kind := demand_read;
    demand.bank := b;
    demand.index := i;
    demand.priority := false;
  end;

  rule "demand write arrives"
    !demand.valid
  ==>
  begin
    demand.valid := true;
    demand.kind := demand_write;
    demand.bank := b;
    demand.index := i;
    demand.priority := false;
  end;

  rule "refresh start arrives"
    !refresh.valid
  ==>
  begin
    refresh.valid := true;
    refresh.kind := refresh_start;
    refresh.bank := b;
    refresh.index := i;
    refresh.priority := false;
  end;

  rule "sweep start with priority arrives"
    PRIORITY_STARTS & !refresh.valid
  ==>
  begin
    refresh.valid := true;
    refresh.kind := refresh_start;
    refresh.bank := b;
    refresh.index := i;
    refresh.priority := true;
    priority_wait := 0;
  end;

  rule "refresh close arrives"
    !refresh.valid
  ==>
  begin
    refresh.valid := true;
    refresh.kind := refresh_close;
    refresh.bank := b;
    refresh.index := i;
    refresh.priority := false;
  end;

endruleset;

rule "refresh line arrives"
  !refresh.valid
==>
begin
  refresh.valid := true;
  refresh.kind := refresh_line;
  refresh.priority := false;
end;

rule "clock edge"
  true
==>
var
  updated: boolean;
  update: entry_t;
  target: stage_t;
  next_read: stage_t;
  next_absorb: stage_t;
  grant: request_t;
  demand_waits: boolean;
begin
  -- update from the absorb register
  updated := false;
  if !EARLY_UPDATE & absorb.valid then
    modify(absorb, updated, update);
    target := absorb;
  endif;

  -- sram output into absorb, newest value first
  next_absorb := read;
  if FORWARDING & uses_table(read) then
    if buffer[read.bank].valid then
      if buffer[read.bank].index = read.index then
        next_absorb.value := buffer[read.bank].value;
      endif;
    endif;
    if updated & same_entry(absorb, read.bank, read.index) then
      next_absorb.value := update;
    endif;
  endif;

  -- update on the way into the absorb register
  if EARLY_UPDATE & next_absorb.valid then
    modify(next_absorb, updated, update);
    target := next_absorb;
  endif;

  -- bank read or write-buffer drain
  next_read := address;
  for b: bank_t do
    if uses_table(address) & address.bank = b then
      next_read.value := sram[b][address.index];
    elsif buffer[b].valid then
      sram[b][buffer[b].index] := buffer[b].value;
      undefine buffer[b];
      buffer[b].valid := false;
    endif;
  endfor;

  -- write buffer load
  if updated then
    if buffer[target.bank].valid then
      assert buffer[target.bank].index = target.index "write buffer overflow";
    endif;
    buffer[target.bank].valid := true;
    buffer[target.bank].index := target.index;
    buffer[target.bank].value := update;
  endif;

  absorb := next_absorb;
  read := next_read;

  -- slot arbiter
  clear_request(grant);
  demand_waits := demand.valid;
  if busy[phase] > 0 then
    busy[phase] := busy[phase] - 1;
  elsif refresh.valid & refresh.priority then
    -- demand is held while the start waits, even in a slot that the start
    -- cannot take
    if !write_recent & !refresh_recent then
      grant := refresh;
      demand_run := 0;
    endif;
  elsif demand.valid & refresh.valid & demand_run < REFRESH_SHARE - 1 then
    grant := demand;
    demand_run := demand_run + 1;
  elsif refresh.valid then
    grant := refresh;
    demand_run := 0;
  elsif demand.valid then
    grant := demand;
    if demand_run < REFRESH_SHARE - 1 then
      demand_run := demand_run + 1;
    endif;
  endif;

  -- granted slot
  if grant.valid then
    busy[phase] := PHASE_TURNS - 1;
    if grant.kind = demand_read | grant.kind = demand_write then
      clear_request(demand);
      if slots_since_refresh < REFRESH_SHARE - 1 then
        slots_since_refresh := slots_since_refresh + 1;
      endif;
    else
      assert !demand_waits | slots_since_refresh = REFRESH_SHARE - 1 | grant.priority
        "refresh took more than one slot in four while demand waited";
      if grant.priority then
        assert priority_wait <= PRIORITY_WAIT "sweep start with priority waited too long for a slot";
        undefine priority_wait;
      endif;
      slots_since_refresh := 0;
      clear_request(refresh);
    endif;
  endif;

  if PRIORITY_STARTS then
    if refresh.valid & refresh.priority then
      priority_wait := priority_wait + 1;
    endif;
    write_recent := grant.valid & grant.kind = demand_write;
    refresh_recent := grant.valid & grant.kind != demand_read & grant.kind != demand_write;
  endif;

  clear_stage(address);
  if grant.valid then
    address.valid := true;
    address.kind := grant.kind;
    if grant.kind != refresh_line then
      address.bank := grant.bank;
      address.index := grant.index;
    endif;
  endif;
  phase := 1 - phase;
end;

invariant "no digest increment lost"
  forall b: bank_t do
    forall i: index_t do
      entry_current(b, i)
    endforall
  endforall;

-- one buffer for all banks would do
invariant "one write buffer in use at a time"
  forall b: bank_t do
    forall c: bank_t do
      b = c | !buffer[b].valid | !buffer[c].valid
    endforall
  endforall;

cover "writes of one entry in back-to-back slots"
  read.valid & absorb.valid & read.kind = demand_write & absorb.kind = demand_write
  & read.bank = absorb.bank & read.index = absorb.index;

-- with the early update the buffer always drains at the next edge
cover "read of an entry held in the write buffer"
  !EARLY_UPDATE -> (uses_table(read) & buffer[read.bank].valid
  & buffer[read.bank].index = read.index & !same_entry(absorb, read.bank, read.index));

cover "write buffer held by a read of another entry"
  !EARLY_UPDATE -> (uses_table(address) & buffer[address.bank].valid
  & buffer[address.bank].index != address.index);

cover "refresh slot while demand waits"
  address.valid & address.kind != demand_read & address.kind != demand_write & demand.valid;

cover "sweep start with priority waits for a slot"
  PRIORITY_STARTS -> (refresh.valid & refresh.priority & priority_wait = PRIORITY_WAIT);
