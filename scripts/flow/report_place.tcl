# Placed timing and area report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_summary.txt
set out [open $report w]

# Record setup at the slow corner and hold at both
foreach corner {slow fast} {
  puts $out "setup_wns_${corner} [format %.1f [worst_slack -max -corner $corner]]"
  puts $out "setup_tns_${corner} [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $out "hold_wns_${corner} [format %.1f [worst_slack -min -corner $corner]]"
}

# Record area, cells and the Vt mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
set scan_flops 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  set name [$master getName]
  if { [regexp {_SL$} $name] } { incr slvt }
  if { [regexp {^(DFF|SDF)} $name] } { incr flops }
  if { [regexp {^SDF} $name] } { incr scan_flops }
}
puts $out "core_area_um2 [format %.0f $core_area]"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "macro_area_um2 [format %.0f $macro_area]"
puts $out "utilization_pct [format %.1f [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]"
puts $out "cells $cells"
puts $out "slvt_pct [format %.1f [expr { $cells ? 100.0 * $slvt / $cells : 0 }]]"
puts $out "flops $flops"
puts $out "scan_flops $scan_flops"
close $out
puts [exec cat $report]

# Keep the worst paths for reading
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 \
  > $::env(REPORTS_DIR)/place_hold_paths.txt
puts "Placed report: $report"
