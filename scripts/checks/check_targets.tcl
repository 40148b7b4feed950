# Own target checks

set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
set development [expr { [info exists ::env(CHECK_DEVELOPMENT)] && $::env(CHECK_DEVELOPMENT) == 1 }]
puts "Target check: $level at $stage, $corner corner"

# A database before the clock tree keeps its clocks ideal
set tree_built [regexp {^[456]_} $stage]
if { $development } {
  puts "DEVELOPMENT: estimated parasitics, the figures are no result"
}

set check_title "Target check"
set check_subject $level
set check_passed "all targets met"
source [file join [file dirname [info script]] verdict.tcl]

# Print rows under a header, each column as wide as its widest entry
proc table { header rows } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  foreach row [linsert $rows 0 $header] {
    set line ""
    set index 0
    foreach cell $row {
      append line [format "%-*s  " [lindex $widths $index] $cell]
      incr index
    }
    puts "  [string trimright $line]"
  }
}

# Check one corner per session
if { [llength $corner] != 1 } {
  puts "FAIL: give exactly one corner in CORNERS, not '$corner'"
  exit 1
}

# Open the level's database
set odb_file $results/$stage.odb
if { ![file exists $odb_file] } {
  verdict 0 "$odb_file is missing"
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
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Return whether a master is a physical-only cell
proc physical_only { master } {
  return [expr { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

# Count cells, SLVT, hold buffers and areas of one block
# Hold repair names its buffers hold<N>, under the hierarchy of the net
# that it repairs (u_staging/hold7622), so a buffer or delay cell of that
# name is counted as a hold buffer. Buffers that setup repair or the clock
# tree added have other prefixes.
proc census { block } {
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set counts [dict create cells 0 slvt 0 holds 0 cell_area 0.0 hold_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
    if { [$master isBlock] } {
      dict set counts macro_area [expr { [dict get $counts macro_area] + $area }]
      continue
    }
    if { [physical_only $master] } {
      continue
    }
    dict incr counts cells
    dict set counts cell_area [expr { [dict get $counts cell_area] + $area }]
    if { [regexp {_SL$} [$master getName]] } {
      dict incr counts slvt
    }
    if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]] } {
      dict incr counts holds
      dict set counts hold_area [expr { [dict get $counts hold_area] + $area }]
    }
  }
  set core [$block getCoreArea]
  dict set counts core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
  return $counts
}

proc open_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Collect the partitions, each with its copies
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![regexp {^fakeram} [$master getName]] } {
    dict lappend partitions [$master getName] [$inst getName]
  }
}

# Take a census of the level and of each partition database
set census [dict create $level [census $block]]
set copies [dict create $level 1]
set missing {}
dict for {name instances} $partitions {
  set path [string map [list $level $name] $results]/$stage.odb
  if { ![file exists $path] } {
    lappend missing $path
    continue
  }
  dict set census $name [census [open_block $path]]
  dict set copies $name [llength $instances]
}
foreach path $missing {
  puts "FAIL: partition database $path is missing"
  incr failures
}

# Check the SLVT share and the hold-buffer area, over every copy
set slvt_limit $::env(CHECK_SLVT_PCT)
set hold_limit $::env(CHECK_HOLD_AREA_PCT)
set rows {}
set total [dict create cells 0 slvt 0 holds 0 cell_area 0.0 hold_area 0.0]
dict for {name counts} $census {
  set count [dict get $copies $name]
  foreach key [dict keys $total] {
    dict set total $key [expr { [dict get $total $key] + $count * [dict get $counts $key] }]
  }
  lappend rows [list $name $count [dict get $counts cells] [dict get $counts slvt] \
    [format %.1f [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]] \
    [dict get $counts holds] [format %.1f [dict get $counts hold_area]] \
    [format %.1f [dict get $counts cell_area]] \
    [format %.2f [expr { 100.0 * [dict get $counts hold_area] / max(1.0, [dict get $counts cell_area]) }]]]
}
set slvt_pct [expr { 100.0 * [dict get $total slvt] / max(1, [dict get $total cells]) }]
set hold_pct [expr { 100.0 * [dict get $total hold_area] / max(1.0, [dict get $total cell_area]) }]
lappend rows [list total {} [dict get $total cells] [dict get $total slvt] [format %.1f $slvt_pct] \
  [dict get $total holds] [format %.1f [dict get $total hold_area]] \
  [format %.1f [dict get $total cell_area]] [format %.2f $hold_pct]]
puts "Cells, SLVT and hold buffers (hold<N> buffers, fill and taps left out)"
table {level copies cells slvt slvt_% hold_buffers hold_um2 cell_um2 hold_%} $rows
verdict [expr { [dict get $total cells] > 0 && $slvt_pct <= $slvt_limit }] \
  "SLVT share [format %.1f $slvt_pct]% of instances, at most $slvt_limit%"
verdict [expr { [dict get $total cell_area] > 0 && $hold_pct <= $hold_limit }] \
  "hold-buffer area [format %.2f $hold_pct]% of cell area, at most $hold_limit%"

# Check each partition's utilization at its start and at this stage
# The start is the scanned netlist after the floorplan, as the floorplan
# guide measures it, and must lie within 2 points of the target.
set rows {}
set utilization_ok 1
set judged 0
foreach entry $::env(CHECK_UTILIZATION) {
  lassign [split $entry =] name target
  if { ![dict exists $census $name] } {
    continue
  }
  # Revision A1 keeps A0's floorplan, so the start is always the base
  # variant's
  set start_file [file dirname [string map [list $level $name] $results]]/base/2_1_floorplan.odb
  if { ![file exists $start_file] } {
    puts "FAIL: $start_file is missing"
    set utilization_ok 0
    continue
  }
  set start [census [open_block $start_file]]
  set counts [dict get $census $name]
  set at_start [expr { 100.0 * ([dict get $start cell_area] + [dict get $start macro_area]) / [dict get $start core_area] }]
  set at_stage [expr { 100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / [dict get $counts core_area] }]
  lappend rows [list $name $target [format %.1f $at_start] [format %.1f $at_stage] [format %+.1f [expr { $at_stage - $at_start }]]]
  if { abs($at_start - $target) > 2.0 } {
    set utilization_ok 0
  }
  incr judged
}
if { $judged > 0 || !$utilization_ok } {
  puts "Utilization of each partition (cells and macros over the core, %)"
  table [list partition target start $stage growth] $rows
  verdict [expr { $utilization_ok && $judged > 0 }] "starting utilization within 2 points of the target"
} else {
  puts "NOTE: $level holds no partition with a starting utilization target"
}

# Check the channels between the partitions at the top
if { [dict size $partitions] > 0 } {
  set channel_limit $::env(CHECK_MAX_CHANNEL)
  set boxes {}
  dict for {name instances} $partitions {
    foreach instance $instances {
      dict set boxes $instance [[$block findInst $instance] getBBox]
    }
  }
  set rows {}
  set channel_ok 1
  dict for {instance box} $boxes {
    foreach axis {y x} {
      set nearest ""
      dict for {other other_box} $boxes {
        if { $axis == "y" } {
          set facing [expr { [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] }]
          set gap [expr { [$other_box yMin] - [$box yMax] }]
        } else {
          set facing [expr { [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] }]
          set gap [expr { [$other_box xMin] - [$box xMax] }]
        }
        if { $other != $instance && $facing && $gap >= 0 && ($nearest == "" || $gap < [lindex $nearest 1]) } {
          set nearest [list $other $gap]
        }
      }
      if { $nearest != "" } {
        set width [expr { [lindex $nearest 1] / $dbu }]
        lappend rows [list $instance [lindex $nearest 0] $axis [format %.3f $width]]
        if { $width > $channel_limit } {
          set channel_ok 0
        }
      }
    }
  }
  puts "Channels between partitions (um)"
  table {from to axis width} $rows
  verdict [expr { $channel_ok && $rows != {} }] "[llength $rows] channels between partitions, at most $channel_limit um"
} else {
  puts "NOTE: $level holds no partitions, so no channel is checked here"
}

# Time the level: SDC in func, extracted parasitics, propagated clocks
set ::env(KVA_MODE) func
set spef_file $results/6_final.spef
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  set spef_file $::env(CHECK_SPEF)
}
set timed 0
if { !$development && ![file exists $spef_file] } {
  verdict 0 "$spef_file is missing, so the clock tree cannot be measured"
} else {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
  if { $development } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
  set timed 1
}

# Check that every loaded net has its parasitics
if { $timed && !$development } {
  source [file join [file dirname [info script]] parasitics.tcl]
  lassign [unannotated_drivers] unannotated unloaded
  verdict {*}[annotation_verdict $unannotated]
}

# Return the clock latency in ps at every register clock pin, min and max
# Macros and partitions are left out, because their pins are no sinks of
# the level's tree.
proc flop_latencies {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {^(fakeram|kva_)} $cell] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" || ![string is double $early] || ![string is double $late] } {
      continue
    }
    lappend found [list [get_full_name $pin] $early $late]
  }
  return $found
}

set skew_limit $::env(CHECK_MAX_SKEW)
if { !$tree_built } {
  verdict 0 "clock latency not measured, because $stage has no clock tree"
} elseif { $timed } {
  set flops [llength [all_registers -edge_triggered -cells]]
  set latencies [flop_latencies]
  if { $latencies == {} } {
    verdict 0 "no clock latency could be measured at the $flops registers"
  } else {
    set early [lsort -real -index 1 $latencies]
    set late [lsort -real -index 2 $latencies]
    set least [lindex $early 0]
    set most [lindex $late end]
    set skew [expr { [lindex $most 2] - [lindex $late 0 2] }]
    puts "Clock latency at the registers of $level ($corner, ps)"
    table {figure value register} [list \
      [list registers [llength $latencies] {}] \
      [list min_latency [format %.1f [lindex $least 1]] [lindex $least 0]] \
      [list max_latency [format %.1f [lindex $most 2]] [lindex $most 0]] \
      [list skew [format %.1f $skew] {late arrivals, latest less earliest}]]
    verdict 1 "clock latency measured at [llength $latencies] of $flops registers"
  }
}

# Check skew across the hierarchy from the flat timing's clock report
# The constraints guide leaves 90 ps of the partition port budgets for skew
# between the spine's tree and the partitions' trees, so the mean latencies
# of the groups must lie within that.
if { [dict size $partitions] > 0 } {
  set flat_file $::env(CHECK_FLAT_CLOCKS)
  if { ![file exists $flat_file] } {
    verdict 0 "flat clock report $flat_file is missing, run the flat timing first"
  } else {
    set channel [open $flat_file]
    set rows {}
    set means {}
    set unread 0
    while { [gets $channel line] >= 0 } {
      if { [regexp {^#} $line] || [string trim $line] == "" } {
        continue
      }
      if { [regexp {^latency (\S+) (\S+) (\d+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> group clock count least mean most] } {
        lappend rows [list $group $clock $count $least $mean $most]
        if { $clock == "core_clk" } {
          lappend means $mean
        }
      } elseif { [regexp {^source development} $line] } {
        puts "  the flat clock report comes from a development run with ideal clocks"
        set unread 1
      } elseif { ![regexp {^(mode|corner|source) } $line] } {
        puts "  unread line: $line"
        set unread 1
      }
    }
    close $channel
    if { $rows == {} || $unread || $means == {} } {
      verdict 0 "flat clock report $flat_file could not be read"
    } else {
      set spread [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
      puts "Clock latency across the hierarchy, flat ($flat_file, ps)"
      table {group clock registers min mean max} $rows
      verdict [expr { $spread <= $skew_limit }] \
        "core_clk means of the top and the partitions [format %.1f $spread] ps apart, at most $skew_limit ps"
    }
  }
}

finish
