# Continuous integration

CI_DIR = build/ci
CI_STEP = scripts/ci/step
CI_SLICE = $(call flow_results,kva_slice)
CI_MERGE = $(call flow_results,kva_merge)
CI_ENGINE = $(call flow_results,kva_engine)

# Every step runs, so that one failure does not hide the next. The summary
# fails when any step failed.
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(CI_STEP) design-files python3 scripts/ci/design_files.py
	@$(CI_STEP) reference-model $(MAKE) --no-print-directory ref
	@$(CI_STEP) signoff-engine signoff run signoff/kva_engine.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/signoff/kva_engine
	@$(CI_STEP) flow-slice $(MAKE) --no-print-directory ci-flow
	@$(CI_STEP) floorplan-slice $(MAKE) --no-print-directory check-floorplan-kva_slice FLOORPLAN_STAGE=3_3_place_gp
	@$(CI_STEP) early-slice signoff run signoff/kva_slice.toml --early $(CI_SLICE)/3_3_place_gp.odb --out $(CI_DIR)/early/kva_slice
	@$(CI_STEP) place-merge $(MAKE) --no-print-directory ci-place-merge
	@$(CI_STEP) flow-merge $(MAKE) --no-print-directory check-flow-kva_merge CHECK_STAGE=3_3_place_gp
	@$(CI_STEP) floorplan-merge $(MAKE) --no-print-directory check-floorplan-kva_merge FLOORPLAN_STAGE=3_3_place_gp
	@$(CI_STEP) early-merge signoff run signoff/kva_merge.toml --early $(CI_MERGE)/3_3_place_gp.odb --out $(CI_DIR)/early/kva_merge
	@$(CI_STEP) views-slice $(MAKE) --no-print-directory abstract-kva_slice ABSTRACT_STAGE=3_3_place_gp
	@$(CI_STEP) views-merge $(MAKE) --no-print-directory abstract-kva_merge ABSTRACT_STAGE=3_3_place_gp
	@$(CI_STEP) synth-engine $(MAKE) --no-print-directory synth-kva_engine
	@$(CI_STEP) early-engine signoff run signoff/kva_engine.toml --early $(CI_ENGINE)/1_2_yosys.v --out $(CI_DIR)/early/kva_engine
	@scripts/ci/summary

# The merge through global placement, so that the top's synthesis has views
# of both partitions. Views from global placement serve only the early run.
.PHONY: ci-place-merge
ci-place-merge:
	$(call orfs,kva_merge) $(call flow_results,kva_merge)/3_3_place_gp.odb
