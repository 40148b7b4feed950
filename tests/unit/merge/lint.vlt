`verilator_config

// Scan chains are stitched into the netlist by the flow, so scan_in has no
// load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge/kva_merge.sv" -match "*scan_in*"
