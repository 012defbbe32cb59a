# Project checks in Python and Tcl

PYTHON ?= python3
CHECK_DIR ?= $(BUILD)/checks

.PHONY: check-slvt check-ir ir-map ir-layers

# SLVT share of the final layout, or of any flat netlist or DEF given as SLVT_DESIGN
SLVT_DESIGN ?= $(FINAL_DEF)

check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

# IR drop at 1.25 times peak power, from the voltages of a whole sign-off run
IR_RUN ?= build/signoff/$(CONFIG_NAME)

check-ir:
	@$(PYTHON) scripts/ir_map.py $(IR_RUN) --png $(CHECK_DIR)/ir/ir_map.png

# Skew and slew of the clock trees at every corner and mode, from the reports of the layout tool.
# The skew bound is the specification's, and each report carries the constraints' slew limit.
CLOCK_SKEW_LIMIT ?= 30

.PHONY: check-clocks

check-clocks: $(CLOCK_REPORTS)
	@$(PYTHON) scripts/check_clock_tree.py --skew-limit $(CLOCK_SKEW_LIMIT) $(CLOCK_REPORTS)

# IR map for the hand-off: the drop of each rail at 1.25 times peak power, as CSV and picture
IR_VIEW_DIR ?= $(BUILD)/views/ir

ir-map:
	@$(PYTHON) scripts/ir_map.py $(IR_RUN) --no-limit --png $(IR_VIEW_DIR)/ir_map.png --data $(IR_VIEW_DIR)

# Share of each layer in the worst drop, on a layout and the power of a sign-off run
OPENROAD ?= openroad
IR_DEF ?= $(FINAL_DEF)
IR_LAYER_DIR ?= $(CHECK_DIR)/ir_layers
# Macro figures of the configuration and of the files that it includes
IR_MACRO_MW = $(shell $(PYTHON) -c 'import sys, tomllib; figures = {}; config = tomllib.load(open(sys.argv[1], "rb")); \
	[figures.update(tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {})) for path in config.get("include", [])]; \
	figures.update(config.get("power", {}).get("macro_mw", {})); \
	print(" ".join("%s %s" % item for item in figures.items()))' $(CONFIG))

ir-layers:
	@mkdir -p $(IR_LAYER_DIR)
	@IR_DEF=$(IR_DEF) IR_POWER=$(IR_RUN)/power/instances.tsv IR_MACRO_MW="$(IR_MACRO_MW)" \
		IR_REPORT=$(IR_LAYER_DIR)/layers.tsv nice $(OPENROAD) -no_splash -no_init -threads 4 -exit \
		scripts/ir_layers.tcl > $(IR_LAYER_DIR)/ir_layers.log 2>&1 || { tail -5 $(IR_LAYER_DIR)/ir_layers.log; exit 1; }
	@cat $(IR_LAYER_DIR)/layers.tsv

# Count, area and spread of the spare cells in the finished layout
.PHONY: spare-report

spare-report: $(FINAL_DEF)
	@$(PYTHON) scripts/spare_report.py $(FINAL_DEF)
