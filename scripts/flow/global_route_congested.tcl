# Global routing that keeps its overflow, for the engine
#
# The stock stage (global_route.tcl) takes -allow_congestion only in its
# first global route: the incremental routes after its repairs and power
# recovery stop with GRT-0116 while any overflow remains, and its
# repair_design on that congested map took 80 minutes for 16,000 of 27,465
# nets in run engine_route_5. This stage routes once with the level's
# GLOBAL_ROUTE_ARGS, estimates parasitics and writes the stage's database
# and guides, and detailed routing clears the overflow. Repairs wait for
# the repair after detailed routing.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

set pin_args {}
foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [env_var_exists_and_non_empty $var] } {
    lappend pin_args $flag $::env($var)
  }
}
pin_access {*}$pin_args

set route_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)]
if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
  lappend route_args -resistance_aware
}
global_route {*}$route_args

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
