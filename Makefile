# Haridwar-D2D build: synthesis and layout of d2d_bridge

BUILD ?= build/d2d_bridge
SDC_FUNC ?= constraints/d2d_bridge.func.sdc
SDC_SHIFT ?= constraints/d2d_bridge.shift.sdc
RTL_FILES ?= rtl/d2d_pkg.sv $(filter-out rtl/d2d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON ?= python3

-include model/model.mk
include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR := $(BUILD)/scan
PDN_DIR := $(BUILD)/pdn
GLOBAL_DIR := $(BUILD)/global_place
STITCH_DIR := $(BUILD)/stitch
PLACE_DIR := $(BUILD)/place

SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/*.tcl)
FLOW_SCRIPTS := flow/settings.tcl flow/clock_root.tcl
LAYOUT_ENV = NETLIST=$(SYNTH_DIR)/d2d_bridge.v SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

.PHONY: synth floorplan scan_swap pdn global_place stitch place picture timing check_floorplan clean
synth: $(SYNTH_DIR)/d2d_bridge.v
floorplan: $(FLOORPLAN_DIR)/d2d_bridge.def
scan_swap: $(SCAN_DIR)/d2d_bridge.def
pdn: $(PDN_DIR)/d2d_bridge.def
global_place: $(GLOBAL_DIR)/d2d_bridge.def
stitch: $(STITCH_DIR)/d2d_bridge.def
place: $(PLACE_DIR)/d2d_bridge.def
picture: $(BUILD)/d2d_bridge_placed.png
timing: $(PLACE_DIR)/timing.rpt

$(SYNTH_DIR)/d2d_bridge.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,$(SYNTH_DIR))

$(FLOORPLAN_DIR)/d2d_bridge.def: $(SYNTH_DIR)/d2d_bridge.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR),$(LAYOUT_ENV))

$(SCAN_DIR)/d2d_bridge.def: $(FLOORPLAN_DIR)/d2d_bridge.def flow/scan_swap.tcl $(FLOW_SCRIPTS)
	$(call run_layout,flow/scan_swap.tcl,$(SCAN_DIR),$(LAYOUT_ENV) IN_DB=$(FLOORPLAN_DIR)/d2d_bridge.odb)

$(PDN_DIR)/d2d_bridge.def: $(SCAN_DIR)/d2d_bridge.def flow/pdn.tcl $(FLOW_SCRIPTS)
	$(call run_layout,flow/pdn.tcl,$(PDN_DIR),$(LAYOUT_ENV) IN_DB=$(SCAN_DIR)/d2d_bridge.odb)

$(GLOBAL_DIR)/d2d_bridge.def: $(PDN_DIR)/d2d_bridge.def flow/global_place.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(call run_layout,flow/global_place.tcl,$(GLOBAL_DIR),$(LAYOUT_ENV) IN_DB=$(PDN_DIR)/d2d_bridge.odb)

$(STITCH_DIR)/d2d_bridge.def: $(GLOBAL_DIR)/d2d_bridge.def flow/scan_stitch.tcl $(FLOW_SCRIPTS) constraints/scan_chains.tcl
	$(call run_layout,flow/scan_stitch.tcl,$(STITCH_DIR),$(LAYOUT_ENV) IN_DB=$(GLOBAL_DIR)/d2d_bridge.odb)

$(PLACE_DIR)/d2d_bridge.def: $(STITCH_DIR)/d2d_bridge.def flow/detail_place.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(call run_layout,flow/detail_place.tcl,$(PLACE_DIR),$(LAYOUT_ENV) IN_DB=$(STITCH_DIR)/d2d_bridge.odb)

$(PLACE_DIR)/timing.rpt: $(PLACE_DIR)/d2d_bridge.def flow/timing.tcl $(SDC_FILES)
	$(call run_layout,flow/timing.tcl,$(PLACE_DIR)/timing,$(LAYOUT_ENV) IN_DB=$(PLACE_DIR)/d2d_bridge.odb)
	cp $(PLACE_DIR)/timing/timing.rpt $@

$(BUILD)/d2d_bridge_placed.png: $(PLACE_DIR)/d2d_bridge.def flow/picture.tcl
	$(call run_picture,$(PLACE_DIR)/d2d_bridge.def,$@)

check_floorplan: $(PLACE_DIR)/d2d_bridge.def
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/d2d_bridge.def --floorplan-def $(SCAN_DIR)/d2d_bridge.def \
	  --settings flow/settings.tcl --chains $(STITCH_DIR)/scan_chains.tsv

clean:
	rm -rf $(BUILD)

# Continuous integration: bench checks, the flow through placement, early sign-off and the model tests.
# Each step is run, its result is written down, and the last line counts them.
SIGNOFF := signoff run signoff/d2d_bridge.toml -j 8
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-bench ci-flow ci-early ci-model
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results.txt
	@for step in ci-bench ci-flow ci-early ci-model; do \
	  if $(MAKE) --no-print-directory $$step; then echo "passed $$step" >> $(CI_DIR)/results.txt; \
	  else echo "failed $$step" >> $(CI_DIR)/results.txt; fi; \
	done
	@cat $(CI_DIR)/results.txt
	@passed=$$(grep -c '^passed' $(CI_DIR)/results.txt); failed=$$(grep -c '^failed' $(CI_DIR)/results.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci-bench

ci-flow: timing check_floorplan picture
	$(PYTHON) scripts/check_timing.py $(PLACE_DIR)/timing.rpt signoff/pending

ci-early: $(PLACE_DIR)/d2d_bridge.def
	$(SIGNOFF) --early $(PLACE_DIR)/d2d_bridge.def --out build/signoff/ci-early

ci-model:
	$(PYTHON) -m pytest -q model/tests
