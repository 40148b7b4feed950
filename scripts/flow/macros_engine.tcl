# Engine partition plan

source $::env(FLOW_SCRIPTS)/macro_plan.tcl

# Stack the partitions east of the 40 um spine, south to north: slice 0,
# slice 1, merge, slice 2, slice 3. Slices 2 and 3 are mirrored about the x
# axis so that their partial-result pins face the merge.
set spine 40.0
set channel 6.0
set x [expr { ceil(($spine + 1.0) / 1.728) * 1.728 }]
set slices [macros_of kva_slice]
set merge [lindex [macros_of kva_merge] 0]
set stack [list [lindex $slices 0] R0 [lindex $slices 1] R0 $merge R0 \
  [lindex $slices 2] MX [lindex $slices 3] MX]

# Keep each origin on the 0.192 um grid of the M4 and M6 tracks
set y 2.112
foreach {inst orientation} $stack {
  put_macro $inst $x $y $orientation
  lassign [master_size [[$inst getMaster] getName]] width height
  set y [expr { ceil(($y + $height + $channel) / 0.192) * 0.192 }]
}
