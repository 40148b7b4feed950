`verilator_config
// The partitions are black boxes cut from their port lists
lint_off -file "*/kva_slice_ports.sv"
lint_off -file "*/kva_merge_ports.sv"
