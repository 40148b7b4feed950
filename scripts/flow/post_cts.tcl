# Timing repair after the clock tree

# Read the SDC again with the tree built, so that port delays count from the
# mean clock arrival. ORFS has unset SDC_FILE by now, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
