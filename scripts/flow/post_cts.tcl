# Timing repair after the clock tree

set block [ord::get_db_block]

# Rename the clock gates that the tree builder cloned
source $::env(FLOW_SCRIPTS)/plain_names.tcl

# The tree repairs that a level takes, from KVA_CLOCK_REPAIRS: branch (move
# registers off branch nets), gate (upsize slow clock gates), near (a buffer
# of its own for a register far from its tree buffer). All three by default.
set clock_repairs [expr { [env_var_or_empty KVA_CLOCK_REPAIRS] == "" ? \
  {branch gate near} : $::env(KVA_CLOCK_REPAIRS) }]
foreach repair $clock_repairs {
  if { [lsearch {branch gate near} $repair] < 0 } {
    utl::error FLW 32 "KVA_CLOCK_REPAIRS names $repair; known are branch, gate and near."
  }
}
puts "Post-CTS: tree repairs $clock_repairs"

# Return the tree's nets below a clock net that drive flops directly
proc leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  set seen {}
  while { $pending != {} } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    set drives_flop 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|CLKBUF|HB)} $master] } {
        set output [$inst findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        set drives_flop 1
      }
    }
    if { $drives_flop } {
      lappend leaves $current
    }
  }
  return $leaves
}

# Return the location of a net's driving pin
proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lindex [$bterm getBBox] 0 1]
  }
  return {0 0}
}

# Hang each macro clock pin on the nearest leaf of its register tree
set macro_buffers 0
if { [info exists ::macro_clock_pins] } {
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set leaves [leaf_nets [$block findNet $net_name]]
    if { $leaves == {} } {
      utl::error FLW 31 "No leaf of clock net $net_name for $inst_name."
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [driver_location $leaf] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    set distance [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]
    if { [env_var_or_empty KVA_MACRO_CLOCK_BUFFER] != 1 } {
      [$inst findITerm clk] connect $best
      puts [format "Post-CTS: %s clock on %s, driver %.1f um away" $inst_name [$best getName] $distance]
      continue
    }

    # Drive the macro from a copy of the leaf's buffer, placed beside it on
    # the leaf's input net, because an SRAM clock pin (25 fF) loads a leaf
    # like 50 register clock pins and its wire to the macro's edge passes
    # the leaf's registers. In run route_5 the two meta SRAMs shared a leaf
    # with 20 registers, and one of these read 71.1 ps of clock slew at TT.
    set leaf_driver ""
    foreach iterm [$best getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_driver [$iterm getInst]
      }
    }
    if { $leaf_driver == "" || [$leaf_driver findITerm A] == "NULL" } {
      utl::error FLW 37 "Leaf [$best getName] of $inst_name has no buffer to copy."
    }
    set parent [[$leaf_driver findITerm A] getNet]
    incr macro_buffers
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$macro_buffers]
    $buffer setLocation {*}[$leaf_driver getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    puts [format "Post-CTS: %s clock on a buffer of its own beside %s, on %s, driver %.1f um away" \
      $inst_name [$leaf_driver getName] [$parent getName] $distance]
  }
}
if { $macro_buffers > 0 } {
  global_connect
}

# Move registers that the tree builder left on a branch net, beside the
# buffers of the next level, to the nearest leaf below that branch. Such a
# register hangs on a long branch wire: in run route_1 one slice register sat
# 56 um from its branch buffer with a clock slew of 88.7 ps at TT, and one in
# the merge had 83.1 ps, where the leaves under the same gate had about 30.
proc is_tree_buffer { inst } {
  return [expr { [string match clkbuf_* [$inst getName]] && \
                 [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] }]
}
# Return the instance that drives a net from a tree buffer, or nothing
proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]] } {
      return [$iterm getInst]
    }
  }
  return ""
}
set moved 0
foreach net [expr { [lsearch $clock_repairs branch] >= 0 ? [$block getNets] : {} }] {
  set driver [tree_driver $net]
  if { $driver == "" } {
    continue
  }
  set flops {}
  set branches 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_buffer $inst] } {
      incr branches
    } elseif { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      lappend flops $iterm
    }
  }
  if { $branches == 0 || $flops == {} } {
    continue
  }
  set leaves {}
  foreach leaf [leaf_nets $net] {
    if { [$leaf getId] != [$net getId] } {
      lappend leaves $leaf
    }
  }
  if { $leaves == {} } {
    continue
  }
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [driver_location $leaf] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Post-CTS: %s moved from branch %s to leaf %s, driver %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$best getName] \
      [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  }
}
puts "Post-CTS: $moved registers moved from branch nets to leaves"

# Take the tree's wide-spacing rule off the nets at the ports. On the clock
# port's net it made a wide wire beside the pin, which the layout view then
# covers, and the top found no access point on the pin (run engine_route_1).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    puts "Post-CTS: default rule on port net [$net getName]"
  }
}

# Read the SDC again with the tree built, so that port delays count from the
# mean clock arrival. ORFS has unset SDC_FILE by now, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Upsize each clock gate whose output slew is over 80% of the limit, since
# the tree builder puts the first buffer of a gated tree at its sinks and
# leaves the gate to drive the wire there, and the repair leaves clock nets
# alone. In run route_2 one merge gate drove 152 ps against 120 ps.
foreach cell [expr { [lsearch $clock_repairs gate] >= 0 ? [get_cells -hierarchical -filter "ref_name =~ ICG*"] : {} }] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set slew [get_property $pin slew_max]
  if { $slew <= 96.0 } {
    continue
  }
  set before [get_property $cell ref_name]
  foreach size {2 3 4 5} {
    replace_cell $cell "ICGx${size}_ASAP7_75t_R"
    estimate_parasitics -placement
    set after [get_property $pin slew_max]
    if { $after <= 96.0 } {
      break
    }
  }
  puts [format "Post-CTS: clock gate %s from %s (%.1f ps) to %s (%.1f ps)" \
    [get_full_name $cell] $before $slew [get_property $cell ref_name] $after]
}

# Give each register that stands more than 30 um from its tree buffer a
# buffer of its own next to it, on the same net. Such a register is a chain
# end that the scan stitch moved next to its port, or one that the tree
# builder put in a far cluster: in run route_2 a merge chain end hung on a
# leaf 124 um away, with 62.8 ps of clock slew at TT against 60 ps.
#
# A port register is left on its leaf unless its clock slew at SS is over
# 80 ps, because its own buffer makes it late against the other port
# registers: in run engine_route_3 the port skew was 77.4 ps against
# 45.5 ps, on registers with buffers of their own.
set dbu [$block getDbUnitsPerMicron]
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] != "scan_en" } {
    lappend data_inputs $port
  }
}
foreach cell [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
set near_count 0
set near_pins {}
set port_kept 0
foreach inst [expr { [lsearch $clock_repairs near] >= 0 ? [$block getInsts] : {} }] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [tree_driver $net]
  if { $driver == "" } {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set distance [expr { (abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu) }]
  if { $distance <= 30.0 } {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  if { [dict exists $port_registers [$inst getName]] && [get_property $pin slew_max] <= 80.0 } {
    incr port_kept
    continue
  }
  incr near_count
  lappend near_pins [list $pin [get_property $pin slew_max] $distance [$driver getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]] \
    -buffer_name clkbuf_near_$near_count -net_name clknet_near_$near_count
}
# The new nets need parasitics before the next timing query
estimate_parasitics -placement
foreach entry $near_pins {
  lassign $entry pin before distance driver_name
  puts [format "Post-CTS: %s %.1f um from %s, own buffer, clock slew %.1f to %.1f ps" \
    [get_full_name $pin] $distance $driver_name $before [get_property $pin slew_max]]
}
puts "Post-CTS: $near_count registers got a clock buffer of their own, $port_kept port registers kept on their leaf"

# Drive each partition's clock pin from a buffer beside it, 3 um west of
# the partition's edge and so clear of the 1.08 um halo without rows,
# because the pin's load is the partition's whole first tree level: in run engine_route_3 the top's tree drivers stood 56
# to 80 um away and u_slice3/core_clk had 150.6 ps of slew at TT.
set partition_count 0
foreach inst [$block getInsts] {
  if { ![regexp {^kva_(slice|merge)$} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 36 "Partition [$inst getName] has no connected core_clk pin."
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set west [expr { [[$inst getBBox] xMin] / double($dbu) }]
  incr partition_count
  set pin [get_pins [$inst getName]/core_clk]
  set before [get_property $pin slew_max]
  set buffer_x [expr { round(($west - 3.0) * $dbu) }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
    -location [list [expr { $buffer_x / double($dbu) }] [expr { $pin_y / double($dbu) }]] \
    -buffer_name clkbuf_partition_$partition_count -net_name clknet_partition_$partition_count
  # Join the placement region that holds the spot, if any, because the
  # legalizer keeps every other cell out of an exclusive region: the merge's
  # clock pin faces the broadcast region, and its buffer found no legal
  # site within reach outside it (DPL-0036)
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set buffer [$block findInst [get_full_name $buffer]]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { [$box xMin] <= $buffer_x && $buffer_x <= [$box xMax] && [$box yMin] <= $pin_y && $pin_y <= [$box yMax] } {
        $group addInst $buffer
        puts "Post-CTS: [$buffer getName] joins region [$region getName]"
      }
    }
  }
  estimate_parasitics -placement
  puts [format "Post-CTS: %s driven from a buffer beside it, clock slew %.1f to %.1f ps" \
    [get_full_name $pin] $before [get_property $pin slew_max]]
}

# Drive each clock port's net from a buffer beside the pin when the net
# reaches a load more than 20 um away, because the SDC's driving cell then
# drives the whole wire: in run route_3 the merge's core_clk pin drove
# delaybuf_10_core_clk 37 um away and the tree's root clkbuf_0_core_clk
# 93 um away (23.8 fF), and the root's input read 123.9 ps of slew at SS
# against 120 ps. The buffer delays every sink of the port alike.
set port_count 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set far 0.0
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      set far [expr { max($far, hypot($x - $pin_x, $y - $pin_y) / $dbu) }]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if { $far <= 20.0 } {
      continue
    }
    incr port_count
    set core [$block getCoreArea]
    lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr { $v / double($dbu) } }] \
      core_x0 core_y0 core_x1 core_y1
    set x [expr { min(max($pin_x / $dbu, $core_x0 + 1.0), $core_x1 - 3.0) }]
    set y [expr { min(max($pin_y / $dbu, $core_y0 + 1.0), $core_y1 - 1.0) }]
    set before [get_property [lindex $loads 0] slew_max]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_port_$port_count -net_name clknet_port_$port_count
    estimate_parasitics -placement
    puts [format "Post-CTS: port %s drove loads up to %.1f um away, now a buffer beside it, slew at %s %.1f to %.1f ps" \
      [get_full_name $port] $far [get_full_name [lindex $loads 0]] $before [get_property [lindex $loads 0] slew_max]]
  }
}

# Count hold misses within the margin by endpoint pin, ahead of repair
set margin [expr { [env_var_or_empty HOLD_SLACK_MARGIN] == "" ? 0 : $::env(HOLD_SLACK_MARGIN) }]
set tally {}
foreach path [find_timing_paths -path_delay min -slack_max [expr { $margin * 1.0 }] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin [lindex [split [get_full_name [get_property $path endpoint]] /] end]
  dict incr tally [regsub {\[[0-9]+\]$} $pin ""]
}
dict for {pin count} $tally {
  puts "Post-CTS: $count hold endpoints within the margin at pin $pin"
}
report_clock_skew

# Allow the HB delay cells for hold repair, which the platform's *xp* pattern
# bars, because one of them replaces several buffers on a shift path
unset_dont_use [get_lib_cells HB*]

# Repair and legalize
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
