# Balance the clock of a level's port registers, on a routed database
#
# The engine's port registers sit in banks of 32 behind clock gates (the
# edge registers of the append, query and output ports), and the tree
# builder balanced those gates as sinks of the macro tree, each with the
# insertion delay of its own small tree. The gates' clock pins then arrived
# anywhere from 495 to 673 ps at SS, so the banks came 178 ps apart and the
# port skew read 100.4 ps against 45.5 ps (run engine_route_8, the append
# edge's first bank early). The ungated port registers hang on the
# register tree, behind a chain of 18 delay buffers that the tree builder
# put in to meet the partitions' insertion delay, and the top's registers
# came out 113 ps later on average than the slices' (make
# check-targets-kva_engine on run engine_route_8).
#
# kva_clock_balance therefore
#   1. takes KVA_CLOCK_CHAIN_TRIM buffers out of that delay chain, once,
#   2. gives the gates whose registers are mostly port registers a branch of
#      their own, once: a binary tree of buffers along their column, whose
#      branches have equal length, so that each gate's clock pin arrives
#      within a few ps of the others,
#   3. hangs that branch on the point of the delay chain whose arrival puts
#      the banks' mean on the ungated port registers' mean, on every call:
#      the first call reads the new branch's wires as lumped loads, later
#      calls (each pass of the repair after routing) read them extracted,
#   4. moves a gate whose bank launches paths short of setup up its branch,
#      within the port skew limit (kva_clock_useful_skew),
#   5. removes the hold buffers that the moved arrivals left on setup paths
#      with hold slack to spare (kva_release_hold_buffers).
# Registers, gates, the chain and the taps are all found by query; the
# level gives only the number of chain buffers to remove.

# Return the registers that a data input (not scan_en) reaches or that
# reach an output, as post_cts.tcl finds them, as a dict name -> db inst
proc kva_port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] != "scan_en" } {
      lappend inputs $port
    }
  }
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      dict set registers [$inst getName] $inst
    }
  }
  return $registers
}

proc kva_is_clock_buffer { inst } {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

# The instance that drives a net, or NULL
proc kva_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The sinks of a net (instance terminals that are not its driver)
proc kva_net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Walk up a register's clock through buffers: return the clock gate that
# it hangs on (or NULL) and the buffers passed, nearest first
proc kva_clock_path { inst } {
  set net [[$inst findITerm CLK] getNet]
  set buffers {}
  while { $net != "NULL" } {
    set driver [kva_net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    if { [regexp {^ICG} [[$driver getMaster] getName]] } {
      return [list $driver $buffers]
    }
    if { ![kva_is_clock_buffer $driver] } {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list NULL $buffers]
}

# The registers below a clock gate, through buffers
proc kva_gate_registers { gate } {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { $pending != {} } {
    set pending [lassign $pending net]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [kva_net_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend registers $inst
      } elseif { [string match clkload* [$inst getName]] } {
        # A dummy load that the tree builder added to balance its branches
        continue
      } elseif { [kva_is_clock_buffer $inst] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        # A gate below a gate: not a bank of registers alone
        return {}
      }
    }
  }
  return $registers
}

proc kva_clock_arrival { inst } {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] \
    -filter "lib_pin_name == CLK"] arrival_max_rise]
}

# The clock port that a net hangs on, through buffers and clock gates
proc kva_clock_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [kva_net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [kva_is_clock_buffer $driver] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc kva_mean { values } {
  return [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
}

# Remove a buffer: its sinks move to its input net
proc kva_remove_buffer { buffer } {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [kva_net_sinks $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

# Remove clock buffers left driving nothing, up the tree from a net
proc kva_remove_dangling { net } {
  set removed 0
  while { $net != "NULL" && [llength [kva_net_sinks $net]] == 0 && [llength [$net getBTerms]] == 0 } {
    set driver [kva_net_driver $net]
    if { $driver == "NULL" || ![kva_is_clock_buffer $driver] } {
      break
    }
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

# A buffer and its output net, placed at x y (um)
proc kva_branch_buffer { name master_name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 40 "No master $master_name for the clock branch."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Lumped wire load of a new branch net (its half perimeter at the clock
# layer's capacitance), until the net is routed and extracted
proc kva_branch_load { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  # M5's capacitance in the platform's layer table, fF/um
  set_load [expr { 0.1716 * $length }] [get_nets [$net getName]]
}

# Build the edge gates' branch (once) and set its tap (each call)
proc kva_clock_balance { label } {
  set block [ord::get_db_block]
  set registers [kva_port_registers]
  # Sort the port registers by the gate they hang on
  set gated {}
  set ungated_by {}
  # The clock of the gates that drive port registers only, found below;
  # the registers of the other clocks (the ring's) are left alone
  dict for {name inst} $registers {
    lassign [kva_clock_path $inst] gate buffers
    if { $gate == "NULL" } {
      dict lappend ungated_by [kva_clock_port [[$inst findITerm CLK] getNet]] [list $inst $buffers]
    } else {
      dict lappend gated [$gate getName] $inst
    }
  }
  # The gates whose registers are mostly port registers (four of the
  # engine's output and query gates have one register besides their 32 port
  # registers), all on one clock
  set gates {}
  set ports {}
  dict for {gate_name members} $gated {
    set gate [$block findInst $gate_name]
    set below [kva_gate_registers $gate]
    if { [llength $below] > 0 && 2 * [llength $members] > [llength $below] } {
      lappend gates $gate
      dict set ports [kva_clock_port [[$gate findITerm CLK] getNet]] 1
    }
  }
  if { [dict size $ports] != 1 || ![dict exists $ungated_by [dict keys $ports]] } {
    utl::error FLW 41 "$label: the clock gates of port registers hang on clocks [dict keys $ports], and one clock with ungated port registers was expected."
  }
  set clock_port [dict keys $ports]
  set ungated {}
  set chain_path {}
  foreach entry [dict get $ungated_by $clock_port] {
    lassign $entry inst buffers
    lappend ungated $inst
    if { $chain_path == {} } {
      set chain_path $buffers
    }
  }
  puts "$label: [dict size $registers] port registers; on $clock_port, [llength $ungated] ungated and [llength $gates] clock gates that drive mostly port registers"

  # 1. The delay chain: the run of single-sink delay buffers on the
  # ungated port registers' clock path. Removed once.
  set trim [expr { [env_var_exists_and_non_empty KVA_CLOCK_CHAIN_TRIM] ? $::env(KVA_CLOCK_CHAIN_TRIM) : 0 }]
  # (the branch's own root, hung on the chain, does not count as a sink)
  set chain {}
  foreach buffer $chain_path {
    set sinks [lmap iterm [kva_net_sinks [[$buffer findITerm Y] getNet]] {
      expr { [string match clkbuf_edge_* [[$iterm getInst] getName]] ? [continue] : $iterm } }]
    if { [string match delaybuf_* [$buffer getName]] && [llength $sinks] == 1 } {
      lappend chain $buffer
    } elseif { $chain != {} } {
      break
    }
  }
  if { $chain == {} } {
    utl::error FLW 42 "$label: no delay chain on the ungated port registers' clock path."
  }
  if { [odb::dbBoolProperty_find $block kva_clock_chain_trimmed] == "NULL" && $trim > 0 } {
    set before [kva_mean [lmap inst $ungated { kva_clock_arrival $inst }]]
    set names {}
    foreach buffer [lrange $chain 0 [expr { $trim - 1 }]] {
      lappend names [$buffer getName]
      kva_remove_buffer $buffer
    }
    set chain [lrange $chain $trim end]
    odb::dbBoolProperty_create $block kva_clock_chain_trimmed 1
    set after [kva_mean [lmap inst $ungated { kva_clock_arrival $inst }]]
    puts [format "%s: %d of %d delay-chain buffers removed (%s), ungated port registers' mean %.1f to %.1f ps" \
      $label $trim [expr { [llength $chain] + $trim }] [join $names] $before $after]
  }

  # 2. The branch: leaves at the centroids of up to 8 groups of gates in
  # order of y, each level above at the middle of its two children
  set root [$block findInst clkbuf_edge_root]
  if { $root == "NULL" } {
    set sorted [lsort -command { apply { { a b } {
      lassign [[$a findITerm CLK] getAvgXY] f ax ay
      lassign [[$b findITerm CLK] getAvgXY] f bx by
      expr { $ay < $by ? -1 : ($ay > $by ? 1 : 0) }
    } } } $gates]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [expr { min(8, [llength $sorted]) }]
    set nodes {}
    set old_nets {}
    for { set group 0 } { $group < $leaves } { incr group } {
      set first [expr { $group * [llength $sorted] / $leaves }]
      set last [expr { ($group + 1) * [llength $sorted] / $leaves - 1 }]
      set members [lrange $sorted $first $last]
      set xs {}
      set ys {}
      foreach gate $members {
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        lappend xs [expr { $x / double($dbu) }]
        lappend ys [expr { $y / double($dbu) }]
      }
      set leaf [kva_branch_buffer clkbuf_edge_leaf_$group BUFx12f_ASAP7_75t_L [kva_mean $xs] [kva_mean $ys]]
      foreach gate $members {
        set clk [$gate findITerm CLK]
        dict set old_nets [[$clk getNet] getName] 1
        $clk disconnect
        $clk connect [[$leaf findITerm Y] getNet]
      }
      lappend nodes [list $leaf [kva_mean $xs] [kva_mean $ys]]
    }
    set level 0
    while { [llength $nodes] > 1 } {
      incr level
      set parents {}
      for { set i 0 } { $i < [llength $nodes] } { incr i 2 } {
        set pair [lrange $nodes $i [expr { $i + 1 }]]
        set x [kva_mean [lmap node $pair { lindex $node 1 }]]
        set y [kva_mean [lmap node $pair { lindex $node 2 }]]
        set name [expr { [llength $nodes] <= 2 ? "clkbuf_edge_root" : "clkbuf_edge_${level}_[expr { $i / 2 }]" }]
        set master [expr { [llength $nodes] <= 2 ? "BUFx24_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L" }]
        set parent [kva_branch_buffer $name $master $x $y]
        foreach node $pair {
          [[lindex $node 0] findITerm A] connect [[$parent findITerm Y] getNet]
        }
        lappend parents [list $parent $x $y]
      }
      set nodes $parents
    }
    set root [lindex [lindex $nodes 0] 0]
    # Hang the root on the chain's first net for a first reading
    [$root findITerm A] connect [[[lindex $chain 0] findITerm A] getNet]
    set removed 0
    foreach net_name [dict keys $old_nets] {
      incr removed [kva_remove_dangling [$block findNet $net_name]]
    }
    global_connect
    foreach inst [$block getInsts] {
      if { [string match clkbuf_edge_* [$inst getName]] } {
        kva_branch_load [[$inst findITerm Y] getNet]
      }
    }
    puts "$label: [llength $gates] clock gates on a branch of their own ($leaves leaves, root clkbuf_edge_root), $removed tree buffers left driving nothing removed"
  }

  # 3. The tap: the chain net whose arrival puts the banks' mean on the
  # ungated port registers' mean
  set bank_registers {}
  foreach gate $gates {
    lappend bank_registers {*}[kva_gate_registers $gate]
  }
  set ungated_mean [kva_mean [lmap inst $ungated { kva_clock_arrival $inst }]]
  set bank_arrivals [lmap inst $bank_registers { kva_clock_arrival $inst }]
  set bank_mean [kva_mean $bank_arrivals]
  set tap_net [[$root findITerm A] getNet]
  set tap_arrival [get_property [get_pins [[kva_net_driver $tap_net] getName]/Y] arrival_max_rise]
  set wanted [expr { $tap_arrival + $ungated_mean - $bank_mean }]
  set best $tap_net
  set best_error [expr { abs($tap_arrival - $wanted) }]
  foreach buffer $chain {
    foreach net [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
      set arrival [get_property [get_pins [[kva_net_driver $net] getName]/Y] arrival_max_rise]
      if { abs($arrival - $wanted) < $best_error } {
        set best $net
        set best_error [expr { abs($arrival - $wanted) }]
      }
    }
  }
  if { [$best getId] != [$tap_net getId] } {
    set a [$root findITerm A]
    $a disconnect
    $a connect $best
  }
  set bank_arrivals [lmap inst $bank_registers { kva_clock_arrival $inst }]
  set ungated_arrivals [lmap inst $ungated { kva_clock_arrival $inst }]
  set all [concat $bank_arrivals $ungated_arrivals]
  puts [format "%s: branch tap %s; bank registers %d, mean %.1f ps (%.1f to %.1f); ungated %d, mean %.1f ps (%.1f to %.1f); before the tap: banks' mean %.1f ps" \
    $label [$best getName] [llength $bank_arrivals] [kva_mean $bank_arrivals] \
    [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] \
    [llength $ungated_arrivals] [kva_mean $ungated_arrivals] \
    [tcl::mathfunc::min {*}$ungated_arrivals] [tcl::mathfunc::max {*}$ungated_arrivals] $bank_mean]
}

# Worst func-mode setup slack (ps) of the paths launched by, and captured
# by, a bank's registers
proc kva_bank_slacks { registers } {
  set clock_pins {}
  set data_pins {}
  foreach inst $registers {
    set cell [get_cells [$inst getName]]
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    lappend data_pins {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  }
  set slacks {}
  foreach {from to} [list -from $clock_pins -to $data_pins] {
    set paths [find_timing_paths $from $to -path_delay max -group_path_count 1]
    lappend slacks [expr { $paths == {} ? 1e6 : [get_property [lindex $paths 0] slack] }]
  }
  return $slacks
}

# Move the gates whose banks launch paths short of setup up their branch,
# one level (about 25 ps earlier) at a time, while their captured paths
# keep more slack than their launched ones and the bank's mean stays
# within KVA_CLOCK_EARLY_LIMIT ps (default 35) before the mean of the
# clock's port registers. The common tap put every bank on one arrival,
# and the append edge's first bank, which stands at the south end and
# drives slice 3 at the north end, had been 70 ps early before and then
# missed setup by 37 ps (the first pass of variant r9 of run
# engine_route_9). The port skew limit is 45.5 ps each way around the mean.
proc kva_clock_useful_skew { label margin } {
  set block [ord::get_db_block]
  set limit [expr { [env_var_exists_and_non_empty KVA_CLOCK_EARLY_LIMIT] ? $::env(KVA_CLOCK_EARLY_LIMIT) : 35.0 }]
  set registers [kva_port_registers]
  set arrivals {}
  dict for {name inst} $registers {
    if { [kva_clock_port [[$inst findITerm CLK] getNet]] == "core_clk" } {
      lappend arrivals [kva_clock_arrival $inst]
    }
  }
  set port_mean [kva_mean $arrivals]
  set moved 0
  routed_func 1
  foreach gate [$block getInsts] {
    if { ![regexp {^ICG} [[$gate getMaster] getName]] } {
      continue
    }
    set clk [$gate findITerm CLK]
    set driver [kva_net_driver [$clk getNet]]
    if { $driver == "NULL" || ![string match clkbuf_edge_* [$driver getName]] } {
      continue
    }
    set bank [kva_gate_registers $gate]
    lassign [kva_bank_slacks $bank] launch capture
    set start_mean [kva_mean [lmap inst $bank { kva_clock_arrival $inst }]]
    set start_launch $launch
    set levels 0
    while { $launch < $margin && $capture > $launch } {
      set driver [kva_net_driver [$clk getNet]]
      if { [$driver getName] == "clkbuf_edge_root" } {
        break
      }
      set old_net [$clk getNet]
      set up_net [[$driver findITerm A] getNet]
      $clk disconnect
      $clk connect $up_net
      set mean [kva_mean [lmap inst $bank { kva_clock_arrival $inst }]]
      lassign [kva_bank_slacks $bank] new_launch new_capture
      if { $mean < $port_mean - $limit || $new_capture < $new_launch } {
        $clk disconnect
        $clk connect $old_net
        break
      }
      set launch $new_launch
      set capture $new_capture
      incr levels
    }
    if { $levels > 0 } {
      incr moved
      set mean [kva_mean [lmap inst $bank { kva_clock_arrival $inst }]]
      puts [format "%s: %s %d level(s) up its branch, bank mean %.1f to %.1f ps (port mean %.1f), launched setup %.1f to %.1f ps, captured %.1f ps" \
        $label [$gate getName] $levels $start_mean $mean $port_mean $start_launch $launch $capture]
    }
  }
  routed_func 0
  puts "$label: $moved clock gates moved up their branch for setup"
}

# Remove the hold buffers on func-mode setup paths short of the margin
# whose hold slack (the flow's mode, scan_en free, every corner) exceeds
# their own fastest delay by the hold margin. The new clock moves banks by
# up to 105 ps, and hold buffers that the earlier arrivals needed then
# stand on setup paths: on the first pass of variant r9 of run
# engine_route_9, three HB4xp67 of about 100 ps each lay between q_data[178]
# and u_q_edge/edge_data[178], whose bank had come 105 ps earlier, and the
# path missed setup by 36 ps. The hold repair that follows puts back what
# hold then needs.
proc kva_release_hold_buffers { label setup_margin hold_margin } {
  # The paths are read before the mode changes back, which frees them
  routed_func 1
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set path_count [llength $paths]
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [string match HB* [get_property $cell ref_name]] } {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  routed_func 0
  set block [ord::get_db_block]
  set removed 0
  foreach name [dict keys $candidates] {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    # An edge with no arrival (a constant, or a path that the mode cuts)
    # reads as infinite and leaves the cell in place
    if { [catch { expr { max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]) } } delay] } {
      continue
    }
    set hold_paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if { $hold_paths == {} } {
      continue
    }
    set hold [get_property [lindex $hold_paths 0] slack]
    if { $hold - $delay < $hold_margin } {
      continue
    }
    kva_remove_buffer [sta::sta_to_db_inst $cell]
    incr removed
  }
  puts "$label: $removed of [dict size $candidates] hold buffers on $path_count setup paths under $setup_margin ps removed, their hold slack over their delay by $hold_margin ps or more"
}
