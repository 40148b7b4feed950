# Flat timing of the engine

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr { [info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) == 1 }]
set minimum_slack $::env(FLAT_MIN_SLACK)
puts "Flat timing: kva_engine, mode $mode, $corner corner"

# Views from before the clock tree keep their clocks ideal
set tree_built [regexp {^[456]_} $::env(FLAT_STAGE)]
if { $development } {
  puts "DEVELOPMENT: views with estimated parasitics, the figures are no result"
}

set check_title "Flat timing"
set check_subject ""
source [file join [file dirname [info script]] verdict.tcl]

# Remove the reports of an earlier run, so that a failed run leaves none
file delete -force $out/summary.txt $out/clocks.txt $out/boundary.txt $out/setup_paths.txt $out/hold_paths.txt

# Stop when an input is missing
if { [llength $::env(FLAT_LIBS)] == 0 || [llength $::env(FLAT_NETLISTS)] != 3 } {
  verdict 0 "give the libraries and three netlists (FLAT_LIBS, FLAT_NETLISTS)"
  finish
}
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach entry $::env(FLAT_SPEF) {
  lappend inputs [lindex [split $entry =] 1]
}
set missing [lmap path [lsort -unique $inputs] { expr { [file exists $path] ? [continue] : $path } }]
if { $missing != {} } {
  foreach path $missing {
    puts "FAIL: $path is missing"
  }
  incr failures
  finish
}

# Read the kit, the partitions' netlists and the top's
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design kva_engine

# Check that every partition is a netlist, not a black box
set partitions {}
foreach entry $::env(FLAT_PARTITIONS) {
  lassign [split $entry =] instance master
  set cell [get_cells -quiet $instance]
  if { $cell == "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] != $master } {
    verdict 0 "$instance is not a linked $master netlist"
  } else {
    dict set partitions $instance $master
  }
}
if { $failures > 0 } {
  finish
}

# Read parasitics: the top's, then each partition's under its instance
foreach entry $::env(FLAT_SPEF) {
  lassign [split $entry =] instance path
  if { $instance == "kva_engine" } {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# Read the top's SDC in the mode, with the clocks propagated
set ::env(KVA_MODE) $mode
set ::clock_tree_built $tree_built
read_sdc $::env(FLAT_SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# Derate the SRAMs by 10% each way, as the partitions' own SDCs do, because
# the top's SDC knows them only through the partitions' views.
set srams [get_lib_cells -quiet */fakeram*]
if { $srams == {} } {
  verdict 0 "no SRAM library cell found to derate"
} else {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Check that every loaded net has its parasitics
source [file join [file dirname [info script]] parasitics.tcl]
lassign [unannotated_drivers] unannotated unloaded
if { $development } {
  puts "NOTE: [llength $unannotated] loaded drivers without parasitics in development"
} else {
  verdict {*}[annotation_verdict $unannotated]
}
puts "NOTE: $unloaded drivers without loads carry no parasitics"

# Report setup and hold slack at the corner
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  puts $summary "${check}_wns_ps [format %.1f $worst]"
  puts $summary "${check}_tns_ps [format %.1f $total]"
  report_checks -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/${check}_paths.txt
  puts "Flat $check slack at $corner (ps)"
  puts "  wns  [format %.1f $worst]"
  puts "  tns  [format %.1f $total]"
  verdict [expr { $worst >= $minimum_slack }] "$check WNS [format %.1f $worst] ps in $mode at $corner, at least $minimum_slack ps"
}
close $summary

# Measure the clock latency of every register, grouped by partition
# A register counts by the midpoint of its early and late arrival, as the
# port budgets count from the mean of those midpoints.
set groups {}
set unreached 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [regexp {^fakeram} $cell] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    continue
  }
  # A clock pin that no clock edge reaches in this mode reads infinite
  # arrivals, and has no latency to count: in shift mode their mean had
  # stopped this script with a domain error after its slack verdicts
  if { abs($early) > 1e30 || abs($late) > 1e30 } {
    incr unreached
    continue
  }
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  set name [get_full_name $pin]
  set group kva_engine
  set instance [lindex [split $name /] 0]
  if { [dict exists $partitions $instance] } {
    set group $instance
  }
  dict lappend groups "$group $clock" [expr { $tree_built ? ($early + $late) / 2.0 : 0.0 }]
}
set clocks [open $out/clocks.txt w]
puts $clocks "mode $mode"
puts $clocks "corner $corner"
if { $development } {
  puts $clocks "source development"
}
if { !$tree_built } {
  puts "NOTE: $::env(FLAT_STAGE) has no clock tree, so every latency is written as 0"
}
if { $unreached > 0 } {
  puts "NOTE: $unreached register clock pins that no clock edge reaches in $mode mode are left out of the latencies"
}
puts "Clock latency by level ($corner, ps)"
puts [format "  %-12s %-9s %9s %8s %8s %8s" group clock registers min mean max]
dict for {key values} $groups {
  lassign $key group clock
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set line [format "%s %s %d %.1f %.1f %.1f" $group $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $clocks "latency $line"
  puts [format "  %-12s %-9s %9d %8.1f %8.1f %8.1f" $group $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $clocks
verdict [expr { [dict size $groups] > [dict size $partitions] }] "clock latency measured in [dict size $groups] groups"

# Port budgets hold in func only, and in shift most pins carry no path
if { $mode != "func" } {
  puts "NOTE: boundary paths are written in func only"
  finish
}

# Write the boundary paths for the budget check
# One search takes the worst path of every endpoint through the partition
# pins, and a pin that none of those crosses gets a search of its own.
# Both ends of the crossing net are written, so that the budget check can
# charge the whole crossing wire to the partition.
proc partition_of { name } {
  global partitions
  set first [lindex [split $name /] 0]
  return [expr { [dict exists $partitions $first] ? $first : "" }]
}

# Return the partition port whose net a leaf pin inside it is on
proc port_of { pin instance } {
  set net [get_full_name [get_nets -of_objects $pin]]
  set port [string range $net [string length $instance/] end]
  if { ![string match "$instance/*" $net] || [get_pins -quiet $instance/$port] == "" } {
    return ""
  }
  return $port
}

# Keep a path as the worst of every partition pin that it crosses
# A pin searched alone names its own port, for nets that an assign renamed.
proc record { path_end { alone {} } } {
  global crossings check
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set current [list $pin [get_full_name $pin] [get_property $point arrival]]
    if { $previous != "" } {
      set from [partition_of [lindex $previous 1]]
      set to [partition_of [lindex $current 1]]
      if { $from != $to } {
        set sides {}
        if { $from != "" } {
          lappend sides [list $from [port_of [lindex $previous 0] $from] output]
        }
        if { $to != "" } {
          lappend sides [list $to [port_of [lindex $current 0] $to] input]
        }
        foreach side $sides {
          lassign $side instance port direction
          if { $port == "" && [lrange $alone 0 0] == [list $instance] && [lindex $alone 2] == $direction } {
            set port [lindex $alone 1]
          }
          if { $port == "" } {
            continue
          }
          set slack [get_property $path_end slack]
          set key "$instance $port"
          set leaf [lindex $current 0]
          if { ![dict exists $crossings $key] || $slack < [lindex [dict get $crossings $key] 0] } {
            dict set crossings $key [list $slack $leaf [format "path %s %s %s %s %.2f %.2f %.2f %s %s %s %s" \
              $instance $port $direction $check $slack [lindex $previous 2] [lindex $current 2] \
              [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
              [lindex $previous 1] [lindex $current 1]] $direction]
          }
        }
      }
    }
    set previous $current
  }
}

# Return the worst slack at the loads of a crossing net on the far side of
# the boundary, which every path through the partition pin reaches
proc worst_through { leaf direction instance } {
  global path_delay
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $leaf] -filter "direction == input && is_hierarchical == 0"] {
    if { [string match "$instance/*" [get_full_name $pin]] != ($direction == "input") } {
      continue
    }
    set slack [get_property $pin slack_$path_delay]
    if { [string is double -strict $slack] && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set boundary [open $out/boundary.txt w]
puts $boundary "mode $mode"
puts $boundary "corner $corner"
if { $development } {
  puts $boundary "source development"
}
foreach clock [all_clocks] {
  puts $boundary "period [get_name $clock] [get_property $clock period]"
}
dict for {instance master} $partitions {
  foreach clock [get_clocks *] {
    set key "$instance [get_name $clock]"
    if { [dict exists $groups $key] } {
      set values [dict get $groups $key]
      puts $boundary [format "instance %s %s %s %.2f" $instance $master [get_name $clock] \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
    }
  }
}

# Collect the partition pins, clocks left out
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set boundary_pins {}
dict for {instance master} $partitions {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if { $port ni $clock_ports } {
      lappend boundary_pins [list $instance $port $pin]
    }
  }
}

# Write a section for each check that the budgets judge at this corner
# Setup budgets hold at SS only, and hold budgets at both corners.
set boundary_checks [expr { $corner == "slow" ? {setup max hold min} : {hold min} }]
foreach {check path_delay} $boundary_checks {
  puts $boundary "check $check"

  # Search all pins at once, then each pin left over
  set crossings {}
  set ends [find_timing_paths -through [lmap item $boundary_pins { lindex $item 2 }] \
    -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
  puts "Boundary search, $check: [llength $ends] endpoints through [llength $boundary_pins] partition pins"
  foreach path_end $ends {
    record $path_end
  }

  # Search alone every pin whose recorded path is not the worst through it
  # The search above keeps one path per endpoint, so a pin whose path to its
  # worst endpoint runs through another pin is not yet recorded at its worst.
  set searched 0
  set pins_open 0
  foreach item $boundary_pins {
    lassign $item instance port pin
    set key "$instance $port"
    if { [dict exists $crossings $key] } {
      lassign [dict get $crossings $key] slack leaf line direction
      set worst [worst_through $leaf $direction $instance]
      if { $worst != "" && $slack <= $worst + 0.01 } {
        continue
      }
    }
    incr searched
    set ends [find_timing_paths -through $pin -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $ends {
      record $path_end [list $instance $port [get_property $pin direction]]
    }
    if { ![dict exists $crossings "$instance $port"] } {
      puts $boundary "open $instance $port [get_property $pin direction]"
      incr pins_open
    }
  }
  dict for {key entry} $crossings {
    puts $boundary [lindex $entry 2]
  }
  puts "Boundary report, $check: [dict size $crossings] pins with a path, $searched searched alone, $pins_open without a path"

  # Check that every recorded path is the worst through its pin
  set unchecked 0
  dict for {key entry} $crossings {
    lassign $entry slack leaf line direction
    set worst [worst_through $leaf $direction [lindex $key 0]]
    if { $worst == "" || $slack > $worst + 0.01 } {
      incr unchecked
    }
  }
  verdict [expr { $unchecked == 0 }] "every $check boundary path is the worst through its pin ($unchecked are not)"
  verdict [expr { [dict size $crossings] > 0 }] "$check boundary paths written for [dict size $partitions] partitions"
}
close $boundary
puts "Boundary report: $out/boundary.txt"

finish
