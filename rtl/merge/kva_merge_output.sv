// Result output port

module kva_merge_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic         read_empty,
  output logic         output_free,

  output logic         mo_valid,
  input  logic         mo_ready,
  output logic [255:0] mo_data,
  output logic         mo_empty
);

  logic held;
  logic data_clk;

  // A beat stays held while it waits for mo_ready. The next read may be
  // issued only when this register is sure to be empty two edges on.
  assign held = mo_valid & ~mo_ready;
  assign output_free = ~held & ~read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mo_valid <= 1'b0;
      mo_empty <= 1'b0;
    end else begin
      mo_valid <= read_valid | held;
      if (read_valid) begin
        mo_empty <= read_empty;
      end
    end
  end

  // Register the macro output in the cycle after the read
  kva_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mo_data <= read_data;
  end

endmodule
