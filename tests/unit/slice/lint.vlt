`verilator_config

// The package also holds the sizes of the top and the merge
lint_off -rule UNUSEDPARAM -file "*kva_pkg.sv"
