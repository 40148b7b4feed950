// Slice model for the top's unit test

module kva_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         kvs_valid,
  input  logic [1:0]   kvs_beat,
  input  logic [255:0] kvs_data,
  input  logic [7:0]   kvs_scale,
  input  logic [6:0]   kvs_tag,
  input  logic [15:0]  kvs_pos,
  input  logic         kvs_seq,

  input  logic         qs_valid,
  input  logic         qs_beat,
  input  logic [255:0] qs_data,
  input  logic [7:0]   qs_scale,
  input  logic [6:0]   qs_tag,
  input  logic [15:0]  qs_pos,
  input  logic         qs_seq,
  input  logic         qs_slot,
  output logic         qs_done,
  output logic         qs_done_slot,

  input  logic [1:0]   rel_alloc,
  input  logic [1:0]   rel_appended,
  input  logic [1:0]   rel_closed,
  input  logic [15:0]  rel_first,
  input  logic [17:0]  rel_bound,

  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [191:0] ps_data,
  output logic [11:0]  ps_max,
  output logic [23:0]  ps_sum,
  output logic [13:0]  ps_aexp,
  output logic         ps_empty
);

  // Counts read by the testbench
  int          index;
  int          beats_seen;
  int          tokens_seen;
  int          queries_seen;
  int          errors;
  logic [1:0]  next_beat;
  logic [15:0] token_pos;
  logic [255:0] token_data [4];
  logic        token_ready;
  logic [255:0] query_data [2];
  logic [15:0] query_pos;
  logic        query_ready;
  int          outstanding;
  int          busy;
  logic        pending_slot [$];

  // Take the slice number from the instance name
  initial begin
    string name;
    int    at;
    name = $sformatf("%m");
    at = 0;
    for (int position = 0; position + 7 < name.len(); position++) begin
      if (name.substr(position, position + 6) == "u_slice") begin
        at = position + 7;
      end
    end
    index = name[at] - "0";
  end

  assign scan_out = scan_in & {4{scan_en}};
  assign ps_valid = 1'b0;
  assign ps_data = '0;
  assign ps_max = '0;
  assign ps_sum = '0;
  assign ps_aexp = '0;
  assign ps_empty = 1'b0;

  // Check the append beats of this slice
  always_ff @(posedge core_clk) begin
    token_ready <= 1'b0;
    query_ready <= 1'b0;
    if (!core_rst_n) begin
      next_beat <= '0;
      outstanding = 0;
      busy = 0;
      pending_slot.delete();
      qs_done <= 1'b0;
      qs_done_slot <= 1'b0;
    end else begin
      if (kvs_valid) begin
        beats_seen++;
        if (kvs_beat != next_beat) begin
          $display("slice %0d: beat %0d where %0d was due", index, kvs_beat, next_beat);
          errors++;
        end
        if (kvs_pos[1:0] != index[1:0]) begin
          $display("slice %0d: token at position %0d", index, kvs_pos);
          errors++;
        end
        if (kvs_data[15:0] != kvs_pos || kvs_data[17:16] != kvs_beat) begin
          $display("slice %0d: beat data %h does not match position %0d beat %0d", index, kvs_data[17:0], kvs_pos, kvs_beat);
          errors++;
        end
        token_data[kvs_beat] <= kvs_data;
        if (kvs_beat == 2'd0) begin
          token_pos <= kvs_pos;
        end
        next_beat <= kvs_beat + 2'd1;
        if (kvs_beat == 2'd3) begin
          tokens_seen++;
          token_ready <= 1'b1;
        end
      end

      // Collect queries, at most two at a time
      if (qs_valid) begin
        if (qs_data[15:0] != qs_pos || qs_data[16] != qs_beat) begin
          $display("slice %0d: query data %h does not match position %0d beat %0d", index, qs_data[16:0], qs_pos, qs_beat);
          errors++;
        end
        query_data[qs_beat] <= qs_data;
        if (!qs_beat) begin
          query_pos <= qs_pos;
        end else begin
          queries_seen++;
          outstanding++;
          pending_slot.push_back(qs_slot);
          query_ready <= 1'b1;
          if (outstanding > 2) begin
            $display("slice %0d: %0d queries held", index, outstanding);
            errors++;
          end
        end
      end

      // Finish the oldest query after a short sweep
      qs_done <= 1'b0;
      if (busy > 0) begin
        busy--;
      end else if (outstanding > 0) begin
        busy = 20 + index * 3 + ($urandom % 16);
        outstanding--;
        qs_done <= 1'b1;
        qs_done_slot <= pending_slot.pop_front();
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{kvs_scale, kvs_tag, kvs_seq, qs_scale, qs_tag, qs_seq, rel_alloc, rel_appended,
                    rel_closed, rel_first, rel_bound, ps_ready};
  // verilator lint_on UNUSEDSIGNAL

endmodule
