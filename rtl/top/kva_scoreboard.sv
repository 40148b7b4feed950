// Hazard scoreboard

module kva_scoreboard (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        query_accept,
  input  logic [14:0] query_pair,
  input  logic [7:0]  query_offset,
  output logic        query_hold,
  output logic        slot_push,
  output logic        slot_value,

  input  logic        append_first,
  input  logic [14:0] append_pair,
  input  logic [7:0]  append_offset,
  output logic        append_allow,
  input  logic        append_last_leaves,

  input  logic [3:0]  done,
  input  logic [3:0]  done_slot,

  output logic [1:0]  rel_alloc,
  output logic [1:0]  rel_appended,
  output logic [1:0]  rel_closed,
  output logic [15:0] rel_first,
  output logic [17:0] rel_bound,

  output logic        set_append_order,
  output logic        set_host_order,
  output logic        set_short_window,
  output logic [20:0] slot0_state,
  output logic [20:0] slot1_state
);

  localparam int ENTRIES = 4;

  // Slots
  logic [1:0]  slot_alloc;
  logic [1:0]  slot_appended;
  logic [1:0]  slot_closing;
  logic [1:0]  slot_closed;
  logic [1:0]  slot_closed_seen;
  logic [1:0]  slot_queried;
  logic [14:0] slot_pair [2];
  logic [7:0]  slot_first [2];
  logic [7:0]  slot_last [2];
  logic [8:0]  slot_bound [2];
  logic [7:0]  slot_reach [2];
  logic [1:0]  slot_flight [2];
  logic [2:0]  slot_count [2][4];
  logic        newer;
  logic        older;

  // Accepted queries whose slot is not yet pushed
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_bound;
  logic [ENTRIES-1:0] entry_slot;
  logic [ENTRIES-1:0] entry_closed;
  logic [14:0]        entry_pair [ENTRIES];
  logic [7:0]         entry_offset [ENTRIES];
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] bound_next;
  logic [ENTRIES-1:0] slot_next;
  logic [ENTRIES-1:0] closed_next;
  logic [14:0]        pair_next [ENTRIES];
  logic [7:0]         offset_next [ENTRIES];

  // Token at the edge and its commit delay
  logic        token_slot;
  logic [7:0]  token_offset;
  logic [1:0]  commit_valid;
  logic [1:0]  commit_slot;
  logic [7:0]  commit_offset [2];

  // Decisions of this cycle
  logic [1:0]  slot_open;
  logic [1:0]  slot_busy;
  logic [1:0]  busy_next;
  logic [2:0]  count_next [2][4];
  logic [1:0]  slot_guard;
  logic [1:0]  slot_hit;
  logic        older_free;
  logic [1:0]  query_match;
  logic        query_found;
  logic        query_slot;
  logic [1:0]  append_match;
  logic [1:0]  append_range;
  logic        append_found;
  logic        append_target;
  logic        append_other;
  logic        append_conflict;
  logic        append_wait;
  logic        append_go;
  logic        append_take;
  logic        append_opens;
  logic        first_held;
  logic        close_entries;
  logic        close_wait;
  logic        close_host_order;
  logic        row_overwritten;
  logic        head_take;
  logic        take;
  logic        take_closed;
  logic [14:0] take_pair;
  logic [1:0]  close_slot;
  logic        query_bind;
  logic        query_bind_slot;
  logic [1:0]  closed_now;
  logic [1:0]  short_seen;

  // Match only open pairs, since a closing or closed pair that returns is a new pair
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_open[slot] = slot_alloc[slot] & ~slot_closing[slot] & ~slot_closed[slot];
      query_match[slot] = slot_open[slot] & (slot_pair[slot] == query_pair);
      append_match[slot] = slot_open[slot] & (slot_pair[slot] == append_pair);
    end
  end

  assign query_found = |query_match;
  assign query_slot = query_match[1];
  assign append_found = |append_match;
  assign older = ~newer;

  // Count a query from acceptance, queued or in a slice
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      busy_next[slot] = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        count_next[slot][slice] = slot_count[slot][slice]
                                  + {2'b0, slot_push && slot_value == 1'(slot)}
                                  - {2'b0, done[slice] && done_slot[slice] == 1'(slot)};
        busy_next[slot] = busy_next[slot] | (count_next[slot][slice] != 3'd0);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        busy_next[slot] = busy_next[slot] | (valid_next[entry] & bound_next[entry] & (slot_next[entry] == 1'(slot)));
      end
      busy_next[slot] = busy_next[slot] & (slot_alloc[slot] | (take & (older == 1'(slot))));
    end
  end

  // Register the busy flags, so that the append judge sees only flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= busy_next;
    end
  end

  assign older_free = ~slot_alloc[older] |
                      (slot_closed[older] & (slot_flight[older] == 2'd0) & ~slot_busy[older]);

  // Judge a token's first beat
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_guard[slot] = slot_alloc[slot] & slot_appended[slot] & slot_busy[slot];
      append_range[slot] = (append_offset >= slot_first[slot]) & (append_offset <= slot_last[slot]);
      slot_hit[slot] = slot_guard[slot] & append_range[slot];
    end
  end

  assign append_target = append_found ? append_match[1] : older;
  assign append_other = ~append_target;
  assign append_conflict = slot_hit[append_other];
  assign append_wait = (~append_found & ~older_free) | append_conflict;
  assign append_allow = ~append_wait;
  assign append_go = append_first & ~append_wait;
  assign append_take = append_go & ~append_found;
  assign append_opens = append_go & (append_take | ~slot_appended[append_target]);

  // A waiting first append of the newer pair, or of a pair with no slot, closes the older pair
  assign close_wait = append_first & append_wait &
                      (~append_found | ((append_target == newer) & ~slot_appended[append_target]));

  // Close the newer pair on a query of the older pair, because the query would otherwise wait in
  // the slices behind the newer pair's queries for appends that a host waiting for its result
  // never sends. This holds even when the newer pair's first beat goes on in the same cycle:
  // left open, that pair's next token would wait on the older query, which waits behind it.
  assign close_host_order = query_accept & query_found & (query_slot != newer);

  // A query reaches the scoreboard a cycle before it counts against its slot, so a first beat
  // that goes on with it may overwrite a row of its window. Only a host that sends the next
  // pair's first append with the previous pair's query does that, so it is recorded.
  assign row_overwritten = append_go & query_accept & query_found & (query_slot == append_other) &
                           slot_appended[append_other] & append_range[append_other];

  // Note a first beat that waits, so that a pair's first append closes waiting queries only in
  // the cycle in which it reaches the scoreboard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else begin
      first_held <= append_first & append_wait;
    end
  end

  // A pair's first append closes the pair of every query of another pair that waits for a slot,
  // since that query was accepted before it. Such a query later takes the older slot closed.
  assign close_entries = append_first & ~first_held & (~append_found | ~slot_appended[append_target]);

  // Close the older pair on the first append of the newer one. A waiting first append of a
  // pair with no slot also closes the newer pair, because a short newer pair would otherwise
  // hold that append on a query that waits for rows that never come.
  always_comb begin
    close_slot = '0;
    if (close_wait) begin
      close_slot[older] = 1'b1;
    end
    if ((close_wait & ~append_found) | close_host_order) begin
      close_slot[newer] = 1'b1;
    end
    if (append_opens & (append_take | (append_target == newer))) begin
      close_slot[append_other] = 1'b1;
    end
  end

  // Give the older slot to a new pair. A query takes it only while no first beat stands in the
  // edge register, because a first beat that waits there was accepted at the port before the
  // query, and a query that took the slot first would be closed by it.
  assign head_take = entry_valid[0] & ~entry_bound[0] & older_free & ~append_first;
  assign take = append_take | head_take;
  assign take_closed = head_take & entry_closed[0];
  assign take_pair = append_take ? append_pair : entry_pair[0];

  // Bind a query at the port to its open slot or to the slot taken now
  always_comb begin
    query_bind = query_found;
    query_bind_slot = query_slot;
    if (!query_found && take && !take_closed && take_pair == query_pair) begin
      query_bind = 1'b1;
      query_bind_slot = older;
    end
  end

  // Push slots in acceptance order
  assign slot_push = entry_valid[0] & entry_bound[0];
  assign slot_value = entry_slot[0];

  // Hold the query port on the next list, because the scoreboard sees each query a cycle late
  assign query_hold = |(valid_next & ~bound_next);

  // Query list
  always_comb begin
    int tail;

    valid_next = entry_valid;
    bound_next = entry_bound;
    slot_next = entry_slot;
    closed_next = entry_closed;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pair_next[entry] = entry_pair[entry];
      offset_next[entry] = entry_offset[entry];
    end

    // bind waiting queries of the pair that takes a slot, closed ones only to a closed take
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (take && valid_next[entry] && !bound_next[entry] && pair_next[entry] == take_pair &&
          entry_closed[entry] == take_closed) begin
        bound_next[entry] = 1'b1;
        slot_next[entry] = older;
      end
    end

    // close waiting queries of other pairs
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (close_entries && valid_next[entry] && !bound_next[entry] && pair_next[entry] != append_pair) begin
        closed_next[entry] = 1'b1;
      end
    end

    // drop the pushed head
    if (slot_push) begin
      for (int entry = 0; entry < ENTRIES - 1; entry++) begin
        valid_next[entry] = valid_next[entry + 1];
        bound_next[entry] = bound_next[entry + 1];
        slot_next[entry] = slot_next[entry + 1];
        closed_next[entry] = closed_next[entry + 1];
        pair_next[entry] = pair_next[entry + 1];
        offset_next[entry] = offset_next[entry + 1];
      end
      valid_next[ENTRIES - 1] = 1'b0;
    end

    // append the accepted query
    tail = ENTRIES;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_next[entry]) begin
        tail = entry;
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (query_accept && entry == tail) begin
        valid_next[entry] = 1'b1;
        bound_next[entry] = query_bind;
        slot_next[entry] = query_bind_slot;
        closed_next[entry] = 1'b0;
        pair_next[entry] = query_pair;
        offset_next[entry] = query_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bound <= '0;
      entry_closed <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_bound <= bound_next;
      entry_slot <= slot_next;
      entry_closed <= closed_next;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_pair[entry] <= pair_next[entry];
        entry_offset[entry] <= offset_next[entry];
      end
    end
  end

  // Remember the token at the edge and delay its commit, so that the bound rises at edge k+3
  always_ff @(posedge clk) begin
    if (append_go) begin
      token_slot <= append_target;
      token_offset <= append_offset;
    end
    commit_slot <= {commit_slot[0], token_slot};
    commit_offset[0] <= token_offset;
    commit_offset[1] <= commit_offset[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= '0;
    end else begin
      commit_valid <= {commit_valid[0], append_last_leaves};
    end
  end

  // Slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slot_appended <= '0;
      slot_closing <= '0;
      slot_closed <= '0;
      slot_queried <= '0;
      newer <= 1'b1;
      for (int slot = 0; slot < 2; slot++) begin
        slot_pair[slot] <= '0;
        slot_first[slot] <= '0;
        slot_last[slot] <= '0;
        slot_reach[slot] <= '0;
        slot_bound[slot] <= '0;
        slot_flight[slot] <= '0;
        for (int slice = 0; slice < 4; slice++) begin
          slot_count[slot][slice] <= '0;
        end
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [1:0] flight;

        // count tokens in flight and commit the oldest
        flight = slot_flight[slot];
        if (append_go && append_target == 1'(slot)) begin
          flight = flight + 2'd1;
        end
        if (commit_valid[1] && commit_slot[1] == 1'(slot)) begin
          flight = flight - 2'd1;
          if ({1'b0, commit_offset[1]} >= slot_bound[slot]) begin
            slot_bound[slot] <= {1'b0, commit_offset[1]} + 9'd1;
          end
        end
        slot_flight[slot] <= flight;

        // close, or mark closing until the last token in flight commits
        if (close_slot[slot] && slot_alloc[slot] && !slot_closed[slot]) begin
          slot_closing[slot] <= flight != 2'd0;
          slot_closed[slot] <= flight == 2'd0;
        end else if (slot_closing[slot] && flight == 2'd0) begin
          slot_closing[slot] <= 1'b0;
          slot_closed[slot] <= 1'b1;
        end

        // record the first and last appended offsets
        if (append_go && append_target == 1'(slot)) begin
          if (append_opens) begin
            slot_appended[slot] <= 1'b1;
            slot_first[slot] <= append_offset;
          end
          slot_last[slot] <= append_offset;
        end

        // count unfinished queries in each slice
        for (int slice = 0; slice < 4; slice++) begin
          slot_count[slot][slice] <= count_next[slot][slice];
        end

        // keep the highest offset of the pair's queries
        if (slot_push && slot_value == 1'(slot)) begin
          slot_queried[slot] <= 1'b1;
          if (!slot_queried[slot] || entry_offset[0] > slot_reach[slot]) begin
            slot_reach[slot] <= entry_offset[0];
          end
        end
      end

      // hand the older slot to a new pair; a closed pair keeps it as the older
      if (take) begin
        slot_alloc[older] <= 1'b1;
        slot_pair[older] <= take_pair;
        slot_appended[older] <= append_take;
        slot_closing[older] <= 1'b0;
        slot_closed[older] <= take_closed;
        slot_bound[older] <= '0;
        slot_queried[older] <= 1'b0;
        if (!take_closed) begin
          newer <= older;
        end
      end
    end
  end

  // Status events
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      closed_now[slot] = slot_closed[slot] & ~slot_closed_seen[slot];
      short_seen[slot] = (closed_now[slot] & slot_queried[slot] & ({1'b0, slot_reach[slot]} >= slot_bound[slot])) |
                         (slot_closed[slot] & slot_push & (slot_value == 1'(slot)) &
                          ({1'b0, entry_offset[0]} >= slot_bound[slot]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_closed_seen <= '0;
      set_append_order <= 1'b0;
      set_host_order <= 1'b0;
      set_short_window <= 1'b0;
    end else begin
      slot_closed_seen <= slot_closed;
      set_append_order <= append_go & ~append_opens &
                          ({1'b0, append_offset} != {1'b0, slot_last[append_target]} + 9'd1);
      set_host_order <= (query_accept & query_found & (query_slot != newer)) | row_overwritten;
      set_short_window <= |short_seen;
    end
  end

  // Release bus and register view
  assign rel_alloc = slot_alloc;
  assign rel_appended = slot_appended;
  assign rel_closed = slot_closed;
  assign rel_first = {slot_first[1], slot_first[0]};
  assign rel_bound = {slot_bound[1], slot_bound[0]};

  assign slot0_state = {slot_busy[0], slot_alloc[0] & (newer == 1'b0), slot_closed[0], slot_appended[0], slot_alloc[0], 1'b0,
                        slot_pair[0]};
  assign slot1_state = {slot_busy[1], slot_alloc[1] & (newer == 1'b1), slot_closed[1], slot_appended[1], slot_alloc[1], 1'b0,
                        slot_pair[1]};

`ifndef SYNTHESIS
  logic [2:0] leaves_seen;
  logic       leaves_slot [3];
  logic [7:0] leaves_offset [3];
  logic [8:0] bound_seen [2];

  // Judge nothing before the first reset, since the flops start anywhere
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Check the commit edge and the write-after-read rule
  always_ff @(posedge clk) begin
    leaves_seen <= rst_n ? {leaves_seen[1:0], append_last_leaves} : 3'b000;
    leaves_slot[0] <= token_slot;
    leaves_slot[1] <= leaves_slot[0];
    leaves_slot[2] <= leaves_slot[1];
    leaves_offset[0] <= token_offset;
    leaves_offset[1] <= leaves_offset[0];
    leaves_offset[2] <= leaves_offset[1];
    for (int slot = 0; slot < 2; slot++) begin
      bound_seen[slot] <= slot_bound[slot];
    end
    if (rst_n && reset_seen) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_bound[slot] > bound_seen[slot]) begin
          assert (leaves_seen[2] && leaves_slot[2] == 1'(slot))
            else $error("slot %0d bound rose to %0d without a last beat three edges earlier", slot, slot_bound[slot]);
        end
      end
      if (leaves_seen[2]) begin
        assert (slot_bound[leaves_slot[2]] > {1'b0, leaves_offset[2]})
          else $error("offset %0d not below its bound at the third edge after its last beat", leaves_offset[2]);
      end
      if (append_go) begin
        assert (!(slot_alloc[append_other] && slot_appended[append_other] && slot_busy[append_other] &&
                  append_offset >= slot_first[append_other] && append_offset <= slot_last[append_other]))
          else $error("append at offset %0d overwrites a row that slot %0d still reads", append_offset, append_other);
      end
      if (query_accept) begin
        assert (!(&entry_valid) || slot_push)
          else $error("scoreboard query list overflow");
      end
      for (int slot = 0; slot < 2; slot++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (done[slice] && done_slot[slice] == 1'(slot)) begin
            assert (slot_count[slot][slice] != 3'd0)
              else $error("slice %0d retired a query of slot %0d with none unfinished", slice, slot);
          end
        end
      end
    end
  end
`endif

endmodule
