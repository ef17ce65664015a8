# Tool commands of the flow: synthesis by gatesyn, layout by laypnr, pictures by OpenROAD

THREADS := 8
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -no_init -exit
PICTURE := openroad -threads $(THREADS) -no_splash -no_init -exit
MEASURE := /usr/bin/time -f "%e s elapsed, %M kB peak"

# Synthesis: netlist, reports and the cell count. The sources are RTL_FILES, or the second argument.
define run_synthesis
	mkdir -p $(1)
	$(MEASURE) -o $(1)/resources.txt $(SYNTH) tools/synth.tcl $(1) $(SDC_FUNC) $(or $(2),$(RTL_FILES)) > $(1)/synth.log 2>&1 \
	  || (tail -30 $(1)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack|cpu|peak memory) ' $(1)/synth.log > $(1)/summary.txt
	cat $(1)/summary.txt $(1)/resources.txt
endef

# One layout stage: script, stage folder, then the environment it reads
define run_layout
	mkdir -p $(2)
	env STAGE_DIR=$(2) $(3) $(MEASURE) -o $(2)/resources.txt $(PNR) -log $(2)/stage.log $(1) > /dev/null 2>&1 \
	  || (tail -30 $(2)/stage.log; exit 1)
	grep -E '^(floorplan|scan|pdn|place|timing):' $(2)/stage.log || true
	cat $(2)/resources.txt
endef

# Picture of a DEF
define run_picture
	env QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) $(MEASURE) -o $(2).resources.txt $(PICTURE) flow/picture.tcl > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1)
	cat $(2).resources.txt
endef
