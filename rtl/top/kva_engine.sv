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
  // Chains 20 to 22 are stitched by the flow, so their inputs stay open here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [22:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [22:0]  scan_out
);

  // Resets
  logic         core_logic_rst_n;
  logic         partition_rst_n;
  logic         ports_open;
  logic         ring_logic_rst_n;
  logic         q_ready_reg;
  logic         kv_ready_reg;
  logic         o_valid_reg;
  logic         ring_out_valid_reg;

  // Query edge
  logic         q_accept;
  logic         q_accept_beat;
  logic         q_hold_first;
  logic         q_go;
  logic         q_edge_valid;
  logic         q_edge_beat;
  logic [287:0] q_edge_data;

  // Append edge
  logic         kv_accept;
  logic [1:0]   kv_accept_beat;
  logic         kv_hold_first;
  logic         kv_go;
  logic         kv_load;
  logic         kv_load_first;
  logic [1:0]   kv_load_slice;
  logic         kv_edge_valid;
  logic         kv_edge_first;
  logic [1:0]   kv_edge_beat;
  logic [287:0] kv_edge_data;

  // Slice buses
  logic [3:0]   kvs_valid;
  logic         qs_valid;
  logic         qs_beat;
  logic [255:0] qs_data;
  logic [7:0]   qs_scale;
  logic [6:0]   qs_tag;
  logic [15:0]  qs_pos;
  logic         qs_seq;
  logic         qs_slot;
  logic [3:0]   qs_done;
  logic [3:0]   qs_done_slot;
  logic [3:0]   query_done;
  logic [3:0]   query_done_slot;
  logic [1:0]   rel_alloc;
  logic [1:0]   rel_appended;
  logic [1:0]   rel_closed;
  logic [15:0]  rel_first;
  logic [17:0]  rel_bound;

  // Partial results
  logic [3:0]   ps_valid;
  logic [3:0]   ps_ready;
  logic [191:0] ps_data [4];
  logic [11:0]  ps_max [4];
  logic [23:0]  ps_sum [4];
  logic [13:0]  ps_aexp [4];
  logic [3:0]   ps_empty;

  // Merge output
  logic         mo_valid;
  logic         mo_ready;
  logic [255:0] mo_data;
  logic         mo_empty;

  // Scoreboard
  logic         query_first;
  logic [14:0]  query_pair;
  logic [7:0]   query_offset;
  logic         query_hold;
  logic         slot_push;
  logic         slot_value;
  logic         queue_room;
  logic         append_allow;
  logic         set_append_order;
  logic         set_host_order;
  logic         set_short_window;
  logic [20:0]  slot0_state;
  logic [20:0]  slot1_state;

  // Registers and ring
  logic         req_toggle;
  logic         req_write;
  logic [5:0]   req_index;
  logic [31:0]  req_data;
  logic         ack_toggle;
  logic         resp_ok;
  logic [31:0]  resp_data;
  logic         q_enable;
  logic         kv_enable;
  logic         result_taken;
  logic         result_empty;

  kva_reset_ctrl u_reset (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .core_logic_rst_n   (core_logic_rst_n),
    .partition_rst_n    (partition_rst_n),
    .ports_open         (ports_open),
    .ring_logic_rst_n   (ring_logic_rst_n),
    .q_ready_reg        (q_ready_reg),
    .kv_ready_reg       (kv_ready_reg),
    .o_valid_reg        (o_valid_reg),
    .ring_out_valid_reg (ring_out_valid_reg),
    .q_ready            (q_ready),
    .kv_ready           (kv_ready),
    .o_valid            (o_valid),
    .ring_out_valid     (ring_out_valid)
  );

  // Query port
  assign q_hold_first = ~q_enable | query_hold;
  assign q_go = queue_room;

  kva_edge_in #(
    .WIDTH (288),
    .BEATS (2)
  ) u_q_edge (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .port_valid   (q_valid),
    .port_ready   (q_ready),
    .port_data    ({q_seq, q_pos, q_tag, q_scale, q_data}),
    .ready_reg    (q_ready_reg),
    .accept       (q_accept),
    .accept_beat  (q_accept_beat),
    .hold_first   (q_hold_first),
    .go           (q_go),
    // verilator lint_off PINCONNECTEMPTY
    .source_valid (),
    .source_first (),
    .source_beat  (),
    .source_data  (),
    // verilator lint_on PINCONNECTEMPTY
    .edge_valid   (q_edge_valid),
    .edge_beat    (q_edge_beat),
    .edge_data    (q_edge_data)
  );

  kva_query_bcast u_query (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .edge_valid   (q_edge_valid),
    .edge_beat    (q_edge_beat),
    .edge_data    (q_edge_data),
    .room         (queue_room),
    .slot_push    (slot_push),
    .slot_value   (slot_value),
    .qs_valid     (qs_valid),
    .qs_beat      (qs_beat),
    .qs_data      (qs_data),
    .qs_scale     (qs_scale),
    .qs_tag       (qs_tag),
    .qs_pos       (qs_pos),
    .qs_seq       (qs_seq),
    .qs_slot      (qs_slot),
    .qs_done      (qs_done),
    .qs_done_slot (qs_done_slot),
    .done         (query_done),
    .done_slot    (query_done_slot)
  );

  // Append port
  assign kv_hold_first = ~kv_enable;

  kva_append_edge u_kv_edge (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en),
    .ports_open  (ports_open),
    .port_valid  (kv_valid),
    .port_ready  (kv_ready),
    .port_data   ({kv_seq, kv_pos, kv_tag, kv_scale, kv_data}),
    .ready_reg   (kv_ready_reg),
    .accept      (kv_accept),
    .accept_beat (kv_accept_beat),
    .hold_first  (kv_hold_first),
    .go          (kv_go),
    .load        (kv_load),
    .load_first  (kv_load_first),
    .load_slice  (kv_load_slice),
    .edge_valid  (kv_edge_valid),
    .edge_first  (kv_edge_first),
    .edge_beat   (kv_edge_beat),
    .edge_data   (kv_edge_data)
  );

  // Judge a first beat in the edge register and hold it there while it waits
  assign kv_go = ~kv_edge_first | append_allow;

  kva_append_dist u_append (
    .clk        (core_clk),
    .rst_n      (core_logic_rst_n),
    .load       (kv_load),
    .load_first (kv_load_first),
    .load_slice (kv_load_slice),
    .go         (kv_go),
    .kvs_valid  (kvs_valid)
  );

  // Delay a query's first beat by the cycle that an append's first beat spends
  // in the edge register, so that the scoreboard sees both in port order.
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      query_first <= 1'b0;
    end else begin
      query_first <= q_accept & ~q_accept_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    query_pair <= {q_seq, q_tag[6:1], q_pos[15:8]};
    query_offset <= q_pos[7:0];
  end

  // Hazard scoreboard
  kva_scoreboard u_scoreboard (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .query_accept       (query_first),
    .query_pair         (query_pair),
    .query_offset       (query_offset),
    .query_hold         (query_hold),
    .slot_push          (slot_push),
    .slot_value         (slot_value),
    .append_first       (kv_edge_valid & kv_edge_first),
    .append_pair        ({kv_edge_data[287], kv_edge_data[270:265], kv_edge_data[286:279]}),
    .append_offset      (kv_edge_data[278:271]),
    .append_allow       (append_allow),
    .append_last_leaves (kv_edge_valid & (kv_edge_beat == 2'd3)),
    .done               (query_done),
    .done_slot          (query_done_slot),
    .rel_alloc          (rel_alloc),
    .rel_appended       (rel_appended),
    .rel_closed         (rel_closed),
    .rel_first          (rel_first),
    .rel_bound          (rel_bound),
    .set_append_order   (set_append_order),
    .set_host_order     (set_host_order),
    .set_short_window   (set_short_window),
    .slot0_state        (slot0_state),
    .slot1_state        (slot1_state)
  );

  // Output port
  kva_edge_out u_o_edge (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .mo_valid     (mo_valid),
    .mo_ready     (mo_ready),
    .mo_data      (mo_data),
    .mo_empty     (mo_empty),
    .valid_reg    (o_valid_reg),
    .o_valid      (o_valid),
    .o_ready      (o_ready),
    .o_data       (o_data),
    .result_taken (result_taken),
    .result_empty (result_empty)
  );

  // Registers and ring
  kva_regfile u_regs (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_index        (req_index),
    .req_data         (req_data),
    .ack_toggle       (ack_toggle),
    .resp_ok          (resp_ok),
    .resp_data        (resp_data),
    .token_accepted   (kv_accept & (kv_accept_beat == 2'd3)),
    .query_accepted   (q_accept & q_accept_beat),
    .result_taken     (result_taken),
    .result_empty     (result_empty),
    .kv_stalled       (kv_valid & ~kv_ready),
    .set_append_order (set_append_order),
    .set_host_order   (set_host_order),
    .set_short_window (set_short_window),
    .slot0_state      (slot0_state),
    .slot1_state      (slot1_state),
    .q_enable         (q_enable),
    .kv_enable        (kv_enable)
  );

  kva_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_logic_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .out_valid_reg  (ring_out_valid_reg),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_data       (req_data),
    .ack_toggle     (ack_toggle),
    .resp_ok        (resp_ok),
    .resp_data      (resp_data)
  );

  // Slices
  kva_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .kvs_valid    (kvs_valid[0]),
    .kvs_beat     (kv_edge_beat),
    .kvs_data     (kv_edge_data[255:0]),
    .kvs_scale    (kv_edge_data[263:256]),
    .kvs_tag      (kv_edge_data[270:264]),
    .kvs_pos      (kv_edge_data[286:271]),
    .kvs_seq      (kv_edge_data[287]),
    .qs_valid     (qs_valid),
    .qs_beat      (qs_beat),
    .qs_data      (qs_data),
    .qs_scale     (qs_scale),
    .qs_tag       (qs_tag),
    .qs_pos       (qs_pos),
    .qs_seq       (qs_seq),
    .qs_slot      (qs_slot),
    .qs_done      (qs_done[0]),
    .qs_done_slot (qs_done_slot[0]),
    .rel_alloc    (rel_alloc),
    .rel_appended (rel_appended),
    .rel_closed   (rel_closed),
    .rel_first    (rel_first),
    .rel_bound    (rel_bound),
    .ps_valid     (ps_valid[0]),
    .ps_ready     (ps_ready[0]),
    .ps_data      (ps_data[0]),
    .ps_max       (ps_max[0]),
    .ps_sum       (ps_sum[0]),
    .ps_aexp      (ps_aexp[0]),
    .ps_empty     (ps_empty[0])
  );

  kva_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .kvs_valid    (kvs_valid[1]),
    .kvs_beat     (kv_edge_beat),
    .kvs_data     (kv_edge_data[255:0]),
    .kvs_scale    (kv_edge_data[263:256]),
    .kvs_tag      (kv_edge_data[270:264]),
    .kvs_pos      (kv_edge_data[286:271]),
    .kvs_seq      (kv_edge_data[287]),
    .qs_valid     (qs_valid),
    .qs_beat      (qs_beat),
    .qs_data      (qs_data),
    .qs_scale     (qs_scale),
    .qs_tag       (qs_tag),
    .qs_pos       (qs_pos),
    .qs_seq       (qs_seq),
    .qs_slot      (qs_slot),
    .qs_done      (qs_done[1]),
    .qs_done_slot (qs_done_slot[1]),
    .rel_alloc    (rel_alloc),
    .rel_appended (rel_appended),
    .rel_closed   (rel_closed),
    .rel_first    (rel_first),
    .rel_bound    (rel_bound),
    .ps_valid     (ps_valid[1]),
    .ps_ready     (ps_ready[1]),
    .ps_data      (ps_data[1]),
    .ps_max       (ps_max[1]),
    .ps_sum       (ps_sum[1]),
    .ps_aexp      (ps_aexp[1]),
    .ps_empty     (ps_empty[1])
  );

  kva_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .kvs_valid    (kvs_valid[2]),
    .kvs_beat     (kv_edge_beat),
    .kvs_data     (kv_edge_data[255:0]),
    .kvs_scale    (kv_edge_data[263:256]),
    .kvs_tag      (kv_edge_data[270:264]),
    .kvs_pos      (kv_edge_data[286:271]),
    .kvs_seq      (kv_edge_data[287]),
    .qs_valid     (qs_valid),
    .qs_beat      (qs_beat),
    .qs_data      (qs_data),
    .qs_scale     (qs_scale),
    .qs_tag       (qs_tag),
    .qs_pos       (qs_pos),
    .qs_seq       (qs_seq),
    .qs_slot      (qs_slot),
    .qs_done      (qs_done[2]),
    .qs_done_slot (qs_done_slot[2]),
    .rel_alloc    (rel_alloc),
    .rel_appended (rel_appended),
    .rel_closed   (rel_closed),
    .rel_first    (rel_first),
    .rel_bound    (rel_bound),
    .ps_valid     (ps_valid[2]),
    .ps_ready     (ps_ready[2]),
    .ps_data      (ps_data[2]),
    .ps_max       (ps_max[2]),
    .ps_sum       (ps_sum[2]),
    .ps_aexp      (ps_aexp[2]),
    .ps_empty     (ps_empty[2])
  );

  kva_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .kvs_valid    (kvs_valid[3]),
    .kvs_beat     (kv_edge_beat),
    .kvs_data     (kv_edge_data[255:0]),
    .kvs_scale    (kv_edge_data[263:256]),
    .kvs_tag      (kv_edge_data[270:264]),
    .kvs_pos      (kv_edge_data[286:271]),
    .kvs_seq      (kv_edge_data[287]),
    .qs_valid     (qs_valid),
    .qs_beat      (qs_beat),
    .qs_data      (qs_data),
    .qs_scale     (qs_scale),
    .qs_tag       (qs_tag),
    .qs_pos       (qs_pos),
    .qs_seq       (qs_seq),
    .qs_slot      (qs_slot),
    .qs_done      (qs_done[3]),
    .qs_done_slot (qs_done_slot[3]),
    .rel_alloc    (rel_alloc),
    .rel_appended (rel_appended),
    .rel_closed   (rel_closed),
    .rel_first    (rel_first),
    .rel_bound    (rel_bound),
    .ps_valid     (ps_valid[3]),
    .ps_ready     (ps_ready[3]),
    .ps_data      (ps_data[3]),
    .ps_max       (ps_max[3]),
    .ps_sum       (ps_sum[3]),
    .ps_aexp      (ps_aexp[3]),
    .ps_empty     (ps_empty[3])
  );

  // Merge
  kva_merge u_merge (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .ps0_valid  (ps_valid[0]),
    .ps0_ready  (ps_ready[0]),
    .ps0_data   (ps_data[0]),
    .ps0_max    (ps_max[0]),
    .ps0_sum    (ps_sum[0]),
    .ps0_aexp   (ps_aexp[0]),
    .ps0_empty  (ps_empty[0]),
    .ps1_valid  (ps_valid[1]),
    .ps1_ready  (ps_ready[1]),
    .ps1_data   (ps_data[1]),
    .ps1_max    (ps_max[1]),
    .ps1_sum    (ps_sum[1]),
    .ps1_aexp   (ps_aexp[1]),
    .ps1_empty  (ps_empty[1]),
    .ps2_valid  (ps_valid[2]),
    .ps2_ready  (ps_ready[2]),
    .ps2_data   (ps_data[2]),
    .ps2_max    (ps_max[2]),
    .ps2_sum    (ps_sum[2]),
    .ps2_aexp   (ps_aexp[2]),
    .ps2_empty  (ps_empty[2]),
    .ps3_valid  (ps_valid[3]),
    .ps3_ready  (ps_ready[3]),
    .ps3_data   (ps_data[3]),
    .ps3_max    (ps_max[3]),
    .ps3_sum    (ps_sum[3]),
    .ps3_aexp   (ps_aexp[3]),
    .ps3_empty  (ps_empty[3]),
    .mo_valid   (mo_valid),
    .mo_ready   (mo_ready),
    .mo_data    (mo_data),
    .mo_empty   (mo_empty)
  );

  // The flow stitches the top's own chains
  assign scan_out[22:20] = '0;

endmodule
