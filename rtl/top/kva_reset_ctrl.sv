// Reset control of both domains

module kva_reset_ctrl (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  output logic core_logic_rst_n,
  output logic partition_rst_n,
  output logic ports_open,
  output logic ring_logic_rst_n,

  input  logic q_ready_reg,
  input  logic kv_ready_reg,
  input  logic o_valid_reg,
  input  logic ring_out_valid_reg,
  output logic q_ready,
  output logic kv_ready,
  output logic o_valid,
  output logic ring_out_valid
);

  localparam logic [2:0] OPEN_DELAY = 3'd5;

  logic       core_sync_rst_n;
  logic       ring_sync_rst_n;
  logic [2:0] open_count;

  // Synchronize both resets
  kva_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  kva_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Register the core reset for the top and the partitions
  always_ff @(posedge core_clk) begin
    core_logic_rst_n <= core_sync_rst_n;
    partition_rst_n <= core_sync_rst_n;
  end

  assign ring_logic_rst_n = ring_sync_rst_n;

  // Open the ports some cycles after release
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      open_count <= '0;
      ports_open <= 1'b0;
    end else begin
      if (!ports_open) begin
        open_count <= open_count + 3'd1;
      end
      ports_open <= ports_open | (open_count == OPEN_DELAY);
    end
  end

  // Force handshakes low from the asynchronous assertion
  assign q_ready = q_ready_reg & core_sync_rst_n;
  assign kv_ready = kv_ready_reg & core_sync_rst_n;
  assign o_valid = o_valid_reg & core_sync_rst_n;
  assign ring_out_valid = ring_out_valid_reg & ring_sync_rst_n;

endmodule
