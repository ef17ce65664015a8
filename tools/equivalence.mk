# Equivalence of a netlist of the flow with the RTL, by eqcheck: make equivalence NETLIST=...
#
# The reference is the RTL as gatesyn writes it for a check, and the stages of the synthesis
# run guide the search. scan_out leaves both designs, since the RTL ties it low until the
# chains are stitched. eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with every input copied one level below it.

EQCHECK := eqcheck
NETLIST ?= $(BUILD)/final/d2d_bridge.v
# A functional ECO passes its own reference and synthesis run: make feco_equivalence
EQUIVALENCE_REF ?= $(BUILD)/equivalence/reference/d2d_bridge.ref.v
EQUIVALENCE_SYNTH ?= $(SYNTH_DIR)
EQUIVALENCE_DIR ?= $(BUILD)/equivalence/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_REF_LIBS := $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/fakeregfile_128x64.lib $(EQUIVALENCE_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: equivalence
equivalence: $(EQUIVALENCE_REF) $(EQUIVALENCE_SYNTH)/d2d_bridge.v $(NETLIST) tools/equivalence.yaml tools/remove_ports.py
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(EQUIVALENCE_REF) $(EQUIVALENCE_REF).boxes $(EQUIVALENCE_DIR)/in/
	cp -r $(EQUIVALENCE_SYNTH)/stages $(EQUIVALENCE_DIR)/in/stages
	$(PYTHON) tools/remove_ports.py --top d2d_bridge --port scan_out $(NETLIST) $(EQUIVALENCE_DIR)/in/d2d_bridge.v
	sed -e 's|@LIB_DIR@|$(EQUIVALENCE_LIB_DIR)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml \
	  > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIVALENCE_DIR))" && { \
	  $(MEASURE) -o resources.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  grep -o '"compare_points_compared": *[0-9]*' report.json || true; \
	  cat resources.txt; exit $$status; }

# Reference: the clock gate cell and the macros stay cells of their Liberty, so the macros are
# compared at their pins
define write_reference
	mkdir -p $(dir $(1))
	$(SYNTH) ref --top d2d_bridge $(addprefix --lib ,$(EQUIVALENCE_REF_LIBS)) --remove-port scan_out \
	  --findings $(1).findings --threads $(THREADS) -o $(1) $(2) > $(1).log 2>&1 || (cat $(1).log; exit 1)
endef

$(BUILD)/equivalence/reference/d2d_bridge.ref.v: $(call content,$(RTL_FILES) tools/equivalence.mk)
	$(call write_reference,$@,$(RTL_FILES))

# The ECO's final netlist against its patched RTL, guided by the stages of the ECO's own synthesis
FECO_EQUIVALENCE_REF := $(FECO)/equivalence/reference/d2d_bridge.ref.v

$(FECO_EQUIVALENCE_REF): $(call content,$(FECO_SOURCE)/sources.sha256 tools/equivalence.mk)
	$(call write_reference,$@,$(FECO_RTL_FILES))

.PHONY: feco_equivalence
feco_equivalence: $(FECO_EQUIVALENCE_REF) $(FECO_SYNTH_DIR)/d2d_bridge.v $(FECO_FINAL_DIR)/d2d_bridge.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(FECO_FINAL_DIR)/d2d_bridge.v EQUIVALENCE_REF=$(FECO_EQUIVALENCE_REF) \
	  EQUIVALENCE_SYNTH=$(FECO_SYNTH_DIR) EQUIVALENCE_DIR=$(FECO)/equivalence/final

# The ECO's final netlist against the patched synthesized netlist, with registers paired by name.
# It proves every net that the ECO stage reused, and runs after the ECO's final stage.
FECO_PAIRED_DIR := $(FECO)/equivalence/paired

.PHONY: feco_paired_equivalence
feco: feco_paired_equivalence
feco_paired_equivalence: $(FECO_PAIRED_DIR)/verdict.txt

$(FECO_PAIRED_DIR)/verdict.txt: $(call content,$(FECO_SYNTH_DIR)/d2d_bridge.v $(FECO_FINAL_DIR)/d2d_bridge.v \
    tools/equivalence_paired.yaml tools/remove_ports.py)
	rm -rf $(FECO_PAIRED_DIR)
	mkdir -p $(FECO_PAIRED_DIR)/in
	$(PYTHON) tools/remove_ports.py --top d2d_bridge --port scan_out $(FECO_SYNTH_DIR)/d2d_bridge.v $(FECO_PAIRED_DIR)/in/golden.v
	$(PYTHON) tools/remove_ports.py --top d2d_bridge --port scan_out $(FECO_FINAL_DIR)/d2d_bridge.v $(FECO_PAIRED_DIR)/in/d2d_bridge.v
	sed -e 's|@LIB_DIR@|$(EQUIVALENCE_LIB_DIR)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence_paired.yaml \
	  > $(FECO_PAIRED_DIR)/job.yaml
	cd "$$(readlink -f $(FECO_PAIRED_DIR))" && { \
	  $(MEASURE) -o resources.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; cat resources.txt; \
	  if [ $$status -eq 0 ]; then grep -h 'Verdict' eqcheck.out > verdict.txt.new; fi; exit $$status; }
	mv $(FECO_PAIRED_DIR)/verdict.txt.new $@

# A configuration mended by a functional ECO on its own layout (the 1.6 GHz grade): its final
# netlist against the ECO's synthesized netlist, register by register, as for release 1.2
PAIRED_DIR := $(BUILD)/equivalence/paired
.PHONY: paired_equivalence
paired_equivalence: $(ECO_SYNTH_DIR)/d2d_bridge.v $(FINAL_DIR)/d2d_bridge.v tools/equivalence_paired.yaml tools/remove_ports.py
	rm -rf $(PAIRED_DIR)
	mkdir -p $(PAIRED_DIR)/in
	$(PYTHON) tools/remove_ports.py --top d2d_bridge --port scan_out $(ECO_SYNTH_DIR)/d2d_bridge.v $(PAIRED_DIR)/in/golden.v
	$(PYTHON) tools/remove_ports.py --top d2d_bridge --port scan_out $(FINAL_DIR)/d2d_bridge.v $(PAIRED_DIR)/in/d2d_bridge.v
	sed -e 's|@LIB_DIR@|$(EQUIVALENCE_LIB_DIR)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence_paired.yaml \
	  > $(PAIRED_DIR)/job.yaml
	cd "$$(readlink -f $(PAIRED_DIR))" && { \
	  $(MEASURE) -o resources.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; cat resources.txt; exit $$status; }
