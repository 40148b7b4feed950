# Revision A1: detailed routing of one ECO pass in a session of its own, from
# the global routing that eco/a1.tcl wrote for it (eco/a1.tcl says why)

source [file join [file dirname [info script]] a1_session.tcl]
a1_read $a1_results/6_0_a1_grt.odb
if { ![grt::have_routes] } {
  utl::error FLW 44 "6_0_a1_grt.odb holds no global routing."
}
routed_detail_route $::env(REPORTS_DIR)/6_0_a1_$::env(KVA_A1_PASS).rpt
orfs_write_db $a1_results/6_0_a1_pass.odb
file delete $a1_results/6_0_a1_grt.odb
puts "A1 pass $::env(KVA_A1_PASS): detailed routing written to 6_0_a1_pass.odb"
