// PV accumulation

module kva_slice_pv #(
  parameter int LANES = kva_pkg::LANES,
  parameter int TOKEN_DEPTH = 4,
  parameter int WORD_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        token_valid,
  input  logic [15:0]                 token_weight,
  input  logic [5:0]                  token_align,
  input  logic [4:0]                  token_rescale,
  input  logic                        token_clear,
  input  logic                        token_last,
  input  logic                        token_read,
  output logic                        token_pop,

  input  logic [$clog2(WORD_DEPTH):0] value_count,
  input  logic [255:0]                value_word,
  output logic                        value_pop,

  input  logic                        partial_busy,
  output logic                        partial_write,
  output logic [$clog2(kva_pkg::ELEMENTS/LANES)-1:0] partial_group,
  output logic [LANES*24-1:0]         partial_data,
  output logic                        partial_done
);

  localparam int CHUNKS = kva_pkg::ELEMENTS / LANES;
  localparam int COUNT_BITS = $clog2(WORD_DEPTH) + 1;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int WORD_CHUNKS = 32 / LANES;
  localparam int WORD_CHUNK_BITS = $clog2(WORD_CHUNKS);
  localparam int ACC_BITS = kva_pkg::ACC_BITS;
  localparam int TOKEN_BITS = 16 + 6 + 5 + 3;

  // Token queue
  logic [TOKEN_BITS-1:0]      head;
  logic [$clog2(TOKEN_DEPTH):0] token_count;
  logic [15:0]                head_weight;
  logic [5:0]                 head_align;
  logic [4:0]                 head_rescale;
  logic                       head_clear;
  logic                       head_last;
  logic                       head_read;

  // Pass state
  logic                       pass_active;
  logic [CHUNK_BITS-1:0]      chunk;
  logic [15:0]                pass_weight;
  logic [5:0]                 pass_align;
  logic [4:0]                 pass_rescale;
  logic                       pass_clear;
  logic                       pass_last;
  logic                       pass_read;
  logic                       last_chunk;
  logic                       start;
  logic [WORD_CHUNK_BITS-1:0] word_chunk;
  logic [COUNT_BITS-1:0] words_after_pop;

  // Lane pipeline
  logic                       select_valid;
  logic [LANES*8-1:0]         select_values;
  logic [15:0]                select_weight;
  logic [5:0]                 select_align;
  logic [4:0]                 select_rescale;
  logic                       select_clear;
  logic                       select_last;
  logic                       select_final;
  logic [CHUNK_BITS-1:0]      select_chunk;
  logic                       product_valid;
  logic [LANES-1:0][19:0]     product;
  logic [LANES-1:0][4:0]      product_shift;
  logic [LANES-1:0]           product_negative;
  logic [4:0]                 product_rescale;
  logic                       product_clear;
  logic                       product_last;
  logic                       product_final;
  logic [CHUNK_BITS-1:0]      product_chunk;
  logic                       term_valid;
  logic [LANES-1:0][ACC_BITS-1:0] term;
  logic [LANES-1:0]           term_negative;
  logic [4:0]                 term_rescale;
  logic                       term_clear;
  logic                       term_last;
  logic                       term_final;
  logic [CHUNK_BITS-1:0]      term_chunk;

  // Accumulator ring, position 0 at the head
  logic [CHUNKS-1:0][LANES-1:0][ACC_BITS-1:0] ring;
  logic [CHUNKS-1:0]          ring_clk;
  logic signed [ACC_BITS-1:0] rescaled [LANES];
  logic [LANES-1:0][ACC_BITS-1:0] updated;

  // FP8 E4M3: M = 8 + m and E = e, or M = m and E = 1 when e = 0
  function automatic logic [3:0] magnitude(input logic [6:0] code);
    magnitude = {code[6:3] != 4'd0, code[2:0]};
  endfunction

  function automatic logic [3:0] exponent(input logic [3:0] field);
    exponent = (field == 4'd0) ? 4'd1 : field;
  endfunction

  // Queue tokens from the softmax unit
  kva_slice_fifo #(
    .WIDTH (TOKEN_BITS),
    .DEPTH (TOKEN_DEPTH)
  ) u_tokens (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (token_valid),
    .push_data ({token_weight, token_align, token_rescale, token_clear, token_last, token_read}),
    .pop       (token_pop),
    .head      (head),
    .count     (token_count)
  );

  assign {head_weight, head_align, head_rescale, head_clear, head_last, head_read} = head;

  // Start a pass once the token, its value words and a free partial buffer are there
  assign last_chunk = pass_active && chunk == CHUNK_BITS'(CHUNKS - 1);
  assign word_chunk = chunk[WORD_CHUNK_BITS-1:0];
  assign value_pop = pass_active && pass_read && word_chunk == WORD_CHUNK_BITS'(WORD_CHUNKS - 1);
  assign words_after_pop = value_count - (value_pop ? COUNT_BITS'(1) : '0);
  assign start = (!pass_active || last_chunk) && token_count != '0 && (!head_read || words_after_pop >= COUNT_BITS'(2)) && (!head_last || !partial_busy);
  assign token_pop = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      chunk <= '0;
    end else begin
      if (start) begin
        pass_active <= 1'b1;
        chunk <= '0;
      end else if (last_chunk) begin
        pass_active <= 1'b0;
      end else if (pass_active) begin
        chunk <= chunk + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_weight <= head_weight;
      pass_align <= head_align;
      pass_rescale <= head_rescale;
      pass_clear <= head_clear;
      pass_last <= head_last;
      pass_read <= head_read;
    end
  end

  // Select LANES value elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      select_valid <= pass_active;
      product_valid <= select_valid;
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_values <= pass_read ? value_word[word_chunk*LANES*8 +: LANES*8] : '0;
    select_weight <= pass_weight;
    select_align <= pass_align;
    select_rescale <= pass_rescale;
    select_clear <= pass_clear;
    select_last <= pass_last;
    select_final <= pass_last && last_chunk;
    select_chunk <= chunk;
  end

  // Multiply W by the mantissa; t = (W * Mv) >> (r + 1 - Ev) saturates at 20
  always_ff @(posedge clk) begin
    product_rescale <= select_rescale;
    product_clear <= select_clear;
    product_last <= select_last;
    product_final <= select_final;
    product_chunk <= select_chunk;
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= select_weight * magnitude(select_values[8*lane +: 7]);
      product_negative[lane] <= select_values[8*lane+7];
      if (7'(select_align) + 7'd1 - 7'(exponent(select_values[8*lane+3 +: 4])) >= 7'd20) begin
        product_shift[lane] <= 5'd20;
      end else begin
        product_shift[lane] <= 5'(7'(select_align) + 7'd1 - 7'(exponent(select_values[8*lane+3 +: 4])));
      end
    end
  end

  // Shift the term; a negative term is inverted here and its +1 added at the ring
  always_ff @(posedge clk) begin
    term_rescale <= product_rescale;
    term_clear <= product_clear;
    term_last <= product_last;
    term_final <= product_final;
    term_chunk <= product_chunk;
    for (int lane = 0; lane < LANES; lane++) begin
      term[lane] <= {ACC_BITS{product_negative[lane]}} ^ ACC_BITS'(product[lane] >> product_shift[lane]);
      term_negative[lane] <= product_negative[lane];
    end
  end

  // Rescale the head chunk and add the term in one pass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (term_clear) begin
        rescaled[lane] = '0;
      end else begin
        rescaled[lane] = $signed(ring[0][lane]) >>> term_rescale;
      end
      updated[lane] = rescaled[lane] + term[lane] + ACC_BITS'(term_negative[lane]);
    end
  end

  // Rotate the ring one chunk for every chunk that reaches it
  for (genvar position = 0; position < CHUNKS; position++) begin : g_ring
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (term_valid),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[position])
    );

    logic [LANES-1:0][ACC_BITS-1:0] accumulators;

    if (position == CHUNKS - 1) begin : g_tail
      always_ff @(posedge ring_clk[position]) begin
        accumulators <= updated;
      end
    end else begin : g_body
      always_ff @(posedge ring_clk[position]) begin
        accumulators <= ring[position+1];
      end
    end

    assign ring[position] = accumulators;
  end

  // Copy the last token's results into the partial buffer
  assign partial_write = term_valid && term_last;
  assign partial_group = term_chunk;
  assign partial_data = updated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_done <= 1'b0;
    end else begin
      partial_done <= term_valid && term_final;
    end
  end

endmodule
