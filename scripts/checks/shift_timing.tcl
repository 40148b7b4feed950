# Scan shift timing with scan_en free

set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
set development [expr { [info exists ::env(CHECK_DEVELOPMENT)] && $::env(CHECK_DEVELOPMENT) == 1 }]
set minimum_slack $::env(CHECK_MIN_SLACK)
puts "Shift timing: $level at $stage, $corner corner"

# A database before the clock tree keeps its clocks ideal
set tree_built [regexp {^[456]_} $stage]
if { $development } {
  puts "DEVELOPMENT: estimated parasitics, the figures are no result"
}
if { !$tree_built } {
  puts "NOTE: $stage has no clock tree, so the clocks stay ideal"
}

set check_title "Shift timing"
set check_subject $level
source [file join [file dirname [info script]] verdict.tcl]

# Check one corner per session and every input
if { [llength $corner] != 1 } {
  puts "FAIL: give exactly one corner in CORNERS, not '$corner'"
  exit 1
}
set odb_file $results/$stage.odb
set spef_file $::env(CHECK_SPEF)
foreach path [list $odb_file {*}[expr { $development ? {} : [list $spef_file] }]] {
  if { ![file exists $path] } {
    verdict 0 "$path is missing"
  }
}
if { $failures > 0 } {
  finish
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if { ![file exists $lib] } {
    verdict 0 "$lib is missing"
    finish
  }
  read_liberty $lib
}
read_db $odb_file

# Read the SDC in shift, then free scan_en
# The shift SDC holds scan_en at 1, which leaves the capture paths and the
# scan_en nets themselves untimed at the 10 ns clocks. With the case
# analysis removed, both the chain and the functional paths are timed.
set ::env(KVA_MODE) shift
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
if { $development } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
  source [file join [file dirname [info script]] parasitics.tcl]
  lassign [unannotated_drivers] unannotated unloaded
  verdict {*}[annotation_verdict $unannotated]
}

# Check that the mode is the shift mode
set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_name $clock] [format %.0f [get_property $clock period]]"
  if { abs([get_property $clock period] - 10000.0) > 0.5 } {
    verdict 0 "[get_name $clock] has a period of [get_property $clock period] ps, not the 10 ns shift clock"
  }
}

# Report setup and hold at this corner
set rows {}
foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  lappend rows [list $check [format %.1f $worst] [format %.1f $total]]
  report_checks -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/shift_${check}_$corner.txt
  verdict [expr { $worst >= $minimum_slack }] \
    "shift $check WNS [format %.1f $worst] ps at $corner, at least $minimum_slack ps"
}
puts "Shift timing of $level at $corner ([join $periods {, }] ps, scan_en free)"
foreach row [linsert $rows 0 {check wns_ps tns_ps}] {
  puts [format "  %-6s %10s %12s" {*}$row]
}

# Check that the chains are timed: worst hold at the scan inputs
set scan_inputs [get_pins -hierarchical -quiet */SI]
if { $scan_inputs == {} } {
  verdict 0 "no scan input pin (SI) found"
} else {
  set ends [find_timing_paths -to $scan_inputs -path_delay min -group_path_count 1]
  if { $ends == {} } {
    verdict 0 "no timed path reaches the [llength $scan_inputs] scan inputs"
  } else {
    set end [lindex $ends 0]
    puts "  worst chain hold [format %.1f [get_property $end slack]] ps at [get_full_name [get_property $end endpoint]]"
    verdict 1 "chains timed at [llength $scan_inputs] scan inputs"
  }
}

finish
