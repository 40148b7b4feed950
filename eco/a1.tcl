# Revision A1 on a routed A0 level

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/routed_repair.tcl
set a1_results $::env(RESULTS_DIR)

# Read the A0 database with the A1 constraints
read_db $::env(KVA_A0_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(KVA_A1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the A0 wires and report them under the A1 constraints
routed_extract $::env(KVA_A0_RESULTS)/6_final.odb $a1_results/6_0_a0.spef
routed_report "A1 on A0"

# Take the fill out, record every cell and net and keep the clock tree as
# it is
remove_fillers
set cells [routed_cells]
set nets [routed_net_pins]
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    $net setDoNotTouch 1
  }
}

# Repair slew to 90 ps, then hold at 10 ps of uncertainty, then setup. The
# resizer reads only the design's own slew limit, not the one on data
# paths, so the design's limit is 90 ps during the repair; the clock nets
# are not touched, and the SDC written at the end keeps 120 ps for them.
set_max_transition 90 [current_design]
global_route -start_incremental
repair_design -slew_margin $::env(KVA_A1_SLEW_MARGIN) -verbose
# The HB delay cells, which the platform's *xp* pattern bars, serve the
# hold repair alone: left free for the slew repair, it drove a 40 um wire
# from an HB1xp67 with 334 ps of slew on the merge's A1 trial
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(KVA_A1_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells HB*]
routed_repair_setup_func -setup -setup_margin 0 -verbose
set_max_transition 120 [current_design]

# Legalize only new and resized cells, every other cell locked in place
routed_legalize $cells 1
routed_changes $cells "A1 against A0 (at most 2% moved)"

# Route the touched nets again; every other net keeps its A0 wires
routed_destroy_touched $cells $nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_a1.rpt
routed_detail_route $::env(REPORTS_DIR)/6_0_a1_drc.rpt

# Fill, connect, write, and report on the new wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $a1_results/6_1_fill.odb
write_sdc $a1_results/6_1_fill.sdc
routed_extract $a1_results/6_1_fill.odb $a1_results/6_0_a1.spef
routed_report "A1 after the ECO"
