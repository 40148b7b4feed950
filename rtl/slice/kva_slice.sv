// Attention slice

module kva_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         kvs_valid,
  input  logic [1:0]   kvs_beat,
  input  logic [255:0] kvs_data,
  input  logic [7:0]   kvs_scale,
  input  logic [6:0]   kvs_tag,
  input  logic [15:0]  kvs_pos,
  input  logic         kvs_seq,

  input  logic         qs_valid,
  input  logic         qs_beat,
  input  logic [255:0] qs_data,
  input  logic [7:0]   qs_scale,
  input  logic [6:0]   qs_tag,
  input  logic [15:0]  qs_pos,
  input  logic         qs_seq,
  input  logic         qs_slot,
  output logic         qs_done,
  output logic         qs_done_slot,

  input  logic [1:0]   rel_alloc,
  input  logic [1:0]   rel_appended,
  input  logic [1:0]   rel_closed,
  input  logic [15:0]  rel_first,
  input  logic [17:0]  rel_bound,

  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [191:0] ps_data,
  output logic [11:0]  ps_max,
  output logic [23:0]  ps_sum,
  output logic [13:0]  ps_aexp,
  output logic         ps_empty
);

endmodule
