// Result staging in two macros

module kva_merge_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [15:0]  result,
  input  logic         query_empty,
  input  logic         query_empty_valid,
  output logic         place_free,

  input  logic         output_free,
  output logic         read_issue,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_empty
);

  logic [255:0]     word;
  logic             word_clk;
  logic [5:0]       element_count;
  logic [4:0]       write_place;
  logic             write_now;
  logic             result_stored;

  logic [5:0]       used;
  logic [5:0]       stored;
  logic [4:0]       allocate_place;
  logic [31:0]      empty_flag;

  logic [4:0]       read_place;
  logic [1:0]       read_beat;
  logic             read_next;
  logic             read_issue_macro;
  logic             read_issue_empty;
  logic             read_macro;
  logic             result_freed;

  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][5:0]  macro_address;
  logic [1:0][255:0] macro_data;

  // Shift each result element in from the top, so element 16*b+i ends in
  // bits 16*i+15:16*i
  kva_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {result, word[255:16]};
  end

  // Write each full word in the cycle after its last element
  assign write_now = result_valid & (element_count[3:0] == 4'd15);
  assign result_stored = result_valid & (element_count == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_count <= '0;
      write_place <= '0;
    end else if (result_valid) begin
      element_count <= element_count + 6'd1;
      if (element_count == 6'd63) begin
        write_place <= write_place + 5'd1;
      end
    end
  end

  // Read a beat when the output register will be free for it, after any
  // write to the same macro
  assign read_next = (stored != '0) & output_free & ~read_issue & ~(write_now & (write_place[0] == read_place[0]));
  assign result_freed = read_next & (read_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_place <= '0;
      read_beat <= '0;
      read_issue <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issue <= read_next;
      read_valid <= read_issue;
      if (read_next) begin
        read_beat <= read_beat + 2'd1;
      end
      if (result_freed) begin
        read_place <= read_place + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_issue_macro <= read_place[0];
      read_issue_empty <= empty_flag[read_place];
    end
    if (read_issue) begin
      read_macro <= read_issue_macro;
      read_empty <= read_issue_empty;
    end
  end

  // Count places from the first beat of a partial to the read of its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      stored <= '0;
      allocate_place <= '0;
    end else begin
      used <= used + 6'(query_empty_valid) - 6'(result_freed);
      stored <= stored + 6'(result_stored) - 6'(result_freed);
      if (query_empty_valid) begin
        allocate_place <= allocate_place + 5'd1;
      end
    end
  end

  assign place_free = used != 6'd32;

  always_ff @(posedge clk) begin
    if (query_empty_valid) begin
      empty_flag[allocate_place] <= query_empty;
    end
  end

  // Drive each macro from its own flops, the write taking precedence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        macro_enable[macro] <= (write_now & (write_place[0] == 1'(macro))) | (read_next & (read_place[0] == 1'(macro)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (write_now & (write_place[0] == 1'(macro))) begin
        macro_write[macro] <= 1'b1;
        macro_address[macro] <= {write_place[4:1], element_count[5:4]};
      end else if (read_next & (read_place[0] == 1'(macro))) begin
        macro_write[macro] <= 1'b0;
        macro_address[macro] <= {read_place[4:1], read_beat};
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    kva_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (macro_enable[macro]),
      .write      (macro_write[macro]),
      .address    (macro_address[macro]),
      .write_data (word),
      .read_data  (macro_data[macro])
    );
  end

  // Pass on the read word in the cycle after the read
  assign read_data = read_macro ? macro_data[1] : macro_data[0];

endmodule
