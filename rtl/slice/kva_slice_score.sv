// Score conversion

module kva_slice_score (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dot_valid,
  input  logic signed [42:0] dot,
  input  logic               dot_match,
  input  logic [5:0]         dot_shift,
  input  logic [7:0]         dot_value_scale,
  input  logic               dot_first,
  input  logic               dot_last,
  input  logic               dot_read,

  output logic               score_valid,
  output logic [19:0]        score,
  output logic               score_match,
  output logic [7:0]         score_value_scale,
  output logic               score_first,
  output logic               score_last,
  output logic               score_read
);

  logic               shifted_valid;
  logic signed [62:0] shifted;
  logic               shifted_match;
  logic [7:0]         shifted_value_scale;
  logic               shifted_first;
  logic               shifted_last;
  logic               shifted_read;
  logic               fits;

  // Place D at bit 20 and shift right, which covers both shift directions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= dot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dot_valid) begin
      shifted <= $signed({dot, 20'd0}) >>> dot_shift;
      shifted_match <= dot_match;
      shifted_value_scale <= dot_value_scale;
      shifted_first <= dot_first;
      shifted_last <= dot_last;
      shifted_read <= dot_read;
    end
  end

  // Saturate to 20 bits
  assign fits = (&shifted[62:19]) || !(|shifted[62:19]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      if (fits) begin
        score <= shifted[19:0];
      end else if (shifted[62]) begin
        score <= 20'h80000;
      end else begin
        score <= 20'h7ffff;
      end
      score_match <= shifted_match;
      score_value_scale <= shifted_value_scale;
      score_first <= shifted_first;
      score_last <= shifted_last;
      score_read <= shifted_read;
    end
  end

endmodule
