# Repair after detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/routed_repair.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Checks at the partitions' pins, with a margin for what their timing views
# leave out. A view's setup and hold arcs at an input hold the partition's
# own clock latency and data path inside, but as fixed values: the top's
# on-chip variation (5% early and late) does not reach them, where flat
# timing derates both. On run engine_route_9's variant r9b the engine
# alone read hold at u_merge/ps1_data[27] +15.1 ps at FF and flat timing
# -11.5 ps (the merge's tree is about 250 ps long at FF), and setup at
# u_slice3/kvs_data[37] +16.6 ps at SS in the flow's mode against -23.6 ps
# flat. A level may give its partitions' clock pins a clock uncertainty of
# their own in the repair (KVA_PARTITION_PIN_UNCERTAINTY: setup and hold in
# ps, in place of the clock's, which the SDC sets), so that the repair
# leaves that margin at every partition input. Sign-off and the flat check
# read the SDC alone.
if { [env_var_exists_and_non_empty KVA_PARTITION_PIN_UNCERTAINTY] } {
  lassign $::env(KVA_PARTITION_PIN_UNCERTAINTY) pin_setup pin_hold
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
          lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  if { [llength $clock_pins] == 0 } {
    utl::error FLW 40 "KVA_PARTITION_PIN_UNCERTAINTY is set but no partition clock pin was found."
  }
  set_clock_uncertainty -setup $pin_setup $clock_pins
  set_clock_uncertainty -hold $pin_hold $clock_pins
  puts "Route repair: clock uncertainty setup $pin_setup ps, hold $pin_hold ps at [llength $clock_pins] partition clock pins ([join [lmap p $clock_pins { get_full_name $p }]])"
}

# Keep the routed database as it came from the router, and leave one that
# this step has repaired already as it is, so that make can run it again.
# A level with closing passes (KVA_ROUTE_CLOSING_PASSES, below) is done
# once the last of them has been routed and read.
set block [ord::get_db_block]
set closing_passes [expr { [env_var_exists_and_non_empty KVA_ROUTE_CLOSING_PASSES] ? $::env(KVA_ROUTE_CLOSING_PASSES) : 0 }]
proc route_repair_marked { name } {
  return [expr { [odb::dbBoolProperty_find [ord::get_db_block] $name] != "NULL" }]
}
proc route_repair_mark { name } {
  if { ![route_repair_marked $name] } {
    odb::dbBoolProperty_create [ord::get_db_block] $name 1
  }
}
# The mark of closing pass k, and the number of closing passes routed
proc route_repair_closing_mark { k } {
  return [expr { $k == 1 ? "kva_route_closing" : "kva_route_closing_$k" }]
}
proc route_repair_closings {} {
  set count 0
  while { [route_repair_marked [route_repair_closing_mark [expr { $count + 1 }]]] } {
    incr count
  }
  return $count
}
if { [route_repair_marked kva_route_repaired]
     && ($closing_passes == 0
         || ([route_repair_marked kva_route_closed] && [route_repair_closings] >= $closing_passes)) } {
  puts "Route repair: 5_2_route.odb is repaired already, nothing to do"
  exit
}

# Extract the routed wires (a level that repairs in a session a pass does
# so below)
if { ![env_var_equals KVA_ROUTE_REPAIR_ALL_WIRES 1] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
  routed_extract $::env(RESULTS_DIR)/5_2_route_unrepaired.odb $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
  set figures [routed_report "Route repair before"]
}

# Clock buffers for far registers, given to the first pass
proc route_repair_sinks {} {
  set block [ord::get_db_block]
  # Give each register whose clock pin reads over 75 ps of slew at SS on the
  # routed wires a clock buffer of its own beside it. The sign-off limit is
  # 60 ps at TT, about 80 ps at SS; in run full_1 two slice registers far
  # from their leaf read 67.9 ps at TT (u_memory/token_value_scale[7]). The
  # tree step's rule for such registers goes by distance and, given to the
  # slice, moved other arrivals (run route_2); this one goes by the routed
  # slew and so touches only the registers that miss.
  set sink_count 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set slew [get_property $pin slew_max]
    if { $slew <= 75.0 } {
      continue
    }
    incr sink_count
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]] \
      -buffer_name clkbuf_sink_$sink_count -net_name clknet_sink_$sink_count
    puts [format "Route repair: %s clock slew %.1f ps at SS, a buffer of its own" [get_full_name $pin] $slew]
  }
  puts "Route repair: $sink_count registers got a clock buffer of their own"
}

# Repair and route again, in passes until func setup, hold and slew are
# met or KVA_ROUTE_REPAIR_PASSES (2) have run. On the slice one pass left
# hold at -0.6 ps after its new routing, where the clock buffer of
# u_memory/token_value_scale[7] made that register later (run route_4).
set passes [expr { [env_var_exists_and_non_empty KVA_ROUTE_REPAIR_PASSES] ? $::env(KVA_ROUTE_REPAIR_PASSES) : 2 }]
set setup_args [list -setup -setup_margin $::env(KVA_SETUP_MARGIN) -verbose]
if { [env_var_equals SKIP_BUFFER_REMOVAL 1] } {
  lappend setup_args -skip_buffer_removal
}
# A level may repair slew after routing with a margin of its own
# (KVA_ROUTE_SLEW_MARGIN), and keep every unchanged cell in place
# (KVA_ROUTE_REPAIR_LOCK): the engine's first pass with its placement
# margin of 30% upsized 2,083 drivers and, with no cell locked, moved 2,868
# cells (9%), whose 9,727 nets then had to be routed again (run
# engine_route_8)
set slew_margin [expr { [env_var_exists_and_non_empty KVA_ROUTE_SLEW_MARGIN] ? $::env(KVA_ROUTE_SLEW_MARGIN) : $::env(SLEW_MARGIN) }]
# A level may give the nets that upsizing leaves over the target a
# repeater halfway, where their loads reach beyond KVA_ROUTE_SPLIT_SPAN um
# (routed_split_long_nets), with the cell KVA_ROUTE_SPLIT_CELL
if { [env_var_exists_and_non_empty KVA_ROUTE_SPLIT_SPAN] } {
  set ::routed_split_span $::env(KVA_ROUTE_SPLIT_SPAN)
  if { [env_var_exists_and_non_empty KVA_ROUTE_SPLIT_CELL] } {
    set ::routed_split_cell $::env(KVA_ROUTE_SPLIT_CELL)
  }
}
set lock [expr { [env_var_equals KVA_ROUTE_REPAIR_LOCK 1] ? 1 : 0 }]

# A level may balance its port registers' clock in the first pass and set
# the balance's tap again in each later one (KVA_ROUTE_CLOCK_BALANCE,
# clock_balance.tcl), where the routed wires give the arrivals
proc route_repair_before { pass } {
  if { [env_var_equals KVA_ROUTE_CLOCK_BALANCE 1] } {
    source $::env(FLOW_SCRIPTS)/clock_balance.tcl
    kva_clock_balance "Route repair pass $pass, port clock"
    kva_clock_useful_skew "Route repair pass $pass, port clock" $::env(KVA_SETUP_MARGIN)
    kva_release_hold_buffers "Route repair pass $pass, port clock" $::env(KVA_SETUP_MARGIN) $::env(KVA_HOLD_MARGIN)
  }
  if { $pass == 1 } {
    route_repair_sinks
  }
}

# Last step, on the routed wires of the last pass: a level may give the
# drivers of the signal nets still over the slew limit a faster Vt
# (KVA_ROUTE_VT_SWAP, aiming KVA_ROUTE_VT_SWAP_MARGIN percent below the
# limit; routed_swap_vt_drivers keeps a swap only where hold stays met). A
# swap keeps the cell's footprint, pins and wires, so nothing is routed
# again and the extracted wires still hold. Each repair pass that routes
# every net again leaves misses of its own: in run engine_route_9 the
# second pass of variant r9b ended with 51 pins over 120 ps at SS, 45 of
# them driven by LVT cells, and a third pass (variant r9c) left 33 and
# three router shorts.
# A level may then give the cells on the func setup paths under
# KVA_ROUTE_SETUP_VT_MARGIN ps a faster Vt (routed_swap_vt_setup, which
# keeps each path's hold to KVA_HOLD_MARGIN), since the closing passes
# repair no setup: in run engine_route_18 the second full pass left func
# setup at -31.1 ps on the query port's input paths, whose hold delay
# cells the swap can make faster.
proc route_repair_vt_swap { figures } {
  set changed 0
  if { [env_var_equals KVA_ROUTE_VT_SWAP 1] && [lindex $figures 2] > 0 } {
    set margin [expr { [env_var_exists_and_non_empty KVA_ROUTE_VT_SWAP_MARGIN] ? $::env(KVA_ROUTE_VT_SWAP_MARGIN) : 0 }]
    routed_swap_vt_drivers [expr { $::routed_slew_limit * (1.0 - $margin / 100.0) }]
    set changed 1
  }
  if { [env_var_exists_and_non_empty KVA_ROUTE_SETUP_VT_MARGIN]
       && [lindex $figures 0] < $::env(KVA_ROUTE_SETUP_VT_MARGIN) } {
    routed_swap_vt_setup $::env(KVA_ROUTE_SETUP_VT_MARGIN) $::env(KVA_HOLD_MARGIN)
    set changed 1
  }
  if { !$changed } {
    return
  }
  return [routed_report "Route repair after the Vt swap"]
}

# Closing passes (KVA_ROUTE_CLOSING_PASSES, at most that many) for a level
# that routes every net again after each pass: once the passes and the Vt
# swap are done, drivers of the signal nets still over the slew target are
# upsized, nets whose loads reach far get a repeater halfway, only those
# cells move, and only the nets that they touch (and their neighbours')
# are routed again, from an incremental global routing with the level's
# resistance-aware layer assignment; hold and setup are not repaired. Each
# full pass leaves misses of its own on wires that its new routing made
# longer: the Vt swap of run engine_route_10 (variant r10) left 11 pins
# over 120 ps at SS in sign-off and 152 over 108 ps on sign-off's
# extraction, all on long nets between the spine's repeaters, the partial
# results of slices 0 and 3 and their ready signals; it had no faster Vt
# left for any of the 11. One closing pass on r10's database (run
# engine_route_11, variant r12) left 5 in the flow's count, on spine nets
# that it had upsized for their old wires and routed again longer. Each
# pass runs in this session, and its detailed routing in routed_drt.tcl as
# the other passes'; the session after that extracts the result, gives the
# Vt swap again, and either runs the next closing pass or ends.
#
# The detailed routing of a closing pass also moves wires of nets that it
# was not given, clock nets among them: after the first closing pass on
# r10's database (variant r12) three registers of one leaf net
# (clknet_leaf_6_u_query/entry_clk[1], whose guides had not changed) read
# up to 65.3 ps of clock-pin slew at TT in sign-off, against 60 ps, and
# 70.6 ps at SS on the flow's extraction (53.7 and under 58 in r10). So a
# closing pass also takes the wires off each clock net with a register
# clock pin over KVA_ROUTE_CLOCK_PIN_SLEW (ps at SS, on the flow's
# extraction), and detailed routing routes it again from its guides, and
# the passes go on while there is such a net.
# The violations that the detailed routing of the pass before left (its
# report, routed_drt.tcl); a closing pass runs the router again over them.
# The second closing pass on r10's database (variant r13) ended with two
# M6 shorts against the keep-out strips beside slices 0 and 2
# (detail_route_layers.tcl) after 64 iterations.
proc route_repair_drc_count {} {
  return [routed_drc_count $::env(REPORTS_DIR)/5_2_route_repair_[expr { $::env(KVA_ROUTE_REPAIR_PASS) - 1 }].rpt]
}

proc route_repair_closing { k slew_margin } {
  set target [expr { $::routed_slew_limit * (1.0 - $slew_margin / 100.0) }]
  set over [dict size [routed_slew_nets $target]]
  set clocks [routed_slow_clock_nets]
  set violations [route_repair_drc_count]
  puts [format "Route repair: %d nets over %.1f ps, %d clock nets with a clock pin over %s ps and %d routing violations before closing pass %d" \
    $over $target [llength $clocks] [env_var_or_empty KVA_ROUTE_CLOCK_PIN_SLEW] $violations $k]
  if { $over == 0 && [llength $clocks] == 0 && $violations == 0 } {
    return 0
  }
  set ::routed_upsize_only 1
  set ::routed_incremental 1
  set ::routed_detail_route_here 0
  routed_repair_pass "Route repair closing pass $k" 1 {} $slew_margin 0 {} \
    $::env(REPORTS_DIR)/5_2_route_repair_closing_$k.rpt
  routed_unroute_clock_nets $clocks
  route_repair_mark [route_repair_closing_mark $k]
  # The database is closed again only by the session after this pass
  set closed [odb::dbBoolProperty_find [ord::get_db_block] kva_route_closed]
  if { $closed != "NULL" } {
    odb::dbProperty_destroy $closed
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
  return 1
}

# A level may give the clock buffer that drives a partition's clock pin
# another Vt (KVA_PARTITION_CLOCK_VT: pairs of partition instance and Vt,
# R, L or SL), once the repair is done, to bring that partition's mean
# clock arrival nearer the top's: the constraints leave 90 ps of the
# partitions' port budgets for the skew between the top's tree and the
# partitions' trees (make check-targets), and in run engine_route_10
# (variant r10) the top's registers came 91.6 ps after slice 0's at SS
# (627.3 against 535.7 ps; slice 3, the next earliest, 551.2 ps). On
# r12's database an RVT buffer in place of slice 0's LVT BUFx12f made
# u_slice0/core_clk 9.0 ps later at SS and left the worst setup slack
# (12.0 ps in the flow's func timing) where it was; the worst hold path
# of the engine's sign-off runs from the query port, far from slice 0.
# The swap keeps the cell's footprint, so nothing is routed again.
proc route_repair_partition_clock_vt {} {
  if { ![env_var_exists_and_non_empty KVA_PARTITION_CLOCK_VT] } {
    return
  }
  set block [ord::get_db_block]
  foreach {name vt} $::env(KVA_PARTITION_CLOCK_VT) {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
      utl::error FLW 45 "KVA_PARTITION_CLOCK_VT names $name, which is no partition."
    }
    set swapped 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if { ![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master match stem old_vt] } {
        utl::error FLW 46 "The clock driver [$buffer getName] of $name/[[$iterm getMTerm] getName] is no cell of the library ($master)."
      }
      if { $old_vt != $vt } {
        replace_cell [$buffer getName] $stem$vt
      }
      incr swapped
      puts "Partition clock: [$buffer getName] ($master) drives $name/[[$iterm getMTerm] getName], now $stem$vt"
    }
    if { $swapped == 0 } {
      utl::error FLW 47 "KVA_PARTITION_CLOCK_VT names $name, whose clock pins have no driver."
    }
  }
  routed_report "Route repair after the partition clock Vt"
}

if { [env_var_equals KVA_ROUTE_REPAIR_ALL_WIRES 1] && [route_repair_marked kva_route_repaired] } {
  # The repaired database: read the last closing pass's routing, then give
  # it the next closing pass or end
  routed_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.spef
  set closings [route_repair_closings]
  if { $closings > 0 } {
    set figures [routed_report "Route repair after closing pass $closings"]
    route_repair_vt_swap $figures
  } else {
    routed_report "Route repair before the closing passes"
  }
  if { $closings < $closing_passes && [route_repair_closing [expr { $closings + 1 }] $slew_margin] } {
    exit
  }
  if { [route_repair_drc_count] > 0 } {
    utl::warn FLW 48 "The last closing pass's detailed routing left violations; sign-off's routing and DRC checks will read them."
  }
  route_repair_partition_clock_vt
  route_repair_mark kva_route_closed
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "Route repair: done after $closings closing passes"
  exit
}

if { [env_var_equals KVA_ROUTE_REPAIR_ALL_WIRES 1] } {
  # A level that routes every net again after each pass runs each pass's
  # detailed routing in a session of its own (routed_drt.tcl), as the
  # flow's own stage does, and make runs one session for each pass
  # (KVA_ROUTE_REPAIR_PASS): in the session that had just run global
  # routing with M8 given to it, the router put clock nets on M8 (102 in
  # run engine_route_8, 99 in its variant r8b, through an obstruction on
  # M8), where its own stage, reading the same guides from the database,
  # put none. This session reads the routed database of the pass before,
  # and either ends the repair or writes its pass's global routing.
  set pass $::env(KVA_ROUTE_REPAIR_PASS)
  if { $pass == 1 } {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
    routed_extract $::env(RESULTS_DIR)/5_2_route_unrepaired.odb $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
    set figures [routed_report "Route repair before"]
  } else {
    routed_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.spef
    set figures [routed_report "Route repair after pass [expr { $pass - 1 }]"]
  }
  if { $pass > $passes || ($pass > 1 && [routed_met $figures]) } {
    set swapped [route_repair_vt_swap $figures]
    if { $swapped != "" } {
      set figures $swapped
    }
    route_repair_mark kva_route_repaired
    if { $closing_passes > 0 && [route_repair_closing 1 $slew_margin] } {
      exit
    }
    route_repair_partition_clock_vt
    route_repair_mark kva_route_closed
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    puts "Route repair: done after [expr { $pass - 1 }] passes"
    exit
  }
  set ::routed_detail_route_here 0
  routed_repair_pass "Route repair pass $pass" $lock [list route_repair_before $pass] \
    $slew_margin $::env(KVA_HOLD_MARGIN) $setup_args $::env(REPORTS_DIR)/5_2_route_repair_$pass.rpt
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair_grt.odb
  exit
}

for { set pass 1 } { $pass <= $passes && ($pass == 1 || ![routed_met $figures]) } { incr pass } {
  routed_repair_pass "Route repair pass $pass" $lock [list route_repair_before $pass] \
    $slew_margin $::env(KVA_HOLD_MARGIN) $setup_args $::env(REPORTS_DIR)/5_2_route_repair_$pass.rpt
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  routed_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.spef
  set figures [routed_report "Route repair after pass $pass"]
}
route_repair_vt_swap $figures
odb::dbBoolProperty_create $block kva_route_repaired 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
