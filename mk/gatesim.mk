# Scan shift and four-state simulation

GATESIM_BUILD = $(CURDIR)/build/gatesim
GATESIM_FLOW = $(CURDIR)/build/flow
GATESIM_CELLS = $(GATESIM_BUILD)/cells/asap7_cells.v
GATESIM_THREADS ?= 2
SCAN_STAGE ?= 6_final
SCAN_LEVELS ?= kva_slice kva_merge kva_engine

# Revision A0 (base) or A1 (SCAN_VARIANT=a1), whose engine holds the
# partitions' A1 views
SCAN_VARIANT ?= base
gatesim_results = $(GATESIM_FLOW)/$(1)/results/asap7/$(1)/$(SCAN_VARIANT)
scan_odb = $(call gatesim_results,$(1))/$(SCAN_STAGE).odb
scan_out = $(GATESIM_BUILD)/$(1)/$(SCAN_VARIANT)_$(SCAN_STAGE)

# The engine's netlist holds the partitions as macros, read from their views
scan_views_kva_engine = --lef $(call gatesim_results,kva_slice)/kva_slice.lef \
	--lef $(call gatesim_results,kva_merge)/kva_merge.lef

.PHONY: scan-sim scan-sim-% xsim xsim-rtl gatesim-cells
gatesim-cells: $(GATESIM_CELLS)

$(GATESIM_CELLS): scripts/sim/cell_models.tcl
	@mkdir -p $(dir $@)
	TMPDIR=/tmp GATESIM_CELLS=$@ yosys -q -c $<

# Every level runs, and the target fails at the end if any level failed
scan-sim: $(GATESIM_CELLS)
	@failed=""; \
	for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory scan-sim-$$level SCAN_STAGE=$(SCAN_STAGE) SCAN_VARIANT=$(SCAN_VARIANT) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "Scan sim: failed at$$failed ($(SCAN_VARIANT) $(SCAN_STAGE))"; exit 1; fi; \
	echo "Scan sim: every level passes at $(SCAN_VARIANT) $(SCAN_STAGE)"

scan-sim-%: $(GATESIM_CELLS)
	@if [ ! -f $(call scan_odb,$*) ]; then \
	  echo "Scan sim: no database $(call scan_odb,$*), run the flow of $* to $(SCAN_STAGE) first"; \
	  echo "SCAN FAIL"; exit 1; \
	fi
	@mkdir -p $(call scan_out,$*)
	@echo "Scan sim: writing the netlist of $* at $(SCAN_STAGE)"
	@GATESIM_ODB=$(call scan_odb,$*) GATESIM_NETLIST=$(call scan_out,$*)/netlist.v \
	  openroad -no_splash -threads $(GATESIM_THREADS) -exit scripts/sim/write_netlist.tcl \
	  > $(call scan_out,$*)/netlist.log 2>&1 || { tail -n 20 $(call scan_out,$*)/netlist.log; echo "SCAN FAIL"; exit 1; }
	@$(PYTHON) scripts/sim/scan_sim.py --netlist $(call scan_out,$*)/netlist.v \
	  --config flow/$*/config.mk --cells $(GATESIM_CELLS) --out $(call scan_out,$*) \
	  $(scan_views_$*) 2>&1 | tee $(call scan_out,$*)/scan_sim.log; \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 $(call scan_out,$*)/scan_sim.log | grep -qx "SCAN PASS"

# Four-state run on a flat engine netlist. Icarus cannot read the RTL, because
# it rejects the whole-array assignments of the scoreboard, so Yosys maps the
# RTL onto the Liberty cells first.
XSIM_DIR = $(GATESIM_BUILD)/xsim
XSIM_NETLIST ?= $(XSIM_DIR)/kva_engine_synth.v
XSIM_RTL = $(sort $(wildcard rtl/*/*.sv))

$(XSIM_DIR)/kva_engine_synth.v: designs/kva_engine.json scripts/sim/xsim_synth.tcl $(XSIM_RTL)
	@mkdir -p $(XSIM_DIR)
	@echo "Xsim: mapping the engine RTL onto the ASAP7 cells"
	@TMPDIR=/tmp GATESIM_REPO=$(CURDIR) GATESIM_NETLIST=$@ yosys -q -l $(XSIM_DIR)/synth.log -c scripts/sim/xsim_synth.tcl

xsim: $(XSIM_NETLIST) $(GATESIM_CELLS)
	@mkdir -p $(XSIM_DIR)
	@echo "Xsim: building $(XSIM_NETLIST) in Icarus"
	@iverilog -g2012 -s xsim_tb -o $(XSIM_DIR)/xsim.vvp scripts/sim/xsim_tb.sv $(XSIM_NETLIST) \
	  $(GATESIM_CELLS) sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram_32x46.sv sim/fakeram7_64x256.sv \
	  > $(XSIM_DIR)/build.log 2>&1 || { tail -n 20 $(XSIM_DIR)/build.log; echo "XSIM FAIL"; exit 1; }
	@vvp -n $(XSIM_DIR)/xsim.vvp 2>&1 | tee $(XSIM_DIR)/xsim.log
	@grep -v '^\S*\.sv:[0-9]*: \$$finish' $(XSIM_DIR)/xsim.log | tail -n 1 | grep -qx "XSIM PASS"

# The same run on the RTL, for when Icarus reads it
xsim-rtl: $(XSIM_RTL)
	@mkdir -p $(XSIM_DIR)
	@echo "Xsim: building the engine RTL in Icarus"
	@iverilog -g2012 -s xsim_tb -o $(XSIM_DIR)/xsim_rtl.vvp scripts/sim/xsim_tb.sv \
	  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/kva_engine.json'))['files']))") \
	  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram_32x46.sv sim/fakeram7_64x256.sv \
	  > $(XSIM_DIR)/build_rtl.log 2>&1 || { grep -m 5 error $(XSIM_DIR)/build_rtl.log; echo "XSIM FAIL"; exit 1; }
	@vvp -n $(XSIM_DIR)/xsim_rtl.vvp 2>&1 | tee $(XSIM_DIR)/xsim_rtl.log
	@grep -v '^\S*\.sv:[0-9]*: \$$finish' $(XSIM_DIR)/xsim_rtl.log | tail -n 1 | grep -qx "XSIM PASS"
