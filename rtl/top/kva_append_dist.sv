// Append distributor

module kva_append_dist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       source_valid,
  input  logic       source_first,
  input  logic [1:0] source_slice,
  input  logic       append_allow,
  output logic       go,

  output logic [3:0] kvs_valid
);

  logic [3:0] token_slice;
  logic [3:0] first_slice;

  // Hold only a token's first beat
  assign go = ~source_first | append_allow;

  always_comb begin
    first_slice = '0;
    first_slice[source_slice] = 1'b1;
  end

  // Decide each slice's valid one cycle ahead of the wire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_slice <= '0;
      kvs_valid <= '0;
    end else begin
      if (source_valid & source_first & go) begin
        token_slice <= first_slice;
      end
      if (source_valid & go) begin
        kvs_valid <= source_first ? first_slice : token_slice;
      end else begin
        kvs_valid <= '0;
      end
    end
  end

endmodule
