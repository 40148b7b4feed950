# Macro placement helpers

# Return the instances of a master, sorted by name
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { $found == {} } {
    utl::error FLW 2 "Macro plan expects instances of $master_name and finds none."
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

# Return the size of a master in um
proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
}

# Return the core box in um
proc core_box { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
}

# Snap down to the placement site
proc snap_to_site { x } {
  return [expr { floor($x / 0.054) * 0.054 }]
}

# Snap down to the row height
proc snap_to_row { y } {
  return [expr { floor($y / 0.27) * 0.27 }]
}

# Place one macro and fix it
proc put_macro { inst x y orientation } {
  puts "Macro plan: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
