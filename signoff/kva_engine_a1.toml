# Engine top level with four slices and the merge, revision A1 (ECO of A0)
include = ["signoff/kva_engine.limits.toml", "signoff/kva_engine.bumps.toml", "signoff/parts/kva_engine.toml"]
name = "kva_engine-a1"
design = "designs/kva_engine.json"
patience = 3

[vars]
results = "build/flow/kva_engine/results/asap7/kva_engine/a1"
a0 = "build/flow/kva_engine/results/asap7/kva_engine/base"
slice_views = "build/flow/kva_slice/results/asap7/kva_slice/a1"
merge_views = "build/flow/kva_merge/results/asap7/kva_merge/a1"

[files]
synth = "$a0/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/a1/kva_engine.sdc"]
vars = { KVA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/a1/kva_engine.sdc"]
vars = { KVA_MODE = "shift" }

# Hold uncertainty of revision A1, after the catch-all of the limits
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.010, 0.027]

# The ECO starts from the routed A0 database. Cells may be added, resized and
# given another Vt, and up to 2% may move (counted by eco/a1.tcl), so
# placement and the netlist are not kept.
[frozen]
start = "$a0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "revision A1 is an ECO that keeps the outline, partition boundaries, macros, pins and clock tree of A0"
