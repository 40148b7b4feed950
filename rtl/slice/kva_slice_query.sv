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
      for (int index = 0; index < 2; index++) begin
        if (in_valid && in_beat && fill_buffer == index[0]) begin
          query_valid[index] <= 1'b1;
        end else if (release_buffer[index]) begin
          query_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Beat 0 carries elements 0-31 and the sideband, beat 1 elements 32-63
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic         low_load;
    logic         high_load;
    logic [255:0] low_data;
    logic [255:0] high_data;
    logic [7:0]   scale;
    logic [6:0]   tag;
    logic [15:0]  pos;
    logic         seq;
    logic         slot;

    assign low_load = in_valid && !in_beat && fill_buffer == entry;
    assign high_load = in_valid && in_beat && fill_buffer == entry;

    kva_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (low_load),
      .scan_en   (scan_en),
      .gated_clk (low_clk[entry])
    );

    kva_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (high_load),
      .scan_en   (scan_en),
      .gated_clk (high_clk[entry])
    );

    always_ff @(posedge low_clk[entry]) begin
      low_data <= in_data;
      scale <= in_scale;
      tag <= in_tag;
      pos <= in_pos;
      seq <= in_seq;
      slot <= in_slot;
    end

    always_ff @(posedge high_clk[entry]) begin
      high_data <= in_data;
    end

    assign query_data[entry] = {high_data, low_data};
    assign query_scale[entry] = scale;
    assign query_tag[entry] = tag;
    assign query_pos[entry] = pos;
    assign query_seq[entry] = seq;
    assign query_slot[entry] = slot;
  end

endmodule
