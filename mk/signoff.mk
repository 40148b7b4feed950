# Full rebuild and sign-off of every level, revision A0 and then A1

SIGNOFF_DIR = build/signoff
SIGNOFF_STEP = STEP_DIR=$(SIGNOFF_DIR)/steps scripts/ci/step
SIGNOFF_LEVELS = kva_slice kva_merge kva_engine kva_slice_a1 kva_merge_a1 kva_engine_a1

# Each level is routed, repaired on its routed wires (route-repair-%, which
# routes only the touched nets again, or on the engine every net in a
# session a pass; runs/route_repair_2.rst, runs/engine_route_10.rst) and
# finished.
# Partitions to GDS side by side, each with its placed repair and its routed
# views, then the top on them. SIGNOFF_THREADS is each flow's thread count.
# The engine runs alone, at SIGNOFF_ENGINE_THREADS: a run repeats exactly
# only at the thread count that made it, and the engine of run
# engine_route_10 was made at 8.
SIGNOFF_THREADS ?= 7
SIGNOFF_ENGINE_THREADS ?= 8
.PHONY: signoff-flow signoff-partitions signoff-partition-% views-final
signoff-flow:
	$(MAKE) --no-print-directory -j2 signoff-partitions FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory place-kva_engine FLOW_THREADS=$(SIGNOFF_ENGINE_THREADS)
	$(MAKE) --no-print-directory route-kva_engine FLOW_THREADS=$(SIGNOFF_ENGINE_THREADS)
	$(MAKE) --no-print-directory route-repair-kva_engine FLOW_THREADS=$(SIGNOFF_ENGINE_THREADS)
	$(MAKE) --no-print-directory final-kva_engine FLOW_THREADS=$(SIGNOFF_ENGINE_THREADS)
	$(MAKE) --no-print-directory abstract-kva_engine ABSTRACT_STAGE=6_final FLOW_THREADS=$(SIGNOFF_ENGINE_THREADS)
	$(MAKE) --no-print-directory eco-a1-kva_slice eco-a1-views-kva_slice FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-a1-kva_merge eco-a1-views-kva_merge FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory eco-a1-kva_engine FLOW_THREADS=$(SIGNOFF_ENGINE_THREADS)

signoff-partitions: signoff-partition-kva_slice signoff-partition-kva_merge

# Each partition's own steps run one at a time (-j1), because the flow's
# Makefile does not take parallel jobs.
signoff-partition-%:
	$(MAKE) --no-print-directory -j1 place-$*
	$(MAKE) --no-print-directory -j1 route-$*
	$(MAKE) --no-print-directory -j1 route-repair-$*
	$(MAKE) --no-print-directory -j1 final-$*
	$(MAKE) --no-print-directory -j1 abstract-$* ABSTRACT_STAGE=6_final

views-final:
	$(MAKE) --no-print-directory abstract-kva_slice ABSTRACT_STAGE=6_final
	$(MAKE) --no-print-directory abstract-kva_merge ABSTRACT_STAGE=6_final

# Every step runs, so that one miss does not hide the next, and the
# summary fails when any step failed
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_DIR)/steps
	@$(SIGNOFF_STEP) flow $(MAKE) --no-print-directory signoff-flow
	@for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_STEP) signoff-$$level signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$$level; \
	done
	@$(SIGNOFF_STEP) scan-sim $(MAKE) --no-print-directory scan-sim
	@$(SIGNOFF_STEP) four-state $(MAKE) --no-print-directory xsim-rtl
	@$(SIGNOFF_STEP) four-state-netlist $(MAKE) --no-print-directory xsim
	@$(SIGNOFF_STEP) own-checks $(MAKE) --no-print-directory own-checks
	@for level in $(FLOORPLAN_LEVELS); do \
	  $(SIGNOFF_STEP) floorplan-$$level $(MAKE) --no-print-directory check-floorplan-$$level FLOORPLAN_STAGE=6_final; \
	done
	@$(SIGNOFF_STEP) scan-sim-a1 $(MAKE) --no-print-directory scan-sim SCAN_VARIANT=a1
	@$(SIGNOFF_STEP) own-checks-a1 $(MAKE) --no-print-directory own-checks CHECK_VARIANT=a1
	@for level in $(FLOORPLAN_LEVELS); do \
	  $(SIGNOFF_STEP) floorplan-$$level-a1 $(MAKE) --no-print-directory check-floorplan-$$level FLOORPLAN_STAGE=6_final FLOW_ARGS=FLOW_VARIANT=a1; \
	done
	@STEP_DIR=$(SIGNOFF_DIR)/steps scripts/ci/summary
