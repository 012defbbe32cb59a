# The project's own checks in plain Python, included by the top Makefile

PYTHON ?= python3
CHECK_DIR ?= build/checks

.PHONY: check-slvt check-ir ir-map

# SLVT share of the final layout, or of any flat netlist or DEF given as SLVT_DESIGN
SLVT_DESIGN ?= build/pnr/kalemie_sce.final.def

check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

# IR drop at 1.25 times peak power, from the voltages of a whole sign-off run
IR_RUN ?= build/signoff/kalemie_sce

check-ir:
	@$(PYTHON) scripts/ir_map.py $(IR_RUN) --png $(CHECK_DIR)/ir/ir_map.png

# IR map for the hand-off: the drop of each rail at 1.25 times peak power, as CSV and picture
IR_VIEW_DIR ?= build/views/ir

ir-map:
	@$(PYTHON) scripts/ir_map.py $(IR_RUN) --no-limit --png $(IR_VIEW_DIR)/ir_map.png --data $(IR_VIEW_DIR)

