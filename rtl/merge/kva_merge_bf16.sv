// Normalization and BF16 rounding

module kva_merge_bf16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        product_valid,
  input  logic [53:0] product,
  input  logic        product_negative,
  input  logic        product_zero,
  input  logic [15:0] exponent_base,

  output logic        result_valid,
  output logic [15:0] result
);

  logic [5:0]  lead_position;

  logic        lead_valid;
  logic        lead_clk;
  logic [5:0]  lead;
  logic [53:0] lead_product;
  logic        lead_negative;
  logic        lead_zero;

  logic [62:0] normalized;
  logic        split_valid;
  logic        split_clk;
  logic [6:0]  fraction;
  logic        round_bit;
  logic        sticky_bit;
  logic [15:0] exponent;
  logic        split_negative;
  logic        split_zero;

  logic        round_up;
  logic [7:0]  rounded;
  logic [7:0]  exponent_next;
  logic        overflow;
  logic        underflow;
  logic        result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      split_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lead_valid <= product_valid;
      split_valid <= lead_valid;
      result_valid <= split_valid;
    end
  end

  // Find the leading one of the product
  kva_merge_lead_one #(
    .WIDTH         (54),
    .POSITION_BITS (6)
  ) u_product_lead (
    .value    (product),
    .position (lead_position)
  );

  kva_clock_gate u_lead_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead <= lead_position;
    lead_product <= product;
    lead_negative <= product_negative;
    lead_zero <= product_zero;
  end

  // Move the leading one to bit 63, dropping it, and form the exponent
  assign normalized = 63'({10'b0, lead_product} << ~lead);

  kva_clock_gate u_split_gate (
    .clk       (clk),
    .enable    (lead_valid),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  always_ff @(posedge split_clk) begin
    fraction <= normalized[62:56];
    round_bit <= normalized[55];
    sticky_bit <= |normalized[54:0];
    exponent <= exponent_base + 16'(lead);
    split_negative <= lead_negative;
    split_zero <= lead_zero;
  end

  // Round to nearest even. Bit 63 is the hidden one, so a carry out of the
  // fraction moves the exponent up by one and the range checks are taken
  // against 254 and -1 instead.
  assign round_up = round_bit & (sticky_bit | fraction[0]);
  assign rounded = {1'b0, fraction} + 8'(round_up);
  assign exponent_next = exponent[7:0] + 8'(rounded[7]);
  assign overflow = rounded[7] ? $signed(exponent) >= 16'sd254 : $signed(exponent) >= 16'sd255;
  assign underflow = rounded[7] ? $signed(exponent) <= -16'sd1 : $signed(exponent) <= 16'sd0;

  kva_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (split_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (split_zero) begin
      result <= 16'h0000;
    end else if (overflow) begin
      result <= {split_negative, 8'hff, 7'h00};
    end else if (underflow) begin
      result <= {split_negative, 15'h0000};
    end else begin
      result <= {split_negative, exponent_next, rounded[6:0]};
    end
  end

endmodule
