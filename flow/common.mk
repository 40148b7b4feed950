# Settings shared by every level

export PLATFORM = asap7
export REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(REPO_DIR)/scripts/flow
export KIT_DIR = $(FLOW_HOME)/platforms/asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair and timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export TIE_SEPARATION = 5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# Clock tree and repair
export HOLD_SLACK_MARGIN = 15
# Repair setup to 10 ps beyond the constraint, since sign-off's extracted
# slack came out up to 25 ps below the flow's (run route_1: -9.7 ps on
# functional paths of the slice that the flow had closed)
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# Repair after detailed routing, at the flow's margins
export KVA_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export KVA_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Revision A1: slew repaired to 10% below its 90 ps, and hold to 5 ps
# beyond its 10 ps uncertainty, the flat timing's margin over the blocks
export KVA_A1_SLEW_MARGIN = 10
export KVA_A1_HOLD_MARGIN = 5
# Setup is repaired to 5 ps beyond the constraint, since each new routing
# moved it by a few ps: with no margin the merge of run route_4 read +2.4 ps
# in the repair and -0.6 ps after its second pass's routing. Four passes at
# most, the last ones only upsizing drivers once setup and hold are met.
export KVA_A1_SETUP_MARGIN = 5
export KVA_A1_PASSES = 4
# A net that upsizing leaves over the slew target gets a repeater halfway
# where its loads reach over 40 um from its driver (routed_split_long_nets):
# on the merge's A1 (run a1_6) word[99] kept 93.8 ps at a load 70 um away
export KVA_A1_SPLIT_SPAN = 40

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
