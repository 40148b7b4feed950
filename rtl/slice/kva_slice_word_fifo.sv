// Read-ahead word buffer

module kva_slice_word_fifo #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [255:0]           write_data,
  input  logic                   pop,
  output logic [255:0]           head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][255:0]  entries;
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // Capture the macro output into one gated entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         load;
    logic [255:0] word;

    assign load = write && write_pointer == entry;

    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign entries[entry] = word;
  end

  assign head = entries[read_pointer];

endmodule
