# Own target checks beside sign-off

CHECKS_BUILD = $(CURDIR)/build/checks
CHECK_THREADS ?= 4
CHECK_STAGE ?= 6_final
CHECK_DEVELOPMENT ?= 0
CHECK_SLVT_PCT ?= 35
CHECK_HOLD_AREA_PCT ?= 10
CHECK_UTILIZATION ?= kva_slice=54 kva_merge=52
CHECK_MAX_CHANNEL ?= 12
CHECK_MAX_SKEW ?= 90
CHECK_MIN_SLACK ?= 0
CHECK_LEVELS ?= kva_slice kva_merge kva_engine
CHECK_PARTITIONS = u_slice0=kva_slice u_slice1=kva_slice u_slice2=kva_slice u_slice3=kva_slice u_merge=kva_merge

# The partitions' Liberty views would shadow their netlists, so the flat
# run reads the kit and SRAM libraries of the partitions' own configurations.
flow_variable = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIGS)/$(1)/config.mk print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')

# Revision A0 (base) or A1 (a1): CHECK_VARIANT=a1 reads revision A1's
# results with its SDC
CHECK_VARIANT ?= base
check_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(CHECK_VARIANT)
check_suffix = $(if $(filter a1,$(CHECK_VARIANT)),_a1)
check_sdc = $(CURDIR)/flow/sdc/$(if $(filter a1,$(CHECK_VARIANT)),a1/)$(1).sdc

# Netlists and parasitics of a stage, or in development the views that
# development-views writes from a placed database
ifeq ($(CHECK_DEVELOPMENT),1)
check_views = $(CHECKS_BUILD)/development/$(1)/$(CHECK_STAGE)
else
check_views = $(call check_results,$(1))/$(CHECK_STAGE)
endif
check_spef = $(if $(filter 1,$(CHECK_DEVELOPMENT)),$(call check_views,$(1)).spef,$(call check_results,$(1))/6_final.spef)

# Run an openroad script through ORFS on a level, with logs in build/checks
# and the flow's results read in place
check_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIGS)/$(1)/config.mk \
	WORK_HOME=$(CHECKS_BUILD)/$(1)$(check_suffix) \
	RESULTS_DIR=$(call check_results,$(1)) \
	$(if $(filter a1,$(CHECK_VARIANT)),SDC_FILE=$(call check_sdc,$(1)) KVA_PARTITION_VARIANT=a1) \
	NUM_CORES=$(CHECK_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	CORNERS=$(2) CHECK_STAGE=$(CHECK_STAGE) CHECK_DEVELOPMENT=$(CHECK_DEVELOPMENT) \
	RUN_SCRIPT=$(CURDIR)/scripts/checks/$(3) RUN_LOG_NAME_STEM=$(4) run

.PHONY: own-checks check-targets check-targets-% flat-timing port-budgets shift-timing shift-timing-% development-views-%
own-checks:
	@status=0; \
	for target in $(addprefix shift-timing-,$(CHECK_LEVELS)) flat-timing port-budgets $(addprefix check-targets-,$(CHECK_LEVELS)) \
	    $(if $(filter a1,$(CHECK_VARIANT)),$(addprefix slew-split-,$(CHECK_LEVELS)) $(addprefix eco-changes-,$(CHECK_LEVELS))); do \
	  $(MAKE) --no-print-directory $$target || { echo "Own checks: $$target failed"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "Own checks: all pass"; else echo "Own checks: failures above"; fi; \
	exit $$status

check-targets: $(addprefix check-targets-,$(CHECK_LEVELS))

# Run every target once for each corner, since the latency differs
check-targets-%:
	@mkdir -p $(CHECKS_BUILD)/$*$(check_suffix)
	@set -o pipefail; status=0; for corner in slow fast; do \
	  $(call check_run,$*,$$corner,check_targets.tcl,check_targets_$$corner) \
	    CHECK_SLVT_PCT=$(CHECK_SLVT_PCT) CHECK_HOLD_AREA_PCT=$(CHECK_HOLD_AREA_PCT) \
	    CHECK_UTILIZATION='$(CHECK_UTILIZATION)' CHECK_MAX_CHANNEL=$(CHECK_MAX_CHANNEL) \
	    CHECK_MAX_SKEW=$(CHECK_MAX_SKEW) CHECK_SPEF=$(call check_spef,$*) \
	    CHECK_FLAT_CLOCKS=$(CHECKS_BUILD)/flat$(check_suffix)/func_$$corner/clocks.txt \
	    > $(CHECKS_BUILD)/$*$(check_suffix)/check_targets_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|DEVELOPMENT|Target check|Error)|^  |^[A-Z].*\)$$' $(CHECKS_BUILD)/$*$(check_suffix)/check_targets_$$corner.log; \
	  grep -q '^Target check: all targets met' $(CHECKS_BUILD)/$*$(check_suffix)/check_targets_$$corner.log || status=1; \
	done; exit $$status

# Flat timing of the engine, setup and hold in one process for each mode
# and corner
FLAT_MODES ?= func shift
flat_libraries = $(sort $(call flow_variable,kva_slice,$(1)_LIB_FILES) $(call flow_variable,kva_merge,$(1)_LIB_FILES))
flat_netlists = $(call check_views,kva_slice).v $(call check_views,kva_merge).v $(call check_views,kva_engine).v
flat_spef = kva_engine=$(call check_spef,kva_engine) \
	$(foreach entry,$(CHECK_PARTITIONS),$(word 1,$(subst =, ,$(entry)))=$(call check_spef,$(word 2,$(subst =, ,$(entry)))))

flat-timing:
	@status=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing-$$mode-$$corner || status=1; \
	done; done; exit $$status

flat-timing-%:
	@mkdir -p $(CHECKS_BUILD)/flat$(check_suffix)/$(subst -,_,$*)
	@set -o pipefail; \
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_OUT=$(CHECKS_BUILD)/flat$(check_suffix)/$(subst -,_,$*) \
	FLAT_LIBS="$(call flat_libraries,$(if $(filter slow,$(word 2,$(subst -, ,$*))),SLOW,FAST))" \
	FLAT_NETLISTS="$(flat_netlists)" FLAT_SPEF="$(flat_spef)" \
	FLAT_PARTITIONS="$(CHECK_PARTITIONS)" FLAT_SDC=$(call check_sdc,kva_engine) \
	FLAT_DEVELOPMENT=$(CHECK_DEVELOPMENT) FLAT_STAGE=$(CHECK_STAGE) FLAT_MIN_SLACK=$(CHECK_MIN_SLACK) \
	  sta -no_init -no_splash -exit -threads $(CHECK_THREADS) $(CURDIR)/scripts/checks/flat_timing.tcl \
	  > $(CHECKS_BUILD)/flat$(check_suffix)/$(subst -,_,$*)/flat_timing.log 2>&1; \
	grep -E '^(PASS|FAIL|NOTE|DEVELOPMENT|Flat|Boundary|Error)|^  |^[A-Z].*\)$$' $(CHECKS_BUILD)/flat$(check_suffix)/$(subst -,_,$*)/flat_timing.log; \
	grep -q '^Flat timing: all checks pass' $(CHECKS_BUILD)/flat$(check_suffix)/$(subst -,_,$*)/flat_timing.log

# Partition port budgets against the flat boundary paths in func, setup
# at SS and hold at SS and FF
port-budgets:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(PYTHON) scripts/checks/port_budgets.py \
	  --slow $(CHECKS_BUILD)/flat$(check_suffix)/func_slow/boundary.txt \
	  --fast $(CHECKS_BUILD)/flat$(check_suffix)/func_fast/boundary.txt \
	  --sdc kva_slice=$(call check_sdc,kva_slice) --sdc kva_merge=$(call check_sdc,kva_merge) \
	  $(if $(filter 1,$(CHECK_DEVELOPMENT)),--development) \
	  | tee $(CHECKS_BUILD)/port_budgets$(check_suffix).log

# Shift timing of a level with scan_en free, one process for each corner
shift-timing: $(addprefix shift-timing-,$(CHECK_LEVELS))

shift-timing-%:
	@mkdir -p $(CHECKS_BUILD)/$*$(check_suffix)
	@set -o pipefail; status=0; for corner in slow fast; do \
	  $(call check_run,$*,$$corner,shift_timing.tcl,shift_timing_$$corner) \
	    CHECK_SPEF=$(call check_spef,$*) CHECK_MIN_SLACK=$(CHECK_MIN_SLACK) \
	    > $(CHECKS_BUILD)/$*$(check_suffix)/shift_timing_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|DEVELOPMENT|Shift|Error)|^  |^[A-Z].*\)$$' $(CHECKS_BUILD)/$*$(check_suffix)/shift_timing_$$corner.log; \
	  grep -q '^Shift timing: all checks pass' $(CHECKS_BUILD)/$*$(check_suffix)/shift_timing_$$corner.log || status=1; \
	done; exit $$status

# Netlist and estimated parasitics of a placed level, for development only
development-views-%:
	@mkdir -p $(CHECKS_BUILD)/$*$(check_suffix)
	@set -o pipefail; $(call check_run,$*,slow,development_views.tcl,development_views) \
	  CHECK_VIEWS_DIR=$(CHECKS_BUILD)/development/$* > $(CHECKS_BUILD)/$*$(check_suffix)/development_views.log 2>&1; \
	grep -E '^(FAIL|NOTE|DEVELOPMENT|Development|Error)' $(CHECKS_BUILD)/$*$(check_suffix)/development_views.log

# Slew on the routed wires with the clock tree and signal nets held apart,
# at every corner (slew_split.tcl says why); revision A1 by default, whose
# signal nets are held to 90 ps and its frozen tree to 120 ps
SLEW_VARIANT ?= a1
SLEW_DATA_PS ?= $(if $(filter a1,$(SLEW_VARIANT)),90,120)
SLEW_CLOCK_PS ?= 120
.PHONY: slew-split slew-split-%
slew-split: $(addprefix slew-split-,$(CHECK_LEVELS))

slew-split-%: CHECK_VARIANT = $(SLEW_VARIANT)
slew-split-%:
	@mkdir -p $(CHECKS_BUILD)/$*$(check_suffix)
	@set -o pipefail; status=0; log=$(CHECKS_BUILD)/$*$(check_suffix)/slew_split; \
	for corner in slow typical fast; do \
	  $(call check_run,$*,$$corner,slew_split.tcl,slew_split_$$corner) \
	    CHECK_DATA_SLEW=$(SLEW_DATA_PS) CHECK_CLOCK_SLEW=$(SLEW_CLOCK_PS) \
	    CHECK_SPEF=$(call check_spef,$*) > $${log}_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|Slew|Error)' $${log}_$$corner.log; \
	  grep -q '^Slew check: all checks pass' $${log}_$$corner.log || status=1; \
	done; exit $$status

# What revision A1's ECO changed against A0, and the moved instances
# against the specification's 2%
# ECO_A0_VARIANT_<level> names the A0 flow variant that a level's A1 was
# made from (base by default)
ECO_MAX_MOVED_PCT ?= 2
eco_a0_variant = $(or $(ECO_A0_VARIANT_$(1)),base)
.PHONY: eco-changes eco-changes-%
eco-changes: $(addprefix eco-changes-,$(CHECK_LEVELS))

eco-changes-%:
	@mkdir -p $(CHECKS_BUILD)/$*_a1
	@set -o pipefail; ECO_BEFORE=$(FLOW_BUILD)/$*/results/asap7/$*/$(call eco_a0_variant,$*)/6_final.odb \
	  ECO_AFTER=$(FLOW_BUILD)/$*/results/asap7/$*/a1/6_final.odb ECO_MAX_MOVED_PCT=$(ECO_MAX_MOVED_PCT) \
	  openroad -no_splash -exit scripts/checks/eco_changes.tcl 2>&1 | tee $(CHECKS_BUILD)/$*_a1/eco_changes.log \
	  | grep -E '^(PASS|FAIL|ECO)'; grep -q '^ECO changes: all checks pass' $(CHECKS_BUILD)/$*_a1/eco_changes.log
