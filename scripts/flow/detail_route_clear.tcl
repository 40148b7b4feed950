# Remove the M6 keep-out strips after detailed routing
#
# detail_route_layers.tcl lays 0.5 um M6 obstructions around the partitions
# so that the router keeps its vias out of their cover. They are a routing
# aid and no part of the design: left in the database, sign-off's routing
# check counted the few wires that the router had still put across them as
# violations (run full_1: 5 M6 wires beside the slices' west edge, 2 spacing
# and 3 shorts, each against a strip and none against a partition). The
# strips are removed here, in the session that made them, before fill and
# the final database.

if { ![info exists ::kva_keep_out_strips] || [llength $::kva_keep_out_strips] == 0 } {
  utl::error FLW 34 "No M6 keep-out strips to remove: detail_route_layers.tcl did not run in this session."
}
foreach obstruction $::kva_keep_out_strips {
  odb::dbObstruction_destroy $obstruction
}
set left 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M6" } {
    incr left
  }
}
if { $left != 0 } {
  utl::error FLW 35 "$left M6 obstructions remain after the keep-out strips were removed."
}
puts "Detailed routing: removed [llength $::kva_keep_out_strips] M6 keep-out strips"
set ::kva_keep_out_strips {}

# Remove the M3 and M5 obstructions of the east strip, which the engine's
# global routing hook laid (routing_layers_engine.tcl), in this session or
# the one that wrote the global routing. They steer the routers only.
set strips 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [lsearch {M3 M5} [[[$obstruction getBBox] getTechLayer] getName]] >= 0 } {
    odb::dbObstruction_destroy $obstruction
    incr strips
  }
}
puts "Detailed routing: removed $strips M3 and M5 obstructions of the east strip"
