# The 1.6 GHz grade: release 1.2's function, synthesized and laid out again at a 625 ps link clock
#
# The grade is laid out on the flush patch's sources alone, as released (release 1.3), in a build
# folder of its own. Every stage of the Makefile runs again there with the grade's constraints, which
# name the grade before they read the common ones, and with CLOCK_GRADE in the layout's environment.
# Its ECO stage repairs on OpenROAD's extraction of the routed block, the sign-off's, since the
# router's own reads 9% more capacitance (run corr-1). The later patches of eco/ then go in as a
# functional ECO on that routed database, as for release 1.2, so that the released timing stays: a
# new layout of the mended RTL missed setup by 14.2 ps on the RX CRC (run grade-6).

GRADE := 1600
GRADE_BUILD := build/d2d_bridge_$(GRADE)
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_SIGNOFF_DIR := build/signoff/d2d_bridge_$(GRADE)
GRADE_CONFIG := signoff/d2d_bridge_$(GRADE).toml
GRADE_BASE_PATCHES := eco/flush_wait.patch
GRADE_BASE_SOURCE := $(GRADE_BUILD)/base_src
# Read when a recipe runs, after the copy exists
GRADE_BASE_RTL_FILES = $(GRADE_BASE_SOURCE)/rtl/d2d_pkg.sv \
  $(filter-out %/d2d_pkg.sv,$(sort $(shell ls $(GRADE_BASE_SOURCE)/rtl/*.sv)))
GRADE_VARS = BUILD=$(GRADE_BUILD) CLOCK_GRADE=$(GRADE) ECO_EXTRACTION=openroad \
  SDC_FUNC=constraints/d2d_bridge_$(GRADE).func.sdc SDC_SHIFT=constraints/d2d_bridge_$(GRADE).shift.sdc \
  SDC_HANDOFF=constraints/d2d_bridge_$(GRADE).handoff.sdc SDC_HANDOFF_SHIFT=constraints/d2d_bridge_$(GRADE).handoff_shift.sdc \
  "RTL_FILES=$(FECO_RTL_FILES)" "BASE_RTL_FILES=$(GRADE_BASE_RTL_FILES)" FUNCTIONAL_ECO=1 \
  SCAN_CHAINS=$(GRADE_BUILD)/eco_patch/scan_chains.tsv IR_DB=$(GRADE_BUILD)/eco_patch_shift/d2d_bridge.odb \
  EQUIVALENCE_SYNTH=$(GRADE_BUILD)/eco_synth SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) IR_CONFIG=$(GRADE_CONFIG) \
  SIM_DESIGN_JSON=$(GRADE_DESIGN) SIM_PKG=$(FECO_SOURCE)/rtl/d2d_pkg.sv MACRO_MIN_MW=3.2

.PHONY: grade_project_checks_build grade_project_checks_signoff grade grade_design grade_stage grade_signoff_run grade_release_run grade_project_checks grade_compare_views \
  grade_clean

# The grade's design description: the patched copy's, with the link clock of the grade
grade_design: $(GRADE_DESIGN) $(GRADE_BASE_SOURCE)/sources.sha256

$(GRADE_DESIGN): $(call content,$(FECO_SOURCE)/sources.sha256 constraints/clock_periods.tcl scripts/grade_design.py)
	mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --periods constraints/clock_periods.tcl --grade $(GRADE) \
	  $(FECO_SOURCE)/design.json $@

# The released grade's sources: the flush patch alone
$(GRADE_BASE_SOURCE)/sources.sha256: $(call content,$(FECO_RELEASED) $(GRADE_BASE_PATCHES))
	rm -rf $(GRADE_BASE_SOURCE).new
	mkdir -p $(GRADE_BASE_SOURCE).new/tests
	cp -r rtl tb design.json $(GRADE_BASE_SOURCE).new/
	cp -r tests/cases $(GRADE_BASE_SOURCE).new/tests/
	for patch in $(GRADE_BASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_BASE_SOURCE).new < $$patch || exit 1; done
	cd $(GRADE_BASE_SOURCE).new && find rtl tb tests design.json -type f | sort | xargs sha256sum > ../base_src.sha256.new
	rm -rf $(GRADE_BASE_SOURCE)
	mv $(GRADE_BASE_SOURCE).new $(GRADE_BASE_SOURCE)
	mv $(GRADE_BUILD)/base_src.sha256.new $@

# Synthesis to GDS, the pictures and the hand-off views of the grade
grade: grade_design
	$(MAKE) --no-print-directory $(GRADE_VARS) gds picture picture_glance handoff paired_equivalence

# One stage or target of the grade, while working: make grade_stage STAGE=place
grade_stage: grade_design
	$(MAKE) --no-print-directory $(GRADE_VARS) $(STAGE)

grade_signoff_run:
	signoff run $(GRADE_CONFIG) -j 8 --out $(GRADE_SIGNOFF_DIR) --record

grade_release_run:
	signoff run $(GRADE_CONFIG) -j 8 --release --out build/signoff/d2d_bridge_$(GRADE)_release

# The project's own checks on the grade, as project-checks runs them on the release, and its timing
# models against release 1.2's
grade_project_checks: grade_project_checks_build grade_project_checks_signoff

grade_project_checks_build: grade_design
	@status=0; \
	  $(MAKE) --no-print-directory $(GRADE_VARS) project-checks-build || status=1; \
	  $(MAKE) --no-print-directory $(GRADE_VARS) paired_equivalence || { echo "project check failed: paired_equivalence"; status=1; }; \
	  $(MAKE) --no-print-directory grade_compare_views || { echo "project check failed: grade_compare_views"; status=1; }; \
	  exit $$status

grade_project_checks_signoff: grade_design
	$(MAKE) --no-print-directory $(GRADE_VARS) project-checks-signoff

grade_compare_views:
	@status=0; for view in ss ff shift_ss shift_ff; do \
	  echo "d2d_bridge_$$view.lib:"; \
	  $(PYTHON) scripts/compare_views.py $(FECO)/handoff/d2d_bridge_$$view.lib $(GRADE_BUILD)/handoff/d2d_bridge_$$view.lib \
	    || status=1; \
	done; exit $$status

grade_clean:
	rm -rf $(GRADE_BUILD)

# CI: the grade's flow through detailed routing with its routed checks, and equivalence of its
# final netlist with the patched RTL
.PHONY: ci-grade
ci-grade: grade_design
	$(MAKE) --no-print-directory $(GRADE_VARS) check_routed
	$(MAKE) --no-print-directory $(GRADE_VARS) equivalence
