// Output edge register with skid buffer

module kva_edge_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,

  input  logic         mo_valid,
  output logic         mo_ready,
  input  logic [255:0] mo_data,
  input  logic         mo_empty,

  output logic         valid_reg,
  input  logic         o_valid,
  input  logic         o_ready,
  output logic [255:0] o_data,

  output logic         result_taken,
  output logic         result_empty
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_empty;
  logic         edge_empty;
  logic [1:0]   out_beat;
  logic         take;
  logic         give;
  logic         edge_free;
  logic         edge_load;
  logic         skid_open;
  logic         edge_open;
  logic         skid_valid_next;
  // One clock gate for each 32 data bits, with enables from flops only.
  // A gate's clock arrives ahead of its registers' (about 300 ps with one
  // gate for the whole register, run engine_trial_2), and o_ready comes late
  // in the cycle: in run engine_route_2 it missed the edge gates' check by
  // 46.0 ps at SS. The gates open whenever a beat can come, and the edge
  // register takes a new beat only on edge_load, through a hold
  // multiplexer, so that o_data changes only with a beat.
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = 256 / GROUP_BITS;
  logic [GROUPS-1:0] skid_clk;
  logic [GROUPS-1:0] edge_clk;

  assign take = mo_valid & mo_ready;
  assign give = o_valid & o_ready;
  assign edge_free = ~valid_reg | give;

  // Refill the edge register from the skid first
  assign edge_load = edge_free & (skid_valid | take);
  // The skid takes a beat only behind a full edge register, and a ready
  // merge side has an empty skid, since mo_ready falls with skid_valid_next
  assign skid_open = mo_ready & valid_reg;
  assign edge_open = skid_valid | mo_ready;
  assign skid_valid_next = edge_free ? 1'b0 : (skid_valid | take);

  kva_clock_gate_bank #(
    .GROUPS (GROUPS)
  ) u_skid_gate (
    .clk       (clk),
    .enable    (skid_open),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_empty <= mo_empty;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_skid
    always_ff @(posedge skid_clk[group]) begin
      skid_data[group * GROUP_BITS +: GROUP_BITS] <= mo_data[group * GROUP_BITS +: GROUP_BITS];
    end
  end

  kva_clock_gate_bank #(
    .GROUPS (GROUPS)
  ) u_edge_gate (
    .clk       (clk),
    .enable    (edge_open),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk[0]) begin
    if (edge_load) begin
      edge_empty <= skid_valid ? skid_empty : mo_empty;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_edge
    logic [GROUP_BITS-1:0] data;
    always_ff @(posedge edge_clk[group]) begin
      if (edge_load) begin
        data <= skid_valid ? skid_data[group * GROUP_BITS +: GROUP_BITS] : mo_data[group * GROUP_BITS +: GROUP_BITS];
      end
    end
    assign o_data[group * GROUP_BITS +: GROUP_BITS] = data;
  end

  // Valid and upstream ready from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      skid_valid <= 1'b0;
      mo_ready <= 1'b0;
      out_beat <= '0;
    end else begin
      if (edge_free) begin
        valid_reg <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      mo_ready <= ports_open & ~skid_valid_next;
      if (give) begin
        out_beat <= out_beat + 2'd1;
      end
    end
  end

  // Report each result whose last beat is taken
  assign result_taken = give & (out_beat == 2'd3);
  assign result_empty = edge_empty;

endmodule
