// Merge model for the top's unit test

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

  // Results to send, set by the testbench
  int results_wanted;
  int beats_sent;

  assign scan_out = scan_in & {4{scan_en}};
  assign ps0_ready = 1'b1;
  assign ps1_ready = 1'b1;
  assign ps2_ready = 1'b1;
  assign ps3_ready = 1'b1;

  // Send numbered result beats with random gaps
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mo_valid <= 1'b0;
      beats_sent = 0;
    end else begin
      if (mo_valid & mo_ready) begin
        beats_sent++;
      end
      if (!mo_valid | mo_ready) begin
        mo_valid <= (beats_sent < results_wanted * 4) && ($urandom % 4 != 0);
        mo_data <= {224'd0, 32'(beats_sent)};
        mo_empty <= (beats_sent / 4) % 3 == 1;
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{ps0_valid, ps0_data, ps0_max, ps0_sum, ps0_aexp, ps0_empty,
                    ps1_valid, ps1_data, ps1_max, ps1_sum, ps1_aexp, ps1_empty,
                    ps2_valid, ps2_data, ps2_max, ps2_sum, ps2_aexp, ps2_empty,
                    ps3_valid, ps3_data, ps3_max, ps3_sum, ps3_aexp, ps3_empty};
  // verilator lint_on UNUSEDSIGNAL

endmodule
