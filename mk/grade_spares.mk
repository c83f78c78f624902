# GRADE SPARES
# The grade's spares are placed with its logic, so the release 1.2 rules hold
# and every core-clock register must also lie within the reach of a spare
# flop, the registers beside the macro row included.
GRADE_SPARE_MODULES := 88
GRADE_SPARE_REACH := 20
GRADE_SPARE_DEF ?= $(GRADE_BUILD)/eco/final.def
GRADE_SPARE_NETLIST ?= $(GRADE_BUILD)/eco/final.v
GRADE_SPARE_CHECKS := build/checks/$(GRADE_LEVEL)/spares
GRADE_SPARE_CHECK = python3 scripts/check_grade_spares.py --netlist $(GRADE_SPARE_NETLIST) --lef $(LEFS) \
  --settings flow/settings.tcl --modules $(GRADE_SPARE_MODULES) --reach $(GRADE_SPARE_REACH)

check-grade-spares: $(GRADE_SPARE_DEF) $(GRADE_SPARE_NETLIST)
	mkdir -p $(GRADE_SPARE_CHECKS)
	$(GRADE_SPARE_CHECK) --def $(GRADE_SPARE_DEF)
	python3 scripts/check_eco_clock_pins.py --netlist $(GRADE_SPARE_NETLIST) --spares spare_ \
	  > $(GRADE_SPARE_CHECKS)/spare_clock_pins.log; status=$$?; tail -3 $(GRADE_SPARE_CHECKS)/spare_clock_pins.log; exit $$status

# Every spare flop gathered onto the place of spare_00_dff_0 leaves the rest
# of the block without one, and the reach rule must name it.
test-check-grade-spares: $(GRADE_SPARE_DEF) $(GRADE_SPARE_NETLIST)
	mkdir -p $(GRADE_SPARE_CHECKS)
	python3 tests/cases/grade_spares/gather_flops.py --def $(GRADE_SPARE_DEF) \
	  --output $(GRADE_SPARE_CHECKS)/flops_gathered.def
	! $(GRADE_SPARE_CHECK) --def $(GRADE_SPARE_CHECKS)/flops_gathered.def > $(GRADE_SPARE_CHECKS)/flops_gathered.log
	grep -q '^FAIL (h) every core-clock register within $(GRADE_SPARE_REACH) um of a spare flop' \
	  $(GRADE_SPARE_CHECKS)/flops_gathered.log
	grep -q '^GRADE SPARE CHECK FAIL$$' $(GRADE_SPARE_CHECKS)/flops_gathered.log
.PHONY: check-grade-spares test-check-grade-spares

# SPARE LIST
$(GRADE_BUILD)/views/$(DESIGN)_spares.csv: $(GRADE_SPARE_DEF) scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --output $@
