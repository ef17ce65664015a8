# Static drop of the routed block from the bumps, solved by laypnr, and its split by grid layer.
# The instance power is the sign-off's IR workload; each group run makes one layer group ideal.

IR_DIR ?= $(BUILD)/ir_layers
IR_DB ?= $(SHIFT_DIR)/d2d_bridge.odb
IR_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_POINTS ?=
# The configuration whose limits and bumps the solve takes
IR_CONFIG ?= signoff/d2d_bridge.toml
IR_MACRO_POWER = $(shell $(PYTHON) scripts/ir_layers.py macro_power $(IR_CONFIG))
IR_GROUPS = base $(shell $(PYTHON) scripts/ir_layers.py table - --groups | cut -f1)

.PHONY: ir_layers
ir_layers:
	rm -rf $(IR_DIR)
	@set -e; for group in $(IR_GROUPS); do \
	  layers=$$($(PYTHON) scripts/ir_layers.py table - --groups | awk -F'\t' -v g=$$group '$$1 == g {print $$2}'); \
	  for net in VDD VSS; do \
	    mkdir -p $(IR_DIR)/$$group; \
	    env STAGE_DIR=$(IR_DIR)/$$group IR_NET=$$net IR_POWER=$(IR_POWER) IR_SHORT="$$layers" IN_DB=$(IR_DB) \
	      IR_MACRO_POWER="$(IR_MACRO_POWER)" \
	      IR_SOURCES="$$($(PYTHON) scripts/ir_layers.py sources $(IR_CONFIG) $$net)" \
	      $(PNR) -log $(IR_DIR)/$$group/$$net.log tools/ir_layers.tcl > /dev/null 2>&1 \
	      || (tail -5 $(IR_DIR)/$$group/$$net.log; exit 1); \
	  done; \
	done
	grep -H 'Percentage drop' $(IR_DIR)/base/*.log
	$(PYTHON) scripts/ir_layers.py table $(IR_DIR) $(addprefix --point ,$(IR_POINTS)) | tee $(IR_DIR)/split.tsv

# The drop as drawn, held to the specification's 3%
IR_CHECK_DIR ?= $(BUILD)/ir_check

.PHONY: check_ir
check_ir:
	rm -rf $(IR_CHECK_DIR)
	mkdir -p $(IR_CHECK_DIR)/base
	@set -e; for net in VDD VSS; do \
	  env STAGE_DIR=$(IR_CHECK_DIR)/base IR_NET=$$net IR_POWER=$(IR_POWER) IN_DB=$(IR_DB) \
	    IR_MACRO_POWER="$(IR_MACRO_POWER)" \
	    IR_SOURCES="$$($(PYTHON) scripts/ir_layers.py sources $(IR_CONFIG) $$net)" \
	    $(PNR) -log $(IR_CHECK_DIR)/base/$$net.log tools/ir_layers.tcl > /dev/null 2>&1 \
	    || (tail -5 $(IR_CHECK_DIR)/base/$$net.log; exit 1); \
	done
	$(PYTHON) scripts/ir_layers.py check $(IR_CHECK_DIR)
