# Slice macro plan

source $::env(FLOW_SCRIPTS)/macro_plan.tcl

set channel 8.1
lassign [core_box] core_xmin core_ymin core_xmax core_ymax

# Place the key and value macros from the east edge westward, pins west
lassign [master_size fakeram_256x64] kv_width kv_height
set x [snap_to_site [expr { $core_xmax - $kv_width }]]
foreach inst [lreverse [macros_of fakeram_256x64]] {
  put_macro $inst $x $core_ymin R0
  set x [snap_to_site [expr { $x - $channel - $kv_width }]]
}

# Stack the metadata macros in one column west of them
lassign [master_size fakeram_32x46] meta_width meta_height
set x [snap_to_site [expr { $x + $kv_width - $meta_width }]]
set y $core_ymin
foreach inst [macros_of fakeram_32x46] {
  put_macro $inst $x $y R0
  set y [snap_to_row [expr { $y + $meta_height + 2.2 }]]
}
