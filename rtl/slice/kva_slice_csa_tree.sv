// Carry-save adder tree

module kva_slice_csa_tree #(
  parameter int INPUTS = 3,
  parameter int WIDTH = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  localparam int GROUPS = INPUTS / 3;
  localparam int REST = INPUTS % 3;
  localparam int OUTPUTS = 2 * GROUPS + REST;

  // Compress groups of three into two and recurse until two remain
  if (INPUTS == 1) begin : g_single
    assign sum = operands[0];
    assign carry = '0;
  end else if (INPUTS == 2) begin : g_pair
    assign sum = operands[0];
    assign carry = operands[1];
  end else begin : g_level
    logic [OUTPUTS-1:0][WIDTH-1:0] reduced;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = operands[3*group];
      assign second = operands[3*group+1];
      assign third = operands[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign reduced[2*GROUPS+rest] = operands[3*GROUPS+rest];
    end

    kva_slice_csa_tree #(
      .INPUTS (OUTPUTS),
      .WIDTH  (WIDTH)
    ) u_next (
      .operands (reduced),
      .sum      (sum),
      .carry    (carry)
    );
  end

endmodule
