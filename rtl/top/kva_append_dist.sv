// Append distributor

module kva_append_dist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       load,
  input  logic       load_first,
  input  logic [1:0] load_slice,
  input  logic       go,

  output logic [3:0] kvs_valid
);

  logic [3:0] first_slice;
  logic [3:0] token_slice;
  logic [3:0] edge_slice;

  always_comb begin
    first_slice = '0;
    first_slice[load_slice] = 1'b1;
  end

  // Choose the slice as the beat enters the edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_slice <= '0;
      edge_slice <= '0;
    end else begin
      if (load & load_first) begin
        token_slice <= first_slice;
      end
      if (load) begin
        edge_slice <= load_first ? first_slice : token_slice;
      end else if (go) begin
        edge_slice <= '0;
      end
    end
  end

  // Send the beat only once the scoreboard lets it go
  assign kvs_valid = edge_slice & {4{go}};

endmodule
