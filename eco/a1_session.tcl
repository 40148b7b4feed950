# The session of revision A1's ECO steps: the flow's libraries, the repair
# procedures, and a database read with the A1 constraints

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/routed_repair.tcl
# Signal nets are held to 90 ps, the frozen tree keeps 120 ps and its wires
set ::routed_slew_limit 90.0
set ::routed_hold_clock_wires 1
set a1_results $::env(RESULTS_DIR)

proc a1_read { odb } {
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(KVA_A1_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_SCRIPTS)/layer_rc.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}
