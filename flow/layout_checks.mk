# Layout figures that sign-off does not measure, at SS and FF, and their check

# A corner's SPEF, where one is given, replaces the estimate that PARASITICS names
IN_DB ?= $(BUILD)/final/d2d_bridge.odb
SPEF_SS ?=
SPEF_FF ?=
PARASITICS ?= global_routing
LAYOUT_REPORT_DIR ?= $(BUILD)/layout_report
LAYOUT_REPORTS = $(foreach corner,ss ff,$(addprefix $(LAYOUT_REPORT_DIR)/$(corner)/,clock.tsv hold_buffers.tsv cells.tsv))

.PHONY: layout_report check_layout
layout_report: $(LAYOUT_REPORTS)

$(LAYOUT_REPORT_DIR)/%/clock.tsv $(LAYOUT_REPORT_DIR)/%/hold_buffers.tsv $(LAYOUT_REPORT_DIR)/%/cells.tsv: \
  $(call content,$(IN_DB) $(SPEF_SS) $(SPEF_FF) flow/layout_report.tcl flow/settings.tcl $(SDC_FILES))
	rm -f $(LAYOUT_REPORT_DIR)/$*/*.tsv
	$(call run_layout,flow/layout_report.tcl,$(LAYOUT_REPORT_DIR)/$*,$(LAYOUT_ENV) IN_DB=$(IN_DB) CORNER=$* \
	  SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) PARASITICS=$(PARASITICS))
	grep '^layout:' $(LAYOUT_REPORT_DIR)/$*/stage.log

check_layout: $(LAYOUT_REPORTS)
	$(PYTHON) scripts/check_layout.py --ss $(LAYOUT_REPORT_DIR)/ss --ff $(LAYOUT_REPORT_DIR)/ff
