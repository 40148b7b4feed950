// Attention slice

module kva_slice #(
  parameter int LANES = kva_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         kvs_valid,
  input  logic [1:0]   kvs_beat,
  input  logic [255:0] kvs_data,
  input  logic [7:0]   kvs_scale,
  input  logic [6:0]   kvs_tag,
  input  logic [15:0]  kvs_pos,
  input  logic         kvs_seq,

  input  logic         qs_valid,
  input  logic         qs_beat,
  input  logic [255:0] qs_data,
  input  logic [7:0]   qs_scale,
  input  logic [6:0]   qs_tag,
  input  logic [15:0]  qs_pos,
  input  logic         qs_seq,
  input  logic         qs_slot,
  output logic         qs_done,
  output logic         qs_done_slot,

  input  logic [1:0]   rel_alloc,
  input  logic [1:0]   rel_appended,
  input  logic [1:0]   rel_closed,
  input  logic [15:0]  rel_first,
  input  logic [17:0]  rel_bound,

  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [191:0] ps_data,
  output logic [11:0]  ps_max,
  output logic [23:0]  ps_sum,
  output logic [13:0]  ps_aexp,
  output logic         ps_empty
);

  // Port registers
  logic         rst_n;
  logic         kvs_valid_q;
  logic [1:0]   kvs_beat_q;
  logic [255:0] kvs_data_q;
  logic [7:0]   kvs_scale_q;
  logic [6:0]   kvs_tag_q;
  logic [15:0]  kvs_pos_q;
  logic         kvs_seq_q;
  logic         qs_valid_q;
  logic         qs_beat_q;
  logic [255:0] qs_data_q;
  logic [7:0]   qs_scale_q;
  logic [6:0]   qs_tag_q;
  logic [15:0]  qs_pos_q;
  logic         qs_seq_q;
  logic         qs_slot_q;
  logic [1:0]   rel_alloc_q;
  logic [1:0]   rel_appended_q;
  logic [1:0]   rel_closed_q;
  logic [15:0]  rel_first_q;
  logic [17:0]  rel_bound_q;

  // Query buffers
  logic [1:0]          query_valid;
  logic [1:0][511:0]   query_data;
  logic [1:0][7:0]     query_scale;
  logic [1:0][6:0]     query_tag;
  logic [1:0][15:0]    query_pos;
  logic [1:0]          query_seq;
  logic [1:0]          query_slot;
  logic [1:0][7:0]     query_offset;
  logic [1:0]          query_release;
  logic [1:0]          query_finished;
  logic [1:0]          finished;
  logic [1:0]          done_ready;

  // Read-ahead words of key and value. At 8 lanes a row lasts only 8 cycles, so the read-ahead
  // covers two more rows, or the eight write beats of two tokens at a pair boundary would hold
  // the port long enough to stall the sweep.
  localparam int WORD_DEPTH = LANES >= 8 ? 8 : 4;
  localparam int COUNT_BITS = $clog2(WORD_DEPTH) + 1;

  // Memory port to QK
  logic         context_valid;
  logic [5:0]   context_row;
  logic         context_buffer;
  logic         context_read;
  logic         context_row_valid;
  logic [39:0]  context_meta;
  logic         context_pop;
  logic [COUNT_BITS-1:0] key_count;
  logic [255:0] key_word;
  logic         key_pop;
  logic [COUNT_BITS-1:0] value_count;
  logic [255:0] value_word;
  logic         value_pop;
  logic [1:0]   value_pending;
  logic [1:0]   slice_index;

  // QK to score
  logic               dot_valid;
  logic signed [42:0] dot;
  logic               dot_match;
  logic [5:0]         dot_shift;
  logic [7:0]         dot_value_scale;
  logic               dot_first;
  logic               dot_last;
  logic               dot_read;

  // Score to softmax
  logic         score_valid;
  logic [19:0]  score;
  logic         score_match;
  logic [7:0]   score_value_scale;
  logic         score_first;
  logic         score_last;
  logic         score_read;

  // Softmax to PV and partial
  logic         token_valid;
  logic [15:0]  token_weight;
  logic [5:0]   token_align;
  logic [4:0]   token_rescale;
  logic         token_clear;
  logic         token_last;
  logic         token_read;
  logic         token_pop;
  logic [11:0]  final_max;
  logic [23:0]  final_sum;
  logic [13:0]  final_aexp;
  logic         final_empty;

  // PV to partial
  logic         partial_busy;
  logic         partial_write;
  logic [$clog2(kva_pkg::ELEMENTS/LANES)-1:0] partial_group;
  logic [LANES*24-1:0] partial_data;
  logic         partial_done;

  // Register the reset once more and every input next to its pin
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      kvs_valid_q <= 1'b0;
      qs_valid_q <= 1'b0;
    end else begin
      kvs_valid_q <= kvs_valid;
      qs_valid_q <= qs_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    kvs_beat_q <= kvs_beat;
    kvs_data_q <= kvs_data;
    kvs_scale_q <= kvs_scale;
    kvs_tag_q <= kvs_tag;
    kvs_pos_q <= kvs_pos;
    kvs_seq_q <= kvs_seq;
    qs_beat_q <= qs_beat;
    qs_data_q <= qs_data;
    qs_scale_q <= qs_scale;
    qs_tag_q <= qs_tag;
    qs_pos_q <= qs_pos;
    qs_seq_q <= qs_seq;
    qs_slot_q <= qs_slot;
    rel_alloc_q <= rel_alloc;
    rel_appended_q <= rel_appended;
    rel_closed_q <= rel_closed;
    rel_first_q <= rel_first;
    rel_bound_q <= rel_bound;
  end

  // Query buffers
  kva_slice_query u_query (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (qs_valid_q),
    .in_beat        (qs_beat_q),
    .in_data        (qs_data_q),
    .in_scale       (qs_scale_q),
    .in_tag         (qs_tag_q),
    .in_pos         (qs_pos_q),
    .in_seq         (qs_seq_q),
    .in_slot        (qs_slot_q),
    .release_buffer (query_release),
    .query_valid    (query_valid),
    .query_data     (query_data),
    .query_scale    (query_scale),
    .query_tag      (query_tag),
    .query_pos      (query_pos),
    .query_seq      (query_seq),
    .query_slot     (query_slot)
  );

  assign query_offset[0] = query_pos[0][7:0];
  assign query_offset[1] = query_pos[1][7:0];

  // Memory port
  kva_slice_memory #(
    .WORD_DEPTH (WORD_DEPTH)
  ) u_memory (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .append_valid      (kvs_valid_q),
    .append_beat       (kvs_beat_q),
    .append_data       (kvs_data_q),
    .append_scale      (kvs_scale_q),
    .append_tag        (kvs_tag_q),
    .append_pos        (kvs_pos_q),
    .append_seq        (kvs_seq_q),
    .release_alloc     (rel_alloc_q),
    .release_appended  (rel_appended_q),
    .release_closed    (rel_closed_q),
    .release_first     (rel_first_q),
    .release_bound     (rel_bound_q),
    .query_valid       (query_valid),
    .query_offset      (query_offset),
    .query_slot        (query_slot),
    .query_release     (query_release),
    .context_valid     (context_valid),
    .context_row       (context_row),
    .context_buffer    (context_buffer),
    .context_read      (context_read),
    .context_row_valid (context_row_valid),
    .context_meta      (context_meta),
    .context_pop       (context_pop),
    .key_count         (key_count),
    .key_word          (key_word),
    .key_pop           (key_pop),
    .value_count       (value_count),
    .value_word        (value_word),
    .value_pop         (value_pop),
    .value_pending     (value_pending),
    .slice_index       (slice_index)
  );

  // QK unit
  kva_slice_qk #(
    .LANES      (LANES),
    .WORD_DEPTH (WORD_DEPTH)
  ) u_qk (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .context_valid     (context_valid),
    .context_row       (context_row),
    .context_buffer    (context_buffer),
    .context_read      (context_read),
    .context_row_valid (context_row_valid),
    .context_meta      (context_meta),
    .context_pop       (context_pop),
    .key_count         (key_count),
    .key_word          (key_word),
    .key_pop           (key_pop),
    .query_data        (query_data),
    .query_scale       (query_scale),
    .query_tag         (query_tag),
    .query_pos         (query_pos),
    .query_seq         (query_seq),
    .slice_index       (slice_index),
    .row_credit_return (token_pop),
    .query_finished    (query_finished),
    .dot_valid         (dot_valid),
    .dot               (dot),
    .token_match       (dot_match),
    .token_shift       (dot_shift),
    .token_value_scale (dot_value_scale),
    .token_first       (dot_first),
    .token_last        (dot_last),
    .token_read        (dot_read)
  );

  // Score conversion
  kva_slice_score u_score (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .dot_valid         (dot_valid),
    .dot               (dot),
    .dot_match         (dot_match),
    .dot_shift         (dot_shift),
    .dot_value_scale   (dot_value_scale),
    .dot_first         (dot_first),
    .dot_last          (dot_last),
    .dot_read          (dot_read),
    .score_valid       (score_valid),
    .score             (score),
    .score_match       (score_match),
    .score_value_scale (score_value_scale),
    .score_first       (score_first),
    .score_last        (score_last),
    .score_read        (score_read)
  );

  // Softmax unit
  kva_slice_softmax u_softmax (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .score_valid       (score_valid),
    .score             (score),
    .score_match       (score_match),
    .score_value_scale (score_value_scale),
    .score_first       (score_first),
    .score_last        (score_last),
    .score_read        (score_read),
    .token_valid       (token_valid),
    .token_weight      (token_weight),
    .token_align       (token_align),
    .token_rescale     (token_rescale),
    .token_clear       (token_clear),
    .token_last        (token_last),
    .token_read        (token_read),
    .final_max         (final_max),
    .final_sum         (final_sum),
    .final_aexp        (final_aexp),
    .final_empty       (final_empty)
  );

  // PV unit
  kva_slice_pv #(
    .LANES      (LANES),
    .WORD_DEPTH (WORD_DEPTH)
  ) u_pv (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .token_valid   (token_valid),
    .token_weight  (token_weight),
    .token_align   (token_align),
    .token_rescale (token_rescale),
    .token_clear   (token_clear),
    .token_last    (token_last),
    .token_read    (token_read),
    .token_pop     (token_pop),
    .value_count   (value_count),
    .value_word    (value_word),
    .value_pop     (value_pop),
    .partial_busy  (partial_busy),
    .partial_write (partial_write),
    .partial_group (partial_group),
    .partial_data  (partial_data),
    .partial_done  (partial_done)
  );

  // Partial sender
  kva_slice_partial #(
    .LANES (LANES)
  ) u_partial (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (partial_write),
    .write_group (partial_group),
    .write_data  (partial_data),
    .done        (partial_done),
    .final_max   (final_max),
    .final_sum   (final_sum),
    .final_aexp  (final_aexp),
    .final_empty (final_empty),
    .busy        (partial_busy),
    .ps_valid    (ps_valid),
    .ps_ready    (ps_ready),
    .ps_data     (ps_data),
    .ps_max      (ps_max),
    .ps_sum      (ps_sum),
    .ps_aexp     (ps_aexp),
    .ps_empty    (ps_empty)
  );

  // Free a buffer once its last row has left the QK unit and its value reads are out
  assign done_ready = finished & ~value_pending;
  assign query_release[0] = done_ready[0];
  assign query_release[1] = done_ready[1] && !done_ready[0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finished <= 2'b00;
      qs_done <= 1'b0;
    end else begin
      finished <= (finished | query_finished) & ~query_release;
      qs_done <= |done_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    qs_done_slot <= query_release[0] ? query_slot[0] : query_slot[1];
  end

  // The flow stitches the scan chains
  assign scan_out = 4'd0;

endmodule
