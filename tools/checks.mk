# The project's own checks that run in poppy, included by the top Makefile

POPPY ?= poppy
PYTHON ?= python3
TOOL_THREADS ?= 4
CHECK_DIR ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 600
CHECK_MACRO_MODELS := $(ECO_SRC)/tb/models/fakeram7_256x34.v $(if $(filter 3.0 3.1,$(RELEASE)),$(R30_SRC),$(ECO_SRC))/tb/models/$(QUEUE_MACRO).v

.PHONY: check-scan check-reset

# Verdict of a run: PASS only when poppy exits 0 and the testbench's last line
# is its PASS line. Anything else, a time-out or a compile error included, fails.
sim_verdict = status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q '^PASS: '; then tail -n 1 $(1); \
	elif grep -q '^FAIL: ' $(1); then grep '^FAIL: ' $(1) | tail -n 1; exit 1; \
	elif [ $$status -eq 124 ]; then echo "FAIL: $(2): no verdict within $(CHECK_TIMEOUT) s, see $(1)"; exit 1; \
	else echo "FAIL: $(2): no verdict, poppy exited with $$status, see $(1)"; exit 1; fi

# Scan shift through every chain of the hand-off netlist, in the order of the
# hand-off chain file. SCAN_NETLIST=build/pnr/8_place.v and
# SCAN_CHAINS=build/pnr/scan_chains.txt check the placed netlist instead.

SCAN_NETLIST ?= $(BUILD)/views/kalemie_sce.v
SCAN_CHAINS ?= $(BUILD)/views/kalemie_sce.chains.txt
SCAN_DIR := $(CHECK_DIR)/scan

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@rm -rf $(SCAN_DIR)/inputs
	@$(PYTHON) scripts/scan_sim_inputs.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/inputs
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim --cache $(SCAN_DIR)/cache --threads $(TOOL_THREADS) --top scan_shift_tb \
		-nospecify +incdir+$(SCAN_DIR)/inputs tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/inputs/cells.v \
		$(CHECK_MACRO_MODELS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	$(call sim_verdict,$(SCAN_DIR)/scan_shift.log,scan shift)

# Four-state reset check of the RTL
# The macros start from random contents, as an SRAM does at power-up, so that
# an unknown output can only come from a flop that the reset missed.

RESET_DIR := $(CHECK_DIR)/reset

check-reset: $(SRC_APPLIED)
	@mkdir -p $(RESET_DIR)
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim --cache $(RESET_DIR)/cache --threads $(TOOL_THREADS) --seed 1 --top xcheck_tb \
		--two-state=random:1 --two-state-module fakeram7_256x34 --two-state-module $(QUEUE_MACRO) \
		$(SRC_RTL_FILES) $(SRC_MODELS) tests/xcheck/xcheck_tb.sv > $(RESET_DIR)/xcheck.log 2>&1; \
	$(call sim_verdict,$(RESET_DIR)/xcheck.log,four-state reset)

# Clock trees of the finished layout, one laypnr session for each corner and mode

CLOCK_DIR := $(CHECK_DIR)/clock
CLOCK_CORNERS := ss tt ff
CLOCK_MODES := func shift
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/$(corner)_$(mode).txt))

$(CLOCK_DIR)/%.txt: $(FINAL_DB) $(FINAL_SPEF) scripts/clock_tree.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_CORNER=$(firstword $(subst _, ,$*)) SIGNOFF_MODE=$(lastword $(subst _, ,$*)) CLOCK_REPORT=$@ \
		FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) PNR_THREADS=$(TOOL_THREADS) \
		$(LAYPNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(CLOCK_DIR)/$*.log \
		scripts/clock_tree.tcl > /dev/null || { tail -20 $(CLOCK_DIR)/$*.log; exit 1; }

# Power of the idle block at the typical corner, both resets done and no traffic, on the activity of a
# gate-level simulation of the routed netlist. IDLE_NETLIST and IDLE_DEF select another layout, such as
# the finished one of release 1.2. Parasitics are extracted from the DEF as for the hand-off views.
# The flops start from a random state, as at power-up. Left unknown, the power tool would read both Q
# and QN of a flop as low, a state that no flop can hold, and the figure would come out about 9% low.

IDLE_NETLIST ?= $(FINAL_NETLIST)
IDLE_DEF ?= $(FINAL_DEF)
IDLE_CYCLES ?= 2000
IDLE_DIR := $(CHECK_DIR)/idle

.PHONY: idle-power

idle-power: $(IDLE_NETLIST) $(IDLE_DEF) macro-libs
	@rm -rf $(IDLE_DIR)/inputs
	@mkdir -p $(IDLE_DIR)/inputs
	@$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import scan_sim_inputs as inputs; \
		inputs.write_cells(sys.argv[2], set(inputs.read_instances(sys.argv[1]).values()), sys.argv[3])' \
		$(IDLE_NETLIST) $(IDLE_DIR)/inputs/cells.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell
	@DEF=$(IDLE_DEF) SPEF=$(IDLE_DIR)/idle.spef $(OPENROAD) -no_init -no_splash -exit -threads $(TOOL_THREADS) \
		views/extract.tcl > $(IDLE_DIR)/extract.log 2>&1 || { tail -20 $(IDLE_DIR)/extract.log; exit 1; }
	@rm -f $(IDLE_DIR)/idle.vcd
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim --cache $(IDLE_DIR)/cache --threads $(TOOL_THREADS) --top idle_tb -nospecify \
		-initreg random:1 \
		tests/idle/idle_tb.sv $(IDLE_NETLIST) $(IDLE_DIR)/inputs/cells.v $(CHECK_MACRO_MODELS) \
		+vcd=$(IDLE_DIR)/idle.vcd +idle_cycles=$(IDLE_CYCLES) > $(IDLE_DIR)/idle_sim.log 2>&1; \
	$(call sim_verdict,$(IDLE_DIR)/idle_sim.log,idle)
	@NETLIST=$(IDLE_NETLIST) SPEF=$(IDLE_DIR)/idle.spef VCD=$(IDLE_DIR)/idle.vcd VCD_SCOPE=idle_tb/dut \
		WINDOW_CYCLES=$(IDLE_CYCLES) REPORT=$(IDLE_DIR)/idle_power.txt \
		$(STA) -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/idle_power.tcl > $(IDLE_DIR)/idle_power.log 2>&1 \
		|| { grep '^FAIL' $(IDLE_DIR)/idle_power.log || tail -20 $(IDLE_DIR)/idle_power.log; exit 1; }
	@grep '^idle power:' $(IDLE_DIR)/idle_power.log
	@sed -n '/^Group/,/^Total/p' $(IDLE_DIR)/idle_power.txt

# Release 1.2 against release 1.1
# The golden is release 1.1's RTL in a copy whose REVISION_VALUE is set to the candidate's, the only
# intended difference. The candidate is release 1.2's netlist, synthesized here, because eqcheck takes
# only a netlist as the second design. The same netlist is also proved against release 1.2's own RTL.
# RELEASES_CANDIDATE can point at another copy of release 1.2's sources, with RELEASES_OUT beside it.

RELEASES_CANDIDATE ?= $(R12_SRC)
RELEASES_OUT ?= build/eqcheck/releases/proof
RELEASES_GOLDEN_FILES = $(patsubst $(ECO_SRC)/%,$(RELEASES_OUT)/golden/%,$(ECO_RTL_FILES))
RELEASES_CANDIDATE_FILES = $(RELEASES_CANDIDATE)/rtl/kalemie_pkg.sv \
	$(filter-out %/kalemie_pkg.sv,$(sort $(wildcard $(RELEASES_CANDIDATE)/rtl/*.sv)))

.PHONY: equiv-releases releases-sources

equiv-releases: releases-sources
	rm -rf $(RELEASES_OUT)
	mkdir -p $(RELEASES_OUT)/in $(RELEASES_OUT)/golden
	cp -r $(ECO_SRC)/rtl $(RELEASES_OUT)/golden/
	revision=$$(grep -o "REVISION_VALUE = 16'h[0-9A-Fa-f_]*" $(RELEASES_CANDIDATE)/rtl/kalemie_pkg.sv) \
		&& sed -i "s/REVISION_VALUE = 16'h[0-9A-Fa-f_]*/$$revision/" $(RELEASES_OUT)/golden/rtl/kalemie_pkg.sv
	diff -r $(ECO_SRC)/rtl $(RELEASES_OUT)/golden/rtl > $(RELEASES_OUT)/golden.diff || true
	cat $(RELEASES_OUT)/golden.diff
	! grep '^[<>]' $(RELEASES_OUT)/golden.diff | grep -qv REVISION_VALUE
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(RELEASES_GOLDEN_FILES) \
		-o $(RELEASES_OUT)/in/golden.v --findings $(RELEASES_OUT)/in/golden.findings > $(RELEASES_OUT)/ref.log 2>&1 \
		|| { tail -20 $(RELEASES_OUT)/ref.log; exit 1; }
	$(call synthesize,$(RELEASES_OUT)/synth,$(RELEASES_CANDIDATE_FILES))
	$(call prove_synthesis,$(RELEASES_OUT)/netlist,$(RELEASES_OUT)/synth,$(RELEASES_CANDIDATE_FILES))
	cp $(RELEASES_OUT)/synth/$(TOP).synth.v $(RELEASES_OUT)/in/net.v
	cp -r $(RELEASES_OUT)/synth/stages $(RELEASES_OUT)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/releases.yaml > $(RELEASES_OUT)/job.yaml
	cd $$(realpath $(RELEASES_OUT)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -20 eqcheck.out; exit 1; }
	grep -h Verdict $(RELEASES_OUT)/eqcheck.out

# Release 1.2's sources are made by its own build, whose stamps say that they are current. Made from
# here, they would be stamped again under build/stamps and copied afresh, and release 1.2's synthesis
# and layout would then be out of date.
releases-sources: $(ECO_SRC)/applied
	$(if $(filter $(R12_SRC),$(RELEASES_CANDIDATE)),$(MAKE) --no-print-directory GRADE=1125 RELEASE=1.2 r12-src)
	test -f $(RELEASES_CANDIDATE)/rtl/kalemie_pkg.sv
