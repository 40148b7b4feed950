// Query buffers

module kva_slice_query (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_beat,
  input  logic [255:0]       in_data,
  input  logic [7:0]         in_scale,
  input  logic [6:0]         in_tag,
  input  logic [15:0]        in_pos,
  input  logic               in_seq,
  input  logic               in_slot,

  input  logic [1:0]         release_buffer,

  output logic [1:0]         query_valid,
  output logic [1:0][511:0]  query_data,
  output logic [1:0][7:0]    query_scale,
  output logic [1:0][6:0]    query_tag,
  output logic [1:0][15:0]   query_pos,
  output logic [1:0]         query_seq,
  output logic [1:0]         query_slot
);

  logic       fill_buffer;
  logic [1:0] low_clk;
  logic [1:0] high_clk;

  // Fill the buffers in turn; the top sends a query only into a free one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      query_valid <= 2'b00;
    end else begin
      if (in_valid && in_beat) begin
        fill_buffer <= !fill_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (in_valid && in_beat && fill_buffer == buffer[0]) begin
          query_valid[buffer] <= 1'b1;
        end else if (release_buffer[buffer]) begin
          query_valid[buffer] <= 1'b0;
        end
      end
    end
  end

  // Beat 0 carries elements 0-31 and the sideband, beat 1 elements 32-63
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    kva_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (in_valid && !in_beat && fill_buffer == buffer),
      .scan_en   (scan_en),
      .gated_clk (low_clk[buffer])
    );

    kva_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (in_valid && in_beat && fill_buffer == buffer),
      .scan_en   (scan_en),
      .gated_clk (high_clk[buffer])
    );

    logic [255:0] low_data;
    logic [255:0] high_data;
    logic [7:0]   scale;
    logic [6:0]   tag;
    logic [15:0]  pos;
    logic         seq;
    logic         slot;

    always_ff @(posedge low_clk[buffer]) begin
      low_data <= in_data;
      scale <= in_scale;
      tag <= in_tag;
      pos <= in_pos;
      seq <= in_seq;
      slot <= in_slot;
    end

    always_ff @(posedge high_clk[buffer]) begin
      high_data <= in_data;
    end

    assign query_data[buffer] = {high_data, low_data};
    assign query_scale[buffer] = scale;
    assign query_tag[buffer] = tag;
    assign query_pos[buffer] = pos;
    assign query_seq[buffer] = seq;
    assign query_slot[buffer] = slot;
  end

endmodule
