# Pin placement helpers

# Return the bits of a port, bit 0 first
proc port_bits { port } {
  set block [ord::get_db_block]
  if { [$block findBTerm $port] != "NULL" } {
    return [list $port]
  }
  set bits {}
  set index 0
  while { [$block findBTerm "${port}\[$index\]"] != "NULL" } {
    lappend bits "${port}\[$index\]"
    incr index
  }
  if { $bits == {} } {
    utl::error FLW 1 "Pin plan names port $port, which the design does not have."
  }
  return $bits
}

# Return bits lo to hi of a bus
proc bus_slice { port lo hi } {
  return [lrange [port_bits $port] $lo $hi]
}

# Snap a coordinate in um to the nearest track of a layer
proc snap_to_track { layer_name coordinate direction } {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  if { $direction == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $origin }]
  set steps [expr { round(($coordinate * $dbu - $origin) / double($pitch)) }]
  return [expr { ($origin + $steps * $pitch) / double($dbu) }]
}

# Return the die box in um
proc die_box_um { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    { expr { $value / double($dbu) } }]
}

# Return a pin's width across its track: the layer's minimum wire width. The
# width table of M4 and above allows 0.024, 0.12 and so on, so a pin of any
# other width gives the level above no legal access (DRT-0073 on 0.032 um
# pins in run engine_route_1).
proc pin_width { layer_name } {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  return [expr { [$tech_layer getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Place names in order along one die edge, from first to last (um along the
# edge), west and east edges counting from south, north and south from west
proc place_edge_pins { edge names layers first last } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr { $count > 1 ? ($last - $first) / double($count - 1) : 0.0 }]
  puts "Pin plan: $count pins on the $edge edge from $first to $last um on $layers"

  set index 0
  foreach name $names {
    if { $name == "" } {
      incr index
      continue
    }
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [expr { $first + $index * $step }]
    switch $edge {
      west {
        set location [list [expr { [$die xMin] / double($dbu) }] [snap_to_track $layer $along y]]
        set size [list 0.24 [pin_width $layer]]
      }
      east {
        set location [list [expr { [$die xMax] / double($dbu) }] [snap_to_track $layer $along y]]
        set size [list 0.24 [pin_width $layer]]
      }
      south {
        set location [list [snap_to_track $layer $along x] [expr { [$die yMin] / double($dbu) }]]
        set size [list [pin_width $layer] 0.24]
      }
      north {
        set location [list [snap_to_track $layer $along x] [expr { [$die yMax] / double($dbu) }]]
        set size [list [pin_width $layer] 0.24]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Interleave buses byte by byte, byte 0 first
proc interleave_bytes { ports bytes } {
  set names {}
  for { set byte 0 } { $byte < $bytes } { incr byte } {
    foreach port $ports {
      lappend names {*}[bus_slice $port [expr { 8 * $byte }] [expr { 8 * $byte + 7 }]]
    }
  }
  return $names
}

# Expand a list of ports into their bits
proc expand_ports { ports } {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  return $names
}

# Partial-result pitch, shared by the slice's north edge and the merge
set ::partial_first 12.576
set ::partial_pitch 0.768

# Insert each chain's scan_in and scan_out bits beside the middle of its band
proc insert_scan_pairs { names chains } {
  set total [expr { [llength $names] + 2 * $chains }]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set index [expr { int(($chain + 0.5) * $total / $chains) }]
    set names [linsert $names $index "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  return $names
}
