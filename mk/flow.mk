# Physical implementation on OpenROAD-flow-scripts

FLOW_BUILD = $(CURDIR)/build/flow
FLOW_THREADS ?= 4
FLOW_ARGS ?=
FLOW_CONFIGS ?= $(CURDIR)/flow

# The platform sets DONT_USE_CELLS with '=', so it is given here on the
# command line. DFFHQx4 has no scan twin, and the flops must map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIGS)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_ARGS)
# The flow variant that FLOW_ARGS names (FLOW_VARIANT=...), base by default
flow_variant = $(or $(patsubst FLOW_VARIANT=%,%,$(filter FLOW_VARIANT=%,$(FLOW_ARGS))),base)
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(flow_variant)

.PHONY: synth-% floorplan-% place-% cts-% route-% route-repair-% final-% abstract-% report-place-% layout-%
synth-%:
	$(call orfs,$*) synth

floorplan-%:
	$(call orfs,$*) floorplan

place-%:
	$(call orfs,$*) place
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/repair_place.tcl RUN_LOG_NAME_STEM=3_6_repair_place run
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place run

report-place-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place run

cts-%:
	$(call orfs,$*) cts

route-%:
	$(call orfs,$*) route

# The engine's global routing keeps its overflow for detailed routing
# (scripts/flow/global_route_congested.tcl says why)
route-kva_engine:
	$(call orfs,kva_engine) cts
	$(call orfs,kva_engine) RUN_SCRIPT=$(CURDIR)/scripts/flow/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(call orfs,kva_engine) route

# Global routing probe on the tree database, to judge a placement
.PHONY: grt-probe-%
grt-probe-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/global_route_probe.tcl RUN_LOG_NAME_STEM=grt_probe run

# Repair on the routed database; the finishing stages then start from its
# database. A level that routes every net again after each pass
# (KVA_ROUTE_REPAIR_ALL_WIRES) takes a session for each pass's repair and
# global routing, which writes 5_2_route_repair_grt.odb, and one for its
# detailed routing (routed_drt.tcl), which writes 5_2_route.odb and removes
# that file; the repair's session that writes none has ended the repair.
# Any other level repairs in one session.
# ROUTE_REPAIR_FIRST_PASS resumes such a repair at a later pass, from the
# routed database of the pass before.
ROUTE_REPAIR_MAX_PASSES = 9
ROUTE_REPAIR_FIRST_PASS ?= 1
route-repair-%:
	@set -e; grt=$(call flow_results,$*)/5_2_route_repair_grt.odb; \
	for pass in $$(seq $(ROUTE_REPAIR_FIRST_PASS) $(ROUTE_REPAIR_MAX_PASSES)); do \
	  rm -f $$grt; \
	  $(call orfs,$*) KVA_ROUTE_REPAIR_PASS=$$pass RUN_SCRIPT=$(CURDIR)/scripts/flow/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair_$$pass run; \
	  test -f $$grt || exit 0; \
	  $(call orfs,$*) KVA_ROUTE_REPAIR_PASS=$$pass RUN_SCRIPT=$(CURDIR)/scripts/flow/routed_drt.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair_drt_$$pass run; \
	  if test -f $$grt; then echo "Route repair pass $$pass: detailed routing did not finish"; exit 1; fi; \
	done; echo "Route repair: not ended after $(ROUTE_REPAIR_MAX_PASSES) passes"; exit 1

# The GDS is written again from a DEF whose routes are split at points with
# their own wire extension, which the GDS writer's DEF reader would
# otherwise join and cut short (scripts/flow/def_split_extensions.py)
split_routes = $(PYTHON) $(CURDIR)/scripts/flow/def_split_extensions.py $(1)/6_final.def

final-%:
	$(call orfs,$*) finish
	$(call split_routes,$(call flow_results,$*))
	$(call orfs,$*) do-gds

# Write each corner's view in a session of its own, because with both
# corners loaded the fast view gets the slow clock-to-output.
ABSTRACT_STAGE ?= 3_place
abstract-%:
	$(call orfs,$*) CORNERS=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow run
	$(call orfs,$*) CORNERS=typical ABSTRACT_STAGE=$(ABSTRACT_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical run
	$(call orfs,$*) CORNERS=fast ABSTRACT_STAGE=$(ABSTRACT_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast run

# Slice through global placement, then the flow checks
.PHONY: ci-flow check-flow-%
ci-flow:
	$(call orfs,kva_slice) $(call flow_results,kva_slice)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-flow-kva_slice CHECK_STAGE=3_3_place_gp

CHECK_STAGE ?= 3_place
check-flow-%:
	$(call orfs,$*) CHECK_STAGE=$(CHECK_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow run 2>&1 | tee $(FLOW_BUILD)/$*/check_flow.log; \
	  grep -q "^Flow check: all checks pass" $(FLOW_BUILD)/$*/check_flow.log

# Placed design against the floorplan and scan targets, on FLOORPLAN_STAGE
# or else the newest placed database. Revision A1 (FLOW_VARIANT=a1) takes
# its starting utilization from the A0 floorplan that it keeps.
FLOORPLAN_LEVELS ?= kva_slice kva_merge kva_engine
FLOORPLAN_STAGE ?=
floorplan_log = $(FLOW_BUILD)/$(1)/check_floorplan$(if $(filter-out base,$(flow_variant)),_$(flow_variant)).log
floorplan_start = $(if $(filter a1,$(flow_variant)),FLOORPLAN_START_DB=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call eco_a0_variant,$(1))/2_1_floorplan.odb)
.PHONY: check-floorplan check-floorplan-%
check-floorplan: $(addprefix check-floorplan-,$(FLOORPLAN_LEVELS))

check-floorplan-%:
	@mkdir -p $(FLOW_BUILD)/$*
	$(call orfs,$*) FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) $(call floorplan_start,$*) \
	  RUN_SCRIPT=$(CURDIR)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run 2>&1 | tee $(call floorplan_log,$*); \
	  grep -q "^Floorplan check: all checks pass" $(call floorplan_log,$*)

# Layout picture of a stage (LAYOUT_STAGE) into runs/
# The viewer leaves out cells shorter than a pixel, so the picture is drawn
# at 0.15 um a pixel to show the 0.27 um rows.
LAYOUT_STAGE ?= 3_place
LAYOUT_NAME ?= $(LAYOUT_STAGE)_$*
LAYOUT_RESOLUTION ?= 0.15
layout-%:
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(call flow_results,$*)/$(LAYOUT_STAGE).odb \
	  LAYOUT_PNG=$(CURDIR)/runs/$(LAYOUT_NAME).png LAYOUT_RESOLUTION=$(LAYOUT_RESOLUTION) \
	  openroad -no_splash -exit $(CURDIR)/scripts/flow/save_layout.tcl

# Finish a routed level from its 5_2_route.odb (fill cells, fill, final
# report, GDS) without remaking its earlier stages, for a database whose
# inputs' dates moved but whose content did not
.PHONY: finish-only-%
finish-only-%:
	$(call orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call orfs,$*) do-finish
	$(call split_routes,$(call flow_results,$*))
	$(call orfs,$*) do-gds

# ECO on a finished level: remove the tie-off cells of nets that are named
# as a port but are no longer on it (scripts/flow/tie_off_ports.tcl), then
# write the final report and the GDS again. Run engine_route_18's engine
# needed it; a level placed with scan_stitch.tcl of that run or later has
# no such net. Not part of make signoff or CI.
.PHONY: tie-off-ports-%
tie-off-ports-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/tie_off_ports.tcl RUN_LOG_NAME_STEM=6_1_tie_off run
	$(call orfs,$*) do-6_report
	$(call split_routes,$(call flow_results,$*))
	$(call orfs,$*) do-gds

# ECO on a finished level, on the parasitics of a signoff run
# (SIGNOFF_SPEF_DIR): faster Vt for the drivers over the slew limit and the
# cells on func setup paths under SIGNOFF_VT_MARGIN ps
# (scripts/flow/signoff_vt_eco.tcl), then the final report and GDS again.
# Run engine_route_18's engine needed it. Not part of make signoff or CI.
# The margins are in the session's own timing, whose port budgets count
# from another reference register than sign-off's (signoff_vt_eco.tcl):
# on that engine its input paths read 21 ps better and its output paths
# 21 ps worse than in sign-off, so setup is taken to 40 ps and each
# path's hold kept at 36 ps (15 and the offset) or what it had.
SIGNOFF_VT_MARGIN ?= 40
SIGNOFF_VT_HOLD_MARGIN ?= 36
.PHONY: signoff-vt-eco-%
signoff-vt-eco-%:
	@test -n "$(SIGNOFF_SPEF_DIR)" || { echo "signoff-vt-eco: set SIGNOFF_SPEF_DIR"; exit 1; }
	$(call orfs,$*) KVA_SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR) KVA_SIGNOFF_VT_MARGIN=$(SIGNOFF_VT_MARGIN) KVA_SIGNOFF_VT_HOLD_MARGIN=$(SIGNOFF_VT_HOLD_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/scripts/flow/signoff_vt_eco.tcl RUN_LOG_NAME_STEM=6_1_signoff_vt run
	$(call orfs,$*) do-6_report
	$(call split_routes,$(call flow_results,$*))
	$(call orfs,$*) do-gds

# Write the engine's bump map, the supply sources of its sign-off, from its
# floorplan: bumps on every fourth M8 strap of a rail along alternate M9
# straps, each fed over a 16 um pad, as the floorplan document states under
# "Bump map"
BUMP_STRAPS ?= 4
BUMP_PAD ?= 16
.PHONY: bump-map
bump-map:
	BUMP_DB=$(call flow_results,kva_engine)/2_floorplan.odb BUMP_OUT=$(CURDIR)/signoff/kva_engine.bumps.toml \
	  BUMP_STRAPS=$(BUMP_STRAPS) BUMP_PAD=$(BUMP_PAD) \
	  openroad -no_splash -exit $(CURDIR)/scripts/flow/bump_map.tcl
