# THE 1.5 GHZ GRADE
# The block's function built again from RTL at a core period of 666.6 ps, on
# the same die, pins and abstract, in a build folder of its own. The grade's
# stages are the block's rules run by a make of their own with the grade's
# design description, constraints, settings and scripts, which place the
# spare cells with the logic. The level built is release 1.5's grade; release
# 1.4's (rinjani_pke_1500) lacks the crossing patches. The 1.35 GHz block of
# release 1.5 is built by the same rules with its own level name, patches and
# constraints (mk/release_1_5.mk).
GRADE := rinjani_pke_1500
GRADE_LEVEL ?= $(GRADE)_eco1
GRADE_BUILD := build/flow/$(GRADE_LEVEL)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_JSON := designs/$(GRADE_LEVEL).json
GRADE_FUNC_SDC ?= constraints/$(GRADE)_func.sdc
GRADE_SHIFT_SDC ?= constraints/$(GRADE)_shift.sdc
GRADE_FLOW_SDC ?= constraints/$(GRADE)_flow.sdc
GRADE_VIEW_SDC_PREFIX ?= constraints/$(GRADE)
GRADE_RELEASE_VIEWS ?= views_1500_1.5

# SOURCES
# The RTL copy takes ECO 1's patches, then ECO 3's, then the grade's own under
# grade/, which no release's rule matches, then the crossing patches of
# release 1.5.
GRADE_PATCHES ?= $(sort $(wildcard grade/*.patch))
CROSSING_PATCHES := $(sort $(wildcard eco/crossing_reset/*.patch))
GRADE_ALL_PATCHES = $(ECO1_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES) $(CROSSING_PATCHES)
$(GRADE_SRC)/inputs.sha: FORCE
	$(call stamp,$(GRADE_LEVEL) sources,$(RTL_FILES) $(sort $(wildcard tb/*)) $(GRADE_ALL_PATCHES),,NONE)
$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_ALL_PATCHES); do patch -s --no-backup-if-mismatch -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@
grade-src: $(GRADE_SRC)/applied
.PHONY: grade-src

# TRIAL AT THE REAL CLOCK
# Release 1.3's RTL (the twice-patched copy) with the grade's constraints,
# through synthesis, floorplan and placement with the block's own settings
# and scripts, before any change for speed.
GRADE_TRIAL_BUILD := build/flow/$(GRADE)_trial
grade-trial: eco3-src
	$(MAKE) place BUILD=$(GRADE_TRIAL_BUILD) DESIGN_JSON=designs/$(ECO3).json \
	  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC)
.PHONY: grade-trial

# PATH CLASSES
# Worst setup and hold by path class on a placed or clocked layout, with the
# SLVT share and the hold buffers behind the south, west and east inputs.
# $(1): DEF, $(2): report, $(3): 1 after the clock tree.
define path_classes
	FLOW_IN=$(1) CLASSES_OUT=$(2) CLASSES_PROPAGATED=$(3) FLOW_SDC=$(GRADE_FUNC_SDC) \
	  $(call layout,scripts/path_classes.tcl,$(2:.rpt=.log))
endef
grade-trial-classes:
	$(call path_classes,$(GRADE_TRIAL_BUILD)/place/place.def,$(GRADE_TRIAL_BUILD)/place/classes.rpt,0)
	cat $(GRADE_TRIAL_BUILD)/place/classes.rpt
.PHONY: grade-trial-classes

# STAGES
# The block's stage rules with the grade's inputs, in the grade's folder.
# Placement and the clock tree have scripts of their own, which build the
# spare cells in; routing and the ECO stage are the block's.
GRADE_LEAK_PRICE ?= 0.15
GRADE_FLOW_COMMON = $(subst $(FUNC_SDC),$(GRADE_FLOW_SDC) $(GRADE_FUNC_SDC),$(FLOW_COMMON)) flow/grade/setup.tcl \
  flow/grade/settings.tcl flow/grade/keep_spares.tcl
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_JSON) FUNC_SDC=$(GRADE_FLOW_SDC) \
  SYNTH_EXTRA_INPUTS=$(GRADE_FUNC_SDC) \
  SHIFT_SDC=$(GRADE_SHIFT_SDC) SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) FLOW_DIR=flow/grade \
  FLOW_COMMON='$(GRADE_FLOW_COMMON)' \
  PLACE_TCL=flow/grade/place.tcl PLACE_EXTRA_SCRIPTS='$(GRADE_PLACE_SCRIPTS)' \
  CTS_TCL=flow/cts_repairs.tcl CTS_EXTRA_SCRIPTS='$(GRADE_CTS_SCRIPTS)' \
  ECO_TCL=flow/eco_port_clocks.tcl ECO_EXTRA_SCRIPTS=flow/eco.tcl \
  GDS_DEF=$(GRADE_BUILD)/eco/final.def VIEW_DEF=$(GRADE_BUILD)/eco/final.def VIEW_SDC_PREFIX=$(GRADE_VIEW_SDC_PREFIX)
GRADE_PLACE_SCRIPTS := flow/grade/spares.tcl scripts/grade_spare_plan.py scripts/spare_rules.py scripts/spare_plan.py
GRADE_CTS_SCRIPTS := flow/grade/cts.tcl scripts/check_grade_spares.py scripts/check_spares.py scripts/spare_rules.py flow/cts.tcl flow/grade/port_hold.tcl flow/grade/spare_clocks.tcl flow/grade/port_gates.tcl \
  flow/grade/clock_buffer_straps.tcl
grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco: grade-%: grade-src
	$(GRADE_MAKE) $*

# The views and GDS read the final layout with the block's view scripts and
# the functional SDC without the stages' spectrum margin, as do the checks.
GRADE_SIGNOFF_MAKE = $(GRADE_MAKE) FLOW_SDC=$(GRADE_FUNC_SDC) MODE_SDC_func=$(GRADE_FUNC_SDC) FLOW_DIR=flow
grade-gds grade-views: grade-%: grade-eco
	$(GRADE_SIGNOFF_MAKE) $(subst grade-,,$@)
.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-gds grade-views
grade-classes:
	$(call path_classes,$(GRADE_BUILD)/place/place.def,$(GRADE_BUILD)/place/classes.rpt,0)
	$(call path_classes,$(GRADE_BUILD)/cts/cts.def,$(GRADE_BUILD)/cts/classes.rpt,1)
	cat $(GRADE_BUILD)/place/classes.rpt $(GRADE_BUILD)/cts/classes.rpt
.PHONY: grade-classes

# VIEWS AND RELEASE
# The hand-off views are built from the ECO stage's layout with the grade's
# SDC. The LEF must equal release 1.0's, and the pin order keeps release
# 1.0's places with the grade's budgets. The views that the chip reads by
# name are committed under views_1500_1.5/, and the GDS, netlists and SPEF are
# copied beside them by make grade-handoff.
GRADE_VIEWS := $(GRADE_BUILD)/views
GRADE_RELEASED_VIEWS := $(DESIGN).lef $(DESIGN).pins $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) $(DESIGN)_spares.csv
GRADE_HANDOFF_VIEWS := $(DESIGN).v $(DESIGN)_pg.v $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef)
grade-spare-list: $(GRADE_VIEWS)/$(DESIGN)_spares.csv
.PHONY: grade-spare-list
grade-release-views: grade-views $(GRADE_VIEWS)/$(DESIGN)_spares.csv
	mkdir -p $(GRADE_RELEASE_VIEWS)
	cp $(addprefix $(GRADE_VIEWS)/,$(GRADE_RELEASED_VIEWS)) $(GRADE_RELEASE_VIEWS)/
grade-handoff: grade-release-views grade-gds
	cp $(addprefix $(GRADE_VIEWS)/,$(GRADE_HANDOFF_VIEWS)) $(GRADE_BUILD)/gds/$(DESIGN).gds $(GRADE_RELEASE_VIEWS)/
.PHONY: grade-release-views grade-handoff

# CHECKS
# The block's own checks on the grade's final layout, with its RTL copy and
# constraints.
GRADE_CHECK_DIR := build/checks/$(GRADE_LEVEL)
# Each check's must-fail case reads the same build.
grade-checks: grade-src
	$(GRADE_SIGNOFF_MAKE) -k check-floorplan test-check-floorplan check-clock-tree test-check-clock-tree \
	  check-vt-mix test-check-vt-mix check-utilization test-check-utilization check-scan-shift test-check-scan-shift \
	  check-reset-x test-check-reset-x \
	  CHECK_LAYOUT=$(GRADE_BUILD)/eco CHECK_FLOORPLAN_DEF=$(GRADE_BUILD)/eco/final.def CHECKS=$(GRADE_CHECK_DIR)
check-grade-flow: grade-src
	$(GRADE_SIGNOFF_MAKE) check-flow CHECK_FLOW_DEF=$(GRADE_BUILD)/eco/final.def CHECK_FLOW_ROUTE_LOG=$(GRADE_BUILD)/eco/eco.log \
	  CHECK_FLOW_NAME=$(GRADE_LEVEL) CHECK_FLOW_OUT=$(GRADE_BUILD)/check_flow
test-check-grade-flow: grade-src
	$(GRADE_SIGNOFF_MAKE) test-check-flow
.PHONY: grade-checks check-grade-flow test-check-grade-flow

# SIGN-OFF
SIGNOFF_LEVELS += $(GRADE_LEVEL)
signoff-build-$(GRADE_LEVEL): grade-src grade-eco grade-gds grade-views $(GRADE_VIEWS)/$(DESIGN)_spares.csv macro-power-views
.PHONY: signoff-build-$(GRADE_LEVEL)
GRADE_SIGNOFF_CHECKS = grade-checks check-grade-flow test-check-grade-flow check-grade-spares test-check-grade-spares \
  check-grade-spectrum-margin test-check-grade-spectrum-margin check-grade-pin-order test-check-grade-pin-order

# PICTURE
GRADE_PICTURE ?= runs/grade_1_5_layout.png
grade-picture: $(GRADE_BUILD)/eco/final.def $(GRADE_VIEWS)/$(DESIGN)_spares.csv
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py --level block --def $< --lef $(PICTURE_LEFS) $(MACRO_LEFS) \
	  --mark-cells $$(awk -F, 'NR > 1 { print $$1 }' $(GRADE_VIEWS)/$(DESIGN)_spares.csv) \
	  --mark-label 'spare cells' --mark-pixels 3 --png $(GRADE_PICTURE) > $(PICTURES)/$(GRADE_LEVEL)_layout.log
.PHONY: grade-picture
