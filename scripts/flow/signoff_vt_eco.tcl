# ECO on a finished level's 6_1_fill.odb, on sign-off's own parasitics
# (KVA_SIGNOFF_SPEF_DIR, holding SS.spef, TT.spef and FF.spef of a signoff
# run): the drivers of signal nets over the slew limit, then the cells on
# func setup paths under KVA_SIGNOFF_VT_MARGIN ps, get a faster Vt where
# each path through them keeps its hold (routed_swap_vt_drivers,
# routed_swap_vt_setup). A Vt swap keeps the cell's footprint, pins and
# wires, so nothing is routed again.
#
# The port budgets count from the register whose clock arrival is nearest
# the mean (at_mean_arrival), chosen when the SDC is read, so the SDC is
# read again once the parasitics are in. The choice still differs from
# sign-off's, which loads one corner at a time: on the engine of run
# engine_route_18 the repair took u_kv_edge/g_edge[1].data[21] (664.1 ps
# at SS) and sign-off u_query/first_data1[127] (684.7 ps), and this
# session read o_ready to u_o_edge/read_pointer[2] at +10.3 ps where
# sign-off read -11.1 ps; the margins allow for that (mk/flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS)/routed_repair.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set spef_dir $::env(KVA_SIGNOFF_SPEF_DIR)
foreach {corner name} {slow SS fast FF} {
  if { [lsearch $::env(CORNERS) $corner] < 0 } {
    continue
  }
  if { ![file exists $spef_dir/$name.spef] } {
    utl::error FLW 50 "No sign-off parasitics $spef_dir/$name.spef."
  }
  read_spef -corner $corner $spef_dir/$name.spef
}
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
set figures [routed_report "Sign-off Vt ECO before"]

if { [lindex $figures 2] > 0 } {
  routed_swap_vt_drivers [expr { $::routed_slew_limit * 0.95 }]
}
routed_swap_vt_setup $::env(KVA_SIGNOFF_VT_MARGIN) $::env(KVA_SIGNOFF_VT_HOLD_MARGIN)
routed_report "Sign-off Vt ECO after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
