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
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: synth-% floorplan-% place-% cts-% route-% final-% abstract-% report-place-%
synth-%:
	$(call orfs,$*) synth

floorplan-%:
	$(call orfs,$*) floorplan

place-%:
	$(call orfs,$*) place
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/report_place.tcl run

report-place-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/flow/report_place.tcl run

cts-%:
	$(call orfs,$*) cts

route-%:
	$(call orfs,$*) route

final-%:
	$(call orfs,$*) finish
