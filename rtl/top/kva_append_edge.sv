// Append edge register with skid buffer

module kva_append_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,

  input  logic         port_valid,
  input  logic         port_ready,
  input  logic [287:0] port_data,
  output logic         ready_reg,
  output logic         accept,
  output logic [1:0]   accept_beat,

  input  logic         hold_first,
  input  logic         go,
  output logic         load,
  output logic         load_first,
  output logic [1:0]   load_slice,

  output logic         edge_valid,
  output logic         edge_first,
  output logic [1:0]   edge_beat,
  output logic [287:0] edge_data
);

  logic         skid_valid;
  logic [1:0]   skid_beat;
  logic [287:0] skid_data;
  logic [1:0]   port_beat;
  logic [1:0]   port_beat_next;
  logic         source_valid;
  logic [1:0]   source_beat;
  logic [287:0] source_data;
  logic         edge_free;
  logic         skid_valid_next;
  logic         skid_open;
  logic         edge_open;
  // One clock gate for each 32 data bits, with enables from flops only.
  // A gate's clock arrives ahead of its registers' (about 300 ps with one
  // gate for the whole register, run engine_trial_2), and both the port's
  // valid and the scoreboard's go come late in the cycle: in run
  // engine_route_2 the scoreboard's slot compare missed the edge gates'
  // check by 89.0 ps and kv_valid the skid gates' by 50.1 ps at SS. The
  // gates open whenever a beat can come, and the edge register holds its
  // beat through a multiplexer while it is not free. The multiplexer's
  // select leaves out the port's valid, since a clocked register that is
  // free and gets no beat holds nothing that is read: with load as the
  // select, kv_valid to the 288 data registers missed by 48.1 ps at SS on
  // 180 endpoints (run full_1).
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = 288 / GROUP_BITS;
  logic [GROUPS-1:0] skid_clk;
  logic [GROUPS-1:0] edge_clk;

  // Count beats at the port
  assign accept = port_valid & port_ready;
  assign accept_beat = port_beat;
  assign port_beat_next = accept ? port_beat + 2'd1 : port_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat <= '0;
    end else begin
      port_beat <= port_beat_next;
    end
  end

  // Select the skid beat ahead of the port
  assign source_valid = skid_valid | accept;
  assign source_beat = skid_valid ? skid_beat : port_beat;
  assign source_data = skid_valid ? skid_data : port_data;

  // Park a beat while the edge register holds a waiting first beat
  assign edge_free = ~edge_valid | go;
  assign skid_valid_next = source_valid & ~edge_free;
  // The skid takes a beat only behind a full edge register, and a ready
  // port has an empty skid, since ready_reg falls with skid_valid_next
  assign skid_open = port_ready & edge_valid;

  kva_clock_gate_bank #(
    .GROUPS (GROUPS)
  ) u_skid_gate (
    .clk       (clk),
    .enable    (skid_open),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_beat <= port_beat;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_skid
    logic [GROUP_BITS-1:0] data;
    always_ff @(posedge skid_clk[group]) begin
      data <= port_data[group * GROUP_BITS +: GROUP_BITS];
    end
    assign skid_data[group * GROUP_BITS +: GROUP_BITS] = data;
  end

  // Load the edge register once its beat has gone on
  assign load = source_valid & edge_free;
  assign load_first = (source_beat == 2'd0);
  assign load_slice = source_data[272:271];
  assign edge_open = skid_valid | port_ready;

  kva_clock_gate_bank #(
    .GROUPS (GROUPS)
  ) u_edge_gate (
    .clk       (clk),
    .enable    (edge_open),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk[0]) begin
    if (edge_free) begin
      edge_beat <= source_beat;
      edge_first <= load_first;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_edge
    logic [GROUP_BITS-1:0] data;
    always_ff @(posedge edge_clk[group]) begin
      if (edge_free) begin
        data <= source_data[group * GROUP_BITS +: GROUP_BITS];
      end
    end
    assign edge_data[group * GROUP_BITS +: GROUP_BITS] = data;
  end

  // Ready from a flop, low while the skid is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      edge_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      edge_valid <= load | (edge_valid & ~go);
      ready_reg <= ports_open & ~skid_valid_next & ~(hold_first & (port_beat_next == 2'd0));
    end
  end

endmodule
