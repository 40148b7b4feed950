# Merge partition: lint and unit bench

MERGE_BUILD := $(CURDIR)/build/merge_unit
MERGE_RTL := $(sort $(wildcard $(CURDIR)/rtl/merge/*.sv))
MERGE_MODELS := $(CURDIR)/rtl/common/kva_clock_gate.sv $(CURDIR)/sim/ICGx1_ASAP7_75t_R.sv $(CURDIR)/sim/fakeram7_64x256.sv
MERGE_QUERIES ?= 200
MERGE_SEED ?= 1

.PHONY: lint-merge unit-merge

lint-merge:
	verilator --lint-only -Wall $(CURDIR)/tests/unit/merge/lint.vlt $(MERGE_MODELS) $(MERGE_RTL) --top-module kva_merge
	@echo "lint-merge: clean"

# Run once with standard senders, once with slices 1 and 3 late, once all
# late, and once in four-state simulation
unit-merge:
	mkdir -p $(MERGE_BUILD)
	$(PYTHON) $(CURDIR)/tests/unit/merge/merge_cases.py --queries $(MERGE_QUERIES) --seed $(MERGE_SEED) --out $(MERGE_BUILD)
	verilator --binary --timing --build-jobs 1 -Wno-lint -Wno-style --top-module tb_kva_merge \
	  -Mdir $(MERGE_BUILD)/obj -o tb_kva_merge \
	  $(CURDIR)/tests/unit/merge/tb_kva_merge.sv $(MERGE_RTL) $(MERGE_MODELS)
	cd $(MERGE_BUILD) && ./obj/tb_kva_merge +queries=$(MERGE_QUERIES) +seed=$(MERGE_SEED) +late=0
	cd $(MERGE_BUILD) && ./obj/tb_kva_merge +queries=$(MERGE_QUERIES) +seed=$(MERGE_SEED) +late=10
	cd $(MERGE_BUILD) && ./obj/tb_kva_merge +queries=$(MERGE_QUERIES) +seed=$(MERGE_SEED) +late=15
	iverilog -g2012 -s tb_kva_merge -o $(MERGE_BUILD)/tb_kva_merge.vvp \
	  $(CURDIR)/tests/unit/merge/tb_kva_merge.sv $(MERGE_RTL) $(MERGE_MODELS)
	cd $(MERGE_BUILD) && vvp -n tb_kva_merge.vvp +queries=$(MERGE_QUERIES) +seed=$(MERGE_SEED) +late=5
