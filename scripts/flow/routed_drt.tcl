# Detailed routing of one pass of the repair after routing, in a session of
# its own, from the global routing that route_repair.tcl wrote for it, as
# the flow's detailed routing stage runs (route_repair.tcl says why)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair_grt.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/routed_repair.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
if { ![grt::have_routes] } {
  utl::error FLW 43 "5_2_route_repair_grt.odb holds no global routing."
}
set_propagated_clock [all_clocks]
routed_detail_route $::env(REPORTS_DIR)/5_2_route_repair_$::env(KVA_ROUTE_REPAIR_PASS).rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
file delete $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
puts "Route repair pass $::env(KVA_ROUTE_REPAIR_PASS): detailed routing written to 5_2_route.odb"
