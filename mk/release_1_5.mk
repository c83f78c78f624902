# RELEASE 1.5: CROSSING WORDS HELD THROUGH A ONE-SIDED RESET
# Both grades are built again from RTL with the patches in eco/crossing_reset/
# and the spares placed with the logic, on release 1.0's die, pins and
# abstract. The 1.5 GHz grade is the grade's level of mk/grade.mk. The
# 1.35 GHz block, the product of record, is built by the same rules with its
# own level name, constraints and views, and without the grade's readiness
# patch.
ECO4 := rinjani_pke_eco4
ECO4_BUILD := build/flow/$(ECO4)
ECO4_VIEWS := $(ECO4_BUILD)/views
ECO4_AS_GRADE := GRADE_LEVEL=$(ECO4) GRADE_PATCHES= GRADE_FUNC_SDC=constraints/$(DESIGN)_func.sdc \
  GRADE_SHIFT_SDC=constraints/$(DESIGN)_shift.sdc GRADE_FLOW_SDC=constraints/$(ECO4)_flow.sdc \
  GRADE_VIEW_SDC_PREFIX=constraints/$(DESIGN) GRADE_RELEASE_VIEWS=views_1.5 GRADE_PICTURE=runs/eco4_layout.png

ECO4_STEPS := src synth floorplan place cts route eco gds views spare-list release-views handoff checks classes picture
ECO4_CHECK_STEPS := flow spares spectrum-margin
$(addprefix eco4-,$(ECO4_STEPS)): eco4-%:
	$(MAKE) grade-$* $(ECO4_AS_GRADE)
$(addprefix check-eco4-,$(ECO4_CHECK_STEPS)) $(addprefix test-check-eco4-,flow spares): %:
	$(MAKE) $(subst eco4,grade,$*) $(ECO4_AS_GRADE)
.PHONY: $(addprefix eco4-,$(ECO4_STEPS)) $(addprefix check-eco4-,$(ECO4_CHECK_STEPS)) $(addprefix test-check-eco4-,flow spares)

SIGNOFF_LEVELS += $(ECO4)
signoff-build-$(ECO4): eco4-src eco4-eco eco4-gds eco4-views eco4-spare-list macro-power-views
.PHONY: signoff-build-$(ECO4)
ECO4_SIGNOFF_CHECKS := eco4-checks check-eco4-flow test-check-eco4-flow check-eco4-spares test-check-eco4-spares \
  check-eco4-spectrum-margin

# THE 1.35 GHZ PAIR
# The pair keeps its layout, since the block's LEF and pin order are release
# 1.0's, and is streamed again with the block's GDS.
ECO4_PAIR_BUILD := build/flow/$(PAIR)_eco4
ECO4_PAIR_GDS := $(ECO4_PAIR_BUILD)/gds
$(eval $(call pair_gds_rule,$(ECO4_PAIR_GDS),$(ECO4_BUILD)/gds/$(DESIGN).gds))
eco4-pair-gds: $(ECO4_PAIR_GDS)/$(PAIR).gds
.PHONY: eco4-pair-gds

SIGNOFF_LEVELS += $(PAIR)-1.5
SIGNOFF_CONFIG_$(PAIR)-1.5 := signoff/$(PAIR).toml
SIGNOFF_ARGS_$(PAIR)-1.5 := -D release=1.5 -D design=designs/$(PAIR)_eco4.json -D block_views=views_1.5 \
  -D block_build=$(ECO4_BUILD) -D block_report=build/signoff/$(ECO4)/report.json \
  -D pair_gds=$(ECO4_PAIR_GDS)/$(PAIR).gds
signoff-build-$(PAIR)-1.5: eco4-src eco4-gds eco4-pair-gds
.PHONY: signoff-build-$(PAIR)-1.5

# The pair's checks with the block's views and power. The power is the
# figure of the block's own sign-off run, read when the check runs, so the
# check fails if that run has not been made.
signoff_power_mw = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1))
ECO4_BLOCK_MW = $(call signoff_power_mw,build/signoff/$(ECO4)/report.json)
check-eco4-flat-timing:
	$(MAKE) check-flat-timing FLAT_VIEWS=$(ECO4_VIEWS) FLAT=$(ECO4_PAIR_BUILD)/flat
check-eco4-pin-partners:
	$(MAKE) check-pin-partners PIN_PARTNER_LEF=$(ECO4_VIEWS)/$(DESIGN).lef PIN_PARTNER_DEF=$(ECO4_BUILD)/eco/final.def
check-eco4-pair-grid-drop: $(PAIR_ROUTE)/final.def
	$(MAKE) check-pair-grid-drop PAIR_BLOCK_MW=$(ECO4_BLOCK_MW)
.PHONY: check-eco4-flat-timing check-eco4-pin-partners check-eco4-pair-grid-drop
ECO4_PAIR_CHECKS := check-eco4-flat-timing test-check-flat-timing check-eco4-pin-partners test-check-pin-partners \
  check-pair-route test-check-pair-route check-pair-pin-partners test-check-pair-pin-partners \
  check-eco4-pair-grid-drop test-check-pair-grid-drop

# LEVELS SIGNED OFF
# Releases 1.0 to 1.4 are built and signed off at commit db71f02, whose
# make signoff runs their ECO stages and checks.
SIGNOFF_LEVELS := $(ECO4) $(PAIR)-1.5 $(GRADE_LEVEL) $(GRADE_PAIR)

# CROSSING HOLD
# The block's bench runs its staged read under a core reset and its staged
# and configuration writes under a fabric reset, with a checker bound to the
# crossing unit that fails when a word announced by a toggle changed within
# one core period before the edge that loads it. Any path delay within the
# crossings' bound then loads the same word. The bench reads the ports alone
# and sees a staged command changed by a fabric reset only where it writes,
# so this is the check that fails on a cleared command. The must-fail case
# is each grade's RTL without the crossing RTL patch.
CROSSING_HOLD := build/checks/crossing_hold
CROSSING_HOLD_TESTS := core_reset_read fabric_reset_crossing
CROSSING_HOLD_CHECKER := tests/cases/crossing_reset/crossing_hold_check.sv
CROSSING_HOLD_PERIOD_$(ECO4) := 0.7407
CROSSING_HOLD_PERIOD_$(GRADE_LEVEL) := 0.6666
CROSSING_HOLD_BENCH := pke_model.sv pke_stimulus.sv rinjani_pke_tb.sv
crossing_hold_rtl = $(patsubst build/flow/$(1)/src/%,$(2)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'))

# $(1): level, $(2): source folder, $(3): work folder
define crossing_hold_run
	rm -rf $(3) && mkdir -p $(3) && \
	  printf '%s\n' $(CROSSING_HOLD_CHECKER) $(call crossing_hold_rtl,$(1),$(2)) $(MACRO_MODELS) \
	    tests/xprop/clock_gate_model.sv +incdir+$(2)/tb $(addprefix $(2)/tb/,$(CROSSING_HOLD_BENCH)) > $(3)/files.f && \
	  for test in $(CROSSING_HOLD_TESTS); do \
	    $(call simulate_bench,$(3)/files.f,rinjani_pke_tb,1,+test=$$test +period_ns=$(CROSSING_HOLD_PERIOD_$(1))) \
	      > $(3)/$$test.log 2>&1; status=$$?; \
	    grep -h -E '^(BENCH|CASE crossing hold)|crossing hold:' $(3)/$$test.log | head -5; \
	    test $$status = 0 && grep -qx 'BENCH PASS' $(3)/$$test.log && \
	      grep -q '^CASE crossing hold: [1-9][0-9]* loads checked$$' $(3)/$$test.log || exit 1; \
	  done
endef

# Sources of each level with every patch but the crossing RTL patch.
# $(1): level, $(2): source folder, $(3): patches
define crossing_hold_case_sources
$(CROSSING_HOLD)/$(1)/unpatched/applied: $(2)/applied
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl tb $$(@D)/
	for patch in $(filter-out eco/crossing_reset/rtl.patch,$(3)); do \
	  patch -s --no-backup-if-mismatch -p1 -d $$(@D) < $$$$patch || exit 1; done
	touch $$@
endef
ECO4_ALL_PATCHES := $(ECO1_PATCHES) $(ECO3_PATCHES) $(CROSSING_PATCHES)
$(eval $(call crossing_hold_case_sources,$(ECO4),$(ECO4_BUILD)/src,$(ECO4_ALL_PATCHES)))
ifneq ($(GRADE_LEVEL),$(ECO4))
$(eval $(call crossing_hold_case_sources,$(GRADE_LEVEL),$(GRADE_SRC),$(GRADE_ALL_PATCHES)))
endif

check-crossing-hold: eco4-src grade-src
	$(call crossing_hold_run,$(ECO4),$(ECO4_BUILD)/src,$(CROSSING_HOLD)/$(ECO4)/run)
	$(call crossing_hold_run,$(GRADE_LEVEL),$(GRADE_SRC),$(CROSSING_HOLD)/$(GRADE_LEVEL)/run)

# Each test must fail on the unpatched RTL of both grades, and name the word
# that changed.
test-check-crossing-hold: $(CROSSING_HOLD)/$(ECO4)/unpatched/applied $(CROSSING_HOLD)/$(GRADE_LEVEL)/unpatched/applied
	for level in $(ECO4) $(GRADE_LEVEL); do \
	  for test in $(CROSSING_HOLD_TESTS); do \
	    $(MAKE) --no-print-directory crossing-hold-case CROSSING_HOLD_CASE_LEVEL=$$level CROSSING_HOLD_TESTS=$$test \
	      > $(CROSSING_HOLD)/$$level/case_$$test.log 2>&1 && { echo "$$level $$test: passed on the unpatched RTL"; exit 1; }; \
	    grep -q 'crossing hold: the .* changed .* ns before the .* loaded it' $(CROSSING_HOLD)/$$level/case/$$test.log || \
	      { echo "$$level $$test: failed without naming a changed word"; exit 1; }; \
	    echo "$$level $$test: $$(grep -o -m1 'crossing hold: the .* loaded it' $(CROSSING_HOLD)/$$level/case/$$test.log)"; \
	  done; \
	done
crossing-hold-case:
	$(call crossing_hold_run,$(CROSSING_HOLD_CASE_LEVEL),$(CROSSING_HOLD)/$(CROSSING_HOLD_CASE_LEVEL)/unpatched,$(CROSSING_HOLD)/$(CROSSING_HOLD_CASE_LEVEL)/case)
.PHONY: check-crossing-hold test-check-crossing-hold crossing-hold-case

# CHECKS SIGNED OFF
SIGNOFF_CHECKS := check-crossing-hold test-check-crossing-hold $(ECO4_SIGNOFF_CHECKS) $(ECO4_PAIR_CHECKS) \
  $(GRADE_SIGNOFF_CHECKS) $(GRADE_PAIR_CHECKS)
