# Revision A1 on a routed A0 level
#
# A level that routes every net again in each pass (KVA_ROUTE_REPAIR_ALL_WIRES,
# the engine) runs each pass in sessions of its own, as its A0 repair does
# (scripts/flow/route_repair.tcl says why): make gives the pass number
# (KVA_A1_PASS); this session reads the A0 database (pass 1) or the routed
# database of the pass before, and either finishes the ECO or writes its
# pass's global routing (6_0_a1_grt.odb) for eco/a1_drt.tcl. Any other
# level runs every pass in this one session.

source [file join [file dirname [info script]] a1_session.tcl]
set sessions [env_var_equals KVA_ROUTE_REPAIR_ALL_WIRES 1]
set pass_number [expr { $sessions ? $::env(KVA_A1_PASS) : 1 }]
set figures {}
# A level may keep the wires of the nets of cells that only got another Vt
# (KVA_A1_KEEP_VT_WIRES; routed_same_routing_layout says why)
set ::routed_keep_vt_wires [env_var_equals KVA_A1_KEEP_VT_WIRES 1]
# and give the incremental global routing of its passes its own layer
# adjustment (KVA_A1_GRT_ADJUSTMENT; routed_repair_pass says why)
set ::routed_grt_adjustment [env_var_or_empty KVA_A1_GRT_ADJUSTMENT]

if { $pass_number == 1 } {
  # Read the A0 database with the A1 constraints
  a1_read $::env(KVA_A0_RESULTS)/6_final.odb
  set block [ord::get_db_block]

  # Extract the A0 wires and report them under the A1 constraints
  routed_extract $::env(KVA_A0_RESULTS)/6_final.odb $a1_results/6_0_a0.spef
  set figures [routed_report "A1 on A0"]

  # Take the fill out, record every cell and keep the clock tree as it is
  remove_fillers
  set a0_cells [routed_cells]
  set channel [open $a1_results/6_0_a0_cells.txt w]
  puts $channel $a0_cells
  close $channel
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      $net setDoNotTouch 1
    }
  }
} else {
  # The routed database of the pass before, extracted
  a1_read $a1_results/6_0_a1_pass.odb
  set block [ord::get_db_block]
  routed_extract $a1_results/6_0_a1_pass.odb $a1_results/6_0_a1.spef
  set figures [routed_report "A1 after pass [expr { $pass_number - 1 }]"]
  set a0_cells [read_file_text $a1_results/6_0_a0_cells.txt]
}

# Repair slew to 90 ps, then hold at 10 ps of uncertainty, then setup, and
# route the touched nets again, in passes (at most KVA_A1_PASSES) until
# setup in func mode, hold and slew are met. Only new and resized cells are legalized:
# every other cell stays locked in place. The resizer reads only the
# design's own slew limit, not the one on data paths, so the design's
# limit is 90 ps during the repair; the clock nets are not touched, and the
# SDC written at the end keeps 120 ps for them.
proc a1_pass { pass figures slew_margin } {
  set_max_transition 90 [current_design]
  # A level may give the nets that upsizing leaves over the target a
  # repeater halfway, where their loads reach beyond KVA_A1_SPLIT_SPAN um
  # (routed_split_long_nets), of its repair's cell (KVA_ROUTE_SPLIT_CELL)
  if { [env_var_exists_and_non_empty KVA_A1_SPLIT_SPAN] } {
    set ::routed_split_span $::env(KVA_A1_SPLIT_SPAN)
  }
  if { [env_var_exists_and_non_empty KVA_ROUTE_SPLIT_CELL] } {
    set ::routed_split_cell $::env(KVA_ROUTE_SPLIT_CELL)
  }
  # A later pass with setup and hold met only upsizes drivers: on the
  # merge of run route_4 the third full pass left one signal pin over
  # 90 ps, from a buffer that the repair had added with no wire
  lassign $figures setup_func hold slew
  set ::routed_upsize_only [expr { [string match closing* $pass] || ($pass > 1 && $setup_func >= 0 && $hold >= 0) }]
  # Drivers over the target first get a faster Vt, which keeps their
  # footprint, so that fewer are upsized and moved: on the engine of run
  # engine_route_9 the first pass upsized 1,911 drivers (1,812 of them LVT)
  # and moved 1,593 cells (4.91%), over the 2% that may move
  set target [expr { 90.0 * (1.0 - $slew_margin / 100.0) }]
  routed_repair_pass "A1 pass $pass" 1 [list routed_swap_vt_drivers $target] \
    $slew_margin $::env(KVA_A1_HOLD_MARGIN) \
    [list -setup -setup_margin $::env(KVA_A1_SETUP_MARGIN) -verbose] $::env(REPORTS_DIR)/6_0_a1_$pass.rpt
  set_max_transition 120 [current_design]
}
set passes $::env(KVA_A1_PASSES)
if { $sessions } {
  # A level may route only the touched nets in its passes too
  # (KVA_A1_INCREMENTAL), as its closing pass does (below)
  set ::routed_incremental [env_var_equals KVA_A1_INCREMENTAL 1]
  set closings 0
  while { [odb::dbBoolProperty_find $block kva_a1_closing_[expr { $closings + 1 }]] != "NULL" } {
    incr closings
  }
  if { $closings == 0 && $pass_number <= $passes && ($pass_number == 1 || ![routed_met $figures]) } {
    set ::routed_detail_route_here 0
    a1_pass $pass_number $figures $::env(KVA_A1_SLEW_MARGIN)
    orfs_write_db $a1_results/6_0_a1_grt.odb
    exit
  }
  # Closing passes (at most KVA_A1_CLOSING_PASSES) once the passes are
  # done: a faster Vt, then upsizing, then a repeater halfway on the long
  # nets for the drivers still over the target, with only those cells
  # moved and only the nets that they touch routed again (incremental
  # global routing, resistance-aware where the level's is), in a session
  # of its own as the passes. Each pass that routes every net again leaves
  # misses of its own: on the engine's A1 of run engine_route_10 the first
  # pass left 52 nets over the target after upsizing, and 779 pins over
  # 90 ps once every net had been routed again.
  #
  # A closing pass repairs to KVA_A1_CLOSING_SLEW_MARGIN below 90 ps (the
  # passes' margin where it is not set): on the engine's A1 of run
  # engine_route_11 (on r13) the first pass, with no margin, left 29 nets
  # over 90 ps after upsizing and splitting, and 426 once they and their
  # neighbours had been routed again, most of them just over the limit.
  # As the A0 closing passes (scripts/flow/route_repair.tcl), a closing
  # pass also runs when the detailed routing of the pass before left
  # violations (that pass's report), which the router then works on again,
  # or when a register clock pin reads over KVA_ROUTE_CLOCK_PIN_SLEW, whose
  # clock net keeps its wires all the same (the frozen tree). The A1 pass
  # on r13 left three shorts against the merge's cover after 64
  # iterations, and nothing ran the router over them again.
  set closing_passes [expr { [env_var_exists_and_non_empty KVA_A1_CLOSING_PASSES] ? $::env(KVA_A1_CLOSING_PASSES) : 0 }]
  set closing_margin [expr { [env_var_exists_and_non_empty KVA_A1_CLOSING_SLEW_MARGIN] ? $::env(KVA_A1_CLOSING_SLEW_MARGIN) : $::env(KVA_A1_SLEW_MARGIN) }]
  set violations [routed_drc_count $::env(REPORTS_DIR)/6_0_a1_[expr { $pass_number - 1 }].rpt]
  set clocks [routed_slow_clock_nets]
  puts [format "A1: %d pins over 90 ps, %d clock nets with a clock pin over %s ps and %d routing violations after pass %d" \
    [lindex $figures 2] [llength $clocks] [env_var_or_empty KVA_ROUTE_CLOCK_PIN_SLEW] $violations [expr { $pass_number - 1 }]]
  if { $closings < $closing_passes && ([lindex $figures 2] > 0 || [llength $clocks] > 0 || $violations > 0) } {
    set ::routed_incremental 1
    set ::routed_detail_route_here 0
    # A closing pass may upsize drivers that then move only while under
    # KVA_A1_CLOSING_FREE_MOVES percent of the instances have moved since
    # A0; past that it upsizes only where the larger cell fits where the
    # driver stands (routed_fits_in_place), so that the 2% that may move
    # is kept. On the engine's A1 of run engine_route_12 the first pass
    # moved 0.85% of the instances (physical-only cells left out) and the
    # first closing pass 1.09 points more (1.94% in all).
    set moved_pct [routed_changes $a0_cells "A1 before closing pass [expr { $closings + 1 }]"]
    set free_moves [expr { [env_var_exists_and_non_empty KVA_A1_CLOSING_FREE_MOVES] ? $::env(KVA_A1_CLOSING_FREE_MOVES) : 2.0 }]
    set ::routed_upsize_in_place [expr { $moved_pct >= $free_moves }]
    if { $::routed_upsize_in_place } {
      puts [format "A1: %.2f%% moved since A0, at least %s%%: closing pass %d upsizes only in place" $moved_pct $free_moves [expr { $closings + 1 }]]
    }
    a1_pass closing_[expr { $closings + 1 }] [list 0 0 [lindex $figures 2]] $closing_margin
    routed_unroute_clock_nets $clocks
    odb::dbBoolProperty_create $block kva_a1_closing_[expr { $closings + 1 }] 1
    orfs_write_db $a1_results/6_0_a1_grt.odb
    exit
  }
  # Router passes (at most KVA_A1_ROUTER_PASSES) once the closing passes
  # are done, while the last detailed routing left violations: the nets
  # named in its report lose their wires and the router routes them again
  # from their guides, with no other change. On the engine's A1 of run
  # engine_route_13 (second try) the closing pass's routing left 12
  # violations, shorts of nets reaching the partitions' west edges (such
  # as qs_data[50] into slice 1) with the partitions' covers, where its
  # last pass ended.
  set router_passes [expr { [env_var_exists_and_non_empty KVA_A1_ROUTER_PASSES] ? $::env(KVA_A1_ROUTER_PASSES) : 0 }]
  set routers 0
  while { [odb::dbBoolProperty_find $block kva_a1_router_[expr { $routers + 1 }]] != "NULL" } {
    incr routers
  }
  if { $violations > 0 && $routers < $router_passes } {
    set nets [routed_violation_nets $::env(REPORTS_DIR)/6_0_a1_[expr { $pass_number - 1 }].rpt]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "A1 router pass [expr { $routers + 1 }]: [llength $nets] nets of the violations lose their wires"
    odb::dbBoolProperty_create $block kva_a1_router_[expr { $routers + 1 }] 1
    orfs_write_db $a1_results/6_0_a1_grt.odb
    exit
  }
  if { $violations > 0 } {
    utl::warn FLW 49 "The last A1 pass's detailed routing left violations; sign-off's routing and DRC checks will read them."
  }
} else {
  for { set pass 1 } { $pass <= $passes && ($pass == 1 || ![routed_met $figures]) } { incr pass } {
    a1_pass $pass $figures $::env(KVA_A1_SLEW_MARGIN)
    orfs_write_db $a1_results/6_0_a1_pass.odb
    routed_extract $a1_results/6_0_a1_pass.odb $a1_results/6_0_a1.spef
    set figures [routed_report "A1 after pass $pass"]
  }
}

# The specification lets at most 2% of a level's instances move
set moved_pct [routed_changes $a0_cells "A1 against A0 (at most 2% moved)"]
if { $moved_pct > 2.0 } {
  error [format "A1: %.2f%% of the instances moved, over the 2%% that the specification allows" $moved_pct]
}

# Fill, connect and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $a1_results/6_1_fill.odb
write_sdc $a1_results/6_1_fill.sdc
