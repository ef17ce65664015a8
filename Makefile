# Haridwar-D2D build: synthesis and layout of d2d_bridge

BUILD ?= build/d2d_bridge
SDC_FUNC ?= constraints/d2d_bridge.func.sdc
SDC_SHIFT ?= constraints/d2d_bridge.shift.sdc
RTL_FILES ?= rtl/d2d_pkg.sv $(filter-out rtl/d2d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# A configuration laid out on an earlier RTL and mended by a functional ECO on its routed database
# (the 1.6 GHz grade) names the earlier RTL in BASE_RTL_FILES and sets FUNCTIONAL_ECO = 1. RTL_FILES
# is then the mended RTL, which its checks read.
BASE_RTL_FILES ?=
FUNCTIONAL_ECO ?=
PYTHON ?= python3
KLAYOUT_PYTHON ?= /opt/eda/bin/python3
# The layout and synthesis scripts find the ASAP7 platform here
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

-include model/model.mk
include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR := $(BUILD)/scan
PDN_DIR := $(BUILD)/pdn
GLOBAL_DIR := $(BUILD)/global_place
STITCH_DIR := $(BUILD)/stitch
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
GROUTE_DIR := $(BUILD)/global_route
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
SHIFT_DIR := $(BUILD)/eco_shift
FINAL_DIR := $(BUILD)/final
ECO_SYNTH_DIR := $(BUILD)/eco_synth
ECO_PATCH_DIR := $(BUILD)/eco_patch
ECO_PATCH_SHIFT_DIR := $(BUILD)/eco_patch_shift
# The last routed database before the final views, and its scan chains
LAST_DIR := $(if $(FUNCTIONAL_ECO),$(ECO_PATCH_SHIFT_DIR),$(SHIFT_DIR))
LAST_CHAINS := $(if $(FUNCTIONAL_ECO),$(ECO_PATCH_DIR),$(STITCH_DIR))/scan_chains.tsv

# SDC_EXTRA: a file that a configuration's own SDC sources beside the common ones
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_EXTRA) $(wildcard constraints/*.tcl)
FLOW_SCRIPTS := flow/settings.tcl flow/clock_root.tcl flow/read_design.tcl
# The speed grade that settings.tcl reads; the constraints name their own
CLOCK_GRADE ?= 1500
# LAYOUT_OPTIONS: settings that a configuration gives the layout's environment (flow/eco.tcl)
LAYOUT_ENV = NETLIST=$(SYNTH_DIR)/d2d_bridge.v SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) CLOCK_GRADE=$(CLOCK_GRADE) \
  $(LAYOUT_OPTIONS)


# A stage is redone when the content of an input changes, not its date: each input is
# represented by a hash file that is rewritten only when the hash changes
STAMPS := $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# The project's own checks read the routed block: its database, extracted wires and netlist
IN_DB := $(LAST_DIR)/d2d_bridge.odb
SPEF_SS := $(FINAL_DIR)/d2d_bridge.spef
SPEF_FF := $(FINAL_DIR)/d2d_bridge.spef
NETLIST := $(FINAL_DIR)/d2d_bridge.v
include eco/eco.mk
include flow/layout_checks.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/handoff.mk
include tools/ir.mk
include flow/handoff_checks.mk
include flow/grade.mk
include flow/lp.mk
include tools/idle_power.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan scan_swap pdn global_place stitch place cts global_route route eco eco_shift final gds
all: gds picture handoff
.PHONY: picture picture_placed picture_glance timing routed_timing schedule_slack correlation check_floorplan check_routed clean
synth: $(SYNTH_DIR)/d2d_bridge.v
floorplan: $(FLOORPLAN_DIR)/d2d_bridge.def
scan_swap: $(SCAN_DIR)/d2d_bridge.def
pdn: $(PDN_DIR)/d2d_bridge.def
global_place: $(GLOBAL_DIR)/d2d_bridge.def
stitch: $(STITCH_DIR)/d2d_bridge.def
place: $(PLACE_DIR)/d2d_bridge.def
cts: $(CTS_DIR)/d2d_bridge.def
global_route: $(GROUTE_DIR)/d2d_bridge.def
route: $(ROUTE_DIR)/d2d_bridge.def
eco: $(ECO_DIR)/d2d_bridge.def
eco_shift: $(SHIFT_DIR)/d2d_bridge.def
final: $(FINAL_DIR)/d2d_bridge.spef
gds: $(FINAL_DIR)/d2d_bridge.gds
picture: $(BUILD)/d2d_bridge_routed.png
picture_placed: $(BUILD)/d2d_bridge_placed.png
picture_glance: $(BUILD)/d2d_bridge_glance.png
timing: $(PLACE_DIR)/timing.rpt
routed_timing: $(FINAL_DIR)/timing.rpt

$(SYNTH_DIR)/d2d_bridge.v: $(call content,$(or $(BASE_RTL_FILES),$(RTL_FILES)) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
	$(call run_synthesis,$(SYNTH_DIR),$(BASE_RTL_FILES))

$(FLOORPLAN_DIR)/d2d_bridge.def: $(call content,$(SYNTH_DIR)/d2d_bridge.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR),$(LAYOUT_ENV))

$(SCAN_DIR)/d2d_bridge.def: $(call content,$(FLOORPLAN_DIR)/d2d_bridge.def flow/scan_swap.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/scan_swap.tcl,$(SCAN_DIR),$(LAYOUT_ENV) IN_DB=$(FLOORPLAN_DIR)/d2d_bridge.odb)

$(PDN_DIR)/d2d_bridge.def: $(call content,$(SCAN_DIR)/d2d_bridge.def flow/pdn.tcl $(FLOW_SCRIPTS) $(BUILD)/layout_options.txt)
	$(call run_layout,flow/pdn.tcl,$(PDN_DIR),$(LAYOUT_ENV) IN_DB=$(SCAN_DIR)/d2d_bridge.odb)

$(GLOBAL_DIR)/d2d_bridge.def: $(call content,$(PDN_DIR)/d2d_bridge.def flow/global_place.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/global_place.tcl,$(GLOBAL_DIR),$(LAYOUT_ENV) IN_DB=$(PDN_DIR)/d2d_bridge.odb)

$(STITCH_DIR)/d2d_bridge.def: $(call content,$(GLOBAL_DIR)/d2d_bridge.def flow/scan_stitch.tcl $(FLOW_SCRIPTS) constraints/scan_chains.tcl)
	$(call run_layout,flow/scan_stitch.tcl,$(STITCH_DIR),$(LAYOUT_ENV) IN_DB=$(GLOBAL_DIR)/d2d_bridge.odb)

$(PLACE_DIR)/d2d_bridge.def: $(call content,$(STITCH_DIR)/d2d_bridge.def flow/detail_place.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/detail_place.tcl,$(PLACE_DIR),$(LAYOUT_ENV) IN_DB=$(STITCH_DIR)/d2d_bridge.odb)

$(CTS_DIR)/d2d_bridge.def: $(call content,$(PLACE_DIR)/d2d_bridge.def flow/cts.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/cts.tcl,$(CTS_DIR),$(LAYOUT_ENV) IN_DB=$(PLACE_DIR)/d2d_bridge.odb)

$(GROUTE_DIR)/d2d_bridge.def: $(call content,$(CTS_DIR)/d2d_bridge.def flow/global_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/global_route.tcl,$(GROUTE_DIR),$(LAYOUT_ENV) IN_DB=$(CTS_DIR)/d2d_bridge.odb)

$(ROUTE_DIR)/d2d_bridge.def: $(call content,$(GROUTE_DIR)/d2d_bridge.def flow/detail_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/detail_route.tcl,$(ROUTE_DIR),$(LAYOUT_ENV) IN_DB=$(GROUTE_DIR)/d2d_bridge.odb)

# ECO_EXTRACTION = openroad gives the ECO stage the sign-off's extraction of the routed block
ECO_EXTRACTION ?= router
ECO_SPEF := $(if $(filter openroad,$(ECO_EXTRACTION)),$(ROUTE_DIR)/extracted/d2d_bridge.spef)

$(ROUTE_DIR)/extracted/d2d_bridge.spef: $(call content,$(ROUTE_DIR)/d2d_bridge.def flow/extract.tcl flow/settings.tcl)
	$(call run_extraction,$(ROUTE_DIR)/d2d_bridge.def,$@)

# The layout options as a file, rewritten only when they change, so that the stages that read them
# are redone then
$(BUILD)/layout_options.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LAYOUT_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/d2d_bridge.def: $(call content,$(ROUTE_DIR)/d2d_bridge.def flow/eco.tcl $(FLOW_SCRIPTS) $(SDC_FILES) $(ECO_SPEF) \
    $(BUILD)/layout_options.txt)
	$(call run_layout,flow/eco.tcl,$(ECO_DIR),$(LAYOUT_ENV) IN_DB=$(ROUTE_DIR)/d2d_bridge.odb $(if $(ECO_SPEF),ECO_SPEF=$(ECO_SPEF)))

$(SHIFT_DIR)/d2d_bridge.def: $(call content,$(ECO_DIR)/d2d_bridge.def flow/eco_shift.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/eco_shift.tcl,$(SHIFT_DIR),$(LAYOUT_ENV) IN_DB=$(ECO_DIR)/d2d_bridge.odb)

# Functional ECO on the base's routed database, where the configuration has one: the mended RTL is
# synthesized as the base is, and flow/functional_eco.tcl puts the changed logic into the base's last
# routed database, as eco/eco.mk does for release 1.2
$(ECO_SYNTH_DIR)/d2d_bridge.v: $(call content,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(RTL_FILES))

$(ECO_PATCH_DIR)/d2d_bridge.def: $(call content,$(ECO_SYNTH_DIR)/d2d_bridge.v $(SHIFT_DIR)/d2d_bridge.def \
    flow/functional_eco.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/functional_eco.tcl,$(ECO_PATCH_DIR),$(LAYOUT_ENV) NETLIST=$(ECO_SYNTH_DIR)/d2d_bridge.v \
	  IN_DB=$(SHIFT_DIR)/d2d_bridge.odb CHAINS=$(STITCH_DIR)/scan_chains.tsv)
	grep -E '^functional_eco: ([0-9]+ (cells|endpoints)|setup|hold|before)' $(ECO_PATCH_DIR)/stage.log

$(ECO_PATCH_SHIFT_DIR)/d2d_bridge.def: $(call content,$(ECO_PATCH_DIR)/d2d_bridge.def flow/eco_shift.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/eco_shift.tcl,$(ECO_PATCH_SHIFT_DIR),$(LAYOUT_ENV) NETLIST=$(ECO_SYNTH_DIR)/d2d_bridge.v \
	  IN_DB=$(ECO_PATCH_DIR)/d2d_bridge.odb)

$(ECO_PATCH_DIR)/scan_chains.tsv: $(ECO_PATCH_DIR)/d2d_bridge.def ;
$(ECO_PATCH_SHIFT_DIR)/d2d_bridge.odb: $(ECO_PATCH_SHIFT_DIR)/d2d_bridge.def ;

$(FINAL_DIR)/d2d_bridge.spef: $(call content,$(LAST_DIR)/d2d_bridge.def flow/final.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/final.tcl,$(FINAL_DIR),$(LAYOUT_ENV) IN_DB=$(LAST_DIR)/d2d_bridge.odb)

# Files that a stage writes beside its target
$(FINAL_DIR)/d2d_bridge.v: $(FINAL_DIR)/d2d_bridge.spef ;
$(SHIFT_DIR)/d2d_bridge.odb: $(SHIFT_DIR)/d2d_bridge.def ;

$(FINAL_DIR)/d2d_bridge.gds: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/gds_merge.py)
	$(call run_gds_merge,$(FINAL_DIR)/d2d_bridge.def,$@)

$(PLACE_DIR)/timing.rpt: $(call content,$(PLACE_DIR)/d2d_bridge.def flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/timing.tcl,$(PLACE_DIR)/timing,$(LAYOUT_ENV) IN_DB=$(PLACE_DIR)/d2d_bridge.odb CLOCK_TREE_BUILT=0)
	cp $(PLACE_DIR)/timing/timing.rpt $@

# Worst slack by group of the routed block, on the router's extraction and on OpenROAD's (the
# sign-off's), for setting the flow's timing against the sign-off's
correlation: $(FINAL_DIR)/correlation/router.tsv $(FINAL_DIR)/correlation/openroad.tsv
	paste $(FINAL_DIR)/correlation/router.tsv $(FINAL_DIR)/correlation/openroad.tsv | \
	  awk -F'\t' 'NR > 2 && $$4 == "all" {print $$1, $$2, $$3, "router", $$5, "openroad", $$12}'

$(FINAL_DIR)/correlation/extracted.spef: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/extract.tcl flow/settings.tcl)
	$(call run_extraction,$(FINAL_DIR)/d2d_bridge.def,$@)

$(FINAL_DIR)/correlation/router.tsv: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/timing_groups.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/timing_groups.tcl,$(FINAL_DIR)/correlation/router,$(LAYOUT_ENV) IN_DB=$(LAST_DIR)/d2d_bridge.odb \
	  SPEF=$(FINAL_DIR)/d2d_bridge.spef GROUPS_OUT=$@)

$(FINAL_DIR)/correlation/openroad.tsv: $(call content,$(FINAL_DIR)/correlation/extracted.spef flow/timing_groups.tcl \
    $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/timing_groups.tcl,$(FINAL_DIR)/correlation/openroad,$(LAYOUT_ENV) IN_DB=$(LAST_DIR)/d2d_bridge.odb \
	  SPEF=$(FINAL_DIR)/correlation/extracted.spef GROUPS_OUT=$@)

# Enable slack of the register-file clock gates, placed with ideal clocks, and routed
.PHONY: macro_gate_slack routed_macro_gate_slack
macro_gate_slack: $(PLACE_DIR)/macro_gate_slack.rpt
routed_macro_gate_slack: $(FINAL_DIR)/macro_gate_slack.rpt

$(PLACE_DIR)/macro_gate_slack.rpt: $(call content,$(PLACE_DIR)/d2d_bridge.def flow/macro_gate_slack.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/macro_gate_slack.tcl,$(PLACE_DIR)/gates,$(LAYOUT_ENV) IN_DB=$(PLACE_DIR)/d2d_bridge.odb CLOCK_TREE_BUILT=0)
	grep '^gates:' $(PLACE_DIR)/gates/stage.log
	cp $(PLACE_DIR)/gates/macro_gate_slack.rpt $@

$(FINAL_DIR)/macro_gate_slack.rpt: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/macro_gate_slack.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/macro_gate_slack.tcl,$(FINAL_DIR)/gates,$(LAYOUT_ENV) IN_DB=$(LAST_DIR)/d2d_bridge.odb SPEF=$(FINAL_DIR)/d2d_bridge.spef)
	grep '^gates:' $(FINAL_DIR)/gates/stage.log
	cp $(FINAL_DIR)/gates/macro_gate_slack.rpt $@

# Slack on both sides of each skew schedule group, placed
schedule_slack: $(PLACE_DIR)/schedule_slack.rpt

$(PLACE_DIR)/schedule_slack.rpt: $(call content,$(PLACE_DIR)/d2d_bridge.def flow/schedule_slack.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/schedule_slack.tcl,$(PLACE_DIR)/schedule,$(LAYOUT_ENV) IN_DB=$(PLACE_DIR)/d2d_bridge.odb CLOCK_TREE_BUILT=0)
	grep '^schedule:' $(PLACE_DIR)/schedule/stage.log
	cp $(PLACE_DIR)/schedule/schedule_slack.rpt $@

$(FINAL_DIR)/timing.rpt: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/timing.tcl flow/check_routed.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/timing.tcl,$(FINAL_DIR)/timing,$(LAYOUT_ENV) IN_DB=$(LAST_DIR)/d2d_bridge.odb SPEF=$(FINAL_DIR)/d2d_bridge.spef)
	$(call run_layout,flow/check_routed.tcl,$(FINAL_DIR)/checks,$(LAYOUT_ENV) IN_DB=$(LAST_DIR)/d2d_bridge.odb DRC_REPORT=$(LAST_DIR)/drc.rpt SPEF=$(FINAL_DIR)/d2d_bridge.spef)
	cp $(FINAL_DIR)/timing/timing.rpt $@

$(BUILD)/d2d_bridge_placed.png: $(call content,$(PLACE_DIR)/d2d_bridge.def flow/picture.tcl)
	$(call run_picture,$(PLACE_DIR)/d2d_bridge.def,$@)

$(BUILD)/d2d_bridge_routed.png: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/picture.tcl)
	$(call run_picture,$(FINAL_DIR)/d2d_bridge.def,$@)

# Hand-off parasitics by OpenROAD's extraction, the one that the sign-off runs: the router's own read
# 9% more capacitance over the block (15% at the median net) on route-9, and hand-off timing then
# missed the sign-off's shift setup by 11.9 ps
$(HANDOFF_DIR)/d2d_bridge.spef: $(call content,$(HANDOFF_FINAL_DIR)/d2d_bridge.spef flow/extract.tcl flow/settings.tcl)
	$(call run_extraction,$(HANDOFF_FINAL_DIR)/d2d_bridge.def,$@)

# OpenROAD's extraction of a routed DEF: the DEF, then the SPEF to write
define run_extraction
	mkdir -p $(dir $(2))extract
	env DEF=$(1) SPEF_OUT=$(2) \
	  openroad -threads $(THREADS) -no_splash -no_init -exit flow/extract.tcl > $(dir $(2))extract/extract.log 2>&1 \
	  || (tail -20 $(dir $(2))extract/extract.log; exit 1)
	grep '^extract:' $(dir $(2))extract/extract.log
endef

# The glance picture needs OpenROAD's window, drawn offscreen, for its display settings and heat map
$(BUILD)/d2d_bridge_glance.png: $(call content,$(FINAL_DIR)/d2d_bridge.spef flow/picture_glance.tcl flow/settings.tcl)
	env QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/d2d_bridge.def IMAGE=$@ \
	  openroad -gui -no_splash -no_init flow/picture_glance.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	test -s $@ || (tail -20 $@.log; echo "no image written"; exit 1)

check_floorplan: $(PLACE_DIR)/d2d_bridge.def
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/d2d_bridge.def --floorplan-def $(SCAN_DIR)/d2d_bridge.def \
	  --settings flow/settings.tcl --chains $(STITCH_DIR)/scan_chains.tsv

check_routed: $(FINAL_DIR)/timing.rpt
	$(PYTHON) scripts/check_timing.py --stage routed $(FINAL_DIR)/timing.rpt signoff/pending
	$(PYTHON) scripts/check_routed.py $(FINAL_DIR)/checks/routed_checks.tsv $(FINAL_DIR)/checks/stage.log signoff/pending

clean:
	rm -rf $(BUILD)

# GDS merge of a routed DEF with the kit's cell layouts
define run_gds_merge
	$(MEASURE) -o $(2).resources.txt $(KLAYOUT_PYTHON) flow/gds_merge.py $(1) $(2) > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1)
	cat $(2).log $(2).resources.txt
endef

# Continuous integration: bench checks, the flow through detailed routing with its checks, early
# sign-off on the placement, the project's simulations on the routed netlist, equivalence, the
# power-recovered block's flow and equivalence, and the model tests. The 1.6 GHz grade's flow (ci-grade)
# is left to make signoff, since three flows do not fit in 30 minutes. Each step is run, its result
# is written down, and the last line counts them.
SIGNOFF := signoff run signoff/d2d_bridge.toml -j 8
CI_DIR := $(BUILD)/ci
CI_STEPS := ci-bench ci-random ci-flow ci-early ci-sim ci-equivalence ci-lp ci-model

.PHONY: ci $(CI_STEPS)
# The model step uses a few cores for some minutes and reads no build, so it runs beside the others
# and its output is printed at the end.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results.txt
	@$(MAKE) --no-print-directory ci-model > $(CI_DIR)/ci-model.log 2>&1 & model=$$!; \
	for step in $(filter-out ci-model,$(CI_STEPS)); do \
	  if $(MAKE) --no-print-directory $$step; then echo "passed $$step" >> $(CI_DIR)/results.txt; \
	  else echo "failed $$step" >> $(CI_DIR)/results.txt; fi; \
	done; \
	if wait $$model; then echo "passed ci-model" >> $(CI_DIR)/results.txt; \
	else echo "failed ci-model" >> $(CI_DIR)/results.txt; fi; \
	cat $(CI_DIR)/ci-model.log
	@cat $(CI_DIR)/results.txt
	@passed=$$(grep -c '^passed' $(CI_DIR)/results.txt); failed=$$(grep -c '^failed' $(CI_DIR)/results.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

ci-random: bench_random

ci-flow: check_floorplan check_routed check_layout gds picture

ci-early: $(PLACE_DIR)/d2d_bridge.def
	$(SIGNOFF) --early $(PLACE_DIR)/d2d_bridge.def --out build/signoff/ci-early

ci-sim: final
	$(MAKE) --no-print-directory scan_shift
	$(MAKE) --no-print-directory nak_netlist
	$(MAKE) --no-print-directory reset_sim

ci-equivalence: final
	$(MAKE) --no-print-directory equivalence

ci-model:
	$(PYTHON) -m pytest -q model/tests
	$(MAKE) --no-print-directory model

# Sign-off: a clean rebuild from the committed files of release 1.1, of its ECO (release 1.2), of
# the 1.6 GHz grade and of the power-recovered block (release 1.4), then the project's own checks
# that read only the builds, two configurations side by side at 4 threads. The whole sign-off of
# each configuration then runs with --record, one at a time and with nothing beside it, so that no
# bench, coverage or mutant run shares the machine (release 1.1's bench took 39.6 of its 40 s beside
# another configuration's checks in signoff-13). The checks that read a sign-off's power or report
# come last, and each configuration's bench time is printed. The release bars run after it, on its
# build: make feco_release_run grade_release_run lp_release_run
SIGNOFF_DIR := build/signoff/d2d_bridge
MACRO_MIN_MW ?= 3.0
SIGNOFF_DIRS := $(SIGNOFF_DIR) build/signoff/d2d_bridge_feco build/signoff/d2d_bridge_1600 build/signoff/d2d_bridge_lp

.PHONY: signoff signoff-run project-checks project-checks-build project-checks-signoff check_macro_power bench_times
# Every step runs after a failing one too, and any failure fails the target
signoff:
	$(MAKE) clean feco_clean grade_clean lp_clean
	$(MAKE) gds picture feco
	$(MAKE) grade
	$(MAKE) lp
	status=0; \
	  for pair in "project-checks-build feco_project_checks_build" "grade_project_checks_build lp_project_checks_build"; do \
	    set -- $$pair; \
	    $(MAKE) --no-print-directory $(SIDE_CHECKS) $$1 > build/$$1.log 2>&1 & first=$$!; \
	    $(MAKE) --no-print-directory $(SIDE_CHECKS) $$2 > build/$$2.log 2>&1 & second=$$!; \
	    wait $$first || status=1; wait $$second || status=1; \
	    cat build/$$1.log build/$$2.log; \
	  done; \
	  for run in signoff-run feco_signoff_run grade_signoff_run lp_signoff_run; do \
	    $(MAKE) --no-print-directory $$run || status=1; \
	  done; \
	  for checks in project-checks-signoff feco_project_checks_signoff grade_project_checks_signoff \
	      lp_project_checks_signoff; do \
	    $(MAKE) --no-print-directory $$checks || status=1; \
	  done; \
	  $(MAKE) --no-print-directory bench_times || status=1; \
	  exit $$status

SIDE_CHECKS := THREADS=4 SIM_THREADS=4 BENCH_JOBS=2

signoff-run:
	$(SIGNOFF) --out $(SIGNOFF_DIR) --record

# The sign-off's RTL simulation time and bench check time of each configuration
bench_times:
	$(PYTHON) scripts/bench_times.py $(foreach dir,$(SIGNOFF_DIRS),$(dir)/report.json)

# The project's own checks: those that read only the build, and those that read the sign-off's
# power or report
PROJECT_CHECKS_BUILD := bench_random check_routed check_layout scan_shift reset_sim nak_netlist equivalence \
  check_abstract check_handoff_ports
PROJECT_CHECKS_SIGNOFF := check_handoff_timing check_macro_power check_ir
PROJECT_CHECKS := $(PROJECT_CHECKS_BUILD) $(PROJECT_CHECKS_SIGNOFF)

# Every check runs, and the last lines list the failed ones
define run_checks
	@status=0; for check in $(1); do \
	  $(MAKE) --no-print-directory $$check || { echo "project check failed: $$check"; status=1; }; \
	done; exit $$status
endef

project-checks: final
	$(call run_checks,$(PROJECT_CHECKS))

project-checks-build: final
	$(call run_checks,$(PROJECT_CHECKS_BUILD))

project-checks-signoff: final
	$(call run_checks,$(PROJECT_CHECKS_SIGNOFF))

# Register-file power in the sign-off's IR workload, which the whole run above writes
check_macro_power:
	$(PYTHON) scripts/check_macro_power.py --min-mw $(MACRO_MIN_MW) $(SIGNOFF_DIR)/power/instances.tsv
