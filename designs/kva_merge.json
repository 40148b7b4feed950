{
  "top": "kva_merge",
  "files": [
    "rtl/common/kva_pkg.sv",
    "rtl/common/kva_clock_gate.sv",
    "rtl/common/kva_sync.sv",
    "rtl/common/kva_reset_sync.sv",
    "rtl/merge/kva_merge.sv"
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
      "rtl/slice/kva_exp2_table.sv",
      "rtl/slice/kva_slice.sv",
      "rtl/top/kva_engine.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram_32x46.sv",
      "tb/kva_ref_pkg.sv",
      "tb/kva_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_merge",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kva_ref.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kva_merge/config.mk",
    "sdc": [
      "flow/sdc/kva_merge.sdc"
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