# Detailed routing keeps signals on M2 to M7, after global routing was given
# an M8 with no capacity (routing_layers_engine.tcl)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the top's M6 half a micron away from each partition. A partition's
# view covers its M6, and in run engine_route_2 detailed routing left two M6
# shorts where the enclosure of a via beside a pin at the west edge of
# slices 2 and 3 reached 0.043 um into that cover. The strips lie in the
# channels and the spine, where the top's M6 has room to spare (channels are
# 6 um), and are made before detailed routing, after the grid is built.
# They only steer the router, so detail_route_clear.tcl removes them once
# routing is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr { round(0.5 * $dbu) }]
set m6 [[ord::get_db_tech] findLayer M6]
set ::kva_keep_out_strips {}
foreach inst [$block getInsts] {
  if { ![regexp {^kva_(slice|merge)$} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach strip [list \
    [list [expr { $x0 - $keep_out }] $y0 $x0 $y1] \
    [list $x1 $y0 [expr { $x1 + $keep_out }] $y1] \
    [list [expr { $x0 - $keep_out }] [expr { $y0 - $keep_out }] [expr { $x1 + $keep_out }] $y0] \
    [list [expr { $x0 - $keep_out }] $y1 [expr { $x1 + $keep_out }] [expr { $y1 + $keep_out }]]] {
    lappend ::kva_keep_out_strips [odb::dbObstruction_create $block $m6 {*}$strip]
  }
}
set strips [llength $::kva_keep_out_strips]
if { $strips == 0 } {
  utl::error FLW 33 "No partition found for the M6 keep-out strips."
}
puts "Detailed routing: $strips M6 keep-out strips, 0.5 um wide, around the partitions"
