// Merge datapath

module kva_merge_datapath (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              beat_taken,
  input  logic [3:0][191:0] beat_data,
  input  logic [3:0][11:0]  beat_max,
  input  logic [3:0][23:0]  beat_sum,
  input  logic [3:0][13:0]  beat_aexp,
  input  logic [3:0]        beat_empty,
  output logic              request,

  input  logic              place_free,
  output logic              query_empty,
  output logic              query_empty_valid,
  output logic              result_valid,
  output logic [15:0]       result
);

  logic              query_active;
  logic              context_ready;
  logic [3:0]        beats_landed;
  logic [5:0]        element_count;
  logic              walk;
  logic              query_start;
  logic              last_element;
  logic [6:0]        element_next;
  logic [6:0]        beat_end;

  logic [3:0]        walk_empty;
  logic [3:0][4:0]   walk_shift;
  logic              divide_start;
  logic [25:0]       divisor;
  logic [15:0]       exponent_base;
  logic              divide_done;
  logic [27:0]       quotient;
  logic [27:0]       reciprocal;
  logic [15:0]       exponent_active;

  logic              total_valid;
  logic [25:0]       total;
  logic              product_valid;
  logic [53:0]       product;
  logic              product_negative;
  logic              product_zero;

  // Walk one element per cycle once the reciprocal is ready. The beat in the
  // input registers is walked from the cycle it lands.
  assign query_start = beat_taken & ~query_active;
  assign walk = query_active & context_ready & (beat_taken | (beats_landed > {1'b0, element_count[5:3]}));
  assign last_element = walk & (element_count == 6'd63);

  // Ask for the next beat once the current one is on its last element. No
  // request is made while a beat lands, before the counts have caught up.
  assign element_next = {1'b0, element_count} + 7'(walk);
  assign beat_end = {beats_landed, 3'b000} - 7'd1;
  assign request = ~beat_taken & (query_active ? context_ready & (beats_landed != 4'd8) & (element_next >= beat_end) : place_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_active <= 1'b0;
      context_ready <= 1'b0;
      beats_landed <= '0;
      element_count <= '0;
    end else begin
      if (query_start) begin
        query_active <= 1'b1;
        beats_landed <= 4'd1;
      end else if (beat_taken) begin
        beats_landed <= beats_landed + 4'd1;
      end
      if (last_element) begin
        query_active <= 1'b0;
      end
      if (divide_done) begin
        context_ready <= 1'b1;
      end else if (last_element) begin
        context_ready <= 1'b0;
      end
      if (walk) begin
        element_count <= element_count + 6'd1;
      end
    end
  end

  // Maxima, shifts and divisor of each query
  kva_merge_context u_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (query_start),
    .slice_max         (beat_max),
    .slice_sum         (beat_sum),
    .slice_aexp        (beat_aexp),
    .slice_empty       (beat_empty),
    .walk_empty        (walk_empty),
    .walk_shift        (walk_shift),
    .query_empty       (query_empty),
    .query_empty_valid (query_empty_valid),
    .divide_start      (divide_start),
    .divisor           (divisor),
    .exponent_base     (exponent_base)
  );

  kva_merge_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // Hold the reciprocal and exponent for the whole walk
  always_ff @(posedge clk) begin
    if (divide_done) begin
      reciprocal <= quotient;
      exponent_active <= exponent_base;
    end
  end

  // Element pipeline
  kva_merge_align u_align (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .walk        (walk),
    .element     (element_count[2:0]),
    .beat_data   (beat_data),
    .walk_shift  (walk_shift),
    .walk_empty  (walk_empty),
    .total_valid (total_valid),
    .total       (total)
  );

  kva_merge_multiplier u_multiplier (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .total_valid      (total_valid),
    .total            (total),
    .reciprocal       (reciprocal),
    .product_valid    (product_valid),
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (product_zero)
  );

  kva_merge_bf16 u_bf16 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .product_valid    (product_valid),
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (product_zero),
    .exponent_base    (exponent_active),
    .result_valid     (result_valid),
    .result           (result)
  );

endmodule
