// Input edge register with skid buffer

module kva_edge_in #(
  parameter int WIDTH = 288,
  parameter int BEATS = 4,
  localparam int BEAT_BITS = $clog2(BEATS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ports_open,

  input  logic                 port_valid,
  input  logic                 port_ready,
  input  logic [WIDTH-1:0]     port_data,
  output logic                 ready_reg,
  output logic                 accept,
  output logic [BEAT_BITS-1:0] accept_beat,

  input  logic                 hold_first,
  input  logic                 go,
  output logic                 source_valid,
  output logic                 source_first,
  output logic [BEAT_BITS-1:0] source_beat,
  output logic [WIDTH-1:0]     source_data,

  output logic                 edge_valid,
  output logic [BEAT_BITS-1:0] edge_beat,
  output logic [WIDTH-1:0]     edge_data
);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);
  // One clock gate for each 32 data bits, with enables from flops only.
  // A gate's clock arrives ahead of its registers' (about 300 ps with one
  // gate for the whole register, run engine_trial_2), and port_valid comes
  // late in the cycle, so an enable from the port missed the gating check
  // (run engine_route_2: q_valid to the skid gate, -49.3 ps at SS). The
  // gates open whenever a beat can come; a register that loads without a
  // beat holds nothing that is read, since skid_valid and edge_valid stay low.
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [WIDTH-1:0]     skid_data;
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] port_beat_next;
  logic                 skid_valid_next;
  logic                 skid_open;
  logic                 edge_open;
  logic [GROUPS-1:0]    skid_clk;
  logic [GROUPS-1:0]    edge_clk;

  // Count beats at the port
  assign accept = port_valid & port_ready;
  assign accept_beat = port_beat;

  always_comb begin
    port_beat_next = port_beat;
    if (accept) begin
      port_beat_next = (port_beat == LAST_BEAT) ? '0 : port_beat + 1'b1;
    end
  end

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
  assign source_first = (source_beat == '0);
  assign source_data = skid_valid ? skid_data : port_data;

  // Park a beat that cannot go on
  assign skid_valid_next = source_valid & ~go;
  // A ready port has an empty skid, since ready_reg falls with skid_valid_next
  assign skid_open = port_ready;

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
    localparam int LOW = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < WIDTH) ? LOW + GROUP_BITS - 1 : WIDTH - 1;
    always_ff @(posedge skid_clk[group]) begin
      skid_data[HIGH:LOW] <= port_data[HIGH:LOW];
    end
  end

  // Load the edge register with the beat that goes on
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
    edge_beat <= source_beat;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_edge
    localparam int LOW = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < WIDTH) ? LOW + GROUP_BITS - 1 : WIDTH - 1;
    always_ff @(posedge edge_clk[group]) begin
      edge_data[HIGH:LOW] <= source_data[HIGH:LOW];
    end
  end

  // Ready from a flop, low while the skid is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      edge_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      edge_valid <= source_valid & go;
      ready_reg <= ports_open & ~skid_valid_next & ~(hold_first & (port_beat_next == '0));
    end
  end

endmodule
