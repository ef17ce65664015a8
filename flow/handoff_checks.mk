# Hand-off views checked as chip integration reads them

HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/checks
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,d2d_bridge_ss.lib d2d_bridge_ff.lib d2d_bridge_shift_ss.lib \
  d2d_bridge_shift_ff.lib d2d_bridge_func.sdc d2d_bridge_shift.sdc)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Tolerances in ps. Port slacks: the flat block counts each budget from the late arrival at its
# reference register in setup and the early one in hold (19.3 ps apart at SS on route-4, about
# 20.4 on route-8), while the test top adds one mean arrival, so the model reads up to half that
# spread better. Timing: the hand-off SPEF comes from the same extraction as the sign-off's.
PORT_TOLERANCE := 12
SETUP_TOLERANCE := 10
HOLD_TOLERANCE := 2

.PHONY: check_handoff check_abstract check_handoff_ports check_handoff_timing
check_handoff: check_abstract check_handoff_ports check_handoff_timing

check_abstract: $(HANDOFF_VIEWS)
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_DIR)/d2d_bridge.lef --def $(HANDOFF_FINAL_DIR)/d2d_bridge.def \
	  --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --cell-lef $(addprefix $(KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

check_handoff_ports: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/write_handoff_top.py $(HANDOFF_DIR)/d2d_bridge.v $(HANDOFF_CHECK_DIR)/d2d_bridge_top.v
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call handoff_ports,$(mode),$(corner))))

# Arguments: mode, corner
handoff_view = $(HANDOFF_DIR)/$(if $(filter func,$(1)),d2d_bridge_$(2),d2d_bridge_$(1)_$(2)).lib

define handoff_ports
	$(call run_layout,flow/handoff_ports.tcl,$(HANDOFF_CHECK_DIR)/flat_$(1)_$(2),MODE=$(1) CORNER=$(2) VIEW=flat CLOCK_GRADE=$(CLOCK_GRADE) \
	  VIEW_NETLIST=$(HANDOFF_DIR)/d2d_bridge.v VIEW_SPEF=$(HANDOFF_DIR)/d2d_bridge.spef \
	  SDC_MODE=$(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT)))
	$(call run_layout,flow/handoff_ports.tcl,$(HANDOFF_CHECK_DIR)/model_$(1)_$(2),MODE=$(1) CORNER=$(2) VIEW=model CLOCK_GRADE=$(CLOCK_GRADE) \
	  VIEW_LEF=$(HANDOFF_DIR)/d2d_bridge.lef VIEW_LIB=$(call handoff_view,$(1),$(2)) \
	  VIEW_TOP=$(HANDOFF_CHECK_DIR)/d2d_bridge_top.v MEAN_ARRIVAL=$(HANDOFF_CHECK_DIR)/flat_$(1)_$(2)/mean_arrival.tsv)
	$(PYTHON) scripts/check_handoff_ports.py --mode $(1) --corner $(2) --tolerance $(PORT_TOLERANCE) \
	  --flat $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2)/ports.tsv --flat-ocv $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2)/ports_ocv.tsv \
	  --model $(HANDOFF_CHECK_DIR)/model_$(1)_$(2)/ports.tsv

endef

check_handoff_timing: $(HANDOFF_VIEWS)
	rm -f $(HANDOFF_CHECK_DIR)/timing_*/worst_slack.tsv
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call handoff_timing,$(mode),$(corner))))
	$(PYTHON) scripts/check_handoff_timing.py --report $(SIGNOFF_DIR)/report.json --setup-tolerance $(SETUP_TOLERANCE) \
	  --hold-tolerance $(HOLD_TOLERANCE) $(HANDOFF_CHECK_DIR)/timing_*/worst_slack.tsv

# Functional mode is timed in OpenSTA, the sign-off's timer: the layout tool read an output budget
# against its reference register 35 ps apart from it on the 1.6 GHz grade. Shift mode stays in the
# layout tool, because OpenSTA alone drops the scan flops' data checks under scan_en = 1, which the
# sign-off times (run handoff-grade-1).
define handoff_timing
	mkdir -p $(HANDOFF_CHECK_DIR)/timing_$(1)_$(2)
	$(if $(filter func,$(1)),env STAGE_DIR=$(HANDOFF_CHECK_DIR)/timing_$(1)_$(2) MODE=$(1) CORNER=$(2) \
	  VIEW_NETLIST=$(HANDOFF_DIR)/d2d_bridge.v VIEW_SPEF=$(HANDOFF_DIR)/d2d_bridge.spef \
	  VIEW_SDC=$(HANDOFF_DIR)/d2d_bridge_$(1).sdc \
	  sta -threads $(THREADS) -no_splash -no_init -exit flow/handoff_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/timing_$(1)_$(2)/stage.log 2>&1 || (tail -30 $(HANDOFF_CHECK_DIR)/timing_$(1)_$(2)/stage.log; exit 1),\
	  $(call run_layout,flow/handoff_timing.tcl,$(HANDOFF_CHECK_DIR)/timing_$(1)_$(2),MODE=$(1) CORNER=$(2) \
	  VIEW_NETLIST=$(HANDOFF_DIR)/d2d_bridge.v VIEW_SPEF=$(HANDOFF_DIR)/d2d_bridge.spef \
	  VIEW_SDC=$(HANDOFF_DIR)/d2d_bridge_$(1).sdc))
	grep '^handoff_timing:' $(HANDOFF_CHECK_DIR)/timing_$(1)_$(2)/stage.log

endef
