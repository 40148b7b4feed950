// Element times reciprocal

module kva_merge_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        total_valid,
  input  logic [25:0] total,
  input  logic [27:0] reciprocal,

  output logic        product_valid,
  output logic [53:0] product,
  output logic        product_negative,
  output logic        product_zero
);

  logic        negative;
  logic [25:0] magnitude;
  logic [53:0] row    [27];
  logic [53:0] level1 [18];
  logic [53:0] level2 [12];
  logic [53:0] level3 [8];
  logic [53:0] level4 [6];
  logic [53:0] level5 [4];
  logic [53:0] level6 [3];
  logic [53:0] level7 [2];

  logic        saved_valid;
  logic [53:0] saved_sum;
  logic [53:0] saved_carry;
  logic        saved_negative;
  logic        saved_zero;
  logic        saved_clk;
  logic        product_clk;

  function automatic logic [53:0] carry_of(input logic [53:0] a, input logic [53:0] b, input logic [53:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form the rows of |total| * reciprocal. A negative total enters as its
  // one's complement, and the extra last row adds the missing reciprocal.
  assign negative = total[25];
  assign magnitude = total ^ {26{negative}};

  always_comb begin
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      row[bit_index] = magnitude[bit_index] ? 54'(reciprocal) << bit_index : '0;
    end
    row[26] = negative ? 54'(reciprocal) : '0;
  end

  // Reduce 27 rows to two in carry-save form
  always_comb begin
    for (int group = 0; group < 9; group++) begin
      level1[2*group] = row[3*group] ^ row[3*group+1] ^ row[3*group+2];
      level1[2*group+1] = carry_of(row[3*group], row[3*group+1], row[3*group+2]);
    end

    for (int group = 0; group < 6; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = carry_of(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    for (int group = 0; group < 4; group++) begin
      level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = carry_of(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end

    for (int group = 0; group < 2; group++) begin
      level4[2*group] = level3[3*group] ^ level3[3*group+1] ^ level3[3*group+2];
      level4[2*group+1] = carry_of(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];

    for (int group = 0; group < 2; group++) begin
      level5[2*group] = level4[3*group] ^ level4[3*group+1] ^ level4[3*group+2];
      level5[2*group+1] = carry_of(level4[3*group], level4[3*group+1], level4[3*group+2]);
    end

    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = carry_of(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];

    level7[0] = level6[0] ^ level6[1] ^ level6[2];
    level7[1] = carry_of(level6[0], level6[1], level6[2]);
  end

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      saved_valid <= total_valid;
      product_valid <= saved_valid;
    end
  end

  kva_clock_gate u_saved_gate (
    .clk       (clk),
    .enable    (total_valid),
    .scan_en   (scan_en),
    .gated_clk (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_sum <= level7[0];
    saved_carry <= level7[1];
    saved_negative <= negative;
    saved_zero <= total == '0;
  end

  // Final add
  kva_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (saved_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= saved_sum + saved_carry;
    product_negative <= saved_negative;
    product_zero <= saved_zero;
  end

endmodule
