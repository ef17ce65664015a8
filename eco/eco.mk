# Functional ECO on the released routed database
#
# The patches in eco/ are applied in name order to a copy of the released sources. The copy is
# synthesized as the release is, and flow/functional_eco.tcl puts the changed logic into the
# release's last routed database. Repair, extraction and GDS then run as in the release.
# A patch is written again from a work copy of the sources with the patches before it applied
#   git diff BASE -- rtl tb tests/cases design.json > eco/NAME.patch

FECO := build/feco
FECO_SOURCE := $(FECO)/src
FECO_SYNTH_DIR := $(FECO)/synth
FECO_PATCH_DIR := $(FECO)/patch
FECO_SHIFT_DIR := $(FECO)/eco_shift
FECO_FINAL_DIR := $(FECO)/final
FECO_PATCHES := $(sort $(wildcard eco/*.patch))
FECO_RELEASED := $(RTL_FILES) $(sort $(shell find tb tests/cases -type f 2>/dev/null)) design.json
# Read when a recipe runs, after the copy exists, so that a file added by a patch is synthesized too
FECO_RTL_FILES = $(FECO_SOURCE)/rtl/d2d_pkg.sv $(filter-out %/d2d_pkg.sv,$(sort $(shell ls $(FECO_SOURCE)/rtl/*.sv)))
FECO_LAYOUT_ENV = NETLIST=$(FECO_SYNTH_DIR)/d2d_bridge.v SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) CLOCK_GRADE=$(CLOCK_GRADE)

.PHONY: feco feco_source feco_synth feco_patch feco_shift feco_final feco_gds feco_picture feco_timing feco_clean \
  feco_signoff_run feco_flush_skew
feco: feco_gds feco_picture
feco_source: $(FECO_SOURCE)/sources.sha256
feco_synth: $(FECO_SYNTH_DIR)/d2d_bridge.v
feco_patch: $(FECO_PATCH_DIR)/d2d_bridge.def
feco_shift: $(FECO_SHIFT_DIR)/d2d_bridge.def
feco_final: $(FECO_FINAL_DIR)/d2d_bridge.spef
feco_gds: $(FECO_FINAL_DIR)/d2d_bridge.gds
feco_picture: $(FECO)/d2d_bridge_routed.png
feco_timing: $(FECO_FINAL_DIR)/timing.rpt

# Patched copy of the sources. Its list of hashes changes only when the patched content does,
# so synthesis is redone on a change of the result, not of the date.
$(FECO_SOURCE)/sources.sha256: $(call content,$(FECO_RELEASED) $(FECO_PATCHES) scripts/eco_design.py)
	rm -rf $(FECO_SOURCE).new
	mkdir -p $(FECO_SOURCE).new/tests
	cp -r rtl tb design.json $(FECO_SOURCE).new/
	cp -r tests/cases $(FECO_SOURCE).new/tests/
	for patch in $(FECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FECO_SOURCE).new < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(FECO_SOURCE).new/design.json $(FECO_SOURCE) $(FECO_SOURCE).new/design.json
	cd $(FECO_SOURCE).new && find rtl tb tests design.json -type f | sort | xargs sha256sum > ../sources.sha256.new
	rm -rf $(FECO_SOURCE)
	mv $(FECO_SOURCE).new $(FECO_SOURCE)
	mv $(FECO)/sources.sha256.new $@

$(FECO_SYNTH_DIR)/d2d_bridge.v: RTL_FILES = $(FECO_RTL_FILES)
$(FECO_SYNTH_DIR)/d2d_bridge.v: $(call content,$(FECO_SOURCE)/sources.sha256 $(SDC_FILES) tools/synth.tcl tools/tools.mk)
	$(call run_synthesis,$(FECO_SYNTH_DIR))

# The ECO stage reads the release's last routed database and its scan chains
$(FECO_PATCH_DIR)/d2d_bridge.def: $(call content,$(FECO_SYNTH_DIR)/d2d_bridge.v $(SHIFT_DIR)/d2d_bridge.def \
    flow/functional_eco.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/functional_eco.tcl,$(FECO_PATCH_DIR),$(FECO_LAYOUT_ENV) IN_DB=$(SHIFT_DIR)/d2d_bridge.odb \
	  CHAINS=$(STITCH_DIR)/scan_chains.tsv)
	grep -E '^functional_eco:' $(FECO_PATCH_DIR)/stage.log

$(FECO_SHIFT_DIR)/d2d_bridge.def: $(call content,$(FECO_PATCH_DIR)/d2d_bridge.def flow/eco_shift.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/eco_shift.tcl,$(FECO_SHIFT_DIR),$(FECO_LAYOUT_ENV) IN_DB=$(FECO_PATCH_DIR)/d2d_bridge.odb)

$(FECO_FINAL_DIR)/d2d_bridge.spef: $(call content,$(FECO_SHIFT_DIR)/d2d_bridge.def flow/final.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/final.tcl,$(FECO_FINAL_DIR),$(FECO_LAYOUT_ENV) IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb)

$(FECO_FINAL_DIR)/d2d_bridge.v: $(FECO_FINAL_DIR)/d2d_bridge.spef ;
$(FECO_PATCH_DIR)/scan_chains.tsv: $(FECO_PATCH_DIR)/d2d_bridge.def ;

$(FECO_FINAL_DIR)/d2d_bridge.gds: $(call content,$(FECO_FINAL_DIR)/d2d_bridge.spef flow/gds_merge.py)
	$(call run_gds_merge,$(FECO_FINAL_DIR)/d2d_bridge.def,$@)

$(FECO)/d2d_bridge_routed.png: $(call content,$(FECO_FINAL_DIR)/d2d_bridge.spef flow/picture.tcl)
	$(call run_picture,$(FECO_FINAL_DIR)/d2d_bridge.def,$@)

$(FECO_FINAL_DIR)/timing.rpt: $(call content,$(FECO_FINAL_DIR)/d2d_bridge.spef flow/timing.tcl flow/check_routed.tcl \
    $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/timing.tcl,$(FECO_FINAL_DIR)/timing,$(FECO_LAYOUT_ENV) IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
	  SPEF=$(FECO_FINAL_DIR)/d2d_bridge.spef)
	$(call run_layout,flow/check_routed.tcl,$(FECO_FINAL_DIR)/checks,$(FECO_LAYOUT_ENV) IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
	  DRC_REPORT=$(FECO_SHIFT_DIR)/drc.rpt SPEF=$(FECO_FINAL_DIR)/d2d_bridge.spef)
	cp $(FECO_FINAL_DIR)/timing/timing.rpt $@

# Delay of the three flush handshake bits into the link side's synchronizer, at SS
feco_flush_skew: $(FECO)/flush_skew/flush_skew.rpt

$(FECO)/flush_skew/flush_skew.rpt: $(call content,$(FECO_FINAL_DIR)/d2d_bridge.spef flow/flush_skew.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	rm -rf $(FECO)/flush_skew
	$(call run_layout,flow/flush_skew.tcl,$(FECO)/flush_skew,$(FECO_LAYOUT_ENV) IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
	  SPEF=$(FECO_FINAL_DIR)/d2d_bridge.spef)
	grep -E '^flush_skew:' $(FECO)/flush_skew/stage.log

feco_clean:
	rm -rf $(FECO)

# The whole sign-off of the ECO'd block, by its own configuration, which writes its figures to the
# record; then, on the same build, the release bars, which compare the figures with that record
# (the sign-off refuses to write the record in a release run)
FECO_SIGNOFF_DIR := build/signoff/d2d_bridge_feco
.PHONY: feco_release_run
feco_signoff_run:
	signoff run signoff/d2d_bridge_feco.toml -j 8 --out $(FECO_SIGNOFF_DIR) --record

feco_release_run:
	signoff run signoff/d2d_bridge_feco.toml -j 8 --release --out build/signoff/d2d_bridge_feco_release

# The project's own checks on the ECO'd block, as project-checks runs them on the release: the
# bench from random start states and the reset run on the patched RTL and bench, the routed and
# layout figures, scan shift and the NAK loop on the ECO'd netlist, both equivalence checks, the
# hand-off views, and the drop and register-file power with the ECO's sign-off workload. The first
# list reads only the build, the second the ECO's sign-off. Every check runs, and the last lines list
# the failed ones.
FECO_SIM = SIM_DESIGN_JSON=$(FECO_SOURCE)/design.json SIM_PKG=$(FECO_SOURCE)/rtl/d2d_pkg.sv SIM_DIR=$(FECO)/sim
FECO_PROJECT_CHECKS_BUILD := feco_bench_random feco_check_routed feco_check_layout feco_scan_shift feco_reset_sim \
  feco_nak_netlist feco_equivalence feco_paired_equivalence feco_check_handoff_views feco_compare_views
FECO_PROJECT_CHECKS_SIGNOFF := feco_check_handoff_timing feco_check_macro_power feco_check_ir
FECO_PROJECT_CHECKS := $(FECO_PROJECT_CHECKS_BUILD) $(FECO_PROJECT_CHECKS_SIGNOFF)

.PHONY: feco_project_checks feco_project_checks_build feco_project_checks_signoff feco_handoff $(FECO_PROJECT_CHECKS)
feco_project_checks: feco_final
	$(call run_checks,$(FECO_PROJECT_CHECKS))

feco_project_checks_build: feco_final
	$(call run_checks,$(FECO_PROJECT_CHECKS_BUILD))

feco_project_checks_signoff: feco_final
	$(call run_checks,$(FECO_PROJECT_CHECKS_SIGNOFF))

feco_bench_random: $(FECO_SOURCE)/sources.sha256
	$(MAKE) --no-print-directory bench_random $(FECO_SIM)

feco_reset_sim: $(FECO_SOURCE)/sources.sha256
	$(MAKE) --no-print-directory reset_sim $(FECO_SIM)

feco_nak_netlist: $(FECO_FINAL_DIR)/d2d_bridge.v
	$(MAKE) --no-print-directory nak_netlist $(FECO_SIM) NETLIST=$(FECO_FINAL_DIR)/d2d_bridge.v

feco_check_routed: $(FECO_FINAL_DIR)/timing.rpt
	$(PYTHON) scripts/check_timing.py --stage routed $(FECO_FINAL_DIR)/timing.rpt signoff/pending
	$(PYTHON) scripts/check_routed.py $(FECO_FINAL_DIR)/checks/routed_checks.tsv $(FECO_FINAL_DIR)/checks/stage.log \
	  signoff/pending

feco_check_layout: $(FECO_FINAL_DIR)/d2d_bridge.spef
	$(MAKE) --no-print-directory check_layout IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
	  SPEF_SS=$(FECO_FINAL_DIR)/d2d_bridge.spef SPEF_FF=$(FECO_FINAL_DIR)/d2d_bridge.spef \
	  LAYOUT_REPORT_DIR=$(FECO)/layout_report "LAYOUT_ENV=$(FECO_LAYOUT_ENV)"

FECO_HANDOFF_VARS = HANDOFF_DIR=$(FECO)/handoff HANDOFF_FINAL_DIR=$(FECO_FINAL_DIR) IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
  SIGNOFF_DIR=$(FECO_SIGNOFF_DIR) "LAYOUT_ENV=$(FECO_LAYOUT_ENV)"

feco_handoff: $(FECO_FINAL_DIR)/d2d_bridge.gds
	$(MAKE) --no-print-directory handoff $(FECO_HANDOFF_VARS)

feco_check_handoff: feco_check_handoff_views feco_check_handoff_timing

feco_check_handoff_views: feco_handoff
	$(MAKE) --no-print-directory check_abstract check_handoff_ports $(FECO_HANDOFF_VARS)

feco_check_handoff_timing: feco_handoff
	$(MAKE) --no-print-directory check_handoff_timing $(FECO_HANDOFF_VARS)

# The ECO's timing models against the release's, pin by pin: the same pins and arcs, and the
# largest change of each table kind (after both hand-offs are built)
feco_compare_views:
	@status=0; for view in ss ff shift_ss shift_ff; do \
	  echo "d2d_bridge_$$view.lib:"; \
	  $(PYTHON) scripts/compare_views.py $(HANDOFF_DIR)/d2d_bridge_$$view.lib $(FECO)/handoff/d2d_bridge_$$view.lib \
	    || status=1; \
	done; exit $$status

feco_check_macro_power:
	$(PYTHON) scripts/check_macro_power.py --min-mw 3.0 $(FECO_SIGNOFF_DIR)/power/instances.tsv

# The ECO's configuration includes the same limits and names the same bumps as the release's
feco_check_ir:
	$(MAKE) --no-print-directory check_ir IR_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
	  IR_POWER=$(FECO_SIGNOFF_DIR)/power/instances.tsv IR_CHECK_DIR=$(FECO)/ir_check

# Scan shift through every chain of the ECO'd netlist, with the chain order that the ECO stage wrote
.PHONY: feco_scan_shift
feco_scan_shift: $(FECO_FINAL_DIR)/d2d_bridge.v $(FECO_PATCH_DIR)/scan_chains.tsv
	$(MAKE) --no-print-directory scan_shift NETLIST=$(FECO_FINAL_DIR)/d2d_bridge.v \
	  SCAN_CHAINS=$(FECO_PATCH_DIR)/scan_chains.tsv SIM_DIR=$(FECO)/sim

# The withdrawn-request and reset-overlap sweeps over the whole flush at fabric clocks of 100 to
# 300 MHz, in Verilator, with the patched bench on the patched RTL, or on the RTL of the git
# revision WITHDRAW_RTL (make feco_withdraw_sweep WITHDRAW_RTL=v1.1 for the released RTL)
WITHDRAW_RTL ?=
WITHDRAW_JOBS ?= 4

.PHONY: feco_withdraw_sweep
feco_withdraw_sweep: $(FECO_SOURCE)/sources.sha256
	$(PYTHON) scripts/withdraw_sweep.py --source $(FECO_SOURCE) --out $(FECO)/withdraw_sweep --jobs $(WITHDRAW_JOBS) \
	  $(if $(WITHDRAW_RTL),--rtl $(WITHDRAW_RTL))

# The same sweeps with the 1.6 GHz grade's design description (flow/grade.mk), so that every run
# gets its 625 ps link period and the edge-aligned periods follow that period. The grade's rules
# are read after this file, so the description is made by a call and not named as a prerequisite.
.PHONY: grade_withdraw_sweep
grade_withdraw_sweep: $(FECO_SOURCE)/sources.sha256
	$(MAKE) --no-print-directory grade_design
	$(PYTHON) scripts/withdraw_sweep.py --source $(FECO_SOURCE) --design $(GRADE_DESIGN) \
	  --out $(GRADE_BUILD)/withdraw_sweep --jobs $(WITHDRAW_JOBS) $(if $(WITHDRAW_RTL),--rtl $(WITHDRAW_RTL))
