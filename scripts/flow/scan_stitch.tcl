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
proc free_port { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Return a flop's position as across and along the entry edge
proc edge_position { inst entry } {
  lassign [$inst getLocation] x y
  if { $entry == "west" } {
    return [list $x $y]
  }
  return [list $y $x]
}

# Order a region's flops as a U that leaves the entry edge through the first
# half and returns through the second, so that both chain ends lie at the
# edge with the scan pins. Columns of 5.4 um are walked in a serpentine.
proc u_order { flops entry } {
  set keyed {}
  foreach inst $flops {
    lassign [edge_position $inst $entry] across along
    lappend keyed [list [expr { int($across / 5400) }] $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr { [llength $keyed] / 2 }]
  set outward [lrange $keyed 0 [expr { $half - 1 }]]
  set inward [lrange $keyed $half end]

  set ordered {}
  foreach {part direction} [list $outward -increasing $inward -decreasing] {
    set columns [lsort -integer $direction -index 0 $part]
    set column_items {}
    set current ""
    set flip 0
    foreach item $columns {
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
  }
  return [lmap item $ordered { lindex $item 2 }]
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

  # Cut the domain into bands along the entry edge, one per chain
  set edge [expr { [info exists ::env(SCAN_ENTRY)] ? $::env(SCAN_ENTRY) : "west" }]
  set keyed [lmap inst $flops { list [lindex [edge_position $inst $edge] 1] $inst }]
  set by_band [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set count [llength $chains]
  set total [llength $by_band]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * $total / $count }]
    set last [expr { ($index + 1) * $total / $count - 1 }]
    set chain [u_order [lrange $by_band $first $last] $edge]

    # Keep a synchronizer's first stage off the end of the chain
    if { [regexp {first_stage} [[lindex $chain end] getName]] } {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set number [lindex $chains $index]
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

# Connect the port buffers of global placement to the supplies
global_connect
