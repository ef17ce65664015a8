# Functional ECO on the released routed database
#
# The patches in eco/ are applied in name order to a copy of the released sources. The copy is
# synthesized as the release is, and flow/functional_eco.tcl puts the changed logic into the
# release's last routed database. Repair, extraction and GDS then run as in the release.
# A patch is written again from its branch with
#   git diff main BRANCH -- rtl tb tests/cases design.json > eco/NAME.patch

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
FECO_LAYOUT_ENV = NETLIST=$(FECO_SYNTH_DIR)/d2d_bridge.v SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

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

$(FECO_FINAL_DIR)/timing.rpt: $(call content,$(FECO_FINAL_DIR)/d2d_bridge.spef flow/timing.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	$(call run_layout,flow/timing.tcl,$(FECO_FINAL_DIR)/timing,$(FECO_LAYOUT_ENV) IN_DB=$(FECO_SHIFT_DIR)/d2d_bridge.odb \
	  SPEF=$(FECO_FINAL_DIR)/d2d_bridge.spef)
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

# The whole sign-off of the ECO'd block, by its own configuration
feco_signoff_run:
	signoff run signoff/d2d_bridge_feco.toml -j 8 --out build/signoff/d2d_bridge_feco --record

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
