// Per-query merge context

module kva_merge_context (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [3:0][11:0]  slice_max,
  input  logic [3:0][23:0]  slice_sum,
  input  logic [3:0][13:0]  slice_aexp,
  input  logic [3:0]        slice_empty,

  output logic [3:0]        walk_empty,
  output logic [3:0][4:0]   walk_shift,
  output logic              query_empty,
  output logic              query_empty_valid,
  output logic              divide_start,
  output logic [25:0]       divisor,
  output logic [15:0]       exponent_base
);

  logic [6:0]        stage_valid;

  logic [1:0]        pair_max_upper;
  logic [1:0]        pair_aexp_upper;
  logic [1:0][11:0]  pair_max;
  logic [1:0][13:0]  pair_aexp;
  logic [1:0]        pair_found;
  logic              final_max_upper;
  logic              final_aexp_upper;
  logic [11:0]       max_all;
  logic [13:0]       aexp_all;

  logic [3:0][12:0]  max_gap;
  logic [3:0][14:0]  aexp_gap;
  logic [3:0][4:0]   sum_shift;
  logic [3:0][4:0]   aexp_shift;
  logic [3:0][23:0]  sum_aligned;
  logic [15:0]       exponent_gap;

  logic [3:0][23:0]  shifted_sum;
  logic [15:0]       base_before;

  logic [3:0][25:0]  wide_sum;
  logic [25:0]       first_sum;
  logic [25:0]       first_carry;
  logic [25:0]       second_sum;
  logic [25:0]       second_carry;
  logic [25:0]       total;

  logic [25:0]       total_q;
  logic [4:0]        lead_position;
  logic [4:0]        lead;

  // Step the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], start};
    end
  end

  assign query_empty_valid = stage_valid[1];
  assign divide_start = stage_valid[6];

  // Maxima of the two pairs, ignoring empty partials
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_max_upper[pair] = slice_empty[2*pair] | (~slice_empty[2*pair+1] & ($signed(slice_max[2*pair+1]) > $signed(slice_max[2*pair])));
    assign pair_aexp_upper[pair] = slice_empty[2*pair] | (~slice_empty[2*pair+1] & ($signed(slice_aexp[2*pair+1]) > $signed(slice_aexp[2*pair])));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_empty <= slice_empty;
      for (int pair = 0; pair < 2; pair++) begin
        pair_max[pair] <= pair_max_upper[pair] ? slice_max[2*pair+1] : slice_max[2*pair];
        pair_aexp[pair] <= pair_aexp_upper[pair] ? slice_aexp[2*pair+1] : slice_aexp[2*pair];
        pair_found[pair] <= ~(slice_empty[2*pair] & slice_empty[2*pair+1]);
      end
    end
  end

  // Maxima over all four
  assign final_max_upper = ~pair_found[0] | (pair_found[1] & ($signed(pair_max[1]) > $signed(pair_max[0])));
  assign final_aexp_upper = ~pair_found[0] | (pair_found[1] & ($signed(pair_aexp[1]) > $signed(pair_aexp[0])));

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      max_all <= final_max_upper ? pair_max[1] : pair_max[0];
      aexp_all <= final_aexp_upper ? pair_aexp[1] : pair_aexp[0];
      query_empty <= ~(pair_found[0] | pair_found[1]);
    end
  end

  // Alignment shifts, saturated at 31
  for (genvar slice = 0; slice < 4; slice++) begin : g_shift
    assign max_gap[slice] = {max_all[11], max_all} - {slice_max[slice][11], slice_max[slice]};
    assign aexp_gap[slice] = {aexp_all[13], aexp_all} - {slice_aexp[slice][13], slice_aexp[slice]};
    assign sum_shift[slice] = (max_gap[slice][12:5] != '0) ? 5'd31 : max_gap[slice][4:0];
    assign aexp_shift[slice] = (aexp_gap[slice][14:5] != '0) ? 5'd31 : aexp_gap[slice][4:0];
    assign sum_aligned[slice] = slice_empty[slice] ? '0 : slice_sum[slice] >> sum_shift[slice];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      walk_shift <= aexp_shift;
      exponent_gap <= {{2{aexp_all[13]}}, aexp_all} - {{4{max_all[11]}}, max_all};
    end
  end

  // Align the sums
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      shifted_sum <= sum_aligned;
      base_before <= exponent_gap - 16'd19;
    end
  end

  // Add the four sums, one carry-propagate adder
  for (genvar slice = 0; slice < 4; slice++) begin : g_wide
    assign wide_sum[slice] = 26'(shifted_sum[slice]);
  end

  assign first_sum = wide_sum[0] ^ wide_sum[1] ^ wide_sum[2];
  assign first_carry = ((wide_sum[0] & wide_sum[1]) | (wide_sum[0] & wide_sum[2]) | (wide_sum[1] & wide_sum[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ wide_sum[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & wide_sum[3]) | (first_carry & wide_sum[3])) << 1;
  assign total = second_sum + second_carry;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      total_q <= total;
    end
  end

  // Find the leading one of the sum
  kva_merge_lead_one #(
    .WIDTH         (26),
    .POSITION_BITS (5)
  ) u_sum_lead (
    .value    (total_q),
    .position (lead_position)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      lead <= lead_position;
    end
  end

  // Normalize the divisor
  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      divisor <= total_q << (5'd25 - lead);
      exponent_base <= base_before - 16'(lead);
    end
  end

endmodule
