// Leading-one position

module kva_merge_lead_one #(
  parameter int WIDTH = 54,
  parameter int POSITION_BITS = 6
) (
  input  logic [WIDTH-1:0]         value,
  output logic [POSITION_BITS-1:0] position
);

  localparam int LEAVES = 1 << POSITION_BITS;

  logic [LEAVES-1:0]        node_found;
  logic [POSITION_BITS-1:0] node_position [LEAVES];

  // Reduce pairs of nodes in place, the upper half winning
  always_comb begin
    node_found = '0;
    node_found[WIDTH-1:0] = value;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_position[leaf] = POSITION_BITS'(leaf);
    end
    for (int level = 1; level <= POSITION_BITS; level++) begin
      for (int node = 0; node < LEAVES / 2; node++) begin
        if (node < (LEAVES >> level)) begin
          node_position[node] = node_found[2*node+1] ? node_position[2*node+1] : node_position[2*node];
          node_found[node] = node_found[2*node+1] | node_found[2*node];
        end
      end
    end
    position = node_position[0];
  end

endmodule
