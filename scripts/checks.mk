# The project's own checks in plain Python, included by the top Makefile

PYTHON ?= python3
CHECK_DIR ?= build/checks

.PHONY: check-slvt check-ir

# SLVT share of the final layout, or of any flat netlist or DEF given as SLVT_DESIGN
SLVT_DESIGN ?= build/pnr/kalemie_sce.final.def

check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

# IR drop at 1.25 times peak power, from the voltages of a whole sign-off run
IR_RUN ?= build/signoff/kalemie_sce

check-ir:
	@$(PYTHON) scripts/ir_map.py $(IR_RUN) --png $(CHECK_DIR)/ir/ir_map.png

# Skew and slew of the clock trees at every corner and mode, from the reports of the layout tool.
# The skew bound is the specification's, and each report carries the constraints' slew limit.
CLOCK_SKEW_LIMIT ?= 30

.PHONY: check-clocks

check-clocks: $(CLOCK_REPORTS)
	@$(PYTHON) scripts/check_clock_tree.py --skew-limit $(CLOCK_SKEW_LIMIT) $(CLOCK_REPORTS)
