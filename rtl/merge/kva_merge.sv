// Merge of the four partial results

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

  logic               reset_n_q;

  logic               request;
  logic               beat_taken;
  logic [3:0]         slice_ready;
  logic [3:0][191:0]  beat_data;
  logic [3:0][11:0]   beat_max;
  logic [3:0][23:0]   beat_sum;
  logic [3:0][13:0]   beat_aexp;
  logic [3:0]         beat_empty;

  logic               place_free;
  logic               query_empty;
  logic               query_empty_valid;
  logic               result_valid;
  logic [15:0]        result;

  logic               output_free;
  logic               read_issue;
  logic               read_valid;
  logic [255:0]       read_data;
  logic               read_empty;

  // Register the synchronized reset once more
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Partials in
  kva_merge_input u_input (
    .clk         (core_clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .request     (request),
    .beat_taken  (beat_taken),
    .slice_valid ({ps3_valid, ps2_valid, ps1_valid, ps0_valid}),
    .slice_ready (slice_ready),
    .slice_data  ({ps3_data, ps2_data, ps1_data, ps0_data}),
    .slice_max   ({ps3_max, ps2_max, ps1_max, ps0_max}),
    .slice_sum   ({ps3_sum, ps2_sum, ps1_sum, ps0_sum}),
    .slice_aexp  ({ps3_aexp, ps2_aexp, ps1_aexp, ps0_aexp}),
    .slice_empty ({ps3_empty, ps2_empty, ps1_empty, ps0_empty}),
    .beat_data   (beat_data),
    .beat_max    (beat_max),
    .beat_sum    (beat_sum),
    .beat_aexp   (beat_aexp),
    .beat_empty  (beat_empty)
  );

  assign ps0_ready = slice_ready[0];
  assign ps1_ready = slice_ready[1];
  assign ps2_ready = slice_ready[2];
  assign ps3_ready = slice_ready[3];

  // Align, add, divide and round
  kva_merge_datapath u_datapath (
    .clk               (core_clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .beat_taken        (beat_taken),
    .beat_data         (beat_data),
    .beat_max          (beat_max),
    .beat_sum          (beat_sum),
    .beat_aexp         (beat_aexp),
    .beat_empty        (beat_empty),
    .request           (request),
    .place_free        (place_free),
    .query_empty       (query_empty),
    .query_empty_valid (query_empty_valid),
    .result_valid      (result_valid),
    .result            (result)
  );

  // Stage up to 32 results
  kva_merge_staging u_staging (
    .clk               (core_clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result            (result),
    .query_empty       (query_empty),
    .query_empty_valid (query_empty_valid),
    .place_free        (place_free),
    .output_free       (output_free),
    .read_issue        (read_issue),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_empty        (read_empty)
  );

  // Results out
  kva_merge_output u_output (
    .clk         (core_clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .read_issue  (read_issue),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_empty  (read_empty),
    .output_free (output_free),
    .mo_valid    (mo_valid),
    .mo_ready    (mo_ready),
    .mo_data     (mo_data),
    .mo_empty    (mo_empty)
  );

endmodule
