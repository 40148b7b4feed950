# Setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# Repair setup only, because hold waits for the clock tree
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
puts "Placed repair: 3_place.odb rewritten"
