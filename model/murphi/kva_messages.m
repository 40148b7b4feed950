-- Ordering protocol, message level

const
  SLICES: 2;
  ROWS: 2;
  OFFSETS: 4;
  FIRST_LIMIT: 1;
  PAIRS: 3;
  QUERIES_PER_PAIR: 2;
  QUERIES: 2;
  DEPTH: 1;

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
  depth_t: 0..DEPTH;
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
    in_flight: 0..2 * DEPTH;
    unfinished: array [slice_t] of count_t;
  end;

  write_t: record
    slot: slot_t;
    offset: offset_t;
    pair: pair_t;
    instance: instance_t;
    qid: qid_t;
  end;

  to_top_t: record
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
  late_served: boolean;

  -- ports
  query_port: qid_t;
  query_port_valid: boolean;
  append_port_valid: boolean;
  append_held: boolean;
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
  short_window: boolean;

  -- slices
  to_top: array [slice_t] of array [depth_t] of to_top_t;
  to_top_count: array [slice_t] of depth_t;
  writes: array [depth_t] of write_t;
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
    if to_top_count[s] > 0 | buffer_count[s] > 0 then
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

procedure free_slot(x: slot_t; p: pair_t; closed: boolean);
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
    if k < queue_count then
      if query[queue[k]].fresh & query[queue[k]].pair = p & query[queue[k]].closed = closed then
        query[queue[k]].fresh := false;
        undefine query[queue[k]].closed;
        query[queue[k]].slot := x;
        query[queue[k]].generation := g;
      endif;
    endif;
  endfor;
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

  if append_port_valid then
    if append_instance = i then
      return true;
    endif;
  endif;
  for k: depth_t do
    if k < write_count then
      if writes[k].instance = i then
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
    endif;
    if i + 1 < query_pair | (i + 1 = query_pair & queries_sent > 0) then
      undefine accepted[i];
    endif;
    if !instance_live(i) then
      undefine first_sent[i];
      for s: slice_t do
        for r: row_t do
          if row[s][r].valid then
            if row[s][r].instance = i then
              undefine row[s][r];
              row[s][r].valid := false;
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

  -- free a closed slot that nothing refers to
  if CLOSED_PAIR_IS_NEW & ALLOCATE_CLOSED_ONLY then
    for x: slot_t do
      if slot[x].allocated then
        if slot[x].closed & slot[x].in_flight = 0 & !unfinished(x) then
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
        undefine row[s][r];
        row[s][r].valid := false;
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
  undefine highest_query;
  append_pair := 0;
  undefine first_sent;
  undefine last_sent;
  for i: instance_t do
    accepted[i] := false;
  endfor;
  broken := NO_BREAK;
  flushed := false;
  undefine late_query;
  late_released := false;
  late_waiting := false;
  late_served := false;
  undefine query_port;
  query_port_valid := false;
  append_port_valid := false;
  append_held := false;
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
    to_top_count[s] := 0;
    buffer_count[s] := 0;
    sweep[s] := 0;
    for r: row_t do
      row[s][r].valid := false;
    endfor;
  endfor;
  undefine to_top;
  undefine writes;
  write_count := 0;
  undefine commits;
  commit_count := 0;
  undefine buffer;
  append_order := false;
  host_order := false;
  short_window := false;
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
  query_port := next_qid;
  query_port_valid := true;
  next_qid := next_qid + 1;
end;

-- A decode host sends no append while a result that it waits for is missing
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

ruleset p: pair_t; o: offset_t do
  rule "host sends a query"
    !late_waiting & query_pair < PAIRS & !query_port_valid & next_qid < QUERIES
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
  !late_waiting & query_pair < PAIRS & !query_port_valid
==>
begin
  query_pair := query_pair + 1;
  queries_sent := 0;
  late_released := false;
  tidy();
end;

ruleset p: pair_t; f: 0..FIRST_LIMIT do
  rule "host sends a pair's first append"
    !late_waiting & append_pair < PAIRS & !append_port_valid & isundefined(first_sent[append_pair])
    & query_pair >= append_pair & pair_allowed(append_pair, p)
    & !(DECODE_HOST & result_due())
  ==>
  begin
    pair_of[append_pair] := p;
    first_sent[append_pair] := f;
    last_sent[append_pair] := f;
    append_instance := append_pair;
    append_offset := f;
    append_port_valid := true;
    late_released := false;
    tidy();
  end;
end;

rule "host sends the next append"
  append_pair < PAIRS & !append_port_valid & !isundefined(last_sent[append_pair])
  & last_sent[append_pair] < OFFSETS - 1 & !(DECODE_HOST & result_due())
  & ((query_pair = append_pair & !late_waiting)
     | (!isundefined(highest_query[append_pair])
        & last_sent[append_pair] < highest_query[append_pair]))
==>
begin
  last_sent[append_pair] := last_sent[append_pair] + 1;
  append_instance := append_pair;
  append_offset := last_sent[append_pair];
  append_port_valid := true;
  late_released := false;
  tidy();
end;

rule "host moves to the next pair's appends"
  !late_waiting & append_pair < PAIRS & !isundefined(last_sent[append_pair])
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
    !late_waiting & ORDER_BREAKS & broken = NO_BREAK & append_pair = PAIRS - 1 & !append_port_valid
    & !isundefined(last_sent[append_pair]) & o != last_sent[append_pair] + 1
    & query_pair > append_pair
    & (isundefined(highest_query[append_pair])
       | highest_query[append_pair] <= last_sent[append_pair])
  ==>
  begin
    broken := BREAK_ORDER;
    append_instance := append_pair;
    append_offset := o;
    append_port_valid := true;
    late_released := false;
    tidy();
  end;
end;

-- Send a late query of the previous pair. Its result is not awaited, and the next pair is
-- fixed as a new one.
procedure send_late_query(o: offset_t);
begin
  broken := BREAK_LATE;
  send_query(append_pair - 1, pair_of[append_pair - 1], o);
  query[next_qid - 1].due := false;
  late_query := next_qid - 1;
  if isundefined(pair_of[append_pair + 1]) then
    pair_of[append_pair + 1] := append_pair + 1;
  endif;
end;

ruleset o: offset_t do
  rule "host sends a late query"
    LATE_BREAKS & broken = NO_BREAK & append_pair > 0 & append_pair < PAIRS
    & !isundefined(first_sent[append_pair]) & !query_port_valid & next_qid < QUERIES
    & !(append_port_valid & !append_held & last_sent[append_pair] = first_sent[append_pair])
    & (isundefined(pair_of[append_pair + 1])
       | pair_of[append_pair + 1] != pair_of[append_pair - 1])
  ==>
  begin
    send_late_query(o);
    late_released := false;
    tidy();
  end;
end;

rule "host moves on before appending its queries' rows"
  !late_waiting & SHORT_BREAKS & broken = NO_BREAK & append_pair < PAIRS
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
  rule "host starts a closing pair"
    !late_waiting & broken != NO_BREAK & !flushed & append_pair = PAIRS & query_pair = PAIRS
    & !append_port_valid & !query_port_valid
    & (queue_count = 0 | (queue_count = 1 & query[queue[0]].fresh))
    & pair_allowed(PAIRS, p) & !(DECODE_HOST & result_due())
  ==>
  begin
    flushed := true;
    pair_of[PAIRS] := p;
    first_sent[PAIRS] := 0;
    last_sent[PAIRS] := 0;
    append_instance := PAIRS;
    append_offset := 0;
    append_port_valid := true;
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

-- Top, query port

-- The port takes no query behind one that still waits for its pair's slot
function query_waits(): boolean;
begin
  for k: count_t do
    if k < queue_count then
      if query[queue[k]].fresh then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Queue the query at the port with the slot x and the newer slot that it met, or with the slot
-- that a first append of its pair has just taken. A first append of the newer pair that stands
-- in the edge register with it is given as beat_newer.
procedure accept_query(x: slot_or_none_t; newer_slot: slot_t; beat_newer: boolean);
var q: qid_t; found: slot_or_none_t;
begin
  q := query_port;
  found := x = 2 ? slot_of(query[q].pair) : x;
  query[q].fresh := found = 2;
  if found = 2 then
    query[q].closed := false;
  else
    query[q].slot := found;
    query[q].generation := slot[found].generation;
    if ORDER_AT_PORT & x = found & found != newer_slot then
      host_order := true;

      -- close the newer pair, so that this query is not held behind its queries, even when
      -- that pair's first append goes on with it
      if CLOSE_NEWER_ON_HOST_ORDER & (CLOSE_NEWER_WITH_FIRST_BEAT | !beat_newer) then
        close_pair(newer_slot);
      endif;
    endif;
  endif;
  queue[queue_count] := q;
  queue_count := queue_count + 1;
  query_port_valid := false;
  undefine query_port;
end;

rule "top accepts a query"
  query_port_valid & queue_count < 2 & !query_waits()
==>
var beat_newer: boolean;
begin
  beat_newer := false;
  if append_held then
    beat_newer := slot_of(pair_of[append_instance]) = newer;
  endif;
  accept_query(slot_of(query[query_port].pair), newer, beat_newer);
  tidy();
end;

function dispatch_slot(q: qid_t): slot_or_none_t;
var x: slot_or_none_t;
begin
  if !query[q].fresh then
    return query[q].slot;
  endif;

  -- a first beat accepted ahead of the query is judged first
  if FIRST_BEAT_BEFORE_QUERY & append_held then
    return 2;
  endif;
  return older_free() ? older() : 2;
end;

rule "top sends a query to the slices"
  queue_count > 0 & credit[0] > 0 & credit[1] > 0
  & dispatch_slot(queue[0]) != 2
==>
var q: qid_t; x: slot_t;
begin
  q := queue[0];
  if query[q].fresh then
    free_slot(older(), query[q].pair, query[q].closed);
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
    if buffer_count[s] = 2 then
      error "query sent to a slice with no free buffer";
    endif;
    buffer[s][buffer_count[s]] := q;
    buffer_count[s] := buffer_count[s] + 1;
    slot[x].unfinished[s] := slot[x].unfinished[s] + 1;
    credit[s] := credit[s] - 1;
  endfor;
  if queue_count = 2 then
    queue[0] := queue[1];
  endif;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  tidy();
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

procedure pass_append();
var x: slot_t; i: instance_t;
begin
  i := append_instance;
  if slot_of(pair_of[i]) = 2 then
    free_slot(older(), pair_of[i], false);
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
  writes[write_count].slot := x;
  writes[write_count].offset := append_offset;
  writes[write_count].pair := pair_of[i];
  writes[write_count].instance := i;
  write_count := write_count + 1;
  append_port_valid := false;
  append_held := false;
  undefine append_instance;
  undefine append_offset;
end;

-- A first append that waits still closes the older pair
function waiting_closes_older(): boolean;
begin
  return CLOSE_WHILE_WAITING & append_slot() = 2
         & (slot_of(pair_of[append_instance]) = 2
            | !slot[slot_of(pair_of[append_instance])].appended)
         & slot[older()].allocated & !slot[older()].closed & !slot[older()].closing
         & slot_of(pair_of[append_instance]) != older();
end;

-- A waiting first append of a pair with no slot also closes the newer pair. A newer pair that
-- has queries but no append is closed too, since a late query would otherwise hold its slot.
function waiting_closes_newer(): boolean;
begin
  return CLOSE_NEWER_WHILE_WAITING & append_slot() = 2
         & slot_of(pair_of[append_instance]) = 2
         & slot[newer].allocated & (CLOSE_UNAPPENDED_NEWER | slot[newer].appended)
         & !slot[newer].closed & !slot[newer].closing;
end;

-- The scoreboard judges a first beat in the cycle after the port accepts it, before any
-- query accepted later reaches it, so the judgement and its closes go with the acceptance
procedure accept_append();
var close_older: boolean; close_newer: boolean; x: slot_or_none_t;
begin
  accepted[append_instance] := true;
  x := slot_of(pair_of[append_instance]);

  -- a later pair's first append releases a late query that was accepted before it
  if !isundefined(late_query) & append_offset = first_sent[append_instance] then
    if !(query_port_valid & query_port = late_query) then
      late_released := true;
    endif;
  endif;

  -- a pair's first append closes every query of another pair that waits for a slot
  if CLOSE_WAITING_QUERIES & (x = 2 | !slot[x].appended) then
    for k: count_t do
      if k < queue_count then
        if query[queue[k]].fresh & query[queue[k]].pair != pair_of[append_instance] then
          query[queue[k]].closed := true;
        endif;
      endif;
    endfor;
  endif;

  if append_slot() != 2 then
    pass_append();
  else
    close_older := waiting_closes_older();
    close_newer := waiting_closes_newer();
    if close_older then
      close_pair(older());
    endif;
    if close_newer then
      close_pair(newer);
    endif;
    append_held := true;
  endif;
end;

rule "top accepts an append"
  append_port_valid & !append_held & write_count < DEPTH
==>
begin
  accept_append();
  tidy();
end;

-- A late query accepted in the cycle of the next pair's first append is judged with it against
-- the slots before that cycle. The append's write-after-read check does not count the query
-- yet. Sending and accepting are one step, because sending changes nothing that the top reads.
-- While the next pair has no query, the late query is sent only at the offset of that append,
-- to keep the run within its time limit.
ruleset o: offset_t do
  rule "host sends a late query that the top accepts with the next pair's first append"
    LATE_BREAKS & broken = NO_BREAK & append_pair > 0 & append_pair < PAIRS
    & !query_port_valid & next_qid < QUERIES
    & queue_count < 2 & !query_waits()
    & append_port_valid & !append_held & write_count < DEPTH & append_instance = append_pair
    & append_offset = first_sent[append_pair] & last_sent[append_pair] = first_sent[append_pair]
    & (o = append_offset | !isundefined(highest_query[append_pair]))
    & (isundefined(pair_of[append_pair + 1])
       | pair_of[append_pair + 1] != pair_of[append_pair - 1])
  ==>
  var x: slot_or_none_t; newer_slot: slot_t; beat_newer: boolean; target: slot_or_none_t;
      overwritten: boolean;
  begin
    send_late_query(o);
    x := slot_of(query[query_port].pair);
    newer_slot := newer;
    beat_newer := slot_of(pair_of[append_instance]) = newer;

    -- note a first beat that goes on over the query's appended range
    overwritten := false;
    target := append_slot();
    if target != 2 & x = 1 - target then
      if slot[x].appended then
        overwritten := slot[x].first <= append_offset & append_offset <= slot[x].last;
      endif;
    endif;

    accept_append();
    accept_query(x, newer_slot, beat_newer);

    -- the query counts against its slot only once it is queued, so it did not hold the beat
    if RECORD_SAME_CYCLE_OVERWRITE & overwritten then
      host_order := true;
    endif;

    -- a query bound to its own pair as the newer that loses no row is served like one
    -- accepted a cycle earlier
    late_served := x = newer_slot & !overwritten;
    tidy();
  end;
end;

rule "top passes a waiting append on"
  append_held & write_count < DEPTH & append_slot() != 2
==>
begin
  pass_append();
  tidy();
end;

rule "top closes the older pair for a waiting first append"
  append_held & waiting_closes_older()
==>
begin
  close_pair(older());
  tidy();
end;

rule "top closes the newer pair for a waiting first append"
  append_held & waiting_closes_newer()
==>
begin
  close_pair(newer);
  tidy();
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
  tidy();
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
    tidy();
  end;
end;

-- Merge, results in acceptance order

rule "merge sends a result"
  next_result < next_qid & !isundefined(query[next_result].instance)
  & query[next_result].done[0] & query[next_result].done[1]
==>
var q: qid_t; i: instance_t; expect: boolean;
begin
  q := next_result;
  i := query[q].instance;
  for o: offset_t do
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
  undefine query[q];
  next_result := next_result + 1;
  if !isundefined(late_query) then
    if late_query = q then
      undefine late_query;
      late_released := false;
      late_waiting := false;
    endif;
  endif;
  tidy();
end;

-- Slices

rule "slice writes a token"
  write_count > 0 & commit_count < DEPTH
==>
var m: write_t; s: slice_t; r: row_t;
begin
  m := writes[0];
  s := slice_of(m.offset);
  r := row_of(m.offset);
  check_overwrite(s, m.offset, m.instance);
  row[s][r].valid := true;
  row[s][r].pair := m.pair;
  row[s][r].instance := m.instance;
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
  tidy();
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
          if broken = NO_BREAK then
            query[q].hit[o] := true;
          endif;
        elsif broken = NO_BREAK then
          error "slice read a row before its token was committed";
        endif;
      elsif o >= slot[x].first & o <= query[q].pos then
        short_window := true;
      endif;
      sweep[s] := r + 1;
    endif;
    tidy();
  end;
end;

ruleset s: slice_t do
  rule "slice ends a query"
    buffer_count[s] > 0 & sweep[s] = ROWS & to_top_count[s] < DEPTH
  ==>
  begin
    to_top[s][to_top_count[s]].slot := query[buffer[s][0]].slot;
    to_top[s][to_top_count[s]].qid := buffer[s][0];
    to_top_count[s] := to_top_count[s] + 1;
    if buffer_count[s] = 2 then
      buffer[s][0] := buffer[s][1];
    endif;
    buffer_count[s] := buffer_count[s] - 1;
    undefine buffer[s][buffer_count[s]];
    sweep[s] := 0;
    tidy();
  end;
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

-- Every rule advances the run, so a state without a successor is a deadlock
rule "run ends"
  host_done() & engine_idle()
==>
begin
end;
