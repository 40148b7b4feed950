# ECO on a finished level's 6_1_fill.odb: remove the cells that drive a
# net named as a port but no longer on it, where only a constant drives
# that net (tie_off.tcl), and fill their sites. The engine of run
# engine_route_18 was stitched before scan_stitch.tcl removed the buffers
# between a tie cell and a freed scan output; its final netlist joined
# scan_out[20] to [22] to such a buffer beside the chain's end. Nothing
# else changes, so the extracted wires and the timing stand.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS)/tie_off.tcl

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set freed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net == "NULL" || $net == [$bterm getNet] } {
    continue
  }
  puts "Tie-off: net [$net getName] is not on its port"
  tie_off_free_net $net
  if { [$block findNet [$bterm getName]] != "NULL" } {
    utl::error FLW 49 "Net [$bterm getName] is not on its port and has more than a constant's drivers."
  }
  incr freed
}
set removed [expr { $before - [llength [$block getInsts]] }]
puts "Tie-off: $freed nets freed, $removed cells removed"
if { $removed > 0 } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
