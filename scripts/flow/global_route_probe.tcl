# Global routing probe on a level's tree database: five congestion
# iterations with the level's routing layers, congestion allowed, to judge
# a placement by its overflow before a whole global and detailed route.
# Its counts compare only with other probes: the flow's own global routing
# runs 30 iterations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_probe.rpt
