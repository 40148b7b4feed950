-- Ordering protocol, message level

const
  SLICES: 2;
  ROWS: 2;
  OFFSETS: 4;
  FIRST_LIMIT: 1;
  PAIRS: 3;
  QUERIES_PER_PAIR: 2;
  QUERIES: 3;
  DEPTH: 2;

  -- Rule switches, false gives the rules as first written
  CLOSE_OLDER_ONLY: true;
  CLOSE_AFTER_COMMIT: true;
  ORDER_AT_PORT: true;
  CLOSED_PAIR_IS_NEW: true;
  CLOSE_WHILE_WAITING: true;
  ALLOCATE_CLOSED_ONLY: true;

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
  depth_t: 0..DEPTH;
  break_t: enum { NO_BREAK, BREAK_ORDER, BREAK_LATE, BREAK_SHORT };
  to_slice_kind_t: enum { WRITE, QUERY };
  to_top_kind_t: enum { COMMIT, DONE };

  query_t: record
    instance: instance_t;
    pair: pair_t;
    pos: offset_t;
    odd: boolean;
    late: boolean;
    fresh: boolean;
    slot: slot_t;
    generation: boolean;
    done: array [slice_t] of boolean;
    hit: array [offset_t] of boolean;
  end;

  slot_state_t: record
    allocated: boolean;
    pair: pair_t;
    instance: instance_t;
    generation: boolean;
    appended: boolean;
    first: offset_t;
    last: offset_t;
    bound: bound_t;
    closing: boolean;
    closed: boolean;
    in_flight: 0..2 * DEPTH;
    unfinished: array [slice_t] of count_t;
  end;

  to_slice_t: record
    kind: to_slice_kind_t;
    slot: slot_t;
    offset: offset_t;
    pair: pair_t;
    instance: instance_t;
    qid: qid_t;
  end;

  to_top_t: record
    kind: to_top_kind_t;
    slot: slot_t;
    offset: offset_t;
    qid: qid_t;
  end;

  row_state_t: record
    valid: boolean;
    pair: pair_t;
    instance: instance_t;
  end;

var
  -- host
  pair_of: array [instance_t] of pair_t;
  query_pair: host_index_t;
  queries_sent: array [instance_t] of count_t;
  highest_query: array [instance_t] of offset_t;
  append_pair: host_index_t;
  first_sent: array [instance_t] of offset_t;
  last_sent: array [instance_t] of offset_t;
  accepted: array [instance_t] of boolean;
  last_odd: boolean;
  allow_breaks: boolean;
  broken: break_t;
  flushed: boolean;

  -- ports
  query_port: qid_t;
  query_port_valid: boolean;
  append_port_valid: boolean;
  append_instance: instance_t;
  append_offset: offset_t;

  -- top
  query: array [qid_t] of query_t;
  next_qid: qcount_t;
  next_result: qcount_t;
  queue: array [count_t] of qid_t;
  queue_count: count_t;
  slot: array [slot_t] of slot_state_t;
  newer: slot_t;
  credit: array [slice_t] of count_t;
  append_order: boolean;
  host_order: boolean;
  empty: boolean;
  short_window: boolean;

  -- slices
  to_slice: array [slice_t] of array [depth_t] of to_slice_t;
  to_slice_count: array [slice_t] of depth_t;
  to_top: array [slice_t] of array [depth_t] of to_top_t;
  to_top_count: array [slice_t] of depth_t;
  writes: array [depth_t] of to_slice_t;
  write_count: depth_t;
  commits: array [depth_t] of to_top_t;
  commit_count: depth_t;
  buffer: array [slice_t] of array [count_t] of qid_t;
  buffer_count: array [slice_t] of count_t;
  sweep: array [slice_t] of step_t;
  row: array [slice_t] of array [row_t] of row_state_t;

-- Lookups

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

function older(): slot_t;
begin
  return 1 - newer;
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
  for i: count_t do
    if i < queue_count then
      q := queue[i];
      if !query[q].fresh & query[q].slot = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The older slot can be given to a new pair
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

function host_done(): boolean;
begin
  return query_pair = PAIRS & append_pair = PAIRS & !query_port_valid
         & !append_port_valid & (broken = NO_BREAK | flushed);
end;

function engine_idle(): boolean;
begin
  if queue_count > 0 | next_result != next_qid | write_count > 0 | commit_count > 0 then
    return false;
  endif;
  for s: slice_t do
    if to_slice_count[s] > 0 | to_top_count[s] > 0 | buffer_count[s] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Check that a write does not destroy a token that a query still needs

procedure check_overwrite(s: slice_t; o: offset_t; writer: instance_t);
var r: row_t;
begin
  r := row_of(o);
  if broken = NO_BREAK & row[s][r].valid & row[s][r].instance != writer then
    for q: qid_t do
      if !isundefined(query[q].instance) then
        if query[q].instance = row[s][r].instance & !query[q].done[s]
           & !isundefined(first_sent[query[q].instance])
           & first_sent[query[q].instance] <= o & o <= query[q].pos then
          if !(buffer_count[s] > 0 & buffer[s][0] = q & sweep[s] > r) then
            error "row overwritten while an unfinished query needs it";
          endif;
        endif;
      endif;
    endfor;
  endif;
end;

-- Close the other slot's pair when a pair starts appending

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

procedure free_slot(x: slot_t; p: pair_t; i: instance_t);
var g: boolean;
begin
  g := isundefined(slot[x].generation) ? false : !slot[x].generation;
  undefine slot[x];
  slot[x].allocated := true;
  slot[x].pair := p;
  slot[x].instance := i;
  slot[x].generation := g;
  slot[x].appended := false;
  slot[x].bound := 0;
  slot[x].closing := false;
  slot[x].closed := false;
  slot[x].in_flight := 0;
  for s: slice_t do
    slot[x].unfinished[s] := 0;
  endfor;
  newer := x;

  -- bind queued queries of the pair to its new slot
  for k: count_t do
    if k < queue_count then
      if query[queue[k]].fresh & query[queue[k]].pair = p then
        query[queue[k]].fresh := false;
        query[queue[k]].slot := x;
        query[queue[k]].generation := g;
      endif;
    endif;
  endfor;
end;

startstate
begin
  undefine pair_of;
  pair_of[0] := 0;
  query_pair := 0;
  for i: instance_t do
    queries_sent[i] := 0;
  endfor;
  undefine highest_query;
  undefine last_odd;
  append_pair := 0;
  undefine first_sent;
  undefine last_sent;
  for i: instance_t do
    accepted[i] := false;
  endfor;
  allow_breaks := false;
  broken := NO_BREAK;
  flushed := false;
  undefine query_port;
  query_port_valid := false;
  append_port_valid := false;
  undefine append_instance;
  undefine append_offset;
  undefine query;
  next_qid := 0;
  next_result := 0;
  undefine queue;
  queue_count := 0;
  undefine slot;
  for x: slot_t do
    slot[x].allocated := false;
  endfor;
  newer := 1;
  for s: slice_t do
    credit[s] := 2;
    to_slice_count[s] := 0;
    to_top_count[s] := 0;
    buffer_count[s] := 0;
    sweep[s] := 0;
    for r: row_t do
      row[s][r].valid := false;
    endfor;
  endfor;
  undefine to_slice;
  undefine to_top;
  undefine writes;
  write_count := 0;
  undefine commits;
  commit_count := 0;
  undefine buffer;
  append_order := false;
  host_order := false;
  empty := false;
  short_window := false;
end;

-- Host, legal traffic

procedure send_query(i: instance_t; p: pair_t; o: offset_t; t: boolean; late: boolean);
begin
  pair_of[i] := p;
  query[next_qid].instance := i;
  query[next_qid].pair := p;
  query[next_qid].pos := o;
  query[next_qid].odd := t;
  query[next_qid].late := late;
  for s: slice_t do
    query[next_qid].done[s] := false;
  endfor;
  for k: offset_t do
    query[next_qid].hit[k] := false;
  endfor;
  query_port := next_qid;
  query_port_valid := true;
  next_qid := next_qid + 1;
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

ruleset p: pair_t; o: offset_t; t: boolean do
  rule "host sends a query"
    query_pair < PAIRS & !query_port_valid & next_qid < QUERIES
    & queries_sent[query_pair] < QUERIES_PER_PAIR & pair_allowed(query_pair, p)
    & (queries_sent[query_pair] = 0 | t != last_odd)
    & (query_pair = 0 | accepted[query_pair - 1])
  ==>
  begin
    send_query(query_pair, p, o, t, false);
    queries_sent[query_pair] := queries_sent[query_pair] + 1;
    last_odd := t;
    if isundefined(highest_query[query_pair]) then
      highest_query[query_pair] := o;
    elsif highest_query[query_pair] < o then
      highest_query[query_pair] := o;
    endif;
  end;
end;

rule "host moves to the next pair's queries"
  query_pair < PAIRS & !query_port_valid
==>
begin
  query_pair := query_pair + 1;
  undefine last_odd;
end;

ruleset p: pair_t; f: 0..FIRST_LIMIT do
  rule "host sends a pair's first append"
    append_pair < PAIRS & !append_port_valid & isundefined(first_sent[append_pair])
    & query_pair >= append_pair & pair_allowed(append_pair, p)
  ==>
  begin
    pair_of[append_pair] := p;
    first_sent[append_pair] := f;
    last_sent[append_pair] := f;
    append_instance := append_pair;
    append_offset := f;
    append_port_valid := true;
  end;
end;

rule "host sends the next append"
  append_pair < PAIRS & !append_port_valid & !isundefined(last_sent[append_pair])
  & last_sent[append_pair] < OFFSETS - 1
==>
begin
  last_sent[append_pair] := last_sent[append_pair] + 1;
  append_instance := append_pair;
  append_offset := last_sent[append_pair];
  append_port_valid := true;
end;

rule "host moves to the next pair's appends"
  append_pair < PAIRS & !isundefined(last_sent[append_pair])
  & query_pair > append_pair
  & (isundefined(highest_query[append_pair])
     | highest_query[append_pair] <= last_sent[append_pair])
==>
begin
  append_pair := append_pair + 1;
end;

-- Host, one contract break in a run

rule "host allows one contract break"
  !allow_breaks & next_qid = 0 & isundefined(first_sent[0])
==>
begin
  allow_breaks := true;
end;

ruleset o: offset_t do
  rule "host breaks the append order"
    allow_breaks & broken = NO_BREAK & append_pair < PAIRS & !append_port_valid
    & !isundefined(last_sent[append_pair]) & o != last_sent[append_pair] + 1
  ==>
  begin
    broken := BREAK_ORDER;
    append_instance := append_pair;
    append_offset := o;
    append_port_valid := true;
  end;
end;

ruleset o: offset_t do
  rule "host sends a late query"
    allow_breaks & broken = NO_BREAK & append_pair > 0 & append_pair < PAIRS
    & !isundefined(first_sent[append_pair]) & !query_port_valid & next_qid < QUERIES
  ==>
  begin
    broken := BREAK_LATE;
    send_query(append_pair - 1, pair_of[append_pair - 1], o, false, true);
  end;
end;

rule "host moves on before appending its queries' rows"
  allow_breaks & broken = NO_BREAK & append_pair < PAIRS
  & !isundefined(last_sent[append_pair]) & query_pair > append_pair
  & !isundefined(highest_query[append_pair])
  & highest_query[append_pair] > last_sent[append_pair]
==>
begin
  broken := BREAK_SHORT;
  append_pair := append_pair + 1;
end;

-- A broken run ends with the first append of one more pair
ruleset p: pair_t do
  rule "host starts a closing pair"
    broken != NO_BREAK & !flushed & append_pair = PAIRS & query_pair = PAIRS
    & !append_port_valid & !query_port_valid & pair_allowed(PAIRS, p)
  ==>
  begin
    flushed := true;
    pair_of[PAIRS] := p;
    first_sent[PAIRS] := 0;
    last_sent[PAIRS] := 0;
    append_instance := PAIRS;
    append_offset := 0;
    append_port_valid := true;
  end;
end;

-- Top, query port

rule "top accepts a query"
  query_port_valid & queue_count < 2
==>
var q: qid_t; x: slot_or_none_t;
begin
  q := query_port;
  x := slot_of(query[q].pair);
  query[q].fresh := x = 2;
  if x != 2 then
    query[q].slot := x;
    query[q].generation := slot[x].generation;
    if ORDER_AT_PORT & x != newer then
      host_order := true;
    endif;
  endif;
  queue[queue_count] := q;
  queue_count := queue_count + 1;
  query_port_valid := false;
  undefine query_port;
end;

function dispatch_slot(q: qid_t): slot_or_none_t;
var x: slot_or_none_t;
begin
  if !query[q].fresh then
    return query[q].slot;
  endif;
  return older_free() ? older() : 2;
end;

rule "top sends a query to the slices"
  queue_count > 0 & credit[0] > 0 & credit[1] > 0
  & to_slice_count[0] < DEPTH & to_slice_count[1] < DEPTH
  & dispatch_slot(queue[0]) != 2
==>
var q: qid_t; x: slot_t;
begin
  q := queue[0];
  if query[q].fresh then
    free_slot(older(), query[q].pair, query[q].instance);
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
    to_slice[s][to_slice_count[s]].kind := QUERY;
    to_slice[s][to_slice_count[s]].qid := q;
    to_slice_count[s] := to_slice_count[s] + 1;
    slot[x].unfinished[s] := slot[x].unfinished[s] + 1;
    credit[s] := credit[s] - 1;
  endfor;
  if queue_count = 2 then
    queue[0] := queue[1];
  endif;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Top, append port

function append_slot(): slot_or_none_t;
var x: slot_or_none_t; other: slot_t;
begin
  x := slot_of(pair_of[append_instance]);
  if x = 2 then
    if !older_free() then
      return 2;
    endif;
    other := newer;
  else
    other := 1 - x;
  endif;
  if slot[other].allocated & slot[other].appended & unfinished(other)
     & slot[other].first <= append_offset & append_offset <= slot[other].last then
    return 2;
  endif;
  return x = 2 ? older() : x;
end;

procedure first_append_closes(x: slot_t);
var other: slot_t;
begin
  other := 1 - x;
  if !CLOSE_OLDER_ONLY | x = newer then
    close_pair(other);
  endif;
end;

rule "top accepts an append"
  append_port_valid & write_count < DEPTH
  & append_slot() != 2
==>
var x: slot_t; i: instance_t;
begin
  i := append_instance;
  if slot_of(pair_of[i]) = 2 then
    free_slot(older(), pair_of[i], i);
  endif;
  x := slot_of(pair_of[i]);
  if !slot[x].appended then
    first_append_closes(x);
    slot[x].appended := true;
    slot[x].first := append_offset;
  elsif append_offset != slot[x].last + 1 then
    append_order := true;
  endif;
  slot[x].last := append_offset;
  slot[x].in_flight := slot[x].in_flight + 1;
  accepted[i] := true;
  writes[write_count].kind := WRITE;
  writes[write_count].slot := x;
  writes[write_count].offset := append_offset;
  writes[write_count].pair := pair_of[i];
  writes[write_count].instance := i;
  write_count := write_count + 1;
  append_port_valid := false;
  undefine append_instance;
  undefine append_offset;
end;

-- A first append that waits still closes the older pair
rule "top closes the older pair for a waiting first append"
  CLOSE_WHILE_WAITING & append_port_valid & append_slot() = 2
  & (slot_of(pair_of[append_instance]) = 2
     | !slot[slot_of(pair_of[append_instance])].appended)
  & slot[older()].allocated & !slot[older()].closed & !slot[older()].closing
  & slot_of(pair_of[append_instance]) != older()
==>
begin
  close_pair(older());
end;

-- Top, messages from the slices

procedure pop_to_top(s: slice_t);
begin
  for k: depth_t do
    if k + 1 < to_top_count[s] then
      to_top[s][k] := to_top[s][k + 1];
    endif;
  endfor;
  to_top_count[s] := to_top_count[s] - 1;
  undefine to_top[s][to_top_count[s]];
end;

rule "top commits a token"
  commit_count > 0
==>
var m: to_top_t; x: slot_t;
begin
  m := commits[0];
  x := m.slot;
  if !slot[x].allocated | slot[x].in_flight = 0 then
    error "commit for a slot with no append in flight";
  endif;
  if slot[x].bound < m.offset + 1 then
    slot[x].bound := m.offset + 1;
  endif;
  slot[x].in_flight := slot[x].in_flight - 1;
  if slot[x].closing & slot[x].in_flight = 0 then
    slot[x].closing := false;
    slot[x].closed := true;
  endif;
  for k: depth_t do
    if k + 1 < commit_count then
      commits[k] := commits[k + 1];
    endif;
  endfor;
  commit_count := commit_count - 1;
  undefine commits[commit_count];
end;

ruleset s: slice_t do
  rule "top takes a done message from a slice"
    to_top_count[s] > 0
  ==>
  var m: to_top_t; x: slot_t;
  begin
    m := to_top[s][0];
    x := m.slot;
    if !slot[x].allocated | slot[x].unfinished[s] = 0 then
      error "query done for a slot with no unfinished query";
    endif;
    for q: qid_t do
      if q < m.qid & !isundefined(query[q].instance) then
        if !query[q].done[s] then
          error "a slice finished queries out of order";
        endif;
      endif;
    endfor;
    slot[x].unfinished[s] := slot[x].unfinished[s] - 1;
    credit[s] := credit[s] + 1;
    query[m.qid].done[s] := true;
    pop_to_top(s);
  end;
end;

-- Merge, results in acceptance order

rule "merge sends a result"
  next_result < next_qid & !isundefined(query[next_result].instance)
  & query[next_result].done[0] & query[next_result].done[1]
==>
var q: qid_t; i: instance_t; any: boolean; expect: boolean;
begin
  q := next_result;
  i := query[q].instance;
  any := false;
  for o: offset_t do
    any := any | query[q].hit[o];
    if broken = NO_BREAK then
      expect := !isundefined(first_sent[i]);
      if expect then
        expect := first_sent[i] <= o & o <= query[q].pos;
      endif;
      if query[q].hit[o] != expect then
        error "result differs from the tokens of the window";
      endif;
    endif;
  endfor;
  if !any then
    empty := true;
  endif;
  undefine query[q];
  next_result := next_result + 1;
end;

-- Slices

procedure pop_to_slice(s: slice_t);
begin
  for k: depth_t do
    if k + 1 < to_slice_count[s] then
      to_slice[s][k] := to_slice[s][k + 1];
    endif;
  endfor;
  to_slice_count[s] := to_slice_count[s] - 1;
  undefine to_slice[s][to_slice_count[s]];
end;

ruleset s: slice_t do
  rule "slice takes a query"
    to_slice_count[s] > 0
  ==>
  begin
    if buffer_count[s] = 2 then
      error "query sent to a slice with no free buffer";
    endif;
    buffer[s][buffer_count[s]] := to_slice[s][0].qid;
    buffer_count[s] := buffer_count[s] + 1;
    pop_to_slice(s);
  end;
end;

rule "slice writes a token"
  write_count > 0 & commit_count < DEPTH
==>
var m: to_slice_t; s: slice_t; r: row_t;
begin
  m := writes[0];
  s := slice_of(m.offset);
  r := row_of(m.offset);
  check_overwrite(s, m.offset, m.instance);
  row[s][r].valid := true;
  row[s][r].pair := m.pair;
  row[s][r].instance := m.instance;
  commits[commit_count].kind := COMMIT;
  commits[commit_count].slot := m.slot;
  commits[commit_count].offset := m.offset;
  commit_count := commit_count + 1;
  for k: depth_t do
    if k + 1 < write_count then
      writes[k] := writes[k + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- What the slice does at its next row: 0 wait, 1 mask, 2 read, 3 end the sweep
function row_action(s: slice_t): 0..3;
var q: qid_t; x: slot_t; o: offset_t;
begin
  q := buffer[s][0];
  x := query[q].slot;
  if sweep[s] = ROWS then
    return 3;
  endif;
  o := sweep[s] * SLICES + s;
  if !slot[x].appended then
    return slot[x].closed ? 3 : 0;
  endif;
  if o < slot[x].first | o > query[q].pos then
    return 1;
  endif;
  if o < slot[x].bound then
    return 2;
  endif;
  return slot[x].closed ? 1 : 0;
end;

ruleset s: slice_t do
  rule "slice handles its next row"
    buffer_count[s] > 0 & sweep[s] < ROWS & row_action(s) != 0
  ==>
  var q: qid_t; x: slot_t; o: offset_t; r: row_t; a: 0..3;
  begin
    q := buffer[s][0];
    x := query[q].slot;
    if !slot[x].allocated | slot[x].generation != query[q].generation then
      error "slot given to another pair under an unfinished query";
    endif;
    a := row_action(s);
    if a = 3 then
      short_window := true;
      sweep[s] := ROWS;
    else
      r := sweep[s];
      o := r * SLICES + s;
      if a = 2 then
        if row[s][r].valid & row[s][r].pair = query[q].pair then
          if broken = NO_BREAK & row[s][r].instance != query[q].instance then
            error "slice read a token of another pair";
          endif;
          query[q].hit[o] := true;
        elsif broken = NO_BREAK then
          error "slice read a row before its token was committed";
        endif;
      elsif o >= slot[x].first & o <= query[q].pos then
        short_window := true;
      endif;
      sweep[s] := r + 1;
    endif;
  end;
end;

ruleset s: slice_t do
  rule "slice ends a query"
    buffer_count[s] > 0 & sweep[s] = ROWS & to_top_count[s] < DEPTH
  ==>
  begin
    to_top[s][to_top_count[s]].kind := DONE;
    to_top[s][to_top_count[s]].slot := query[buffer[s][0]].slot;
    to_top[s][to_top_count[s]].qid := buffer[s][0];
    to_top_count[s] := to_top_count[s] + 1;
    if buffer_count[s] = 2 then
      buffer[s][0] := buffer[s][1];
    endif;
    buffer_count[s] := buffer_count[s] - 1;
    undefine buffer[s][buffer_count[s]];
    sweep[s] := 0;
  end;
end;

-- End of a run

rule "run ends"
  host_done() & engine_idle()
==>
begin
  if broken = NO_BREAK then
    assert !append_order & !host_order & !short_window
      "status bit set by legal traffic";
  endif;
  if broken = BREAK_ORDER then
    assert append_order "append order break not recorded";
  endif;
  if broken = BREAK_SHORT then
    assert short_window "short window not recorded";
  endif;
  if broken = BREAK_LATE then
    assert host_order | short_window "late query not recorded";
  endif;
end;

liveness "every run can end"
  host_done() & engine_idle();
