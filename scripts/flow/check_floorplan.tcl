# Floorplan and scan target check

# Find the database that FLOORPLAN_STAGE names, or else the newest placed one
set results $::env(RESULTS_DIR)
set stage ""
set candidates {3_place 3_3_place_gp}
if { [info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) != "" } {
  set candidates [list $::env(FLOORPLAN_STAGE)]
}
foreach candidate $candidates {
  if { [file exists $results/$candidate.odb] } {
    set stage $candidate
    break
  }
}
if { $stage == "" } {
  puts "FAIL: no database [join $candidates { or }] of $::env(DESIGN_NAME) in $results"
  puts "Floorplan check: 1 failures"
  exit 1
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set failures 0
puts "Floorplan check: $::env(DESIGN_NAME) at $stage"

proc verdict { ok message } {
  global failures
  if { $ok } {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [format %.2f [expr { $value / $dbu }]]
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Check utilization on the scanned netlist before placement
# Revision A1 keeps the floorplan of its A0 database, so its starting
# utilization is read from that database's floorplan (FLOORPLAN_START_DB).
if { [info exists ::env(TARGET_UTILIZATION)] } {
  set floorplan_path $results/2_1_floorplan.odb
  if { [info exists ::env(FLOORPLAN_START_DB)] && $::env(FLOORPLAN_START_DB) != "" } {
    set floorplan_path $::env(FLOORPLAN_START_DB)
    puts "NOTE: starting utilization read from $floorplan_path"
  }
  if { ![file exists $floorplan_path] } {
    puts "FAIL: no floorplan database $floorplan_path"
    puts "Floorplan check: 1 failures"
    exit 1
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  set core [$floorplan getCoreArea]
  set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
  verdict [expr { abs($utilization - $::env(TARGET_UTILIZATION)) <= 2.0 }] \
    "utilization [format %.1f $utilization]% against $::env(TARGET_UTILIZATION)% (within 2 points)"
}

# Check the keep-outs: no row and no cell within the halo of a macro
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1 }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1 }]
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set xmin [expr { [$box xMin] - $halo_x }]
  set xmax [expr { [$box xMax] + $halo_x }]
  set ymin [expr { [$box yMin] - $halo_y }]
  set ymax [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $xmax && $xmin < [$row_box xMax] \
        && [$row_box yMin] < $ymax && $ymin < [$row_box yMax] } {
      incr intrusions
    }
  }
}
# Global placement is not legal yet, so cells over macros are judged only on
# legalized databases and are counted as a note before them
set row_intrusions $intrusions
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$cell_box xMin] < [$box xMax] && [$box xMin] < [$cell_box xMax] \
        && [$cell_box yMin] < [$box yMax] && [$box yMin] < [$cell_box yMax] } {
      incr intrusions
    }
  }
}
if { $stage != "3_3_place_gp" } {
  verdict [expr { $intrusions == 0 }] "keep-outs around [llength $macros] macros ($intrusions rows or cells inside)"
} else {
  verdict [expr { $row_intrusions == 0 }] "keep-outs around [llength $macros] macros ($row_intrusions rows inside)"
  puts "NOTE: [expr { $intrusions - $row_intrusions }] cells overlap macros before legalization, judged on legal placements only"
}

# Check channels between neighbouring macros along one axis
lassign $::env(TARGET_CHANNEL) axis least most
set gaps {}
foreach macro $macros {
  set box [$macro getBBox]
  set nearest ""
  foreach other $macros {
    set other_box [$other getBBox]
    if { $axis == "x" } {
      set facing [expr { [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] }]
      set gap [expr { [$box xMin] - [$other_box xMax] }]
    } else {
      set facing [expr { [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] }]
      set gap [expr { [$box yMin] - [$other_box yMax] }]
    }
    if { $other != $macro && $facing && $gap >= 0 && ($nearest == "" || $gap < $nearest) } {
      set nearest $gap
    }
  }
  if { $nearest != "" } {
    lappend gaps [um $nearest]
  }
}
set channel_ok 1
foreach gap $gaps {
  if { $gap < $least || ($most > 0 && $gap > $most) } {
    set channel_ok 0
  }
}
verdict $channel_ok "channels along $axis of [join $gaps {, }] um, target $least to [expr { $most > 0 ? $most : {any} }] um"

# Check macro orientation by instance or master name
# A rule that names no macro, or a macro that no rule names, fails, so
# that a renamed instance is not passed unchecked.
set orientation_ok 1
set ruled {}
foreach rule $::env(TARGET_ORIENTATION) {
  lassign [split $rule :] name orientation
  set matched 0
  foreach macro $macros {
    if { [$macro getName] == $name || [[$macro getMaster] getName] == $name } {
      incr matched
      dict set ruled [$macro getName] 1
      if { [$macro getOrient] != $orientation } {
        puts "  [$macro getName] is [$macro getOrient], not $orientation"
        set orientation_ok 0
      }
    }
  }
  if { $matched == 0 } {
    puts "  no macro is named $name"
    set orientation_ok 0
  }
}
foreach macro $macros {
  if { ![dict exists $ruled [$macro getName]] } {
    puts "  [$macro getName] has no orientation rule"
    set orientation_ok 0
  }
}
verdict $orientation_ok "macro orientation of [dict size $ruled] of [llength $macros] macros"

# Find the edge and position of each signal pin
set die [$block getDieArea]
set pin_edge {}
set pin_y {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { $pins == {} } {
    dict set pin_edge [$bterm getName] none
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict set pin_edge [$bterm getName] $edge
  dict set pin_y [$bterm getName] $y
}

# Check pin sides, the longest matching prefix deciding
set misplaced {}
dict for {name edge} $pin_edge {
  set best ""
  set wanted ""
  foreach rule $::env(TARGET_PIN_SIDES) {
    lassign [split $rule :] prefix side
    if { [string match "${prefix}*" $name] && [string length $prefix] > [string length $best] } {
      set best $prefix
      set wanted $side
    }
  }
  if { $wanted == "" || $wanted != $edge } {
    lappend misplaced "$name ($edge, wanted [expr { $wanted == {} ? {no rule} : $wanted }])"
  }
}
verdict [expr { $misplaced == {} }] "pin sides of [dict size $pin_edge] pins[expr { $misplaced == {} ? {} : {: } }][join [lrange $misplaced 0 4] {, }]"

# Check the west-edge order: buses byte by byte, then sideband in bus order
if { [info exists ::env(TARGET_WEST_ORDER)] } {
  set buses $::env(TARGET_WEST_ORDER)
  set west {}
  dict for {name edge} $pin_edge {
    if { $edge == "west" } {
      lappend west [list $name [dict get $pin_y $name]]
    }
  }
  set west [lmap item [lsort -integer -index 1 $west] { lindex $item 0 }]
  set expected {}
  for { set byte 0 } { $byte < 32 } { incr byte } {
    foreach bus $buses {
      for { set bit [expr { 8 * $byte }] } { $bit < 8 * $byte + 8 } { incr bit } {
        lappend expected "${bus}\[$bit\]"
      }
    }
  }
  set data_count [llength $expected]
  set order_ok 1
  for { set index 0 } { $index < $data_count } { incr index } {
    if { [lindex $west $index] != [lindex $expected $index] } {
      puts "  west pin $index from the south is [lindex $west $index], not [lindex $expected $index]"
      set order_ok 0
      break
    }
  }
  set last_group 0
  foreach name [lrange $west $data_count end] {
    set group 0
    foreach bus $buses {
      incr group
      set prefix [lindex [split $bus _] 0]_
      if { [string match "${prefix}*" $name] } {
        break
      }
    }
    if { $group < $last_group } {
      set order_ok 0
    }
    set last_group $group
  }
  verdict $order_ok "west-edge order of $data_count data bits byte by byte ([join $buses {, }]), sideband north of byte 31"
}

# Return the nets that a net reaches through buffers, itself included
proc buffered_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] && $index < 256 } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if { $next != "NULL" } {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# Return the scan inputs that a net feeds through buffers
proc scan_loads { net } {
  set loads {}
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" && ![$iterm isOutputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

# Return whether a net reaches a port through buffers
proc reaches_port { net port } {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
  }
  return 0
}

# Trace every chain from its scan input to its scan output
set chain_count 0
set chained 0
set chain_ok 1
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry =] clock numbers
  foreach number [split $numbers ,] {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set length 0
    set last ""
    while { $length < 100000 } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        break
      }
      set last [lindex $loads 0]
      set net [[$last findITerm QN] getNet]
      incr length
    }
    set closed [expr { $last != "" && [reaches_port $net "scan_out\[$number\]"] }]
    if { !$closed || [regexp {first_stage} [$last getName]] } {
      puts "  chain $number is broken after $length flops or ends on a first stage"
      set chain_ok 0
    }
    incr chained $length
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
verdict [expr { $chain_ok && $chained == $scan_flops }] \
  "$chain_count scan chains hold $chained of $scan_flops scan flops"

# Check routing layers and supply pins
verdict [expr { $::env(MAX_ROUTING_LAYER) == $::env(TARGET_ROUTING_LAYER) }] \
  "signal routing up to $::env(MAX_ROUTING_LAYER), target $::env(TARGET_ROUTING_LAYER)"
set top_level [[[ord::get_db_tech] findLayer $::env(TARGET_ROUTING_LAYER)] getRoutingLevel]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in {POWER GROUND} } {
        dict set supply_layers [$layer getName] 1
      } elseif { [$layer getRoutingLevel] > $top_level } {
        incr high_pins
      }
    }
  }
}
verdict [expr { $high_pins == 0 }] "no signal pin above $::env(TARGET_ROUTING_LAYER)"
verdict [expr { [dict keys $supply_layers] == [list $::env(TARGET_SUPPLY_LAYER)] }] \
  "supply pins on [join [dict keys $supply_layers] {, }], target $::env(TARGET_SUPPLY_LAYER)"

if { $failures > 0 } {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all checks pass"
