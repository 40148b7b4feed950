// Merge unit testbench

`timescale 1ns / 1ps

module tb_kva_merge;

  localparam int MAX_QUERIES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Stimulus and expected results from merge_cases.py
  logic [247:0] partial_memory [MAX_QUERIES*32];
  logic [259:0] expected_memory [MAX_QUERIES*4];

  int queries = 200;
  int seed = 1;
  int late_mask = 0;
  int phase_a = 100;
  int phase_b = 40;

  // Slice side
  logic [3:0]        ps_valid;
  logic [3:0]        ps_ready;
  logic [3:0][191:0] ps_data;
  logic [3:0][11:0]  ps_max;
  logic [3:0][23:0]  ps_sum;
  logic [3:0][13:0]  ps_aexp;
  logic [3:0]        ps_empty;

  int  sent [4];
  int  beat [4];
  int  gap [4];
  logic [3:0] stale;
  int  release_count = 0;
  int  gap_max = 40;
  int  accepted = 0;
  int  errors = 0;
  int  cycle = 0;
  int  last_start = 0;
  int  start_gaps = 0;
  int  start_gap_count = 0;

  // Output side
  logic         mo_valid;
  logic         mo_ready = 1'b0;
  logic [255:0] mo_data;
  logic         mo_empty;
  logic         hold_output = 1'b0;
  int           ready_percent = 70;
  int           beats_out = 0;
  logic         was_held = 1'b0;
  logic [256:0] held_beat;

  logic [3:0] scan_out;

  kva_merge dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out),
    .ps0_valid  (ps_valid[0]),
    .ps0_ready  (ps_ready[0]),
    .ps0_data   (ps_data[0]),
    .ps0_max    (ps_max[0]),
    .ps0_sum    (ps_sum[0]),
    .ps0_aexp   (ps_aexp[0]),
    .ps0_empty  (ps_empty[0]),
    .ps1_valid  (ps_valid[1]),
    .ps1_ready  (ps_ready[1]),
    .ps1_data   (ps_data[1]),
    .ps1_max    (ps_max[1]),
    .ps1_sum    (ps_sum[1]),
    .ps1_aexp   (ps_aexp[1]),
    .ps1_empty  (ps_empty[1]),
    .ps2_valid  (ps_valid[2]),
    .ps2_ready  (ps_ready[2]),
    .ps2_data   (ps_data[2]),
    .ps2_max    (ps_max[2]),
    .ps2_sum    (ps_sum[2]),
    .ps2_aexp   (ps_aexp[2]),
    .ps2_empty  (ps_empty[2]),
    .ps3_valid  (ps_valid[3]),
    .ps3_ready  (ps_ready[3]),
    .ps3_data   (ps_data[3]),
    .ps3_max    (ps_max[3]),
    .ps3_sum    (ps_sum[3]),
    .ps3_aexp   (ps_aexp[3]),
    .ps3_empty  (ps_empty[3]),
    .mo_valid   (mo_valid),
    .mo_ready   (mo_ready),
    .mo_data    (mo_data),
    .mo_empty   (mo_empty)
  );

  // Present the current beat of each slice. The sensitivity list is written
  // out so that Icarus does not wake on every word of the stimulus memory.
  for (genvar n = 0; n < 4; n++) begin : g_present
    logic [247:0] current;

    always @(sent[n] or beat[n] or rst_n) begin
      current = partial_memory[sent[n]*32 + n*8 + beat[n]];
    end

    assign ps_data[n] = current[191:0];
    assign ps_aexp[n] = current[205:192];
    assign ps_sum[n] = current[229:206];
    assign ps_max[n] = current[241:230];
    assign ps_empty[n] = current[242];
  end

  // Step a slice to its next beat or drop valid after the last one
  task automatic step(input int n);
    if (beat[n] == 7) begin
      beat[n] <= 0;
      sent[n] <= sent[n] + 1;
      ps_valid[n] <= 1'b0;
      gap[n] <= (gap_max == 0) ? 0 : $urandom_range(gap_max);
    end else begin
      beat[n] <= beat[n] + 1;
    end
  endtask

  // Slice senders. A late sender registers ps_ready and moves on one cycle
  // after the transfer, still showing the old beat in between.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      ps_valid <= '0;
      stale <= '0;
      for (int n = 0; n < 4; n++) begin
        sent[n] <= 0;
        beat[n] <= 0;
        gap[n] <= 0;
      end
    end else begin
      if (ps_ready != {4{ps_ready[0]}}) begin
        $display("ERROR cycle %0d: ps_ready differs between slices (%b)", cycle, ps_ready);
        errors <= errors + 1;
      end
      if (ps_ready[0] && ps_valid != 4'hf) begin
        $display("ERROR cycle %0d: ps_ready high with valid %b", cycle, ps_valid);
        errors <= errors + 1;
      end
      if (ps_ready[0] && (stale != 4'h0)) begin
        $display("ERROR cycle %0d: a stale beat was taken again", cycle);
        errors <= errors + 1;
      end
      if (ps_ready[0] && ps_valid[0] && beat[0] == 0) begin
        accepted <= accepted + 1;
        if (accepted > 0) begin
          start_gaps <= start_gaps + (cycle - last_start);
          start_gap_count <= start_gap_count + 1;
        end
        last_start <= cycle;
      end
      for (int n = 0; n < 4; n++) begin
        if (ps_valid[n] && ps_ready[n]) begin
          if (late_mask[n]) begin
            stale[n] <= 1'b1;
          end else begin
            step(n);
          end
        end else if (stale[n]) begin
          stale[n] <= 1'b0;
          step(n);
        end else if (!ps_valid[n]) begin
          if (gap[n] != 0) begin
            gap[n] <= gap[n] - 1;
          end else if (sent[n] < release_count) begin
            ps_valid[n] <= 1'b1;
          end
        end
      end
    end
  end

  // Result consumer and checker
  always @(posedge clk) begin
    if (rst_n) begin
      if (was_held && !(mo_valid && {mo_empty, mo_data} == held_beat)) begin
        $display("ERROR cycle %0d: result beat changed before it was taken", cycle);
        errors <= errors + 1;
      end
      was_held <= mo_valid && !mo_ready;
      held_beat <= {mo_empty, mo_data};
      if (mo_valid && mo_ready) begin
        if ({mo_empty, mo_data} != expected_memory[beats_out][256:0]) begin
          if (errors < 20) begin
            $display("ERROR result %0d beat %0d", beats_out / 4, beats_out % 4);
            $display("  got      %065h", {mo_empty, mo_data});
            $display("  expected %065h", expected_memory[beats_out][256:0]);
          end
          errors <= errors + 1;
        end
        beats_out <= beats_out + 1;
      end
    end
    mo_ready <= !hold_output && ($urandom_range(99) < ready_percent);
  end

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    while (beats_out < 4*count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (beats_out < 4*count) begin
      $display("ERROR: timeout with %0d of %0d results", beats_out / 4, count);
      errors++;
    end
  endtask

  initial begin
    int accepted_before;
    void'($value$plusargs("queries=%d", queries));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late=%d", late_mask));
    $display("tb_kva_merge: %0d queries, seed %0d, late senders %b", queries, seed, late_mask[3:0]);
    void'($urandom(seed));
    $readmemh("partials.hex", partial_memory, 0, queries*32 - 1);
    $readmemh("expected.hex", expected_memory, 0, queries*4 - 1);

    // Reset
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Drifting slices and a slow consumer
    release_count = phase_a;
    wait_results(phase_a, phase_a*2000);
    $display("tb_kva_merge: %0d results checked with drifting slices, %0d errors", beats_out / 4, errors);

    // Fill every place while the output is held
    hold_output = 1'b1;
    accepted_before = accepted;
    release_count = phase_a + phase_b;
    repeat (32*200) @(posedge clk);
    if (accepted - accepted_before != 32) begin
      $display("ERROR: %0d partials taken with the output held, expected 32", accepted - accepted_before);
      errors++;
    end
    repeat (2000) @(posedge clk);
    if (accepted - accepted_before != 32) begin
      $display("ERROR: a partial was taken with all places full");
      errors++;
    end
    $display("tb_kva_merge: %0d partials taken with the output held", accepted - accepted_before);
    hold_output = 1'b0;
    ready_percent = 100;
    wait_results(phase_a + phase_b, phase_b*2000);
    $display("tb_kva_merge: %0d results checked after the full staging, %0d errors", beats_out / 4, errors);

    // Back-to-back partials
    gap_max = 0;
    start_gaps = 0;
    start_gap_count = 0;
    release_count = queries;
    wait_results(queries, queries*2000);
    if (start_gap_count > 0) begin
      $display("tb_kva_merge: %0d cycles per partial back to back", start_gaps / start_gap_count);
    end

    if (errors == 0) begin
      $display("tb_kva_merge: PASS, %0d results", beats_out / 4);
    end else begin
      $fatal(1, "tb_kva_merge: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
