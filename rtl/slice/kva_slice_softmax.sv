// Online softmax

module kva_slice_softmax (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               score_valid,
  input  logic [19:0]        score,
  input  logic               score_match,
  input  logic [7:0]         score_value_scale,
  input  logic               score_first,
  input  logic               score_last,
  input  logic               score_read,

  output logic               token_valid,
  output logic [15:0]        token_weight,
  output logic [5:0]         token_align,
  output logic [4:0]         token_rescale,
  output logic               token_clear,
  output logic               token_last,
  output logic               token_read,

  output logic [11:0]        final_max,
  output logic [23:0]        final_sum,
  output logic [13:0]        final_aexp,
  output logic               final_empty
);

  // Running state of the query being swept
  logic                seen;
  logic signed [11:0]  maximum;
  logic signed [13:0]  aexp;
  logic [23:0]         sum;

  // Weight and exponent
  logic                lookup_valid;
  logic signed [11:0]  lookup_integer;
  logic [15:0]         lookup_weight;
  logic signed [13:0]  lookup_exponent;
  logic                lookup_match;
  logic                lookup_first;
  logic                lookup_last;
  logic                lookup_read;
  logic [15:0]         table_weight;

  // Compare with the running maximum and exponent
  logic                seen_before;
  logic                first_token;
  logic                max_rises;
  logic signed [12:0]  max_up;
  logic signed [12:0]  max_down;
  logic [4:0]          max_gap;
  logic                exp_rises;
  logic signed [14:0]  exp_up;
  logic signed [14:0]  exp_down;
  logic                compare_valid;
  logic                compare_first_token;
  logic                compare_rises;
  logic [4:0]          compare_gap;
  logic [15:0]         compare_weight;
  logic [5:0]          compare_align;
  logic [4:0]          compare_rescale;
  logic                compare_match;
  logic                compare_first;
  logic                compare_last;
  logic                compare_read;

  // Align the sum and the weight
  logic                align_valid;
  logic [23:0]         sum_part;
  logic [23:0]         weight_part;
  logic [15:0]         align_weight;
  logic [5:0]          align_align;
  logic [4:0]          align_rescale;
  logic                align_match;
  logic                align_first;
  logic                align_last;
  logic                align_read;
  logic [23:0]         next_sum;

  kva_exp2_table u_table (
    .fraction (score[7:0]),
    .weight   (table_weight)
  );

  // Look up the weight and form e = I + Sv
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      lookup_integer <= score[19:8];
      lookup_weight <= table_weight;
      lookup_exponent <= 14'($signed(score[19:8])) + 14'(score_value_scale);
      lookup_match <= score_match;
      lookup_first <= score_first;
      lookup_last <= score_last;
      lookup_read <= score_read;
    end
  end

  // Compare with M and A, then update them
  assign seen_before = seen && !lookup_first;
  assign first_token = lookup_match && !seen_before;
  assign max_rises = lookup_integer > maximum;
  assign max_up = 13'(lookup_integer) - 13'(maximum);
  assign max_down = 13'(maximum) - 13'(lookup_integer);
  assign exp_rises = lookup_exponent > aexp;
  assign exp_up = 15'(lookup_exponent) - 15'(aexp);
  assign exp_down = 15'(aexp) - 15'(lookup_exponent);

  // Shifts of 24 or more clear S and W, so the gap saturates at 24
  always_comb begin
    if (max_rises) begin
      max_gap = (max_up >= 13'sd24) ? 5'd24 : 5'(max_up);
    end else begin
      max_gap = (max_down >= 13'sd24) ? 5'd24 : 5'(max_down);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      seen <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
      if (lookup_valid) begin
        seen <= seen_before || lookup_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_match && (first_token || max_rises)) begin
      maximum <= lookup_integer;
    end
    if (lookup_valid && lookup_match && (first_token || exp_rises)) begin
      aexp <= lookup_exponent;
    end
  end

  // An accumulator shift of 24 or more leaves only the sign, and a term
  // aligned by 34 or more is zero, so d and r saturate there.
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_first_token <= first_token;
      compare_rises <= max_rises;
      compare_gap <= max_gap;
      compare_weight <= lookup_weight;
      compare_match <= lookup_match;
      compare_first <= lookup_first;
      compare_last <= lookup_last;
      compare_read <= lookup_read;
      if (!lookup_match || first_token || !exp_rises) begin
        compare_rescale <= 5'd0;
      end else if (exp_up >= 15'sd24) begin
        compare_rescale <= 5'd24;
      end else begin
        compare_rescale <= 5'(exp_up);
      end
      if (first_token || exp_rises) begin
        compare_align <= 6'd17;
      end else if (exp_down >= 15'sd17) begin
        compare_align <= 6'd34;
      end else begin
        compare_align <= 6'd17 + 6'(exp_down);
      end
    end
  end

  // Shift whichever of S and W has the smaller exponent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      if (compare_first_token) begin
        sum_part <= 24'd0;
        weight_part <= 24'(compare_weight);
      end else if (compare_rises) begin
        sum_part <= sum >> compare_gap;
        weight_part <= 24'(compare_weight);
      end else begin
        sum_part <= sum;
        weight_part <= 24'(compare_weight) >> compare_gap;
      end
      align_weight <= compare_match ? compare_weight : 16'd0;
      align_align <= compare_align;
      align_rescale <= compare_rescale;
      align_match <= compare_match;
      align_first <= compare_first;
      align_last <= compare_last;
      align_read <= compare_read;
    end
  end

  // Add into S and pass the token to the PV unit
  assign next_sum = sum_part + weight_part;

  always_ff @(posedge clk) begin
    if (align_valid && align_match) begin
      sum <= next_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      token_weight <= align_weight;
      token_align <= align_align;
      token_rescale <= align_rescale;
      token_clear <= align_first;
      token_last <= align_last;
      token_read <= align_read;
    end
  end

  // Keep the partial state of the last row until the PV pass ends
  always_ff @(posedge clk) begin
    if (align_valid && align_last) begin
      final_empty <= !seen;
      final_max <= seen ? maximum : 12'sd0;
      final_aexp <= seen ? aexp : 14'sd0;
      if (!seen) begin
        final_sum <= 24'd0;
      end else if (align_match) begin
        final_sum <= next_sum;
      end else begin
        final_sum <= sum;
      end
    end
  end

endmodule
