# Count what an ECO changed between two routed databases of a level:
# cells added, removed, resized (another size or function), given another
# Vt (the same cell in another Vt library), and moved, against the
# specification's limit on moved instances (ECO_MAX_MOVED_PCT of the first
# database's instances). Physical-only cells (fill, taps, decaps) are left
# out, since the ECO takes the fill out and puts it back.

set before_file $::env(ECO_BEFORE)
set after_file $::env(ECO_AFTER)
set limit $::env(ECO_MAX_MOVED_PCT)
foreach path [list $before_file $after_file] {
  if { ![file exists $path] } {
    puts "FAIL: $path is missing"
    puts "ECO changes: failed"
    exit 1
  }
}

proc read_cells { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|TAP|DECAP)} [$master getName]] } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set before [read_cells $before_file]
set after [read_cells $after_file]
set counts {added 0 removed 0 resized 0 revt 0 moved 0}
dict for {name entry} $after {
  if { ![dict exists $before $name] } {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master x y orient
  lassign $entry now_master now_x now_y now_orient
  if { $master != $now_master } {
    # ASAP7 names a cell's Vt in its last suffix (_R, _L, _SL)
    regsub {_[A-Z]+$} $master {} base
    regsub {_[A-Z]+$} $now_master {} now_base
    dict incr counts [expr { $base == $now_base ? "revt" : "resized" }]
  }
  if { $x != $now_x || $y != $now_y || $orient != $now_orient } {
    dict incr counts moved
  }
}
dict for {name entry} $before {
  if { ![dict exists $after $name] } {
    dict incr counts removed
  }
}
set total [dict size $before]
set moved_pct [expr { 100.0 * [dict get $counts moved] / $total }]
puts [format "ECO changes: %d cells added, %d removed, %d resized, %d given another Vt, %d moved of %d (%.2f%%)" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts revt] \
  [dict get $counts moved] $total $moved_pct]
if { $moved_pct > $limit } {
  puts [format "FAIL: %.2f%% of the instances moved, at most %s%%" $moved_pct $limit]
  puts "ECO changes: failed"
  exit 1
}
puts [format "PASS: %.2f%% of the instances moved, at most %s%%" $moved_pct $limit]
puts "ECO changes: all checks pass"
