# Repair steps on a routed database

# Extract a database file in a session of its own (extract_spef.tcl, which
# says why), then read the SPEF at every corner
proc routed_extract { odb spef } {
  set ::env(KVA_EXTRACT_DB) $odb
  set ::env(KVA_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report slack and the electrical misses, setup both in the flow's mode and
# in func mode as sign-off times it (routed_func), and return the func
# setup slack, the hold slack (flow's mode) in ps and the slew misses. The
# fanout count is left out, because sta::max_fanout_violation_count crashed
# OpenROAD (signal 11) on the slice.
proc routed_report { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  routed_func 1
  set setup_func [expr { [sta::worst_slack_cmd max] * 1e12 }]
  routed_func 0
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  lassign [routed_slew_misses] slew clock_slew
  puts [format "%s: setup %.1f ps (TNS %.1f ps), in func %.1f ps, hold %.1f ps, slew misses %d (clock-tree pins over %.0f ps: %d), capacitance misses %d" \
    $label $setup $tns $setup_func $hold $slew $::routed_clock_slew_limit $clock_slew [sta::max_capacitance_violation_count]]
  return [list $setup_func $hold $slew]
}

# The signal-net slew limit (the design's) and the clock tree's, in ps.
# Revision A1 holds signal nets to 90 ps and its frozen tree to 120 ps
# (eco/a1.tcl sets the first).
if { ![info exists ::routed_slew_limit] } {
  set ::routed_slew_limit 120.0
}
set ::routed_clock_slew_limit 120.0

# Every pin and port, each followed by whether it is a port
proc routed_all_pins {} {
  set objects {}
  foreach pin [get_pins -hierarchical *] {
    lappend objects $pin 0
  }
  # A port's own property gives one edge's slew; its pin gives both
  set top [sta::top_instance]
  foreach port [get_ports *] {
    lappend objects [$top find_pin [get_full_name $port]] 1
  }
  return $objects
}

# The database net of a pin or a port
proc routed_pin_net { block pin is_port } {
  set term [expr { $is_port ? [sta::sta_to_db_port [get_ports [get_full_name $pin]]] : [sta::sta_to_db_pin $pin] }]
  return [expr { $term == "NULL" || $term == "" ? "NULL" : [$term getNet] }]
}

# Count the pins over their slew limit: on clock nets against the tree's,
# on every other net against the signal nets'. OpenSTA's own count gives a
# propagated clock's pins the data-path limit as well.
proc routed_slew_misses {} {
  set block [ord::get_db_block]
  set data 0
  set clock 0
  foreach {pin is_port} [routed_all_pins] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $::routed_slew_limit } {
      continue
    }
    set db_net [routed_pin_net $block $pin $is_port]
    if { $db_net != "NULL" && [$db_net getSigType] == "CLOCK" } {
      if { $slew > $::routed_clock_slew_limit } {
        incr clock
      }
    } else {
      incr data
    }
  }
  return [list $data $clock]
}

# Time as sign-off's func mode does (on 1) or as the flow does (on 0):
# func holds scan_en at 0 and takes setup off the scan ports
proc routed_func { on } {
  set scan_in [get_ports -quiet scan_in*]
  set scan_out [get_ports -quiet scan_out*]
  if { $on } {
    set_case_analysis 0 [get_ports scan_en]
    if { [llength $scan_in] } {
      set_false_path -setup -from $scan_in
    }
    if { [llength $scan_out] } {
      set_false_path -setup -to $scan_out
    }
  } else {
    unset_case_analysis [get_ports scan_en]
    if { [llength $scan_in] } {
      unset_path_exceptions -setup -from $scan_in
    }
    if { [llength $scan_out] } {
      unset_path_exceptions -setup -to $scan_out
    }
  }
}

# Repair setup as sign-off's func mode times it: scan_en held at 0 and the
# scan ports' setup off. The flow's own constraints leave scan_en free and
# so time the scan shift hops at 909 ps as well; on the merge the setup
# repair after routing stopped on saved_sum[44]/SI at -21.5 ps, a path
# that sign-off times only at the shift period, and left u_align to
# u_multiplier at -13.9 ps in func (run route_4).
proc routed_repair_setup_func { args } {
  routed_func 1
  try {
    routed_stop_on_rsz_0074 "setup repair" { repair_timing {*}$args }
  } finally {
    routed_func 0
  }
}

# Stop a repair step, not the session, on RSZ-0074. In incremental global
# routing a net changed by an earlier step can keep a route that misses
# some of its pins, and the resizer then fails on it: the merge's second
# pass from a clean checkout stopped so in its setup repair (net
# u_datapath/u_multiplier/_0208_), and a trial of the merge's A1 (run
# route_5) in the slew repair of its fourth pass (net
# u_datapath/u_multiplier/_3245_). The pass goes on to legalize and route
# what it changed, and the figures after the pass show what the repair left.
proc routed_stop_on_rsz_0074 { step body } {
  if { [catch { uplevel 1 $body } message] } {
    if { ![string match "*RSZ-0074*" $message] } {
      error $message
    }
    puts "Route repair: $step stopped by RSZ-0074 ($message)"
  }
}

# Upsize the driver of each signal net that reads over a target slew on
# the extracted wires, to the smallest cell of its family (same function
# and Vt) that meets the target there, or else to the one that comes
# closest. repair_design estimates each net's wire from its placement,
# and on a routed database it reads no parasitics for the nets that it
# changes (EST-0027): on the merge's A1 the output buffer output1116, a
# BUFx3 42 um from mo_data[218], read 97.6 ps on its routed wire after two
# passes, under the estimate's target each time. Resizing keeps each
# net's extracted wire, so the slew read after each trial is the routed
# one. Clock nets and fixed or untouchable cells are left alone.
# The larger cells of a cell's family (same function, pins and Vt) that
# the flow may use, each with its area; none for a cell outside the
# library's naming
proc routed_larger_cells { master } {
  if { ![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master match base vt] } {
    return {}
  }
  # With several corners loaded each name has a cell in each library:
  # the first is read
  set master_cell [lindex [get_lib_cells $master] 0]
  set area [get_property $master_cell area]
  set master_pins [lsort [lmap p [get_lib_pins -of_objects $master_cell] { get_name $p }]]
  set candidates {}
  set seen {}
  foreach cell [get_lib_cells ${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    set cell_area [get_property $cell area]
    if { !$barred && $cell_area > $area
         && [lsort [lmap p [get_lib_pins -of_objects $cell] { get_name $p }]] == $master_pins } {
      lappend candidates [list $name $cell_area]
    }
  }
  return $candidates
}

# Whether an instance, given another master of the same height, still fits
# where it stands: inside its row, clear of every other instance and of
# the placement blockages, so that legalization leaves it in place
proc routed_fits_in_place { inst master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr { $x0 + [$master getWidth] }]
  set y1 [expr { $y0 + [$master getHeight] }]
  if { [$master getHeight] != [$box getDY] } {
    return 0
  }
  if { $x1 <= [$box xMax] } {
    return 1
  }
  # The row that holds the instance must reach the new width
  set in_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1 } {
      set in_row 1
      break
    }
  }
  if { !$in_row } {
    return 0
  }
  # Nothing else in the area that the larger cell adds
  set xa [$box xMax]
  foreach other [routed_instances_near $xa $x1 $y0 $y1] {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box xMin] < $x1 && [$other_box xMax] > $xa && [$other_box yMin] < $y1 && [$other_box yMax] > $y0 } {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if { [$blockage_box xMin] < $x1 && [$blockage_box xMax] > $xa && [$blockage_box yMin] < $y1 && [$blockage_box yMax] > $y0 } {
      return 0
    }
  }
  return 1
}

# The instances whose bounding boxes may reach into an area, from an index
# of every instance by the 5 um columns that it covered when the index was
# built (::routed_instance_bins, built on first use in each upsizing); the
# search reaches 10 um further west, for cells upsized since
proc routed_instances_near { x0 x1 y0 y1 } {
  set block [ord::get_db_block]
  set bin [expr { 5 * [$block getDbUnitsPerMicron] }]
  if { ![info exists ::routed_instance_bins] } {
    set ::routed_instance_bins {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
        dict lappend ::routed_instance_bins $bx $inst
      }
    }
  }
  set found {}
  for { set bx [expr { $x0 / $bin - 2 }] } { $bx <= $x1 / $bin } { incr bx } {
    if { [dict exists $::routed_instance_bins $bx] } {
      foreach inst [dict get $::routed_instance_bins $bx] {
        set box [$inst getBBox]
        if { [$box yMin] < $y1 && [$box yMax] > $y0 } {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

proc routed_upsize_drivers { target } {
  unset -nocomplain ::routed_instance_bins
  set nets [routed_slew_nets $target]
  set sized 0
  set short 0
  foreach db_net [dict keys $nets] {
    set net_name [$db_net getName]
    set driver [routed_net_driver $db_net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst isFixed] || ![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master match base vt] } {
      continue
    }
    set candidates [routed_larger_cells $master]
    # Where cells may not move (::routed_upsize_in_place), only the sizes
    # that fit where the driver stands
    if { [info exists ::routed_upsize_in_place] && $::routed_upsize_in_place } {
      set candidates [lmap candidate $candidates {
        expr { [routed_fits_in_place $inst [lindex $candidate 0]] ? $candidate : [continue] }
      }]
    }
    # The pins of the driver's own input nets are read too, since a larger
    # cell loads them more: on the merge's A1 (run a1_5) three passes took
    # the inverter u_staging/_1809_ from INVx4 to INVx13, and the HB4xp67
    # hold buffer that drives it then gave its input 125.6 ps
    set pins [concat [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"] [dict get $nets $db_net] \
                [routed_input_net_pins $inst]]
    set worst [routed_max_slew $pins]
    set best [list $master $worst]
    set inst_name [$inst getName]
    foreach candidate [lsort -real -index 1 $candidates] {
      set name [lindex $candidate 0]
      replace_cell $inst_name $name
      set slew [routed_max_slew $pins]
      if { $slew < [lindex $best 1] } {
        set best [list $name $slew]
      }
      if { $slew <= $target } {
        break
      }
    }
    lassign $best name slew
    if { [[$inst getMaster] getName] != $name } {
      replace_cell $inst_name $name
    }
    if { $name != $master } {
      incr sized
      puts [format "Upsize: %s %s to %s, slew %.1f to %.1f ps on %s" $inst_name $master $name $worst $slew $net_name]
    }
    if { $slew > $target } {
      incr short
    }
  }
  puts [format "Upsize: %d nets over %.1f ps, %d drivers upsized, %d still over" [dict size $nets] $target $sized $short]
}

# Put a repeater halfway along each signal net that still reads over a
# target slew once its driver has been upsized, where its loads reach
# further than a span (um) from the driver: the repeater stands halfway
# between the driver and the mean position of the loads beyond half the
# farthest one's distance, and drives those loads. The resizer's own
# repeaters are sized on wires estimated from the placement, and on the
# merge's A1 (run a1_6) the inverter u_staging/_1809_, an INVx5 after
# upsizing and a faster Vt, still gave 93.8 ps at SS at a load 70 um away
# on its routed wire, where a larger inverter would have loaded the hold
# buffer that drives it beyond the target. Nets that reach a port are left
# to the port buffers. Set ::routed_split_span (0: off) and
# ::routed_split_cell to use it.
set ::routed_split_span 0
set ::routed_split_cell BUFx6f_ASAP7_75t_L
proc routed_split_long_nets { target } {
  if { $::routed_split_span <= 0 } {
    return
  }
  set nets [routed_slew_nets $target]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set number 1
  foreach db_net [dict keys $nets] {
    set driver [routed_net_driver $db_net]
    if { $driver == "NULL" || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { !$found } {
      continue
    }
    set loads {}
    set reach 0
    foreach iterm [$db_net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        lappend loads [list $iterm $x $y $distance]
        set reach [expr { max($reach, $distance) }]
      }
    }
    if { $reach < $::routed_split_span * $dbu } {
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y distance
      if { $distance > $reach / 2 } {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
    }
    set x [expr { ($driver_x + $sum_x / double([llength $far])) / (2.0 * $dbu) }]
    set y [expr { ($driver_y + $sum_y / double([llength $far])) / (2.0 * $dbu) }]
    while { [$block findInst split_buf_$number] != "NULL" || [$block findNet split_net_$number] != "NULL" } {
      incr number
    }
    set net_name [$db_net getName]
    insert_buffer -buffer_cell $::routed_split_cell -load_pins $far -location [list $x $y] \
      -buffer_name split_buf_$number -net_name split_net_$number
    incr count
    puts [format "Split: %s, %d of %d loads up to %.1f um away, %s at (%.1f, %.1f)" $net_name \
      [llength $far] [llength $loads] [expr { $reach / double($dbu) }] $::routed_split_cell $x $y]
  }
  puts [format "Split: %d nets over %.1f ps, %d reaching over %.0f um given a repeater halfway" \
    [dict size $nets] $target $count $::routed_split_span]
}

# Put a buffer in front of the loads of each hold delay cell (HB*) whose
# net reads over a target slew. The hold repair picks its delay cells by
# delay alone, and the HB family has no larger size to upsize to: in run
# a1_4 of the merge an HB4xp67 4 um from an INVx13 gave that inverter's
# input 125.6 ps at SS (u_staging/hold7953 to u_staging/_1809_/A), where
# A1 allows 90. The new buffer stands at its loads' mean position, and the
# smallest of the listed cells that brings both nets within the target, or
# else the last, is kept. The nets that the repair has just made carry no
# extracted wire, so their slews are read on the pins alone. Any other
# cell with no larger size that the flow may use is treated the same: on
# the engine (run engine_route_11, variant r13) the last three pins over
# 120 ps lay on the QN net of the scan flop u_query/qs_data[24] (an
# SDFHx1, the scan flops' larger sizes being barred), 127.5 ps, after the
# closing passes had upsized the inverter that it drives from INVx4 to
# INVx6. A closing pass, which only upsizes, runs this step too.
proc routed_buffer_hold_loads { target } {
  set nets [routed_slew_nets $target]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set short 0
  foreach db_net [dict keys $nets] {
    set driver [routed_net_driver $db_net]
    if { $driver == "NULL" } {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![string match HB* $master]
         && ([[[$driver getInst] getMaster] isBlock] || [llength [routed_larger_cells $master]] > 0) } {
      continue
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$db_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if { [llength $loads] == 0 || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    set net_name [$db_net getName]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set worst [routed_max_slew [concat $driver_pin $loads]]
    incr count
    set buffer_name holdload_buf_$count
    set location [list [expr { $sum_x / double([llength $loads] * $dbu) }] [expr { $sum_y / double([llength $loads] * $dbu) }]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
      -buffer_name $buffer_name -net_name holdload_net_$count
    # The new buffer is the driver of its loads' net now (insert_buffer may
    # add a number to the name that it is given)
    set buffer_name [get_full_name [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
    set pins [concat $driver_pin [get_pins $buffer_name/*] $loads]
    foreach cell {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
      replace_cell $buffer_name $cell
      set slew [routed_max_slew $pins]
      if { $slew <= $target } {
        break
      }
    }
    if { $slew > $target } {
      incr short
    }
    puts [format "Hold loads: %s (%s) drives %d loads on %s at %.1f ps; %s in front of them, %.1f ps" \
      [[$driver getInst] getName] $master [llength $loads] $net_name $worst $cell $slew]
  }
  puts [format "Hold loads: %d hold delay cells and cells with no larger size over %.1f ps given a buffer in front of their loads, %d still over" $count $target $short]
}

# The pins on the signal nets into an instance's inputs
proc routed_input_net_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      lappend pins {*}[get_pins -quiet "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  return $pins
}

# The database nets with a pin over a slew, each with those pins
proc routed_slew_nets { target } {
  set block [ord::get_db_block]
  set nets {}
  foreach {pin is_port} [routed_all_pins] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $target } {
      continue
    }
    set db_net [routed_pin_net $block $pin $is_port]
    if { $db_net != "NULL" } {
      dict lappend nets $db_net $pin
    }
  }
  return $nets
}

# Give the driver of each signal net over a target slew a faster Vt of the
# same cell (RVT to LVT to SLVT), which keeps its footprint, pins and the
# net's wires, so that no cell moves and no net is routed again. A swap is
# kept only where it meets the target, or comes closest, and leaves hold
# met (or no worse than before the swaps); the rest are reported. For the
# last slew misses of a routed level: on the merge's A1 each pass that
# resized cells moved them and routed their neighbours' nets again, and the
# third and fourth passes left 5 and 10 signal pins over 90 ps.
proc routed_swap_vt_drivers { target } {
  set nets [routed_slew_nets $target]
  # A swap may not leave hold below zero, or below where it stood before
  # the swaps when a repair margin (route_repair.tcl) has it there already
  set hold_floor [expr { min(0.0, [sta::worst_slack_cmd min]) }]
  set faster {R {L SL} L {SL} SL {}}
  set swapped 0
  set short 0
  foreach db_net [dict keys $nets] {
    set driver [routed_net_driver $db_net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master match stem vt]
         || ![dict exists $faster $vt] } {
      continue
    }
    set pins [concat [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"] [dict get $nets $db_net]]
    set worst [routed_max_slew $pins]
    set best [list $master $worst]
    foreach other [dict get $faster $vt] {
      set name $stem$other
      if { [get_lib_cells -quiet $name] == "" } {
        continue
      }
      replace_cell [$inst getName] $name
      set slew [routed_max_slew $pins]
      if { [sta::worst_slack_cmd min] >= $hold_floor && $slew < [lindex $best 1] } {
        set best [list $name $slew]
      }
      if { [lindex $best 1] <= $target } {
        break
      }
    }
    lassign $best name slew
    if { [[$inst getMaster] getName] != $name } {
      replace_cell [$inst getName] $name
    }
    if { $name != $master } {
      incr swapped
      puts [format "Vt swap: %s %s to %s, slew %.1f to %.1f ps on %s" [$inst getName] $master $name $worst $slew [$db_net getName]]
    }
    if { $slew > $target } {
      incr short
    }
  }
  puts [format "Vt swap: %d nets over %.1f ps, %d drivers given a faster Vt, %d still over" [dict size $nets] $target $swapped $short]
}

# The driving pin of a signal net that a repair may change, or NULL for a
# clock or supply net, an untouchable net or cell, or a net with no driver
# Setup in func mode by Vt alone: the cells on the paths whose slack reads
# under the margin (ps) get a faster Vt, one path at a time from the worst,
# where that raises the path's slack and leaves hold where it stood (or at
# zero), and where the worst hold path through the cell's output keeps
# hold_margin ps or what it had before, if less. A Vt swap keeps the
# footprint, so no cell moves and no wire changes. The design's worst hold
# alone did not guard the paths through the cell: on the engine's routed
# database of run engine_route_18 that worst was -7.2 ps at a partition's
# scan input, with the repair's hold uncertainty at the partitions' clock
# pins, and the swap gave the hold delay cells (HB4xp67) of 16 query-port
# paths SLVT, taking their setup up by 42 to 59 ps, with no bound on their
# hold but that worst.
proc routed_swap_vt_setup { margin { hold_margin 0 } } {
  set hold_floor [expr { min(0.0, [sta::worst_slack_cmd min]) }]
  set faster {R {L SL} L {SL} SL {}}
  routed_func 1
  # The paths' endpoints and driver pins by name first: a path object
  # does not outlive a change of the netlist (OpenROAD stopped with a
  # segmentation fault on the second point after a swap)
  set worklist {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "output" && ![get_property $pin is_hierarchical] } {
        lappend drivers [get_full_name $pin]
      }
    }
    lappend worklist [list [get_full_name [get_property $path endpoint]] $drivers]
  }
  set swapped 0
  set endpoints 0
  foreach entry $worklist {
    lassign $entry endpoint drivers
    set slack [routed_endpoint_setup $endpoint]
    if { $slack == "" || $slack >= $margin } {
      continue
    }
    incr endpoints
    foreach pin_name $drivers {
      set pin [get_pins $pin_name]
      set cell [get_cells -of_objects $pin]
      set inst_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      # Logic cells only: no register, latch or clock gate, nothing on a
      # clock net (the frozen tree)
      if { ![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master match stem vt] || ![dict exists $faster $vt]
           || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] } {
        continue
      }
      set db_net [routed_pin_net [ord::get_db_block] $pin 0]
      if { $db_net == "NULL" || [$db_net getSigType] == "CLOCK" } {
        continue
      }
      set best [list $master $slack]
      set pin_floor [expr { min([routed_hold_through $pin_name], $hold_margin) }]
      foreach other [dict get $faster $vt] {
        if { [get_lib_cells -quiet $stem$other] == "" } {
          continue
        }
        replace_cell $inst_name $stem$other
        set new_slack [routed_endpoint_setup $endpoint]
        if { $new_slack != "" && $new_slack > [lindex $best 1] && [sta::worst_slack_cmd min] >= $hold_floor
             && [routed_hold_through $pin_name] >= $pin_floor } {
          set best [list $stem$other $new_slack]
        }
      }
      lassign $best name new_slack
      if { [get_property [get_cells $inst_name] ref_name] != $name } {
        replace_cell $inst_name $name
      }
      if { $name != $master } {
        incr swapped
        puts [format "Setup Vt swap: %s %s to %s, %s %.1f to %.1f ps" $inst_name $master $name $endpoint $slack $new_slack]
        set slack $new_slack
      }
      if { $slack >= $margin } {
        break
      }
    }
  }
  routed_func 0
  puts [format "Setup Vt swap: %d endpoints under %s ps in func, %d cells given a faster Vt" $endpoints $margin $swapped]
}

# The setup slack (ps) of an endpoint named as a pin or a port, or "" where
# it has no path. find_timing_paths -to takes a name for a pin only: the
# engine's sign-off Vt ECO of run engine_route_18 stopped (STA-2204) on the
# output port o_data[26].
proc routed_endpoint_setup { endpoint } {
  set object [get_pins -quiet $endpoint]
  if { $object == "" } {
    set object [get_ports -quiet $endpoint]
  }
  if { $object == "" } {
    return ""
  }
  set paths [find_timing_paths -to $object -path_delay max]
  if { $paths == {} } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The worst hold slack (ps, as the paths' slack reads) of the paths
# through a pin, named; a pin with no hold path reads as 1e6
proc routed_hold_through { pin_name } {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay min -group_path_count 1]
  if { $paths == {} } {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc routed_net_driver { db_net } {
  if { [$db_net getSigType] != "SIGNAL" || [$db_net isDoNotTouch] } {
    return NULL
  }
  set driver [$db_net getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] isDoNotTouch] } {
    return NULL
  }
  return $driver
}

# The largest slew among pins
proc routed_max_slew { pins } {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# With this set, a pass only upsizes drivers: for a pass whose setup and
# hold are met and whose slew misses are left, since repair_design's new
# buffers come with no wire and so bring new misses of their own
set ::routed_upsize_only 0

# With this set, a pass routes only the nets that it touched again, also
# on a level that otherwise routes every net again after a repair
# (KVA_ROUTE_REPAIR_ALL_WIRES): for a closing pass that changes few cells
set ::routed_incremental 0

# One repair pass on a routed database: record the cells and nets, repair
# slew and capacitance, then hold (the HB delay cells free for that step
# alone), then setup in func mode, legalize (with lock set, only new and
# resized cells move), and route the touched nets again. The script
# "before" runs once the incremental global routing has started. Hold
# comes before setup, because with setup first a hold delay cell landed on
# a merge multiplier path, whose setup then read -35.9 ps where the worst
# path had read -16.3 ps before the repair. Left free for the slew repair,
# the HB cells served as repeaters: on the merge's A1 trial an HB1xp67
# drove a 40 um wire with 334 ps of slew.
proc routed_repair_pass { label lock before slew_margin hold_margin setup_args drc_report } {
  set cells [routed_cells]
  set nets [routed_net_pins]
  if { $::routed_hold_clock_wires } {
    set clock_wires [routed_clock_wires]
  }
  # The level's global routing layers and adjustments, as its global
  # routing stage had them: without them the engine's incremental routing
  # took M7 over the partitions as blocked, and had not ended after 45
  # minutes (run engine_route_8)
  source_step_tcl PRE GLOBAL_ROUTE
  set all_wires [expr { [env_var_equals KVA_ROUTE_REPAIR_ALL_WIRES 1] && !$::routed_incremental }]
  # A level may give the incremental global routing of its touched nets
  # another layer adjustment than its stage's (::routed_grt_adjustment,
  # revision A1): the nets that it routes again compete with every routed
  # net's guides, and where those already fill a routing cell they go
  # round. On the engine's first A1 closing pass of run engine_route_13
  # the 551 nets routed again got guides a median 1.39 times as long as
  # before the pass (233 over 1.5 times) at an adjustment of 0.25, and 1.08
  # times (110) at 0.
  if { !$all_wires && [info exists ::routed_grt_adjustment] && $::routed_grt_adjustment != "" } {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::routed_grt_adjustment
    puts "Routing again: incremental global routing with a layer adjustment of $::routed_grt_adjustment"
  }
  # Where cells that only get another Vt keep their wires
  # (routed_same_routing_layout), the step before the repair (the Vt swap)
  # runs ahead of the incremental global routing: global routing routes
  # again, and strips the wires of, every net of a cell changed while it
  # runs incrementally. On the engine's A1 (run engine_route_13, first
  # try) 511 nets of cells that had only changed Vt lost their wires so,
  # with their neighbours' wires kept, and the detailed routing still had
  # 138 violations after 27 iterations.
  set keep_vt [expr { [info exists ::routed_keep_vt_wires] && $::routed_keep_vt_wires }]
  if { $keep_vt } {
    uplevel #0 $before
    set ::routed_cells_before_grt [routed_cells]
  }
  if { !$all_wires } {
    global_route -start_incremental
  }
  if { !$keep_vt } {
    uplevel #0 $before
  }
  routed_upsize_drivers [expr { $::routed_slew_limit * (1.0 - $slew_margin / 100.0) }]
  routed_split_long_nets [expr { $::routed_slew_limit * (1.0 - $slew_margin / 100.0) }]
  if { $::routed_upsize_only } {
    routed_buffer_hold_loads [expr { $::routed_slew_limit * (1.0 - $slew_margin / 100.0) }]
  } else {
    # A level may keep the small buffers out of this slew repair
    # (KVA_ROUTE_REPAIR_DONT_USE): it sizes its repeaters for nets whose
    # wires it cannot read (EST-0027), and on the engine it put BUFx2
    # repeaters on the partial results of slices 0 and 3, which then drove
    # their wire across slice 1 or 2 with up to 284 ps (run engine_route_8)
    set small [env_var_or_empty KVA_ROUTE_REPAIR_DONT_USE]
    if { $small != "" } {
      set_dont_use [get_lib_cells $small]
    }
    routed_stop_on_rsz_0074 "slew repair" { repair_design -slew_margin $slew_margin -verbose }
    if { $small != "" } {
      unset_dont_use [get_lib_cells $small]
    }
    unset_dont_use [get_lib_cells HB*]
    routed_stop_on_rsz_0074 "hold repair" { repair_timing -hold -hold_margin $hold_margin -verbose }
    set_dont_use [get_lib_cells HB*]
    routed_buffer_hold_loads [expr { $::routed_slew_limit * (1.0 - $slew_margin / 100.0) }]
    routed_repair_setup_func {*}$setup_args
  }
  routed_legalize $cells $lock
  routed_changes $cells $label
  routed_destroy_touched $cells $nets
  # Overflow left for detailed routing, and the number of congestion
  # iterations, as the level's global routing stage has them
  set grt_args {}
  set stage_args [env_var_or_empty GLOBAL_ROUTE_ARGS]
  if { [lsearch -exact $stage_args -allow_congestion] >= 0 } {
    lappend grt_args -allow_congestion
  }
  set at [lsearch -exact $stage_args -congestion_iterations]
  if { $at >= 0 } {
    lappend grt_args -congestion_iterations [lindex $stage_args [expr { $at + 1 }]]
  }
  if { $all_wires } {
    # Every net is routed again from new guides, so global routing runs
    # whole, as the level's stage runs it (pin access, then the stage's
    # arguments)
    routed_destroy_all_wires
    set access_args {}
    foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
      if { [env_var_exists_and_non_empty $var] } {
        lappend access_args $flag $::env($var)
      }
    }
    pin_access {*}$access_args
    set res_aware [expr { [env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : "" }]
    global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware
  } else {
    # The level's resistance-aware layer assignment too: without it the
    # engine's closing pass of variant r11 (run engine_route_11) put the
    # spine's long nets that it routed again on M2 and M3, where the full
    # routing had used M5 to M7 (net19257: 106 um of M2 and M3 guides
    # against 70, 179.6 ps at its load against 120), and left 29 pins over
    # 120 ps where the pass had started from 11
    if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
      lappend grt_args -resistance_aware
    }
    global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt {*}$grt_args
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr unwired
      }
    }
    puts "Routing again: $unwired nets without wires after the incremental global routing"
  }
  # Write the frozen tree's wires back once global routing is done, since
  # it strips the wires of every net of a cell changed while it runs
  if { $::routed_hold_clock_wires } {
    routed_restore_clock_wires $clock_wires $cells $nets
  }
  # Detailed routing here, or in a session of its own (route_repair.tcl)
  if { ![info exists ::routed_detail_route_here] || $::routed_detail_route_here } {
    routed_detail_route $drc_report
  }
}

# Whether a report's figures (routed_report) meet setup in func mode, hold
# and slew
proc routed_met { figures } {
  lassign $figures setup_func hold slew
  return [expr { $setup_func >= 0 && $hold >= 0 && $slew == 0 }]
}

# Record every cell, its master and its place
proc routed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Legalize the new and resized cells; with lock set, every other cell of
# the record stays where it is. A cell whose master keeps its footprint
# (unchanged, or given another Vt) stays locked too: on the engine's A1 the first pass gave 2,161 drivers a
# faster Vt, and with only unchanged masters locked it moved 1,265 cells
# (3.90%, run engine_route_9)
proc routed_same_footprint { old_name master } {
  set old [[ord::get_db] findMaster $old_name]
  return [expr { $old != "NULL" && [$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight] }]
}
proc routed_legalize { cells lock } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { $lock && [dict exists $cells $name] && [routed_same_footprint [lindex [dict get $cells $name] 0] [$inst getMaster]] \
           && [$inst getPlacementStatus] != "LOCKED" && [$inst getPlacementStatus] != "FIRM" } {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  # With the level's own reach: on the engine the repeaters of wires across
  # a partition must reach the nearest channel, and with the default reach
  # 21 of them found no place (DPL-0036, run engine_route_8)
  # The engine's global routing hook wraps detailed_placement with that
  # reach already (routing_layers_engine.tcl)
  if { [info commands kva_detailed_placement_stock] != "" } {
    kva_detailed_placement_stock {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  } else {
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  }
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# Count the cells added, removed, resized and moved against a record
# Cells added, removed, resized and moved against a record of the cells
# (routed_cells). Physical-only cells (fill, taps, decaps) are left out, as
# make eco-changes leaves them out: on the engine they are a fifth of the
# instances, and counted in they had let the A1 ECO's own 2% guard read
# 1.53% where make eco-changes read 1.94% (run engine_route_12).
proc routed_changes { cells label } {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set physical {^(FILLER|TAP|DECAP)}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp $physical [[$inst getMaster] getName]] } {
      continue
    }
    if { ![dict exists $cells $name] } {
      incr added
      continue
    }
    lassign [dict get $cells $name] master x y
    if { $master != [[$inst getMaster] getName] } {
      incr resized
    }
    lassign [$inst getLocation] now_x now_y
    if { $now_x != $x || $now_y != $y } {
      incr moved
    }
  }
  set counted 0
  dict for {name entry} $cells {
    if { ![regexp $physical [lindex $entry 0]] } {
      incr counted
    }
  }
  set now 0
  foreach inst [$block getInsts] {
    if { ![regexp $physical [[$inst getMaster] getName]] } {
      incr now
    }
  }
  set removed [expr { $counted + $added - $now }]
  set moved_pct [expr { 100.0 * $moved / $counted }]
  puts [format "%s: %d cells added, %d removed, %d resized, %d moved of %d (%.2f%%)" $label \
    $added $removed $resized $moved $counted $moved_pct]
  return $moved_pct
}

# Return a file's text
proc read_file_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Record every net's pins
proc routed_net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Whether a cell's new master has the old one's outline and the same pin
# and obstruction shapes on every routing layer, so that its wires stay
# valid where it stands. Where the level asks for it (::routed_keep_vt_wires,
# revision A1), a cell that only changed so keeps its nets' wires. The Vt
# flavours of the platform's cells differ only in their implant layers:
# every one of the 424 pairs of R against L or SL masters read the same
# here. On the engine's A1 of run engine_route_12, 884 of the 993 cells
# that the first pass changed had only been given a faster Vt, and the
# nets that the pass routed again came out with a median 1.5 times their
# A0 length.
proc routed_same_routing_layout { old_name master } {
  if { ![info exists ::routed_keep_vt_wires] || !$::routed_keep_vt_wires } {
    return 0
  }
  return [routed_same_layout $old_name $master]
}
proc routed_same_layout { old_name master } {
  set key $old_name,[$master getName]
  if { ![info exists ::routed_layout_same($key)] } {
    set old [[ord::get_db] findMaster $old_name]
    set ::routed_layout_same($key) [expr { $old != "NULL" && [routed_routing_layout $old] == [routed_routing_layout $master] }]
  }
  return $::routed_layout_same($key)
}
proc routed_routing_layout { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] != "ROUTING" && [$layer getType] != "CUT" } {
      continue
    }
    lappend shapes OBS [expr { $layer == "NULL" ? "-" : [$layer getName] }] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

# Destroy the wires of every net that is new, whose pins changed, or that
# reaches a cell that is new, resized or moved, against the records of
# routed_cells and routed_net_pins, and the signal nets of the cells that
# abut such a cell, whose pin access the router works out again with their
# neighbours: on the merge's A1 trial it stopped in its second iteration on
# an untouched register beside a new cell (DRT-1231, a pin without access
# point), as the flow guide warns. The other nets keep their wires.
proc routed_destroy_touched { cells nets } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round(0.6 * $dbu) }]
  # Cells that changed, and every cell by row and 5 um column
  set changed {}
  set bins {}
  set vt_kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![dict exists $cells $name] } {
      lappend changed $inst
    } else {
      lassign [dict get $cells $name] master x y
      lassign [$inst getLocation] now_x now_y
      if { $now_x != $x || $now_y != $y } {
        lappend changed $inst
      } elseif { $master != [[$inst getMaster] getName] } {
        # Only a swap made before the incremental global routing began
        # keeps the wires (routed_repair_pass)
        set before_grt [expr { [info exists ::routed_cells_before_grt] && [dict exists $::routed_cells_before_grt $name]
                               && [lindex [dict get $::routed_cells_before_grt $name] 0] == [[$inst getMaster] getName] }]
        if { $before_grt && [routed_same_routing_layout $master [$inst getMaster]] } {
          dict set cells $name [list [[$inst getMaster] getName] $x $y]
          incr vt_kept
        } else {
          lappend changed $inst
        }
      }
    }
    for { set bx [expr { [$box xMin] / (5 * $dbu) }] } { $bx <= [$box xMax] / (5 * $dbu) } { incr bx } {
      dict lappend bins [$box yMin],$bx $inst
    }
  }
  # Their neighbours in the same row and the rows above and below
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set height [expr { [$box yMax] - [$box yMin] }]
    foreach y [list [expr { [$box yMin] - $height }] [$box yMin] [$box yMax]] {
      for { set bx [expr { $x0 / (5 * $dbu) }] } { $bx <= $x1 / (5 * $dbu) } { incr bx } {
        if { ![dict exists $bins $y,$bx] } {
          continue
        }
        foreach other [dict get $bins $y,$bx] {
          set other_box [$other getBBox]
          if { [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 } {
            dict set neighbours [$other getName] 1
          }
        }
      }
    }
  }
  # A level may keep the wires of nets that only stand beside a changed
  # cell (KVA_ROUTE_KEEP_BESIDE), for the router to mend where they
  # conflict: on the engine's A1 of run engine_route_12 the closing pass
  # routed 4,069 such nets again and the nets still over 90 ps after it had
  # a median 1.32 times their A0 capacitance (net19142, routed again only
  # as a neighbour, 3.3 times)
  set keep_beside [env_var_equals KVA_ROUTE_KEEP_BESIDE 1]
  set destroyed 0
  set near 0
  set kept 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set touched [expr { ![dict exists $nets $name] || [dict get $nets $name] != $pins }]
    set beside 0
    foreach iterm [$net getITerms] {
      if { $touched } {
        break
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if { ![dict exists $cells $inst_name] } {
        set touched 1
        break
      }
      lassign [dict get $cells $inst_name] master x y
      lassign [$inst getLocation] now_x now_y
      if { $master != [[$inst getMaster] getName] || $now_x != $x || $now_y != $y } {
        set touched 1
        break
      }
      if { [dict exists $neighbours $inst_name] && [$net getSigType] != "CLOCK" } {
        set beside 1
      }
    }
    if { $touched || ($beside && !$keep_beside) } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr destroyed
      if { !$touched } {
        incr near
      }
    } else {
      incr kept
    }
  }
  if { $vt_kept > 0 } {
    puts "Routing again: $vt_kept cells that only changed Vt keep their nets' wires"
  }
  puts "Routing again: [llength $changed] cells changed; $destroyed nets lose their wires ($near of them only beside a changed cell), $kept keep them[expr { $keep_beside ? " (nets beside a changed cell keep theirs)" : "" }]"
}

# The number of violations that a detailed routing left in its report
# (routed_detail_route), or 0 where there is no such report
proc routed_drc_count { report } {
  if { ![file exists $report] } {
    return 0
  }
  set count [regexp -all {violation type:} [read_file_text $report]]
  if { $count > 0 } {
    puts "Routing: $count violations left in [file tail $report]"
  }
  return $count
}

# The signal nets with wires that a detailed routing's report names among
# its violations' sources (net:NAME), supply nets and a frozen tree's clock
# nets left out
proc routed_violation_nets { report } {
  set nets {}
  if { ![file exists $report] } {
    return $nets
  }
  set block [ord::get_db_block]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_file_text $report]] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      regsub -all {\\} $name {} plain
      set net [$block findNet $plain]
    }
    if { $net == "NULL" } {
      utl::warn FLW 50 "Routing: no net $name of the violations in [file tail $report]."
      continue
    }
    if { [$net isSpecial] || [$net getWire] == "NULL" || [routed_clock_held $net] } {
      continue
    }
    dict set nets $net 1
  }
  return [dict keys $nets]
}

# The clock nets with a register clock pin over KVA_ROUTE_CLOCK_PIN_SLEW
# (ps at SS, on the flow's extraction), or none where the level sets no
# such limit
proc routed_slow_clock_nets {} {
  set nets {}
  if { ![env_var_exists_and_non_empty KVA_ROUTE_CLOCK_PIN_SLEW] } {
    return $nets
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $::env(KVA_ROUTE_CLOCK_PIN_SLEW) } {
      continue
    }
    set db_net [routed_pin_net [ord::get_db_block] $pin 0]
    if { $db_net != "NULL" && [$db_net getSigType] == "CLOCK" } {
      dict set nets $db_net 1
      puts [format "Routing: clock pin %s at %.1f ps on %s" [get_full_name $pin] $slew [$db_net getName]]
    }
  }
  return [dict keys $nets]
}

# Take the wires off clock nets, so that detailed routing routes them again
# from their guides; their cells and connections stay
proc routed_unroute_clock_nets { nets } {
  if { $::routed_hold_clock_wires } {
    puts "Routing: [llength $nets] clock nets keep their wires (frozen tree)"
    return
  }
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routing: [llength $nets] clock nets routed again from their guides"
}

# Destroy the wires of every signal and clock net but a frozen tree's;
# their guides stay
proc routed_destroy_all_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" && ![routed_clock_held $net] } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Routing again: every net from its guides, $destroyed nets lose their wires"
}

# Revision A1 keeps the frozen clock tree's wires (a1_session.tcl sets
# this): every clock net is written back with its wire from before the pass
# and marked FIXED, which the detailed router never rips up. Without it the
# merge's A1 (run route_5) rerouted 62 of its 224 clock nets: 28 whose
# registers had only been given another Vt lost their wires to the pass,
# and 34 more were ripped up by the router's repair iterations around the
# changed nets. Sign-off then read 46.6 ps of port skew where A0 reads 43.5.
set ::routed_hold_clock_wires 0
proc routed_clock_held { net } {
  return [expr { $::routed_hold_clock_wires && [$net getSigType] == "CLOCK" }]
}

# Record each clock net's wire as its decoder reads it. The decoder gives no
# offsets of a patch (RECT), so those are read from the wire's own data,
# where a patch is opcode 14 followed by its four offsets.
proc routed_clock_wires {} {
  set wires {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { [$net getSigType] != "CLOCK" || [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set patches {}
    for { set index 0 } { $index < [$wire length] } { incr index } {
      if { ([$wire getOpcode $index] & 0x1f) == 14 } {
        lappend patches [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
      }
    }
    set ops {}
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      switch $opcode \
        $::odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer]] } \
        $::odb::dbWireDecoder_RULE { lappend ops [list rule [$decoder getRule]] } \
        $::odb::dbWireDecoder_POINT { lappend ops [list point {*}[$decoder getPoint]] } \
        $::odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext {*}[$decoder getPoint_ext]] } \
        $::odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getVia]] } \
        $::odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getTechVia]] } \
        $::odb::dbWireDecoder_RECT {
          lappend ops [list rect {*}[lindex $patches 0]]
          set patches [lrange $patches 1 end]
        } \
        default {
          utl::error FLW 52 "Clock net [$net getName]: wire opcode $opcode cannot be kept."
        }
    }
    dict set wires [$net getName] $ops
  }
  $decoder -delete
  return $wires
}

# Write each recorded clock net's wire back as FIXED, where the net still
# has the pins of the record and every cell on it stands where it stood
# with the same pin shapes (another Vt at most); any other clock net is
# left to the router, with a warning
proc routed_restore_clock_wires { wires cells nets } {
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  set kept 0
  set lost {}
  dict for {name ops} $wires {
    set net [$block findNet $name]
    set same [expr { $net != "NULL" && [dict exists $nets $name]
                     && [dict get $nets $name] == [lsort [lmap iterm [$net getITerms] {
                          list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] }]
    if { $same } {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [dict get $cells [$inst getName]] master x y
        if { [$inst getLocation] != [list $x $y]
             || ($master != [[$inst getMaster] getName] && ![routed_same_layout $master [$inst getMaster]]) } {
          set same 0
          break
        }
      }
    }
    if { !$same } {
      lappend lost $name
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      set wire [odb::dbWire_create $net]
    }
    $encoder begin $wire
    set layer ""
    set rule ""
    foreach op $ops {
      lassign $op kind a b c d
      if { $kind != "path" && $kind != "rule" && $layer != "" } {
        if { $rule == "" } {
          $encoder newPath $layer FIXED
        } else {
          $encoder newPath $layer FIXED $rule
        }
        set layer ""
      }
      switch $kind {
        path { set layer $a; set rule "" }
        rule { set rule $a }
        point { $encoder addPoint $a $b }
        point_ext { $encoder addPoint $a $b $c }
        via { $encoder addVia $a }
        tech_via { $encoder addTechVia $a }
        rect { $encoder addRect $a $b $c $d }
      }
    }
    $encoder end
    incr kept
  }
  $encoder -delete
  puts "Routing again: $kept clock nets keep their wires, fixed; [llength $lost] lost a cell or pin and are routed again"
  if { [llength $lost] > 0 } {
    utl::warn FLW 53 "Clock nets routed again, since a cell on them moved or changed its pins: [join $lost]"
  }
}

# Detailed routing of the nets without wires, with the flow's own
# arguments, the level's routing hooks and the antenna repair. The router
# keeps the wires that it finds and routes the rest from their guides.
proc routed_detail_route { report } {
  source_step_tcl PRE DETAIL_ROUTE
  set route_args [list -output_drc $report -verbose 1]
  foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                      DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if { [env_var_exists_and_non_empty $var] } {
      lappend route_args $flag $::env($var)
    }
  }
  # A pin without access point (DRT-1231) stops the router: destroy that
  # pin's net too, read from this step's log, and route again. Should the
  # same stop come again, every net is routed again from its guides, as
  # the flow guide found to serve: on the engine's repair (run
  # engine_route_8) the router stopped twice on u_query/second_data0[136]/SI,
  # each time 25 minutes in; the second stop most likely came from the
  # escaped name (below), which had left that net's wires in place.
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_file_text $log_file]]
    if { $attempt > 2 || [llength $pins] == 0 } {
      error $message
    }
    if { $attempt == 2 } {
      routed_destroy_all_wires
      continue
    }
    # The database keeps the escaped names of the log (a register's
    # brackets stay escaped): with the escapes taken off, as this step had
    # done, findInst found no instance, no wire was destroyed, and on the
    # engine's A1 the second stop then routed every net again (runs
    # engine_route_12 and engine_route_13, u_query/second_data1[125]/SI)
    foreach {match pin_name} $pins {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr { $slash - 1 }]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if { $inst == "NULL" } {
        regsub -all {\\} $inst_name {} plain
        set inst [[ord::get_db_block] findInst $plain]
      }
      if { $inst == "NULL" } {
        utl::warn FLW 51 "Routing: no instance for $pin_name of DRT-1231."
        continue
      }
      set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL"
           && ![routed_clock_held [$iterm getNet]] } {
        puts "Routing again: [[$iterm getNet] getName] loses its wires for $pin_name (DRT-1231)"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  source_step_tcl POST DETAIL_ROUTE
  check_antennas -report_file [file rootname $report]_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 38 "The design has unrouted nets after the repair's detailed route."
  }
}
