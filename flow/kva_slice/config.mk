# Attention slice

export DESIGN_NAME = kva_slice
export DESIGN_NICKNAME = kva_slice
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# Sources
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(REPO_DIR)/rtl/slice/*.sv))
export SDC_FILE = $(REPO_DIR)/flow/sdc/kva_slice.sdc

# Macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef \
                         $(KIT_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram_32x46.lib

# Floorplan
export DIE_AREA = 0 0 203.256 79.92
export CORE_AREA = 0.54 0.54 202.716 79.38
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_slice.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_slice.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Scan: four chains on the core clock
export SCAN_CHAINS = core_clk=0,1,2,3

# Tree repairs after the clock tree: only the branch moves, since the gate
# upsizing and the registers' own buffers moved clock arrivals after the
# tree had balanced them, and cost the slice 8 pins over the slew limit at
# FF and 8.3 ps at a scan output in run route_2 (route_2a, without them, is
# the slice's result)
export KVA_CLOCK_REPAIRS = branch

# SRAM clock pins on buffers of their own beside their nearest leaf
export KVA_MACRO_CLOCK_BUFFER = 1

# Placement and routing
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Floorplan targets, held by check_floorplan.tcl
export TARGET_UTILIZATION = 54
export TARGET_PIN_SIDES = kvs_:west qs_:west rel_:west core_clk:west core_rst_n:west scan_:west ps_:north
export TARGET_ORIENTATION = fakeram_256x64:R0 fakeram_32x46:R0
export TARGET_CHANNEL = x 8 0
export TARGET_ROUTING_LAYER = M6
export TARGET_SUPPLY_LAYER = M6
