# THE GRADE PAIR
# Two instances of the 1.5 GHz grade abutted, built with the pair's scripts
# and settings, and the grade's constraints and block views.
GRADE_PAIR := rinjani_pke_pair_1500
GRADE_PAIR_BUILD := build/flow/$(GRADE_PAIR)
GRADE_PAIR_FUNC_SDC := constraints/$(GRADE_PAIR)_func.sdc

# BLOCK VIEWS
# The grade's Liberty, GDS, routed views and sign-off report, of release 1.5
# unless GRADE_PAIR_BLOCK names another. Release 1.3's block has the same LEF
# and pins at the 1.35 GHz timing, so the layout can be brought up on it with
# GRADE_PAIR_BLOCK=1.3 before the grade's views exist.
GRADE_PAIR_BLOCK ?= 1.5
GRADE_PAIR_LIBS_1.5 := $(GRADE_RELEASE_VIEWS)
GRADE_PAIR_BLOCK_BUILD_1.5 := $(GRADE_BUILD)
GRADE_PAIR_BLOCK_REPORT_1.5 := build/signoff/$(GRADE_LEVEL)/report.json
GRADE_PAIR_LIBS_1.4 := views_1500
GRADE_PAIR_BLOCK_BUILD_1.4 := build/flow/$(GRADE)
GRADE_PAIR_BLOCK_REPORT_1.4 := build/signoff/$(GRADE)/report.json
GRADE_PAIR_SIGNOFF_ARGS_1.4 := -D release=1.4 -D design=designs/$(GRADE_PAIR).json
GRADE_PAIR_LIBS_1.3 := views_1.3
GRADE_PAIR_BLOCK_BUILD_1.3 := $(ECO3_BUILD)
GRADE_PAIR_BLOCK_REPORT_1.3 := build/signoff/$(ECO3)/report.json
GRADE_PAIR_SIGNOFF_ARGS_1.3 := -D release=1.3 -D design=designs/$(GRADE_PAIR).json
GRADE_PAIR_LIBS := $(GRADE_PAIR_LIBS_$(GRADE_PAIR_BLOCK))
GRADE_PAIR_BLOCK_BUILD := $(GRADE_PAIR_BLOCK_BUILD_$(GRADE_PAIR_BLOCK))
GRADE_PAIR_BLOCK_SLOW_LIB := $(GRADE_PAIR_LIBS)/$(DESIGN)_ss.lib
GRADE_PAIR_BLOCK_FAST_LIB := $(GRADE_PAIR_LIBS)/$(DESIGN)_ff.lib
GRADE_PAIR_BLOCK_GDS := $(GRADE_PAIR_BLOCK_BUILD)/gds/$(DESIGN).gds
GRADE_PAIR_BLOCK_VIEWS := $(GRADE_PAIR_BLOCK_BUILD)/views
GRADE_PAIR_SIGNOFF_ARGS := -D block_views=$(GRADE_PAIR_LIBS) -D block_build=$(GRADE_PAIR_BLOCK_BUILD) \
  -D block_report=$(GRADE_PAIR_BLOCK_REPORT_$(GRADE_PAIR_BLOCK)) $(GRADE_PAIR_SIGNOFF_ARGS_$(GRADE_PAIR_BLOCK))

# Every stage depends on this stamp, so that a change of block views rebuilds
# the pair even where the new files are older than its layout.
GRADE_PAIR_BLOCK_STAMP := $(GRADE_PAIR_BUILD)/block.sha
$(GRADE_PAIR_BLOCK_STAMP): FORCE
	$(call stamp,grade pair block views,$(BLOCK_LEF) $(GRADE_PAIR_BLOCK_SLOW_LIB) $(GRADE_PAIR_BLOCK_FAST_LIB),$(GRADE_PAIR_LIBS),NONE)

# SYNTHESIS
GRADE_PAIR_SYNTH := $(GRADE_PAIR_BUILD)/synth
GRADE_PAIR_SYNTH_INPUTS := rtl/$(PAIR).sv $(GRADE_PAIR_FUNC_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk
$(GRADE_PAIR_SYNTH)/inputs.sha: $(GRADE_PAIR_BLOCK_STAMP) FORCE
	$(call stamp,grade pair synth,$(GRADE_PAIR_SYNTH_INPUTS) $(GRADE_PAIR_BLOCK_STAMP),$(PAIR),NONE)
$(GRADE_PAIR_SYNTH)/synth.v: private TOP := $(PAIR)
$(GRADE_PAIR_SYNTH)/synth.v: private RTL_FILES := rtl/$(PAIR).sv
$(GRADE_PAIR_SYNTH)/synth.v: private RTL_INCLUDES :=
$(GRADE_PAIR_SYNTH)/synth.v: private RTL_DEFINES :=
$(GRADE_PAIR_SYNTH)/synth.v: private MACRO_LIBS := $(GRADE_PAIR_BLOCK_SLOW_LIB)
$(GRADE_PAIR_SYNTH)/synth.v: private MACRO_LEFS := $(BLOCK_LEF)
$(GRADE_PAIR_SYNTH)/synth.v: private FUNC_SDC := $(GRADE_PAIR_FUNC_SDC)
$(GRADE_PAIR_SYNTH)/synth.v: $(GRADE_PAIR_SYNTH)/inputs.sha
	$(call synthesize,$(GRADE_PAIR_SYNTH))
grade-pair-synth: $(GRADE_PAIR_SYNTH)/synth.v
.PHONY: grade-pair-synth

# LAYOUT
GRADE_PAIR_FLOW_COMMON := flow/pair/setup.tcl flow/pair/settings.tcl $(GRADE_PAIR_FUNC_SDC) $(GRADE_PAIR_BLOCK_STAMP)
GRADE_PAIR_ENV = FLOW_TOP=$(PAIR) FLOW_SDC=$(GRADE_PAIR_FUNC_SDC) PAIR_BLOCK_LEF=$(BLOCK_LEF) \
  PAIR_BLOCK_SLOW_LIB=$(GRADE_PAIR_BLOCK_SLOW_LIB) PAIR_BLOCK_FAST_LIB=$(GRADE_PAIR_BLOCK_FAST_LIB)

GRADE_PAIR_FLOOR := $(GRADE_PAIR_BUILD)/floorplan
$(GRADE_PAIR_FLOOR)/floorplan.def: $(GRADE_PAIR_SYNTH)/synth.v $(GRADE_PAIR_FLOW_COMMON) flow/pair/floorplan.tcl flow/pair/power_grid.tcl
	mkdir -p $(GRADE_PAIR_FLOOR)
	$(GRADE_PAIR_ENV) FLOW_IN=$(GRADE_PAIR_SYNTH)/synth.v FLOW_OUT=$(GRADE_PAIR_FLOOR) \
	  $(call layout,flow/pair/floorplan.tcl,$(GRADE_PAIR_FLOOR)/floorplan.log)

GRADE_PAIR_PLACE := $(GRADE_PAIR_BUILD)/place
$(GRADE_PAIR_PLACE)/place.def: $(GRADE_PAIR_FLOOR)/floorplan.def $(GRADE_PAIR_FLOW_COMMON) flow/pair/place.tcl
	mkdir -p $(GRADE_PAIR_PLACE)
	$(GRADE_PAIR_ENV) FLOW_IN=$(GRADE_PAIR_FLOOR)/floorplan.def FLOW_OUT=$(GRADE_PAIR_PLACE) \
	  $(call layout,flow/pair/place.tcl,$(GRADE_PAIR_PLACE)/place.log)

GRADE_PAIR_CTS := $(GRADE_PAIR_BUILD)/cts
$(GRADE_PAIR_CTS)/cts.def: $(GRADE_PAIR_PLACE)/place.def $(GRADE_PAIR_FLOW_COMMON) flow/pair/cts.tcl
	mkdir -p $(GRADE_PAIR_CTS)
	$(GRADE_PAIR_ENV) PAIR_CORNERS=slow FLOW_IN=$(GRADE_PAIR_PLACE)/place.def FLOW_OUT=$(GRADE_PAIR_CTS) \
	  $(call layout,flow/pair/cts.tcl,$(GRADE_PAIR_CTS)/cts.log)

GRADE_PAIR_ROUTE := $(GRADE_PAIR_BUILD)/route
$(GRADE_PAIR_ROUTE)/route.def: $(GRADE_PAIR_CTS)/cts.def $(GRADE_PAIR_FLOW_COMMON) flow/pair/route.tcl
	mkdir -p $(GRADE_PAIR_ROUTE)
	$(GRADE_PAIR_ENV) PAIR_CORNERS=slow FLOW_IN=$(GRADE_PAIR_CTS)/cts.def FLOW_OUT=$(GRADE_PAIR_ROUTE) \
	  $(call layout,flow/pair/route.tcl,$(GRADE_PAIR_ROUTE)/route.log)
$(GRADE_PAIR_ROUTE)/final.def: $(GRADE_PAIR_ROUTE)/route.def $(GRADE_PAIR_FLOW_COMMON) flow/pair/hold.tcl
	$(GRADE_PAIR_ENV) PAIR_CORNERS=fast FLOW_IN=$(GRADE_PAIR_ROUTE)/route.def FLOW_OUT=$(GRADE_PAIR_ROUTE) \
	  $(call layout,flow/pair/hold.tcl,$(GRADE_PAIR_ROUTE)/hold.log)

# GDS
GRADE_PAIR_GDS := $(GRADE_PAIR_BUILD)/gds
$(GRADE_PAIR_GDS)/$(PAIR).gds: $(GRADE_PAIR_ROUTE)/final.def $(GRADE_PAIR_BLOCK_GDS)
	mkdir -p $(GRADE_PAIR_GDS)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(BLOCK_LEF),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(GRADE_PAIR_GDS)/asap7.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(PAIR) -rd in_def=$(GRADE_PAIR_ROUTE)/final.def \
	  -rd in_files='$(CELL_GDS) $(GRADE_PAIR_BLOCK_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(GRADE_PAIR_GDS)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(GRADE_PAIR_GDS)/gds.log 2>&1 \
	  || { tail -20 $(GRADE_PAIR_GDS)/gds.log; exit 1; }

grade-pair-floorplan: $(GRADE_PAIR_FLOOR)/floorplan.def
grade-pair-place: $(GRADE_PAIR_PLACE)/place.def
grade-pair-cts: $(GRADE_PAIR_CTS)/cts.def
grade-pair-route: $(GRADE_PAIR_ROUTE)/final.def
grade-pair-gds: $(GRADE_PAIR_GDS)/$(PAIR).gds
grade-pair-early: $(GRADE_PAIR_PLACE)/place.def
	signoff run signoff/$(GRADE_PAIR).toml $(GRADE_PAIR_SIGNOFF_ARGS) --early $< --out build/signoff/$(GRADE_PAIR).early
.PHONY: grade-pair-floorplan grade-pair-place grade-pair-cts grade-pair-route grade-pair-gds grade-pair-early

SIGNOFF_LEVELS += $(GRADE_PAIR)
SIGNOFF_ARGS_$(GRADE_PAIR) := $(GRADE_PAIR_SIGNOFF_ARGS)
signoff-build-$(GRADE_PAIR): grade-src grade-gds grade-pair-gds
.PHONY: signoff-build-$(GRADE_PAIR)

# RESET HOPS
# Each hop of the retimed reset on the routed pair, at SS and at FF, each
# corner in a session of its own: its length, delay and slack, and each
# tap's clock against the blocks' mean register arrival.
GRADE_PAIR_RESET_HOPS := $(GRADE_PAIR_BUILD)/reset_hops
$(GRADE_PAIR_RESET_HOPS)/reset_hops_%.tsv: $(GRADE_PAIR_ROUTE)/final.def scripts/reset_hops.tcl
	mkdir -p $(GRADE_PAIR_RESET_HOPS)
	$(GRADE_PAIR_ENV) PAIR_CORNERS=$* FLOW_IN=$< FLOW_OUT=$(GRADE_PAIR_RESET_HOPS) \
	  $(call layout,scripts/reset_hops.tcl,$(GRADE_PAIR_RESET_HOPS)/reset_hops_$*.log)
grade-pair-reset-hops: $(GRADE_PAIR_RESET_HOPS)/reset_hops_slow.tsv $(GRADE_PAIR_RESET_HOPS)/reset_hops_fast.tsv
	cat $^
.PHONY: grade-pair-reset-hops

# CHECKS
# The pair's own checks on the grade pair. Flat timing reads the grade
# block's routed netlist, SPEF and Liberty, and the grade pair's netlist and
# constraints.
check-grade-flat-timing: $(GRADE_PAIR_SYNTH)/synth.v $(call view_files,$(GRADE_PAIR_BLOCK_VIEWS))
	$(MAKE) check-flat-timing FLAT_VIEWS=$(GRADE_PAIR_BLOCK_VIEWS) FLAT=$(GRADE_PAIR_BUILD)/flat \
	  FLAT_PAIR_NETLIST=$(GRADE_PAIR_SYNTH)/synth.v PAIR_FUNC_SDC=$(GRADE_PAIR_FUNC_SDC)
.PHONY: check-grade-flat-timing

check-grade-pair-pin-partners: $(GRADE_PAIR_ROUTE)/final.def
	python3 scripts/check_pin_partners.py --lef $(BLOCK_LEF) --def $<
.PHONY: check-grade-pair-pin-partners

# The router must end clean unless tb/pending lists the grade pair's routing.
GRADE_PAIR_ROUTE_LOG ?= $(GRADE_PAIR_ROUTE)/route.log $(GRADE_PAIR_ROUTE)/hold.log
check-grade-pair-route: $(GRADE_PAIR_ROUTE)/final.def
	@count=$$(cat $(GRADE_PAIR_ROUTE_LOG) | grep -o "Number of violations = [0-9]*" | tail -1 | grep -o "[0-9]*$$"); \
	  test -n "$$count" || { echo "the grade pair's route log has no violation count"; exit 1; }; \
	  echo "grade pair router violations: $$count"; \
	  test "$$count" = 0 || grep -q "^$(GRADE_PAIR):routing" tb/pending
test-check-grade-pair-route:
	! $(MAKE) --no-print-directory -o $(GRADE_PAIR_ROUTE)/final.def check-grade-pair-route \
	  GRADE_PAIR_ROUTE_LOG=tests/cases/check_pair_route/route.log
.PHONY: check-grade-pair-route test-check-grade-pair-route

# GRID DROP
# The grade block's power is the figure of its sign-off run, read when the
# check runs. The grid is the pair's, so its share of the drop is the same
# 1.0%.
GRADE_PAIR_BLOCK_MW = $(call signoff_power_mw,$(GRADE_PAIR_BLOCK_REPORT_$(GRADE_PAIR_BLOCK)))
GRADE_PAIR_IR_PERCENT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(GRADE_PAIR).limits.toml)
GRADE_PAIR_GRID_DROP := $(GRADE_PAIR_BUILD)/grid_drop
check-grade-pair-grid-drop: $(GRADE_PAIR_ROUTE)/final.def
	python3 scripts/pair_grid_drop.py --def $< --lef $(BLOCK_LEF) \
	  --block-mw $(GRADE_PAIR_BLOCK_MW) --max-percent $(GRADE_PAIR_IR_PERCENT)

# The check must fail on the drop, not on reading, once the M8 straps over one
# block are cut out of the grade pair's layout.
test-check-grade-pair-grid-drop: $(GRADE_PAIR_ROUTE)/final.def
	mkdir -p $(GRADE_PAIR_GRID_DROP)
	python3 tests/cases/pair_grid_drop/remove_block_straps.py --def $< --lef $(BLOCK_LEF) \
	  --out $(GRADE_PAIR_GRID_DROP)/missing_straps.def
	! python3 scripts/pair_grid_drop.py --def $(GRADE_PAIR_GRID_DROP)/missing_straps.def --lef $(BLOCK_LEF) \
	  --block-mw $(GRADE_PAIR_BLOCK_MW) --max-percent $(GRADE_PAIR_IR_PERCENT) > $(GRADE_PAIR_GRID_DROP)/missing_straps.log
	grep -q "^worst .* against" $(GRADE_PAIR_GRID_DROP)/missing_straps.log
	tail -1 $(GRADE_PAIR_GRID_DROP)/missing_straps.log | grep -qx "PAIR GRID DROP FAIL"
.PHONY: check-grade-pair-grid-drop test-check-grade-pair-grid-drop

# The pin partner and flat timing checks' must-fail cases read no build, so
# they serve the grade pair as they are.
GRADE_PAIR_CHECKS := check-grade-flat-timing test-check-flat-timing check-grade-pair-pin-partners \
  test-check-pair-pin-partners check-grade-pair-route test-check-grade-pair-route \
  check-grade-pair-grid-drop test-check-grade-pair-grid-drop
grade-pair-checks:
	$(MAKE) -k $(GRADE_PAIR_CHECKS)
.PHONY: grade-pair-checks
