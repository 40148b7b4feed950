# Attention engine top

export DESIGN_NAME = kva_engine
export DESIGN_NICKNAME = kva_engine
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# Sources, with the partitions read as macros
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export SDC_FILE = $(REPO_DIR)/flow/sdc/kva_engine.sdc

# Partition views from their own runs, of revision A0 (base) or A1 (a1)
KVA_PARTITION_VARIANT ?= base
PARTITION_RESULTS = $(REPO_DIR)/build/flow/$(1)/results/asap7/$(1)/$(KVA_PARTITION_VARIANT)
export ADDITIONAL_LEFS = $(call PARTITION_RESULTS,kva_slice)/kva_slice.lef \
                         $(call PARTITION_RESULTS,kva_merge)/kva_merge.lef
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,kva_slice)/6_final.gds \
                        $(call PARTITION_RESULTS,kva_merge)/6_final.gds
export ADDITIONAL_LIBS = $(call PARTITION_RESULTS,kva_slice)/kva_slice_slow.lib \
                         $(call PARTITION_RESULTS,kva_merge)/kva_merge_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(call PARTITION_RESULTS,kva_slice)/kva_slice_fast.lib \
                        $(call PARTITION_RESULTS,kva_merge)/kva_merge_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(call PARTITION_RESULTS,kva_slice)/kva_slice_typical.lib \
                           $(call PARTITION_RESULTS,kva_merge)/kva_merge_typical.lib

# Floorplan
export DIE_AREA = 0 0 246.716 402.3
export CORE_AREA = 0.54 0.54 246.176 401.76
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_engine.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_engine.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_engine.tcl

# Scan: two core chains and one ring chain, the partitions keep theirs
export SCAN_CHAINS = core_clk=20,21 ring_clk=22
export SCAN_ENTRY = south

# Placement and routing
# The top's cells fill the spine west of the partitions at a quarter of its
# area at most. At 0.55 the resize stage's repeaters stood beside the
# partitions' west pins at 52 to 55% (x = 30 to 40 um, y = 120 to 280 um)
# and global routing kept about 3,800 overflowed tracks there; at 0.35
# about 600, at 0.25 about 250 (run engine_route_15, tries e2, e5, e6).
export PLACE_DENSITY = 0.25
# The broadcast region holds the query broadcast registers only, as in run
# engine_route_3, which routed; with the append edge registers as well (run
# engine_route_4) global routing did not converge (regions_engine.tcl).
export KVA_BROADCAST_APPEND = 0
# The region ends 12 um west of the partitions' halo, leaving the logic at
# the merge's west pins a corridor beside the merge (regions_engine.tcl;
# the corridor alone, try e16 of run engine_route_16: 7,064 violations
# after detailed routing's fourth iteration), and its registers are
# legalized without the padding below (region_padding.tcl)
export KVA_BROADCAST_CORRIDOR = 12
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/region_padding.tcl
# Placement keeps the routability loop, with its cells' inflation bounded,
# and has no timing-driven step. Without the loop (runs engine_route_5 to
# engine_route_7) global routing kept 330 to 11,557 overflowed tracks at
# the partitions' west edges, and detailed routing of run engine_route_5
# stalled at 525 violations after 15 iterations. With the timing-driven
# steps, their repeaters stand over the partitions, where the placer
# cannot move them, and after the loop the overflow stays near 20%; the
# placer went back to its best snapshot in run engine_route_8 and on the
# RTL before the scoreboard's mends, and on the mended RTL it diverged
# (GPL-0305) in runs engine_route_14 and engine_route_15, or, with a target
# overflow of 40%, ended at a placement with setup at -654.7 ps. The timing
# repairs after placement and after the tree take their place.
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -routability_max_inflation_ratio 1.5 -routability_inflation_ratio_coef 1.5
# Global routing takes its routes even with overflow left and lets detailed
# routing clear it (make route-kva_engine, global_route_congested.tcl): the
# stock stage's repair on a congested map took 80 minutes for 16,000 of
# 27,465 nets in run engine_route_5.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Legalization keeps two sites free on either side of each cell but the
# broadcast registers (region_padding.tcl). The resize stage's repeaters
# and the logic at the merge's west pins stood against the broadcast
# region's north and south ends at 70 to 110% of the rows' area (2 by 5 um
# bins), where detailed routing kept most of its violations. With the
# padding alone those bins held 55 to 80% (try e13), and with the padding
# and the region's corridor every bin of the spine held at most 73%, and
# detailed routing read 2,872 violations after its fourth iteration and
# 937 after its ninth, against 6,371 and 4,218 with the padding alone and
# 9,454 and 6,502 with neither (run engine_route_16, tries e17, e13, e8).
# With four sites legalization failed its own padding check inside the
# region (DPL-0033).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 2
# Let legalization move repeaters from over a partition to the nearest
# channel. The reach is in microns: 500 across and 170 up or down (629 rows),
# more than a slice's height.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 170}
export KVA_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
# Keep the repeaters on long nets: in run engine_route_2 the timing repair
# after global routing removed 130 buffers, and scan and partition input
# nets were left with 290 um of unbuffered wire (401 ps of slew at
# u_slice3/scan_in[0], 143 pins over 120 ps at SS). Repair slew with more
# margin, since the routed slews came out above the estimates.
export SKIP_BUFFER_REMOVAL = 1
# Buffer output ports whose driver stands over 20 um from the pin
# (repair_place.tcl), since the slew repairs left the last wire to such a
# port unbuffered: 95 pins over the slew limit in run full_1, worst
# o_data[50] at 219 ps, 99 um from its driver.
export KVA_PORT_BUFFER_DISTANCE = 20
export KVA_PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export SLEW_MARGIN = 30
# After routing the slews are read on extracted wires, so the repair there
# aims at 10% below the limit and moves only the cells that it adds or
# resizes: with the placement margin of 30% and no cell locked, run
# engine_route_8's first pass upsized 2,083 drivers and moved 2,868 cells
# (9%) (route_repair.tcl)
export KVA_ROUTE_SLEW_MARGIN = 10
export KVA_ROUTE_REPAIR_LOCK = 1
# The repair's last step gives the drivers of the signal nets still over
# the slew limit a faster Vt, aiming 5% below it, which moves no cell and
# routes nothing again (route_repair.tcl): run engine_route_9's variant
# r9b ended its second pass with 51 pins over 120 ps at SS, 45 of them
# driven by LVT cells
export KVA_ROUTE_VT_SWAP = 1
export KVA_ROUTE_VT_SWAP_MARGIN = 5
# Nets that upsizing leaves over the target and whose loads reach over
# 55 um from the driver get a BUFx12f repeater halfway, legalized into the
# nearest channel (routed_split_long_nets): with the swap, variant r9d of
# run engine_route_9 kept 18 pins over 120 ps at SS, 17 of them on the
# partial results and ready signals between slices 0 and 3 and the merge,
# whose drivers (BUFx24 among them, and slice 3's outputs) reach loads 58
# to 123 um away, most of them across slice 1 or 2
export KVA_ROUTE_SPLIT_SPAN = 55
export KVA_ROUTE_SPLIT_CELL = BUFx12f_ASAP7_75t_L
# The repair leaves a margin at the partitions' inputs for what their
# timing views leave out, the top's on-chip variation on the latency and
# logic inside (route_repair.tcl): clock uncertainty at the partitions'
# clock pins of 62 ps for setup (the SDC's 27 and 35) and 35 ps for hold
# (5 and 30). Run engine_route_9's variant r9b read 40 ps less setup slack
# at u_slice3/kvs_data[37] in flat timing than the engine alone (flow's
# mode, SS) and 27 ps less hold slack at u_merge/ps1_data[27] (FF); on
# that database 130 of 3,495 partition inputs had under 30 ps of hold
# slack and 2 under 35 ps of setup slack
export KVA_PARTITION_PIN_UNCERTAINTY = 62 35
# and then routes every net again, globally and in detail, as the stages
# do (route_repair.tcl). Routing only the touched
# nets took the router as long on this die (its first iterations cover
# every region: 18,907 violations after the first, 16 minutes for the
# second) and it stopped twice on an untouched pin without access point
# (DRT-1231, u_query/second_data0[136]/SI) in run engine_route_8; the whole
# detailed routing of that run from its guides took 32 minutes
export KVA_ROUTE_REPAIR_ALL_WIRES = 1
# Once the passes and the Vt swap are done, up to four closing passes
# upsize the drivers still over 108 ps and split their long nets, and
# route only the nets that they touched (route_repair.tcl): after the
# swap, run engine_route_10 (variant r10) had 11 pins over 120 ps at SS in
# sign-off, with no faster Vt left for their drivers; one closing pass
# left 5 in the flow's count (run engine_route_11, variant r12), and a
# second left two router shorts against the M6 keep-out strips, and a
# third left 3 pins, all on one scan flop's output (r13), which a fourth
# buffers (routed_buffer_hold_loads).
# Each also routes again, from its guides, a clock net with a register
# clock pin over 62 ps at SS on the flow's extraction: after r12's pass a
# leaf net read 65.3 ps at TT in sign-off (at most 60) and 70.6 ps there
export KVA_ROUTE_CLOSING_PASSES = 4
export KVA_ROUTE_CLOCK_PIN_SLEW = 62
# After the full passes and after each closing pass, the cells on func
# setup paths under 10 ps get a faster Vt where each path through them
# keeps 15 ps of hold (route_repair.tcl): in run engine_route_18 the second
# full pass left func setup at -31.1 ps on the query port's input paths
# (q_seq to u_q_edge/skid_data[287], two HB4xp67 hold cells of 127 and
# 135 ps at SS), and the closing passes repair no setup
export KVA_ROUTE_SETUP_VT_MARGIN = 10
# Slice 0's clock pin gets an RVT buffer once the repair is done, since the
# top's registers came 91.6 ps after slice 0's on average at SS in run
# engine_route_10 (variant r10), against the 90 ps that the constraints
# leave for that skew (route_repair.tcl)
export KVA_PARTITION_CLOCK_VT = u_slice0 R
# Its slew repair after routing uses no buffer below BUFx5: it cannot read
# the wires of the nets that it buffers (EST-0027), and the BUFx2 repeaters
# that it chose for the partial results of slices 0 and 3 drove their wires
# across slice 1 or 2 with up to 284 ps (run engine_route_8)
export KVA_ROUTE_REPAIR_DONT_USE = BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_*
# The repair after routing gives the clock gates of the edge registers a
# balanced branch of their own and takes three buffers out of the register
# tree's delay chain (clock_balance.tcl): in run engine_route_8 the gates'
# banks came 178 ps apart at SS (port skew 100.4 ps against 45.5 ps) and
# the top's registers 113 ps later than the slices' on average, where a
# buffer of that chain is 24 ps at SS and the paths from the partitions
# into the top kept 120 ps of setup slack
export KVA_ROUTE_CLOCK_BALANCE = 1
export KVA_CLOCK_CHAIN_TRIM = 3
# Revision A1 repairs the engine's slew to the limit itself (90 ps), with
# no margin: with the 10% of the other levels its first pass upsized 1,053
# drivers after giving 2,161 a faster Vt, and moved over the 2% of the
# instances that may move (run engine_route_9); 431 of those drivers read
# over 90 ps
export KVA_A1_SLEW_MARGIN = 0
# and its hold to 10 ps beyond the uncertainty: on the A1 of run
# engine_route_10 the ECO's own timing read +4.9 ps at FF from q_data[225]
# to u_q_edge/skid_data[225] and sign-off -0.5 ps; sign-off's five worst
# hold paths were all from the query port (-0.5 to +2.1 ps), the next
# +11.6 ps
export KVA_A1_HOLD_MARGIN = 10
# Its passes route only the nets that they touch, incrementally with the
# resistance-aware layer assignment (eco/a1.tcl), and a closing pass then
# upsizes the drivers still over the target in the same way: on the A1 of
# run engine_route_10 the first pass, which routed every net again, left
# 52 nets over the target after upsizing and 779 pins over 90 ps after its
# routing; on the A0 repair the same incremental routing of a closing pass
# took the flow's count of pins over 120 ps from 11 to 5 (run
# engine_route_11, variant r12)
export KVA_A1_INCREMENTAL = 1
# One pass that also repairs hold and setup; the closing passes after it
# only give a faster Vt, upsize and split, to their own margin
export KVA_A1_PASSES = 1
# Closing passes repair to 5% below 90 ps: the one pass on r13 of
# run engine_route_11 left 291 pins over 90 ps at SS in sign-off, 123 of
# them under 95 ps and 18 over 120 ps. In run engine_route_12 the nets that
# the closing pass routed again came out longer (the median net still over
# 90 ps had 1.32 times its A0 capacitance), so that it took the flow's count
# only from 589 to 520, and a second closing pass (upsizing in place) was
# stopped: its detailed routing stopped twice on a pin without access
# point (DRT-1231; the handler had not found the pin's instance by its
# name, which run engine_route_13 fixed), then, routing every net from its
# guides, still had 963 violations after 12 iterations and 35 minutes.
# Run engine_route_13 (the Vt-only cells keeping their wires, the
# incremental global routing at no layer adjustment) ended with no closing
# pass: its closing pass did not route at that adjustment (637 violations
# after 18 iterations), and with a router pass in its place and the Vt
# step the ECO left 206 data pins over 90 ps in sign-off's slew split,
# against 338 with run engine_route_12's closing pass
export KVA_A1_CLOSING_PASSES = 0
export KVA_A1_CLOSING_SLEW_MARGIN = 5
# Once 1% of the instances have moved since A0, a closing pass upsizes only
# where the larger cell fits in place (eco/a1.tcl): on run engine_route_12
# the first closing pass alone moved 1.09% of the instances
export KVA_A1_CLOSING_FREE_MOVES = 1.0
# The last step gives the cells on func setup paths under 3 ps a faster Vt
# (eco/a1_vt.tcl): the flow's slack and sign-off's met within 0.1 ps on
# the engine's A1 of run engine_route_11
export KVA_A1_SETUP_VT_MARGIN = 3
# A cell that an A1 pass only gives a faster Vt keeps its nets' wires, and
# its neighbours theirs (routed_same_routing_layout): in run engine_route_12
# 884 of the first pass's 993 changed cells were such, 5,702 nets were
# routed again, and the nets over 90 ps that had kept their pins came out
# with a median 1.5 times their A0 wire length in the final database
export KVA_A1_KEEP_VT_WIRES = 1
# and the incremental global routing of its passes has no layer adjustment
# (routed_repair_pass): at an adjustment of 0.25 the nets that the first
# closing pass of run engine_route_13 routed again got guides a median 1.39
# times as long as before, at 0 1.08 times
export KVA_A1_GRT_ADJUSTMENT = 0
# Up to two router passes after the closing pass, while its detailed
# routing left violations (eco/a1.tcl): the closing pass of run
# engine_route_13's second try left 12, shorts against the partitions'
# covers at their west edges
export KVA_A1_ROUTER_PASSES = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing sees an M8 with no capacity, so that it keeps M7 over the
# partitions; detailed routing stops at M7 again. Placement keeps the stock
# layers: given them at the floorplan, the timing-driven placement inserted
# 18,244 buffers where it had inserted 6,766 (run engine_route_2).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers_engine.tcl
# Global routing keeps 15% of each layer's tracks back for detailed routing,
# where the platform keeps 25%. With 25%, the spine beside the merge and
# slices 1 and 2 (y = 140 to 270 um) kept 320 overflowed tracks after 30
# congestion iterations, and the router met them by horizontal jogs into
# the partitions' views at their west edges, where no horizontal track is
# free (123 routing cells at capacity 0, x = 41.6 to 47.9 um); detailed
# routing kept about 100 shorts there, against the partitions' covers and
# the M6 supply straps, from its 20th to its 43rd iteration (run
# engine_route_15, read in run engine_route_16). With 15% the same tree
# database routed globally with no overflow after 11 iterations, and setup
# after global routing went from -116.0 to -33.9 ps (run engine_route_16).
export KVA_GRT_ADJUSTMENT = 0.15
# Route the timing-critical nets on the less resistive upper layers. The
# engine's long nets cross the whole stack (scan to slice 3, the broadcasts):
# on run full_1's tree database, global routing with this setting put 35%
# more routing demand on M7, and the repair after it ended at -43.6 ps on 218
# endpoints where the stock routing ended at -70.1 ps on 476 (worst
# u_slice3/scan_in[1] and u_slice3/scan_in[0]).
export ENABLE_RESISTANCE_AWARE = 1
# Detailed routing ends after 30 iterations, here and in the repair's
# passes (routed_detail_route): try e17 of run engine_route_16 read 10
# violations after 23 iterations (about 70 minutes), 9 after 30 and 6 after
# 46, where its stubborn-tile iterations took up to 20 minutes each for one
# or two markers on the partitions' west edges. The repair's closing passes
# run the router again over what is left (route_repair.tcl).
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_clear.tcl

# Floorplan targets, held by check_floorplan.tcl
export TARGET_PIN_SIDES = q_:west kv_:west o_:west ring_:south scan_:south core_clk:south ring_clk:south core_rst_n:south ring_rst_n:south
export TARGET_WEST_ORDER = q_data kv_data o_data
export TARGET_ORIENTATION = u_slice0:R0 u_slice1:R0 u_merge:R0 u_slice2:MX u_slice3:MX
export TARGET_CHANNEL = y 5 12
export TARGET_ROUTING_LAYER = M7
export TARGET_SUPPLY_LAYER = M9
