{
  "top": "kva_slice",
  "files": [
    "rtl/common/kva_pkg.sv",
    "rtl/common/kva_clock_gate.sv",
    "rtl/common/kva_reset_sync.sv",
    "rtl/common/kva_sync.sv",
    "rtl/slice/kva_exp2_table.sv",
    "rtl/slice/kva_slice.sv",
    "rtl/slice/kva_slice_csa_tree.sv",
    "rtl/slice/kva_slice_fifo.sv",
    "rtl/slice/kva_slice_memory.sv",
    "rtl/slice/kva_slice_partial.sv",
    "rtl/slice/kva_slice_pv.sv",
    "rtl/slice/kva_slice_qk.sv",
    "rtl/slice/kva_slice_query.sv",
    "rtl/slice/kva_slice_row_check.sv",
    "rtl/slice/kva_slice_score.sv",
    "rtl/slice/kva_slice_softmax.sv",
    "rtl/slice/kva_slice_word_fifo.sv",
    "rtl/slice/kva_sram_256x64.sv",
    "rtl/slice/kva_sram_32x46.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kva_tb",
    "files": [
      "rtl/merge/kva_merge.sv",
      "rtl/merge/kva_merge_align.sv",
      "rtl/merge/kva_merge_bf16.sv",
      "rtl/merge/kva_merge_context.sv",
      "rtl/merge/kva_merge_datapath.sv",
      "rtl/merge/kva_merge_divider.sv",
      "rtl/merge/kva_merge_input.sv",
      "rtl/merge/kva_merge_lead_one.sv",
      "rtl/merge/kva_merge_multiplier.sv",
      "rtl/merge/kva_merge_output.sv",
      "rtl/merge/kva_merge_staging.sv",
      "rtl/merge/kva_sram_64x256.sv",
      "rtl/top/kva_append_dist.sv",
      "rtl/top/kva_append_edge.sv",
      "rtl/top/kva_clock_gate_bank.sv",
      "rtl/top/kva_edge_in.sv",
      "rtl/top/kva_edge_out.sv",
      "rtl/top/kva_engine.sv",
      "rtl/top/kva_query_bcast.sv",
      "rtl/top/kva_regfile.sv",
      "rtl/top/kva_reset_ctrl.sv",
      "rtl/top/kva_ring.sv",
      "rtl/top/kva_scoreboard.sv",
      "tb/kva_ref_pkg.sv",
      "tb/kva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=prefill",
      "+test=long_prefill",
      "+test=short_prompts",
      "+test=backpressure",
      "+test=pairs",
      "+test=ring",
      "+test=resets",
      "+test=errors",
      "+test=vectors",
      "+test=ordering",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kva_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kva_slice/config.mk",
    "sdc": [
      "flow/sdc/kva_slice.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Finite impulse response (FIR) filters, section Summing and pipelining"
    ]
  }
}
