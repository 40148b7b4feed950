# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the net on a port, creating one when the port has none
proc port_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 20 "Scan stitch finds no port $port."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Free a scan output port from its tie-off
source $::env(FLOW_SCRIPTS)/tie_off.tcl
proc free_port { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  tie_off_free_net $net
}

# Return a flop's position as across and along the entry edge
proc edge_position { inst entry } {
  lassign [$inst getLocation] x y
  if { $entry == "west" } {
    return [list $x $y]
  }
  return [list $y $x]
}

# Walk flops in columns of 5.4 um across the entry edge, alternating the
# direction along it from column to column
proc serpentine { flops entry } {
  set keyed {}
  foreach inst $flops {
    lassign [edge_position $inst $entry] across along
    lappend keyed [list [expr { int($across / 5400) }] $along $inst]
  }
  set ordered {}
  set flip 0
  set current ""
  set column_items {}
  foreach item [lsort -integer -index 0 $keyed] {
    if { [lindex $item 0] != $current } {
      if { $column_items != {} } {
        lappend ordered {*}[lsort -integer [expr { $flip ? "-decreasing" : "-increasing" }] -index 1 $column_items]
        set flip [expr { !$flip }]
      }
      set current [lindex $item 0]
      set column_items {}
    }
    lappend column_items $item
  }
  if { $column_items != {} } {
    lappend ordered {*}[lsort -integer [expr { $flip ? "-decreasing" : "-increasing" }] -index 1 $column_items]
  }
  return [lmap item $ordered { lindex $item 2 }]
}

# Order a domain's flops branch by branch of its clock tree. A shift path
# then crosses from one clock gate's branch to another only once for each
# branch, since branches can be clocked tens of picoseconds apart and every
# crossing needs hold buffers. Branches follow their centroids, flops within
# a branch run in a serpentine.
proc branch_order { flops entry } {
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $branches {
    set across 0
    set along 0
    foreach inst $members {
      lassign [edge_position $inst $entry] x y
      set across [expr { $across + $x }]
      set along [expr { $along + $y }]
    }
    set count [llength $members]
    lappend keyed [list [expr { $across / $count }] [expr { $along / $count }] $net]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered {*}[serpentine [dict get $branches [lindex $item 2]] $entry]
  }
  puts "Scan stitch: [dict size $branches] clock branches"
  return $ordered
}

# Return the flop of a list nearest to a port
proc nearest_flop { flops port skip_first_stage } {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach inst $flops {
    if { $skip_first_stage && [regexp {first_stage} [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Move a flop next to a port, inside the core, for legalization to settle
proc move_to_port { inst port } {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
  $inst setLocation $x $y
}

# Return the net on an output pin, creating one when it has none
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_${pin}"]
    $iterm connect $net
  }
  return $net
}

# Group scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
}
dict for {root flops} $domains {
  puts "Scan stitch: [llength $flops] scan flops on clock '$root'"
}

# Stitch each domain's chains, SCAN_CHAINS holds entries like core_clk=0,1
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry =] clock numbers
  set chains [split $numbers ,]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 21 "Scan stitch finds no scan flops on clock $clock."
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # Cut the branch order into chains of equal length
  set edge [expr { [info exists ::env(SCAN_ENTRY)] ? $::env(SCAN_ENTRY) : "west" }]
  set ordered [branch_order $flops $edge]
  set count [llength $chains]
  set total [llength $ordered]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * $total / $count }]
    set last [expr { ($index + 1) * $total / $count - 1 }]
    set chain [lrange $ordered $first $last]

    # End the chain on the flop nearest its scan output and start it on the
    # one nearest its scan input, because the port budgets leave little
    # time for wire. A synchronizer's first stage never ends a chain.
    set number [lindex $chains $index]
    set last_flop [nearest_flop $chain "scan_out\[$number\]" 1]
    set chain [lsearch -all -inline -not -exact $chain $last_flop]
    set first_flop [nearest_flop $chain "scan_in\[$number\]" 0]
    set chain [list $first_flop {*}[lsearch -all -inline -not -exact $chain $first_flop] $last_flop]
    move_to_port $last_flop "scan_out\[$number\]"

    set previous [port_net "scan_in\[$number\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }
    free_port "scan_out\[$number\]"
    [$block findBTerm "scan_out\[$number\]"] connect $previous
    puts "Scan stitch: chain $number has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}

# Fail on scan flops left off every chain
dict for {root flops} $domains {
  utl::error FLW 22 "Scan stitch leaves [llength $flops] scan flops on clock '$root' off every chain."
}

# Buffer the scan ports at the edge, since the stitch joins them straight to
# the chain ends and buffer_ports has already run
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach entry $::env(SCAN_CHAINS) {
  foreach number [split [lindex [split $entry =] 1] ,] {
    foreach port [list "scan_in\[$number\]" "scan_out\[$number\]"] {
      set bterm [$block findBTerm $port]
      set box [$bterm getBBox]
      set name [string map {"\[" _ "\]" ""} $port]
      # Keep the port's name on the port's own net, or the written netlist
      # joins the port to the buffer's far side
      set inner [$bterm getNet]
      set outer [odb::dbNet_create $block "${name}_edge"]
      $bterm disconnect
      $bterm connect $outer
      if { [$inner getName] == $port } {
        $inner rename "${name}_chain"
        $outer rename $port
      }
      set buffer [odb::dbInst_create $block $port_buffer "scan_port_$name"]
      if { [$bterm getIoType] == "INPUT" } {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
      }
      move_to_port $buffer $port
      $buffer setPlacementStatus PLACED
    }
  }
}

# Connect the port buffers of global placement to the supplies
global_connect
