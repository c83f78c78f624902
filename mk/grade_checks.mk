# GRADE CHECKS
GRADE_CHECKS ?= build/checks/$(GRADE_LEVEL)

# SPECTRUM MARGIN
# The pair's south strip takes 21 to 36 ps between its spectrum ports and the
# block's pins, so the grade keeps 25 ps of setup slack at SS on every
# spectrum input and on spec_ready.
SPECTRUM_MARGIN_PS ?= 25
SPECTRUM_MARGIN_DEF ?= $(GRADE_BUILD)/eco/final.def
SPECTRUM_MARGIN_SPEF ?= $(GRADE_BUILD)/views/$(DESIGN)_ss.spef
SPECTRUM_MARGIN_SDC ?= $(GRADE_FUNC_SDC)

# $(1): DEF, $(2): SPEF, $(3): SDC, $(4): report
define spectrum_margin_check
	CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(3) CHECK_REPORT=$(4) CHECK_MARGIN_PS=$(SPECTRUM_MARGIN_PS) \
	  $(call check_session,scripts/check_spectrum_margin.tcl,$(4:.rpt=.log)); \
	  cat $(4) 2>/dev/null || echo "no report: see $(4:.rpt=.log)"; \
	  tail -1 $(4) 2>/dev/null | grep -q '^SPECTRUM MARGIN PASS:'
endef

check-grade-spectrum-margin:
	@mkdir -p $(GRADE_CHECKS)
	@rm -f $(GRADE_CHECKS)/spectrum_margin.rpt
	@$(call spectrum_margin_check,$(SPECTRUM_MARGIN_DEF),$(SPECTRUM_MARGIN_SPEF),$(SPECTRUM_MARGIN_SDC),$(GRADE_CHECKS)/spectrum_margin.rpt)

# The 1.35 GHz block of release 1.5, timed at the grade's clock. Its spectrum
# paths keep less than 25 ps at 666.6 ps.
SPECTRUM_MARGIN_CASE_DEF = $(ECO4_BUILD)/eco/final.def
SPECTRUM_MARGIN_CASE_SPEF = $(ECO4_VIEWS)/$(DESIGN)_ss.spef
test-check-grade-spectrum-margin:
	@mkdir -p $(GRADE_CHECKS)
	@rm -f $(GRADE_CHECKS)/spectrum_margin_case.rpt
	@! { $(call spectrum_margin_check,$(SPECTRUM_MARGIN_CASE_DEF),$(SPECTRUM_MARGIN_CASE_SPEF),$(GRADE_FUNC_SDC),$(GRADE_CHECKS)/spectrum_margin_case.rpt); }
	@grep -q '^SPECTRUM MARGIN FAIL: worst -*[0-9.]* ps at spec_[a-z_]*[][0-9]*, bar $(SPECTRUM_MARGIN_PS) ps, [1-9][0-9]* of 201 ports below$$' \
	  $(GRADE_CHECKS)/spectrum_margin_case.rpt
.PHONY: check-grade-spectrum-margin test-check-grade-spectrum-margin

# PIN ORDER
# The grade keeps release 1.0's pin order but for the budget of the chain and
# timestamp outputs, which the pin order prints from the grade's SDC (384.6 ps).
# chain_in_credit is one of those outputs and chain_out_credit is an input.
PIN_ORDER_REFERENCE := views/$(DESIGN).pins
PIN_ORDER_GRADE ?= $(GRADE_BUILD)/views/$(DESIGN).pins
GRADE_OUTPUT_BUDGET_PS := 385
GRADE_OUTPUTS := chain_out_valid chain_out_data* chain_in_credit ts_out*
PIN_ORDER_BUDGETS := $(foreach pattern,$(GRADE_OUTPUTS),--budget '$(pattern)=$(GRADE_OUTPUT_BUDGET_PS)')
compare_pin_order = python3 scripts/compare_pin_order.py --reference $(PIN_ORDER_REFERENCE) --grade $(1) $(PIN_ORDER_BUDGETS)

check-grade-pin-order:
	$(call compare_pin_order,$(PIN_ORDER_GRADE))

# The cases are release 1.0's pin order with the grade's budgets, which must
# pass, and that copy with one offset moved or one pin removed. Release 1.0's
# own file fails on its 163 output budgets.
PIN_ORDER_CASES := $(GRADE_CHECKS)/pin_order
test-check-grade-pin-order:
	python3 tests/cases/pin_order/make_cases.py --reference $(PIN_ORDER_REFERENCE) --output $(PIN_ORDER_CASES)
	$(call compare_pin_order,$(PIN_ORDER_CASES)/grade.pins) > $(PIN_ORDER_CASES)/grade.log
	! $(call compare_pin_order,$(PIN_ORDER_REFERENCE)) > $(PIN_ORDER_CASES)/release_1.0.log
	grep -qx 'PIN ORDER FAIL: 163 faults, 658 pins compared' $(PIN_ORDER_CASES)/release_1.0.log
	test $$(grep -c ': budget 458, expected 385$$' $(PIN_ORDER_CASES)/release_1.0.log) -eq 163
	! $(call compare_pin_order,$(PIN_ORDER_CASES)/offset_moved.pins) > $(PIN_ORDER_CASES)/offset_moved.log
	grep -qx 'FAIL chain_in_data\[64\]: offset 28.248, reference has 28.176' $(PIN_ORDER_CASES)/offset_moved.log
	! $(call compare_pin_order,$(PIN_ORDER_CASES)/pin_removed.pins) > $(PIN_ORDER_CASES)/pin_removed.log
	grep -qx 'FAIL irq: missing' $(PIN_ORDER_CASES)/pin_removed.log
.PHONY: check-grade-pin-order test-check-grade-pin-order
