# Flow checks on a placed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
puts "Flow check: $::env(DESIGN_NAME) at $stage"

proc fail_check { message } {
  upvar failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the SDC and catch names that match nothing
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -inline -line {^.*(not found|matches no|no matching).*$} $sdc_log]
if { $unmatched != {} } {
  fail_check "SDC names [llength $unmatched] objects that match nothing: [lindex $unmatched 0]"
} else {
  puts "PASS: every SDC name matches"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check for unconstrained endpoints, missing clocks and loops
tee -variable setup_log { check_setup -verbose }
if { [string trim $setup_log] != "" } {
  fail_check "check_setup reports:\n$setup_log"
} else {
  puts "PASS: check_setup is clean"
}

# Check that every macro is placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail_check "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail_check "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if { $grid > 0 && ($origin_x % $grid != 0 || $origin_y % $grid != 0) } {
    fail_check "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail_check "macro $name is turned [$inst getOrient], so its M4 pins lose access"
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      fail_check "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Flow check: [expr { [llength $boxes] / 2 }] macros checked"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 5 } {
        fail_check "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail_check "grid of $net_name: $message"
  }
}
if { $open_supplies == 0 } {
  puts "PASS: every supply pin is connected"
}

# Report and fail
if { $failures != {} } {
  puts "Flow check: [llength $failures] failures"
  exit 1
}
puts "Flow check: all checks pass"
