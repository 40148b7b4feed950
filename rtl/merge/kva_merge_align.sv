// Accumulator alignment and four-way sum

module kva_merge_align (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              walk,
  input  logic [2:0]        element,
  input  logic [3:0][191:0] beat_data,
  input  logic [3:0][4:0]   walk_shift,
  input  logic [3:0]        walk_empty,

  output logic              total_valid,
  output logic [25:0]       total
);

  logic [3:0][23:0] accumulator;
  logic signed [25:0] extended [4];
  logic signed [25:0] shifted [4];
  logic [3:0][25:0] term;
  logic [3:0][25:0] term_q;
  logic             term_valid;
  logic             term_clk;
  logic             total_clk;
  logic [25:0]      first_sum;
  logic [25:0]      first_carry;
  logic [25:0]      second_sum;
  logic [25:0]      second_carry;

  // Pick the element and shift it into the common exponent
  for (genvar slice = 0; slice < 4; slice++) begin : g_term
    assign accumulator[slice] = beat_data[slice][24*element +: 24];
    assign extended[slice] = {{2{accumulator[slice][23]}}, accumulator[slice]};
    assign shifted[slice] = extended[slice] >>> walk_shift[slice];
    assign term[slice] = walk_empty[slice] ? '0 : shifted[slice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      term_valid <= walk;
      total_valid <= term_valid;
    end
  end

  kva_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (walk),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_q <= term;
  end

  // Add the four terms, one carry-propagate adder
  assign first_sum = term_q[0] ^ term_q[1] ^ term_q[2];
  assign first_carry = ((term_q[0] & term_q[1]) | (term_q[0] & term_q[2]) | (term_q[1] & term_q[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ term_q[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & term_q[3]) | (first_carry & term_q[3])) << 1;

  kva_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (term_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= second_sum + second_carry;
  end

endmodule
