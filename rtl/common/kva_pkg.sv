// Engine-wide sizes

package kva_pkg;

  // Datapath
  localparam int LANES = 4;
  localparam int ELEMENTS = 64;
  localparam int ROWS = 64;
  localparam int ACC_BITS = 24;
  localparam int SUM_BITS = 24;
  localparam int MAX_BITS = 12;
  localparam int AEXP_BITS = 14;
  localparam int SCORE_BITS = 20;
  localparam int DOT_BITS = 43;

  // Ports
  localparam int BUS_BITS = 256;
  localparam int PAIR_BITS = 15;
  localparam int SLICE_SCAN = 4;
  localparam int MERGE_SCAN = 4;
  localparam int TOP_SCAN = 23;

endpackage
