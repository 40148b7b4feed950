// Partial input registers

module kva_merge_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request,
  output logic             beat_taken,

  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,
  input  logic [3:0][191:0] slice_data,
  input  logic [3:0][11:0] slice_max,
  input  logic [3:0][23:0] slice_sum,
  input  logic [3:0][13:0] slice_aexp,
  input  logic [3:0]       slice_empty,

  output logic [3:0][191:0] beat_data,
  output logic [3:0][11:0] beat_max,
  output logic [3:0][23:0] beat_sum,
  output logic [3:0][13:0] beat_aexp,
  output logic [3:0]       beat_empty
);

  logic [3:0] valid_q;
  logic       taken_before;
  logic       waiting;
  logic       beat_clk;

  // Sample the valid pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= slice_valid;
    end
  end

  // A sampled valid counts only if it was not taken at that edge, is not the
  // echo of the edge before, and is not being taken now. The echo is skipped
  // because a slice that registers psN_ready moves on one cycle late.
  assign waiting = &valid_q & ~slice_ready[0] & ~beat_taken & ~taken_before;

  // Raise all four ready flops together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
      beat_taken <= 1'b0;
      taken_before <= 1'b0;
    end else begin
      slice_ready <= {4{request & waiting}};
      beat_taken <= slice_ready[0];
      taken_before <= beat_taken;
    end
  end

  // Capture the beat at the transfer edge
  kva_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (slice_ready[0]),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= slice_data;
    beat_max <= slice_max;
    beat_sum <= slice_sum;
    beat_aexp <= slice_aexp;
    beat_empty <= slice_empty;
  end

endmodule
