// Slice unit testbench

module tb_kva_slice;

  parameter int LANES = kva_pkg::LANES;
  parameter int SEED = 1;

  localparam int SLICE = 1;
  localparam int QUERY_CYCLES = 64 * (kva_pkg::ELEMENTS / LANES);
  localparam int BURST_FIRST = 100;
  localparam int BURST_DELAYS = 16;

  logic         clk;
  logic         rst_n;
  logic [3:0]   scan_out;
  logic         kvs_valid;
  logic [1:0]   kvs_beat;
  logic [255:0] kvs_data;
  logic [7:0]   kvs_scale;
  logic [6:0]   kvs_tag;
  logic [15:0]  kvs_pos;
  logic         kvs_seq;
  logic         qs_valid;
  logic         qs_beat;
  logic [255:0] qs_data;
  logic [7:0]   qs_scale;
  logic [6:0]   qs_tag;
  logic [15:0]  qs_pos;
  logic         qs_seq;
  logic         qs_slot;
  logic         qs_done;
  logic         qs_done_slot;
  logic [1:0]   rel_alloc;
  logic [1:0]   rel_appended;
  logic [1:0]   rel_closed;
  logic [15:0]  rel_first;
  logic [17:0]  rel_bound;
  logic         ps_valid;
  logic         ps_ready;
  logic [191:0] ps_data;
  logic [11:0]  ps_max;
  logic [23:0]  ps_sum;
  logic [13:0]  ps_aexp;
  logic         ps_empty;

  kva_slice #(
    .LANES (LANES)
  ) dut (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .kvs_valid    (kvs_valid),
    .kvs_beat     (kvs_beat),
    .kvs_data     (kvs_data),
    .kvs_scale    (kvs_scale),
    .kvs_tag      (kvs_tag),
    .kvs_pos      (kvs_pos),
    .kvs_seq      (kvs_seq),
    .qs_valid     (qs_valid),
    .qs_beat      (qs_beat),
    .qs_data      (qs_data),
    .qs_scale     (qs_scale),
    .qs_tag       (qs_tag),
    .qs_pos       (qs_pos),
    .qs_seq       (qs_seq),
    .qs_slot      (qs_slot),
    .qs_done      (qs_done),
    .qs_done_slot (qs_done_slot),
    .rel_alloc    (rel_alloc),
    .rel_appended (rel_appended),
    .rel_closed   (rel_closed),
    .rel_first    (rel_first),
    .rel_bound    (rel_bound),
    .ps_valid     (ps_valid),
    .ps_ready     (ps_ready),
    .ps_data      (ps_data),
    .ps_max       (ps_max),
    .ps_sum       (ps_sum),
    .ps_aexp      (ps_aexp),
    .ps_empty     (ps_empty)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Stored rows of the slice under test
  bit         row_valid [64];
  bit [6:0]   row_tag [64];
  bit [15:0]  row_pos [64];
  bit         row_seq [64];
  bit [7:0]   row_key_scale [64];
  bit [7:0]   row_value_scale [64];
  bit [7:0]   row_key [64][64];
  bit [7:0]   row_value [64][64];

  // Queries in flight, in order
  bit [7:0]   query_elements [$][64];
  bit [7:0]   query_scales [$];
  bit [6:0]   query_tags [$];
  bit [15:0]  query_positions [$];
  bit         query_seqs [$];
  bit         query_slots [$];
  bit [7:0]   query_firsts [$];

  int         cycle;
  int         errors;
  int         partials;
  int         free_buffers;
  int         done_count;
  int         partial_cycles [$];
  int         done_cycles [$];
  int         ready_percent;
  int         slow_sweeps;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count rows read just after their bound passed
  int released_rows;

  always @(posedge clk) begin
    if (!rst_n) begin
      released_rows <= 0;
    end else if (dut.u_memory.released_waiting) begin
      released_rows <= released_rows + 1;
    end
  end

  // Magnitude and exponent of an E4M3 code
  function automatic int magnitude(bit [7:0] code);
    return (code[6:3] == 0) ? int'(code[2:0]) : 8 + int'(code[2:0]);
  endfunction

  function automatic int exponent(bit [7:0] code);
    return (code[6:3] == 0) ? 1 : int'(code[6:3]);
  endfunction

  function automatic longint exp2_weight(int fraction);
    return longint'($floor(32768.0 * (2.0 ** (real'(fraction) / 256.0)) + 0.5));
  endfunction

  // Reference partial of the query at the head of the queue
  task automatic reference(input int bound, output bit empty, output int maximum, output longint sum, output int aexp, output int acc [64]);
    bit seen;
    empty = 1'b1;
    maximum = 0;
    sum = 0;
    aexp = 0;
    seen = 1'b0;
    for (int j = 0; j < 64; j++) begin
      acc[j] = 0;
    end
    for (int row = 0; row < 64; row++) begin
      int     offset;
      longint dot;
      int     shift;
      longint score;
      int     integer_part;
      int     fraction;
      longint weight;
      int     e;
      int     rescale;
      offset = 4 * row + SLICE;
      if (offset < int'(query_firsts[0]) || offset > int'(query_positions[0][7:0]) || offset >= bound) begin
        continue;
      end
      if (!row_valid[row] || row_tag[row][6:1] != query_tags[0][6:1] || row_seq[row] != query_seqs[0] || row_pos[row] != {query_positions[0][15:8], 8'(offset)}) begin
        continue;
      end
      dot = 0;
      for (int i = 0; i < 64; i++) begin
        longint term;
        term = longint'(magnitude(query_elements[0][i]) * magnitude(row_key[row][i])) << (exponent(query_elements[0][i]) + exponent(row_key[row][i]) - 2);
        dot = (query_elements[0][i][7] ^ row_key[row][i][7]) ? dot - term : dot + term;
      end
      shift = int'(query_scales[0]) + int'(row_key_scale[row]) - 264;
      if (shift > 20) begin
        score = (dot == 0) ? 0 : ((dot < 0) ? -524288 : 524287);
      end else if (shift >= 0) begin
        score = dot << shift;
      end else if (-shift >= 63) begin
        score = (dot < 0) ? -1 : 0;
      end else begin
        score = dot >>> (-shift);
      end
      if (score > 524287) begin
        score = 524287;
      end
      if (score < -524288) begin
        score = -524288;
      end
      integer_part = int'(score >>> 8);
      fraction = int'(score & 255);
      weight = exp2_weight(fraction);
      e = integer_part + int'(row_value_scale[row]);
      rescale = 0;
      if (!seen) begin
        maximum = integer_part;
        sum = weight;
        aexp = e;
        seen = 1'b1;
      end else begin
        if (integer_part > maximum) begin
          sum = ((integer_part - maximum >= 24) ? 0 : (sum >> (integer_part - maximum))) + weight;
          maximum = integer_part;
        end else begin
          sum = sum + ((maximum - integer_part >= 16) ? 0 : (weight >> (maximum - integer_part)));
        end
        if (e > aexp) begin
          rescale = e - aexp;
          aexp = e;
        end
      end
      for (int j = 0; j < 64; j++) begin
        longint product;
        longint term;
        int     align;
        product = (weight * magnitude(row_value[row][j])) << (exponent(row_value[row][j]) - 1);
        align = 17 + aexp - e;
        term = (align >= 34) ? 0 : (product >> align);
        acc[j] = (acc[j] >>> ((rescale > 31) ? 31 : rescale)) + (row_value[row][j][7] ? -int'(term) : int'(term));
      end
    end
    empty = !seen;
    if (empty) begin
      maximum = 0;
      sum = 0;
      aexp = 0;
    end
  endtask

  // Random E4M3 code with a moderate exponent and no NaN
  function automatic bit [7:0] random_code(int low, int high);
    bit [7:0] code;
    code[7] = 1'($urandom_range(1));
    code[6:3] = 4'($urandom_range(high, low));
    code[2:0] = 3'($urandom_range(7));
    return code;
  endfunction

  // Append one token in four beats; with close at 0 the next token follows with no idle cycle
  task automatic append(input bit [6:0] tag, input bit [15:0] pos, input bit seq, input bit [7:0] key_scale, input bit [7:0] value_scale, input int low, input int high,
                        input bit close = 1'b1);
    bit [7:0] key [64];
    bit [7:0] value [64];
    for (int i = 0; i < 64; i++) begin
      key[i] = random_code(low, high);
      value[i] = random_code(low, high);
    end
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      kvs_valid = pos[1:0] == 2'(SLICE);
      kvs_beat = 2'(beat);
      kvs_tag = tag;
      kvs_pos = pos;
      kvs_seq = seq;
      kvs_scale = (beat < 2) ? key_scale : value_scale;
      for (int i = 0; i < 32; i++) begin
        kvs_data[8*i +: 8] = (beat < 2) ? key[32*beat+i] : value[32*(beat-2)+i];
      end
    end
    if (close) begin
      @(negedge clk);
      kvs_valid = 1'b0;
    end
    if (pos[1:0] == 2'(SLICE)) begin
      row_valid[pos[7:2]] = 1'b1;
      row_tag[pos[7:2]] = tag;
      row_pos[pos[7:2]] = pos;
      row_seq[pos[7:2]] = seq;
      row_key_scale[pos[7:2]] = key_scale;
      row_value_scale[pos[7:2]] = value_scale;
      row_key[pos[7:2]] = key;
      row_value[pos[7:2]] = value;
    end
  endtask

  // Send one query in two beats once a buffer is free
  task automatic send_query(input bit slot, input bit [6:0] tag, input bit [15:0] pos, input bit seq, input bit [7:0] scale, input bit [7:0] first, input int low, input int high);
    bit [7:0] elements [64];
    while (free_buffers == 0) begin
      @(negedge clk);
    end
    free_buffers = free_buffers - 1;
    for (int i = 0; i < 64; i++) begin
      elements[i] = random_code(low, high);
    end
    query_elements.push_back(elements);
    query_scales.push_back(scale);
    query_tags.push_back(tag);
    query_positions.push_back(pos);
    query_seqs.push_back(seq);
    query_slots.push_back(slot);
    query_firsts.push_back(first);
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      qs_valid = 1'b1;
      qs_beat = 1'(beat);
      qs_slot = slot;
      qs_tag = tag;
      qs_pos = pos;
      qs_seq = seq;
      qs_scale = scale;
      for (int i = 0; i < 32; i++) begin
        qs_data[8*i +: 8] = elements[32*beat+i];
      end
    end
    @(negedge clk);
    qs_valid = 1'b0;
  endtask

  // Set the release state of one slot
  task automatic set_slot(input bit slot, input bit alloc, input bit appended, input bit closed, input bit [7:0] first, input bit [8:0] bound);
    rel_alloc[slot] = alloc;
    rel_appended[slot] = appended;
    rel_closed[slot] = closed;
    rel_first[8*slot +: 8] = first;
    rel_bound[9*slot +: 9] = bound;
  endtask

  // Count free query buffers from the done pulses
  always @(posedge clk) begin
    if (qs_done) begin
      free_buffers <= free_buffers + 1;
      done_count <= done_count + 1;
      done_cycles.push_back(cycle);
      if (qs_done_slot != query_slots[done_count - partials]) begin
        $display("ERROR: qs_done_slot %0d, expected %0d", qs_done_slot, query_slots[done_count - partials]);
        errors <= errors + 1;
      end
    end
  end

  // Take partials as the merge would and check them
  always @(negedge clk) begin
    ps_ready = ($urandom_range(99) < ready_percent);
  end

  initial begin
    bit [191:0] beats [8];
    int         beat_count;
    beat_count = 0;
    forever begin
      @(posedge clk);
      if (ps_valid && ps_ready) begin
        beats[beat_count] = ps_data;
        if (beat_count == 0) begin
          partial_cycles.push_back(cycle);
        end
        beat_count++;
        if (beat_count == 8) begin
          check_partial(beats);
          beat_count = 0;
        end
      end
    end
  end

  task automatic check_partial(input bit [191:0] beats [8]);
    bit     empty;
    int     maximum;
    longint sum;
    int     aexp;
    int     acc [64];
    int     mismatches;
    reference(int'(rel_bound[9*query_slots[0] +: 9]), empty, maximum, sum, aexp, acc);
    mismatches = 0;
    if (ps_empty != empty || ps_max != 12'(maximum) || ps_sum != 24'(sum) || ps_aexp != 14'(aexp)) begin
      $display("ERROR: partial %0d: empty %0d max %0d sum %0d aexp %0d, expected %0d %0d %0d %0d", partials, ps_empty, $signed(ps_max), ps_sum, $signed(ps_aexp), empty, maximum, sum, aexp);
      mismatches++;
    end
    for (int j = 0; j < 64; j++) begin
      if (beats[j / 8][24*(j%8) +: 24] != 24'(acc[j])) begin
        if (mismatches < 12) begin
          $display("ERROR: partial %0d: accumulator %0d is %0d, expected %0d", partials, j, $signed(beats[j / 8][24*(j%8) +: 24]), acc[j]);
        end
        mismatches++;
      end
    end
    $display("[%0d] partial %0d: empty %0d max %0d sum %0d aexp %0d, %0s", cycle, partials, empty, maximum, sum, aexp, (mismatches == 0) ? "match" : "MISMATCH");
    errors += (mismatches != 0) ? 1 : 0;
    partials++;
    query_elements.pop_front();
    query_scales.pop_front();
    query_tags.pop_front();
    query_positions.pop_front();
    query_seqs.pop_front();
    query_slots.pop_front();
    query_firsts.pop_front();
  endtask

  task automatic wait_partials(input int count, input int limit);
    int start;
    start = cycle;
    while (partials < count && cycle - start < limit) begin
      @(negedge clk);
    end
    if (partials < count) begin
      $display("ERROR: timed out waiting for partial %0d", count - 1);
      errors++;
    end
  endtask

  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));
    errors = 0;
    partials = 0;
    done_count = 0;
    free_buffers = 2;
    ready_percent = 100;
    slow_sweeps = 0;
    cycle = 0;
    kvs_valid = 1'b0;
    kvs_beat = 2'd0;
    kvs_data = '0;
    kvs_scale = 8'd0;
    kvs_tag = 7'd0;
    kvs_pos = 16'd0;
    kvs_seq = 1'b0;
    qs_valid = 1'b0;
    qs_beat = 1'b0;
    qs_data = '0;
    qs_scale = 8'd0;
    qs_tag = 7'd0;
    qs_pos = 16'd0;
    qs_seq = 1'b0;
    qs_slot = 1'b0;
    rel_alloc = 2'b00;
    rel_appended = 2'b00;
    rel_closed = 2'b00;
    rel_first = 16'd0;
    rel_bound = 18'd0;
    for (int row = 0; row < 64; row++) begin
      row_valid[row] = 1'b0;
    end
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("slice unit bench, %0d lanes, seed %0d", LANES, SEED);

    // Eight tokens of set 2, tile 3, then one query over them
    $display("[%0d] few tokens, one query", cycle);
    for (int token = 0; token < 8; token++) begin
      append(7'd4, {8'd3, 8'(4 * token + SLICE)}, 1'b0, 8'(125 + $urandom_range(4)), 8'(120 + $urandom_range(16)), 3, 9);
    end
    set_slot(1'b0, 1'b1, 1'b1, 1'b0, 8'(SLICE), 9'(4 * 8 + SLICE));
    send_query(1'b0, 7'd5, {8'd3, 8'(4 * 7 + SLICE)}, 1'b0, 8'd128, 8'(SLICE), 3, 9);
    wait_partials(1, 4 * QUERY_CYCLES);

    // A query that waits for its tokens, released one by one
    $display("[%0d] query ahead of its tokens", cycle);
    set_slot(1'b1, 1'b1, 1'b0, 1'b0, 8'd0, 9'd0);
    send_query(1'b1, 7'd8, {8'd9, 8'd40}, 1'b1, 8'd127, 8'd0, 2, 8);
    repeat (30) @(negedge clk);
    for (int offset = 0; offset <= 40; offset++) begin
      append(7'd8, {8'd9, 8'(offset)}, 1'b1, 8'(126 + $urandom_range(3)), 8'(110 + $urandom_range(30)), 2, 8);
      // The bound reaches the slice's input register four edges after the last beat
      repeat (2) @(negedge clk);
      set_slot(1'b1, 1'b1, 1'b1, 1'b0, 8'd0, 9'(offset + 1));
    end
    wait_partials(2, 4 * QUERY_CYCLES);

    // A closed pair masks rows at or above its bound
    $display("[%0d] closed pair below the query", cycle);
    set_slot(1'b1, 1'b1, 1'b1, 1'b1, 8'd0, 9'd21);
    send_query(1'b1, 7'd9, {8'd9, 8'd60}, 1'b1, 8'd127, 8'd0, 2, 8);
    wait_partials(3, 4 * QUERY_CYCLES);

    // An empty window
    $display("[%0d] empty window", cycle);
    send_query(1'b1, 7'd9, {8'd9, 8'd0}, 1'b0, 8'd127, 8'd0, 2, 8);
    wait_partials(4, 4 * QUERY_CYCLES);

    // Fill the slice and run queries back to back
    $display("[%0d] full window, back-to-back queries", cycle);
    for (int row = 0; row < 64; row++) begin
      append(7'd10, {8'd20, 8'(4 * row + SLICE)}, 1'b0, 8'(124 + $urandom_range(6)), 8'(100 + $urandom_range(60)), 1, 10);
    end
    set_slot(1'b0, 1'b1, 1'b1, 1'b0, 8'd0, 9'd256);
    for (int query = 0; query < 6; query++) begin
      send_query(1'b0, 7'(10 + query % 2), {8'd20, 8'd255}, 1'b0, 8'(126 + $urandom_range(3)), 8'd0, 1, 10);
    end
    wait_partials(10, 10 * QUERY_CYCLES);
    for (int index = 6; index < 10; index++) begin
      if (partial_cycles[index] - partial_cycles[index - 1] != QUERY_CYCLES) begin
        $display("ERROR: query interval %0d cycles, expected %0d", partial_cycles[index] - partial_cycles[index - 1], QUERY_CYCLES);
        errors++;
      end
    end
    $display("[%0d] query interval %0d cycles", cycle, partial_cycles[9] - partial_cycles[8]);

    // Slow partial taker and appends of another pair during the queries
    $display("[%0d] slow merge, appends in flight", cycle);
    ready_percent = 20;
    fork
      begin
        for (int query = 0; query < 3; query++) begin
          send_query(1'b0, 7'd11, {8'd20, 8'(128 + 40 * query)}, 1'b0, 8'd127, 8'd0, 1, 10);
        end
      end
      begin
        repeat (100) @(negedge clk);
        for (int row = 56; row < 64; row++) begin
          append(7'd30, {8'd21, 8'(4 * row + SLICE)}, 1'b0, 8'd127, 8'd127, 1, 10);
        end
      end
    join
    wait_partials(13, 10 * QUERY_CYCLES);

    // Eight append beats on consecutive cycles, the last token of the pair in
    // slot 0 and the first of the pair in slot 1, land at each phase of a row
    // while three queries run back to back. Every sweep must keep its rate.
    $display("[%0d] append bursts of eight beats during back-to-back queries", cycle);
    ready_percent = 100;
    for (int row = 0; row < 40; row++) begin
      append(7'd12, {8'd22, 8'(4 * row + SLICE)}, 1'b0, 8'(124 + $urandom_range(6)), 8'(100 + $urandom_range(60)), 1, 10);
    end
    repeat (4) @(negedge clk);
    for (int delay = BURST_FIRST; delay < BURST_FIRST + BURST_DELAYS; delay++) begin
      int first;
      int target;
      int burst;
      int intervals [2];
      repeat (20) @(negedge clk);
      if (done_cycles.size() != partials) begin
        $display("ERROR: %0d done pulses for %0d partials", done_cycles.size(), partials);
        errors++;
      end
      first = done_cycles.size();
      target = partials + 3;
      set_slot(1'b0, 1'b1, 1'b1, 1'b0, 8'd0, 9'(4 * 39 + SLICE + 1));
      set_slot(1'b1, 1'b0, 1'b0, 1'b0, 8'd0, 9'd0);
      fork
        begin
          for (int query = 0; query < 3; query++) begin
            send_query(1'b0, 7'(12 + query % 2), {8'd22, 8'(4 * 39 + SLICE)}, 1'b0, 8'(126 + $urandom_range(3)), 8'd0, 1, 10);
          end
        end
        begin
          // Start the burst delay cycles after the first query's done pulse
          while (done_cycles.size() <= first || cycle < done_cycles[first] + delay - 1) begin
            @(negedge clk);
          end
          burst = cycle + 1 - done_cycles[first];
          append(7'd12, {8'd22, 8'(4 * 40 + SLICE)}, 1'b0, 8'd127, 8'd127, 1, 10, 1'b0);
          append(7'd14, {8'd23, 8'(4 * 50 + SLICE)}, 1'b0, 8'd127, 8'd127, 1, 10);
          repeat (2) @(negedge clk);
          set_slot(1'b0, 1'b1, 1'b1, 1'b1, 8'd0, 9'(4 * 40 + SLICE + 1));
          set_slot(1'b1, 1'b1, 1'b1, 1'b0, 8'(4 * 50 + SLICE), 9'(4 * 50 + SLICE + 1));
        end
      join
      wait_partials(target, 6 * QUERY_CYCLES);
      repeat (20) @(negedge clk);
      if (done_cycles.size() < first + 3) begin
        $display("ERROR: burst at %0d cycles: %0d of 3 done pulses", burst, done_cycles.size() - first);
        errors++;
        continue;
      end
      intervals[0] = done_cycles[first + 1] - done_cycles[first];
      intervals[1] = done_cycles[first + 2] - done_cycles[first + 1];
      $display("[%0d] burst %0d cycles after the first done pulse: done pulses %0d and %0d cycles apart", cycle, burst, intervals[0], intervals[1]);
      for (int k = 0; k < 2; k++) begin
        if (intervals[k] != QUERY_CYCLES) begin
          $display("ERROR: burst at %0d cycles: done pulses %0d cycles apart, expected %0d", burst, intervals[k], QUERY_CYCLES);
          errors++;
          slow_sweeps++;
        end
      end
    end
    $display("[%0d] %0d of %0d sweeps off the rate of %0d cycles", cycle, slow_sweeps, 2 * BURST_DELAYS, QUERY_CYCLES);

    repeat (20) @(negedge clk);
    $display("released rows read on time: %0d", released_rows);
    if (released_rows == 0) begin
      $display("ERROR: no waiting row was released");
      errors++;
    end
    if (errors == 0 && partials == 13 + 3 * BURST_DELAYS) begin
      $display("PASS: %0d partials checked", partials);
    end else begin
      $display("FAIL: %0d errors, %0d partials", errors, partials);
    end
    $finish;
  end

endmodule
