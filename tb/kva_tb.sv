// Engine top-level testbench

`timescale 1ns/1ps

module kva_tb;

  import kva_ref_pkg::*;

  localparam int RING_DELAY = 12;
  localparam int HOLD_BEAT = 2;
  localparam int LATE_RELEASE_CYCLES = 64;
  localparam int CLOSE_CYCLES = 2;
  localparam int SAME_CYCLE_FIRST = 4;
  localparam int SWEEP_CYCLES = 4096 / kva_pkg::LANES;
  localparam int BEAT_CYCLES = 2;
  localparam int RESULT_WORDS = 4;

  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_TOKENS = 3;
  localparam int REG_QUERIES = 4;
  localparam int REG_RESULTS = 5;
  localparam int REG_STALLS = 6;
  localparam int REG_SLOT0 = 7;
  localparam int REG_SLOT1 = 8;
  localparam int REG_SCRATCH = 9;
  localparam bit [31:0] ID_VALUE = 32'h4B564101;

  // Vector files of the reference model, read by the vectors run
  string vector_files[$] = '{"tests/cases/vectors_tile.txt", "tests/cases/vectors_scales.txt",
                             "tests/cases/vectors_empty.txt", "tests/cases/vectors_prompts.txt",
                             "tests/cases/vectors_sequence.txt", "tests/cases/vectors_sets.txt",
                             "tests/cases/vectors_prefill.txt"};

  localparam int ST_APPEND_ORDER = 0;
  localparam int ST_HOST_ORDER = 1;
  localparam int ST_EMPTY = 2;
  localparam int ST_SHORT_WINDOW = 3;

  // Clocks and resets
  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  real core_high_ns = 0.454;
  real core_low_ns = 0.455;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Design ports
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic [7:0]   q_scale = '0;
  logic [6:0]   q_tag = '0;
  logic [15:0]  q_pos = '0;
  logic         q_seq = 1'b0;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [255:0] kv_data = '0;
  logic [7:0]   kv_scale = '0;
  logic [6:0]   kv_tag = '0;
  logic [15:0]  kv_pos = '0;
  logic         kv_seq = 1'b0;
  logic         o_valid;
  logic         o_ready = 1'b0;
  logic [255:0] o_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [22:0]  scan_in = '0;
  logic [22:0]  scan_out;

  kva_engine dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .q_valid        (q_valid),
    .q_ready        (q_ready),
    .q_data         (q_data),
    .q_scale        (q_scale),
    .q_tag          (q_tag),
    .q_pos          (q_pos),
    .q_seq          (q_seq),
    .kv_valid       (kv_valid),
    .kv_ready       (kv_ready),
    .kv_data        (kv_data),
    .kv_scale       (kv_scale),
    .kv_tag         (kv_tag),
    .kv_pos         (kv_pos),
    .kv_seq         (kv_seq),
    .o_valid        (o_valid),
    .o_ready        (o_ready),
    .o_data         (o_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("[%0d] MISMATCH %s", cycle, message);
    if (errors == 25) $display("[%0d] further mismatches are counted, not printed", cycle);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Random stimulus, served out of line to keep the generated code small
  bench_random stimulus = new();

  function automatic int unsigned rnd();
    return stimulus.next();
  endfunction

  function automatic int rnd_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic token_t make_token(bit [6:0] tag, bit seq, bit [15:0] pos);
    return stimulus.token(tag, seq, pos);
  endfunction

  // ---------------------------------------------------------------------
  // Host queues

  typedef struct {
    bit [6:0]  tag;
    bit        seq;
    bit [15:0] pos;
    bit [7:0]  scale;
    vector_t   data;
    int        after_tokens;
    int        after_first;
    int        gap;
    bit        nocheck;
    bit        settled;
    int        serial;
  } query_item_t;

  typedef struct {
    token_t tok;
    int     barrier;
    int     gap;
    int     beat_gap;
  } append_item_t;

  typedef struct {
    query_item_t item;
    bit [14:0]   pair;
    int          incarnation;
    longint      accept_cycle;
    bit          host_order;
    longint      write_after;
    int          write_words;
    int          overwritten;
  } accepted_t;

  query_item_t query_queue[$];
  append_item_t append_queue[$];
  accepted_t expected[$];

  int query_serial_pushed = 0;
  int tokens_pushed = 0;
  int query_serial_accepted = 0;
  longint last_write_after = 0;
  bit [15:0] last_pushed_pair = 16'hFFFF;
  int pair_first_token = -1;
  int previous_first_token = -1;
  int first_beats_done = 0;

  function automatic bit [14:0] pair_of(bit [6:0] tag, bit seq, bit [15:0] pos);
    return {seq, tag[6:1], pos[15:8]};
  endfunction

  function automatic void push_append(token_t tok, int gap = 0, int beat_gap = 0);
    append_item_t item;
    bit [15:0] pair;
    pair = {1'b0, pair_of(tok.tag, tok.seq, tok.pos)};
    item.tok = tok;
    item.barrier = (pair != last_pushed_pair) ? query_serial_pushed : 0;
    if (pair != last_pushed_pair) begin
      previous_first_token = pair_first_token;
      pair_first_token = tokens_pushed;
    end
    item.gap = gap;
    item.beat_gap = beat_gap;
    last_pushed_pair = pair;
    tokens_pushed++;
    append_queue.push_back(item);
  endfunction

  function automatic void push_query_data(bit [6:0] tag, bit seq, bit [15:0] pos, bit [7:0] scale, vector_t data,
                                          int after_tokens = -1, int gap = 0, bit nocheck = 1'b0);
    query_item_t item;
    bit [15:0] pair;

    // Hold a pair's queries until the previous pair's first append is in
    pair = {1'b0, pair_of(tag, seq, pos)};
    item.after_first = (pair == last_pushed_pair) ? previous_first_token + 1 : pair_first_token + 1;
    item.tag = tag;
    item.seq = seq;
    item.pos = pos;
    item.scale = scale;
    item.data = data;
    item.after_tokens = after_tokens;
    item.gap = gap;
    item.nocheck = nocheck;
    item.settled = 1'b0;
    query_serial_pushed++;
    item.serial = query_serial_pushed;
    query_queue.push_back(item);
  endfunction

  function automatic void push_query(bit [6:0] tag, bit seq, bit [15:0] pos, int after_tokens = -1, int gap = 0,
                                     bit nocheck = 1'b0);
    push_query_data(tag, seq, pos, 8'(rnd_range(122, 129)), stimulus.vector(3, 10, 64), after_tokens, gap, nocheck);
  endfunction

  // Append a run of positions of one layer pair
  function automatic void push_tokens(bit [6:0] tag, bit seq, int first, int count, int gap = 0);
    for (int k = 0; k < count; k++) push_append(make_token(tag, seq, 16'(first + k)), gap);
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard model: slots, pairs and stored tokens

  typedef struct {
    bit        alloc;
    bit [14:0] pair;
    bit        appended;
    bit        closed;
    int        incarnation;
  } slot_t;

  slot_t slot[2];
  int newer_slot = -1;
  int close_after_beat = -1;
  int close_after_inc = 0;
  int append_incarnation = 0;
  int incarnation_count = 0;

  bit     inc_appended[int];
  int     inc_first[int];
  int     inc_last[int];
  int     inc_high[int];
  bit     inc_closed[int];
  bit     inc_broken[int];
  bit     inc_slotless[int];
  token_t inc_token[int];
  longint inc_token_cycle[int];

  // Register model
  bit [31:0] reg_control = 32'h3;
  bit [31:0] reg_scratch = 32'h0;
  bit [3:0]  status_expect = 4'h0;
  bit [31:0] count_tokens = 0;
  bit [31:0] count_queries = 0;
  bit [31:0] count_results = 0;
  bit [31:0] count_stalls = 0;
  bit        stalls_exact = 1'b1;

  // A closed pair never matches, so its identity starts a new pair
  function automatic int match_slot(bit [14:0] pair);
    for (int k = 0; k < 2; k++) begin
      if (slot[k].alloc && !slot[k].closed && slot[k].pair == pair) return k;
    end
    return -1;
  endfunction

  // Only a closed older pair with no query left in the bench can be replaced
  function automatic bit slot_reusable(int s);
    if (!slot[s].closed) return 1'b0;
    foreach (expected[k]) begin
      if (expected[k].incarnation == slot[s].incarnation) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Number a new incarnation of a pair, with nothing appended
  function automatic int new_incarnation(bit closed, bit slotless);
    incarnation_count++;
    inc_appended[incarnation_count] = 1'b0;
    inc_first[incarnation_count] = 0;
    inc_last[incarnation_count] = 0;
    inc_high[incarnation_count] = 0;
    inc_closed[incarnation_count] = closed;
    inc_broken[incarnation_count] = 1'b0;
    inc_slotless[incarnation_count] = slotless;
    return incarnation_count;
  endfunction

  // Bind the queued queries that waited for their pair to take a slot
  function automatic void bind_waiting(bit [14:0] pair, int inc);
    foreach (expected[k]) begin
      if (expected[k].incarnation < 0 && expected[k].pair == pair) expected[k].incarnation = inc;
    end
  endfunction

  function automatic int new_slot(bit [14:0] pair);
    int s;
    if (!slot[0].alloc) s = 0;
    else if (!slot[1].alloc) s = 1;
    else s = 1 - newer_slot;
    if (slot[s].alloc) inc_closed[slot[s].incarnation] = 1'b1;
    slot[s].alloc = 1'b1;
    slot[s].pair = pair;
    slot[s].appended = 1'b0;
    slot[s].closed = 1'b0;
    slot[s].incarnation = new_incarnation(1'b0, 1'b0);
    newer_slot = s;
    bind_waiting(pair, slot[s].incarnation);
    return s;
  endfunction

  function automatic bit [31:0] slot_word(int s);
    if (!slot[s].alloc) return 32'h0;
    return {11'h0, 1'b0, newer_slot == s, slot[s].closed, slot[s].appended, 1'b1, 1'b0, slot[s].pair};
  endfunction

  // A first append of a pair with no slot closes the pairs of the queries
  // that still wait for a slot, such as a late query's
  function automatic void close_waiting(bit [14:0] pair);
    int inc;
    foreach (expected[k]) begin
      if (expected[k].incarnation >= 0 || expected[k].pair == pair) continue;
      inc = new_incarnation(1'b1, 1'b1);
      bind_waiting(expected[k].pair, inc);
    end
  endfunction

  function automatic void model_append_first(token_t tok);
    int s;
    int inc;
    int offset;
    s = match_slot(pair_of(tok.tag, tok.seq, tok.pos));
    if (s < 0) begin
      close_waiting(pair_of(tok.tag, tok.seq, tok.pos));
      s = new_slot(pair_of(tok.tag, tok.seq, tok.pos));
    end
    inc = slot[s].incarnation;
    offset = int'(tok.pos[7:0]);
    if (!slot[s].appended) begin
      slot[s].appended = 1'b1;
      inc_appended[inc] = 1'b1;
      inc_first[inc] = offset;
      inc_high[inc] = offset;
      if (newer_slot == s && slot[1-s].alloc && !slot[1-s].closed) begin
        slot[1-s].closed = 1'b1;
        inc_closed[slot[1-s].incarnation] = 1'b1;
      end
    end else begin
      if (offset != inc_last[inc] + 1) begin
        status_expect[ST_APPEND_ORDER] = 1'b1;
        inc_broken[inc] = 1'b1;
      end
      if (slot[s].closed) inc_broken[inc] = 1'b1;
      if (offset > inc_high[inc]) inc_high[inc] = offset;
    end
    inc_last[inc] = offset;
    append_incarnation = inc;
  endfunction

  // Take a first beat, then close the newer pair of a host-order query that met it
  function automatic void model_first_beat(token_t tok);
    model_append_first(tok);
    if (close_after_beat >= 0) begin
      if (slot[close_after_beat].incarnation == close_after_inc) slot[close_after_beat].closed = 1'b1;
      inc_closed[close_after_inc] = 1'b1;
      close_after_beat = -1;
    end
  endfunction

  function automatic void model_append_last(token_t tok);
    int key;
    key = append_incarnation * 256 + int'(tok.pos[7:0]);
    inc_token[key] = tok;
    inc_token_cycle[key] = cycle;
  endfunction

  // A host-order query is compared only when it is settled, that is when
  // every token of its window was committed before it was sent and none can
  // be rewritten before it finishes.
  function automatic void model_query_first(query_item_t item, bit beat_now = 1'b0, bit [14:0] beat_pair = '0,
                                            int beat_offset = 0, bit beat_goes = 1'b1, longint accepted = -1);
    accepted_t entry;
    int s;
    int inc;
    int newer;
    if (accepted < 0) accepted = cycle;
    entry.item = item;
    entry.pair = pair_of(item.tag, item.seq, item.pos);
    entry.accept_cycle = accepted;
    entry.host_order = 1'b0;
    entry.overwritten = -1;

    // Slices sweep their queries one after another, so no result can be
    // written before one sweep after the previous one's earliest write
    entry.write_after = ((accepted > last_write_after) ? accepted : last_write_after) + 4096 / kva_pkg::LANES;
    entry.write_words = RESULT_WORDS;
    last_write_after = entry.write_after;
    entry.incarnation = -1;
    s = match_slot(entry.pair);
    if (s >= 0) begin
      entry.incarnation = slot[s].incarnation;
      inc = slot[s].incarnation;

      // The query counts against its slot only from the next cycle, so a
      // first beat of another pair that goes on with it over a row of its
      // pair overwrites that row before the query reads it
      if (beat_now && beat_goes && match_slot(beat_pair) != s && inc_appended[inc] &&
          beat_offset >= inc_first[inc] && beat_offset <= inc_last[inc]) begin
        entry.overwritten = beat_offset;
        status_expect[ST_HOST_ORDER] = 1'b1;
      end

      if (slot[1-s].alloc && newer_slot != s) begin
        entry.host_order = 1'b1;
        status_expect[ST_HOST_ORDER] = 1'b1;
        if (!item.settled) entry.item.nocheck = 1'b1;

        // Close the newer pair. A first beat that meets the query at the
        // scoreboard and goes on is taken first, so the pair is closed
        // after that beat. One that waits finds the pair closed.
        newer = 1 - s;
        if (beat_now && beat_goes) begin
          close_after_beat = newer;
          close_after_inc = slot[newer].incarnation;
        end else if (!slot[newer].closed) begin
          slot[newer].closed = 1'b1;
          inc_closed[slot[newer].incarnation] = 1'b1;
        end
      end
    end else if (!slot[0].alloc || !slot[1].alloc || slot_reusable(1 - newer_slot)) begin
      s = new_slot(entry.pair);
      entry.incarnation = slot[s].incarnation;
    end
    expected.push_back(entry);
  endfunction

  function automatic bit unanswered(int inc);
    foreach (expected[k]) begin
      if (expected[k].incarnation == inc) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Judge before the model takes the first beat whether the slot or the
  // write-after-read rule may hold it. Unanswered stands in for unfinished,
  // which is not seen at the ports.
  function automatic bit may_wait(token_t tok);
    int s;
    int other;
    int offset;
    int inc;
    offset = int'(tok.pos[7:0]);
    s = match_slot(pair_of(tok.tag, tok.seq, tok.pos));
    other = -1;
    if (s >= 0) begin
      other = 1 - s;
    end else begin
      // A pair closed while its queries waited for a slot takes the older
      // slot when it is free and holds it until they are answered
      foreach (expected[k]) begin
        if (expected[k].incarnation >= 0 && inc_slotless[expected[k].incarnation]) return 1'b1;
      end
      if (slot[0].alloc && slot[1].alloc) begin
        if (unanswered(slot[1 - newer_slot].incarnation)) return 1'b1;

        // The beat closes an open older pair before it can take its slot
        if (!slot[1 - newer_slot].closed) return 1'b1;
        other = newer_slot;
      end else if (slot[0].alloc || slot[1].alloc) begin
        other = slot[0].alloc ? 0 : 1;
      end
    end
    if (other < 0 || !slot[other].alloc || !slot[other].appended) return 1'b0;
    inc = slot[other].incarnation;
    return offset >= inc_first[inc] && offset <= inc_high[inc] && unanswered(inc);
  endfunction

  // Reference result of an accepted query, judged when its first beat leaves
  function automatic bit expected_result(accepted_t entry, output result_t result, output bit known);
    slice_state parts[4];
    int inc;
    int first;
    int top;
    int p;
    int key;
    bit empty;
    result = '0;
    known = !entry.item.nocheck;
    inc = entry.incarnation;
    p = int'(entry.item.pos[7:0]);
    foreach (parts[s]) parts[s] = new();

    // A pair closed before any append, such as a late query's, gives an empty window
    if (!inc_appended[inc]) begin
      status_expect[ST_EMPTY] = 1'b1;
      status_expect[ST_SHORT_WINDOW] = 1'b1;
      if (!inc_closed[inc]) fail($sformatf("result of query %0d left before any token of its pair", entry.item.serial));
      return merge(parts, result);
    end

    first = inc_first[inc];
    top = p;
    if (inc_closed[inc] && p > inc_high[inc]) begin
      top = inc_high[inc];
      status_expect[ST_SHORT_WINDOW] = 1'b1;
    end else if (!inc_broken[inc]) begin
      for (int o = first; o <= p; o++) begin
        if (!inc_token.exists(inc * 256 + o)) begin
          fail($sformatf("query %0d (tag %0d pos %0d) answered before offset %0d was appended",
                         entry.item.serial, entry.item.tag, entry.item.pos, o));
          break;
        end
      end
    end

    for (int o = first; o <= top; o++) begin
      key = inc * 256 + o;
      if (o == entry.overwritten) continue;
      if (inc_token.exists(key)) slice_update(parts[o % 4], entry.item.data, int'(entry.item.scale), inc_token[key]);
    end
    empty = merge(parts, result);
    if (empty && known) status_expect[ST_EMPTY] = 1'b1;
    return empty;
  endfunction

  // ---------------------------------------------------------------------
  // Core port drivers and monitors

  int  append_beat = 0;
  int  append_wait = 0;
  bit  append_busy = 1'b0;
  bit  append_loaded = 1'b0;
  bit  append_held = 1'b0;
  bit  append_may_wait = 1'b0;
  bit  first_pending = 1'b0;
  query_item_t pending_query;
  longint pending_cycle = 0;
  string result_note = "";
  int  query_beat = 0;
  bit  query_judged = 1'b0;
  int  same_cycle_count = 0;
  int  query_wait = 0;
  bit  query_busy = 1'b0;
  bit  query_loaded = 1'b0;
  int  tokens_done = 0;
  int  results_done = 0;
  int  results_unchecked = 0;
  int  queries_done = 0;
  int  since_release = 0;
  int  reset_edges = 0;
  bit  released_once = 1'b0;
  int  ring_reset_edges = 0;
  bit  ring_released_once = 1'b0;
  bit  seen_q_ready = 1'b0;
  bit  seen_kv_ready = 1'b0;
  int  output_beat = 0;
  result_t output_expect = '0;
  bit  output_known = 1'b0;
  bit  output_empty = 1'b0;
  bit  output_hold = 1'b0;
  logic [255:0] output_last = '0;
  bit  output_steady = 1'b0;
  longint output_first_cycle = 0;
  longint output_last_beat = 0;
  longint rate_due = 0;
  bit  rate_held = 1'b0;
  int  rate_judged = 0;
  int  rate_write_cycles = 0;
  int  staged_results = 0;
  longint result_cycle[$];
  longint result_start[$];
  longint result_end[$];
  bit  result_steady[$];
  int  append_first_wait = 0;
  int  token_first_wait[$];
  result_t file_result[int];
  bit  file_empty[int];
  int  file_checked = 0;
  longint token_first_cycle[$];
  longint token_last_cycle[$];
  longint query_accept_cycle[$];
  int  result_serial[$];

  // o_ready pattern: 0 always high, 1 held low, 2 random, 3 long stretches,
  // 4 random stretches
  int  ready_mode = 0;
  int  ready_percent = 50;
  int  ready_count = 0;
  bit  ready_level = 1'b0;

  function automatic bit append_can_start(append_item_t item);
    if (item.barrier > query_serial_accepted) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit query_can_start(query_item_t item);
    if (item.after_tokens >= 0 && tokens_done < item.after_tokens) return 1'b0;
    if (first_beats_done < item.after_first) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [7:0] beat_scale(token_t tok, int beat);
    return (beat < 2) ? tok.kscale : tok.vscale;
  endfunction

  function automatic logic [255:0] beat_data(token_t tok, int beat);
    case (beat)
      0: return tok.key[255:0];
      1: return tok.key[511:256];
      2: return tok.val[255:0];
      default: return tok.val[511:256];
    endcase
  endfunction

  function automatic void check_port_reset_values(string where);
    if (q_ready !== 1'b0) fail($sformatf("q_ready is %b %s", q_ready, where));
    if (kv_ready !== 1'b0) fail($sformatf("kv_ready is %b %s", kv_ready, where));
    if (o_valid !== 1'b0) fail($sformatf("o_valid is %b %s", o_valid, where));
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      // Judge the ports of the power-up reset from its second edge on, because
      // it has had no falling edge and the flops start anywhere
      if (reset_edges > 0 || released_once) check_port_reset_values("while the core reset is asserted");
      reset_edges++;
      since_release = 0;
      seen_q_ready = 1'b0;
      seen_kv_ready = 1'b0;
      output_hold = 1'b0;
      rate_held = 1'b0;
      q_valid <= 1'b0;
      kv_valid <= 1'b0;
      o_ready <= 1'b0;
    end else begin
      reset_edges = 0;
      released_once = 1'b1;
      since_release++;

      // Check the release window
      if (since_release <= 8) check_port_reset_values($sformatf("at edge %0d after the core reset", since_release));
      if (q_ready === 1'b1) seen_q_ready = 1'b1;
      if (kv_ready === 1'b1) seen_kv_ready = 1'b1;
      if (since_release == 17) begin
        if (!seen_q_ready) fail("q_ready did not rise within 16 cycles of the core reset");
        if (!seen_kv_ready) fail("kv_ready did not rise within 16 cycles of the core reset");
      end

      // Count stall cycles
      if (kv_valid && kv_ready !== 1'b1) begin
        count_stalls++;
        if (since_release <= 16) stalls_exact = 1'b0;
        if (append_beat <= HOLD_BEAT) append_first_wait++;
      end

      // Check holds of a token's beats
      // The first beat waits in the append edge register while the skid
      // buffer takes the second, so the slot and write-after-read holds show
      // on beat 2 alone.
      if (kv_valid && kv_ready !== 1'b1 && since_release > 16 && !append_held) begin
        if (append_beat == HOLD_BEAT && !append_may_wait) begin
          fail($sformatf("kv_ready low on beat %0d of token %0d with no query of another pair unanswered",
                         append_beat, append_queue[0].tok.pos));
          append_held = 1'b1;
        end else if (append_beat == 0 && reg_control[1]) begin
          fail($sformatf("kv_ready low on beat 0 of token %0d with KV_EN at 1", append_queue[0].tok.pos));
          append_held = 1'b1;
        end else if (append_beat != 0 && append_beat != HOLD_BEAT) begin
          fail($sformatf("kv_ready low on beat %0d of token %0d", append_beat, append_queue[0].tok.pos));
          append_held = 1'b1;
        end
      end

      // Model a first beat that met a query of another pair and may have
      // waited once beat 2 shows whether it did. Beat 1 fills the skid
      // buffer behind a waiting first beat, so kv_ready is low on beat 2.
      if (first_pending && kv_valid && append_beat == HOLD_BEAT) begin
        model_query_first(pending_query, 1'b1, pair_of(append_queue[0].tok.tag, append_queue[0].tok.seq, append_queue[0].tok.pos),
                          int'(append_queue[0].tok.pos[7:0]), kv_ready === 1'b1, pending_cycle);
        model_first_beat(append_queue[0].tok);
        first_pending = 1'b0;
      end

      // Judge a query that meets a first beat at the scoreboard and matches a
      // slot before the beat's closes, because the scoreboard judges both in
      // one cycle. A query of a new pair still goes after the beat.
      query_judged = 1'b0;
      if (kv_valid && kv_ready === 1'b1 && append_beat == 0 && q_valid && q_ready === 1'b1 && query_beat == 0 &&
          match_slot(pair_of(query_queue[0].tag, query_queue[0].seq, query_queue[0].pos)) >= 0) begin
        append_may_wait = may_wait(append_queue[0].tok);
        if (append_may_wait && match_slot(pair_of(append_queue[0].tok.tag, append_queue[0].tok.seq, append_queue[0].tok.pos)) !=
                               match_slot(pair_of(query_queue[0].tag, query_queue[0].seq, query_queue[0].pos))) begin
          pending_query = query_queue[0];
          pending_cycle = cycle;
          first_pending = 1'b1;
        end else begin
          model_query_first(query_queue[0], 1'b1, pair_of(append_queue[0].tok.tag, append_queue[0].tok.seq, append_queue[0].tok.pos),
                            int'(append_queue[0].tok.pos[7:0]));
        end
        query_judged = 1'b1;
        same_cycle_count++;
      end

      // Take an append beat
      if (kv_valid && kv_ready === 1'b1) begin
        if (append_beat == 0) begin
          if (!query_judged) append_may_wait = may_wait(append_queue[0].tok);
          if (!first_pending) model_first_beat(append_queue[0].tok);
          token_first_cycle.push_back(cycle);
          first_beats_done++;
        end
        if (append_beat == HOLD_BEAT) begin
          if (append_first_wait != 0) note($sformatf("token %0d waited %0d cycles", append_queue[0].tok.pos, append_first_wait));
          token_first_wait.push_back(append_first_wait);
          append_first_wait = 0;
        end
        if (append_beat == 3) begin
          model_append_last(append_queue[0].tok);
          token_last_cycle.push_back(cycle);
          void'(append_queue.pop_front());
          tokens_done++;
          count_tokens++;
          append_busy = 1'b0;
          append_loaded = 1'b0;
          append_held = 1'b0;
          append_beat = 0;
        end else begin
          append_beat++;
        end
      end

      // Take a query beat
      if (q_valid && q_ready === 1'b1) begin
        if (query_beat == 0) begin
          if (!query_judged) model_query_first(query_queue[0]);
          query_accept_cycle.push_back(cycle);
          query_beat = 1;
        end else begin
          query_serial_accepted = query_queue[0].serial;
          void'(query_queue.pop_front());
          queries_done++;
          count_queries++;
          query_busy = 1'b0;
          query_loaded = 1'b0;
          query_beat = 0;
        end
      end

      // Check the output bus
      if (output_hold) begin
        if (o_valid !== 1'b1) fail("o_valid fell before its beat was taken");
        else if (o_data !== output_last) fail("o_data changed before its beat was taken");
      end

      if (output_beat != 0 && !o_ready) output_steady = 1'b0;
      if (!o_ready) rate_held = 1'b0;
      if (o_valid === 1'b1 && o_ready) begin
        if (expected.size() == 0) begin
          fail("result beat with no accepted query");
        end else begin
          judge_beat();
          output_last_beat = cycle;
          if (output_beat == 0) begin
            if (expected[0].incarnation < 0) expected[0].incarnation = slot[new_slot(expected[0].pair)].incarnation;
            output_empty = expected_result(expected[0], output_expect, output_known);
            if (file_result.exists(expected[0].item.serial)) begin
              file_checked++;
              if (!output_known) begin
                output_expect = file_result[expected[0].item.serial];
                output_known = 1'b1;
              end else if (output_expect != file_result[expected[0].item.serial] || output_empty != file_empty[expected[0].item.serial]) begin
                fail($sformatf("query %0d: bench reference and model file disagree", expected[0].item.serial));
              end
            end
            result_cycle.push_back(cycle);
            result_serial.push_back(expected[0].item.serial);
            output_first_cycle = cycle;
            output_steady = 1'b1;
          end
          if (output_known && o_data !== output_expect[256*output_beat +: 256]) begin
            for (int i = 0; i < 16; i++) begin
              if (o_data[16*i +: 16] !== output_expect[256*output_beat + 16*i +: 16]) begin
                fail($sformatf("query %0d (tag %0d pos %0d) element %0d: got %h, expected %h",
                               expected[0].item.serial, expected[0].item.tag, expected[0].item.pos,
                               16*output_beat + i, o_data[16*i +: 16], output_expect[256*output_beat + 16*i +: 16]));
                break;
              end
            end
          end
          if (output_beat == 3) begin
            result_note = "";
            if (!output_known) begin
              result_note = " not compared";
              results_unchecked++;
            end else if (output_empty) begin
              result_note = " empty";
            end
            $display("[%0d] %s: result %0d (tag %0d pos %0d)%s", cycle, test_name, expected[0].item.serial,
                     expected[0].item.tag, expected[0].item.pos, result_note);
            result_start.push_back(output_first_cycle);
            result_end.push_back(cycle);
            result_steady.push_back(output_steady);
            void'(expected.pop_front());
            if (staged_results > 0) staged_results--;
            output_beat = 0;
            results_done++;
            count_results++;
          end else begin
            output_beat++;
          end
        end
      end else if (o_valid !== 1'b0 && o_valid !== 1'b1) begin
        fail("o_valid unknown after reset");
      end
      output_hold = (o_valid === 1'b1) && !o_ready;
      output_last = o_data;

      // Drive the next append beat
      if (!(kv_valid && kv_ready !== 1'b1)) begin
        if (append_queue.size() != 0 && !append_busy && !append_loaded) begin
          append_wait = append_queue[0].gap;
          append_loaded = 1'b1;
        end
        if (append_wait > 0) begin
          append_wait--;
          kv_valid <= 1'b0;
        end else if (append_queue.size() != 0 && (append_busy || append_can_start(append_queue[0]))) begin
          append_busy = 1'b1;
          kv_valid <= 1'b1;
          kv_data <= beat_data(append_queue[0].tok, append_beat);
          kv_scale <= beat_scale(append_queue[0].tok, append_beat);
          kv_tag <= append_queue[0].tok.tag;
          kv_pos <= append_queue[0].tok.pos;
          kv_seq <= append_queue[0].tok.seq;
        end else begin
          kv_valid <= 1'b0;
        end
      end

      // Drive the next query beat
      if (!(q_valid && q_ready !== 1'b1)) begin
        if (query_queue.size() != 0 && !query_busy && !query_loaded) begin
          query_wait = query_queue[0].gap;
          query_loaded = 1'b1;
        end
        if (query_wait > 0) begin
          query_wait--;
          q_valid <= 1'b0;
        end else if (query_queue.size() != 0 && (query_busy || query_can_start(query_queue[0]))) begin
          query_busy = 1'b1;
          q_valid <= 1'b1;
          q_data <= (query_beat == 0) ? query_queue[0].data[255:0] : query_queue[0].data[511:256];
          q_scale <= query_queue[0].scale;
          q_tag <= query_queue[0].tag;
          q_pos <= query_queue[0].pos;
          q_seq <= query_queue[0].seq;
        end else begin
          q_valid <= 1'b0;
        end
      end

      // Drive o_ready
      case (ready_mode)
        0: o_ready <= 1'b1;
        1: o_ready <= 1'b0;
        2: o_ready <= (rnd_range(0, 99) < ready_percent);
        3: begin
          ready_count++;
          o_ready <= (ready_count % 400) >= 300;
        end
        default: begin
          // Mix short stalls with one long stall in four
          if (ready_count <= 0) begin
            ready_level = !ready_level;
            if (ready_level) ready_count = rnd_range(1, 12);
            else if (rnd_range(0, 3) == 0) ready_count = rnd_range(50, 400);
            else ready_count = rnd_range(1, 6);
          end
          ready_count--;
          o_ready <= ready_level;
        end
      endcase
    end
  end

  // Judge a result beat against the output rate. While o_ready stays high,
  // beat n of a stream leaves at most 2n cycles after the stream's first,
  // so beats that the output stage hands out faster give way to a later
  // gap. A stream starts again after o_ready was low, and at a result's
  // first beat when that result may not have been staged yet.
  function automatic void judge_beat();
    longint late;
    if (!rate_held || (output_beat == 0 && staged_results == 0 && cycle > rate_due)) begin
      rate_due = cycle + BEAT_CYCLES;
      rate_held = 1'b1;
      return;
    end
    rate_judged++;
    if (cycle <= rate_due) begin
      rate_due = rate_due + BEAT_CYCLES;
      return;
    end

    // Charge the delay to staging writes, one cycle for each word of a
    // later result that may have been written by now. Results known to be
    // staged were written before.
    late = cycle - rate_due;
    for (int k = (staged_results > 1) ? staged_results : 1; k < expected.size() && late > 0; k++) begin
      while (expected[k].write_after <= cycle && expected[k].write_words > 0 && late > 0) begin
        expected[k].write_words--;
        rate_write_cycles++;
        late--;
      end
    end
    if (late > 0)
      fail($sformatf("beat %0d of query %0d left %0d cycles after the previous beat with o_ready high, %0d cycles late",
                     output_beat, expected[0].item.serial, cycle - output_last_beat, late));
    rate_due = cycle + BEAT_CYCLES;
  endfunction

  // Clear the bench model as the core reset asserts
  function automatic void core_model_reset();
    query_queue.delete();
    append_queue.delete();
    expected.delete();
    query_serial_accepted = query_serial_pushed;
    last_pushed_pair = 16'hFFFF;
    append_beat = 0;
    append_wait = 0;
    append_busy = 1'b0;
    append_loaded = 1'b0;
    query_beat = 0;
    query_wait = 0;
    query_busy = 1'b0;
    query_loaded = 1'b0;
    output_beat = 0;
    output_hold = 1'b0;
    rate_held = 1'b0;
    staged_results = 0;
    last_write_after = 0;
    tokens_done = 0;
    tokens_pushed = 0;
    first_beats_done = 0;
    pair_first_token = -1;
    previous_first_token = -1;
    append_first_wait = 0;
    slot[0] = '{default: 0};
    slot[1] = '{default: 0};
    newer_slot = -1;
    close_after_beat = -1;
    first_pending = 1'b0;
    reg_control = 32'h3;
    reg_scratch = 32'h0;
    status_expect = 4'h0;
    count_tokens = 0;
    count_queries = 0;
    count_results = 0;
    count_stalls = 0;
    stalls_exact = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Ring driver and monitor

  typedef struct {
    bit       valid;
    bit       start;
    bit [7:0] data;
    int       frame;
  } ring_byte_t;

  ring_byte_t ring_queue[$];
  int ring_in_frame = 0;
  int frame_serial = 0;
  bit       hist_valid[64];
  bit       hist_start[64];
  bit [7:0] hist_data[64];
  int       hist_frame[64];
  longint   ring_low_edge = 0;
  bit [1:0]  response_op[int];
  bit [31:0] response_data[int];
  bit [1:0]  frame_op_out = 2'd0;
  bit [31:0] frame_data_out = 32'h0;
  bit [31:0] frame_data_in = 32'h0;
  int ring_bytes_checked = 0;
  int ring_frames_answered = 0;

  initial begin
    for (int k = 0; k < 64; k++) begin
      hist_valid[k] = 1'b0;
      hist_start[k] = 1'b0;
      hist_data[k] = 8'h0;
      hist_frame[k] = 0;
    end
  end

  // Expected output byte for the input byte at edge i; returns 0 when not judged
  function automatic bit ring_expect(longint i, output bit [7:0] value, output int role, output longint start);
    longint s;
    bit complete;
    bit [7:0] hop;
    bit [1:0] op;
    value = hist_data[i % 64];
    role = 0;
    start = -1;
    for (longint k = i; k >= i - 5 && k >= 0; k--) begin
      if (!hist_valid[k % 64]) break;
      if (hist_start[k % 64]) begin
        start = k;
        break;
      end
    end
    if (start < 0 || start <= ring_low_edge) return 1'b1;
    if (start <= ring_low_edge + 3) return 1'b0;
    s = start;
    complete = 1'b1;
    for (longint k = s; k <= s + 5; k++) begin
      if (!hist_valid[k % 64] || (k != s && hist_start[k % 64])) complete = 1'b0;
    end
    if (!complete) return 1'b1;
    hop = hist_data[s % 64];
    op = hist_data[(s + 1) % 64][7:6];
    if (op >= 2) return 1'b1;
    if (hop != 0) begin
      if (i == s) value = hop - 8'd1;
      return 1'b1;
    end
    role = int'(i - s) + 1;
    return 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    longint i;
    bit [7:0] value;
    int role;
    longint start;
    bit judged;

    ring_cycle = ring_cycle + 1;
    hist_valid[ring_cycle % 64] = (ring_in_valid === 1'b1);
    hist_start[ring_cycle % 64] = (ring_in_start === 1'b1);
    hist_data[ring_cycle % 64] = ring_in_data;
    hist_frame[ring_cycle % 64] = ring_in_frame;

    if (!ring_rst_n) begin
      ring_low_edge = ring_cycle;
      // Judge the power-up reset from its second edge on, as in the core
      if ((ring_reset_edges > 0 || ring_released_once) && ring_out_valid !== 1'b0)
        fail("ring_out_valid high while the ring reset is asserted");
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
      ring_released_once = 1'b1;
      i = ring_cycle - RING_DELAY;
      if (i <= ring_low_edge) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring byte out at ring edge %0d with no byte in before it", ring_cycle));
      end else if (i > ring_low_edge + 3) begin
        if (!hist_valid[i % 64]) begin
          if (ring_out_valid !== 1'b0) fail($sformatf("ring byte out at ring edge %0d with no byte in 12 cycles earlier", ring_cycle));
        end else begin
          judged = ring_expect(i, value, role, start);
          ring_bytes_checked++;
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("ring byte in at ring edge %0d did not leave 12 cycles later", i));
          end else if (ring_out_start !== hist_start[i % 64]) begin
            fail($sformatf("ring start bit changed on the byte in at ring edge %0d", i));
          end else if (judged && role == 0 && ring_out_data !== value) begin
            fail($sformatf("ring byte in at ring edge %0d: out %h, expected %h", i, ring_out_data, value));
          end else if (judged && role == 1 && ring_out_data !== 8'h00) begin
            fail($sformatf("ring response hop count %h, expected 00", ring_out_data));
          end else if (judged && role == 2) begin
            frame_op_out = ring_out_data[7:6];
            if (ring_out_data[5:0] !== hist_data[i % 64][5:0]) fail("ring response changed the register index");
            if (frame_op_out < 2) fail($sformatf("ring request for this engine left as operation %0d", frame_op_out));
            if (hist_data[i % 64][5:0] >= 10 && frame_op_out != 3) fail($sformatf("unlisted index %0d not answered with an error", hist_data[i % 64][5:0]));
          end else if (judged && role >= 3) begin
            frame_data_out[8*(role-3) +: 8] = ring_out_data;
            frame_data_in[8*(role-3) +: 8] = hist_data[i % 64];
            if (role == 6) begin
              if (frame_op_out == 3 && frame_data_out != frame_data_in) fail("error response changed the data");
              if (frame_op_out == 2 && hist_data[(start + 1) % 64][7:6] == 1 && frame_data_out != frame_data_in) fail("write response changed the data");
              response_op[hist_frame[start % 64]] = frame_op_out;
              response_data[hist_frame[start % 64]] = frame_data_out;
              ring_frames_answered++;
            end
          end
        end
      end
    end

    // Drive the next byte
    if (ring_queue.size() != 0) begin
      ring_in_valid <= ring_queue[0].valid;
      ring_in_start <= ring_queue[0].start;
      ring_in_data <= ring_queue[0].data;
      ring_in_frame <= ring_queue[0].frame;
      void'(ring_queue.pop_front());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_start <= 1'b0;
      ring_in_data <= 8'h0;
      ring_in_frame <= 0;
    end
  end

  function automatic void ring_push(bit valid, bit start, bit [7:0] data, int frame = 0);
    ring_byte_t b;
    b.valid = valid;
    b.start = start;
    b.data = data;
    b.frame = frame;
    ring_queue.push_back(b);
  endfunction

  function automatic int ring_push_frame(bit [7:0] hop, bit [1:0] op, bit [5:0] index, bit [31:0] data);
    frame_serial++;
    ring_push(1'b1, 1'b1, hop, frame_serial);
    ring_push(1'b1, 1'b0, {op, index}, frame_serial);
    for (int k = 0; k < 4; k++) ring_push(1'b1, 1'b0, data[8*k +: 8], frame_serial);
    return frame_serial;
  endfunction

  task automatic ring_drain();
    while (ring_queue.size() != 0) @(posedge ring_clk);
    repeat (RING_DELAY + 8) @(posedge ring_clk);
  endtask

  // Register accesses are queued and served by one process, so that every
  // call site stays a few lines of generated code.
  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_EXPECT = 3;
  localparam int ACCESS_ALL = 4;

  typedef struct {
    int        kind;
    bit [1:0]  op;
    bit [5:0]  index;
    bit [31:0] data;
    string     name;
  } access_t;

  access_t access_queue[$];
  int accesses_requested = 0;
  int accesses_served = 0;
  bit access_got = 1'b0;
  bit [1:0] access_op = 2'd0;
  bit [31:0] access_data = 32'h0;

  function automatic void access_push(int kind, bit [1:0] op, int index, bit [31:0] data, string name = "");
    access_t item;
    item.kind = kind;
    item.op = op;
    item.index = 6'(index);
    item.data = data;
    item.name = name;
    access_queue.push_back(item);
    accesses_requested++;
  endfunction

  task automatic access_wait();
    wait (accesses_served == accesses_requested);
  endtask

  function automatic bit [31:0] register_model(int index);
    case (index)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return reg_control;
      REG_STATUS: return {28'h0, status_expect};
      REG_TOKENS: return count_tokens;
      REG_QUERIES: return count_queries;
      REG_RESULTS: return count_results;
      REG_STALLS: return count_stalls;
      REG_SCRATCH: return reg_scratch;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void register_written(int index, bit [31:0] value);
    case (index)
      REG_CONTROL: reg_control = value & 32'h3;
      REG_STATUS: status_expect = status_expect & ~value[3:0];
      REG_TOKENS: count_tokens = value;
      REG_QUERIES: count_queries = value;
      REG_RESULTS: count_results = value;
      REG_STALLS: count_stalls = value;
      REG_SCRATCH: reg_scratch = value;
      default: ;
    endcase
  endfunction

  // Judge one response against the request and the register model
  bit [31:0] slot_value[2];

  function automatic void access_judge(access_t item, bit got, bit [1:0] op, bit [31:0] data);
    bit [31:0] e0;
    bit [31:0] e1;
    if (item.kind == ACCESS_RAW) return;
    if (!got) begin
      fail($sformatf("access to register %0d got no response", item.index));
      return;
    end
    if (op != 2) begin
      fail($sformatf("access to register %0d answered with operation %0d", item.index, op));
      return;
    end
    if (item.kind == ACCESS_WRITE) begin
      register_written(int'(item.index), item.data);
    end else if (item.kind == ACCESS_ALL && (item.index == REG_SLOT0 || item.index == REG_SLOT1)) begin
      slot_value[item.index - REG_SLOT0] = data;
      if (item.index == REG_SLOT1) begin
        e0 = slot_word(0);
        e1 = slot_word(1);
        if (!((slot_value[0] == e0 && slot_value[1] == e1) || (slot_value[0] == e1 && slot_value[1] == e0)))
          fail($sformatf("SLOT0 %h and SLOT1 %h, expected %h and %h in either order", slot_value[0], slot_value[1], e0, e1));
      end
    end else if (item.kind == ACCESS_EXPECT && data !== item.data) begin
      fail($sformatf("register %s reads %h, expected %h", item.name, data, item.data));
    end else if (item.kind == ACCESS_ALL && data !== register_model(int'(item.index))) begin
      if (item.index != REG_STALLS || stalls_exact)
        fail($sformatf("register %0d reads %h, expected %h", item.index, data, register_model(int'(item.index))));
    end
  endfunction

  // Ring access server
  initial begin : access_server
    access_t item;
    int id;
    int index;
    int last;
    forever begin
      wait (accesses_served != accesses_requested);
      item = access_queue.pop_front();
      last = (item.kind == ACCESS_ALL) ? REG_SCRATCH : int'(item.index);
      index = (item.kind == ACCESS_ALL) ? REG_ID : int'(item.index);
      while (index <= last) begin
        item.index = 6'(index);
        id = ring_push_frame(8'd0, item.op, item.index, item.data);
        ring_drain();
        access_got = response_op.exists(id);
        access_op = access_got ? response_op[id] : 2'd0;
        access_data = access_got ? response_data[id] : 32'h0;
        access_judge(item, access_got, access_op, access_data);
        index++;
      end
      if (item.kind == ACCESS_ALL) note("registers checked");
      accesses_served++;
    end
  end

  // One access to this engine; got is 0 when the frame was lost
  task automatic ring_access(bit [1:0] op, bit [5:0] index, bit [31:0] data,
                             output bit got, output bit [1:0] op_out, output bit [31:0] data_out);
    access_push(ACCESS_RAW, op, index, data);
    access_wait();
    got = access_got;
    op_out = access_op;
    data_out = access_data;
  endtask

  task automatic reg_read(int index, output bit [31:0] value);
    access_push(ACCESS_READ, 2'd0, index, 32'hA5C3_0F96);
    access_wait();
    value = access_data;
  endtask

  task automatic reg_write(int index, bit [31:0] value);
    access_push(ACCESS_WRITE, 2'd1, index, value);
    access_wait();
  endtask

  task automatic reg_expect(int index, bit [31:0] value, string name);
    access_push(ACCESS_EXPECT, 2'd0, index, value, name);
    access_wait();
  endtask

  // Compare every register with the model while the engine is idle
  task automatic check_registers();
    access_push(ACCESS_ALL, 2'd0, REG_ID, 32'hA5C3_0F96);
    access_wait();
  endtask

  // Write the other three bits first, which must leave the set bit alone
  task automatic clear_status();
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    reg_write(REG_STATUS, ~value & 32'hF);
    reg_expect(REG_STATUS, value, "STATUS after writing its clear bits");
    reg_write(REG_STATUS, 32'hF);
  endtask

  // ---------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_tokens(int n);
    while (tokens_done < n) @(posedge core_clk);
  endtask

  task automatic wait_results(int n);
    while (results_done < n) @(posedge core_clk);
  endtask

  task automatic wait_queries(int n);
    while (queries_done < n) @(posedge core_clk);
  endtask

  task automatic wait_results_within(int n, longint last_cycle);
    while (results_done < n && cycle < last_cycle) @(posedge core_clk);
  endtask

  task automatic wait_traffic(int results, int tokens, longint last_cycle, output bit done);
    while ((results_done < results || tokens_done < tokens) && cycle < last_cycle) @(posedge core_clk);
    done = results_done == results && tokens_done == tokens;
  endtask

  task automatic wait_idle();
    while (query_queue.size() != 0 || append_queue.size() != 0 || expected.size() != 0) @(posedge core_clk);
    wait_cycles(32);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_reset(int cycles, bit quiet = 1'b0);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    q_valid <= 1'b0;
    kv_valid <= 1'b0;
    #0.001;
    check_port_reset_values("right after the core reset asserted");
    core_model_reset();
    if (!quiet) note($sformatf("core reset for %0d cycles", cycles));
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(ring_period_ns * 0.35);
    ring_rst_n = 1'b0;
    #0.001;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid high right after the ring reset asserted");
    note($sformatf("ring reset for %0d ring cycles", cycles));
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.45);
    ring_rst_n = 1'b1;
  endtask

  // Power-up reset of both domains at their minimum lengths
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_model_reset();
    repeat (4) @(posedge ring_clk);
    #(ring_period_ns * 0.45);
    ring_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Full tile, then a stream of full-window queries
  task automatic test_workload();
    int first;
    real interval;
    longint beat_span;
    longint gap;
    note("appending a full tile of 256 tokens at full rate");
    push_tokens(7'd2, 1'b0, 0, 256);
    wait_tokens(256);
    if (count_stalls != 0) fail($sformatf("appends stalled for %0d cycles with no query in the engine", count_stalls));

    note("sending 9 back-to-back queries over the full window");
    first = result_cycle.size();
    for (int k = 0; k < 9; k++) push_query((k % 2 == 0) ? 7'd2 : 7'd3, 1'b0, 16'd255, 256);
    wait_idle();

    interval = real'(result_cycle[first + 8] - result_cycle[first]) / 8.0;
    $display("FIGURE query_interval_cycles %0.2f", interval);
    $display("FIGURE lanes %0d", kva_pkg::LANES);
    if (interval != 4096.0 / kva_pkg::LANES) fail($sformatf("query interval %0.2f is not 4096/LANES", interval));

    // Measure the beat interval inside each result, o_ready being high throughout
    beat_span = 0;
    gap = result_start[first + 1] - result_end[first] - 1;
    for (int k = first; k < first + 9; k++) begin
      beat_span += result_end[k] - result_start[k];
      if (k > first && result_start[k] - result_end[k - 1] - 1 < gap) gap = result_start[k] - result_end[k - 1] - 1;
    end
    $display("FIGURE output_beat_interval_cycles %0.2f", real'(beat_span) / 27.0);
    note($sformatf("at least %0d idle cycles between results, so none waits behind another", gap));
    if (beat_span > 27 * BEAT_CYCLES)
      fail($sformatf("9 results took %0d cycles from first to last beat, more than %0d", beat_span, 27 * BEAT_CYCLES));
    check_registers();
  endtask

  // Queries ahead of the appends, both tags out of order
  task automatic test_prefill();
    int base;
    int last;
    longint latency;
    note("tile 3: paced appends with queries of both tags waiting for them");
    push_tokens(7'd4, 1'b0, 768, 256, 4);
    push_query(7'd4, 1'b0, 16'(768 + 63));
    push_query(7'd5, 1'b0, 16'(768 + 20));
    push_query(7'd4, 1'b0, 16'(768 + 150));
    push_query(7'd5, 1'b0, 16'(768 + 90));
    push_query(7'd5, 1'b0, 16'(768 + 141));
    push_query(7'd4, 1'b0, 16'(768 + 255));
    wait_idle();
    check_registers();

    note("tile 4: one query waiting for the last token of the tile");
    push_tokens(7'd4, 1'b0, 1024, 255);
    push_query(7'd4, 1'b0, 16'(1279), 256 + 200);
    wait_tokens(256 + 255);
    wait_cycles(700);
    if (results_done != 6) fail("the query at 1279 finished before its last token was appended");
    last = result_cycle.size();
    push_append(make_token(7'd4, 1'b0, 16'(1279)));
    wait_idle();
    latency = result_cycle[last] - token_last_cycle[token_last_cycle.size() - 1];
    note($sformatf("last beat of token 1279 to first result beat: %0d cycles", latency));
    $display("FIGURE append_to_result_cycles %0d", latency);
    check_registers();

    // Send the later tokens in groups of four every 17 cycles, so that each slice's append beats step
    // through every phase of its key reads, one cycle a group
    note("tile 5: queries over 128 stored tokens while the other 128 arrive one cycle later in each group of four");
    base = tokens_pushed;
    for (int k = 0; k < 128; k++) push_append(stimulus.narrow_token(7'd4, 1'b0, 16'(1280 + k)));
    for (int k = 0; k < 6; k++)
      push_query_data(7'(4 + k % 2), 1'b0, 16'(1280 + 127), 8'd132, stimulus.narrow_vector(0, 1), base + 128);
    for (int k = 128; k < 256; k++) push_append(stimulus.narrow_token(7'd4, 1'b0, 16'(1280 + k)), (k % 4 == 0) ? 1 : 0);
    wait_idle();
    check_registers();
  endtask

  // More than three tiles, so that every row is overwritten twice
  task automatic test_long_prefill();
    int base;
    for (int t = 0; t < 3; t++) begin
      base = 256 * t;
      note($sformatf("tile %0d: 256 tokens, odd layer trailing", t));
      push_tokens(7'd6, 1'b1, base, 256);
      push_query(7'd6, 1'b1, 16'(base + 127), base + 100);
      push_query(7'd7, 1'b1, 16'(base + 60), base + 110);
      push_query(7'd6, 1'b1, 16'(base + 255), base + 200);
      push_query(7'd7, 1'b1, 16'(base + 230), base + 240);
    end
    note("tile 3: 32 tokens");
    push_tokens(7'd6, 1'b1, 768, 32);
    push_query(7'd6, 1'b1, 16'(799), 780);
    push_query(7'd7, 1'b1, 16'(790), 795);
    wait_idle();
    check_registers();
  endtask

  // Short prompts, decode of both layers and the wrap of the position
  task automatic test_short_prompts();
    note("prompt of 1 token at 0");
    push_tokens(7'd8, 1'b0, 0, 1);
    push_query(7'd8, 1'b0, 16'd0);
    push_query(7'd9, 1'b0, 16'd0);
    note("new sequence on the same layers: prompt of 2 tokens at 0");
    push_tokens(7'd8, 1'b1, 0, 2);
    push_query(7'd9, 1'b1, 16'd1);
    push_query(7'd8, 1'b1, 16'd0);
    note("prompt of 3 tokens at 0, then decode");
    push_tokens(7'd10, 1'b0, 0, 3);
    push_query(7'd10, 1'b0, 16'd2);
    for (int p = 3; p < 5; p++) begin
      push_tokens(7'd10, 1'b0, p, 1);
      push_query(7'd10, 1'b0, 16'(p));
      push_query(7'd11, 1'b0, 16'(p));
    end
    wait_idle();
    check_registers();

    note("prompt of 4 tokens with values over the whole E4M3 range and scales far apart");
    push_append(stimulus.spread_token(7'd10, 1'b1, 16'd0, 8'd127));
    push_append(stimulus.spread_token(7'd10, 1'b1, 16'd1, 8'd100));
    push_append(stimulus.spread_token(7'd10, 1'b1, 16'd2, 8'd141));
    push_append(stimulus.spread_token(7'd10, 1'b1, 16'd3, 8'd118));
    for (int p = 0; p < 4; p++) push_query(7'd11, 1'b1, 16'(p), -1, 0);
    wait_idle();
    check_registers();

    note("a tile of equal scores and large values, so that results reach the top of the BF16 conversion");
    for (int p = 0; p < 256; p++) push_append(stimulus.heavy_token(7'd16, 1'b0, 16'(512 + p)));
    push_query(7'd17, 1'b0, 16'd575);
    push_query(7'd16, 1'b0, 16'd639);
    push_query(7'd17, 1'b0, 16'd767);
    wait_idle();
    check_registers();

    // Bit 5 of the dot product moves a weight by 9% here, where the usual scales shift it out
    note("prompt of 8 tokens at 256 with small keys and queries at scales 132, so that the score keeps every bit of the dot product");
    for (int p = 0; p < 8; p++) push_append(stimulus.narrow_token(7'd8, 1'b0, 16'(256 + p)));
    push_query_data(7'd9, 1'b0, 16'd263, 8'd132, stimulus.narrow_vector(0, 1));
    push_query_data(7'd8, 1'b0, 16'd261, 8'd132, stimulus.narrow_vector(0, 1));
    wait_idle();
    check_registers();

    note("prompts of 1, 2 and 3 tokens at 65530");
    push_tokens(7'd12, 1'b0, 65530, 1);
    push_query(7'd13, 1'b0, 16'd65530);
    push_tokens(7'd12, 1'b1, 65530, 2);
    push_query(7'd12, 1'b1, 16'd65531);
    push_tokens(7'd14, 1'b0, 65530, 3);
    push_query(7'd14, 1'b0, 16'd65532);
    note("decode across 65535");
    for (int p = 65533; p < 65538; p++) begin
      push_tokens(7'd14, 1'b0, p % 65536, 1);
      push_query(7'd14, 1'b0, 16'(p % 65536));
      if (p % 65536 >= 65535 || p % 65536 == 0) push_query(7'd15, 1'b0, 16'(p % 65536));
    end
    wait_idle();
    check_registers();
  endtask

  // Output held off until the merge staging is full
  task automatic test_backpressure();
    int before_count;
    int accepted;
    int first;
    longint gap;
    longint gap_max;
    longint span;
    int staged;
    real interval;
    note("64 tokens, then 40 queries with o_ready held low");
    push_tokens(7'd16, 1'b0, 0, 64);
    wait_tokens(64);
    ready_mode = 1;
    before_count = queries_done;
    for (int k = 0; k < 40; k++) push_query(7'(16 + k % 2), 1'b0, 16'(rnd_range(0, 63)));
    wait_cycles(40 * 4096 / kva_pkg::LANES + 1000);
    accepted = queries_done - before_count;
    note($sformatf("%0d queries accepted with o_ready low", accepted));
    if (accepted < 32) fail($sformatf("only %0d queries accepted while o_ready was low, 32 results must stage", accepted));
    if (o_valid !== 1'b1) fail("o_valid low with results staged");

    // The staging holds 32 results by now, each finished long ago at the
    // fixed query rate, so they leave back to back at the output rate. A
    // staging write goes ahead of a read, so each of the four words of a
    // result that the merge finishes meanwhile may delay the stream by one
    // cycle.
    note("o_ready held high: the 32 staged results must leave back to back");
    first = result_end.size();
    staged_results = 32;
    ready_mode = 0;
    wait_results(results_done + 32);
    gap_max = 0;
    for (int k = first + 1; k < first + 32; k++) begin
      gap = result_start[k] - result_end[k - 1] - 1;
      if (gap > gap_max) gap_max = gap;
    end
    span = result_end[first + 31] - result_start[first];
    interval = real'(span) / 127.0;
    note($sformatf("128 beats of the staged results in %0d cycles, at most %0d allowed, %0d of them for the writes of %0d later results",
                   span + 1, 127 * BEAT_CYCLES + 1 + RESULT_WORDS * (accepted - 32), RESULT_WORDS * (accepted - 32), accepted - 32));
    $display("FIGURE result_gap_cycles %0d", gap_max);
    $display("FIGURE output_beat_interval_cycles %0.2f", interval);
    if (span > 127 * BEAT_CYCLES + RESULT_WORDS * (accepted - 32))
      fail($sformatf("128 staged beats took %0d cycles with o_ready high", span + 1));
    wait_results(40);

    // Stage 24 results and drain them in random stretches, then 32 in long stretches
    for (int phase = 0; phase < 2; phase++) begin
      staged = (phase == 0) ? 24 : 32;
      note($sformatf("%0d queries with o_ready low, then drained in %s stretches", staged, (phase == 0) ? "random" : "long"));
      ready_mode = 1;
      for (int k = 0; k < staged; k++) push_query(7'(16 + k % 2), 1'b0, 16'(rnd_range(0, 63)));
      wait_cycles(staged * 4096 / kva_pkg::LANES + 1000);
      staged_results = staged;
      ready_count = 0;
      ready_mode = (phase == 0) ? 4 : 3;
      wait_results(results_done + staged);
    end

    note("8 more queries with o_ready random");
    ready_mode = 2;
    ready_percent = 30;
    for (int k = 0; k < 8; k++) push_query(7'(16 + k % 2), 1'b0, 16'(rnd_range(0, 63)), -1, rnd_range(0, 300));
    wait_idle();
    ready_mode = 0;
    wait_cycles(8);
    check_registers();
  endtask

  // Two sets taking turns, then a third pair that must wait for the older slot
  task automatic test_pairs();
    int first_query;
    for (int t = 0; t < 2; t++) begin
      note($sformatf("set 9 tile %0d", t));
      push_tokens(7'd18, 1'b0, 256 * t, 24);
      push_query(7'd18, 1'b0, 16'(256 * t + 23));
      push_query(7'd19, 1'b0, 16'(256 * t + 10));
      note($sformatf("set 10 tile %0d over the same rows", t));
      push_tokens(7'd20, 1'b0, 256 * t, 24);
      push_query(7'd20, 1'b0, 16'(256 * t + 23));
      push_query(7'd21, 1'b0, 16'(256 * t + 5));
    end
    note("new sequence on set 9, positions restarting at 0");
    push_tokens(7'd18, 1'b1, 0, 12);
    push_query(7'd19, 1'b1, 16'd11);
    wait_idle();
    check_registers();

    note("three pairs in tile 2: the third waits for the queries of the first");
    push_tokens(7'd22, 1'b0, 512, 32);
    first_query = queries_done;
    push_query(7'd22, 1'b0, 16'(512 + 31));
    push_query(7'd23, 1'b0, 16'(512 + 31));
    push_tokens(7'd24, 1'b0, 612, 11);
    push_query(7'd24, 1'b0, 16'(622));
    push_tokens(7'd26, 1'b0, 712, 8);
    push_query(7'd26, 1'b0, 16'(719));
    wait_idle();
    if (token_last_cycle[token_last_cycle.size() - 8] < query_accept_cycle[first_query + 1] + 4096 / kva_pkg::LANES)
      fail("the third pair was appended before the first pair's queries could have finished");
    if (token_first_wait[token_first_wait.size() - 8] == 0) fail("the third pair's first append never waited");
    note($sformatf("the third pair's first append waited %0d cycles", token_first_wait[token_first_wait.size() - 8]));
    check_registers();
  endtask

  // Register access and frame handling on the ring
  task automatic test_ring();
    bit got;
    bit [1:0] op;
    bit [31:0] data;
    int id;
    int before_tokens;
    int before_queries;
    bit [5:0] unlisted[8];
    unlisted = '{6'd10, 6'd11, 6'd17, 6'd31, 6'd32, 6'd47, 6'd62, 6'd63};

    note("reset values");
    check_registers();

    note("SCRATCH and counter writes");
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    reg_write(REG_TOKENS, 32'hFFFF_FFFE);
    reg_write(REG_QUERIES, 32'hFFFF_FFFF);
    reg_write(REG_RESULTS, 32'h7FFF_FFFF);
    reg_write(REG_STALLS, 32'h0001_0000);
    check_registers();

    note("writes to read-only registers");
    reg_write(REG_ID, 32'h0000_0000);
    reg_write(REG_SLOT0, 32'hFFFF_FFFF);
    reg_write(REG_SLOT1, 32'h0001_7FFF);
    check_registers();

    note("counters wrap with traffic");
    push_tokens(7'd60, 1'b0, 0, 3);
    push_query(7'd60, 1'b0, 16'd2, tokens_pushed);
    wait_idle();
    check_registers();

    note("unlisted indices");
    foreach (unlisted[k]) begin
      ring_access(2'(k % 2), unlisted[k], 32'h0BAD_0000 + k, got, op, data);
      if (!got || op != 3) fail($sformatf("index %0d: expected an error response", unlisted[k]));
    end

    note("frames for other engines, back to back");
    for (int k = 0; k < 12; k++) begin
      id = ring_push_frame(8'(1 + k * 23), 2'(k % 2), 6'(k), rnd());
    end
    ring_drain();

    note("responses pass unchanged");
    id = ring_push_frame(8'd0, 2'd2, REG_SCRATCH, 32'h0000_0001);
    id = ring_push_frame(8'd0, 2'd3, REG_CONTROL, 32'h0000_0000);
    id = ring_push_frame(8'd4, 2'd2, REG_ID, 32'hFFFF_0000);
    id = ring_push_frame(8'd200, 2'd3, 6'd40, 32'h1357_9BDF);
    ring_drain();
    reg_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH");
    reg_expect(REG_CONTROL, 32'h3, "CONTROL");

    note("incomplete frames pass unchanged");
    ring_push(1'b1, 1'b1, 8'd0);
    ring_push(1'b1, 1'b0, {2'd1, 6'(REG_SCRATCH)});
    ring_push(1'b1, 1'b0, 8'h11);
    ring_push(1'b0, 1'b0, 8'h00);
    ring_push(1'b1, 1'b1, 8'd0);
    ring_push(1'b1, 1'b0, {2'd1, 6'(REG_SCRATCH)});
    ring_push(1'b1, 1'b0, 8'h22);
    ring_push(1'b1, 1'b0, 8'h22);
    ring_push(1'b1, 1'b0, 8'h22);
    ring_push(1'b0, 1'b0, 8'h00);
    ring_push(1'b1, 1'b1, 8'd0);
    ring_push(1'b1, 1'b0, {2'd1, 6'(REG_SCRATCH)});
    ring_push(1'b1, 1'b0, 8'h33);
    ring_push(1'b1, 1'b1, 8'd3);
    ring_push(1'b1, 1'b0, {2'd0, 6'(REG_ID)});
    ring_push(1'b1, 1'b0, 8'h44);
    ring_push(1'b1, 1'b0, 8'h44);
    ring_push(1'b1, 1'b0, 8'h44);
    ring_push(1'b1, 1'b0, 8'h44);
    ring_push(1'b1, 1'b0, 8'h55);
    ring_drain();
    reg_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH after incomplete writes");

    note("bytes without a start bit");
    for (int k = 0; k < 16; k++) ring_push(1'b1, 1'b0, (k % 4 == 0) ? 8'h00 : 8'(rnd()));
    ring_push(1'b0, 1'b0, 8'h00);
    ring_push(1'b1, 1'b0, 8'h00);
    ring_push(1'b1, 1'b0, {2'd1, 6'(REG_SCRATCH)});
    ring_push(1'b1, 1'b0, 8'h66);
    ring_push(1'b1, 1'b0, 8'h66);
    ring_push(1'b1, 1'b0, 8'h66);
    ring_push(1'b1, 1'b0, 8'h66);
    ring_drain();
    reg_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH after bytes without a start bit");

    note("CONTROL enables");
    reg_write(REG_CONTROL, 32'h0);
    before_tokens = tokens_done;
    before_queries = query_accept_cycle.size();
    push_tokens(7'd60, 1'b0, 3, 1);
    push_query(7'd61, 1'b0, 16'd3);
    wait_cycles(300);
    if (tokens_done != before_tokens) fail("a token was accepted with KV_EN at 0");
    if (query_accept_cycle.size() != before_queries) fail("a query was accepted with Q_EN at 0");
    reg_write(REG_CONTROL, 32'h2);
    wait_cycles(100);
    if (tokens_done != before_tokens + 1) fail("the token was not accepted with KV_EN at 1");
    if (query_accept_cycle.size() != before_queries) fail("a query was accepted with Q_EN at 0");
    reg_write(REG_CONTROL, 32'h1);
    wait_idle();
    reg_write(REG_CONTROL, 32'h3);
    check_registers();

    note("STATUS is cleared by writing 1");
    push_tokens(7'd62, 1'b0, 10, 3);
    push_query(7'd62, 1'b0, 16'd5, tokens_pushed);
    wait_idle();
    reg_expect(REG_STATUS, 32'h4, "STATUS");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h4, "STATUS");
    reg_write(REG_STATUS, 32'hB);
    reg_expect(REG_STATUS, 32'h4, "STATUS");
    reg_write(REG_STATUS, 32'h4);
    check_registers();
  endtask

  // Random legal traffic on every port while resets land
  task automatic random_traffic(int pairs, int ring_frames);
    int set;
    int first;
    int count;
    for (int n = 0; n < pairs; n++) begin
      set = 40 + n % 20;
      first = rnd_range(0, 200);
      count = rnd_range(1, 40);
      push_tokens(7'(2 * set), 1'b0, 256 * n + first, count, rnd_range(0, 3));
      push_query(7'(2 * set + rnd_range(0, 1)), 1'b0, 16'(256 * n + first + rnd_range(0, count - 1)), -1, rnd_range(0, 20));
    end
    for (int k = 0; k < ring_frames; k++) begin
      int id;
      id = ring_push_frame((k % 3 == 0) ? 8'd0 : 8'(rnd_range(1, 9)), 2'd0, 6'(rnd_range(0, 12)), rnd());
      repeat (rnd_range(0, 3)) ring_push(1'b0, 1'b0, 8'h00);
    end
  endtask

  task automatic test_resets();
    bit got;
    bit [1:0] op;
    bit [31:0] data;
    bit [31:0] scratch;
    int id;
    int errors_seen;
    longint start;

    note("core reset alone in mid-traffic");
    push_tokens(7'd40, 1'b0, 0, 40);
    push_query(7'd40, 1'b0, 16'd30, 10);
    for (int k = 0; k < 8; k++) id = ring_push_frame(8'd2, 2'd0, 6'(k), rnd());
    wait_tokens(17);
    wait_cycles(2);
    fork
      core_reset(64);
      begin
        wait_cycles(3);
        push_append(make_token(7'd40, 1'b0, 16'd4));
        push_append(make_token(7'd40, 1'b0, 16'd5));
        push_append(make_token(7'd40, 1'b0, 16'd8));
        push_append(make_token(7'd40, 1'b0, 16'd9));
        push_query(7'd41, 1'b0, 16'd9);
      end
    join
    wait_idle();
    ring_drain();
    check_registers();

    note("ring reset alone in mid-traffic and mid-frame");
    reg_write(REG_SCRATCH, 32'h5A5A_1234);
    push_tokens(7'd42, 1'b0, 0, 24, 2);
    push_query(7'd42, 1'b0, 16'd23);
    for (int k = 0; k < 10; k++) id = ring_push_frame(8'd2, 2'(k % 2), 6'(k), rnd());
    repeat (27) @(posedge ring_clk);
    ring_reset(4);
    ring_drain();
    id = ring_push_frame(8'd0, 2'd1, REG_SCRATCH, 32'hDEAD_BEEF);
    while (ring_queue.size() > 4) @(posedge ring_clk);
    ring_queue.delete();
    ring_reset(4);
    repeat (4) @(posedge ring_clk);
    ring_push(1'b1, 1'b0, 8'hEF);
    ring_push(1'b1, 1'b0, 8'hBE);
    ring_push(1'b1, 1'b0, 8'hAD);
    ring_push(1'b1, 1'b0, 8'hDE);
    ring_drain();
    wait_idle();
    check_registers();

    note("core reset alone, then the registers read as reset");
    reg_write(REG_SCRATCH, 32'hCAFE_F00D);
    reg_write(REG_CONTROL, 32'h2);
    reg_write(REG_TOKENS, 32'h5);
    reg_write(REG_CONTROL, 32'h3);
    fork
      core_reset(300);
      begin
        wait_cycles(20);
        ring_access(2'd0, REG_ID, 32'h7777_7777, got, op, data);
        if (!got || op != 3) fail("a read during the core reset was not answered with an error");
      end
    join
    wait_cycles(20);
    check_registers();

    for (int k = 0; k < 3; k++) begin
      note($sformatf("both resets at their minimum lengths from random traffic, case %0d", k));
      random_traffic(3, 6);
      wait_cycles(rnd_range(100, 900));
      case (k)
        0: fork
             core_reset(64);
             ring_reset(4);
           join
        1: fork
             core_reset(64);
             begin
               #(rnd_range(1, 40) * 1.0);
               ring_reset(4);
             end
           join
        default: fork
             ring_reset(4);
             begin
               #(rnd_range(1, 40) * 1.0);
               core_reset(64);
             end
           join
      endcase
      ring_queue.delete();
      ring_drain();
      wait_cycles(20);
      push_tokens(7'd50, 1'b0, 256 * k, 8);
      push_query(7'd51, 1'b0, 16'(256 * k + 7));
      wait_idle();
      check_registers();
    end

    note("core reset in each ring cycle of an access");
    errors_seen = 0;
    for (int k = 0; k < 18; k++) begin
      data = 32'h0101_0101 * (k + 1);
      id = ring_push_frame(8'd0, (k % 2 == 0) ? 2'd1 : 2'd0, (k % 2 == 0) ? REG_SCRATCH : REG_ID, data);
      while (ring_queue.size() > 5) @(posedge ring_clk);
      repeat (k) @(posedge ring_clk);
      core_reset(64, 1'b1);
      ring_drain();
      wait_cycles(20);
      if (!response_op.exists(id)) fail($sformatf("access %0d got no response", k));
      else if (response_op[id] == 3) errors_seen++;
      else if (k % 2 == 1 && response_data[id] != ID_VALUE) fail($sformatf("read of ID during a core reset answered %h", response_data[id]));
      reg_read(REG_SCRATCH, scratch);
      if (scratch != 32'h0 && !(k % 2 == 0 && scratch == data)) fail($sformatf("SCRATCH is %h after access %0d", scratch, k));
      reg_scratch = scratch;
    end
    note($sformatf("%0d of 18 accesses answered with an error", errors_seen));
    reg_write(REG_SCRATCH, 32'h600D_0001);
    check_registers();
  endtask

  // Contract breaks and the STATUS bits they set
  task automatic test_errors();
    int base;
    int results_before;
    int query_index;
    int token_index;
    int result_index;
    longint released;
    note("append order: a gap of two offsets");
    push_tokens(7'd32, 1'b0, 0, 10);
    push_tokens(7'd32, 1'b0, 12, 4);
    push_query(7'd32, 1'b0, 16'd15, tokens_pushed);
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    clear_status();

    note("append order: one offset written twice");
    push_tokens(7'd32, 1'b0, 16, 2);
    push_tokens(7'd32, 1'b0, 16, 1);
    push_tokens(7'd32, 1'b0, 18, 1);
    wait_tokens(tokens_pushed);
    wait_cycles(20);
    push_query(7'd33, 1'b0, 16'd18);
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    clear_status();

    // Leave slice 0 one free port cycle in five, so that its value reads fall behind its key reads
    note("append order: slice 0 rewrites rows past the window at full rate while two queries read its rows");
    base = tokens_pushed;
    for (int k = 0; k < 64; k++) push_append(stimulus.narrow_token(7'd32, 1'b0, 16'(256 + k)));
    for (int k = 0; k < 2; k++)
      push_query_data(7'(32 + k), 1'b0, 16'd319, 8'd132, stimulus.narrow_vector(0, 1), base + 64);
    for (int k = 0; k < 120; k++) push_append(stimulus.narrow_token(7'd32, 1'b0, 16'(256 + 64 + 4 * (k % 48))), 1);
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    clear_status();

    // The query of the older pair closes the newer one, whose query ends
    // empty, and the newer pair's appends then wait for the older slot
    note("host order: a query of the older pair after the next pair's query");
    push_tokens(7'd34, 1'b0, 0, 8);
    push_query(7'd34, 1'b0, 16'd7);
    wait_idle();
    results_before = results_done;
    result_index = result_end.size();
    query_index = query_accept_cycle.size();
    push_query(7'd36, 1'b0, 16'd107);
    push_query(7'd35, 1'b0, 16'd7);
    query_queue[query_queue.size() - 1].settled = 1'b1;
    wait_cycles(100);
    token_index = token_last_cycle.size();
    push_tokens(7'd36, 1'b0, 100, 8);
    push_query(7'd37, 1'b0, 16'd107, tokens_pushed);
    wait_idle();

    // Check that token 100 waited for the older query and no longer
    released = token_last_cycle[token_index] - query_accept_cycle[query_index + 1];
    note($sformatf("host order: token 100 went on %0d cycles after the older query, whose result ended %0d cycles after it",
                   released, result_end[result_index + 1] - query_accept_cycle[query_index + 1]));
    if (released < SWEEP_CYCLES)
      fail($sformatf("token 100 went on %0d cycles after the older pair's query, less than one sweep", released));
    if (token_last_cycle[token_index] > result_end[result_index + 1] + LATE_RELEASE_CYCLES)
      fail("token 100 waited past the older pair's result");
    if (results_done != results_before + 3) fail($sformatf("%0d results, expected 3", results_done - results_before));
    reg_expect(REG_STATUS, 32'hE, "STATUS");
    clear_status();

    note("empty window");
    push_tokens(7'd38, 1'b0, 10, 4);
    push_query(7'd38, 1'b0, 16'd5, tokens_pushed);
    push_query(7'd39, 1'b0, 16'd12, tokens_pushed);
    wait_idle();
    reg_expect(REG_STATUS, 32'h4, "STATUS");
    clear_status();

    note("short window: the pair is closed below the query");
    push_tokens(7'd40, 1'b0, 0, 10);
    push_query(7'd40, 1'b0, 16'd20);
    wait_tokens(tokens_pushed);
    wait_cycles(700);
    if (expected.size() != 1) fail("the query waiting for offset 10 finished early");
    push_tokens(7'd42, 1'b0, 200, 4);
    push_query(7'd42, 1'b0, 16'd203);
    wait_idle();
    reg_expect(REG_STATUS, 32'h8, "STATUS");
    clear_status();
    check_registers();
  endtask

  // Vector files of the reference model
  task automatic test_vectors();
    string files[$];
    string list;
    string name;
    string line;
    string kind;
    int fd;
    int fields;
    int loaded;
    int seq;
    int tag;
    int pos;
    int scale_a;
    int scale_b;
    int empty;
    int last_serial;
    int records;
    bit [511:0] hex_a;
    bit [511:0] hex_b;
    bit [1023:0] hex_result;
    token_t tok;
    vector_t query;
    result_t result;

    if ($value$plusargs("vectors=%s", list)) begin
      name = "";
      for (int k = 0; k < list.len(); k++) begin
        if (list[k] == ",") begin
          files.push_back(name);
          name = "";
        end else begin
          name = {name, string'(list[k])};
        end
      end
      if (name != "") files.push_back(name);
    end else begin
      files = vector_files;
    end

    loaded = 0;
    foreach (files[f]) begin
      fd = $fopen(files[f], "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s", files[f]));
        continue;
      end
      if (loaded != 0) core_reset(64);
      wait_cycles(20);
      loaded++;
      records = 0;
      last_serial = 0;
      note($sformatf("reading %s", files[f]));
      while ($fgets(line, fd) > 0) begin
        fields = $sscanf(line, "%s", kind);
        if (fields < 1 || kind[0] == "#") continue;
        if (kind == "A") begin
          fields = $sscanf(line, "A %d %d %d %d %d %h %h", seq, tag, pos, scale_a, scale_b, hex_a, hex_b);
          if (fields != 7) begin
            fail($sformatf("%s: bad append line: %s", files[f], line));
            continue;
          end
          tok.seq = 1'(seq);
          tok.tag = 7'(tag);
          tok.pos = 16'(pos);
          tok.kscale = 8'(scale_a);
          tok.vscale = 8'(scale_b);
          tok.key = file_vector(hex_a);
          tok.val = file_vector(hex_b);
          push_append(tok);
          records++;
        end else if (kind == "Q") begin
          fields = $sscanf(line, "Q %d %d %d %d %h", seq, tag, pos, scale_a, hex_a);
          if (fields != 5) begin
            fail($sformatf("%s: bad query line: %s", files[f], line));
            continue;
          end
          query = file_vector(hex_a);
          push_query_data(7'(tag), 1'(seq), 16'(pos), 8'(scale_a), query);
          last_serial = query_serial_pushed;
          records++;
        end else if (kind == "R") begin
          fields = $sscanf(line, "R %d %h", empty, hex_result);
          if (fields != 2 || last_serial == 0) begin
            fail($sformatf("%s: bad result line: %s", files[f], line));
            continue;
          end
          result = file_result_value(hex_result);
          file_result[last_serial] = result;
          file_empty[last_serial] = 1'(empty);
          last_serial = 0;
        end else begin
          fail($sformatf("%s: unknown record %s", files[f], kind));
        end
      end
      $fclose(fd);
      note($sformatf("%0d records from %s", records, files[f]));
      wait_idle();
      check_registers();
    end
    if (loaded == 0) fail("no vector file could be read");
    note($sformatf("%0d results compared with the model files", file_checked));
  endtask

  // Random legal traffic with random o_ready and ring frames
  task automatic test_random();
    int set;
    int seq;
    int tile;
    int first;
    int count;
    int queries;
    int base;
    int used[$];
    for (int n = 0; n < 10; n++) begin
      do begin
        set = rnd_range(1, 63);
        seq = rnd_range(0, 1);
        tile = rnd_range(0, 255);
      end while (used.size() > 1 && (used[$] == set || used[$-1] == set));
      used.push_back(set);
      base = tokens_pushed;
      first = rnd_range(0, 220);
      count = rnd_range(1, 255 - first + 1 > 48 ? 48 : 255 - first + 1);
      queries = rnd_range(1, 3);
      note($sformatf("pair %0d: set %0d seq %0d tile %0d, %0d tokens from offset %0d, %0d queries",
                     n, set, seq, tile, count, first, queries));
      for (int k = 0; k < count; k++)
        push_append(make_token(7'(2 * set), 1'(seq), 16'(256 * tile + first + k)), rnd_range(0, 1) * rnd_range(0, 6));
      for (int k = 0; k < queries; k++)
        push_query(7'(2 * set + rnd_range(0, 1)), 1'(seq), 16'(256 * tile + first + rnd_range(0, count - 1)),
                   (rnd_range(0, 1) == 1) ? -1 : base + rnd_range(0, count), rnd_range(0, 40));
      if (n % 3 == 0) begin
        for (int k = 0; k < 4; k++) begin
          int id;
          id = ring_push_frame(8'(rnd_range(1, 30)), 2'(rnd_range(0, 3)), 6'(rnd_range(0, 63)), rnd());
        end
      end
      ready_mode = 2;
      ready_percent = rnd_range(20, 100);
    end
    wait_idle();
    ready_mode = 0;
    ring_drain();
    wait_cycles(8);
    check_registers();
  endtask

  // Record sizes before a sequence, to find its own entries afterwards
  typedef struct {
    int results;
    int unchecked;
    int tokens;
    int result_ends;
    int first_beats;
    int last_beats;
    int first_waits;
    int accepts;
  } marks_t;

  function automatic marks_t take_marks();
    marks_t mark;
    mark.results = results_done;
    mark.unchecked = results_unchecked;
    mark.tokens = tokens_done;
    mark.result_ends = result_end.size();
    mark.first_beats = token_first_cycle.size();
    mark.last_beats = token_last_cycle.size();
    mark.first_waits = token_first_wait.size();
    mark.accepts = query_accept_cycle.size();
    return mark;
  endfunction

  // Start from a core reset with one pair's first tokens in
  task automatic reset_and_append(bit [6:0] tag, int count);
    core_reset(64);
    wait_cycles(20);
    push_tokens(tag, 1'b0, 0, count);
    wait_tokens(tokens_pushed);
  endtask

  // Offer B's first beat and a settled query of A at one edge
  function automatic marks_t offer_together(bit [6:0] token_tag, int first, int count, bit [6:0] query_tag, bit [15:0] pos);
    marks_t mark;
    mark = take_marks();
    push_tokens(token_tag, 1'b0, first, count);
    push_query(query_tag, 1'b0, pos);
    query_queue[query_queue.size() - 1].after_first = 0;
    query_queue[query_queue.size() - 1].settled = 1'b1;
    return mark;
  endfunction

  // Pair A appends offsets 0 to 3 while B's query at 7 runs ahead, then B's
  // first beat at 4 is offered with a query of A
  task automatic offer_behind_query_ahead(output marks_t mark);
    int queries_before;
    queries_before = queries_done;
    push_tokens(7'd20, 1'b0, 0, 4);
    push_query(7'd23, 1'b0, 16'(SAME_CYCLE_FIRST + 3));
    wait_tokens(tokens_pushed);
    wait_queries(queries_before + 1);
    wait_cycles(50);
    mark = offer_together(7'd22, SAME_CYCLE_FIRST, 1, 7'd21, 16'd3);
  endtask

  // Wait for the queries offered with a first beat, and check that the first met the beat
  task automatic expect_together(string name, marks_t mark, int queries);
    wait_queries(queries_done + queries);
    if (token_first_cycle[mark.first_beats] != query_accept_cycle[mark.accepts])
      fail($sformatf("%s: the query was accepted %0d cycles after the first beat, not in its cycle", name,
                     query_accept_cycle[mark.accepts] - token_first_cycle[mark.first_beats]));
  endtask

  // Check that a token went on at least one sweep after what held it, and
  // no later than the result that freed it allows
  function automatic void expect_release(string name, string token, string after, string result,
                                         longint went, longint from, longint ended);
    if (went - from < SWEEP_CYCLES)
      fail($sformatf("%s: %s went on %0d cycles after %s, less than one sweep", name, token, went - from, after));
    if (went > ended + LATE_RELEASE_CYCLES) fail($sformatf("%s: %s waited past %s", name, token, result));
  endfunction

  // Check that B's second token waited for the query of A and no longer
  function automatic void expect_release_by_a(string name, string token, marks_t mark);
    longint accepted;
    longint went;
    longint ended;
    accepted = query_accept_cycle[mark.accepts];
    went = token_last_cycle[mark.last_beats + 1];
    ended = result_end[mark.result_ends + 1];
    note($sformatf("%s: %s went on %0d cycles after the query of A, whose result ended %0d cycles after it",
                   name, token, went - accepted, ended - accepted));
    expect_release(name, token, "the query of A", "the result of A's query", went, accepted, ended);
  endfunction

  // Append offsets 0 to 3 of A after a core reset, then queue first beats for
  // t, t+2 and t+4 (A, A, late A) and t+3 and t+7 (B, C), and with both tags
  // the other tag's late query behind them
  task automatic queue_late_query(bit both_tags, output marks_t mark);
    reset_and_append(7'd56, 4);
    mark = take_marks();
    push_query(7'd56, 1'b0, 16'd3);
    push_query(7'd57, 1'b0, 16'd3);
    push_append(make_token(7'd58, 1'b0, 16'd8), 3);
    push_query(7'd56, 1'b0, 16'd3);
    push_append(make_token(7'd60, 1'b0, 16'd16));
    if (both_tags) push_query(7'd57, 1'b0, 16'd3);
    foreach (query_queue[k]) query_queue[k].after_first = 0;
    foreach (append_queue[k]) append_queue[k].barrier = 0;
  endtask

  // Check that the late sequence met the cycles it is meant to hit
  function automatic void expect_late_cycles(string name, marks_t mark, string more);
    longint start;
    start = query_accept_cycle[mark.accepts];
    note($sformatf("%s: first beats at t+%0d, t+%0d (queries of A), t+%0d (late query), t+%0d (B), t+%0d (C)%s", name,
                   query_accept_cycle[mark.accepts] - start, query_accept_cycle[mark.accepts + 1] - start,
                   query_accept_cycle[mark.accepts + 2] - start, token_first_cycle[mark.first_beats] - start,
                   token_first_cycle[mark.first_beats + 1] - start, more));
    if (query_accept_cycle[mark.accepts + 1] != start + 2 || query_accept_cycle[mark.accepts + 2] != start + 4 ||
        token_first_cycle[mark.first_beats] != start + 3 || token_first_cycle[mark.first_beats + 1] != start + 7)
      fail($sformatf("%s: the first beats missed their cycles", name));
  endfunction

  // Read both slot registers, whose numbers the documents fix from a core reset
  task automatic slots_expect(bit [31:0] slot0, bit [31:0] slot1);
    reg_expect(REG_SLOT0, slot0, "SLOT0");
    reg_expect(REG_SLOT1, slot1, "SLOT1");
  endtask

  // Check STATUS and every register once the engine is idle
  task automatic expect_idle(bit [31:0] status);
    wait_idle();
    reg_expect(REG_STATUS, status, "STATUS");
    check_registers();
  endtask

  // Check STATUS and both slots once the engine is idle, then clear STATUS
  task automatic expect_idle_slots(bit [31:0] status, bit [31:0] slot0, bit [31:0] slot1);
    wait_idle();
    reg_expect(REG_STATUS, status, "STATUS");
    slots_expect(slot0, slot1);
    check_registers();
    clear_status();
  endtask

  // Counterexamples of the protocol models
  task automatic test_ordering();
    note("ordering_short_newer: the next pair's first append waits on the newer pair, which the host left short");
    push_tokens(7'd44, 1'b0, 0, 1);
    push_query(7'd44, 1'b0, 16'd0);
    push_query(7'd45, 1'b0, 16'd3);
    push_tokens(7'd44, 1'b1, 0, 4);
    push_query(7'd44, 1'b1, 16'd3);
    wait_idle();
    reg_expect(REG_STATUS, 32'h8, "STATUS");
    clear_status();
    check_registers();

    note("ordering_query_ahead: a query of the next pair before the current pair's last append");
    push_tokens(7'd56, 1'b0, 0, 8, 30);
    push_query(7'd58, 1'b0, 16'd5);
    push_tokens(7'd58, 1'b0, 0, 8);
    wait_idle();
    check_registers();

    note("ordering_slot_in_flight: a query takes the older slot right after the next pair's first append");
    push_tokens(7'd60, 1'b0, 256, 1);
    push_tokens(7'd60, 1'b1, 256, 4);
    push_query(7'd61, 1'b1, 16'd259);
    push_query(7'd60, 1'b0, 16'd256);
    push_tokens(7'd60, 1'b0, 256, 4);
    push_query(7'd61, 1'b0, 16'd259);
    wait_idle();
    check_registers();

    note("ordering_pair_reuse: a third sequence on the same layers while the first one's queries wait");
    push_tokens(7'd52, 1'b0, 1, 3);
    for (int k = 0; k < 6; k++) push_query(7'(52 + k % 2), 1'b0, 16'd2);
    push_tokens(7'd52, 1'b1, 0, 3);
    push_query(7'd53, 1'b1, 16'd2);
    push_tokens(7'd52, 1'b0, 0, 4);
    push_query(7'd52, 1'b0, 16'd3);
    wait_idle();
    check_registers();

    note("ordering_reuse_closing: the third sequence's first beat right behind the first one's tokens");
    push_tokens(7'd54, 1'b0, 514, 2);
    push_tokens(7'd54, 1'b1, 512, 1);
    push_query(7'd55, 1'b1, 16'd512);
    push_tokens(7'd54, 1'b0, 512, 4);
    push_query(7'd54, 1'b0, 16'd515);
    wait_idle();
    check_registers();

    ordering_first_beat(7'd46, 1'b0, 7'd48, 1'b0, 7'd50, 1'b0, 2, 4, "ordering_first_beat_waits");
    ordering_first_beat(7'd42, 1'b0, 7'd42, 1'b1, 7'd42, 1'b0, 1, 2, "ordering_reuse_waiting");
    ordering_late_ahead();
    ordering_late_blocks_older();
    ordering_same_cycle();
    ordering_late_no_slot();
    ordering_same_cycle_rows();
    ordering_same_cycle_waits();
    ordering_next_append_with_query();
    ordering_same_cycle_closes_next();
    ordering_late_both_tags();
  endtask

  // Pair A with a query at 3, pair B whose first append waits on A's rows,
  // and a query of pair C sent in the cycle after B's first beat. C must
  // wait for B's append and then see its own tokens only.
  task automatic ordering_first_beat(bit [6:0] tag_a, bit seq_a, bit [6:0] tag_b, bit seq_b, bit [6:0] tag_c,
                                     bit seq_c, int offset_c, int count_c, string name);
    int query_index;
    int token_index;
    int result_index;
    note($sformatf("%s: a query of a third pair in the cycle after a first append that waits on the first pair's query", name));
    query_index = query_accept_cycle.size();
    token_index = token_first_cycle.size();
    result_index = result_cycle.size();
    push_tokens(tag_a, seq_a, 0, 4);
    push_query(tag_a, seq_a, 16'd3);
    push_tokens(tag_b, seq_b, 0, 4);
    push_query(tag_c, seq_c, 16'(offset_c));
    push_tokens(tag_c, seq_c, 0, count_c);
    wait_idle();

    // Check that the sequence met the window it is meant to hit
    if (token_first_wait[token_index + 4] == 0) fail($sformatf("%s: the second pair's first append never waited", name));
    if (query_accept_cycle[query_index + 1] != token_first_cycle[token_index + 4] + 1)
      fail($sformatf("%s: the third pair's query was accepted %0d cycles after the second pair's first beat, not 1", name,
                     query_accept_cycle[query_index + 1] - token_first_cycle[token_index + 4]));
    if (result_serial.size() != result_index + 2) fail($sformatf("%s: %0d results, expected 2", name, result_serial.size() - result_index));
    note($sformatf("%s: the second pair's first append waited %0d cycles, the third pair's query was accepted %0d cycle after its first beat",
                   name, token_first_wait[token_index + 4], query_accept_cycle[query_index + 1] - token_first_cycle[token_index + 4]));
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    check_registers();
  endtask

  // Three pairs with no query, a late query of the second, then a query of
  // the third, which closes the late pair. The next pair's first append,
  // sent while the third pair's query is swept, waits for that query.
  task automatic ordering_late_ahead();
    int results_before;
    int result_index;
    int query_index;
    int token_index;
    longint released;
    bit [31:0] status;
    note("ordering_late_ahead: a late query of a closed pair, then a query of the older pair");
    results_before = results_done;
    result_index = result_end.size();
    push_tokens(7'd20, 1'b0, 0, 4);
    push_tokens(7'd22, 1'b0, 0, 4);
    push_tokens(7'd24, 1'b0, 0, 4);
    push_query(7'd23, 1'b0, 16'd3);
    wait_queries(queries_done + 1);
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the late query");

    // The query of set 12 is a host-order break whose window is complete, so
    // its result is compared
    push_query(7'd25, 1'b0, 16'd3);
    query_queue[query_queue.size() - 1].settled = 1'b1;
    wait_queries(queries_done + 1);
    query_index = query_accept_cycle.size() - 1;
    reg_read(REG_STATUS, status);
    if (!status[ST_HOST_ORDER]) fail($sformatf("STATUS reads %h after the query of the older pair, HOST_ORDER clear", status));
    wait_results_within(results_before + 1, query_accept_cycle[query_index] + 3 * SWEEP_CYCLES);
    if (results_done != results_before + 1)
      fail("the late query's result did not leave within three sweeps of the query of the older pair");

    note("ordering_late_ahead: set 13 appends and queries while the query of set 12 is swept");
    token_index = token_last_cycle.size();
    push_tokens(7'd26, 1'b0, 0, 4);
    push_query(7'd26, 1'b0, 16'd3);
    wait_idle();

    // Bound the wait by the two sweeps that stand before the append
    released = token_last_cycle[token_index] - query_accept_cycle[query_index];
    note($sformatf("ordering_late_ahead: the first token of set 13 went on %0d cycles after the query of set 12, two sweeps are %0d",
                   released, 2 * SWEEP_CYCLES));
    if (released < 2 * SWEEP_CYCLES) fail($sformatf("the first token of set 13 went on after %0d cycles, before the query of set 12 could finish", released));
    if (results_done != results_before + 3) fail($sformatf("%0d results, expected 3", results_done - results_before));
    else if (token_last_cycle[token_index] > result_end[result_index + 1] + LATE_RELEASE_CYCLES)
      fail("the first token of set 13 waited past the result of set 12");
    reg_expect(REG_STATUS, 32'hE, "STATUS");
    clear_status();
    check_registers();
  endtask

  // A decode host after a late query: pair A is queried and answered, B
  // appends offset 0, a late query of A and a query of B follow, and the
  // host appends nothing until B's result has left.
  task automatic ordering_late_blocks_older();
    int results_before;
    int token_index;
    int query_index;
    note("ordering_late_blocks_older: a late query of pair A, then a query of pair B while the host waits for it");
    results_before = results_done;
    push_tokens(7'd20, 1'b0, 0, 10);
    push_query(7'd21, 1'b0, 16'd9, tokens_pushed);
    wait_results(results_before + 1);
    push_tokens(7'd22, 1'b0, 0, 1);
    wait_tokens(tokens_pushed);
    push_query(7'd21, 1'b0, 16'd9);
    push_query(7'd23, 1'b0, 16'd0);
    query_queue[query_queue.size() - 1].settled = 1'b1;
    wait_queries(queries_done + 2);
    query_index = query_accept_cycle.size() - 1;

    // A host that waits for this result would wait for ever, so end the run
    wait_results_within(results_before + 3, query_accept_cycle[query_index] + 3 * SWEEP_CYCLES);
    note($sformatf("ordering_late_blocks_older: %0d of 2 results within three query times of the query of B",
                   results_done - results_before - 1));
    if (results_done != results_before + 3) begin
      fail("the result of pair B did not leave within three query times");
      finish_run();
    end
    reg_expect(REG_STATUS, 32'hE, "STATUS after the result of pair B");

    note("ordering_late_blocks_older: B appends offset 1 and is queried, then C appends");
    push_tokens(7'd22, 1'b0, 1, 1);
    push_query(7'd23, 1'b0, 16'd1, tokens_pushed);
    query_queue[query_queue.size() - 1].settled = 1'b1;
    wait_results(results_before + 4);
    token_index = token_first_wait.size();
    push_tokens(7'd24, 1'b0, 0, 1);
    push_query(7'd25, 1'b0, 16'd0, tokens_pushed);
    wait_idle();

    // Allow one cycle to close B and one to take its slot
    note($sformatf("ordering_late_blocks_older: the first token of C waited %0d cycles", token_first_wait[token_index]));
    if (token_first_wait[token_index] > CLOSE_CYCLES)
      fail($sformatf("the first token of C waited %0d cycles after B's queries had finished", token_first_wait[token_index]));
    reg_expect(REG_STATUS, 32'hE, "STATUS");
    clear_status();
    check_registers();
  endtask

  // The first beat of the newer pair's first append and a query of the older
  // pair accepted in one cycle. The beat goes on and closes the older pair,
  // and the query stays bound to the older pair and closes the newer one
  // behind that token. B's query is read over offset 4 alone, and B's later
  // tokens form a new pair that waits until A's query has finished.
  task automatic ordering_same_cycle();
    marks_t mark;
    note("ordering_same_cycle: a query of the older pair and the newer pair's first beat in one cycle");
    offer_behind_query_ahead(mark);
    expect_together("ordering_same_cycle", mark, 1);
    push_tokens(7'd22, 1'b0, SAME_CYCLE_FIRST + 1, 3);
    wait_idle();
    note($sformatf("ordering_same_cycle: %0d first beats of this run met a query of a live pair in their cycle", same_cycle_count));

    // Check that offset 5 waited for A's query and no longer
    if (results_done != mark.results + 2)
      fail($sformatf("ordering_same_cycle: %0d results, expected 2", results_done - mark.results));
    else
      expect_release_by_a("ordering_same_cycle", "offset 5", mark);
    if (results_unchecked != mark.unchecked)
      fail($sformatf("ordering_same_cycle: %0d results not compared", results_unchecked - mark.unchecked));
    reg_expect(REG_STATUS, 32'hA, "STATUS");
    check_registers();
    clear_status();
  endtask

  // Pair A is queried twice, B's first append closes A, and a late query of
  // A then waits for a slot of its own behind A's queries. C's first append
  // follows, with no slot either, and must close the late pair, whose
  // result then leaves as 64 zeros without any further traffic.
  task automatic ordering_late_no_slot();
    marks_t mark;
    longint start;
    note("ordering_late_no_slot: a late query waits for a slot, then the next pair's first append");
    queue_late_query(1'b0, mark);
    while (token_first_cycle.size() < mark.first_beats + 2 || query_accept_cycle.size() < mark.accepts + 3) @(posedge core_clk);
    start = query_accept_cycle[mark.accepts];
    expect_late_cycles("ordering_late_no_slot", mark, "");

    // Allow three sweeps for A's queries and the late one, and one more for the way to the port
    wait_results_within(mark.results + 3, start + 4 * SWEEP_CYCLES);
    note($sformatf("ordering_late_no_slot: %0d of 3 results within four query times of A's first query",
                   results_done - mark.results));
    if (results_done != mark.results + 3) begin
      fail("ordering_late_no_slot: the late query's result did not leave within four query times of A's first query");
      core_reset(64);
      return;
    end
    reg_expect(REG_STATUS, 32'hC, "STATUS after the late result");

    note("ordering_late_no_slot: C appends offsets 17 to 19 and is queried at 19 and 17");
    push_tokens(7'd60, 1'b0, 17, 3);
    push_query(7'd60, 1'b0, 16'd19);
    push_query(7'd61, 1'b0, 16'd17);
    wait_idle();
    reg_expect(REG_STATUS, 32'hC, "STATUS after the queries of C");

    // Append one more pair, because which slot the late pair held is not fixed
    note("ordering_late_no_slot: pair D appends offset 0 and is queried, which settles both slots");
    push_tokens(7'd62, 1'b0, 0, 1);
    push_query(7'd63, 1'b0, 16'd0);
    wait_idle();
    reg_expect(REG_STATUS, 32'hC, "STATUS");
    clear_status();
    check_registers();
  endtask

  // Pair B's query waits in the slices for B's tokens, then a query of A and
  // B's first beat at offset 0, on A's rows, are accepted in one cycle. The
  // beat goes on and closes A, and the query closes B behind that token, so
  // B's query is read over offset 0 alone and A's over offsets 1 to 3. B's
  // later tokens form a new pair that waits until A's query has finished.
  task automatic ordering_same_cycle_rows();
    marks_t mark;
    bit done;
    note("ordering_same_cycle_rows: a query of the older pair and the newer pair's first beat on its rows in one cycle");
    reset_and_append(7'd28, 4);
    push_query(7'd30, 1'b0, 16'd3);
    wait_queries(queries_done + 1);
    wait_cycles(200);
    mark = offer_together(7'd30, 0, 4, 7'd28, 16'd3);
    expect_together("ordering_same_cycle_rows", mark, 1);

    // Allow for B's tokens and two sweeps, and a third sweep for the way to the port
    wait_traffic(mark.results + 2, mark.tokens + 4, query_accept_cycle[mark.accepts] + 3 * SWEEP_CYCLES, done);
    note($sformatf("ordering_same_cycle_rows: %0d of 2 results and %0d of 4 tokens of B within three query times of the query of A",
                   results_done - mark.results, tokens_done - mark.tokens));
    if (!done) begin
      fail("ordering_same_cycle_rows: the engine stopped, results or tokens of B missing after three query times");
      core_reset(64);
      return;
    end

    // Check that offset 1 waited for A's query and no longer
    expect_release_by_a("ordering_same_cycle_rows", "offset 1", mark);
    if (results_unchecked != mark.unchecked)
      fail($sformatf("ordering_same_cycle_rows: %0d results not compared", results_unchecked - mark.unchecked));
    expect_idle(32'hA);
    clear_status();

    note("ordering_same_cycle_rows: pair C appends offsets 0 to 3 and is queried at 3 and 2");
    push_tokens(7'd32, 1'b0, 0, 4);
    push_query(7'd32, 1'b0, 16'd3);
    push_query(7'd33, 1'b0, 16'd2);
    expect_idle(32'h0);
  endtask

  // A is queried at 3 and a query of B at 3 runs ahead. While A's query is
  // swept, B's first beat at offset 0 and a second query of A are accepted
  // in one cycle. The beat waits on A's first query, so it closes A as it
  // waits and the query closes B, which has no token. B's query ends empty,
  // and B's tokens form a new pair that takes A's slot once A's queries
  // have finished.
  task automatic ordering_same_cycle_waits();
    marks_t mark;
    bit done;
    longint released;
    note("ordering_same_cycle_waits: a query of the older pair with the newer pair's first beat, which an earlier query holds");
    reset_and_append(7'd28, 4);
    push_query(7'd28, 1'b0, 16'd3);
    push_query(7'd30, 1'b0, 16'd3);
    wait_queries(queries_done + 2);
    wait_cycles(50);
    mark = offer_together(7'd30, 0, 4, 7'd29, 16'd3);
    expect_together("ordering_same_cycle_waits", mark, 1);

    // Allow A's two sweeps, B's empty one and one more for the way to the port
    wait_traffic(mark.results + 3, tokens_pushed, query_accept_cycle[mark.accepts] + 4 * SWEEP_CYCLES, done);
    note($sformatf("ordering_same_cycle_waits: %0d of 3 results and %0d of 4 tokens of B within four query times of the second query of A",
                   results_done - mark.results, 4 - (tokens_pushed - tokens_done)));
    if (!done) begin
      fail("ordering_same_cycle_waits: the engine stopped, results or tokens of B missing after four query times");
      core_reset(64);
      return;
    end

    // Check that offset 0 waited for both of A's queries and no longer
    released = token_last_cycle[mark.last_beats] - query_accept_cycle[mark.accepts];
    note($sformatf("ordering_same_cycle_waits: B's first token waited %0d cycles and went on %0d cycles after the second query of A, whose result ended %0d cycles after it",
                   token_first_wait[mark.first_waits], released, result_end[mark.result_ends + 2] - query_accept_cycle[mark.accepts]));
    if (token_first_wait[mark.first_waits] == 0) fail("ordering_same_cycle_waits: B's first token did not wait");
    expect_release("ordering_same_cycle_waits", "offset 0", "the second query of A", "the result of the second query of A",
                   token_last_cycle[mark.last_beats], query_accept_cycle[mark.accepts], result_end[mark.result_ends + 2]);
    if (results_unchecked != mark.unchecked)
      fail($sformatf("ordering_same_cycle_waits: %0d results not compared", results_unchecked - mark.unchecked));
    expect_idle_slots(32'hE, 32'h000B_0F00, 32'h0005_0F00);

    note("ordering_same_cycle_waits: B is queried at 3 over its new pair");
    push_query(7'd31, 1'b0, 16'd3);
    expect_idle(32'h0);
  endtask

  // The last query of A and B's first beat accepted in one cycle, one cycle
  // before the host contract allows the append. The query counts against
  // A's slot only from the next cycle, so a beat over A's rows goes on,
  // overwrites that row of the query's window and sets HOST_ORDER. B's next
  // token then waits on the query. A beat past A's rows sets nothing.
  task automatic ordering_next_append_with_query();
    int count[3] = '{4, 40, 4};
    int offset[3] = '{0, 36, 8};
    bit [31:0] status[3] = '{32'h2, 32'h2, 32'h0};
    marks_t mark;
    bit done;
    for (int k = 0; k < 3; k++) begin
      note($sformatf("ordering_next_append_with_query: A appends offsets 0 to %0d, its query at %0d and B's first beat at %0d in one cycle",
                     count[k] - 1, count[k] - 1, offset[k]));
      reset_and_append(7'd28, count[k]);
      wait_cycles(50);

      // Offer both first beats at one edge
      mark = take_marks();
      push_query(7'd28, 1'b0, 16'(count[k] - 1));
      query_queue[query_queue.size() - 1].after_first = 0;
      push_tokens(7'd30, 1'b0, offset[k], 2);
      foreach (append_queue[j]) append_queue[j].barrier = 0;
      expect_together("ordering_next_append_with_query", mark, 1);

      // Allow one sweep and one more for the way to the port
      wait_traffic(mark.results + 1, tokens_pushed, query_accept_cycle[mark.accepts] + 2 * SWEEP_CYCLES, done);
      if (!done) begin
        fail("ordering_next_append_with_query: the engine stopped, A's result or B's tokens missing after two query times");
        core_reset(64);
        return;
      end
      note($sformatf("ordering_next_append_with_query: B's tokens waited %0d and %0d cycles",
                     token_first_wait[mark.first_waits], token_first_wait[mark.first_waits + 1]));
      if (status[k] != 0 && token_first_wait[mark.first_waits + 1] == 0)
        fail("ordering_next_append_with_query: B's second token, on A's rows, did not wait for A's query");
      reg_expect(REG_STATUS, status[k], "STATUS after A's result");

      note($sformatf("ordering_next_append_with_query: B is queried at %0d", offset[k] + 1));
      push_query(7'd31, 1'b0, 16'(offset[k] + 1));
      wait_idle();
      reg_expect(REG_STATUS, status[k], "STATUS");
      slots_expect(32'h0007_0E00, 32'h000B_0F00);
      check_registers();
    end
  endtask

  // As ordering_same_cycle, with a query of the next pair C right behind the
  // query of A. It waits for a slot, so B's next token, the first append of
  // B's new pair, closes it. C's query ends empty, and C's first append
  // waits until that query has finished.
  task automatic ordering_same_cycle_closes_next();
    marks_t mark;
    bit done;
    longint last;
    longint released;
    note("ordering_same_cycle_closes_next: a query of the older pair with the newer pair's first beat, then a query of the next pair");
    core_reset(64);
    wait_cycles(20);
    offer_behind_query_ahead(mark);

    // Queue C's query two cycles behind A's
    push_query(7'd24, 1'b0, 16'd3);
    query_queue[query_queue.size() - 1].after_first = 0;
    push_tokens(7'd22, 1'b0, SAME_CYCLE_FIRST + 1, 3);
    expect_together("ordering_same_cycle_closes_next", mark, 2);

    // Allow A's sweep behind B's first query, and one more for B's new pair
    last = query_accept_cycle[mark.accepts] + 3 * SWEEP_CYCLES;
    while (tokens_done < tokens_pushed && cycle < last) @(posedge core_clk);
    if (tokens_done != tokens_pushed) begin
      fail("ordering_same_cycle_closes_next: B's tokens 5 to 7 missing after three query times");
      core_reset(64);
      return;
    end
    note($sformatf("ordering_same_cycle_closes_next: C's query accepted %0d cycles after B's first beat, B's next first beat %0d cycles after it",
                   query_accept_cycle[mark.accepts + 1] - token_first_cycle[mark.first_beats],
                   token_first_cycle[mark.first_beats + 1] - token_first_cycle[mark.first_beats]));
    if (query_accept_cycle[mark.accepts + 1] >= token_first_cycle[mark.first_beats + 1])
      fail("ordering_same_cycle_closes_next: C's query was not accepted before B's next token");

    note("ordering_same_cycle_closes_next: C appends offsets 0 to 3 and is queried at 3");
    push_tokens(7'd24, 1'b0, 0, 4);
    push_query(7'd25, 1'b0, 16'd3);
    wait_traffic(mark.results + 4, tokens_pushed, query_accept_cycle[mark.accepts] + 5 * SWEEP_CYCLES, done);
    if (!done) begin
      fail("ordering_same_cycle_closes_next: the engine stopped, results or tokens of C missing after five query times");
      core_reset(64);
      return;
    end

    // Check that offset 5 waited for A's query and C's first token for C's empty one, and no longer
    expect_release_by_a("ordering_same_cycle_closes_next", "offset 5", mark);
    released = token_last_cycle[mark.last_beats + 4] - token_last_cycle[mark.last_beats + 1];
    note($sformatf("ordering_same_cycle_closes_next: C's first token waited %0d cycles and went on %0d cycles after offset 5, C's empty result ended %0d cycles after offset 5",
                   token_first_wait[mark.first_waits + 4], released, result_end[mark.result_ends + 2] - token_last_cycle[mark.last_beats + 1]));
    expect_release("ordering_same_cycle_closes_next", "C's first token", "offset 5", "C's empty result",
                   token_last_cycle[mark.last_beats + 4], token_last_cycle[mark.last_beats + 1], result_end[mark.result_ends + 2]);
    if (results_unchecked != mark.unchecked)
      fail($sformatf("ordering_same_cycle_closes_next: %0d results not compared", results_unchecked - mark.unchecked));
    expect_idle_slots(32'hE, 32'h0007_0B00, 32'h000B_0C00);
  endtask

  // Late queries of A at both layer tags. The first waits for a slot and is
  // closed by C's first append. The query port takes the second only once
  // the first has a slot, after that append, so it forms an open pair that
  // becomes the newer. C's next query sets HOST_ORDER and closes it.
  task automatic ordering_late_both_tags();
    marks_t mark;
    longint start;
    longint last;
    note("ordering_late_both_tags: late queries of both layer tags of A, C's first append between them");
    queue_late_query(1'b1, mark);
    last = cycle + 3 * SWEEP_CYCLES;
    while ((token_first_cycle.size() < mark.first_beats + 2 || query_accept_cycle.size() < mark.accepts + 4) && cycle < last)
      @(posedge core_clk);
    if (token_first_cycle.size() < mark.first_beats + 2 || query_accept_cycle.size() < mark.accepts + 4) begin
      fail("ordering_late_both_tags: the second late query was not accepted within three query times");
      core_reset(64);
      return;
    end
    start = query_accept_cycle[mark.accepts];
    expect_late_cycles("ordering_late_both_tags", mark,
                       $sformatf(", t+%0d (second late query)", query_accept_cycle[mark.accepts + 3] - start));
    if (query_accept_cycle[mark.accepts + 3] < start + 2 * SWEEP_CYCLES)
      fail("ordering_late_both_tags: the second late query was accepted before A's queries could have finished");

    // Allow three sweeps for A's queries and the first late one, and one more for the way to the port
    wait_results_within(mark.results + 3, start + 4 * SWEEP_CYCLES);
    if (results_done != mark.results + 3) begin
      fail("ordering_late_both_tags: the first late query's result did not leave within four query times of A's first query");
      core_reset(64);
      return;
    end
    reg_expect(REG_STATUS, 32'hC, "STATUS after the first late result");

    // The second late query's pair is open, so its result waits for C's next query
    wait_cycles(SWEEP_CYCLES);
    if (results_done != mark.results + 3) fail("ordering_late_both_tags: the second late query's result left before C's next query");

    note("ordering_late_both_tags: C is queried at 16");
    push_query(7'd61, 1'b0, 16'd16);
    query_queue[query_queue.size() - 1].after_first = 0;
    query_queue[query_queue.size() - 1].settled = 1'b1;
    wait_queries(queries_done + 1);
    wait_results_within(mark.results + 5, query_accept_cycle[query_accept_cycle.size() - 1] + 3 * SWEEP_CYCLES);
    if (results_done != mark.results + 5) begin
      fail("ordering_late_both_tags: the results of the second late query and of C did not leave within three query times");
      core_reset(64);
      return;
    end
    expect_idle_slots(32'hE, 32'h0003_1E00, 32'h000D_1C00);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "prefill": test_prefill();
      "long_prefill": test_long_prefill();
      "short_prompts": test_short_prompts();
      "backpressure": test_backpressure();
      "pairs": test_pairs();
      "ring": test_ring();
      "resets": test_resets();
      "errors": test_errors();
      "vectors": test_vectors();
      "random": test_random();
      "ordering": test_ordering();

      // Items of the ordering run that start with their own core reset, alone
      "ordering_late_no_slot": ordering_late_no_slot();
      "ordering_same_cycle_rows": ordering_same_cycle_rows();
      "ordering_same_cycle_waits": ordering_same_cycle_waits();
      "ordering_next_append_with_query": ordering_next_append_with_query();
      "ordering_same_cycle_closes_next": ordering_same_cycle_closes_next();
      "ordering_late_both_tags": ordering_late_both_tags();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask


  // ---------------------------------------------------------------------
  // Run selection

  initial begin
    int seed;
    real limit_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    stimulus.seed(seed);
    slot[0] = '{default: 0};
    slot[1] = '{default: 0};

    fork
      forever begin
        #(core_low_ns);
        core_clk = 1'b1;
        #(core_high_ns);
        core_clk = 1'b0;
      end
      begin
        #1.7;
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    limit_ns = 200000.0;
    if ($value$plusargs("limit_ns=%f", limit_ns)) ;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    $display("[0] %s: core_clk %0.3f ns, ring_clk %0.1f ns, seed %0d, LANES %0d", test_name, period_ns, ring_period_ns, seed, kva_pkg::LANES);
    start_up();
    run_test();
    finish_run();
  end

  // Judge the results that had o_ready high from their first beat to their last
  function automatic void report_spans();
    int count;
    longint shortest;
    longint longest;
    count = 0;
    shortest = 0;
    longest = 0;
    foreach (result_steady[k]) begin
      if (!result_steady[k]) continue;
      if (count == 0 || result_end[k] - result_start[k] < shortest) shortest = result_end[k] - result_start[k];
      if (count == 0 || result_end[k] - result_start[k] > longest) longest = result_end[k] - result_start[k];
      count++;
    end
    note($sformatf("%0d results with o_ready high throughout, %0d to %0d cycles from first to last beat", count, shortest, longest));
    note($sformatf("%0d beat intervals judged with o_ready high, %0d cycles of delay charged to staging writes", rate_judged, rate_write_cycles));
    if (count != 0) $display("FIGURE result_span_cycles %0d", longest);
  endfunction

  task automatic finish_run();
    if (expected.size() != 0) fail($sformatf("%0d results never left", expected.size()));
    report_spans();
    $display("[%0d] %s: %0d tokens, %0d queries, %0d results, %0d ring bytes checked, %0d ring responses",
             cycle, test_name, tokens_done, queries_done, results_done, ring_bytes_checked, ring_frames_answered);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  endtask

endmodule
