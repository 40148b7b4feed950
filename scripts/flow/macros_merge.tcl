# Merge macro plan

source $::env(FLOW_SCRIPTS)/macro_plan.tcl

set channel 8.1
lassign [core_box] core_xmin core_ymin core_xmax core_ymax

# Place the two staging macros near the west edge, pins west, centred in y
lassign [master_size fakeram7_64x256] width height
set y [snap_to_row [expr { ($core_ymin + $core_ymax - $height) / 2 }]]
set x [snap_to_site [expr { $core_xmin + $channel }]]
foreach inst [macros_of fakeram7_64x256] {
  put_macro $inst $x $y R0
  set x [snap_to_site [expr { $x + $width + $channel }]]
}
