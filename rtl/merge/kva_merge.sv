// Merge of the four partial results

module kva_merge (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         ps0_valid,
  output logic         ps0_ready,
  input  logic [191:0] ps0_data,
  input  logic [11:0]  ps0_max,
  input  logic [23:0]  ps0_sum,
  input  logic [13:0]  ps0_aexp,
  input  logic         ps0_empty,

  input  logic         ps1_valid,
  output logic         ps1_ready,
  input  logic [191:0] ps1_data,
  input  logic [11:0]  ps1_max,
  input  logic [23:0]  ps1_sum,
  input  logic [13:0]  ps1_aexp,
  input  logic         ps1_empty,

  input  logic         ps2_valid,
  output logic         ps2_ready,
  input  logic [191:0] ps2_data,
  input  logic [11:0]  ps2_max,
  input  logic [23:0]  ps2_sum,
  input  logic [13:0]  ps2_aexp,
  input  logic         ps2_empty,

  input  logic         ps3_valid,
  output logic         ps3_ready,
  input  logic [191:0] ps3_data,
  input  logic [11:0]  ps3_max,
  input  logic [23:0]  ps3_sum,
  input  logic [13:0]  ps3_aexp,
  input  logic         ps3_empty,

  output logic         mo_valid,
  input  logic         mo_ready,
  output logic [255:0] mo_data,
  output logic         mo_empty
);

endmodule
