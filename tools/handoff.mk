# Hand-off views by laypnr from a routed database: make handoff IN_DB=...
#
# Each mode and corner's timing model is written in a session of its own, all from the hand-off
# SPEF that the Makefile extracts with OpenROAD.

IN_DB ?= $(BUILD)/eco/d2d_bridge.odb
HANDOFF_DIR ?= $(BUILD)/handoff
# The final stage whose DEF, SPEF and GDS the views come from
HANDOFF_FINAL_DIR ?= $(FINAL_DIR)
SDC_HANDOFF ?= constraints/d2d_bridge.handoff.sdc
SDC_HANDOFF_SHIFT ?= constraints/d2d_bridge.handoff_shift.sdc
HANDOFF_ENV = $(LAYOUT_ENV) IN_DB=$(IN_DB) VIEW_DIR=$(HANDOFF_DIR)
HANDOFF_INPUTS := $(call content,$(IN_DB) flow/handoff.tcl flow/settings.tcl $(SDC_HANDOFF) $(SDC_HANDOFF_SHIFT) $(SDC_FILES))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/d2d_bridge_ss.lib $(HANDOFF_DIR)/d2d_bridge_ff.lib \
	  $(HANDOFF_DIR)/d2d_bridge_shift_ss.lib $(HANDOFF_DIR)/d2d_bridge_shift_ff.lib $(HANDOFF_FINAL_DIR)/d2d_bridge.gds \
	  $(HANDOFF_DIR)/d2d_bridge_func.sdc $(HANDOFF_DIR)/d2d_bridge_shift.sdc
	cp $(HANDOFF_FINAL_DIR)/d2d_bridge.gds $(HANDOFF_DIR)/d2d_bridge.gds
	ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/d2d_bridge_ss.lib: $(call content,$(HANDOFF_DIR)/d2d_bridge.spef) $(HANDOFF_INPUTS)
	$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/ss,$(HANDOFF_ENV) MODE=func CORNER=ss SDC_HANDOFF=$(SDC_HANDOFF))
	grep '^handoff:' $(HANDOFF_DIR)/ss/stage.log

$(HANDOFF_DIR)/d2d_bridge_ff.lib: $(HANDOFF_DIR)/d2d_bridge_ss.lib $(HANDOFF_INPUTS)
	$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/ff,$(HANDOFF_ENV) MODE=func CORNER=ff SDC_HANDOFF=$(SDC_HANDOFF))
	grep '^handoff:' $(HANDOFF_DIR)/ff/stage.log

# Scan shift, for the tester's paths at the top
$(HANDOFF_DIR)/d2d_bridge_shift_%.lib: $(HANDOFF_DIR)/d2d_bridge_ss.lib $(HANDOFF_INPUTS)
	$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/shift_$*,$(HANDOFF_ENV) MODE=shift CORNER=$* SDC_HANDOFF=$(SDC_HANDOFF_SHIFT))
	grep '^handoff:' $(HANDOFF_DIR)/shift_$*/stage.log

# Constraints by mode, written from the layout's own SDC on the extracted block, in OpenROAD from
# the final DEF. The port budgets' reference register is chosen by the sign-off's helper, which in a
# laypnr session picked a clk_fab register 26 ps before the mean arrival on the 1.6 GHz grade, so
# that the hand-off SDC read s_axi_rdata[24] at -9.1 ps against the sign-off's +30.6 ps (run
# handoff-grade-1); in OpenROAD it takes the sign-off's own branch.
$(HANDOFF_DIR)/d2d_bridge_%.sdc: $(HANDOFF_DIR)/d2d_bridge_ss.lib $(call content,flow/handoff_sdc.tcl $(HANDOFF_FINAL_DIR)/d2d_bridge.def)
	mkdir -p $(HANDOFF_DIR)/sdc_$*
	env STAGE_DIR=$(HANDOFF_DIR)/sdc_$* $(LAYOUT_ENV) DEF=$(HANDOFF_FINAL_DIR)/d2d_bridge.def VIEW_DIR=$(HANDOFF_DIR) MODE=$* \
	  SDC_MODE=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
	  openroad -threads $(THREADS) -no_splash -no_init -exit -log $(HANDOFF_DIR)/sdc_$*/stage.log flow/handoff_sdc.tcl \
	  > /dev/null 2>&1 || (tail -30 $(HANDOFF_DIR)/sdc_$*/stage.log; exit 1)
	grep '^handoff:' $(HANDOFF_DIR)/sdc_$*/stage.log
