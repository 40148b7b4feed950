// Slice memory port

module kva_slice_memory #(
  parameter int WORD_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              append_valid,
  input  logic [1:0]        append_beat,
  input  logic [255:0]      append_data,
  input  logic [7:0]        append_scale,
  input  logic [6:0]        append_tag,
  input  logic [15:0]       append_pos,
  input  logic              append_seq,

  input  logic [1:0]        release_alloc,
  input  logic [1:0]        release_appended,
  input  logic [1:0]        release_closed,
  input  logic [15:0]       release_first,
  input  logic [17:0]       release_bound,

  input  logic [1:0]        query_valid,
  input  logic [1:0][7:0]   query_offset,
  input  logic [1:0]        query_slot,
  input  logic [1:0]        query_release,

  output logic              context_valid,
  output logic [5:0]        context_row,
  output logic              context_buffer,
  output logic              context_read,
  output logic              context_row_valid,
  output logic [39:0]       context_meta,
  input  logic              context_pop,

  output logic [$clog2(WORD_DEPTH):0] key_count,
  output logic [255:0]      key_word,
  input  logic              key_pop,

  output logic [$clog2(WORD_DEPTH):0] value_count,
  output logic [255:0]      value_word,
  input  logic              value_pop,

  output logic [1:0]        value_pending,
  output logic [1:0]        slice_index
);

  localparam int COUNT_BITS = $clog2(WORD_DEPTH) + 1;
  localparam int CONTEXT_DEPTH = 4;
  localparam int REQUEST_DEPTH = 8;

  // Append sideband held from beat 0 and beat 2
  logic [6:0]   token_tag;
  logic [15:0]  token_pos;
  logic         token_seq;
  logic [7:0]   token_key_scale;
  logic [7:0]   token_value_scale;
  logic [63:0]  row_valid;
  logic [5:0]   write_row;
  logic         meta_write;
  logic [45:0]  meta_word;

  // Row fetch
  logic         fetch_buffer;
  logic [5:0]   fetch_row;
  logic [1:0]   fetched;
  logic         fetch_busy;
  logic         fetch_slot;
  logic [7:0]   fetch_first;
  logic [8:0]   fetch_bound;
  logic [3:0]   candidate_read;
  logic [3:0]   candidate_hold;
  logic         decide_read;
  logic         decide_hold;
  logic         decision_fresh;
  logic         decision_read;
  logic         decision_hold;
  logic         key_second_pending;
  logic [5:0]   key_second_row;
  logic         key_second_slot;

  // Port requests and grants
  logic         port_free;
  logic         key_room;
  logic         value_room;
  logic         context_room;
  logic         request_room;
  logic         issue_key_first;
  logic         issue_key_second;
  logic         issue_mask;
  logic         issue_value_first;
  logic         issue_value_second;
  logic         advance;
  logic [COUNT_BITS-1:0] key_reserved;
  logic [COUNT_BITS-1:0] value_reserved;

  // Value read requests
  logic [7:0]   request_head;
  logic [3:0]   request_count;
  logic [5:0]   request_row;
  logic         request_buffer;
  logic         request_slot;
  logic         value_phase;
  logic [1:0][3:0] pending_count;

  // Context queue
  logic [CONTEXT_DEPTH-1:0][5:0]  context_rows;
  logic [CONTEXT_DEPTH-1:0]       context_buffers;
  logic [CONTEXT_DEPTH-1:0]       context_reads;
  logic [CONTEXT_DEPTH-1:0]       context_row_valids;
  logic [CONTEXT_DEPTH-1:0][39:0] context_metas;
  logic [1:0]   context_write_pointer;
  logic [1:0]   context_read_pointer;
  logic [2:0]   context_count;

  // Macro pins and read capture
  logic         kv_enable;
  logic [7:0]   kv_address;
  logic [255:0] kv_read_data;
  logic [1:0]   meta_enable;
  logic [4:0]   meta_address;
  logic         index_known;

  // Bits 45:40 of the metadata word are written as zero and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][45:0] meta_read_data;
  logic [45:0]      read_meta_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_key;
  logic         read_value;
  logic         read_meta;
  logic         read_meta_macro;
  logic [1:0]   read_context;

  // Hold the token sideband until beat 3
  always_ff @(posedge clk) begin
    if (append_valid && append_beat == 2'd0) begin
      token_tag <= append_tag;
      token_pos <= append_pos;
      token_seq <= append_seq;
      token_key_scale <= append_scale;
    end
    if (append_valid && append_beat == 2'd2) begin
      token_value_scale <= append_scale;
    end
  end

  assign write_row = (append_beat == 2'd0) ? append_pos[7:2] : token_pos[7:2];
  assign meta_write = append_valid && append_beat == 2'd3;
  assign meta_word = {6'd0, token_seq, token_value_scale, token_key_scale, token_pos, token_tag};

  // Row valid flags and the slice index, learned from the first append
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      index_known <= 1'b0;
      slice_index <= 2'd0;
    end else begin
      if (meta_write) begin
        row_valid[write_row] <= 1'b1;
      end
      if (append_valid && append_beat == 2'd0) begin
        index_known <= 1'b1;
        slice_index <= append_pos[1:0];
      end
    end
  end

  // Decide the fetch row against its slot's release state
  assign fetch_busy = query_valid[fetch_buffer] && !fetched[fetch_buffer];
  assign fetch_slot = query_slot[fetch_buffer];
  assign fetch_first = release_first[8*fetch_slot +: 8];
  assign fetch_bound = release_bound[9*fetch_slot +: 9];

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    kva_slice_row_check u_check (
      .allocated    (release_alloc[fetch_slot]),
      .appended     (release_appended[fetch_slot]),
      .closed       (release_closed[fetch_slot]),
      .first_offset (fetch_first),
      .bound        (fetch_bound),
      .query_offset (query_offset[fetch_buffer]),
      .row_offset   ({fetch_row, 2'(candidate)}),
      .read         (candidate_read[candidate]),
      .hold         (candidate_hold[candidate])
    );
  end

  // Until the index is known no row of this slice holds a token, so the
  // slice reads nothing and waits while any offset the row may have waits.
  assign decide_read = index_known && candidate_read[slice_index];
  assign decide_hold = index_known ? candidate_hold[slice_index] : |candidate_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_fresh <= 1'b0;
    end else begin
      decision_fresh <= fetch_busy && !advance;
    end
  end

  always_ff @(posedge clk) begin
    decision_read <= decide_read;
    decision_hold <= decide_hold;
  end

  // Grant the port: appends, then key words, then value words
  assign port_free = !append_valid;
  assign key_room = key_reserved <= COUNT_BITS'(WORD_DEPTH - 2);
  assign value_room = value_reserved <= COUNT_BITS'(WORD_DEPTH - 2);
  assign context_room = context_count < 3'(CONTEXT_DEPTH);
  assign request_room = request_count < 4'(REQUEST_DEPTH);

  assign issue_key_first = decision_fresh && decision_read && !key_second_pending && port_free && key_room && context_room && request_room;
  assign issue_mask = decision_fresh && !decision_read && !decision_hold && context_room;
  assign issue_key_second = key_second_pending && port_free;
  assign issue_value_first = port_free && !issue_key_first && !issue_key_second && request_count != 4'd0 && !value_phase && value_room;
  assign issue_value_second = port_free && !issue_key_first && !issue_key_second && value_phase;
  assign advance = issue_key_first || issue_mask;

  // Step the fetch through the rows and on to the next query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_buffer <= 1'b0;
      fetch_row <= 6'd0;
      fetched <= 2'b00;
      key_second_pending <= 1'b0;
      value_phase <= 1'b0;
    end else begin
      if (advance) begin
        fetch_row <= fetch_row + 1'b1;
      end
      if (advance && fetch_row == 6'd63) begin
        fetch_buffer <= !fetch_buffer;
      end
      for (int index = 0; index < 2; index++) begin
        if (query_release[index]) begin
          fetched[index] <= 1'b0;
        end else if (advance && fetch_row == 6'd63 && fetch_buffer == index[0]) begin
          fetched[index] <= 1'b1;
        end
      end
      if (issue_key_first) begin
        key_second_pending <= 1'b1;
      end else if (issue_key_second) begin
        key_second_pending <= 1'b0;
      end
      if (issue_value_first) begin
        value_phase <= 1'b1;
      end else if (issue_value_second) begin
        value_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_key_first) begin
      key_second_row <= fetch_row;
      key_second_slot <= fetch_slot;
    end
  end

  // Count reserved word slots from issue to pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_reserved <= '0;
      value_reserved <= '0;
    end else begin
      key_reserved <= key_reserved + (issue_key_first ? COUNT_BITS'(2) : '0) - (key_pop ? COUNT_BITS'(1) : '0);
      value_reserved <= value_reserved + (issue_value_first ? COUNT_BITS'(2) : '0) - (value_pop ? COUNT_BITS'(1) : '0);
    end
  end

  // Queue a context for every decided row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write_pointer <= 2'd0;
      context_read_pointer <= 2'd0;
      context_count <= 3'd0;
    end else begin
      if (advance) begin
        context_write_pointer <= context_write_pointer + 1'b1;
      end
      if (context_pop) begin
        context_read_pointer <= context_read_pointer + 1'b1;
      end
      if (advance && !context_pop) begin
        context_count <= context_count + 1'b1;
      end else if (context_pop && !advance) begin
        context_count <= context_count - 1'b1;
      end
    end
  end

  assign read_meta_word = meta_read_data[read_meta_macro];

  always_ff @(posedge clk) begin
    if (advance) begin
      context_rows[context_write_pointer] <= fetch_row;
      context_buffers[context_write_pointer] <= fetch_buffer;
      context_reads[context_write_pointer] <= issue_key_first;
      context_row_valids[context_write_pointer] <= row_valid[fetch_row];
    end
    if (read_meta) begin
      context_metas[read_context] <= read_meta_word[39:0];
    end
  end

  assign context_valid = context_count != 3'd0;
  assign context_row = context_rows[context_read_pointer];
  assign context_buffer = context_buffers[context_read_pointer];
  assign context_read = context_reads[context_read_pointer];
  assign context_row_valid = context_row_valids[context_read_pointer];
  assign context_meta = context_metas[context_read_pointer];

  // Queue the value reads of every read row
  kva_slice_fifo #(
    .WIDTH (8),
    .DEPTH (REQUEST_DEPTH)
  ) u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issue_key_first),
    .push_data ({fetch_slot, fetch_buffer, fetch_row}),
    .pop       (issue_value_second),
    .head      (request_head),
    .count     (request_count)
  );

  assign request_row = request_head[5:0];
  assign request_buffer = request_head[6];
  assign request_slot = request_head[7];

  // Count value reads still owed to each query buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (issue_key_first && fetch_buffer == index[0] && !(issue_value_second && request_buffer == index[0])) begin
          pending_count[index] <= pending_count[index] + 1'b1;
        end else if (issue_value_second && request_buffer == index[0] && !(issue_key_first && fetch_buffer == index[0])) begin
          pending_count[index] <= pending_count[index] - 1'b1;
        end
      end
    end
  end

  assign value_pending[0] = pending_count[0] != 4'd0;
  assign value_pending[1] = pending_count[1] != 4'd0;

  // Drive the KV macros, address = row * 4 + beat
  assign kv_enable = append_valid || issue_key_first || issue_key_second || issue_value_first || issue_value_second;

  always_comb begin
    if (append_valid) begin
      kv_address = {write_row, append_beat};
    end else if (issue_key_first) begin
      kv_address = {fetch_row, 2'd0};
    end else if (issue_key_second) begin
      kv_address = {key_second_row, 2'd1};
    end else begin
      kv_address = {request_row, 1'b1, value_phase};
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_kv
    kva_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (kv_enable),
      .write      (append_valid),
      .address    (kv_address),
      .write_data (append_data[64*macro +: 64]),
      .read_data  (kv_read_data[64*macro +: 64])
    );
  end

  // Drive the metadata macros, rows 0-31 and 32-63
  assign meta_address = meta_write ? write_row[4:0] : fetch_row[4:0];
  assign meta_enable[0] = (meta_write && !write_row[5]) || (issue_key_first && !fetch_row[5]);
  assign meta_enable[1] = (meta_write && write_row[5]) || (issue_key_first && fetch_row[5]);

  for (genvar macro = 0; macro < 2; macro++) begin : g_meta
    kva_sram_32x46 u_sram (
      .clk        (clk),
      .enable     (meta_enable[macro]),
      .write      (meta_write),
      .address    (meta_address),
      .write_data (meta_word),
      .read_data  (meta_read_data[macro])
    );
  end

  // Note which words the macros return in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_key <= 1'b0;
      read_value <= 1'b0;
      read_meta <= 1'b0;
    end else begin
      read_key <= issue_key_first || issue_key_second;
      read_value <= issue_value_first || issue_value_second;
      read_meta <= issue_key_first;
    end
  end

  always_ff @(posedge clk) begin
    read_meta_macro <= fetch_row[5];
    read_context <= context_write_pointer;
  end

  // Register rd_out in the cycle after each read
  kva_slice_word_fifo #(
    .DEPTH (WORD_DEPTH)
  ) u_keys (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (read_key),
    .write_data (kv_read_data),
    .pop        (key_pop),
    .head       (key_word),
    .count      (key_count)
  );

  kva_slice_word_fifo #(
    .DEPTH (WORD_DEPTH)
  ) u_values (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (read_value),
    .write_data (kv_read_data),
    .pop        (value_pop),
    .head       (value_word),
    .count      (value_count)
  );

`ifndef SYNTHESIS
  logic       released_waiting;
  logic       read_issue;
  logic [5:0] read_row;
  logic       read_slot;
  logic [8:0] read_bound;

  always_comb begin
    read_issue = issue_key_first || issue_key_second || issue_value_first || issue_value_second;
    if (issue_key_first) begin
      read_row = fetch_row;
      read_slot = fetch_slot;
    end else if (issue_key_second) begin
      read_row = key_second_row;
      read_slot = key_second_slot;
    end else begin
      read_row = request_row;
      read_slot = request_slot;
    end
    read_bound = release_bound[9*read_slot +: 9];
  end

  // Track a waiting row whose bound has just passed
  always @(posedge clk) begin
    released_waiting <= rst_n && fetch_busy && decision_fresh && decision_hold && decide_read && !key_second_pending && key_room && context_room && request_room;
  end

  // Judge nothing before the first reset, since the flops start anywhere
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Read after write and visibility
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (read_issue) begin
        assert (index_known && release_alloc[read_slot] && release_appended[read_slot] && ({1'b0, read_row, slice_index} < read_bound || release_closed[read_slot]))
          else $error("row %0d read for slot %0d before its release", read_row, read_slot);
      end
      if (released_waiting) begin
        assert (issue_key_first || append_valid)
          else $error("released row %0d not read within two cycles of its bound", fetch_row);
      end
    end
  end
`endif

endmodule
