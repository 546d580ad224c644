-- sizes
const
  REGION_LINES: 4;
  LINE_LAST: 4;
  COUNTER_MAX: 3;
  EPOCH_LAST: 2;
  WINDOW_SIZE: 2;
  QUEUE_DEPTH: 1;
  WAIT_DEPTH: 2;
  DIGEST_MODULUS: 32;

  -- lines that the encryption engine and the attacker use
  EE_LINES: 2;
  OTHER_REGION: true;
  ATTACK_LINES: 2;

  -- switches
  ATTACKS: false;
  EE_FAULTS: false;

  -- true lets the encryption engine write a line twice for one read, once in
  -- a run, which rule 3 forbids but which is the only way that two writes of
  -- one line are in the engine at once
  EE_REPEATS: false;

  -- true checks that a write made from a rolled-back read is caught by a
  -- later sweep, and false in WINDOW_ATTACKS keeps the attacker off the
  -- lines in the sweep window
  STALE_WRITES_CHECKED: false;
  WINDOW_ATTACKS: true;

  -- true compares each demand return of a window line with the line's
  -- refresh copy, and true in WINDOW_READS_CHECKED checks that a refresh in
  -- whose window a rolled-back read passed ends with a digest fault
  WINDOW_COMPARE: true;
  WINDOW_READS_CHECKED: false;

  -- true gives the encryption engine that takes no verified read while one
  -- of its writes waits on ee_wr
  READS_WAIT_FOR_WRITES: false;

  -- revision B of the sweep start, software commits and ring resets
  REVISION_B: false;
  COMMITS: false;
  WITHDRAWALS: false;

  -- where the order rule stands aside, each false in one failing run
  ASIDE_FOR_COMMIT: true;
  ASIDE_FOR_REFUSAL: true;
  ASIDE_FOR_WITHDRAWAL: true;
  OWN_START_EXCLUDED: true;

type
  line_t: 0..LINE_LAST;
  region_t: 0..1;
  offset_t: 0..REGION_LINES;
  counter_t: 0..COUNTER_MAX;
  epoch_t: 0..EPOCH_LAST;
  digest_t: 0..DIGEST_MODULUS - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  wait_index_t: 0..WAIT_DEPTH - 1;
  wait_count_t: 0..WAIT_DEPTH;
  order_index_t: 0..LINE_LAST + 1;
  order_count_t: 0..LINE_LAST + 2;

  data_t: enum { data_newest, data_older, data_forged };

  -- tampered and stale are for the checker only. tampered marks a record
  -- that is not the engine's last write of the line, stale one written from
  -- a read that returned a rolled-back record
  stored_t: record
    epoch: epoch_t;
    counter: counter_t;
    data: data_t;
    authentic: boolean;
    tampered: boolean;
    stale: boolean;
  end;

  entry_t: record
    epoch: epoch_t;
    digest: digest_t;
  end;

  ee_phase_t: enum { ee_idle, ee_reading, ee_holding, ee_writing };

  -- repeat_pending marks a second write for one read still in flight
  ee_line_t: record
    phase: ee_phase_t;
    counter: counter_t;
    epoch: epoch_t;
    repeat_pending: boolean;
    stale: boolean;
  end;

  write_t: record
    valid: boolean;
    line: line_t;
    counter: counter_t;
    epoch: epoch_t;
    repeat: boolean;
    stale: boolean;
  end;

  tagged_t: record
    line: line_t;
    discard: boolean;
    epoch: epoch_t;
    counter: counter_t;
    repeat: boolean;
    stale: boolean;
  end;

  mc_write_t: record
    valid: boolean;
    line: line_t;
    writeback: boolean;
    epoch: epoch_t;
    counter: counter_t;
    data: data_t;
    repeat: boolean;
    stale: boolean;
  end;

  order_t: record
    line: line_t;
    waited: boolean;
  end;

  mc_return_t: record
    valid: boolean;
    line: line_t;
    refresh: boolean;
    stored: stored_t;
  end;

  -- line_staged has passed its check and waits for its write-back to be
  -- accepted, line_failed has failed it and waits for the lines before it
  sweep_state_t: enum { line_old, line_requested, line_staged, line_failed, line_new,
                        line_wrapping };

  refresh_t: record
    active: boolean;
    region: region_t;
    epoch: epoch_t;
    old_digest: digest_t;
    new_digest: digest_t;
    sweep_sum: digest_t;
    first: line_t;
    count: offset_t;
    next: offset_t;
    fault: boolean;
    saw_tampered: boolean;
    saw_stale: boolean;
    marked: boolean;
    saw_window_stale: boolean;
  end;

  action_t: enum { action_wait, action_discard, action_store, action_wrap };

  attack_t: enum { attack_none, attack_replayed, attack_forged };

var
  -- controller and memory
  memory: array [line_t] of stored_t;
  mc_demand: array [line_t] of boolean;
  mc_refresh: array [line_t] of boolean;
  mc_demand_data: array [line_t] of stored_t;
  mc_refresh_data: array [line_t] of stored_t;
  mc_rd: mc_return_t;
  mc_wr: mc_write_t;

  -- encryption engine
  ee: array [line_t] of ee_line_t;
  ee_wr: write_t;
  ee_faulted: boolean;

  -- engine
  table: array [region_t] of entry_t;
  write_in: write_t;
  waiting: array [wait_index_t] of write_t;
  waiting_count: wait_count_t;
  queue: array [queue_index_t] of tagged_t;
  queue_count: queue_count_t;
  refresh: refresh_t;
  sweep: array [line_t] of sweep_state_t;
  staged_data: array [line_t] of data_t;
  staged_counter: array [line_t] of counter_t;
  sweep_request: boolean;

  -- refresh ahead of the sweep request
  sweep_ahead: boolean;

  -- disabled engine with a commit pending
  commit_pending: boolean;

  -- counter of a demand return of a window line that came before the
  -- line's refresh return
  window_return: array [line_t] of boolean;
  window_counter: array [line_t] of counter_t;

  -- waiting writes are still to be tried after a refresh end
  end_retries: boolean;

  -- attacker
  attack: attack_t;
  attack_line: line_t;

  -- neighbours have stopped issuing requests
  draining: boolean;

  -- writes not yet done, in ee_wr order, for the done check
  write_order: array [order_index_t] of order_t;
  write_order_count: order_count_t;

  -- checker: a refresh has started ahead of the pending sweep request
  seen_ahead: boolean;

-- lines 2 and 3 are only swept, so their counters stay at zero, and the line
-- of the other region is written once, with a wrapping write
function ee_reads(l: line_t): boolean;
begin
  return l < EE_LINES;
end;

function ee_writes(l: line_t): boolean;
begin
  return l < EE_LINES | (l = LINE_LAST & OTHER_REGION);
end;

function attack_target(l: line_t): boolean;
begin
  return l < ATTACK_LINES;
end;

-- line and region helpers
function region_of(l: line_t): region_t;
begin
  if l < REGION_LINES then
    return 0;
  endif;
  return 1;
end;

function in_refresh(l: line_t): boolean;
begin
  if !refresh.active then
    return false;
  endif;
  return refresh.region = region_of(l);
end;

function line_epoch(l: line_t): epoch_t;
begin
  if in_refresh(l) then
    if sweep[l] = line_new then
      return refresh.epoch + 1;
    endif;
    return refresh.epoch;
  endif;
  return table[region_of(l)].epoch;
end;

function sweep_line(k: offset_t): line_t;
begin
  if refresh.region = 1 then
    return LINE_LAST;
  endif;
  return (refresh.first + k) % REGION_LINES;
end;

function sweep_is(l: line_t; state: sweep_state_t): boolean;
begin
  if !in_refresh(l) then
    return false;
  endif;
  return sweep[l] = state;
end;

function sum_counters(r: region_t): digest_t;
var
  sum: digest_t;
begin
  sum := 0;
  for l: line_t do
    if region_of(l) = r then
      sum := (sum + memory[l].counter) % DIGEST_MODULUS;
    endif;
  endfor;
  return sum;
end;

function epochs_current(r: region_t): boolean;
begin
  for l: line_t do
    if region_of(l) = r & memory[l].epoch != table[r].epoch then
      return false;
    endif;
  endfor;
  return true;
end;

function in_window(l: line_t): boolean;
begin
  return sweep_is(l, line_requested) | sweep_is(l, line_staged) | sweep_is(l, line_failed);
end;

function window_count(): offset_t;
var
  count: offset_t;
begin
  count := 0;
  for l: line_t do
    if in_window(l) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- write-backs leave in sweep order, and failed lines add none
function turn_to_write_back(l: line_t): boolean;
begin
  for k: offset_t do
    if k < refresh.next then
      if sweep_line(k) = l then
        return true;
      endif;
      if sweep[sweep_line(k)] != line_new & sweep[sweep_line(k)] != line_failed then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

-- a failed line is new once every line before it is new
procedure promote_failed();
var
  before_new: boolean;
begin
  before_new := true;
  for k: offset_t do
    if k < refresh.next then
      if sweep[sweep_line(k)] = line_failed & before_new then
        sweep[sweep_line(k)] := line_new;
      endif;
      if sweep[sweep_line(k)] != line_new then
        before_new := false;
      endif;
    endif;
  endfor;
end;

function all_new(): boolean;
begin
  for l: line_t do
    if in_refresh(l) then
      if sweep[l] != line_new then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- tagged writes waiting for the controller
function tagged_pending(l: line_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].line = l & !queue[i].discard then
        return true;
      endif;
    endif;
  endfor;
  if mc_wr.valid then
    if mc_wr.line = l then
      return true;
    endif;
  endif;
  return false;
end;

-- a write of the line, the repeated one or the other, anywhere in the engine
function write_in_flight(l: line_t; repeat: boolean): boolean;
begin
  if ee_wr.valid & ee_wr.line = l & ee_wr.repeat = repeat then
    return true;
  endif;
  if write_in.valid & write_in.line = l & write_in.repeat = repeat then
    return true;
  endif;
  for i: wait_index_t do
    if i < waiting_count then
      if waiting[i].line = l & waiting[i].repeat = repeat then
        return true;
      endif;
    endif;
  endfor;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].line = l & queue[i].repeat = repeat then
        return true;
      endif;
    endif;
  endfor;
  return mc_wr.valid & !mc_wr.writeback & mc_wr.line = l & mc_wr.repeat = repeat;
end;

function is_wrap(w: write_t; current: epoch_t): boolean;
begin
  return w.epoch = current & w.counter = COUNTER_MAX;
end;

-- write classification
function write_action(w: write_t): action_t;
var
  current: epoch_t;
begin
  current := line_epoch(w.line);
  if in_refresh(w.line) then
    switch sweep[w.line]
    case line_requested, line_staged, line_failed, line_wrapping:
      return action_wait;
    case line_old, line_new:
      if is_wrap(w, current) then
        return action_wait;
      endif;
    endswitch;
  elsif is_wrap(w, current) then
    if refresh.active then
      return action_wait;
    endif;
    return action_wrap;
  endif;
  if w.epoch > current then
    return action_discard;
  endif;
  return action_store;
end;

-- wait buffer
function earlier_waiting(l: line_t; before: wait_count_t): boolean;
begin
  for i: wait_index_t do
    if i < before then
      if waiting[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function must_wait(w: write_t): boolean;
begin
  return write_action(w) = action_wait | earlier_waiting(w.line, waiting_count);
end;

function ready_to_retry(i: wait_index_t): boolean;
begin
  if i >= waiting_count then
    return false;
  endif;
  return write_action(waiting[i]) != action_wait & !earlier_waiting(waiting[i].line, i);
end;

function oldest_ready(i: wait_index_t): boolean;
begin
  if !ready_to_retry(i) then
    return false;
  endif;
  for j: wait_index_t do
    if j < i & ready_to_retry(j) then
      return false;
    endif;
  endfor;
  return true;
end;

function any_ready(): boolean;
begin
  for i: wait_index_t do
    if ready_to_retry(i) then
      return true;
    endif;
  endfor;
  return false;
end;

function waiting_wraps(): wait_count_t;
var
  count: wait_count_t;
begin
  count := 0;
  for i: wait_index_t do
    if i < waiting_count then
      if is_wrap(waiting[i], line_epoch(waiting[i].line)) then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function idle(): boolean;
begin
  if refresh.active | sweep_request | commit_pending | ee_wr.valid | write_in.valid
     | waiting_count > 0 | queue_count > 0 | mc_wr.valid | mc_rd.valid then
    return false;
  endif;
  for l: line_t do
    if mc_demand[l] | mc_refresh[l] | ee[l].phase = ee_reading | ee[l].phase = ee_writing then
      return false;
    endif;
  endfor;
  return true;
end;

-- nothing inside the engine for a commit
function commit_idle(): boolean;
begin
  if refresh.active | ee_wr.valid | write_in.valid | waiting_count > 0 | queue_count > 0
     | mc_wr.valid | mc_rd.valid then
    return false;
  endif;
  for l: line_t do
    if mc_demand[l] | mc_refresh[l] | ee[l].phase = ee_reading | ee[l].phase = ee_writing then
      return false;
    endif;
  endfor;
  return true;
end;

-- writes held behind a requested sweep
function writes_held(): boolean;
begin
  return REVISION_B & sweep_ahead & !refresh.active & (!ASIDE_FOR_COMMIT | !commit_pending);
end;

procedure log_fault();
begin
  assert attack != attack_none | ee_faulted "fault logged without an attack";
end;

-- a region's digest is the sum of its counters once its writes have landed
procedure check_digests();
begin
  if attack = attack_none & !ee_faulted & queue_count = 0 & !mc_wr.valid then
    for r: region_t do
      if !(refresh.active & refresh.region = r) then
        assert epochs_current(r) & table[r].digest = sum_counters(r)
          "digest differs from the sum of current-epoch counters";
      endif;
    endfor;
  endif;
end;

procedure add_digest(l: line_t);
begin
  if in_refresh(l) then
    if sweep[l] = line_new then
      refresh.new_digest := (refresh.new_digest + 1) % DIGEST_MODULUS;
    else
      refresh.old_digest := (refresh.old_digest + 1) % DIGEST_MODULUS;
    endif;
  else
    table[region_of(l)].digest := (table[region_of(l)].digest + 1) % DIGEST_MODULUS;
  endif;
end;

procedure push_tagged(w: write_t; discard: boolean; epoch: epoch_t; counter: counter_t);
begin
  queue[queue_count].line := w.line;
  queue[queue_count].discard := discard;
  queue[queue_count].repeat := w.repeat;
  queue[queue_count].stale := w.stale;
  if discard then
    undefine queue[queue_count].epoch;
    undefine queue[queue_count].counter;
  else
    queue[queue_count].epoch := epoch;
    queue[queue_count].counter := counter;
  endif;
  queue_count := queue_count + 1;
end;

procedure pop_tagged();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure start_refresh(r: region_t; first: line_t; count: offset_t);
begin
  refresh.active := true;
  refresh.region := r;
  refresh.epoch := table[r].epoch;
  refresh.old_digest := table[r].digest;
  undefine table[r].digest;
  refresh.new_digest := 0;
  refresh.sweep_sum := 0;
  refresh.first := first;
  refresh.count := count;
  refresh.next := 0;
  refresh.fault := false;
  refresh.saw_tampered := false;
  refresh.saw_stale := false;
  refresh.marked := false;
  refresh.saw_window_stale := false;
  for l: line_t do
    if region_of(l) = r then
      sweep[l] := line_old;
    endif;
  endfor;
end;

procedure clear_refresh();
begin
  undefine refresh;
  refresh.active := false;
  undefine sweep;
  undefine staged_data;
  undefine staged_counter;
  for l: line_t do
    window_return[l] := false;
  endfor;
  undefine window_counter;
end;

-- ee_wr_done pulse, whose write is the oldest one of its line when the
-- writes of one line keep their order
procedure report_done(l: line_t; repeat: boolean);
var
  found: boolean;
  index: order_index_t;
begin
  assert repeat | !ee[l].repeat_pending "writes of one line out of ee_wr order";
  found := false;
  for i: order_index_t do
    if !found & i < write_order_count then
      if write_order[i].line = l then
        found := true;
        index := i;
      endif;
    endif;
  endfor;
  if !found then
    error "ee_wr_done for no write of the line";
  endif;
  if !write_order[index].waited then
    for i: order_index_t do
      if i < index then
        assert write_order[i].waited "ee_wr_done of writes that did not wait out of ee_wr order";
      endif;
    endfor;
  endif;
  for i: order_index_t do
    if i >= index & i + 1 < write_order_count then
      write_order[i] := write_order[i + 1];
    endif;
  endfor;
  write_order_count := write_order_count - 1;
  undefine write_order[write_order_count];

  if repeat then
    if !ee[l].repeat_pending then
      error "ee_wr_done for a repeated write not in flight";
    endif;
    ee[l].repeat_pending := false;
  else
    if ee[l].phase != ee_writing then
      error "ee_wr_done for a line the encryption engine is not writing";
    endif;
    ee[l].phase := ee_idle;
  endif;
end;

-- a new data version makes every other copy of the line older
procedure age_copies(l: line_t);
begin
  if in_refresh(l) then
    if sweep[l] = line_staged then
      if staged_data[l] = data_newest then
        staged_data[l] := data_older;
      endif;
    endif;
  endif;
  if mc_rd.valid then
    if mc_rd.line = l & mc_rd.stored.data = data_newest then
      mc_rd.stored.data := data_older;
    endif;
  endif;
  if mc_demand[l] then
    if mc_demand_data[l].data = data_newest then
      mc_demand_data[l].data := data_older;
    endif;
  endif;
  if mc_refresh[l] then
    if mc_refresh_data[l].data = data_newest then
      mc_refresh_data[l].data := data_older;
    endif;
  endif;
end;

-- a new key and a cleared table, after an exhausted epoch or after a
-- refresh fault that makes software give up the region
procedure restart();
begin
  for l: line_t do
    memory[l].epoch := 0;
    memory[l].counter := 0;
    memory[l].data := data_newest;
    memory[l].authentic := true;
    memory[l].tampered := false;
    memory[l].stale := false;
    mc_demand[l] := false;
    mc_refresh[l] := false;
    undefine mc_demand_data[l];
    undefine mc_refresh_data[l];
    ee[l].phase := ee_holding;
    ee[l].counter := 0;
    ee[l].epoch := 0;
    ee[l].repeat_pending := false;
    ee[l].stale := false;
  endfor;
  memory[LINE_LAST].counter := COUNTER_MAX;
  ee[LINE_LAST].counter := COUNTER_MAX;
  table[0].epoch := 0;
  table[0].digest := 0;
  table[1].epoch := 0;
  table[1].digest := COUNTER_MAX;
  undefine mc_rd;
  mc_rd.valid := false;
  undefine mc_wr;
  mc_wr.valid := false;
  undefine ee_wr;
  ee_wr.valid := false;
  ee_faulted := false;
  undefine write_in;
  write_in.valid := false;
  undefine waiting;
  waiting_count := 0;
  undefine queue;
  queue_count := 0;
  clear_refresh();
  sweep_request := false;
  sweep_ahead := false;
  commit_pending := false;
  seen_ahead := false;
  attack := attack_none;
  undefine attack_line;
  undefine write_order;
  write_order_count := 0;
  draining := false;
  end_retries := false;
end;

-- a write that does not wait is tagged, discarded or starts a refresh
procedure decide(w: write_t);
var
  l: line_t;
  r: region_t;
  current: epoch_t;
begin
  l := w.line;
  r := region_of(l);
  current := line_epoch(l);
  assert !in_window(l) "write tagged for a line in the sweep window";
  switch write_action(w)
  case action_discard:
    log_fault();
    push_tagged(w, true, 0, 0);
  case action_store:
    if w.epoch = current then
      push_tagged(w, false, current, w.counter + 1);
    else
      push_tagged(w, false, current, 1);
    endif;
    add_digest(l);
  case action_wrap:
    cover !(REVISION_B & COMMITS) | sweep_request & commit_pending
      "refresh started while a commit holds the sweep back";
    if REVISION_B & sweep_request & !commit_pending then
      assert !seen_ahead "second refresh ahead of a requested sweep";
      seen_ahead := true;
      sweep_ahead := true;
    endif;
    if r = 0 then
      start_refresh(r, (l + 1) % REGION_LINES, REGION_LINES - 1);
    else
      start_refresh(r, LINE_LAST, 0);
    endif;
    refresh.sweep_sum := COUNTER_MAX;
    sweep[l] := line_wrapping;
    push_tagged(w, false, current + 1, 0);
  else
    error "waiting write tagged";
  endswitch;
end;

startstate "cleared table, window initialized"
begin
  restart();
end;

-- encryption engine
ruleset l: line_t do

  rule "ee issues read"
    !draining & !commit_pending & (ee[l].phase = ee_idle | ee[l].phase = ee_holding)
    & !ee[l].repeat_pending & ee_reads(l)
  ==>
  begin
    assert !mc_demand[l] "second demand read of a line";
    cover in_window(l) "demand read of a window line accepted";
    mc_demand[l] := true;
    mc_demand_data[l] := memory[l];
    ee[l].phase := ee_reading;
    undefine ee[l].counter;
    undefine ee[l].epoch;
    ee[l].stale := false;
  end;

  rule "ee issues write"
    !draining & !commit_pending & ee[l].phase = ee_holding & !ee_wr.valid & ee_writes(l)
  ==>
  begin
    assert !write_in_flight(l, false) & (ee[l].repeat_pending | !write_in_flight(l, true))
      "second write of a line in flight";
    ee_wr.valid := true;
    ee_wr.line := l;
    ee_wr.counter := ee[l].counter;
    ee_wr.epoch := ee[l].epoch;
    ee_wr.repeat := false;
    ee_wr.stale := ee[l].stale;
    ee[l].phase := ee_writing;
    undefine ee[l].counter;
    undefine ee[l].epoch;
    ee[l].stale := false;
    write_order[write_order_count].line := l;
    write_order[write_order_count].waited := false;
    write_order_count := write_order_count + 1;
  end;

  -- the first of two writes for one read, which keeps the line held
  rule "ee writes line twice"
    !draining & !commit_pending & EE_REPEATS & !ee_faulted & ee[l].phase = ee_holding
    & !ee_wr.valid & ee_reads(l)
  ==>
  begin
    assert !write_in_flight(l, false) & !write_in_flight(l, true) "second write of a line in flight";
    ee_wr.valid := true;
    ee_wr.line := l;
    ee_wr.counter := ee[l].counter;
    ee_wr.epoch := ee[l].epoch;
    ee_wr.repeat := true;
    ee_wr.stale := ee[l].stale;
    ee[l].repeat_pending := true;
    ee_faulted := true;
    write_order[write_order_count].line := l;
    write_order[write_order_count].waited := false;
    write_order_count := write_order_count + 1;
  end;

  -- one corrupted epoch, as after a reset that the engine did not see
  rule "ee holds a newer epoch"
    !draining & EE_FAULTS & ee[l].phase = ee_holding & !ee_faulted & ee[l].epoch < EPOCH_LAST
  ==>
  begin
    ee[l].epoch := ee[l].epoch + 1;
    ee_faulted := true;
  end;

endruleset;

-- every accepted request must complete once the neighbours stop issuing new
-- ones, so a drain that stops short of an idle engine shows as a deadlock
rule "neighbours stop issuing"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "engine drained"
  draining & idle()
==>
begin
  draining := false;
end;

-- engine write path
rule "engine accepts write"
  ee_wr.valid & !write_in.valid
==>
begin
  write_in := ee_wr;
  undefine ee_wr;
  ee_wr.valid := false;
end;

-- a write is decided only while the wait buffer has room, and after a
-- refresh end only once every waiting write has been tried, so that the
-- oldest waiting wrap starts the next refresh
rule "engine decides write"
  write_in.valid & waiting_count < WAIT_DEPTH & !end_retries & !writes_held()
  & (must_wait(write_in) | queue_count < QUEUE_DEPTH)
==>
var
  index: order_index_t;
begin
  assert !(REVISION_B & seen_ahead & sweep_request & !refresh.active & !commit_pending)
    "write decided behind the refresh that went ahead of a requested sweep";
  assert !(any_ready() & write_action(write_in) = action_wrap)
    "wrap decided while a waiting write could go";
  if must_wait(write_in) then
    cover !EE_REPEATS | write_action(write_in) != action_wait
      "write of a line behind its waiting write";
    index := write_order_count - 1;
    if ee_wr.valid then
      index := index - 1;
    endif;
    assert write_order[index].line = write_in.line "write order lost";
    write_order[index].waited := true;
    waiting[waiting_count] := write_in;
    waiting_count := waiting_count + 1;
  else
    cover waiting_count > 0 "write passes a waiting write";
    if write_action(write_in) = action_wrap & table[region_of(write_in.line)].epoch = EPOCH_LAST then
      restart();
      return;
    endif;
    decide(write_in);
  endif;
  undefine write_in;
  write_in.valid := false;
end;

ruleset i: wait_index_t do
  rule "engine retries waiting write"
    oldest_ready(i) & queue_count < QUEUE_DEPTH & !writes_held()
  ==>
  begin
    assert !(REVISION_B & seen_ahead & sweep_request & !refresh.active & !commit_pending)
      "write decided behind the refresh that went ahead of a requested sweep";
    cover write_action(waiting[i]) != action_wrap | waiting_count > 1
      "waiting wrap starts a refresh while another write waits";
    cover !OTHER_REGION
      | sweep_is(waiting[i].line, line_new) & !is_wrap(waiting[i], refresh.epoch)
        & exists j: wait_index_t do
            j < i & is_wrap(waiting[j], line_epoch(waiting[j].line))
          endexists
      "window write goes ahead of an older waiting wrap";
    if write_action(waiting[i]) = action_wrap & table[region_of(waiting[i].line)].epoch = EPOCH_LAST then
      restart();
      return;
    endif;
    decide(waiting[i]);
    for j: wait_index_t do
      if j >= i & j + 1 < waiting_count then
        waiting[j] := waiting[j + 1];
      endif;
    endfor;
    waiting_count := waiting_count - 1;
    undefine waiting[waiting_count];
    if !any_ready() then
      end_retries := false;
    endif;
  end;
endruleset;

-- a discarded write reports done only when every earlier write has been
-- accepted by the controller, to keep ee_wr_done in ee_wr order
rule "write queue retires discard"
  queue_count > 0 & queue[0].discard & !(mc_wr.valid & !mc_wr.writeback)
==>
begin
  report_done(queue[0].line, queue[0].repeat);
  pop_tagged();
  check_digests();
end;

rule "write queue issues demand write"
  queue_count > 0 & !mc_wr.valid & !queue[0].discard
==>
begin
  mc_wr.valid := true;
  mc_wr.line := queue[0].line;
  mc_wr.writeback := false;
  mc_wr.epoch := queue[0].epoch;
  mc_wr.counter := queue[0].counter;
  mc_wr.data := data_newest;
  mc_wr.repeat := queue[0].repeat;
  mc_wr.stale := queue[0].stale;
  pop_tagged();
end;

-- refresh sequencer
rule "software requests sweep"
  !draining & !sweep_request
==>
begin
  sweep_request := true;
end;

-- In revision A a waiting write, or a wrap taken in the same step, goes
-- first. A pending commit holds the sweep back in both.
rule "sweep starts"
  sweep_request & !refresh.active & !commit_pending
  & (REVISION_B | waiting_count = 0 & !(write_in.valid & write_action(write_in) = action_wrap))
==>
begin
  cover !REVISION_B | waiting_count > 0 "sweep starts while a write waits";
  cover !REVISION_B | waiting_wraps() > 0 "sweep goes ahead of a waiting wrap";
  cover !REVISION_B | writes_held() "sweep starts while writes are held for it";
  cover !REVISION_B | table[0].epoch = EPOCH_LAST & writes_held() "sweep refused while writes are held for it";
  sweep_request := false;
  seen_ahead := false;
  if table[0].epoch = EPOCH_LAST then
    if !REVISION_B then
      restart();
      return;
    endif;

    -- refused, and its fault of kind 4 needs no attack
    if ASIDE_FOR_REFUSAL then
      sweep_ahead := false;
    endif;
  else
    sweep_ahead := false;
    start_refresh(0, 0, REGION_LINES);
    if !OWN_START_EXCLUDED then
      sweep_ahead := true;
    endif;
  endif;

  -- the writes that waited for the last refresh end are tried next
  if REVISION_B then
    end_retries := end_retries & any_ready();
  endif;
end;

-- software disables the engine and commits while no write is on ee_wr
rule "software commits"
  COMMITS & !draining & !commit_pending & !ee_wr.valid
==>
begin
  commit_pending := true;
end;

-- a new key and a cleared table, with a pending sweep request kept for after
-- the commit
rule "commit carried out"
  commit_pending & commit_idle()
==>
var
  request: boolean;
  ahead: boolean;
  seen: boolean;
  drain: boolean;
begin
  request := sweep_request;
  ahead := sweep_ahead;
  seen := seen_ahead;
  drain := draining;
  restart();
  sweep_request := request;
  sweep_ahead := ahead;
  seen_ahead := seen;
  draining := drain;
end;

-- a ring reset withdraws the sweep request and drops a pending commit, and
-- software enables the engine again
rule "ring reset"
  WITHDRAWALS & !draining & (sweep_request | commit_pending)
==>
begin
  sweep_request := false;
  commit_pending := false;
  seen_ahead := false;
  if ASIDE_FOR_WITHDRAWAL then
    sweep_ahead := false;
  endif;
end;

rule "sequencer requests line"
  refresh.active & refresh.next < refresh.count & window_count() < WINDOW_SIZE
  & !tagged_pending(sweep_line(refresh.next))
==>
var
  l: line_t;
begin
  l := sweep_line(refresh.next);
  if sweep[l] != line_old then
    error "sequencer requests a line twice";
  endif;
  assert !mc_refresh[l] "second refresh read of a line";
  cover mc_demand[l] | (mc_rd.valid & !mc_rd.refresh & mc_rd.line = l)
    "refresh request of a line with a demand read outstanding";
  mc_refresh[l] := true;
  mc_refresh_data[l] := memory[l];
  sweep[l] := line_requested;
  refresh.next := refresh.next + 1;
end;

ruleset l: line_t do
  rule "sequencer issues write-back"
    sweep_is(l, line_staged) & !mc_wr.valid & turn_to_write_back(l)
  ==>
  begin
    mc_wr.valid := true;
    mc_wr.line := l;
    mc_wr.writeback := true;
    mc_wr.epoch := refresh.epoch + 1;
    mc_wr.counter := 0;
    mc_wr.data := staged_data[l];
    mc_wr.repeat := false;
    mc_wr.stale := false;
  end;
endruleset;

rule "refresh ends"
  refresh.active & all_new()
==>
var
  r: region_t;
  digest_fault: boolean;
begin
  r := refresh.region;
  digest_fault := refresh.sweep_sum != refresh.old_digest | refresh.marked;
  if digest_fault then
    log_fault();
    refresh.fault := true;
  endif;
  cover !ATTACKS | refresh.sweep_sum != refresh.old_digest & attack = attack_replayed
    "digest fault after a replay";
  cover !ATTACKS | !WINDOW_ATTACKS | !WINDOW_COMPARE
    | refresh.marked & refresh.sweep_sum = refresh.old_digest
    "window compare alone finds a rollback";
  assert !refresh.saw_tampered | refresh.fault | ee_faulted "tampered line swept without a fault";
  assert !STALE_WRITES_CHECKED | !refresh.saw_stale | refresh.fault | ee_faulted
    "write made from a rolled-back read passed a sweep";
  assert !WINDOW_READS_CHECKED | !refresh.saw_window_stale | digest_fault | ee_faulted
    "rolled-back read in the sweep window passed without a digest fault";
  if refresh.fault then
    restart();
    return;
  endif;
  table[r].epoch := refresh.epoch + 1;
  table[r].digest := refresh.new_digest;
  clear_refresh();
  cover !OTHER_REGION | waiting_wraps() > 1 "two waiting wraps at a refresh end";
  end_retries := any_ready();
  check_digests();
end;

-- engine read path
rule "sequencer takes refresh return"
  mc_rd.valid & mc_rd.refresh
==>
var
  l: line_t;
begin
  l := mc_rd.line;
  if !in_refresh(l) then
    error "refresh return outside a refresh";
  elsif sweep[l] != line_requested then
    error "refresh return for a line not requested";
  endif;
  if mc_rd.stored.tampered then
    refresh.saw_tampered := true;
  endif;
  if mc_rd.stored.stale then
    refresh.saw_stale := true;
  endif;
  if window_return[l] then
    cover true "refresh return compared with an earlier demand return";
    if window_counter[l] != mc_rd.stored.counter then
      refresh.marked := true;
    endif;
    window_return[l] := false;
    undefine window_counter[l];
  endif;
  if mc_rd.stored.authentic & mc_rd.stored.epoch = refresh.epoch then
    refresh.sweep_sum := (refresh.sweep_sum + mc_rd.stored.counter) % DIGEST_MODULUS;
    staged_data[l] := mc_rd.stored.data;
    if WINDOW_COMPARE then
      staged_counter[l] := mc_rd.stored.counter;
    endif;
    sweep[l] := line_staged;
  else
    log_fault();
    refresh.fault := true;
    sweep[l] := line_failed;
    promote_failed();
  endif;
  undefine mc_rd;
  mc_rd.valid := false;
end;

-- the verified-read register is folded into this step, so ee_rd_ready acts
-- as mc_rd_ready for demand returns
rule "engine passes verified read"
  mc_rd.valid & !mc_rd.refresh & (!READS_WAIT_FOR_WRITES | !ee_wr.valid)
==>
var
  l: line_t;
  epoch: epoch_t;
  ok: boolean;
begin
  l := mc_rd.line;
  epoch := line_epoch(l);
  ok := mc_rd.stored.authentic & mc_rd.stored.epoch = epoch;
  assert !ok | mc_rd.stored.data = data_newest
    | (attack = attack_replayed & attack_line = l) "stale or forged data passed its check";
  assert !(attack = attack_none & !ee_faulted) | (ok & mc_rd.stored.data = data_newest)
    "verified read failed without an attack";
  if !ok then
    log_fault();
  endif;
  cover !ATTACKS | ok & mc_rd.stored.tampered "replayed record passes a demand check";
  cover in_refresh(l) & epoch = refresh.epoch + 1 "read of a new line during a refresh";
  cover sweep_is(l, line_staged) "read of a staged line during a refresh";
  cover sweep_is(l, line_requested) "read of a window line ahead of its refresh return";
  cover sweep_is(l, line_staged) & mc_wr.valid & mc_wr.writeback & mc_wr.line = l
    "read of a staged line while its write-back waits";

  -- window compare, which needs no slot for the wrapping line, since that
  -- line is never in the window. A failed line is not compared, because its
  -- refresh already ends with a fault.
  if WINDOW_COMPARE & in_refresh(l) then
    switch sweep[l]
    case line_staged:
      if mc_rd.stored.counter != staged_counter[l] then
        refresh.marked := true;
      endif;
    case line_requested:
      if window_return[l] then
        cover true "second read of a window line ahead of its refresh return";
        if mc_rd.stored.counter != window_counter[l] then
          refresh.marked := true;
        endif;
      else
        window_return[l] := true;
        window_counter[l] := mc_rd.stored.counter;
      endif;
    endswitch;
  endif;
  if WINDOW_READS_CHECKED & ok & in_window(l)
     & (mc_rd.stored.data != data_newest | mc_rd.stored.stale) then
    refresh.saw_window_stale := true;
  endif;
  if ee[l].phase != ee_reading then
    error "verified read for a line the encryption engine is not reading";
  endif;
  ee[l].phase := ee_holding;
  ee[l].counter := mc_rd.stored.counter;
  ee[l].epoch := epoch;
  ee[l].stale := ok & (mc_rd.stored.data != data_newest | mc_rd.stored.stale);
  undefine mc_rd;
  mc_rd.valid := false;
end;

-- controller, which reads the line when it accepts the request
ruleset l: line_t do

  rule "controller returns demand read"
    mc_demand[l] & !mc_rd.valid
  ==>
  begin
    mc_rd.valid := true;
    mc_rd.line := l;
    mc_rd.refresh := false;
    mc_rd.stored := mc_demand_data[l];
    mc_demand[l] := false;
    undefine mc_demand_data[l];
  end;

  rule "controller returns refresh read"
    mc_refresh[l] & !mc_rd.valid
  ==>
  begin
    mc_rd.valid := true;
    mc_rd.line := l;
    mc_rd.refresh := true;
    mc_rd.stored := mc_refresh_data[l];
    mc_refresh[l] := false;
    undefine mc_refresh_data[l];
  end;

endruleset;

-- reads of the line accepted earlier are returned first
rule "controller accepts write"
  mc_wr.valid & !mc_demand[mc_wr.line] & !mc_refresh[mc_wr.line]
  & !(mc_rd.valid & mc_rd.line = mc_wr.line)
==>
var
  l: line_t;
begin
  l := mc_wr.line;
  memory[l].epoch := mc_wr.epoch;
  memory[l].counter := mc_wr.counter;
  memory[l].data := mc_wr.data;
  memory[l].authentic := true;
  memory[l].tampered := false;
  memory[l].stale := mc_wr.stale;
  if mc_wr.writeback then
    if !in_refresh(l) then
      error "write-back outside a refresh";
    elsif sweep[l] != line_staged then
      error "write-back for a line not staged";
    endif;
    sweep[l] := line_new;
    undefine staged_data[l];
    undefine staged_counter[l];
    promote_failed();
  else
    age_copies(l);
    if in_refresh(l) then
      if sweep[l] = line_wrapping then
        sweep[l] := line_new;
      endif;
    endif;
    report_done(l, mc_wr.repeat);
  endif;
  undefine mc_wr;
  mc_wr.valid := false;
  check_digests();
end;

-- attacker
-- two replays stand for all: the record before the line's last write, and
-- the record under the previous epoch
ruleset l: line_t do
  rule "attacker rolls back last write"
    !draining & ATTACKS & attack_target(l) & attack = attack_none
    & (WINDOW_ATTACKS | !in_window(l)) & memory[l].counter > 0
  ==>
  begin
    attack := attack_replayed;
    attack_line := l;
    memory[l].counter := memory[l].counter - 1;
    memory[l].data := data_older;
    memory[l].tampered := true;
  end;

  rule "attacker replays previous epoch"
    !draining & ATTACKS & attack_target(l) & attack = attack_none
    & (WINDOW_ATTACKS | !in_window(l)) & memory[l].epoch > 0
  ==>
  begin
    attack := attack_replayed;
    attack_line := l;
    memory[l].epoch := memory[l].epoch - 1;
    memory[l].data := data_older;
    memory[l].tampered := true;
  end;
endruleset;

ruleset l: line_t do
  rule "attacker forges line"
    !draining & ATTACKS & attack_target(l) & attack = attack_none
    & (WINDOW_ATTACKS | !in_window(l))
  ==>
  begin
    attack := attack_forged;
    attack_line := l;
    memory[l].data := data_forged;
    memory[l].authentic := false;
    memory[l].tampered := true;
  end;
endruleset;

-- cases that must be reached
cover "demand write of a window line waits"
  write_in.valid & in_window(write_in.line);

cover "wrapping write of an old line waits"
  write_in.valid & sweep_is(write_in.line, line_old) & write_action(write_in) = action_wait;

cover "wrapping write of a new line waits"
  write_in.valid & sweep_is(write_in.line, line_new) & write_action(write_in) = action_wait;

cover "wrapping write of another region waits"
  OTHER_REGION -> (write_in.valid & refresh.active & !in_refresh(write_in.line)
  & write_action(write_in) = action_wait);

cover "wrapping line read during its refresh"
  mc_rd.valid & !mc_rd.refresh & refresh.active & refresh.count = REGION_LINES - 1
  & mc_rd.line = (refresh.first + REGION_LINES - 1) % REGION_LINES
  & in_refresh(mc_rd.line);

cover "write-back held for a demand read of its line"
  mc_wr.valid & mc_wr.writeback & mc_demand[mc_wr.line];

cover "old-epoch write of a new line"
  write_in.valid & sweep_is(write_in.line, line_new) & write_in.epoch = refresh.epoch;

cover "second refresh of the region"
  refresh.active & refresh.region = 0 & refresh.epoch = 1;

cover "refresh of the other region"
  OTHER_REGION -> (refresh.active & refresh.region = 1);

cover "line fault after a forgery"
  ATTACKS -> (refresh.active & refresh.fault & attack = attack_forged);

cover "failed line waits for the line before it"
  ATTACKS -> (exists l: line_t do sweep_is(l, line_failed) endexists);

cover "newer epoch discarded"
  EE_FAULTS -> (write_in.valid & write_action(write_in) = action_discard);

cover "write held for the retries at a refresh end"
  OTHER_REGION -> (write_in.valid & end_retries & write_action(write_in) != action_wrap);

cover "write waits for a full wait buffer"
  (EE_LINES > 1 | EE_REPEATS) -> (write_in.valid & waiting_count = WAIT_DEPTH);

cover "rolled-back read of a window line"
  ATTACKS -> (exists l: line_t do ee[l].stale & in_window(l) endexists);

cover "refresh ahead of a requested sweep"
  REVISION_B -> (refresh.active & sweep_ahead & sweep_request);

cover "write held behind a requested sweep"
  REVISION_B -> (writes_held() & (write_in.valid | waiting_count > 0));

cover "waiting wrap held behind a requested sweep"
  REVISION_B & OTHER_REGION -> (writes_held() & waiting_wraps() > 0);

cover "sweep held by a pending commit"
  COMMITS -> (commit_pending & sweep_request & !refresh.active);

cover "commit pending at the end of the refresh ahead of a sweep"
  REVISION_B & COMMITS -> (commit_pending & sweep_ahead & sweep_request & !refresh.active
  & waiting_count > 0);

cover "request withdrawn behind the refresh ahead of it"
  REVISION_B & WITHDRAWALS -> (writes_held() & sweep_request & waiting_count > 0);
