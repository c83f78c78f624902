DESIGN := rinjani_pke
DESIGN_JSON ?= designs/rinjani_pke.json
.DEFAULT_GOAL := flow
BUILD := build/flow/$(DESIGN)
SIGNOFF_SDC_DIR := /opt/signoff

include flow/platform.mk
include tools/tools.mk
include tools/bench.mk

# DESIGN
json = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)'))
TOP := $(call json,top)
RTL_FILES := $(call json,files)
RTL_INCLUDES := $(call json,inc)
RTL_DEFINES := $(call json,defines)
RTL_PARAMETERS ?=

FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp is rewritten only when the hash of its inputs and settings differs.
# $(4) names the sections of flow/settings.tcl that the stage reads.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; \
	  awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($(4))$$/) } keep' flow/settings.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
SYNTH := $(BUILD)/synth
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_EXTRA_INPUTS) tools/synth.tcl tools/tools.mk flow/platform.mk
$(SYNTH)/inputs.sha: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(TOP) $(RTL_PARAMETERS) $(RTL_DEFINES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE),NONE)
$(SYNTH)/synth.v: $(SYNTH)/inputs.sha
	$(call synthesize,$(SYNTH))
synth: $(SYNTH)/synth.v
.PHONY: synth

# LAYOUT
export FLOW_DIR := flow
export FLOW_THREADS := $(THREADS)
export FLOW_TOP := $(TOP)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_MACRO_LEFS := $(MACRO_LEFS)
export FLOW_SLOW_LIBS := $(SLOW_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_MACRO_LIBS := $(MACRO_LIBS)
export FLOW_RC_TCL := $(RC_TCL)
export FLOW_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_NETLIST := $(SYNTH)/synth.v
export FLOOR_CELL_AREA
FLOW_COMMON := flow/setup.tcl $(FUNC_SDC) flow/platform.mk tools/tools.mk
FLOW_VARIABLES := $(THREADS) $(FLOOR_CELL_AREA)

FLOOR := $(BUILD)/floorplan
FLOOR_TCL ?= flow/floorplan.tcl
FLOOR_SCRIPTS := $(FLOOR_TCL) flow/power_grid.tcl flow/scan_replace.tcl
$(FLOOR)/inputs.sha: $(SYNTH)/synth.v FORCE
	$(call stamp,floorplan,$(SYNTH)/synth.v $(FLOW_COMMON) $(FLOOR_SCRIPTS),$(FLOW_VARIABLES),FLOORPLAN|PINS|POWER GRID|ROUTING)
$(FLOOR)/floorplan.def: $(FLOOR)/inputs.sha
	FLOW_IN=$(SYNTH)/synth.v FLOW_OUT=$(FLOOR) $(call layout,$(FLOOR_TCL),$(FLOOR)/floorplan.log)
floorplan: $(FLOOR)/floorplan.def
.PHONY: floorplan

PLACE := $(BUILD)/place
PLACE_TCL ?= flow/place.tcl
PLACE_SCRIPTS := $(PLACE_TCL) flow/scan_stitch.tcl $(PLACE_EXTRA_SCRIPTS)
$(PLACE)/inputs.sha: $(FLOOR)/floorplan.def FORCE
	$(call stamp,place,$(FLOOR)/floorplan.def $(FLOW_COMMON) $(PLACE_SCRIPTS),$(FLOW_VARIABLES),SCAN|PLACEMENT)
$(PLACE)/place.def: $(PLACE)/inputs.sha
	FLOW_IN=$(FLOOR)/floorplan.def FLOW_OUT=$(PLACE) $(call layout,$(PLACE_TCL),$(PLACE)/place.log)
place: $(PLACE)/place.def
.PHONY: place

CTS := $(BUILD)/cts
CTS_TCL ?= flow/cts.tcl
$(CTS)/inputs.sha: $(PLACE)/place.def FORCE
	$(call stamp,cts,$(PLACE)/place.def $(FLOW_COMMON) $(CTS_TCL) $(CTS_EXTRA_SCRIPTS),$(FLOW_VARIABLES),CLOCK TREE)
$(CTS)/cts.def: $(CTS)/inputs.sha
	FLOW_IN=$(PLACE)/place.def FLOW_OUT=$(CTS) $(call layout,$(CTS_TCL),$(CTS)/cts.log)
cts: $(CTS)/cts.def
.PHONY: cts

ROUTE := $(BUILD)/route
ROUTE_TCL ?= flow/route.tcl
$(ROUTE)/inputs.sha: $(CTS)/cts.def FORCE
	$(call stamp,route,$(CTS)/cts.def $(FLOW_COMMON) $(ROUTE_TCL) $(ROUTE_EXTRA_SCRIPTS),$(FLOW_VARIABLES),CLOCK TREE|ROUTING)
$(ROUTE)/final.def $(ROUTE)/final.v &: $(ROUTE)/inputs.sha
	FLOW_IN=$(CTS)/cts.def FLOW_OUT=$(ROUTE) $(call layout,$(ROUTE_TCL),$(ROUTE)/route.log)
route: $(ROUTE)/final.def
flow: route
.PHONY: route flow

# GDS
# KLayout streams the routed DEF with the cells' layouts. The technology file
# is a copy of the kit's with absolute LEF paths, because KLayout reads them
# relative to the DEF and would otherwise drop the vias with a warning alone.
# The SRAMs have no layout and stay empty.
GDS := $(BUILD)/gds
FLOW_HOME ?= /opt/orfs/flow
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(1): GDS folder, $(2): routed DEF
define gds_rule
$(1)/$$(DESIGN).gds: $(2)
	mkdir -p $(1)
	sed 's#<lef-files>.*</lef-files>#$$(foreach lef,$$(LEFS),<lef-files>$$(abspath $$(lef))</lef-files>)#' \
	  $$(PLATFORM_DIR)/KLayout/asap7.lyt > $(1)/asap7.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$$(DESIGN) -rd in_def=$(2) \
	  -rd in_files='$$(CELL_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$(1)/asap7.lyt \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef
GDS_DEF ?= $(ROUTE)/final.def
$(eval $(call gds_rule,$(GDS),$(GDS_DEF)))
gds: $(GDS)/$(DESIGN).gds
.PHONY: gds

# CHECKS
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CHECK_FLOORPLAN_DEF ?= $(PLACE)/place.def
check-floorplan:
	python3 scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) --settings flow/settings.tcl --lef $(LEFS)

# The check must fail on settings that break the plan.
test-check-floorplan: $(PLACE)/place.def
	! python3 scripts/check_floorplan.py --def $< --settings tests/cases/check_floorplan/settings_bad.tcl --lef $(LEFS)

early: $(PLACE)/place.def macro-power-views
	signoff run signoff/$(DESIGN).toml --early $<
.PHONY: check-floorplan test-check-floorplan early

# EQUIVALENCE
equiv-synth: $(SYNTH)/synth.v
	$(call prove,$<,$(BUILD)/equiv_synth)
equiv: $(ROUTE)/final.v
	$(call prove,$<,$(BUILD)/equiv)
.PHONY: equiv equiv-synth

# VIEWS
# The block's hand-off views from the routed database: the filled GDS,
# abstract, netlists with and without supply pins, pin order, an SDC for each
# mode, and Liberty with
# SPEF at each corner, one corner a session. Each Liberty view joins the delay
# arcs of the nominal block with the checks of the derated one.
VIEWS := $(BUILD)/views
VIEW_DEF ?= $(ROUTE)/final.def
VIEW_SDC_PREFIX ?= constraints/$(DESIGN)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS_ss := $(SLOW_LIBS)
VIEW_LIBS_tt := $(TYPICAL_LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)
export FLOW_RCX_RULES := $(RCX_RULES)

# $(1): views folder, $(2): routed DEF
define view_rules
$(1)/$$(DESIGN)_%.sdc: $(2) flow/views/setup.tcl flow/views/constraints.tcl $$(VIEW_SDC_PREFIX)_%.sdc
	mkdir -p $(1)
	FLOW_IN=$(2) FLOW_OUT=$(1) VIEW_MODE=$$* VIEW_MODE_SDC=$$(VIEW_SDC_PREFIX)_$$*.sdc VIEW_LIBS='$$(SLOW_LIBS)' \
	  $$(call layout,flow/views/constraints.tcl,$(1)/constraints_$$*.log)
$(1)/$$(DESIGN).lef $(1)/$$(DESIGN).v $(1)/$$(DESIGN)_pg.v $(1)/$$(DESIGN).pins &: $(2) flow/views/setup.tcl flow/views/abstract.tcl $(1)/$$(DESIGN)_func.sdc
	mkdir -p $(1)
	FLOW_IN=$(2) FLOW_OUT=$(1) VIEW_SDC=$(1)/$$(DESIGN)_func.sdc \
	  $$(call layout,flow/views/abstract.tcl,$(1)/abstract.log)
$(1)/%_nominal.lib $(1)/%_derated.lib $(1)/$$(DESIGN)_%.spef &: $(2) flow/views/setup.tcl flow/views/timing.tcl $$(FUNC_SDC)
	mkdir -p $(1)
	FLOW_IN=$(2) FLOW_OUT=$(1) VIEW_CORNER=$$* VIEW_LIBS='$$(VIEW_LIBS_$$*)' \
	  $$(call layout,flow/views/timing.tcl,$(1)/timing_$$*.log)
$(1)/$$(DESIGN)_%.lib: $(1)/%_nominal.lib $(1)/%_derated.lib scripts/merge_view_arcs.py
	python3 scripts/merge_view_arcs.py --nominal $(1)/$$*_nominal.lib --derated $(1)/$$*_derated.lib --output $$@
.SECONDARY: $$(foreach corner,$$(VIEW_CORNERS),$(1)/$$(corner)_nominal.lib $(1)/$$(corner)_derated.lib)
endef
$(eval $(call view_rules,$(VIEWS),$(VIEW_DEF)))

view_files = $(addprefix $(1)/$(DESIGN),.lef .v _pg.v .pins $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
VIEW_FILES := $(call view_files,$(VIEWS))
views: $(VIEW_FILES) $(GDS)/$(DESIGN).gds
.PHONY: views

# The merge must refuse a derated model whose checks read as the nominal
# one's, as from a writer that leaves the derates out of the checks too.
test-merge-view-arcs:
	python3 scripts/merge_view_arcs.py --nominal tests/cases/flat_timing/view_model.lib \
	  --derated tests/cases/flat_timing/view_model.lib --output /dev/null 2>&1 | grep "the checks carry no derate"
.PHONY: test-merge-view-arcs

# RELEASED VIEWS
# The abstract, Liberty and pin order that the pair reads, committed under
# views/ and held equal to the built ones by the sign-off command.
RELEASED_VIEWS := $(addprefix $(DESIGN),.lef .pins $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))
release-views: $(addprefix $(VIEWS)/,$(RELEASED_VIEWS))
	mkdir -p views
	cp $^ views/
.PHONY: release-views

# ECO
# A scripted stage on the routed database that repairs what timing and the
# electrical limits still miss, reroutes only the nets it touched, and fills
# again. Its final.def and final.v stand beside the route's.
ECO := $(BUILD)/eco
ECO_TCL ?= flow/eco.tcl
$(ECO)/inputs.sha: $(ROUTE)/final.def FORCE
	$(call stamp,eco,$(ROUTE)/final.def $(FLOW_COMMON) $(ECO_TCL) $(ECO_EXTRA_SCRIPTS),$(FLOW_VARIABLES),CLOCK TREE|ROUTING)
$(ECO)/final.def $(ECO)/final.v &: $(ECO)/inputs.sha
	FLOW_IN=$(ROUTE)/final.def FLOW_OUT=$(ECO) $(call layout,$(ECO_TCL),$(ECO)/eco.log)
	@grep -E '^eco(_before|_after)?:' $(ECO)/eco.log
eco: $(ECO)/final.def
.PHONY: eco

# RELEASE 1.1: ECO 1
# The full-scale pixel flag, made on the routed release 1.0 block, which
# stays buildable from the same checkout. The RTL, model and bench changes
# are patches that apply to a copy of rtl/ and tb/.
ECO1 := rinjani_pke_eco1
ECO1_BUILD := build/flow/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,eco1 sources,$(RTL_FILES) $(sort $(wildcard tb/*)) $(ECO1_PATCHES),,NONE)
$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@
eco1-src: $(ECO1_SRC)/applied
.PHONY: eco1-src

# PATCHED SYNTHESIS
# The patched RTL with the release's own synthesis script and settings.
ECO1_SYNTH := $(ECO1_BUILD)/synth
$(ECO1_SYNTH)/inputs.sha: $(ECO1_SRC)/applied FORCE
	$(call stamp,eco1 synth,$(ECO1_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk,$(TOP) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE),NONE)
$(ECO1_SYNTH)/synth.v: private RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/inputs.sha
	$(call synthesize,$(ECO1_SYNTH))
eco1-synth: $(ECO1_SYNTH)/synth.v
.PHONY: eco1-synth

# NETLIST CHANGE
# The new registers and the registers whose next state changed, with the
# cones that feed them. The specification counts 14 new registers and eight
# changed ones, and the stage stops on any other count.
ECO1_CHANGE := $(ECO1_BUILD)/change
ECO1_NEW_REGISTERS := 14
ECO1_CHANGED_SINKS := 8
$(ECO1_CHANGE)/change.tcl: $(SYNTH)/synth.v $(ECO1_SYNTH)/synth.v scripts/eco_netlist_change.py
	mkdir -p $(ECO1_CHANGE)
	python3 scripts/eco_netlist_change.py --released $(SYNTH)/synth.v --patched $(ECO1_SYNTH)/synth.v \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --expect-new $(ECO1_NEW_REGISTERS) --expect-changed $(ECO1_CHANGED_SINKS) \
	  --tcl $@ --report $(ECO1_CHANGE)/change.rpt
eco1-change: $(ECO1_CHANGE)/change.tcl
.PHONY: eco1-change

# The derivation must stop when the count differs from the specification's,
# here on the released netlist against itself.
test-eco1-change: $(SYNTH)/synth.v
	mkdir -p $(ECO1_CHANGE)/case
	! python3 scripts/eco_netlist_change.py --released $(SYNTH)/synth.v --patched $(SYNTH)/synth.v \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --expect-new $(ECO1_NEW_REGISTERS) --expect-changed $(ECO1_CHANGED_SINKS) \
	  --tcl $(ECO1_CHANGE)/case/change.tcl --report $(ECO1_CHANGE)/case/change.rpt 2> $(ECO1_CHANGE)/case/stderr.log
	grep -q "^0 new registers, expected $(ECO1_NEW_REGISTERS)" $(ECO1_CHANGE)/case/stderr.log
.PHONY: test-eco1-change

# ECO STAGE
# On the routed release 1.0 database. Its final.def and final.v are the
# release 1.1 block.
ECO1_ECO := $(ECO1_BUILD)/eco
$(ECO1_ECO)/inputs.sha: $(ROUTE)/final.def $(ECO1_CHANGE)/change.tcl FORCE
	$(call stamp,eco1,$(ROUTE)/final.def $(ECO1_CHANGE)/change.tcl $(FLOW_COMMON) flow/eco1.tcl,$(FLOW_VARIABLES),CLOCK TREE|ROUTING)
$(ECO1_ECO)/final.def $(ECO1_ECO)/final.v &: $(ECO1_ECO)/inputs.sha
	ECO_CHANGE=$(ECO1_CHANGE)/change.tcl FLOW_IN=$(ROUTE)/final.def FLOW_OUT=$(ECO1_ECO) \
	  $(call layout,flow/eco1.tcl,$(ECO1_ECO)/eco1.log)
	@grep -E '^(eco1|eco1_before|eco1_after|eco1_registers):' $(ECO1_ECO)/eco1.log
eco1: $(ECO1_ECO)/final.def
.PHONY: eco1

# RELEASE 1.1 VIEWS
# The ECO'd block's GDS and views in folders of their own. Its LEF and pin
# order must equal release 1.0's, which the chip keeps; its Liberty views are
# released under views_1.1/.
ECO1_GDS := $(ECO1_BUILD)/gds
ECO1_VIEWS := $(ECO1_BUILD)/views
$(eval $(call gds_rule,$(ECO1_GDS),$(ECO1_ECO)/final.def))
$(eval $(call view_rules,$(ECO1_VIEWS),$(ECO1_ECO)/final.def))
eco1-gds: $(ECO1_GDS)/$(DESIGN).gds
eco1-views: $(call view_files,$(ECO1_VIEWS)) $(ECO1_GDS)/$(DESIGN).gds
ECO1_RELEASED_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
eco1-release-views: $(addprefix $(ECO1_VIEWS)/,$(ECO1_RELEASED_VIEWS))
	mkdir -p views_1.1
	cp $^ views_1.1/
.PHONY: eco1-gds eco1-views eco1-release-views

# RELEASE 1.1 CHECKS
# Each new register must take its neighbour's clock net, which traces to the
# neighbour's gate or to core_clk, never to the fabric tree, and must not be a
# net that clocks a west or east port register.
ECO1_CHECKS := build/checks/eco1
check-eco1-clock-pins: $(ECO1_ECO)/final.v
	python3 scripts/check_eco_clock_pins.py --netlist $< --change $(ECO1_CHANGE)/change.rpt

# Two copies of the ECO'd netlist with one new register moved: onto the leaf
# of a west port register, and onto a fabric leaf.
ECO1_CLOCK_CASE := u_tracker.end_clipped$$_SDFFE_PP0P_
test-check-eco1-clock-pins: $(ECO1_ECO)/final.v
	mkdir -p $(ECO1_CHECKS)/clock_pins
	python3 tests/cases/check_eco_clock_pins/move_clock.py --netlist $< --instance '$(ECO1_CLOCK_CASE)' \
	  --clock-of 'u_chain.west_valid$$_SDFF_PP0_' --output $(ECO1_CHECKS)/clock_pins/port_leaf.v
	! python3 scripts/check_eco_clock_pins.py --netlist $(ECO1_CHECKS)/clock_pins/port_leaf.v \
	  --change $(ECO1_CHANGE)/change.rpt > $(ECO1_CHECKS)/clock_pins/port_leaf.log
	grep -q "also clocks a west or east port register" $(ECO1_CHECKS)/clock_pins/port_leaf.log
	python3 tests/cases/check_eco_clock_pins/move_clock.py --netlist $< --instance '$(ECO1_CLOCK_CASE)' \
	  --clock-of 'u_regs.access_write$$_SDFFE_PP0P_' --output $(ECO1_CHECKS)/clock_pins/fabric_leaf.v
	! python3 scripts/check_eco_clock_pins.py --netlist $(ECO1_CHECKS)/clock_pins/fabric_leaf.v \
	  --change $(ECO1_CHANGE)/change.rpt > $(ECO1_CHECKS)/clock_pins/fabric_leaf.log
	grep -q "on the fabric tree" $(ECO1_CHECKS)/clock_pins/fabric_leaf.log
.PHONY: check-eco1-clock-pins test-check-eco1-clock-pins

# The flow check on the ECO stage's own route, and the project's checks on
# the ECO'd layout, with the reset run on the patched RTL.
check-eco1-flow: $(ECO1_ECO)/final.def
	$(MAKE) check-flow CHECK_FLOW_DEF=$(ECO1_ECO)/final.def CHECK_FLOW_ROUTE_LOG=$(ECO1_ECO)/eco1.log \
	  CHECK_FLOW_NAME=$(ECO1) CHECK_FLOW_OUT=$(ECO1_BUILD)/check_flow
eco1-checks: $(ECO1_ECO)/final.def
	$(MAKE) -k check-floorplan check-clock-tree check-vt-mix check-utilization check-scan-shift check-reset-x \
	  CHECK_LAYOUT=$(ECO1_ECO) CHECK_FLOORPLAN_DEF=$(ECO1_ECO)/final.def CHECKS=$(ECO1_CHECKS) \
	  RTL_FILES='$(ECO1_RTL_FILES)'
.PHONY: check-eco1-flow eco1-checks

# The ECO'd netlist against the patched RTL, with the patched synthesis'
# stages as hints.
eco1-equiv: private RTL_FILES := $(ECO1_RTL_FILES)
eco1-equiv: private SYNTH := $(ECO1_SYNTH)
eco1-equiv: $(ECO1_ECO)/final.v $(ECO1_SYNTH)/synth.v
	$(call prove,$<,$(ECO1_BUILD)/equiv)
.PHONY: eco1-equiv

# PROJECT CHECKS
# Targets of the specification that the sign-off command does not measure.
# The checks read the current build and never start a flow stage, so they
# name no flow output as a prerequisite. A missing file fails the check, as
# does a figure over its limit or a report that can't be read. Every
# test-check-* target feeds its check a bad input and expects the failure.
CHECKS := build/checks
CHECK_LAYOUT ?= $(ROUTE)
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
CORNER_LIBS_SS := $(SLOW_LIBS)
CORNER_LIBS_TT := $(TYPICAL_LIBS)
CORNER_LIBS_FF := $(FAST_LIBS)
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)

# CLOCK TREE
CLOCK_MAX_INSERTION := 380
CLOCK_MAX_SKEW := 60
CLOCK_MAX_PORT_SPREAD := 20
CLOCK_TREE := $(CHECKS)/clock_tree
CLOCK_TREE_DEF ?= $(CHECK_LAYOUT)/final.def

clock-tree-parasitics:
	@mkdir -p $(CLOCK_TREE)
	@rm -f $(CLOCK_TREE)/final.spef
	CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_RC_RULES=$(RCX_RULES) CHECK_SPEF=$(CLOCK_TREE)/final.spef \
	  $(call layout,scripts/extract.tcl,$(CLOCK_TREE)/extract.log)
.PHONY: clock-tree-parasitics

# $(1): corner, $(2): mode, $(3): SDC files, $(4): report
define clock_tree_check
	CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_LIBS='$(CORNER_LIBS_$(1))' CHECK_SDC='$(3)' CHECK_REPORT=$(4) \
	  CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_SPEF=$(CLOCK_TREE)/final.spef CHECK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CHECK_MAX_SKEW=$(CLOCK_MAX_SKEW) CHECK_MAX_PORT_SPREAD=$(CLOCK_MAX_PORT_SPREAD) \
	  $(call check_session,scripts/check_clock_tree.tcl,$(4:.rpt=.log)); \
	  cat $(4) 2>/dev/null || echo "no report: see $(4:.rpt=.log)"; \
	  tail -1 $(4) 2>/dev/null | grep -qx 'CLOCK TREE PASS'
endef

define clock_tree_target
check-clock-tree-$(1)-$(2): clock-tree-parasitics
	@rm -f $(CLOCK_TREE)/$(1)_$(2).rpt
	@$(call clock_tree_check,$(1),$(2),$(MODE_SDC_$(2)),$(CLOCK_TREE)/$(1)_$(2).rpt)
.PHONY: check-clock-tree-$(1)-$(2)
endef
$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call clock_tree_target,$(corner),$(mode)))))
check-clock-tree: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),check-clock-tree-$(corner)-$(mode)))

# An SDC that limits clock slew to 40 ps, which the tree misses at SS.
test-check-clock-tree: clock-tree-parasitics
	@rm -f $(CLOCK_TREE)/slew_case.rpt
	@! { $(call clock_tree_check,SS,func,$(FUNC_SDC) tests/cases/check_clock_tree/clock_slew_limit.sdc,$(CLOCK_TREE)/slew_case.rpt); }
	@grep -q '^core_clk *slew .*OVER$$' $(CLOCK_TREE)/slew_case.rpt
.PHONY: check-clock-tree test-check-clock-tree

# VT MIX AND UTILIZATION
check-vt-mix:
	python3 scripts/check_vt_mix.py --netlist $(CHECK_LAYOUT)/final.v --max-share 0.28
test-check-vt-mix:
	! python3 scripts/check_vt_mix.py --netlist tests/cases/check_vt_mix/slvt_heavy.v --max-share 0.28

check-utilization:
	python3 scripts/check_utilization.py --netlist $(FLOOR)/floorplan.v --final-netlist $(CHECK_LAYOUT)/final.v \
	  --def $(CHECK_LAYOUT)/final.def --settings flow/settings.tcl --lef $(LEFS) --max $(UTILIZATION_MAX)
test-check-utilization:
	! python3 scripts/check_utilization.py --netlist $(FLOOR)/floorplan.v \
	  --def tests/cases/check_utilization/small_die.def --settings flow/settings.tcl --lef $(LEFS) --max $(UTILIZATION_MAX)
UTILIZATION_MAX := 0.62
.PHONY: check-vt-mix test-check-vt-mix check-utilization test-check-utilization

# KIT CELL MODELS
# The kit's behavioural models are written for RVT. A run-time copy renames
# them for LVT and SLVT, with the shared primitives kept once.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
KIT_MODEL_FILES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
$(CELL_MODELS):
	mkdir -p $(@D)
	{ for file in $(KIT_MODEL_FILES); do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file; done; \
	  for file in $(KIT_MODEL_FILES); do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file | \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }'; done; } > $@.new
	mv $@.new $@
MACRO_MODELS := models/fakeram7_256x256.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv

# SCAN SHIFT
# The chains are traced in the netlist, which gives each one's length,
# polarity and clock, and a random pattern is then shifted through all 16.
SCAN := $(CHECKS)/scan
SCAN_NETLIST ?= $(CHECK_LAYOUT)/final.v

# $(1): netlist, $(2): work folder
define scan_shift_check
	rm -rf $(2) && mkdir -p $(2) && \
	  python3 scripts/scan_chains.py --netlist $(1) --chains 16 --include $(2)/chains.svh && \
	  printf '%s\n' +incdir+$(2) $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2)/files.f && \
	  { $(call simulate_gates,$(2)/files.f,scan_shift_tb,1) > $(2)/sim.log 2>&1; status=$$?; \
	    grep -v '^chain' $(2)/sim.log | tail -25; grep -qx 'SCAN SHIFT PASS' $(2)/sim.log && test $$status = 0; }
endef

check-scan-shift: $(CELL_MODELS)
	$(call scan_shift_check,$(SCAN_NETLIST),$(SCAN)/final)

# Two copies of the netlist with one scan connection broken: two flops that
# exchange their scan inputs, which the trace must refuse, and one flop with
# scan enable and data exchanged, which only the simulation can find.
test-check-scan-shift: $(CELL_MODELS)
	mkdir -p $(SCAN)/cases
	python3 tests/cases/check_scan_shift/break_chain.py --netlist $(SCAN_NETLIST) --swap si --output $(SCAN)/cases/swapped_si.v
	! python3 scripts/scan_chains.py --netlist $(SCAN)/cases/swapped_si.v --chains 16 --include $(SCAN)/cases/swapped_si.svh
	python3 tests/cases/check_scan_shift/break_chain.py --netlist $(SCAN_NETLIST) --swap se-d --output $(SCAN)/cases/swapped_se.v
	! { $(call scan_shift_check,$(SCAN)/cases/swapped_se.v,$(SCAN)/cases/swapped_se); }
.PHONY: check-scan-shift test-check-scan-shift

# UNKNOWN OUTPUTS AFTER RESET
# A four-state run of the RTL from an all-X start, with the kit's clock gate
# replaced by a latch and an AND of our own.
XPROP := $(CHECKS)/xprop

# $(1): RTL files, $(2): work folder
define reset_x_check
	rm -rf $(2) && mkdir -p $(2) && \
	  printf '%s\n' $(1) $(MACRO_MODELS) tests/xprop/clock_gate_model.sv tests/xprop/reset_x_tb.sv > $(2)/files.f && \
	  { $(call simulate,$(2)/files.f,reset_x_tb,1) > $(2)/sim.log 2>&1; status=$$?; \
	    grep -v warning $(2)/sim.log | tail -12; grep -qx 'RESET X PASS' $(2)/sim.log && test $$status = 0; }
endef

check-reset-x:
	$(call reset_x_check,$(RTL_FILES),$(XPROP)/rtl)

# A copy of the RTL in which the word reservation count loses its reset.
RESET_X_CASE_FILE = $(filter %/pke_spec_in.sv,$(RTL_FILES))
test-check-reset-x:
	rm -rf $(XPROP)/case && mkdir -p $(XPROP)/case
	cp --parents $(RTL_FILES) $(XPROP)/case/
	sed -i -f tests/cases/check_reset_x/lost_reservation_reset.sed $(XPROP)/case/$(RESET_X_CASE_FILE)
	! cmp -s $(RESET_X_CASE_FILE) $(XPROP)/case/$(RESET_X_CASE_FILE)
	! { $(call reset_x_check,$(addprefix $(XPROP)/case/,$(RTL_FILES)),$(XPROP)/case/run); }
.PHONY: check-reset-x test-check-reset-x

# SIGN-OFF
# Every level is built from its sources to GDS and judged by the sign-off
# command, one level at a time, and the project's checks follow. A level joins
# by adding its name to SIGNOFF_LEVELS and defining signoff-build-NAME, and
# SIGNOFF_CONFIG_NAME and SIGNOFF_ARGS_NAME where its configuration is not
# signoff/NAME.toml alone. The levels and checks of the current release are
# set in mk/release_1_5.mk.
# The pattern rule is not phony, since make skips pattern search for phony
# targets.
SIGNOFF_LEVELS := $(DESIGN)
signoff-build-$(DESIGN): gds eco views macro-power-views
.PHONY: signoff-build-$(DESIGN)

# SIGNOFF_FLAGS passes --record or --release to every level's run.
signoff-level-%: signoff-build-%
	signoff run $(or $(SIGNOFF_CONFIG_$*),signoff/$*.toml) $(SIGNOFF_ARGS_$*) $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) -k $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) $(SIGNOFF_CHECKS)
.PHONY: signoff

# ALL CHECKS
# Every check runs, so that one miss does not hide the next.
CHECK_TARGETS := check-clock-tree test-check-clock-tree check-vt-mix test-check-vt-mix \
  check-utilization test-check-utilization check-scan-shift test-check-scan-shift \
  check-reset-x test-check-reset-x
checks:
	$(MAKE) -k $(CHECK_TARGETS)
.PHONY: checks

# FLOW CHECK
# The routed block must be free of unconstrained endpoints, unmatched
# constraints, illegal macros, untied supplies, unrouted nets and router
# violations, unless tb/pending lists the miss. Slack is judged by the
# sign-off command's own timing checks.
CHECK_FLOW_DEF ?= $(ROUTE)/final.def
CHECK_FLOW_ROUTE_LOG ?= $(ROUTE)/route.log
CHECK_FLOW_PENDING ?= tb/pending
CHECK_FLOW_NAME ?= $(DESIGN)
CHECK_FLOW_OUT ?= $(BUILD)/check_flow
check-flow: $(CHECK_FLOW_DEF)
	FLOW_IN=$(CHECK_FLOW_DEF) FLOW_OUT=$(CHECK_FLOW_OUT) CHECK_ROUTE_LOG=$(CHECK_FLOW_ROUTE_LOG) \
	  CHECK_PENDING=$(CHECK_FLOW_PENDING) CHECK_NAME=$(CHECK_FLOW_NAME) \
	  $(call layout,scripts/check_flow.tcl,$(CHECK_FLOW_OUT).log)
	@grep -E "^(FAIL|FLOW CHECK|router|signal|macros)" $(CHECK_FLOW_OUT).log
.PHONY: check-flow

# PAIR
# Two blocks abutted west to east, each taken as its hardened views. Synthesis
# sees the block as a Liberty cell, so the pair's netlist holds the two
# instances and what the ports need.
PAIR := rinjani_pke_pair
PAIR_BUILD := build/flow/$(PAIR)
PAIR_JSON := design.json
PAIR_FUNC_SDC := constraints/$(PAIR)_func.sdc
PAIR_SHIFT_SDC := constraints/$(PAIR)_shift.sdc

# The block's released LEF and Liberty, as the chip reads them. Its GDS
# comes from the build.
BLOCK_LEF := views/$(DESIGN).lef
BLOCK_LIBS := $(foreach corner,$(VIEW_CORNERS),views/$(DESIGN)_$(corner).lib)
BLOCK_SLOW_LIB := views/$(DESIGN)_ss.lib
BLOCK_FAST_LIB := views/$(DESIGN)_ff.lib

PAIR_SYNTH := $(PAIR_BUILD)/synth
PAIR_SYNTH_INPUTS := $(PAIR_JSON) rtl/$(PAIR).sv $(PAIR_FUNC_SDC) $(BLOCK_LEF) $(BLOCK_SLOW_LIB) tools/synth.tcl tools/tools.mk flow/platform.mk
$(PAIR_SYNTH)/inputs.sha: $(BLOCK_LEF) $(BLOCK_SLOW_LIB) FORCE
	$(call stamp,pair synth,$(PAIR_SYNTH_INPUTS),$(PAIR),NONE)
$(PAIR_SYNTH)/synth.v: private TOP := $(PAIR)
$(PAIR_SYNTH)/synth.v: private RTL_FILES := rtl/$(PAIR).sv
$(PAIR_SYNTH)/synth.v: private RTL_INCLUDES :=
$(PAIR_SYNTH)/synth.v: private RTL_DEFINES :=
$(PAIR_SYNTH)/synth.v: private MACRO_LIBS := $(BLOCK_SLOW_LIB)
$(PAIR_SYNTH)/synth.v: private MACRO_LEFS := $(BLOCK_LEF)
$(PAIR_SYNTH)/synth.v: private FUNC_SDC := $(PAIR_FUNC_SDC)
$(PAIR_SYNTH)/synth.v: $(PAIR_SYNTH)/inputs.sha
	$(call synthesize,$(PAIR_SYNTH))
pair-synth: $(PAIR_SYNTH)/synth.v
.PHONY: pair-synth

# FLAT TIMING
# Every crossing between the two blocks, timed flat from both routed netlists
# with their SPEF and again from the blocks' Liberty, one corner a session.
# The flat view joins the blocks' port nets across the boundary. The two must
# agree within 5 ps.
FLAT := $(PAIR_BUILD)/flat
FLAT_VIEWS := $(VIEWS)
FLAT_PAIR_NETLIST ?= $(PAIR_SYNTH)/synth.v
FLAT_TOLERANCE_PS := 5
FLAT_LIBS_ss := $(SLOW_LIBS)
FLAT_LIBS_tt := $(TYPICAL_LIBS)
FLAT_LIBS_ff := $(FAST_LIBS)
FLAT_SCRIPT_INPUTS := scripts/flat_timing.tcl $(PAIR_FUNC_SDC) $(FLAT_PAIR_NETLIST)

$(FLAT)/flat_%.tsv: $(FLAT_SCRIPT_INPUTS) scripts/flat_view_parasitics.py $(FLAT_VIEWS)/$(DESIGN).v $(FLAT_VIEWS)/$(DESIGN)_%.spef
	mkdir -p $(FLAT)
	FLAT_VIEW=flat FLAT_CORNER=$* FLAT_LIBS='$(FLAT_LIBS_$*)' FLAT_MACRO_LIBS='$(MACRO_LIBS)' \
	  FLAT_BLOCK_NETLIST=$(FLAT_VIEWS)/$(DESIGN).v FLAT_BLOCK_SPEF=$(FLAT_VIEWS)/$(DESIGN)_$*.spef \
	  FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_SDC=$(PAIR_FUNC_SDC) FLAT_OUT=$@ \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT)/flat_$*.log)
$(FLAT)/model_%.tsv: $(FLAT_SCRIPT_INPUTS) $(FLAT_VIEWS)/$(DESIGN)_%.lib
	mkdir -p $(FLAT)
	FLAT_VIEW=model FLAT_CORNER=$* FLAT_LIBS='$(FLAT_LIBS_$*)' FLAT_BLOCK_LIB=$(FLAT_VIEWS)/$(DESIGN)_$*.lib \
	  FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_SDC=$(PAIR_FUNC_SDC) FLAT_OUT=$@ \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT)/model_$*.log)

check-flat-timing: $(foreach corner,$(VIEW_CORNERS),$(FLAT)/flat_$(corner).tsv $(FLAT)/model_$(corner).tsv)
	python3 scripts/compare_flat_timing.py --tolerance $(FLAT_TOLERANCE_PS) --worst 3 \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(FLAT)/flat_$(corner).tsv $(FLAT)/model_$(corner).tsv)
test-check-flat-timing:
	! python3 scripts/compare_flat_timing.py --tolerance $(FLAT_TOLERANCE_PS) \
	  --corner ss tests/cases/flat_timing/flat_ss.tsv tests/cases/flat_timing/model_ss.tsv
.PHONY: check-flat-timing test-check-flat-timing

# PIN PARTNERS
PIN_PARTNER_LEF := $(VIEWS)/$(DESIGN).lef
PIN_PARTNER_DEF := $(ROUTE)/final.def
check-pin-partners: $(PIN_PARTNER_LEF) $(PIN_PARTNER_DEF)
	python3 scripts/check_pin_partners.py --lef $(PIN_PARTNER_LEF) --def $(PIN_PARTNER_DEF)
test-check-pin-partners:
	! python3 scripts/check_pin_partners.py --lef tests/cases/check_pin_partners/bad.lef
.PHONY: check-pin-partners test-check-pin-partners

# PAIR LAYOUT
# The pair's stages read the blocks' LEF and their slow and fast Liberty.
PAIR_FLOW_COMMON := flow/pair/setup.tcl flow/pair/settings.tcl $(PAIR_FUNC_SDC) $(BLOCK_LEF) $(BLOCK_SLOW_LIB) $(BLOCK_FAST_LIB)
PAIR_ENV = FLOW_TOP=$(PAIR) FLOW_SDC=$(PAIR_FUNC_SDC) PAIR_BLOCK_LEF=$(BLOCK_LEF) \
  PAIR_BLOCK_SLOW_LIB=$(BLOCK_SLOW_LIB) PAIR_BLOCK_FAST_LIB=$(BLOCK_FAST_LIB)

PAIR_FLOOR := $(PAIR_BUILD)/floorplan
$(PAIR_FLOOR)/floorplan.def: $(PAIR_SYNTH)/synth.v $(PAIR_FLOW_COMMON) flow/pair/floorplan.tcl flow/pair/power_grid.tcl
	mkdir -p $(PAIR_FLOOR)
	$(PAIR_ENV) FLOW_IN=$(PAIR_SYNTH)/synth.v FLOW_OUT=$(PAIR_FLOOR) $(call layout,flow/pair/floorplan.tcl,$(PAIR_FLOOR)/floorplan.log)

PAIR_PLACE := $(PAIR_BUILD)/place
$(PAIR_PLACE)/place.def: $(PAIR_FLOOR)/floorplan.def $(PAIR_FLOW_COMMON) flow/pair/place.tcl
	mkdir -p $(PAIR_PLACE)
	$(PAIR_ENV) FLOW_IN=$(PAIR_FLOOR)/floorplan.def FLOW_OUT=$(PAIR_PLACE) $(call layout,flow/pair/place.tcl,$(PAIR_PLACE)/place.log)

PAIR_CTS := $(PAIR_BUILD)/cts
$(PAIR_CTS)/cts.def: $(PAIR_PLACE)/place.def $(PAIR_FLOW_COMMON) flow/pair/cts.tcl
	mkdir -p $(PAIR_CTS)
	$(PAIR_ENV) PAIR_CORNERS=slow FLOW_IN=$(PAIR_PLACE)/place.def FLOW_OUT=$(PAIR_CTS) $(call layout,flow/pair/cts.tcl,$(PAIR_CTS)/cts.log)

# Routing, setup repair and the taps' balance on the extracted routes hold the
# slow corner alone, and hold repair after them the fast corner alone.
PAIR_ROUTE := $(PAIR_BUILD)/route
$(PAIR_ROUTE)/route.def: $(PAIR_CTS)/cts.def $(PAIR_FLOW_COMMON) flow/pair/route.tcl
	mkdir -p $(PAIR_ROUTE)
	$(PAIR_ENV) PAIR_CORNERS=slow FLOW_IN=$(PAIR_CTS)/cts.def FLOW_OUT=$(PAIR_ROUTE) $(call layout,flow/pair/route.tcl,$(PAIR_ROUTE)/route.log)
$(PAIR_ROUTE)/final.def: $(PAIR_ROUTE)/route.def $(PAIR_FLOW_COMMON) flow/pair/hold.tcl
	$(PAIR_ENV) PAIR_CORNERS=fast FLOW_IN=$(PAIR_ROUTE)/route.def FLOW_OUT=$(PAIR_ROUTE) $(call layout,flow/pair/hold.tcl,$(PAIR_ROUTE)/hold.log)

# The block's GDS joins the cells' layouts, so that each instance is streamed
# from its own routed layout.
# $(1): GDS folder, $(2): the block's GDS
define pair_gds_rule
$(1)/$$(PAIR).gds: $$(PAIR_ROUTE)/final.def $(2)
	mkdir -p $(1)
	sed 's#<lef-files>.*</lef-files>#$$(foreach lef,$$(TECH_LEF) $$(CELL_LEFS) $$(BLOCK_LEF),<lef-files>$$(abspath $$(lef))</lef-files>)#' \
	  $$(PLATFORM_DIR)/KLayout/asap7.lyt > $(1)/asap7.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$$(PAIR) -rd in_def=$$(PAIR_ROUTE)/final.def \
	  -rd in_files='$$(CELL_GDS) $(2)' -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$(1)/asap7.lyt \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef
PAIR_GDS := $(PAIR_BUILD)/gds
$(eval $(call pair_gds_rule,$(PAIR_GDS),$(GDS)/$(DESIGN).gds))

pair-floorplan: $(PAIR_FLOOR)/floorplan.def
pair-place: $(PAIR_PLACE)/place.def
pair-cts: $(PAIR_CTS)/cts.def
pair-route: $(PAIR_ROUTE)/final.def
pair-gds: $(PAIR_GDS)/$(PAIR).gds
pair-early: $(PAIR_PLACE)/place.def
	signoff run signoff/$(PAIR).toml --early $< --out build/signoff/$(PAIR).early
.PHONY: pair-floorplan pair-place pair-cts pair-route pair-gds pair-early

SIGNOFF_LEVELS += $(PAIR)-1.0
SIGNOFF_CONFIG_$(PAIR)-1.0 := signoff/$(PAIR).toml
signoff-build-$(PAIR)-1.0: pair-gds
.PHONY: signoff-build-$(PAIR)-1.0

# MACRO POWER VIEWS
# The SRAMs' power for IR analysis is the specification's fixed figure per
# macro, which sign-off adds to each instance. These copies of the kit's views
# drop the views' own clock-edge and leakage power so it is not counted twice.
MACRO_POWER := build/flow/macro_power
MACRO_POWER_LIBS := $(foreach macro,$(MACROS),$(MACRO_POWER)/$(macro).lib)
$(MACRO_POWER)/%.lib: $(LIB_DIR)/%.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@
macro-power-views: $(MACRO_POWER_LIBS)
.PHONY: macro-power-views

# CI
# The test command, on the levels of release 1.5. The function checks run on
# the RTL of both grades and their pairs. The 1.35 GHz block and the 1.5 GHz
# grade are each built through their last stage, judged before routing by the
# sign-off command's early run, and held to the flow, spare, spectrum margin
# and pin checks with their must-fail cases; the block's timing items run on
# its final layout. The pair is routed from the committed views and held to
# its routing, pin partner and grid drop checks. The four go side by side,
# and every make inside them runs its targets in order (-j1), since a later
# target reads what an earlier one builds. The sources are made first,
# because several of them read them.
CI_SIGNOFF := signoff run -j $(THREADS)
CI_SERIAL := $(MAKE) -j1
ci: macro-power-views
	$(CI_SERIAL) eco4-src grade-src
	$(MAKE) -j 4 --output-sync=recurse ci-function ci-block ci-pair ci-grade

ci-function:
	$(CI_SERIAL) check-crossing-hold test-check-crossing-hold
	$(CI_SIGNOFF) signoff/$(ECO4).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(CI_SIGNOFF) signoff/$(PAIR).toml $(SIGNOFF_ARGS_$(PAIR)-1.5) --only lock,design,bench --out build/signoff/ci_pair_function
	$(CI_SIGNOFF) signoff/$(GRADE_LEVEL).toml --only lock,design,bench --out build/signoff/ci_grade_function
	$(CI_SIGNOFF) signoff/$(GRADE_PAIR).toml $(GRADE_PAIR_SIGNOFF_ARGS) --only lock,design,bench \
	  --out build/signoff/ci_grade_pair_function

# The spectrum margin check's must-fail case reads the block's views, so it
# runs here.
ci-block:
	$(CI_SERIAL) eco4-eco
	$(CI_SIGNOFF) signoff/$(ECO4).toml --early $(ECO4_BUILD)/place/place.def --out build/signoff/ci_early
	$(CI_SERIAL) check-eco4-flow test-check-eco4-flow check-eco4-spares test-check-eco4-spares eco4-views \
	  check-eco4-spectrum-margin test-check-grade-spectrum-margin check-eco4-pin-partners test-check-pin-partners
	$(CI_SIGNOFF) signoff/$(ECO4).toml --only slack,electrical,sdc,constrained,exceptions --out build/signoff/ci_timing

ci-pair:
	$(CI_SERIAL) pair-early pair-route check-pair-route test-check-pair-route check-pair-pin-partners \
	  test-check-pair-pin-partners check-pair-grid-drop test-check-pair-grid-drop

ci-grade:
	$(CI_SERIAL) grade-eco
	$(CI_SIGNOFF) signoff/$(GRADE_LEVEL).toml --early $(GRADE_BUILD)/place/place.def --out build/signoff/ci_grade_early
	$(CI_SERIAL) check-grade-flow check-grade-spares test-check-grade-spares grade-views check-grade-spectrum-margin \
	  check-grade-pin-order test-check-grade-pin-order
.PHONY: ci ci-function ci-block ci-pair ci-grade

# The pair's router must end clean unless tb/pending lists its routing.
# The last router run may be the hold repair's, so its log is read after the
# route stage's.
PAIR_ROUTE_LOG ?= $(PAIR_ROUTE)/route.log $(PAIR_ROUTE)/hold.log
check-pair-route: $(PAIR_ROUTE)/final.def
	@count=$$(cat $(PAIR_ROUTE_LOG) | grep -o "Number of violations = [0-9]*" | tail -1 | grep -o "[0-9]*$$"); \
	  test -n "$$count" || { echo "the pair's route log has no violation count"; exit 1; }; \
	  echo "pair router violations: $$count"; \
	  test "$$count" = 0 || grep -q "^$(PAIR):routing" tb/pending
.PHONY: check-pair-route

# The pair's west and east ports keep the blocks' pin partner rule.
check-pair-pin-partners: $(PAIR_ROUTE)/final.def
	python3 scripts/check_pin_partners.py --lef $(BLOCK_LEF) --def $(PAIR_ROUTE)/final.def
test-check-pair-pin-partners:
	! python3 scripts/check_pin_partners.py --lef $(BLOCK_LEF) --def tests/cases/check_pin_partners/shifted_pair.def
.PHONY: check-pair-pin-partners test-check-pair-pin-partners

# PAIR GRID DROP
# The pair's own grid, with each block's current spread over its M7 supply
# pins, must stay within the pair's share of the IR drop. The block's power is
# the figure of its sign-off run.
PAIR_BLOCK_MW := 97.7
PAIR_IR_PERCENT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(PAIR).limits.toml)
PAIR_GRID_DROP := $(PAIR_BUILD)/grid_drop
check-pair-grid-drop: $(PAIR_ROUTE)/final.def
	python3 scripts/pair_grid_drop.py --def $< --lef $(BLOCK_LEF) \
	  --block-mw $(PAIR_BLOCK_MW) --max-percent $(PAIR_IR_PERCENT)

# The check must fail on the drop, not on reading, once the M8 straps over one
# block are cut out.
test-check-pair-grid-drop: $(PAIR_ROUTE)/final.def
	mkdir -p $(PAIR_GRID_DROP)
	python3 tests/cases/pair_grid_drop/remove_block_straps.py --def $< --lef $(BLOCK_LEF) \
	  --out $(PAIR_GRID_DROP)/missing_straps.def
	! python3 scripts/pair_grid_drop.py --def $(PAIR_GRID_DROP)/missing_straps.def --lef $(BLOCK_LEF) \
	  --block-mw $(PAIR_BLOCK_MW) --max-percent $(PAIR_IR_PERCENT) > $(PAIR_GRID_DROP)/missing_straps.log
	grep -q "^worst .* against" $(PAIR_GRID_DROP)/missing_straps.log
	tail -1 $(PAIR_GRID_DROP)/missing_straps.log | grep -qx "PAIR GRID DROP FAIL"
.PHONY: check-pair-grid-drop test-check-pair-grid-drop

# The check must fail on a router log that ends with violations.
test-check-pair-route:
	! $(MAKE) --no-print-directory -o $(PAIR_ROUTE)/final.def check-pair-route PAIR_ROUTE_LOG=tests/cases/check_pair_route/route.log
.PHONY: test-check-pair-route

# The flow check must fail on a constraint that matches nothing.
test-check-flow: $(ROUTE)/final.def
	! FLOW_IN=$(ROUTE)/final.def FLOW_OUT=$(BUILD)/check_flow_bad CHECK_ROUTE_LOG=$(ROUTE)/route.log \
	  CHECK_PENDING=tb/pending CHECK_NAME=$(DESIGN) FLOW_SDC=tests/cases/check_flow/unmatched.sdc \
	  $(call layout,scripts/check_flow.tcl,$(BUILD)/check_flow_bad.log)
	grep "constraint matches nothing: get_ports chain_out_parity" $(BUILD)/check_flow_bad.log
.PHONY: test-check-flow

# RELEASE 1.1 LEVELS
# The ECO level, and the pair with the ECO'd block. The pair keeps its
# layout, since the block's LEF and pin order are unchanged, and is streamed
# again with the ECO'd block's GDS.
SIGNOFF_LEVELS += $(ECO1)
signoff-build-$(ECO1): eco1-src eco1-gds eco1-views macro-power-views
.PHONY: signoff-build-$(ECO1)

ECO1_PAIR_BUILD := build/flow/$(PAIR)_eco1
ECO1_PAIR_GDS := $(ECO1_PAIR_BUILD)/gds
$(eval $(call pair_gds_rule,$(ECO1_PAIR_GDS),$(ECO1_GDS)/$(DESIGN).gds))
eco1-pair-gds: $(ECO1_PAIR_GDS)/$(PAIR).gds
.PHONY: eco1-pair-gds

SIGNOFF_LEVELS += $(PAIR)-1.1
SIGNOFF_CONFIG_$(PAIR)-1.1 := signoff/$(PAIR).toml
SIGNOFF_ARGS_$(PAIR)-1.1 := -D release=1.1 -D design=designs/$(PAIR)_eco1.json -D block_views=views_1.1 \
  -D block_build=$(ECO1_BUILD) -D block_report=build/signoff/$(ECO1)/report.json \
  -D pair_gds=$(ECO1_PAIR_GDS)/$(PAIR).gds
signoff-build-$(PAIR)-1.1: eco1-src eco1-pair-gds
.PHONY: signoff-build-$(PAIR)-1.1

# The pair's checks with the ECO'd block's views and power.
ECO1_BLOCK_MW := 97.7
check-eco1-flat-timing: $(call view_files,$(ECO1_VIEWS))
	$(MAKE) check-flat-timing FLAT_VIEWS=$(ECO1_VIEWS) FLAT=$(ECO1_PAIR_BUILD)/flat
check-eco1-pin-partners: $(ECO1_VIEWS)/$(DESIGN).lef $(ECO1_ECO)/final.def
	$(MAKE) check-pin-partners PIN_PARTNER_LEF=$(ECO1_VIEWS)/$(DESIGN).lef PIN_PARTNER_DEF=$(ECO1_ECO)/final.def
check-eco1-pair-grid-drop: $(PAIR_ROUTE)/final.def
	$(MAKE) check-pair-grid-drop PAIR_BLOCK_MW=$(ECO1_BLOCK_MW)
.PHONY: check-eco1-flat-timing check-eco1-pin-partners check-eco1-pair-grid-drop

# RELEASE 1.2: ECO 2
# Spare cells on the routed release 1.1 block, for metal-only fixes. The
# stage starts from ECO 1's layout as make rebuilds it, and stops unless that
# layout and its netlist are the ones that the release 1.1 sign-off run
# signed off (fresh clone of aa5ffd4, make signoff, 2026-12-25).
ECO2 := rinjani_pke_eco2
ECO2_BUILD := build/flow/$(ECO2)
ECO2_MODULES := 88
ECO2_REACH := 20
ECO2_START_DEF_SHA256 := 8bbc99858c59b42f6a1bf164fd0cd02d7c94674ec50e6698a581f580cd047bba
ECO2_START_NETLIST_SHA256 := 68a7fd91525f328d9fe862f490ba1f87bb4231cf0c736cb5832b1acb8a525109
ECO2_START := $(ECO1_ECO)

# $(1): folder with final.def and final.v
define eco2_start_guard
	@echo "$(ECO2_START_DEF_SHA256)  $(1)/final.def" | sha256sum --check --status \
	  || { echo "eco2: $(1)/final.def is not release 1.1's layout"; exit 1; }
	@echo "$(ECO2_START_NETLIST_SHA256)  $(1)/final.v" | sha256sum --check --status \
	  || { echo "eco2: $(1)/final.v is not release 1.1's netlist"; exit 1; }
endef

# SPARE PLAN
# Module centres that follow the register density, and the clock leaves that
# a spare flop may join.
ECO2_PLAN := $(ECO2_BUILD)/plan
ECO2_PLAN_SCRIPTS := scripts/spare_plan.py scripts/spare_rules.py scripts/spare_sites.py scripts/eco_netlist_change.py
$(ECO2_PLAN)/spares.txt: $(ECO2_START)/final.def $(ECO2_START)/final.v $(ECO2_PLAN_SCRIPTS) flow/settings.tcl
	$(call eco2_start_guard,$(ECO2_START))
	mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(ECO2_START)/final.def --netlist $(ECO2_START)/final.v --lef $(LEFS) \
	  --settings flow/settings.tcl --modules $(ECO2_MODULES) --reach $(ECO2_REACH) --plan $@ > $(@D)/plan.log
	@tail -12 $(@D)/plan.log
$(ECO2_PLAN)/sites.txt: $(ECO2_START)/final.def scripts/spare_sites.py
	$(call eco2_start_guard,$(ECO2_START))
	mkdir -p $(@D)
	python3 scripts/spare_sites.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) --output $@
eco2-plan: $(ECO2_PLAN)/spares.txt
.PHONY: eco2-plan

# ECO STAGE
ECO2_ECO := $(ECO2_BUILD)/eco
$(ECO2_ECO)/inputs.sha: $(ECO2_START)/final.def $(ECO2_PLAN)/spares.txt $(ECO2_PLAN)/sites.txt FORCE
	$(call stamp,eco2,$(ECO2_START)/final.def $(ECO2_PLAN)/spares.txt $(ECO2_PLAN)/sites.txt $(FLOW_COMMON) flow/eco2.tcl flow/eco2_route.tcl \
	  flow/eco2_report.tcl scripts/splice_routes.py scripts/spare_access.py,$(FLOW_VARIABLES) $(ECO2_MODULES),ROUTING)
# The start layout is timed once, the spares are placed and connected in one
# session and routed in a second, whose routes are spliced into the placed
# DEF, and the result is timed again.
# Where the router finds a spare pin shut in by released wires, or leaves a
# violation beside a spare, the cell's sites and the rows beside them are
# kept filled and the spares are placed again, up to sixteen rounds.
ECO2_ROUNDS := $(shell seq 16)
ECO2_ROUTE_DRC := $(ECO2_ECO)/eco2_drc_ties.rpt $(ECO2_ECO)/eco2_drc_leaves.rpt
$(ECO2_ECO)/final.def $(ECO2_ECO)/final.v &: $(ECO2_ECO)/inputs.sha
	$(call eco2_start_guard,$(ECO2_START))
	rm -f $(ECO2_ECO)/eco2_route_*.log
	ECO2_REPORT=eco2_before FLOW_IN=$(ECO2_START)/final.def FLOW_OUT=$(ECO2_ECO) \
	  $(call layout,flow/eco2_report.tcl,$(ECO2_ECO)/eco2_before.log)
	: > $(ECO2_ECO)/avoid.txt
	for round in $(ECO2_ROUNDS); do \
	  rm -f $(ECO2_ROUTE_DRC); \
	  ECO2_PLAN=$(ECO2_PLAN)/spares.txt ECO2_SITES=$(ECO2_PLAN)/sites.txt ECO2_MODULES=$(ECO2_MODULES) \
	    ECO2_AVOID=$(ECO2_ECO)/avoid.txt \
	    FLOW_IN=$(ECO2_START)/final.def FLOW_OUT=$(ECO2_ECO) $(call layout,flow/eco2.tcl,$(ECO2_ECO)/eco2.log) || exit 1; \
	  ECO2_TIES=$(ECO2_ECO)/eco2_ties.txt ECO2_LEAVES=$(ECO2_ECO)/eco2_leaves.txt \
	    FLOW_IN=$(ECO2_ECO)/placed.def FLOW_OUT=$(ECO2_ECO) \
	    $(call check_session,flow/eco2_route.tcl,$(ECO2_ECO)/eco2_route.log); \
	  if [ -e $(ECO2_ECO)/eco2_drc_leaves.rpt ] && [ ! -s $(ECO2_ECO)/eco2_drc_ties.rpt ] \
	    && [ ! -s $(ECO2_ECO)/eco2_drc_leaves.rpt ]; then break; fi; \
	  cp $(ECO2_ECO)/eco2_route.log $(ECO2_ECO)/eco2_route_$$round.log; \
	  test $$round != $(lastword $(ECO2_ROUNDS)) || { echo "eco2: spares still shut in or beside violations"; exit 1; }; \
	  python3 scripts/spare_access.py --def $(ECO2_ECO)/placed.def --log $(ECO2_ECO)/eco2_route.log \
	    --drc $$(ls $(ECO2_ROUTE_DRC) 2> /dev/null) --lef $(LEFS) >> $(ECO2_ECO)/avoid.txt || exit 1; \
	done
	python3 scripts/splice_routes.py --placed $(ECO2_ECO)/placed.def \
	  --routed $(ECO2_ECO)/routed_ties.def $(ECO2_ECO)/eco2_ties.txt \
	  --routed $(ECO2_ECO)/routed_leaves.def $(ECO2_ECO)/eco2_leaves.txt \
	  --output $(ECO2_ECO)/final.def > $(ECO2_ECO)/splice.log
	cp $(ECO2_ECO)/placed.v $(ECO2_ECO)/final.v
	ECO2_REPORT=eco2_after FLOW_IN=$(ECO2_ECO)/final.def FLOW_OUT=$(ECO2_ECO) \
	  $(call layout,flow/eco2_report.tcl,$(ECO2_ECO)/eco2_after.log)
	@cat $(ECO2_ECO)/eco2_before.log $(ECO2_ECO)/eco2.log $(ECO2_ECO)/eco2_route.log $(ECO2_ECO)/splice.log \
	  $(ECO2_ECO)/eco2_after.log \
	  | grep -E '^(eco2|eco2_before|eco2_route|splice|eco2_after):' | grep -v '^eco2: spare_'
eco2: $(ECO2_ECO)/final.def
.PHONY: eco2

# The stage must stop on a start that differs from release 1.1 by one
# coordinate.
ECO2_START_CASE := $(ECO2_BUILD)/start_case
test-eco2-start: $(ECO2_START)/final.def $(ECO2_START)/final.v
	rm -rf $(ECO2_START_CASE) && mkdir -p $(ECO2_START_CASE)
	sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \11 /' $(ECO2_START)/final.def > $(ECO2_START_CASE)/final.def
	cp $(ECO2_START)/final.v $(ECO2_START_CASE)/
	! cmp -s $(ECO2_START)/final.def $(ECO2_START_CASE)/final.def
	! $(MAKE) --no-print-directory eco2 ECO2_START=$(ECO2_START_CASE) ECO2_BUILD=$(ECO2_START_CASE)/build \
	  > $(ECO2_START_CASE)/make.log 2>&1
	grep -q "is not release 1.1's layout" $(ECO2_START_CASE)/make.log
	test ! -e $(ECO2_START_CASE)/build/plan/spares.txt
.PHONY: test-eco2-start

# RELEASE 1.2 VIEWS
# The LEF and pin order must equal release 1.0's. The leaves that gained a
# spare flop move the clock of their registers by a few picoseconds, so 1.2
# has Liberty views of its own under views_1.2/, beside the spare list.
ECO2_GDS := $(ECO2_BUILD)/gds
ECO2_VIEWS := $(ECO2_BUILD)/views
$(eval $(call gds_rule,$(ECO2_GDS),$(ECO2_ECO)/final.def))
$(eval $(call view_rules,$(ECO2_VIEWS),$(ECO2_ECO)/final.def))
$(ECO2_VIEWS)/$(DESIGN)_spares.csv: $(ECO2_ECO)/final.def scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --output $@
eco2-gds: $(ECO2_GDS)/$(DESIGN).gds
eco2-views: $(call view_files,$(ECO2_VIEWS)) $(ECO2_VIEWS)/$(DESIGN)_spares.csv $(ECO2_GDS)/$(DESIGN).gds
ECO2_RELEASED_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_spares.csv
eco2-release-views: $(addprefix $(ECO2_VIEWS)/,$(ECO2_RELEASED_VIEWS))
	mkdir -p views_1.2
	cp $^ views_1.2/
.PHONY: eco2-gds eco2-views eco2-release-views

# RELEASE 1.2 CHECKS
# The project's checks on the ECO 2 layout, with the reset run on release
# 1.1's patched RTL, and the spare flops' clock pins held to ECO 1's rule.
ECO2_CHECKS := build/checks/eco2
check-eco2-flow: $(ECO2_ECO)/final.def
	$(MAKE) check-flow CHECK_FLOW_DEF=$(ECO2_ECO)/final.def CHECK_FLOW_ROUTE_LOG=$(ECO2_ECO)/eco2_route.log \
	  CHECK_FLOW_NAME=$(ECO2) CHECK_FLOW_OUT=$(ECO2_BUILD)/check_flow
eco2-checks: $(ECO2_ECO)/final.def
	$(MAKE) -k check-floorplan check-clock-tree check-vt-mix check-utilization check-scan-shift check-reset-x \
	  CHECK_LAYOUT=$(ECO2_ECO) CHECK_FLOORPLAN_DEF=$(ECO2_ECO)/final.def CHECKS=$(ECO2_CHECKS) \
	  RTL_FILES='$(ECO1_RTL_FILES)'
.PHONY: check-eco2-flow eco2-checks

# The ECO 2 netlist against release 1.1's patched RTL.
eco2-equiv: private RTL_FILES := $(ECO1_RTL_FILES)
eco2-equiv: private SYNTH := $(ECO1_SYNTH)
eco2-equiv: $(ECO2_ECO)/final.v $(ECO1_SYNTH)/synth.v
	$(call prove,$<,$(ECO2_BUILD)/equiv)
.PHONY: eco2-equiv

# SPARE CLOCK PINS
# Every spare flop on an ungated core leaf, with three copies that move one
# onto the leaf of a west port register, a gated leaf and a fabric leaf.
ECO2_CLOCK_CASE := spare_40_dff_0
ECO2_CLOCK_CASES := 'port_leaf:u_chain.west_valid$$_SDFF_PP0_:also clocks a west or east port register' \
  'gated_leaf:u_cal_mem.g_bank[0].capture[0]$$_SDFF_PP0_:behind the clock gate' \
  'fabric_leaf:u_regs.access_write$$_SDFFE_PP0P_:on the fabric tree'
check-eco2-clock-pins:
	mkdir -p $(ECO2_CHECKS)
	python3 scripts/check_eco_clock_pins.py --netlist $(ECO2_ECO)/final.v --spares spare_ \
	  > $(ECO2_CHECKS)/spare_clock_pins.log; status=$$?; tail -3 $(ECO2_CHECKS)/spare_clock_pins.log; exit $$status
	python3 scripts/check_eco_clock_pins.py --netlist $(ECO2_ECO)/final.v --change $(ECO1_CHANGE)/change.rpt | tail -1
test-check-eco2-clock-pins:
	mkdir -p $(ECO2_CHECKS)/clock_pins
	for case in $(ECO2_CLOCK_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; register=$${rest%%:*}; message=$${rest#*:}; \
	  python3 tests/cases/check_eco_clock_pins/move_clock.py --netlist $(ECO2_ECO)/final.v \
	    --instance '$(ECO2_CLOCK_CASE)' --clock-of "$$register" --output $(ECO2_CHECKS)/clock_pins/$$name.v || exit 1; \
	  ! python3 scripts/check_eco_clock_pins.py --netlist $(ECO2_CHECKS)/clock_pins/$$name.v --spares spare_ \
	    > $(ECO2_CHECKS)/clock_pins/$$name.log || exit 1; \
	  grep -q "^FAIL $(ECO2_CLOCK_CASE): .*$$message" $(ECO2_CHECKS)/clock_pins/$$name.log || exit 1; \
	done
.PHONY: check-eco2-clock-pins test-check-eco2-clock-pins

# SPARE CHECK
# The spares of the ECO 2 layout against their rules, and the same check on
# damaged copies, one for each rule.
check-spares:
	python3 scripts/check_spares.py --def $(ECO2_ECO)/final.def --netlist $(ECO2_ECO)/final.v --lef $(LEFS) \
	  --settings flow/settings.tcl --modules $(ECO2_MODULES) --reach $(ECO2_REACH)
test-check-spares:
	python3 tests/cases/check_spares/run_cases.py --def $(ECO2_ECO)/final.def --netlist $(ECO2_ECO)/final.v \
	  --bare-def $(ECO2_START)/final.def --bare-netlist $(ECO2_START)/final.v --lef $(LEFS) \
	  --settings flow/settings.tcl --modules $(ECO2_MODULES) --reach $(ECO2_REACH) --work $(ECO2_CHECKS)/spares
.PHONY: check-spares test-check-spares

# SPARE FLOPS IN THE SCAN CHECKS
# The floorplan and chain checks leave out a spare flop only while its output
# is open. Two copies of the layout with four more modules: in the first, one
# spare flop is stitched into a chain and the others stay open, and both
# checks must pass and the pattern shift through it; in the second,
# spare_00_dff_0 drives a spare gate but is on no chain, and both must fail
# and name it.
check-eco2-scan:
	$(MAKE) check-floorplan check-scan-shift CHECK_LAYOUT=$(ECO2_ECO) CHECK_FLOORPLAN_DEF=$(ECO2_ECO)/final.def \
	  CHECKS=$(ECO2_CHECKS)
SPARES := $(SCAN)/spares
SPARE_CASE = python3 tests/cases/check_scan_shift/use_spare.py --netlist $(CHECK_LAYOUT)/final.v \
  --def $(CHECK_LAYOUT)/final.def --add-modules 4
test-check-scan-spares: $(CELL_MODELS)
	rm -rf $(SPARES)
	$(SPARE_CASE) --stitch --output-dir $(SPARES)/open
	python3 scripts/check_floorplan.py --def $(SPARES)/open/final.def --settings flow/settings.tcl --lef $(LEFS) \
	  > $(SPARES)/open/floorplan.log
	grep '^PASS scan/coverage: .* spare flops with open outputs left out$$' $(SPARES)/open/floorplan.log
	$(call scan_shift_check,$(SPARES)/open/final.v,$(SPARES)/open/shift)
	$(SPARE_CASE) --use spare_00_dff_0 --output-dir $(SPARES)/used
	! python3 scripts/check_floorplan.py --def $(SPARES)/used/final.def --settings flow/settings.tcl --lef $(LEFS) \
	  > $(SPARES)/used/floorplan.log
	grep '^FAIL scan/coverage: .*used spares on no chain: spare_00_dff_0 ' $(SPARES)/used/floorplan.log
	! python3 scripts/scan_chains.py --netlist $(SPARES)/used/final.v --chains 16 --include $(SPARES)/used/chains.svh \
	  > $(SPARES)/used/chains.log
	grep '^FAIL spare flop spare_00_dff_0 drives' $(SPARES)/used/chains.log
test-check-eco2-scan:
	$(MAKE) test-check-scan-spares CHECK_LAYOUT=$(ECO2_ECO) CHECKS=$(ECO2_CHECKS)
.PHONY: check-eco2-scan test-check-scan-spares test-check-eco2-scan

# SPARE LIST
# The list must refuse a layout without spares, such as release 1.1's.
test-eco2-spare-list: $(ECO2_START)/final.def
	mkdir -p $(ECO2_CHECKS)/spare_list
	rm -f $(ECO2_CHECKS)/spare_list/no_spares.csv
	! python3 scripts/spare_list.py --def $< --output $(ECO2_CHECKS)/spare_list/no_spares.csv
	test ! -e $(ECO2_CHECKS)/spare_list/no_spares.csv
.PHONY: test-eco2-spare-list

# RELEASE 1.2 LEVELS
# The ECO 2 level, and the pair with the 1.2 block, which keeps the pair's
# layout and is streamed again with the 1.2 GDS.
SIGNOFF_LEVELS += $(ECO2)
signoff-build-$(ECO2): eco1-src eco2-gds eco2-views macro-power-views
.PHONY: signoff-build-$(ECO2)

ECO2_PAIR_BUILD := build/flow/$(PAIR)_eco2
ECO2_PAIR_GDS := $(ECO2_PAIR_BUILD)/gds
$(eval $(call pair_gds_rule,$(ECO2_PAIR_GDS),$(ECO2_GDS)/$(DESIGN).gds))
eco2-pair-gds: $(ECO2_PAIR_GDS)/$(PAIR).gds
.PHONY: eco2-pair-gds

SIGNOFF_LEVELS += $(PAIR)-1.2
ECO2_BLOCK_VIEWS := views_1.2
SIGNOFF_CONFIG_$(PAIR)-1.2 := signoff/$(PAIR).toml
SIGNOFF_ARGS_$(PAIR)-1.2 := -D release=1.2 -D design=designs/$(PAIR)_eco1.json -D block_views=$(ECO2_BLOCK_VIEWS) \
  -D block_build=$(ECO2_BUILD) -D block_report=build/signoff/$(ECO2)/report.json \
  -D pair_gds=$(ECO2_PAIR_GDS)/$(PAIR).gds
signoff-build-$(PAIR)-1.2: eco1-src eco2-pair-gds
.PHONY: signoff-build-$(PAIR)-1.2

# The pair's checks with the 1.2 block's views and power.
ECO2_BLOCK_MW := 98.2
check-eco2-flat-timing: $(call view_files,$(ECO2_VIEWS))
	$(MAKE) check-flat-timing FLAT_VIEWS=$(ECO2_VIEWS) FLAT=$(ECO2_PAIR_BUILD)/flat
check-eco2-pin-partners: $(ECO2_VIEWS)/$(DESIGN).lef $(ECO2_ECO)/final.def
	$(MAKE) check-pin-partners PIN_PARTNER_LEF=$(ECO2_VIEWS)/$(DESIGN).lef PIN_PARTNER_DEF=$(ECO2_ECO)/final.def
check-eco2-pair-grid-drop: $(PAIR_ROUTE)/final.def
	$(MAKE) check-pair-grid-drop PAIR_BLOCK_MW=$(ECO2_BLOCK_MW)
.PHONY: check-eco2-flat-timing check-eco2-pin-partners check-eco2-pair-grid-drop

# RELEASE 1.3: ECO 3
# The line tag's new rule after a core reset, made in metal and vias alone
# with the spares of release 1.2. The RTL, model and bench changes are
# patches in eco/line_tag/, which ECO 1's rule (every eco/*.patch) does not
# match; ECO 3's copy applies ECO 1's patches and then its own.
ECO3 := rinjani_pke_eco3
ECO3_BUILD := build/flow/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(sort $(wildcard eco/line_tag/*.patch))
ECO3_RTL_FILES := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))

$(ECO3_SRC)/inputs.sha: FORCE
	$(call stamp,eco3 sources,$(RTL_FILES) $(sort $(wildcard tb/*)) $(ECO1_PATCHES) $(ECO3_PATCHES),,NONE)
$(ECO3_SRC)/applied: $(ECO3_SRC)/inputs.sha
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	touch $@
eco3-src: $(ECO3_SRC)/applied
.PHONY: eco3-src

# The twice-patched RTL with the release's own synthesis script and
# settings, for the proof of the ECO 3 netlist.
ECO3_SYNTH := $(ECO3_BUILD)/synth
$(ECO3_SYNTH)/inputs.sha: $(ECO3_SRC)/applied FORCE
	$(call stamp,eco3 synth,$(ECO3_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk,$(TOP) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE),NONE)
$(ECO3_SYNTH)/synth.v: private RTL_FILES := $(ECO3_RTL_FILES)
$(ECO3_SYNTH)/synth.v: $(ECO3_SYNTH)/inputs.sha
	$(call synthesize,$(ECO3_SYNTH))
eco3-synth: $(ECO3_SYNTH)/synth.v
.PHONY: eco3-synth

# The stage starts from ECO 2's layout as make rebuilds it, and stops unless
# that layout and its netlist are the ones that the release 1.2 sign-off run
# signed off (fresh clone of 7e707bc, make signoff, 2026-12-26).
ECO3_START_DEF_SHA256 := 32b5216bbf8c16076290ba7cb1c0c1a47cecf2eb10c6e860636d57857c41e9e8
ECO3_START_NETLIST_SHA256 := ffd441f2a4534ef6d8325f35c06fb9e7a76dfc0fbd9dbbe9b0d6bbcdf03e7c52
ECO3_START := $(ECO2_ECO)

# $(1): folder with final.def and final.v
define eco3_start_guard
	@echo "$(ECO3_START_DEF_SHA256)  $(1)/final.def" | sha256sum --check --status \
	  || { echo "eco3: $(1)/final.def is not release 1.2's layout"; exit 1; }
	@echo "$(ECO3_START_NETLIST_SHA256)  $(1)/final.v" | sha256sum --check --status \
	  || { echo "eco3: $(1)/final.v is not release 1.2's netlist"; exit 1; }
endef

# EDIT PLAN
# The net that decodes point 0 for the tag select, found by its function in
# the 1.2 netlist, the spares nearest it, and the nets to route again. The
# specification counts 144 tag registers behind the decode.
ECO3_PLAN := $(ECO3_BUILD)/plan
ECO3_TAG_REGISTERS := 144
$(ECO3_PLAN)/edits.txt $(ECO3_PLAN)/nets.txt $(ECO3_PLAN)/flop.txt &: $(ECO3_START)/final.def $(ECO3_START)/final.v \
  scripts/eco3_plan.py scripts/eco_netlist_change.py
	$(call eco3_start_guard,$(ECO3_START))
	mkdir -p $(ECO3_PLAN)
	python3 scripts/eco3_plan.py --netlist $(ECO3_START)/final.v --def $(ECO3_START)/final.def \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --expect-registers $(ECO3_TAG_REGISTERS) \
	  --edits $(ECO3_PLAN)/edits.txt --nets $(ECO3_PLAN)/nets.txt --flop $(ECO3_PLAN)/flop.txt > $(ECO3_PLAN)/plan.log
	@cat $(ECO3_PLAN)/plan.log
eco3-plan: $(ECO3_PLAN)/edits.txt
.PHONY: eco3-plan

# ECO STAGE
# The edits in one session, the changed nets routed in a second with every
# other wire held, their routes spliced into the edited DEF, and the start
# and result timed.
ECO3_ECO := $(ECO3_BUILD)/eco
$(ECO3_ECO)/inputs.sha: $(ECO3_START)/final.def $(ECO3_PLAN)/edits.txt $(ECO3_PLAN)/nets.txt FORCE
	$(call stamp,eco3,$(ECO3_START)/final.def $(ECO3_PLAN)/edits.txt $(ECO3_PLAN)/nets.txt $(FLOW_COMMON) \
	  flow/eco3.tcl flow/eco3_route.tcl flow/eco3_report.tcl flow/eco2_report.tcl scripts/splice_routes.py,$(FLOW_VARIABLES),ROUTING)
$(ECO3_ECO)/final.def $(ECO3_ECO)/final.v &: $(ECO3_ECO)/inputs.sha
	$(call eco3_start_guard,$(ECO3_START))
	ECO3_REPORT=eco3_before ECO3_NETS=$(ECO3_PLAN)/nets.txt FLOW_IN=$(ECO3_START)/final.def FLOW_OUT=$(ECO3_ECO) \
	  $(call layout,flow/eco3_report.tcl,$(ECO3_ECO)/eco3_before.log)
	ECO3_EDITS=$(ECO3_PLAN)/edits.txt ECO3_NETS=$(ECO3_PLAN)/nets.txt FLOW_IN=$(ECO3_START)/final.def FLOW_OUT=$(ECO3_ECO) \
	  $(call layout,flow/eco3.tcl,$(ECO3_ECO)/eco3.log)
	rm -f $(ECO3_ECO)/eco3_drc.rpt
	ECO3_NETS=$(ECO3_PLAN)/nets.txt FLOW_IN=$(ECO3_ECO)/placed.def FLOW_OUT=$(ECO3_ECO) \
	  $(call layout,flow/eco3_route.tcl,$(ECO3_ECO)/eco3_route.log)
	test -e $(ECO3_ECO)/eco3_drc.rpt && test ! -s $(ECO3_ECO)/eco3_drc.rpt \
	  || { echo "eco3: the router left violations, see $(ECO3_ECO)/eco3_drc.rpt"; exit 1; }
	python3 scripts/splice_routes.py --placed $(ECO3_ECO)/placed.def --routed $(ECO3_ECO)/routed.def $(ECO3_PLAN)/nets.txt \
	  --output $(ECO3_ECO)/final.def > $(ECO3_ECO)/splice.log
	cp $(ECO3_ECO)/placed.v $(ECO3_ECO)/final.v
	ECO3_REPORT=eco3_after ECO3_NETS=$(ECO3_PLAN)/nets.txt FLOW_IN=$(ECO3_ECO)/final.def FLOW_OUT=$(ECO3_ECO) \
	  $(call layout,flow/eco3_report.tcl,$(ECO3_ECO)/eco3_after.log)
	@cat $(ECO3_ECO)/eco3_before.log $(ECO3_ECO)/eco3.log $(ECO3_ECO)/eco3_route.log $(ECO3_ECO)/splice.log \
	  $(ECO3_ECO)/eco3_after.log | grep -E '^(eco3|eco3_before|eco3_route|splice|eco3_after):'
eco3: $(ECO3_ECO)/final.def
.PHONY: eco3

# The stage must stop on a start that differs from release 1.2 by one
# coordinate.
ECO3_START_CASE := $(ECO3_BUILD)/start_case
test-eco3-start: $(ECO3_START)/final.def $(ECO3_START)/final.v
	rm -rf $(ECO3_START_CASE) && mkdir -p $(ECO3_START_CASE)
	sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \11 /' $(ECO3_START)/final.def > $(ECO3_START_CASE)/final.def
	cp $(ECO3_START)/final.v $(ECO3_START_CASE)/
	! cmp -s $(ECO3_START)/final.def $(ECO3_START_CASE)/final.def
	! $(MAKE) --no-print-directory eco3 ECO3_START=$(ECO3_START_CASE) ECO3_BUILD=$(ECO3_START_CASE)/build \
	  > $(ECO3_START_CASE)/make.log 2>&1
	grep -q "is not release 1.2's layout" $(ECO3_START_CASE)/make.log
	test ! -e $(ECO3_START_CASE)/build/plan/edits.txt
.PHONY: test-eco3-start

# RELEASE 1.3 VIEWS
# The LEF and pin order must equal release 1.0's. No arc of the Liberty
# views moves by more than 0.1 ps from release 1.2's, but the typical view
# has one table template fewer, because an index point of the clock slew
# moved, so its groups no longer match 1.2's and release 1.3 ships its own
# views under views_1.3/. The spare list marks the spares that the change
# used.
ECO3_GDS := $(ECO3_BUILD)/gds
ECO3_VIEWS := $(ECO3_BUILD)/views
$(eval $(call gds_rule,$(ECO3_GDS),$(ECO3_ECO)/final.def))
$(eval $(call view_rules,$(ECO3_VIEWS),$(ECO3_ECO)/final.def))
$(ECO3_VIEWS)/$(DESIGN)_spares.csv: $(ECO3_ECO)/final.def scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --used --output $@
eco3-gds: $(ECO3_GDS)/$(DESIGN).gds
eco3-views: $(call view_files,$(ECO3_VIEWS)) $(ECO3_VIEWS)/$(DESIGN)_spares.csv $(ECO3_GDS)/$(DESIGN).gds
ECO3_RELEASED_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_spares.csv
eco3-release-views: $(addprefix $(ECO3_VIEWS)/,$(ECO3_RELEASED_VIEWS))
	mkdir -p views_1.3
	cp $^ views_1.3/
.PHONY: eco3-gds eco3-views eco3-release-views

# The Liberty views of 1.3 against 1.2's, arc by arc, for the run record.
eco3-compare-views: $(call view_files,$(ECO3_VIEWS))
	for corner in $(VIEW_CORNERS); do \
	  echo "corner $$corner"; \
	  python3 scripts/compare_views.py --old views_1.2/$(DESIGN)_$$corner.lib \
	    --new $(ECO3_VIEWS)/$(DESIGN)_$$corner.lib || exit 1; \
	done > $(ECO3_BUILD)/compare_views.rpt
	@grep -E '^(corner|tables|  )' $(ECO3_BUILD)/compare_views.rpt
.PHONY: eco3-compare-views

# RELEASE 1.3 CHECKS
# The project's checks on the ECO 3 layout, with the reset run on the
# twice-patched RTL.
ECO3_CHECKS := build/checks/eco3
check-eco3-flow: $(ECO3_ECO)/final.def
	$(MAKE) check-flow CHECK_FLOW_DEF=$(ECO3_ECO)/final.def CHECK_FLOW_ROUTE_LOG=$(ECO3_ECO)/eco3_route.log \
	  CHECK_FLOW_NAME=$(ECO3) CHECK_FLOW_OUT=$(ECO3_BUILD)/check_flow
eco3-checks: $(ECO3_ECO)/final.def
	$(MAKE) -k check-floorplan check-clock-tree check-vt-mix check-utilization check-scan-shift check-reset-x \
	  CHECK_LAYOUT=$(ECO3_ECO) CHECK_FLOORPLAN_DEF=$(ECO3_ECO)/final.def CHECKS=$(ECO3_CHECKS) \
	  RTL_FILES='$(ECO3_RTL_FILES)'
.PHONY: check-eco3-flow eco3-checks

# The used spare flop lengthens one core chain by one, which the
# integration notes name for the test patterns.
ECO3_CHAIN := 10
ECO3_CHAIN_LENGTH := 1010
ECO3_CHAIN_NETLIST ?= $(ECO3_ECO)/final.v
ECO3_CHAIN_DIR ?= $(ECO3_CHECKS)/chains
check-eco3-chains:
	mkdir -p $(ECO3_CHAIN_DIR)
	python3 scripts/scan_chains.py --netlist $(ECO3_CHAIN_NETLIST) --chains 16 --include $(ECO3_CHAIN_DIR)/chains.svh \
	  > $(ECO3_CHAIN_DIR)/chains.log
	grep -E '^chain +$(ECO3_CHAIN): +$(ECO3_CHAIN_LENGTH) flops' $(ECO3_CHAIN_DIR)/chains.log

# Release 1.2's netlist, whose chain 10 is one flop shorter, must fail.
test-check-eco3-chains:
	! $(MAKE) --no-print-directory check-eco3-chains ECO3_CHAIN_NETLIST=$(ECO2_ECO)/final.v \
	  ECO3_CHAIN_DIR=$(ECO3_CHECKS)/chains_case > /dev/null 2>&1
	grep -qE '^chain +$(ECO3_CHAIN): +1009 flops' $(ECO3_CHECKS)/chains_case/chains.log
.PHONY: check-eco3-chains test-check-eco3-chains

# The ECO 3 netlist against the twice-patched RTL. The proof pairs
# registers by name and by behaviour, and finds no partner for a spare flop
# that holds a new register, so it reads a copy of the netlist in which that
# flop has the name that synthesis of the new RTL gives the register. The
# name guides the search and is not believed: a copy that gives the name to
# the module's other, unused flop must fail.
ECO3_REGISTER := u_chain.desc_seen
ECO3_EQUIV_NETLIST ?= $(ECO3_BUILD)/equiv_netlist/final.v
ECO3_EQUIV_DIR ?= $(ECO3_BUILD)/equiv
$(ECO3_BUILD)/equiv_netlist/final.v: $(ECO3_ECO)/final.v $(ECO3_PLAN)/flop.txt $(ECO3_SYNTH)/synth.v \
  scripts/name_spare_register.py
	mkdir -p $(@D)
	python3 scripts/name_spare_register.py --netlist $< --spare $(ECO3_PLAN)/flop.txt --synth $(ECO3_SYNTH)/synth.v \
	  --register $(ECO3_REGISTER) --output $@
eco3-equiv: private RTL_FILES := $(ECO3_RTL_FILES)
eco3-equiv: private SYNTH := $(ECO3_SYNTH)
eco3-equiv: $(ECO3_EQUIV_NETLIST) $(ECO3_SYNTH)/synth.v
	$(call prove,$<,$(ECO3_EQUIV_DIR))

ECO3_EQUIV_CASE := $(ECO3_BUILD)/equiv_case
test-eco3-equiv: $(ECO3_ECO)/final.v $(ECO3_PLAN)/flop.txt $(ECO3_SYNTH)/synth.v
	rm -rf $(ECO3_EQUIV_CASE) && mkdir -p $(ECO3_EQUIV_CASE)
	sed 's/_dff_0$$/_dff_1/' $(ECO3_PLAN)/flop.txt > $(ECO3_EQUIV_CASE)/flop.txt
	! cmp -s $(ECO3_PLAN)/flop.txt $(ECO3_EQUIV_CASE)/flop.txt
	python3 scripts/name_spare_register.py --netlist $< --spare $(ECO3_EQUIV_CASE)/flop.txt \
	  --synth $(ECO3_SYNTH)/synth.v --register $(ECO3_REGISTER) --output $(ECO3_EQUIV_CASE)/final.v
	! $(MAKE) --no-print-directory eco3-equiv ECO3_EQUIV_NETLIST=$(ECO3_EQUIV_CASE)/final.v \
	  ECO3_EQUIV_DIR=$(ECO3_EQUIV_CASE)/proof > $(ECO3_EQUIV_CASE)/make.log 2>&1
	test -s $(ECO3_EQUIV_CASE)/proof/equiv.log
.PHONY: eco3-equiv test-eco3-equiv

# Every spare flop, the used one too, stays on an ungated core leaf.
check-eco3-clock-pins:
	mkdir -p $(ECO3_CHECKS)
	python3 scripts/check_eco_clock_pins.py --netlist $(ECO3_ECO)/final.v --spares spare_ \
	  > $(ECO3_CHECKS)/spare_clock_pins.log; status=$$?; tail -3 $(ECO3_CHECKS)/spare_clock_pins.log; exit $$status
	python3 scripts/check_eco_clock_pins.py --netlist $(ECO3_ECO)/final.v --change $(ECO1_CHANGE)/change.rpt | tail -1
.PHONY: check-eco3-clock-pins

# The plan must stop when the decode reaches another count of tag
# registers, and the edit session must refuse an edit on fill and a set of
# touched nets that differs from the plan's.
test-eco3-plan: $(ECO3_START)/final.def $(ECO3_START)/final.v
	mkdir -p $(ECO3_CHECKS)/plan
	! python3 scripts/eco3_plan.py --netlist $(ECO3_START)/final.v --def $(ECO3_START)/final.def \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --expect-registers 143 --edits $(ECO3_CHECKS)/plan/edits.txt \
	  --nets $(ECO3_CHECKS)/plan/nets.txt --flop $(ECO3_CHECKS)/plan/flop.txt > $(ECO3_CHECKS)/plan/plan.log 2>&1
	grep -q "reaches 144 tag registers, expected 143" $(ECO3_CHECKS)/plan/plan.log
ECO3_EDIT_CASES := fill move missing_net
test-eco3-edits: $(ECO3_PLAN)/edits.txt
	mkdir -p $(ECO3_CHECKS)/edits
	for case in $(ECO3_EDIT_CASES); do \
	  python3 tests/cases/eco3_edits/make_case.py --case $$case --def $(ECO3_START)/final.def \
	    --edits $(ECO3_PLAN)/edits.txt --nets $(ECO3_PLAN)/nets.txt --output $(ECO3_CHECKS)/edits/$$case || exit 1; \
	  ! ECO3_EDITS=$(ECO3_CHECKS)/edits/$$case/edits.txt ECO3_NETS=$(ECO3_CHECKS)/edits/$$case/nets.txt \
	    FLOW_IN=$(ECO3_START)/final.def FLOW_OUT=$(ECO3_CHECKS)/edits/$$case \
	    $(call check_session,flow/eco3.tcl,$(ECO3_CHECKS)/edits/$$case/eco3.log) || exit 1; \
	  grep -q "eco3: refused: $$(cat $(ECO3_CHECKS)/edits/$$case/expect.txt)" $(ECO3_CHECKS)/edits/$$case/eco3.log || exit 1; \
	  test ! -e $(ECO3_CHECKS)/edits/$$case/placed.def || exit 1; \
	done
.PHONY: test-eco3-plan test-eco3-edits

# RELEASE 1.3 LEVELS
# The ECO 3 level, and the pair with the 1.3 block, which keeps the pair's
# layout and is streamed again with the 1.3 GDS.
SIGNOFF_LEVELS += $(ECO3)
signoff-build-$(ECO3): eco3-src eco3-synth eco3-gds eco3-views macro-power-views
.PHONY: signoff-build-$(ECO3)

ECO3_PAIR_BUILD := build/flow/$(PAIR)_eco3
ECO3_PAIR_GDS := $(ECO3_PAIR_BUILD)/gds
$(eval $(call pair_gds_rule,$(ECO3_PAIR_GDS),$(ECO3_GDS)/$(DESIGN).gds))
eco3-pair-gds: $(ECO3_PAIR_GDS)/$(PAIR).gds
.PHONY: eco3-pair-gds

SIGNOFF_LEVELS += $(PAIR)-1.3
ECO3_BLOCK_VIEWS := views_1.3
SIGNOFF_CONFIG_$(PAIR)-1.3 := signoff/$(PAIR).toml
SIGNOFF_ARGS_$(PAIR)-1.3 := -D release=1.3 -D design=designs/$(PAIR)_eco3.json -D block_views=$(ECO3_BLOCK_VIEWS) \
  -D block_build=$(ECO3_BUILD) -D block_report=build/signoff/$(ECO3)/report.json \
  -D pair_gds=$(ECO3_PAIR_GDS)/$(PAIR).gds
signoff-build-$(PAIR)-1.3: eco3-src eco3-pair-gds
.PHONY: signoff-build-$(PAIR)-1.3

# The pair's checks with the 1.3 block's views and power.
ECO3_BLOCK_MW := 98.2
check-eco3-flat-timing: $(call view_files,$(ECO3_VIEWS))
	$(MAKE) check-flat-timing FLAT_VIEWS=$(ECO3_VIEWS) FLAT=$(ECO3_PAIR_BUILD)/flat
check-eco3-pin-partners: $(ECO3_VIEWS)/$(DESIGN).lef $(ECO3_ECO)/final.def
	$(MAKE) check-pin-partners PIN_PARTNER_LEF=$(ECO3_VIEWS)/$(DESIGN).lef PIN_PARTNER_DEF=$(ECO3_ECO)/final.def
check-eco3-pair-grid-drop: $(PAIR_ROUTE)/final.def
	$(MAKE) check-pair-grid-drop PAIR_BLOCK_MW=$(ECO3_BLOCK_MW)
.PHONY: check-eco3-flat-timing check-eco3-pin-partners check-eco3-pair-grid-drop

# PICTURES
# The README's pictures show cells by unit and macros by name, without fill,
# power grid or the block's wires. The pair's DEF can be given on the command line.
PICTURES := build/pictures
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS)
picture: $(ROUTE)/final.def
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py --level block --def $< --lef $(PICTURE_LEFS) $(MACRO_LEFS) \
	  --png runs/layout.png > $(PICTURES)/layout.log
.PHONY: picture

eco1-picture: $(ECO1_ECO)/final.def
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py --level block --def $< --lef $(PICTURE_LEFS) $(MACRO_LEFS) \
	  --mark-new $(ROUTE)/final.def --png runs/eco1_layout.png > $(PICTURES)/eco1_layout.log
.PHONY: eco1-picture

eco2-picture: $(ECO2_ECO)/final.def
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py --level block --def $< --lef $(PICTURE_LEFS) $(MACRO_LEFS) \
	  --mark-new $(ECO1_ECO)/final.def --mark-label 'spare cells' --mark-pixels 3 --png runs/eco2_layout.png > $(PICTURES)/eco2_layout.log
.PHONY: eco2-picture

eco3-picture: $(ECO3_ECO)/final.def $(ECO3_VIEWS)/$(DESIGN)_spares.csv $(ECO3_PLAN)/nets.txt
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py --level block --def $< --lef $(PICTURE_LEFS) $(MACRO_LEFS) \
	  --mark-cells $$(awk -F, '$$8 ~ /^yes/ { print $$1 }' $(ECO3_VIEWS)/$(DESIGN)_spares.csv) \
	  --mark-label 'used spares' --mark-nets $(ECO3_PLAN)/nets.txt --mark-pixels 3 \
	  --png runs/eco3_layout.png > $(PICTURES)/eco3_layout.log
.PHONY: eco3-picture

PAIR_PICTURE_DEF ?= $(PAIR_ROUTE)/final.def
pair-picture: $(PAIR_PICTURE_DEF)
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py --level pair --wires --min-cell-pixels 4 --def $< \
	  --lef $(PICTURE_LEFS) $(BLOCK_LEF) --png runs/pair_layout.png > $(PICTURES)/pair_layout.log
.PHONY: pair-picture

# MASK LAYERS
# Release 1.3 changes metal and vias alone, so the chip re-spins only the masks
# listed here, and the comparison fails when a layer below M1 differs. The test
# moves one cell of release 1.2 by one placement site, which must fail below
# M1, and compares a plain copy, which must list nothing. The GDS files are not
# prerequisites, because the comparison reads the streamed releases as they
# stand and must never start a layout stage.
ECO3_GDS_BASE ?= build/flow/rinjani_pke_eco2/gds/rinjani_pke.gds
ECO3_GDS_NEW ?= build/flow/rinjani_pke_eco3/gds/rinjani_pke.gds
MASK_LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_COMPARE := python3 scripts/compare_gds_layers.py --top $(DESIGN) --layers $(MASK_LAYER_PROPERTIES) --threads $(THREADS)
ECO3_MASK_CHECKS := build/checks/eco3/mask_layers
eco3-mask-layers:
	mkdir -p $(ECO3_BUILD)
	$(MASK_COMPARE) --base $(ECO3_GDS_BASE) --new $(ECO3_GDS_NEW) --output $(ECO3_BUILD)/mask_layers.txt
test-eco3-mask-layers:
	rm -rf $(ECO3_MASK_CHECKS) && mkdir -p $(ECO3_MASK_CHECKS)
	python3 tests/cases/compare_gds_layers/move_cell.py --gds $(ECO3_GDS_BASE) --output $(ECO3_MASK_CHECKS)/moved.gds
	$(MASK_COMPARE) --base $(ECO3_GDS_BASE) --new $(ECO3_MASK_CHECKS)/moved.gds --output $(ECO3_MASK_CHECKS)/moved.txt; test $$? -eq 1
	grep -q ' below M1' $(ECO3_MASK_CHECKS)/moved.txt
	python3 tests/cases/compare_gds_layers/move_cell.py --gds $(ECO3_GDS_BASE) --sites 0 --output $(ECO3_MASK_CHECKS)/copy.gds
	$(MASK_COMPARE) --base $(ECO3_GDS_BASE) --new $(ECO3_MASK_CHECKS)/copy.gds --output $(ECO3_MASK_CHECKS)/copy.txt
	test -e $(ECO3_MASK_CHECKS)/copy.txt && test ! -s $(ECO3_MASK_CHECKS)/copy.txt
	$(MASK_COMPARE) --base $(ECO3_GDS_BASE) --new $(ECO3_GDS_BASE) --top no_such_cell --output $(ECO3_MASK_CHECKS)/no_top.txt; test $$? -eq 2
	rm $(ECO3_MASK_CHECKS)/moved.gds $(ECO3_MASK_CHECKS)/copy.gds
.PHONY: eco3-mask-layers test-eco3-mask-layers
include mk/grade.mk
include mk/grade_checks.mk
include mk/grade_pair.mk
include mk/grade_spares.mk
include mk/release_1_5.mk
