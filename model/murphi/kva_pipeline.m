-- Hazard scoreboard pipeline, cycle by cycle

const
  SLICES: 2;
  ROWS: 2;
  OFFSETS: 4;
  FIRST_LIMIT: 1;
  PAIRS: 3;
  QUERIES_PER_PAIR: 2;
  QUERIES: 2;

  -- Contract breaks are checked in runs of their own, one kind in each
  ORDER_BREAKS: false;
  LATE_BREAKS: false;
  SHORT_BREAKS: false;

  -- A decode host sends each query after the append of its offset and waits for its result
  -- before the next append
  DECODE_HOST: false;

  -- Rule switches, false gives the rules as first written
  CLOSE_OLDER_ONLY: true;
  CLOSE_AFTER_COMMIT: true;
  ORDER_AT_PORT: true;
  CLOSED_PAIR_IS_NEW: true;
  CLOSE_WHILE_WAITING: true;
  ALLOCATE_CLOSED_ONLY: true;
  CLOSE_NEWER_WHILE_WAITING: true;
  CLOSE_UNAPPENDED_NEWER: true;
  FIRST_BEAT_BEFORE_QUERY: true;
  CLOSE_NEWER_ON_HOST_ORDER: true;
  CLOSE_WAITING_QUERIES: true;
  CLOSE_NEWER_WITH_FIRST_BEAT: true;
  RECORD_SAME_CYCLE_OVERWRITE: true;

type
  slice_t: 0..SLICES-1;
  row_t: 0..ROWS-1;
  offset_t: 0..OFFSETS-1;
  bound_t: 0..OFFSETS;
  step_t: 0..ROWS;
  slot_t: 0..1;
  slot_or_none_t: 0..2;
  pair_t: 0..3;
  instance_t: 0..PAIRS;
  host_index_t: 0..PAIRS;
  qid_t: 0..QUERIES-1;
  qcount_t: 0..QUERIES;
  count_t: 0..2;
  flight_t: 0..4;
  break_t: enum { NO_BREAK, BREAK_ORDER, BREAK_LATE, BREAK_SHORT };

  query_t: record
    instance: instance_t;
    pair: pair_t;
    pos: offset_t;
    fresh: boolean;
    closed: boolean;
    due: boolean;
    slot: slot_t;
    generation: boolean;
    done: array [slice_t] of boolean;
    hit: array [offset_t] of boolean;
  end;

  slot_state_t: record
    allocated: boolean;
    pair: pair_t;
    generation: boolean;
    appended: boolean;
    first: offset_t;
    last: offset_t;
    bound: bound_t;
    closing: boolean;
    closed: boolean;
    in_flight: flight_t;
    unfinished: array [slice_t] of count_t;
  end;

  release_t: record
    allocated: boolean;
    generation: boolean;
    appended: boolean;
    first: offset_t;
    bound: bound_t;
    closed: boolean;
  end;

  beat_t: record
    instance: instance_t;
    offset: offset_t;
    last: boolean;
    slot: slot_t;
  end;

  commit_t: record
    slot: slot_t;
    offset: offset_t;
  end;

  row_state_t: record
    valid: boolean;
    complete: boolean;
    pair: pair_t;
    instance: instance_t;
  end;

  slice_state_t: record
    buffer: array [count_t] of qid_t;
    count: count_t;
    sweep: step_t;
    read_pending: boolean;
    done: boolean;
    done_slot: slot_t;
    write: beat_t;
    write_valid: boolean;
    row: array [row_t] of row_state_t;
  end;

var
  -- host
  pair_of: array [instance_t] of pair_t;
  query_pair: host_index_t;
  queries_sent: count_t;
  highest_query: array [instance_t] of offset_t;
  append_pair: host_index_t;
  first_sent: array [instance_t] of offset_t;
  last_sent: array [instance_t] of offset_t;
  accepted: array [instance_t] of boolean;
  broken: break_t;
  flushed: boolean;
  late_query: qid_t;
  late_released: boolean;
  late_waiting: boolean;
  late_with_beat: boolean;
  late_served: boolean;

  -- ports, driven by the host between clock edges
  q_valid: boolean;
  q_qid: qid_t;
  kv_valid: boolean;
  kv_beat: beat_t;

  -- query sideband register, query queue, append edge register and skid buffer
  query_edge_valid: boolean;
  query_edge_qid: qid_t;
  query_fifo: array [count_t] of qid_t;
  query_count: count_t;
  append_fifo: array [count_t] of beat_t;
  append_count: count_t;
  first_held: boolean;

  -- scoreboard
  query: array [qid_t] of query_t;
  next_qid: qcount_t;
  next_result: qcount_t;
  slot: array [slot_t] of slot_state_t;
  newer: slot_t;
  credit: array [slice_t] of count_t;
  commit_pipe: array [0..1] of commit_t;
  commit_valid: array [0..1] of boolean;
  append_order: boolean;
  host_order: boolean;
  short_window: boolean;
  finished: boolean;

  -- broadcast registers, captured by every slice
  release: array [slot_t] of release_t;
  qs_valid: boolean;
  qs_qid: qid_t;

  slice: array [slice_t] of slice_state_t;

-- Lookups

function older(): slot_t;
begin
  return 1 - newer;
end;

function slot_of(p: pair_t): slot_or_none_t;
begin
  for x: slot_t do
    if slot[x].allocated & slot[x].pair = p
       & !(CLOSED_PAIR_IS_NEW & (slot[x].closed | slot[x].closing)) then
      return x;
    endif;
  endfor;
  return 2;
end;

function unfinished(x: slot_t): boolean;
var q: qid_t;
begin
  if !slot[x].allocated then
    return false;
  endif;
  for s: slice_t do
    if slot[x].unfinished[s] > 0 then
      return true;
    endif;
  endfor;
  for k: count_t do
    if k < query_count then
      q := query_fifo[k];
      if !query[q].fresh & query[q].slot = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function older_free(): boolean;
var x: slot_t;
begin
  x := older();
  if !slot[x].allocated then
    return true;
  endif;
  if unfinished(x) then
    return false;
  endif;
  return !ALLOCATE_CLOSED_ONLY | (slot[x].closed & slot[x].in_flight = 0);
end;

function slice_of(o: offset_t): slice_t;
begin
  return o % SLICES;
end;

function row_of(o: offset_t): row_t;
begin
  return o / SLICES;
end;

-- A decode host raises no append while a result that it waits for is missing
function result_due(): boolean;
begin
  for q: qid_t do
    if !isundefined(query[q].instance) then
      if query[q].due then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A decode host queries only offsets of its appending pair that it has sent
function query_allowed(o: offset_t): boolean;
begin
  if !DECODE_HOST then
    return true;
  endif;
  return query_pair = append_pair & !isundefined(last_sent[append_pair])
         & o <= last_sent[append_pair];
end;

-- A pair is new or repeats the pair two before it
function pair_allowed(i: instance_t; p: pair_t): boolean;
begin
  if !isundefined(pair_of[i]) then
    return pair_of[i] = p;
  endif;
  if i < 2 then
    return p = i;
  endif;
  return p = i | (!isundefined(pair_of[i - 2]) & p = pair_of[i - 2]);
end;

function host_done(): boolean;
begin
  return query_pair = PAIRS & append_pair = PAIRS & !q_valid & !kv_valid
         & (broken = NO_BREAK | flushed);
end;

function engine_idle(): boolean;
begin
  if query_edge_valid | query_count > 0 | append_count > 0 | next_result != next_qid | qs_valid
     | commit_valid[0] | commit_valid[1] then
    return false;
  endif;
  for s: slice_t do
    if slice[s].count > 0 | slice[s].done | slice[s].write_valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- Slot changes

procedure close_pair(x: slot_t);
begin
  if slot[x].allocated & !slot[x].closed then
    if CLOSE_AFTER_COMMIT & slot[x].in_flight > 0 then
      slot[x].closing := true;
    else
      slot[x].closed := true;
    endif;
  endif;
end;

procedure take_slot(x: slot_t; p: pair_t; closed: boolean);
var g: boolean;
begin
  g := isundefined(slot[x].generation) ? false : !slot[x].generation;
  undefine slot[x];
  slot[x].allocated := true;
  slot[x].pair := p;
  slot[x].generation := g;
  slot[x].appended := false;
  slot[x].bound := 0;
  slot[x].closing := false;
  slot[x].closed := closed;
  slot[x].in_flight := 0;
  for s: slice_t do
    slot[x].unfinished[s] := 0;
  endfor;

  -- a closed pair stays in the older slot, so the pair that closed it stays the newer
  if !closed then
    newer := x;
  endif;

  -- bind queued queries of the pair to its new slot, closed ones only to a closed slot
  for k: count_t do
    if k < query_count then
      if query[query_fifo[k]].fresh & query[query_fifo[k]].pair = p
         & query[query_fifo[k]].closed = closed then
        query[query_fifo[k]].fresh := false;
        undefine query[query_fifo[k]].closed;
        query[query_fifo[k]].slot := x;
        query[query_fifo[k]].generation := g;
      endif;
    endif;
  endfor;
end;

-- Slot for the first beat at the head of the append skid buffer, 2 to wait
function append_slot(): slot_or_none_t;
var x: slot_or_none_t; other: slot_t; o: offset_t;
begin
  x := slot_of(pair_of[append_fifo[0].instance]);
  o := append_fifo[0].offset;
  if x = 2 then
    if !older_free() then
      return 2;
    endif;
    other := newer;
  else
    other := 1 - x;
  endif;
  if slot[other].allocated & slot[other].appended & unfinished(other)
     & slot[other].first <= o & o <= slot[other].last then
    return 2;
  endif;
  return x = 2 ? older() : x;
end;

-- Check that a first beat does not destroy a token that a query still needs

procedure check_overwrite(s: slice_t; o: offset_t; writer: instance_t);
var r: row_t;
begin
  r := row_of(o);
  if broken = NO_BREAK & slice[s].row[r].valid & slice[s].row[r].instance != writer then
    for q: qid_t do
      if !isundefined(query[q].instance) then
        if query[q].instance = slice[s].row[r].instance & !query[q].done[s]
           & !isundefined(first_sent[query[q].instance])
           & first_sent[query[q].instance] <= o & o <= query[q].pos then
          if !(slice[s].count > 0 & slice[s].buffer[0] = q
               & (slice[s].sweep > r + 1 | (slice[s].sweep = r + 1 & !slice[s].read_pending))) then
            error "row overwritten while an unfinished query needs it";
          endif;
        endif;
      endif;
    endfor;
  endif;
end;

-- What a slice does at its next row: 0 wait, 1 mask, 2 read, 3 end the sweep
function row_action(s: slice_t): 0..3;
var q: qid_t; x: slot_t; o: offset_t;
begin
  q := slice[s].buffer[0];
  x := query[q].slot;
  if slice[s].sweep = ROWS then
    return 3;
  endif;
  o := slice[s].sweep * SLICES + s;
  if !release[x].appended then
    return release[x].closed ? 3 : 0;
  endif;
  if o < release[x].first | o > query[q].pos then
    return 1;
  endif;
  if o < release[x].bound then
    return 2;
  endif;
  return release[x].closed ? 1 : 0;
end;

-- Tidy state that no rule reads again

function instance_live(i: instance_t): boolean;
begin
  if i >= query_pair | i >= append_pair then
    return true;
  endif;

  -- a late query can still come for the pair before the appending one
  if LATE_BREAKS & broken = NO_BREAK & i + 1 = append_pair & append_pair < PAIRS then
    return true;
  endif;

  if kv_valid then
    if kv_beat.instance = i then
      return true;
    endif;
  endif;
  for k: count_t do
    if k < append_count then
      if append_fifo[k].instance = i then
        return true;
      endif;
    endif;
  endfor;
  for s: slice_t do
    if slice[s].write_valid then
      if slice[s].write.instance = i then
        return true;
      endif;
    endif;
  endfor;
  for q: qid_t do
    if !isundefined(query[q].instance) then
      if query[q].instance = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure tidy();
begin
  -- drop host records of finished pairs and their stale rows
  for i: instance_t do
    if i < append_pair then
      undefine last_sent[i];
      undefine highest_query[i];
      if i + 1 < query_pair | (i + 1 = query_pair & queries_sent > 0) then
        undefine accepted[i];
      endif;
    endif;
    if !instance_live(i) then
      undefine first_sent[i];
      for s: slice_t do
        for r: row_t do
          if slice[s].row[r].valid then
            if slice[s].row[r].instance = i then
              undefine slice[s].row[r];
              slice[s].row[r].valid := false;
            endif;
          endif;
        endfor;
      endfor;
      if i + 2 > PAIRS then
        undefine pair_of[i];
      elsif !isundefined(pair_of[i + 2]) then
        undefine pair_of[i];
      endif;
    endif;
  endfor;

  -- free a closed slot once nothing refers to it and the slices have seen it closed
  if CLOSED_PAIR_IS_NEW & ALLOCATE_CLOSED_ONLY then
    for x: slot_t do
      if slot[x].allocated & release[x].allocated then
        if slot[x].closed & slot[x].in_flight = 0 & !unfinished(x) & release[x].closed then
          undefine slot[x];
          slot[x].allocated := false;
        endif;
      endif;
    endfor;
  endif;

  -- keep only the status and data that a broken run still checks
  if broken != NO_BREAK then
    for q: qid_t do
      undefine query[q].hit;
    endfor;
    for s: slice_t do
      for r: row_t do
        undefine slice[s].row[r];
        slice[s].row[r].valid := false;
      endfor;
    endfor;
  endif;
  if broken = BREAK_ORDER then
    host_order := false;
    short_window := false;
  elsif broken = BREAK_SHORT then
    append_order := false;
    host_order := false;
  elsif broken = BREAK_LATE then
    host_order := host_order | short_window;
    short_window := false;
    append_order := false;
  endif;
end;

startstate
begin
  undefine pair_of;
  pair_of[0] := 0;
  query_pair := 0;
  queries_sent := 0;
  for i: instance_t do
    accepted[i] := false;
  endfor;
  undefine highest_query;
  append_pair := 0;
  undefine first_sent;
  undefine last_sent;
  broken := NO_BREAK;
  flushed := false;
  undefine late_query;
  late_released := false;
  late_waiting := false;
  late_with_beat := false;
  late_served := false;
  q_valid := false;
  undefine q_qid;
  kv_valid := false;
  undefine kv_beat;
  query_edge_valid := false;
  undefine query_edge_qid;
  undefine query_fifo;
  query_count := 0;
  undefine append_fifo;
  append_count := 0;
  first_held := false;
  undefine query;
  next_qid := 0;
  next_result := 0;
  undefine slot;
  for x: slot_t do
    slot[x].allocated := false;
  endfor;
  newer := 1;
  for s: slice_t do
    credit[s] := 2;
  endfor;
  undefine commit_pipe;
  commit_valid[0] := false;
  commit_valid[1] := false;
  append_order := false;
  host_order := false;
  short_window := false;
  finished := false;
  undefine release;
  for x: slot_t do
    release[x].allocated := false;
  endfor;
  qs_valid := false;
  undefine qs_qid;
  undefine slice;
  for s: slice_t do
    slice[s].count := 0;
    slice[s].sweep := 0;
    slice[s].read_pending := false;
    slice[s].done := false;
    slice[s].write_valid := false;
    for r: row_t do
      slice[s].row[r].valid := false;
    endfor;
  endfor;
end;

-- Host, legal traffic

procedure send_query(i: instance_t; p: pair_t; o: offset_t);
begin
  pair_of[i] := p;
  query[next_qid].instance := i;
  query[next_qid].pair := p;
  query[next_qid].pos := o;
  query[next_qid].due := DECODE_HOST;
  for s: slice_t do
    query[next_qid].done[s] := false;
  endfor;
  if broken = NO_BREAK then
    for k: offset_t do
      query[next_qid].hit[k] := false;
    endfor;
  endif;
  q_qid := next_qid;
  q_valid := true;
  next_qid := next_qid + 1;
end;

procedure send_append(i: instance_t; o: offset_t);
begin
  kv_beat.instance := i;
  kv_beat.offset := o;
  kv_beat.last := false;
  kv_valid := true;
end;

ruleset p: pair_t; o: offset_t do
  rule "host raises a query"
    !late_waiting & query_pair < PAIRS & !q_valid & next_qid < QUERIES
    & queries_sent < QUERIES_PER_PAIR & pair_allowed(query_pair, p)
    & (query_pair = 0 | queries_sent > 0 | accepted[query_pair - 1])
    & query_allowed(o)
  ==>
  begin
    send_query(query_pair, p, o);
    queries_sent := queries_sent + 1;
    if isundefined(highest_query[query_pair]) then
      highest_query[query_pair] := o;
    elsif highest_query[query_pair] < o then
      highest_query[query_pair] := o;
    endif;
    late_released := false;
    tidy();
  end;
end;

rule "host moves to the next pair's queries"
  !late_waiting & query_pair < PAIRS & !q_valid
==>
begin
  query_pair := query_pair + 1;
  queries_sent := 0;
  late_released := false;
  tidy();
end;

ruleset p: pair_t; f: 0..FIRST_LIMIT do
  rule "host raises a pair's first append"
    !late_waiting & append_pair < PAIRS & !kv_valid & isundefined(first_sent[append_pair])
    & query_pair >= append_pair & pair_allowed(append_pair, p)
    & !(DECODE_HOST & result_due())
  ==>
  begin
    pair_of[append_pair] := p;
    first_sent[append_pair] := f;
    last_sent[append_pair] := f;
    send_append(append_pair, f);
    late_released := false;
    tidy();
  end;
end;

rule "host raises the next append"
  append_pair < PAIRS & !kv_valid & !isundefined(last_sent[append_pair])
  & last_sent[append_pair] < OFFSETS - 1 & !(DECODE_HOST & result_due())
  & ((query_pair = append_pair & !late_waiting)
     | (!isundefined(highest_query[append_pair])
        & last_sent[append_pair] < highest_query[append_pair]))
==>
begin
  last_sent[append_pair] := last_sent[append_pair] + 1;
  send_append(append_pair, last_sent[append_pair]);
  late_released := false;
  tidy();
end;

rule "host moves to the next pair's appends"
  !late_waiting & append_pair < PAIRS & !kv_valid & !isundefined(last_sent[append_pair])
  & query_pair > append_pair
  & (isundefined(highest_query[append_pair])
     | highest_query[append_pair] <= last_sent[append_pair])
==>
begin
  append_pair := append_pair + 1;
  late_released := false;
  tidy();
end;

-- Host, one contract break in a run

ruleset o: offset_t do
  rule "host breaks the append order"
    !late_waiting & ORDER_BREAKS & broken = NO_BREAK & append_pair = PAIRS - 1 & !kv_valid
    & !isundefined(last_sent[append_pair]) & o != last_sent[append_pair] + 1
    & query_pair > append_pair
    & (isundefined(highest_query[append_pair])
       | highest_query[append_pair] <= last_sent[append_pair])
  ==>
  begin
    broken := BREAK_ORDER;
    send_append(append_pair, o);
    late_released := false;
    tidy();
  end;
end;

-- A late query follows the next pair's first append, or comes with its first beat
ruleset o: offset_t do
  rule "host raises a late query"
    LATE_BREAKS & broken = NO_BREAK & append_pair > 0 & append_pair < PAIRS
    & !isundefined(first_sent[append_pair]) & !q_valid & next_qid < QUERIES
    & (isundefined(pair_of[append_pair + 1])
       | pair_of[append_pair + 1] != pair_of[append_pair - 1])
  ==>
  begin
    broken := BREAK_LATE;
    send_query(append_pair - 1, pair_of[append_pair - 1], o);
    query[next_qid - 1].due := false;
    late_query := next_qid - 1;
    if isundefined(pair_of[append_pair + 1]) then
      pair_of[append_pair + 1] := append_pair + 1;
    endif;
    late_released := false;
    tidy();
  end;
end;

rule "host moves on before appending its queries' rows"
  !late_waiting & SHORT_BREAKS & broken = NO_BREAK & append_pair < PAIRS & !kv_valid
  & !isundefined(last_sent[append_pair]) & query_pair > append_pair
  & !isundefined(highest_query[append_pair])
  & highest_query[append_pair] > last_sent[append_pair]
==>
begin
  broken := BREAK_SHORT;
  append_pair := append_pair + 1;
  late_released := false;
  tidy();
end;

-- A broken run ends with the first append of one more pair
ruleset p: pair_t do
  rule "host raises a closing pair's append"
    !late_waiting & broken != NO_BREAK & !flushed & append_pair = PAIRS & query_pair = PAIRS
    & !kv_valid & !q_valid & !query_edge_valid
    & (query_count = 0 | (query_count = 1 & query[query_fifo[0]].fresh))
    & pair_allowed(PAIRS, p) & !(DECODE_HOST & result_due())
  ==>
  begin
    flushed := true;
    pair_of[PAIRS] := p;
    first_sent[PAIRS] := 0;
    last_sent[PAIRS] := 0;
    send_append(PAIRS, 0);
    late_released := false;
    tidy();
  end;
end;

-- A host may wait for a late query's result once a later pair's first append has been
-- accepted, which must then release it. It then sends only the appends that queries sent
-- before it still need, since the late result leaves after theirs.
rule "host waits for the late query's result"
  late_released & !late_waiting
==>
begin
  late_waiting := true;
end;

-- A late query raised with the next pair's first beat is accepted with it or after it
function late_query_held(beat_taken: boolean): boolean;
var i: instance_t;
begin
  if isundefined(late_query) | !q_valid then
    return false;
  endif;
  if q_qid != late_query then
    return false;
  endif;
  i := query[late_query].instance + 1;
  if isundefined(accepted[i]) then
    return false;
  endif;
  return !accepted[i] & !beat_taken;
end;

-- One rising edge of core_clk

rule "clock edge"
  true
==>
var
  old_release: array [slot_t] of release_t;
  old_qs_valid: boolean;
  old_qs_qid: qid_t;
  q_ready: boolean;
  kv_ready: boolean;
  wrote: boolean;
  q: qid_t;
  x: slot_t;
  o: offset_t;
  r: row_t;
  a: 0..3;
  b: beat_t;
  head_first: boolean;
  head_newer: boolean;
  go: boolean;
  expect: boolean;
  c: commit_t;
  target: slot_or_none_t;
  found: slot_or_none_t;
  port_slot: slot_or_none_t;
  port_newer: slot_t;
  late_accepted: boolean;
  overwritten: boolean;
begin
  -- sample registered outputs before the edge
  for y: slot_t do
    old_release[y].allocated := slot[y].allocated;
    if slot[y].allocated then
      old_release[y].generation := slot[y].generation;
      old_release[y].appended := slot[y].appended;
      if slot[y].appended then
        old_release[y].first := slot[y].first;
      endif;
      old_release[y].bound := slot[y].bound;
      old_release[y].closed := slot[y].closed;
    endif;
  endfor;
  old_qs_valid := qs_valid;
  if qs_valid then
    old_qs_qid := qs_qid;
  endif;
  q_ready := !query_edge_valid & query_count < 2;
  for k: count_t do
    if k < query_count then
      if query[query_fifo[k]].fresh then
        q_ready := false;
      endif;
    endif;
  endfor;
  kv_ready := append_count < 2;
  late_accepted := false;
  if !isundefined(late_query) then
    late_accepted := !(q_valid & q_qid = late_query);
  endif;

  -- retire done pulses
  for s: slice_t do
    if slice[s].done then
      x := slice[s].done_slot;
      if !slot[x].allocated | slot[x].unfinished[s] = 0 then
        error "done pulse for a slot with no unfinished query";
      endif;
      slot[x].unfinished[s] := slot[x].unfinished[s] - 1;
      credit[s] := credit[s] + 1;
      slice[s].done := false;
      undefine slice[s].done_slot;
    endif;
  endfor;

  -- send the oldest finished result
  if next_result < next_qid then
    q := next_result;
    if !isundefined(query[q].instance) then
      if query[q].done[0] & query[q].done[1] then
        for k: offset_t do
          if broken = NO_BREAK then
            expect := !isundefined(first_sent[query[q].instance]);
            if expect then
              expect := first_sent[query[q].instance] <= k & k <= query[q].pos;
            endif;
            if query[q].hit[k] != expect then
              error "result differs from the tokens of the window";
            endif;
          endif;
        endfor;
        undefine query[q];
        next_result := next_result + 1;
        if !isundefined(late_query) then
          if late_query = q then
            undefine late_query;
            late_released := false;
            late_waiting := false;
          endif;
        endif;
      endif;
    endif;
  endif;

  -- commit tokens written two edges ago
  if commit_valid[1] then
    c := commit_pipe[1];
    x := c.slot;
    if !slot[x].allocated | slot[x].in_flight = 0 then
      error "commit for a slot with no token in flight";
    endif;
    if slot[x].bound < c.offset + 1 then
      slot[x].bound := c.offset + 1;
    endif;
    slot[x].in_flight := slot[x].in_flight - 1;
    if slot[x].closing & slot[x].in_flight = 0 then
      slot[x].closing := false;
      slot[x].closed := true;
    endif;
  endif;
  commit_valid[1] := commit_valid[0];
  if commit_valid[0] then
    commit_pipe[1] := commit_pipe[0];
  else
    undefine commit_pipe[1];
  endif;
  commit_valid[0] := false;
  undefine commit_pipe[0];

  -- slices: macro write, read, row decision, query capture
  for s: slice_t do
    wrote := slice[s].write_valid;
    if wrote then
      b := slice[s].write;
      r := row_of(b.offset);
      if !b.last then
        check_overwrite(s, b.offset, b.instance);
        slice[s].row[r].valid := true;
        slice[s].row[r].complete := false;
        slice[s].row[r].pair := pair_of[b.instance];
        slice[s].row[r].instance := b.instance;
      else
        slice[s].row[r].complete := true;
      endif;
      slice[s].write_valid := false;
      undefine slice[s].write;
    endif;

    -- the write takes the memory port, so the read waits a cycle
    if slice[s].read_pending & !wrote then
      q := slice[s].buffer[0];
      r := slice[s].sweep - 1;
      o := r * SLICES + s;
      if slice[s].row[r].valid & slice[s].row[r].pair = query[q].pair then
        if broken = NO_BREAK then
          if slice[s].row[r].instance != query[q].instance then
            error "slice read a token of another pair";
          endif;
          if !slice[s].row[r].complete then
            error "slice read a row before its token was committed";
          endif;
        endif;
        if broken = NO_BREAK then
          query[q].hit[o] := true;
        endif;
      elsif broken = NO_BREAK then
        error "slice read a row before its token was committed";
      endif;
      slice[s].read_pending := false;
    endif;

    if slice[s].count > 0 & !slice[s].read_pending & !slice[s].done then
      q := slice[s].buffer[0];
      x := query[q].slot;
      if !release[x].allocated | release[x].generation != query[q].generation then
        error "slice used the release state of another pair";
      endif;
      a := row_action(s);
      if a = 3 then
        if slice[s].sweep < ROWS then
          short_window := true;
        endif;
        query[q].done[s] := true;
        slice[s].done := true;
        slice[s].done_slot := x;
        if slice[s].count = 2 then
          slice[s].buffer[0] := slice[s].buffer[1];
        endif;
        slice[s].count := slice[s].count - 1;
        undefine slice[s].buffer[slice[s].count];
        slice[s].sweep := 0;
      elsif a = 2 then
        slice[s].read_pending := true;
        slice[s].sweep := slice[s].sweep + 1;
      elsif a = 1 then
        o := slice[s].sweep * SLICES + s;
        if release[x].appended then
          if o >= release[x].first & o <= query[q].pos then
            short_window := true;
          endif;
        endif;
        slice[s].sweep := slice[s].sweep + 1;
      endif;
    endif;

    if old_qs_valid then
      if slice[s].count = 2 then
        error "query sent to a slice with no free buffer";
      endif;
      slice[s].buffer[slice[s].count] := old_qs_qid;
      slice[s].count := slice[s].count + 1;
    endif;
  endfor;
  release := old_release;
  qs_valid := false;
  undefine qs_qid;

  -- match the query in the sideband register against the slots before this edge, as the
  -- first beat is
  port_newer := newer;
  if query_edge_valid then
    port_slot := slot_of(query[query_edge_qid].pair);
  endif;

  -- append edge register: the first beat is judged, later beats pass
  head_first := false;
  head_newer := false;
  go := true;
  overwritten := false;
  if append_count > 0 then
    b := append_fifo[0];
    head_first := !b.last;
    if head_first then
      target := slot_of(pair_of[b.instance]);
      head_newer := target = newer;

      -- a pair's first append closes every query of another pair that waits for a slot,
      -- in the cycle in which it is first judged
      if CLOSE_WAITING_QUERIES & !first_held & (target = 2 | !slot[target].appended) then
        for k: count_t do
          if k < query_count then
            if query[query_fifo[k]].fresh & query[query_fifo[k]].pair != pair_of[b.instance] then
              query[query_fifo[k]].closed := true;
            endif;
          endif;
        endfor;
      endif;

      if append_slot() = 2 then
        if CLOSE_WHILE_WAITING & slot_of(pair_of[b.instance]) != older() then
          if slot_of(pair_of[b.instance]) = 2 then
            close_pair(older());
          elsif !slot[slot_of(pair_of[b.instance])].appended then
            close_pair(older());
          endif;
        endif;
        if CLOSE_NEWER_WHILE_WAITING & slot_of(pair_of[b.instance]) = 2 then
          if slot[newer].allocated & (CLOSE_UNAPPENDED_NEWER | slot[newer].appended) then
            close_pair(newer);
          endif;
        endif;
        go := false;
      else
        -- note a first beat that goes on over the appended range of the query judged with it
        if query_edge_valid then
          if port_slot = 1 - append_slot() then
            if slot[port_slot].appended then
              overwritten := slot[port_slot].first <= b.offset & b.offset <= slot[port_slot].last;
            endif;
          endif;
        endif;

        if slot_of(pair_of[b.instance]) = 2 then
          take_slot(older(), pair_of[b.instance], false);
        endif;
        x := slot_of(pair_of[b.instance]);
        if !slot[x].appended then
          if !CLOSE_OLDER_ONLY | x = newer then
            close_pair(1 - x);
          endif;
          slot[x].appended := true;
          slot[x].first := b.offset;
        elsif b.offset != slot[x].last + 1 then
          append_order := true;
        endif;
        slot[x].last := b.offset;
        slot[x].in_flight := slot[x].in_flight + 1;
        b.slot := x;
      endif;
    endif;
    if go then
      slice[slice_of(b.offset)].write := b;
      slice[slice_of(b.offset)].write_valid := true;
      if b.last then
        commit_valid[0] := true;
        commit_pipe[0].slot := b.slot;
        commit_pipe[0].offset := b.offset;
      elsif append_count > 1 then
        append_fifo[1].slot := b.slot;
      elsif kv_valid then
        kv_beat.slot := b.slot;
      endif;
      if append_count = 2 then
        append_fifo[0] := append_fifo[1];
      endif;
      append_count := append_count - 1;
      undefine append_fifo[append_count];
    endif;
  endif;
  first_held := head_first & !go;

  -- query broadcast: send the queue head once every slice has a free buffer, and take a
  -- slot for it only when no first beat, accepted before it, is still to be judged
  if query_count > 0 & credit[0] > 0 & credit[1] > 0 then
    q := query_fifo[0];
    if !query[q].fresh | (older_free() & !(FIRST_BEAT_BEFORE_QUERY & head_first)) then
      if query[q].fresh then
        take_slot(older(), query[q].pair, query[q].closed);
      endif;
      x := query[q].slot;
      if !slot[x].allocated | slot[x].generation != query[q].generation then
        error "slot given to another pair under a queued query";
      endif;
      if !ORDER_AT_PORT & x != newer then
        host_order := true;
      endif;
      undefine query[q].fresh;
      for s: slice_t do
        slot[x].unfinished[s] := slot[x].unfinished[s] + 1;
        credit[s] := credit[s] - 1;
      endfor;
      qs_valid := true;
      qs_qid := q;
      if query_count = 2 then
        query_fifo[0] := query_fifo[1];
      endif;
      query_count := query_count - 1;
      undefine query_fifo[query_count];
    endif;
  endif;

  -- query sideband register: bind the query to its open slot, or to the slot that a first
  -- beat of its pair takes at this edge, or leave it waiting for one
  if query_edge_valid then
    q := query_edge_qid;
    found := port_slot;
    if found = 2 then
      found := slot_of(query[q].pair);
    endif;
    if found = 2 then
      query[q].fresh := true;
      query[q].closed := false;
    else
      x := found;
      query[q].fresh := false;
      query[q].slot := x;
      query[q].generation := slot[x].generation;
      if ORDER_AT_PORT & port_slot = x & x != port_newer then
        host_order := true;

        -- close the newer pair, so that this query is not held behind its queries, even
        -- when that pair's first beat goes on at this edge
        if CLOSE_NEWER_ON_HOST_ORDER & (CLOSE_NEWER_WITH_FIRST_BEAT | !head_newer) then
          close_pair(port_newer);
        endif;
      endif;

      -- the query counts against its slot only from the next edge, so it did not hold the beat
      if RECORD_SAME_CYCLE_OVERWRITE & overwritten then
        host_order := true;
      endif;
    endif;

    -- a late query judged with the next pair's first beat that binds to its own pair as the
    -- newer and loses no row is served like a query accepted one edge earlier
    if late_with_beat then
      late_served := port_slot = port_newer & !overwritten;
      late_with_beat := false;
    endif;

    query_fifo[query_count] := q;
    query_count := query_count + 1;
    query_edge_valid := false;
    undefine query_edge_qid;
  endif;

  -- ports
  if q_valid & q_ready & !late_query_held(kv_valid & kv_ready) then
    -- note a late query that only the first beat taken at this edge lets in
    late_with_beat := late_query_held(false);
    query_edge_valid := true;
    query_edge_qid := q_qid;
    q_valid := false;
    undefine q_qid;
  endif;
  if kv_valid & kv_ready then
    if late_accepted & !isundefined(late_query) & !kv_beat.last
       & kv_beat.offset = first_sent[kv_beat.instance] then
      late_released := true;
    endif;
    accepted[kv_beat.instance] := true;
    append_fifo[append_count] := kv_beat;
    append_count := append_count + 1;
    if kv_beat.last then
      kv_valid := false;
      undefine kv_beat;
    else
      kv_beat.last := true;
    endif;
  endif;
  tidy();
end;

-- End of a run

invariant "status bit set by legal traffic"
  broken = NO_BREAK -> !append_order & !host_order & !short_window;

invariant "append order break not recorded"
  broken = BREAK_ORDER & host_done() & engine_idle() -> append_order;

invariant "short window not recorded"
  broken = BREAK_SHORT & host_done() & engine_idle() -> short_window;

invariant "late query not recorded"
  broken = BREAK_LATE & host_done() & engine_idle() & !late_served -> host_order;

-- A finished run toggles, so a state whose every successor is itself is a deadlock
rule "run ends"
  host_done() & engine_idle()
==>
begin
  finished := !finished;
end;
