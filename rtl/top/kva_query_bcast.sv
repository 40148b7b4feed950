// Query queue and broadcast

module kva_query_bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         edge_valid,
  input  logic         edge_beat,
  input  logic [287:0] edge_data,
  output logic         room,

  input  logic         slot_push,
  input  logic         slot_value,

  output logic         qs_valid,
  output logic         qs_beat,
  output logic [255:0] qs_data,
  output logic [7:0]   qs_scale,
  output logic [6:0]   qs_tag,
  output logic [15:0]  qs_pos,
  output logic         qs_seq,
  output logic         qs_slot,

  input  logic [3:0]   qs_done,
  input  logic [3:0]   qs_done_slot,
  output logic [3:0]   done,
  output logic [3:0]   done_slot
);

  logic [255:0] first_data0;
  logic [255:0] first_data1;
  logic [31:0]  first_side0;
  logic [31:0]  first_side1;
  logic [255:0] second_data0;
  logic [255:0] second_data1;
  logic [255:0] head_first;
  logic [31:0]  head_side;
  logic [255:0] head_second;
  logic [1:0]   entry_full;
  logic         write_entry;
  logic         read_entry;
  logic [2:0]   beats_used;
  logic [3:0]   slot_fifo;
  logic [1:0]   slot_read;
  logic [1:0]   slot_write;
  logic [2:0]   slot_count;
  logic [1:0]   credit [4];
  logic         credit_free;
  logic         start;
  logic         sending;
  logic         release_entry;
  logic [3:0]   entry_enable;
  logic [3:0]   entry_clk;
  logic         data_clk;
  logic         side_clk;

  // Room for the beat behind the edge register
  assign room = (beats_used + {2'b0, edge_valid}) < 3'd4;

  // Write beats into the two entries
  assign entry_enable[0] = edge_valid & ~edge_beat & ~write_entry;
  assign entry_enable[1] = edge_valid & edge_beat & ~write_entry;
  assign entry_enable[2] = edge_valid & ~edge_beat & write_entry;
  assign entry_enable[3] = edge_valid & edge_beat & write_entry;

  for (genvar index = 0; index < 4; index++) begin : g_entry_gate
    kva_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    first_data0 <= edge_data[255:0];
    first_side0 <= edge_data[287:256];
  end

  always_ff @(posedge entry_clk[1]) begin
    second_data0 <= edge_data[255:0];
  end

  always_ff @(posedge entry_clk[2]) begin
    first_data1 <= edge_data[255:0];
    first_side1 <= edge_data[287:256];
  end

  always_ff @(posedge entry_clk[3]) begin
    second_data1 <= edge_data[255:0];
  end

  assign head_first = read_entry ? first_data1 : first_data0;
  assign head_side = read_entry ? first_side1 : first_side0;
  assign head_second = read_entry ? second_data1 : second_data0;

  // Start a query when every slice has a free buffer
  always_comb begin
    credit_free = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      credit_free = credit_free & (credit[slice] != 2'd0);
    end
  end

  assign start = ~sending & entry_full[read_entry] & (slot_count != 3'd0) & credit_free;
  assign release_entry = sending;

  // Track entries, slots and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      beats_used <= '0;
      sending <= 1'b0;
      slot_read <= '0;
      slot_write <= '0;
      slot_count <= '0;
    end else begin
      if (edge_valid & edge_beat) begin
        entry_full[write_entry] <= 1'b1;
        write_entry <= ~write_entry;
      end
      if (release_entry) begin
        entry_full[read_entry] <= 1'b0;
        read_entry <= ~read_entry;
      end
      beats_used <= beats_used + {2'b0, edge_valid} - {1'b0, release_entry, 1'b0};
      sending <= start;
      if (slot_push) begin
        slot_write <= slot_write + 2'd1;
      end
      if (release_entry) begin
        slot_read <= slot_read + 2'd1;
      end
      slot_count <= slot_count + {2'b0, slot_push} - {2'b0, release_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_push) begin
      slot_fifo[slot_write] <= slot_value;
    end
  end

  // Count two buffers in each slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= 2'd2;
      end else begin
        credit[slice] <= credit[slice] - {1'b0, start} + {1'b0, done[slice]};
      end
    end
  end

  // Register the done pulses from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= qs_done;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= qs_done_slot;
  end

  // Drive the broadcast from registers
  kva_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (start | sending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  kva_clock_gate u_side_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  always_ff @(posedge data_clk) begin
    qs_data <= sending ? head_second : head_first;
    qs_beat <= sending;
  end

  always_ff @(posedge side_clk) begin
    qs_scale <= head_side[7:0];
    qs_tag <= head_side[14:8];
    qs_pos <= head_side[30:15];
    qs_seq <= head_side[31];
    qs_slot <= slot_fifo[slot_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qs_valid <= 1'b0;
    end else begin
      qs_valid <= start | sending;
    end
  end

endmodule
