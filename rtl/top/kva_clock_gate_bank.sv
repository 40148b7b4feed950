// Bank of clock gates that share one enable, one gate for each group of
// registers, so that each gate clocks few registers and its own clock
// arrives close to theirs

module kva_clock_gate_bank #(
  parameter int GROUPS = 1
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              scan_en,
  output logic [GROUPS-1:0] gated_clk
);

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[group])
    );
  end

endmodule
