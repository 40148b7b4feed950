// Attention engine top

module kva_engine (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,
  input  logic [7:0]   q_scale,
  input  logic [6:0]   q_tag,
  input  logic [15:0]  q_pos,
  input  logic         q_seq,

  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,
  input  logic [7:0]   kv_scale,
  input  logic [6:0]   kv_tag,
  input  logic [15:0]  kv_pos,
  input  logic         kv_seq,

  output logic         o_valid,
  input  logic         o_ready,
  output logic [255:0] o_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

endmodule
