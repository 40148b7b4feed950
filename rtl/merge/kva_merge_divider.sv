// Reciprocal of the normalized sum

module kva_merge_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [25:0] divisor,
  output logic        done,
  output logic [27:0] quotient
);

  logic        busy;
  logic [4:0]  step;
  logic [25:0] divisor_q;
  logic [25:0] remainder;
  logic [26:0] shifted;
  // Bit 26 of a kept difference is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        borrow;

  // Step control, 28 quotient bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 5'd0;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd27;
      end else if (busy) begin
        busy <= step != 5'd0;
        step <= step - 5'd1;
      end
    end
  end

  // Restoring division of 2^52, whose top part 2^24 is below every divisor
  assign shifted = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor_q};
  assign borrow = difference[27];

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= 26'd1 << 24;
    end else if (busy) begin
      remainder <= borrow ? shifted[25:0] : difference[25:0];
      quotient <= {quotient[26:0], ~borrow};
    end
  end

endmodule
