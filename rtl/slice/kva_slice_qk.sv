// QK dot product

module kva_slice_qk #(
  parameter int LANES = kva_pkg::LANES,
  parameter int ROW_CREDITS = 4,
  parameter int WORD_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  context_valid,
  input  logic [5:0]            context_row,
  input  logic                  context_buffer,
  input  logic                  context_read,
  input  logic                  context_row_valid,
  // Tag bit 0 names the layer within the pair, which the match ignores
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]           context_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  context_pop,

  input  logic [$clog2(WORD_DEPTH):0] key_count,
  input  logic [255:0]          key_word,
  output logic                  key_pop,

  input  logic [1:0][511:0]     query_data,
  input  logic [1:0][7:0]       query_scale,
  input  logic [1:0][6:0]       query_tag,
  input  logic [1:0][15:0]      query_pos,
  input  logic [1:0]            query_seq,
  input  logic [1:0]            slice_index,

  input  logic                  row_credit_return,
  output logic [1:0]            query_finished,

  output logic                  dot_valid,
  output logic signed [42:0]    dot,
  output logic                  token_match,
  output logic [5:0]            token_shift,
  output logic [7:0]            token_value_scale,
  output logic                  token_first,
  output logic                  token_last,
  output logic                  token_read
);

  localparam int CHUNKS = kva_pkg::ELEMENTS / LANES;
  localparam int COUNT_BITS = $clog2(WORD_DEPTH) + 1;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int WORD_CHUNKS = 32 / LANES;
  localparam int WORD_CHUNK_BITS = $clog2(WORD_CHUNKS);
  localparam int DOT_BITS = kva_pkg::DOT_BITS;
  localparam int TREE_INPUTS = LANES + 3;

  // Token context: match, score shift, value scale, first, last, read, buffer
  localparam int CONTEXT_BITS = 1 + 6 + 8 + 1 + 1 + 1 + 1;

  // Row issue state
  logic                     row_active;
  logic [CHUNK_BITS-1:0]    chunk;
  logic [CONTEXT_BITS-1:0]  row_context;
  logic [CONTEXT_BITS-1:0]  start_context;
  logic [CONTEXT_BITS-2:0]  tree_context;
  logic                     row_read;
  logic                     row_buffer;
  logic                     row_last;
  logic [2:0]               row_credits;
  logic                     last_chunk;
  logic                     start;
  logic [COUNT_BITS-1:0] words_after_pop;

  // Context of the row at the head of the queue
  logic [5:0]               meta_set;
  logic [15:0]              meta_pos;
  logic [7:0]               meta_key_scale;
  logic [7:0]               meta_value_scale;
  logic                     meta_seq;
  logic [1:0][5:0]          query_set;
  logic [1:0][7:0]          query_tile;
  logic                     head_match;
  logic [8:0]               scale_sum;
  logic [5:0]               head_shift;

  // Operand select and per-lane pipeline
  logic [WORD_CHUNK_BITS-1:0] word_chunk;
  logic [LANES*8-1:0]       key_lanes;
  logic [511:0]             row_query;
  logic [LANES*8-1:0]       query_lanes;
  logic                     select_valid;
  logic                     select_first;
  logic                     select_last;
  logic [LANES*8-1:0]       select_query;
  logic [LANES*8-1:0]       select_key;
  logic                     product_valid;
  logic                     product_first;
  logic                     product_last;
  logic [LANES-1:0][7:0]    product;
  logic [LANES-1:0][4:0]    product_shift;
  logic [LANES-1:0]         product_negative;
  logic                     term_valid;
  logic                     term_first;
  logic                     term_last;
  logic [LANES-1:0][DOT_BITS-1:0] term;
  logic [DOT_BITS-1:0]      term_correction;
  logic                     sum_done;
  logic [DOT_BITS-1:0]      sum_save;
  logic [DOT_BITS-1:0]      carry_save;
  logic [TREE_INPUTS-1:0][DOT_BITS-1:0] tree_operands;
  logic [DOT_BITS-1:0]      tree_sum;
  logic [DOT_BITS-1:0]      tree_carry;

  // FP8 E4M3: M = 8 + m and E = e, or M = m and E = 1 when e = 0
  function automatic logic [3:0] magnitude(input logic [6:0] code);
    magnitude = {code[6:3] != 4'd0, code[2:0]};
  endfunction

  function automatic logic [3:0] exponent(input logic [3:0] field);
    exponent = (field == 4'd0) ? 4'd1 : field;
  endfunction

  // Check the stored metadata against the query
  assign meta_set = context_meta[6:1];
  assign meta_pos = context_meta[22:7];
  assign meta_key_scale = context_meta[30:23];
  assign meta_value_scale = context_meta[38:31];
  assign meta_seq = context_meta[39];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pair
    assign query_set[buffer] = query_tag[buffer][6:1];
    assign query_tile[buffer] = query_pos[buffer][15:8];
  end

  assign head_match = context_read && context_row_valid && meta_set == query_set[context_buffer] && meta_seq == query_seq[context_buffer] && meta_pos[15:8] == query_tile[context_buffer] && meta_pos[7:0] == {context_row, slice_index};

  // Score shift 20 - h = 284 - Sq - Sk, clamped to the 63-bit shifter
  assign scale_sum = {1'b0, query_scale[context_buffer]} + {1'b0, meta_key_scale};

  always_comb begin
    if (scale_sum >= 9'd284) begin
      head_shift = 6'd0;
    end else if (scale_sum <= 9'd221) begin
      head_shift = 6'd63;
    end else begin
      head_shift = 6'(9'd284 - scale_sum);
    end
  end

  assign start_context = {head_match, head_shift, meta_value_scale, context_row == 6'd0, context_row == 6'd63, context_read, context_buffer};
  assign row_read = row_context[1];
  assign row_buffer = row_context[0];
  assign row_last = row_context[2];

  // Start a row once its context, its key words and a credit are there
  assign last_chunk = row_active && chunk == CHUNK_BITS'(CHUNKS - 1);
  assign word_chunk = chunk[WORD_CHUNK_BITS-1:0];
  assign key_pop = row_active && row_read && word_chunk == WORD_CHUNK_BITS'(WORD_CHUNKS - 1);
  assign words_after_pop = key_count - (key_pop ? COUNT_BITS'(1) : '0);
  assign start = (!row_active || last_chunk) && context_valid && (!context_read || words_after_pop >= COUNT_BITS'(2)) && row_credits != 3'd0;
  assign context_pop = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      chunk <= '0;
      row_credits <= 3'(ROW_CREDITS);
      query_finished <= 2'b00;
    end else begin
      if (start) begin
        row_active <= 1'b1;
        chunk <= '0;
      end else if (last_chunk) begin
        row_active <= 1'b0;
      end else if (row_active) begin
        chunk <= chunk + 1'b1;
      end
      row_credits <= row_credits - (start ? 3'd1 : 3'd0) + (row_credit_return ? 3'd1 : 3'd0);
      query_finished[0] <= last_chunk && row_last && !row_buffer;
      query_finished[1] <= last_chunk && row_last && row_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_context <= start_context;
    end
    if (last_chunk) begin
      tree_context <= row_context[CONTEXT_BITS-1:1];
    end
  end

  // Select LANES query and key elements
  assign key_lanes = key_word[word_chunk*LANES*8 +: LANES*8];
  assign row_query = query_data[row_buffer];
  assign query_lanes = row_query[chunk*LANES*8 +: LANES*8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= row_active;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= chunk == '0;
    select_last <= last_chunk;
    select_query <= query_lanes;
    select_key <= row_read ? key_lanes : '0;
  end

  // Multiply mantissas and add exponents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= select_first;
    product_last <= select_last;
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= magnitude(select_query[8*lane +: 7]) * magnitude(select_key[8*lane +: 7]);
      product_shift[lane] <= 5'(exponent(select_query[8*lane+3 +: 4])) + 5'(exponent(select_key[8*lane+3 +: 4])) - 5'd2;
      product_negative[lane] <= select_query[8*lane+7] ^ select_key[8*lane+7];
    end
  end

  // Align the products; a negative term is inverted here and its +1 added in the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= product_first;
    term_last <= product_last;
    term_correction <= DOT_BITS'($countones(product_negative));
    for (int lane = 0; lane < LANES; lane++) begin
      term[lane] <= {DOT_BITS{product_negative[lane]}} ^ (DOT_BITS'(product[lane]) << product_shift[lane]);
    end
  end

  // Accumulate the row in carry-save form
  always_comb begin
    tree_operands[0] = term_first ? '0 : sum_save;
    tree_operands[1] = term_first ? '0 : carry_save;
    tree_operands[2] = term_correction;
    for (int lane = 0; lane < LANES; lane++) begin
      tree_operands[3+lane] = term[lane];
    end
  end

  kva_slice_csa_tree #(
    .INPUTS (TREE_INPUTS),
    .WIDTH  (DOT_BITS)
  ) u_tree (
    .operands (tree_operands),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid && term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum_save <= tree_sum;
      carry_save <= tree_carry;
    end
  end

  // Resolve the row sum in its own stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      dot <= sum_save + carry_save;
      {token_match, token_shift, token_value_scale, token_first, token_last, token_read} <= tree_context;
    end
  end

endmodule
