# Slew on the extracted wires, with the clock tree and the signal nets held
# to their own limits
#
# Revision A1 holds signal nets to 90 ps and keeps 120 ps for the frozen
# clock tree. OpenSTA takes a clock's slew limit (set_max_transition
# -clock_path) only for ideal clocks, so on a propagated tree its limit
# check holds the tree's pins to the data-path limit. This check reads the
# same netlist, SDC and parasitics and judges each pin by the net it is on:
# a net that the clock tree builder made a clock net (sigType CLOCK) against
# CHECK_CLOCK_SLEW, every other net against CHECK_DATA_SLEW, in ps.

set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
set data_limit $::env(CHECK_DATA_SLEW)
set clock_limit $::env(CHECK_CLOCK_SLEW)
puts "Slew check: $level at $stage, $corner corner, $results"
set check_title "Slew check"
set check_subject $level
source [file join [file dirname [info script]] verdict.tcl]

if { [llength $corner] != 1 } {
  puts "FAIL: give exactly one corner in CORNERS, not '$corner'"
  exit 1
}
set odb_file $results/$stage.odb
set spef_file $::env(CHECK_SPEF)
foreach path [list $odb_file $spef_file $::env(SDC_FILE)] {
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

# Both modes set the same limits; func is read
set ::env(KVA_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_file
source [file join [file dirname [info script]] parasitics.tcl]
lassign [unannotated_drivers] unannotated unloaded
verdict {*}[annotation_verdict $unannotated]

# Judge every pin and port by its net's kind
# routed_all_pins and routed_pin_net, shared with the repair steps
source [file join [file dirname [info script]] .. flow routed_repair.tcl]
set block [ord::get_db_block]
set counts {data 0 clock 0}
set over {data 0 clock 0}
set worst {data {0.0 none} clock {0.0 none}}
foreach {pin is_port} [routed_all_pins] {
  set slew [get_property $pin slew_max]
  if { $slew == "" } {
    continue
  }
  set db_net [routed_pin_net $block $pin $is_port]
  set kind [expr { $db_net != "NULL" && [$db_net getSigType] == "CLOCK" ? "clock" : "data" }]
  set limit [expr { $kind == "clock" ? $clock_limit : $data_limit }]
  dict incr counts $kind
  if { $slew > [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if { $slew > $limit } {
    dict incr over $kind
    puts [format "  over: %s %.1f ps (%s net, at most %.0f)" [get_full_name $pin] $slew $kind $limit]
  }
}
if { [dict get $counts clock] == 0 } {
  verdict 0 "no pin on a clock net found: the clock tree is not marked"
}
foreach kind {data clock} {
  set limit [expr { $kind == "clock" ? $clock_limit : $data_limit }]
  lassign [dict get $worst $kind] slew pin
  verdict [expr { [dict get $over $kind] == 0 }] [format "%s pins: %d of %d over %.0f ps at %s, worst %s %.1f ps" \
    $kind [dict get $over $kind] [dict get $counts $kind] $limit $corner $pin $slew]
}
finish
