# Tool commands and the recipes that run them, included by the top Makefile

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
TCLSH := tclsh

# Runs repeat exactly only at a fixed thread count
TOOL_THREADS := 4

TOP := kalemie_sce
RTL_FILES := rtl/kalemie_pkg.sv $(filter-out rtl/kalemie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Slow corner of every threshold flavour, the SRAM macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_256x34.lib $(ASAP7_LIB_DIR)/$(QUEUE_MACRO).lib

.PHONY: synth pnr route sim equiv equiv-layout

# Synthesis

SYNTH_DIR := $(BUILD)/synth

# Release 1.0 is synthesized from rtl/, the 1.2 GHz grade and release 1.2 from their own sources
ifeq ($(ECO_LAYOUT),yes)
SYNTH_SOURCES := $(RTL_FILES)
SYNTH_INPUTS := $(RTL_FILES)
SYNTH_PREREQUISITES :=
else
SYNTH_SOURCES = $(SRC_RTL_FILES)
SYNTH_INPUTS = $(SRC_INPUTS)
SYNTH_PREREQUISITES = $(SRC_APPLIED)
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

synth: $(SYNTH_NETLIST)

# Synthesis of one release: $(1) is the folder, $(2) the sources
define synthesize
	rm -rf $(1)/stages $(1)/constraints
	mkdir -p $(1)/constraints
	cp $(SDC_FILES) $(1)/constraints/
	QUEUE_MACRO=$(QUEUE_MACRO) $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) \
		> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-042' $(1)/synth.log || true
	cat $(1)/vt_share.txt
endef

$(eval $(call content_rule,synth,tools/synth.tcl $(SYNTH_INPUTS) $(SDC_FILES)))
$(SYNTH_NETLIST): $(call content,synth) $(SYNTH_PREREQUISITES)
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SOURCES))

# Release 1.1, synthesized from its own sources. Its netlist is the reference
# that the ECO's netlist is proved against.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(eval $(call content_rule,eco_synth,tools/synth.tcl $(ECO_SRC_INPUTS) $(SDC_FILES)))
$(ECO_SYNTH_NETLIST): $(call content,eco_synth) $(ECO_SRC)/applied
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# Place and route: each stage is one script of flow/ on the database of the one before

# Stepping A1 starts from the layout of stepping A0 in that build's folder
PNR_DIR := $(if $(METAL_ECO),$(BASE_BUILD),$(BUILD))/pnr
PNR_PLACED := $(PNR_DIR)/8_place.odb
PNR_LAST := $(PNR_DIR)/12_finish.odb

pnr: $(PNR_PLACED)

route: $(PNR_LAST)

# Inputs of each stage besides the database before it
PNR_COMMON := flow/settings.tcl flow/libraries.tcl
PNR_INPUTS_1_floorplan := flow/floorplan.tcl
PNR_INPUTS_2_macros := flow/macros.tcl
PNR_INPUTS_3_pins := flow/pins.tcl
PNR_INPUTS_4_scan_swap := flow/scan_swap.tcl
PNR_INPUTS_5_grid := flow/grid.tcl flow/m7_tracks.tcl
PNR_INPUTS_6_gplace := flow/gplace.tcl flow/timing.tcl $(SDC_FILES)
PNR_INPUTS_7_scan_stitch := flow/scan_stitch.tcl
PNR_INPUTS_8_place := flow/place.tcl flow/spares.tcl flow/timing.tcl $(SDC_FILES)
PNR_INPUTS_9_cts := flow/cts.tcl flow/corners.tcl $(SDC_FILES)
PNR_INPUTS_10_grt := flow/grt.tcl flow/corners.tcl flow/m7_tracks.tcl $(SDC_FILES)
PNR_INPUTS_11_drt := flow/drt.tcl flow/corners.tcl $(SDC_FILES)
PNR_INPUTS_12_finish := flow/finish.tcl flow/corners.tcl $(SDC_FILES)
PNR_STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_grid 6_gplace 7_scan_stitch 8_place 9_cts 10_grt 11_drt 12_finish

# Stepping A1 has no stages of its own before its ECO: the make of stepping A0 builds them, and only that
# make may, because it synthesizes the sources of A0.
ifeq ($(METAL_ECO),yes)
.PHONY: base-layout
base-layout:
	$(MAKE) GRADE=1200 RELEASE=1.1 STEPPING=A0 final

$(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(stage).odb) $(PNR_DIR)/kalemie_sce.final.def: | base-layout ;
else
$(foreach stage,$(PNR_STAGES),$(eval $(call content_rule,$(stage),$(PNR_COMMON) $(PNR_INPUTS_$(stage)))))

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(call content,1_floorplan)
$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/1_floorplan.odb $(call content,2_macros)
$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/2_macros.odb $(call content,3_pins)
$(PNR_DIR)/4_scan_swap.odb: $(PNR_DIR)/3_pins.odb $(call content,4_scan_swap)
$(PNR_DIR)/5_grid.odb: $(PNR_DIR)/4_scan_swap.odb $(call content,5_grid)
$(PNR_DIR)/6_gplace.odb: $(PNR_DIR)/5_grid.odb $(call content,6_gplace)
$(PNR_DIR)/7_scan_stitch.odb: $(PNR_DIR)/6_gplace.odb $(call content,7_scan_stitch)
$(PNR_DIR)/8_place.odb: $(PNR_DIR)/7_scan_stitch.odb $(call content,8_place)
$(PNR_DIR)/9_cts.odb: $(PNR_DIR)/8_place.odb $(call content,9_cts)
$(PNR_DIR)/10_grt.odb: $(PNR_DIR)/9_cts.odb $(call content,10_grt)
$(PNR_DIR)/11_drt.odb: $(PNR_DIR)/10_grt.odb $(call content,11_drt)
$(PNR_DIR)/12_finish.odb: $(PNR_DIR)/11_drt.odb $(call content,12_finish)

# The script's name is the stage's name without its number
$(PNR_DIR)/%.odb:
	mkdir -p $(PNR_DIR)
	PNR_DIR=$(PNR_DIR) NETLIST=$(SYNTH_NETLIST) PNR_THREADS=$(TOOL_THREADS) \
		$(LAYPNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(PNR_DIR)/$*.log \
		flow/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).tcl > /dev/null \
		|| { tail -20 $(PNR_DIR)/$*.log; exit 1; }
endif

# ECO of release 1.1 on the finished database of release 1.0
ifeq ($(ECO_LAYOUT),yes)
$(eval $(call content_rule,13_eco,$(PNR_COMMON) flow/eco.tcl flow/spares.tcl flow/corners.tcl $(ECO_NETLIST_PATCH) $(SDC_FILES)))
$(FINAL_DB): $(PNR_LAST) $(call content,13_eco)
	mkdir -p $(ECO_PNR)
	PNR_DIR=$(PNR_DIR) ECO_DIR=$(ECO_PNR) ECO_PATCH="$(ECO_NETLIST_PATCH)" PNR_THREADS=$(TOOL_THREADS) \
		$(LAYPNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(ECO_PNR)/13_eco.log flow/eco.tcl \
		> /dev/null || { tail -20 $(ECO_PNR)/13_eco.log; exit 1; }
	grep -h '^eco:' $(ECO_PNR)/13_eco.log
endif

# Metal-only ECO of stepping A1 on the finished database of stepping A0
ifeq ($(METAL_ECO),yes)
# The base layout is judged by the content of its final DEF, because its make may rewrite the files
# with the same bytes, and this make reads their dates before that make runs.
$(STAMP_DIR)/base_layout.sha256: FORCE | base-layout
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(PNR_DIR)/kalemie_sce.final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_rule,13_metal_eco,$(PNR_COMMON) flow/metal_eco.tcl flow/corners.tcl $(A1_CHANGES) $(SDC_FILES)))
$(FINAL_DB): $(call content,base_layout) $(call content,13_metal_eco)
	mkdir -p $(FINAL_DIR)
	PNR_DIR=$(PNR_DIR) ECO_DIR=$(FINAL_DIR) ECO_CHANGES=$(A1_CHANGES) PNR_THREADS=$(TOOL_THREADS) \
		$(LAYPNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(FINAL_DIR)/13_metal_eco.log \
		flow/metal_eco.tcl > /dev/null || { tail -20 $(FINAL_DIR)/13_metal_eco.log; exit 1; }
	grep -h '^metal eco:' $(FINAL_DIR)/13_metal_eco.log
endif

# Simulation of the build's sources: one log for each run of the testbench, named TEST or TEST-SEED

SIM_DIR := $(BUILD)/sim
SIM_FILES := $(SRC_RTL_FILES) $(SRC_MODELS) $(call src_files,model/*.sv) \
	$(call src_files,tb/*_pkg.sv) $(filter-out %_pkg.sv,$(call src_files,tb/*.sv))
SIM_RUNS := workload latency random-1 random-2 backpressure rules parity bist resets bankload directed
# Releases 3.0 and 3.1 add the burst run to the bench
SIM_RUNS += $(if $(filter 3.0 3.1,$(RELEASE)),burst)
sim_period = $(if $(filter 1200,$(GRADE)), +period_ns=0.8333)
sim_plusargs = $(if $(findstring -,$(1)),+test=$(firstword $(subst -, ,$(1))) +seed=$(lastword $(subst -, ,$(1))),+test=$(1))$(sim_period)

sim: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/$(run).log)

# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS
$(eval $(call content_rule,sim,$(SRC_INPUTS)))
$(SIM_DIR)/%.log: $(call content,sim) $(SRC_APPLIED)
	mkdir -p $(SIM_DIR)
	$(POPPY) sim --cache $(SIM_DIR)/cache --threads $(TOOL_THREADS) --top tb_$(TOP) $(SIM_FILES) \
		$(call sim_plusargs,$*) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	tail -1 $@.part | grep -qx 'BENCH PASS' || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# Equivalence of the synthesized netlist with the RTL. eqcheck refuses links
# and inputs in its own folder, so it runs in the real folder with the inputs
# one below. Only exit 0 passes.

EQ_DIR := $(BUILD)/eqcheck
comma := ,
space := $(subst x,,x x)
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS) $(MACRO_LIBS))))
eq_ref = $(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(SYNTH_SOURCES)

.PHONY: equiv-eco
equiv: $(EQ_DIR)/synth/passed
equiv-eco: $(EQ_DIR)/eco_synth/passed

# Proof of a synthesized netlist: $(1) is the folder, $(2) the synthesis folder, $(3) the sources
define prove_synthesis
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(3) \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2)/$(TOP).synth.v $(1)/in/net.v
	cp -r $(2)/stages $(1)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/synth.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -20 eqcheck.out; exit 1; }
	grep -h Verdict $(1)/eqcheck.out
endef

$(eval $(call content_rule,eqcheck_synth,tools/eqcheck/synth.yaml $(SYNTH_INPUTS)))
$(EQ_DIR)/synth/passed: $(SYNTH_NETLIST) $(call content,eqcheck_synth)
	$(call prove_synthesis,$(EQ_DIR)/synth,$(SYNTH_DIR),$(SYNTH_SOURCES))
	touch $@

$(eval $(call content_rule,eqcheck_eco_synth,tools/eqcheck/synth.yaml $(ECO_SRC_INPUTS)))
$(EQ_DIR)/eco_synth/passed: $(ECO_SYNTH_NETLIST) $(call content,eqcheck_eco_synth)
	$(call prove_synthesis,$(EQ_DIR)/eco_synth,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
	touch $@

# Equivalence of a layout's netlist, scan included: scan_en is held low and the
# scan outputs leave both designs, since the RTL has its chains unstitched.

equiv-layout: $(EQ_DIR)/layout/passed

$(eval $(call content_rule,eqcheck_layout,tools/eqcheck/layout.yaml tools/eqcheck/write_netlist.tcl tools/eqcheck/drop_port.tcl $(SYNTH_INPUTS)))
$(EQ_DIR)/layout/passed: $(PNR_PLACED) $(SYNTH_NETLIST) $(call content,eqcheck_layout)
	rm -rf $(EQ_DIR)/layout
	mkdir -p $(EQ_DIR)/layout/in
	STAGE_DB=$(PNR_PLACED) STAGE_NETLIST=$(EQ_DIR)/layout/layout.v $(LAYPNR) -no_init -no_splash -exit \
		-threads $(TOOL_THREADS) -log $(EQ_DIR)/layout/netlist.log tools/eqcheck/write_netlist.tcl > /dev/null \
		|| { tail -20 $(EQ_DIR)/layout/netlist.log; exit 1; }
	$(TCLSH) tools/eqcheck/drop_port.tcl scan_out $(EQ_DIR)/layout/layout.v $(EQ_DIR)/layout/in/net.v
	$(eq_ref) --remove-port scan_out -o $(EQ_DIR)/layout/in/ref.v --findings $(EQ_DIR)/layout/in/ref.findings \
		> $(EQ_DIR)/layout/ref.log 2>&1 || { tail -20 $(EQ_DIR)/layout/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/layout/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/layout.yaml > $(EQ_DIR)/layout/job.yaml
	cd $$(realpath $(EQ_DIR)/layout) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -20 eqcheck.out; exit 1; }
	grep -h Verdict $(EQ_DIR)/layout/eqcheck.out
	touch $@

# Hand-off views
# Each timing model, one for each corner and in release 3.1 for each mode and
# corner, is written in a laypnr session of its own, and the slow func session
# also writes the LEF abstract. The
# sessions read the SPEF view, which OpenROAD extracts as sign-off does,
# because laypnr's own extraction gives other figures (logs/extraction.txt).
# The Makefile reads the views back with the open tools.

VIEWS_DIR := $(BUILD)/views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEWS_CORNERS := ss tt ff
# A func model is named by its corner, and a shift model by shift_ and its corner
VIEWS_MODEL_NAMES := $(VIEWS_CORNERS) $(if $(filter 3.1,$(RELEASE)),$(addprefix shift_,$(VIEWS_CORNERS)))
VIEWS_MODELS := $(foreach name,$(VIEWS_MODEL_NAMES),$(VIEWS_DIR)/$(TOP)_$(name).lib)
view_mode = $(if $(filter shift_%,$(1)),shift,func)
view_corner = $(patsubst shift_%,%,$(1))
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_FLAT_SDC := $(VIEWS_DIR)/$(TOP).func.sdc $(VIEWS_DIR)/$(TOP).shift.sdc
VIEWS_SPEF := $(VIEWS_DIR)/$(TOP).spef
VIEWS_SDC := $(VIEWS_RUN)/constraints/$(TOP).sdc

$(eval $(call content_rule,views,views/views.tcl flow/settings.tcl flow/m7_tracks.tcl))
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DB) $(VIEWS_SDC) $(VIEWS_SPEF) $(call content,views)
	mkdir -p $(VIEWS_RUN)
	FINAL_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(call view_corner,$*) VIEWS_MODE=$(call view_mode,$*) \
		SDC=$(VIEWS_SDC) SPEF=$(VIEWS_SPEF) PNR_THREADS=$(TOOL_THREADS) \
		$(LAYPNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) \
		-log $(VIEWS_RUN)/views_$*.log views/views.tcl > /dev/null || { tail -20 $(VIEWS_RUN)/views_$*.log; exit 1; }
	grep -h 'LPN-0006' $(VIEWS_RUN)/views_$*.log | sort -u

# The slow func session writes the LEF abstract as well. The flat constraints come from
# OpenSTA (Makefile), because laypnr's views count the port delays from another
# reference register than OpenSTA finds on read-back (logs/shift_sdc_view.txt,
# logs/func_sdc_view.txt).
$(VIEWS_LEF): $(VIEWS_DIR)/$(TOP)_ss.lib

# Power estimate of a stage before routing, at the typical corner, from the workload's activity on
# that stage's netlist. The sign-off command's power run on the stage's DEF simulates the workload and
# writes the activity, then stops at extraction, because no net is routed yet, so its verdict is not
# used here. The estimate fails when the workload run or its activity is missing.
STAGE ?= 9_cts
STAGE_POWER_DIR := $(BUILD)/stage_power/$(STAGE)

.PHONY: stage-power
stage-power: macro-libs
	test -f $(PNR_DIR)/$(STAGE).def -a -f $(PNR_DIR)/$(STAGE).odb
	rm -rf $(STAGE_POWER_DIR)
	mkdir -p $(STAGE_POWER_DIR)
	$(SIGNOFF) run $(CONFIG) --only power -D final=$(STAGE) --out $(STAGE_POWER_DIR)/run \
		> $(STAGE_POWER_DIR)/activity.log 2>&1 || true
	grep -qx 'BENCH PASS' $(STAGE_POWER_DIR)/run/activity/run.log
	grep -q '^foreach {objects setter}' $(STAGE_POWER_DIR)/run/activity/activity.tcl
	STAGE_DB=$(PNR_DIR)/$(STAGE).odb ACTIVITY=$(STAGE_POWER_DIR)/run/activity/activity.tcl \
		REPORT=$(STAGE_POWER_DIR)/power.txt PNR_THREADS=$(TOOL_THREADS) $(LAYPNR) -no_init -no_splash -exit \
		-threads $(TOOL_THREADS) -log $(STAGE_POWER_DIR)/power.log scripts/stage_power.tcl > /dev/null \
		|| { tail -20 $(STAGE_POWER_DIR)/power.log; exit 1; }
	cat $(STAGE_POWER_DIR)/power.txt

# Floorplan survey of a layout: the first global route, the arbiter's paths into the payload banks
# and the tables of density and route usage
SURVEY_DIR ?= $(BUILD)/survey

.PHONY: floorplan-survey
floorplan-survey:
	test -f $(PNR_DIR)/9_cts.odb
	mkdir -p $(SURVEY_DIR)
	PNR_DIR=$(PNR_DIR) SURVEY_DIR=$(SURVEY_DIR) PNR_THREADS=$(TOOL_THREADS) $(LAYPNR) -no_init -no_splash -exit \
		-threads $(TOOL_THREADS) -log $(SURVEY_DIR)/route.log scripts/floorplan_survey.tcl > /dev/null \
		|| { tail -20 $(SURVEY_DIR)/route.log; exit 1; }
	PNR_DIR=$(PNR_DIR) SURVEY_DIR=$(SURVEY_DIR) PNR_THREADS=$(TOOL_THREADS) $(LAYPNR) -no_init -no_splash -exit \
		-threads $(TOOL_THREADS) -log $(SURVEY_DIR)/timing.log scripts/floorplan_survey_timing.tcl > /dev/null \
		|| { tail -20 $(SURVEY_DIR)/timing.log; exit 1; }
	$(PYTHON) scripts/floorplan_survey.py $(SURVEY_DIR) $(PNR_DIR) > $(SURVEY_DIR)/survey.txt
	sed -n '/worst of each bank/,$$p' $(SURVEY_DIR)/timing.log
	cat $(SURVEY_DIR)/survey.txt

# Release 2.0's bench with release 3.0's burst run and ready-rule check added, on a copy of release
# 2.0's sources, for the comparison of the burst figures (run with RELEASE=2.0)
BURST_COMPARE_DIR := $(BUILD)/burst_compare

.PHONY: burst-compare
burst-compare: $(SRC_APPLIED)
	rm -rf $(BURST_COMPARE_DIR)
	mkdir -p $(BURST_COMPARE_DIR)
	cp -r $(SRC_DIR)/rtl $(SRC_DIR)/model $(SRC_DIR)/tb $(BURST_COMPARE_DIR)/
	patch -d $(BURST_COMPARE_DIR) -p1 -s --no-backup-if-mismatch < tests/cases/release_2_0_burst.patch
	cd $(BURST_COMPARE_DIR) && $(POPPY) sim --cache cache --threads $(TOOL_THREADS) --top tb_$(TOP) \
		rtl/kalemie_pkg.sv $$(ls rtl/*.sv | grep -v kalemie_pkg) tb/models/*.v model/*.sv tb/*_pkg.sv \
		tb/tb_$(TOP).sv +test=burst > burst.log 2>&1 || { tail -20 burst.log; exit 1; }
	tail -1 $(BURST_COMPARE_DIR)/burst.log | grep -qx 'BENCH PASS' || { tail -20 $(BURST_COMPARE_DIR)/burst.log; exit 1; }
	grep '^FIGURE' $(BURST_COMPARE_DIR)/burst.log

# Release 3.0's sources with release 3.1's bench and reference model, for the comparison of the
# candidates lost from the packet table in the burst run (run with RELEASE=3.1)
TABLE_COMPARE_DIR := $(BUILD)/table_compare

.PHONY: table-compare
table-compare: $(SRC_APPLIED)
	rm -rf $(TABLE_COMPARE_DIR)
	mkdir -p $(TABLE_COMPARE_DIR)
	cp -r $(R30_SRC)/rtl $(SRC_DIR)/model $(SRC_DIR)/tb $(TABLE_COMPARE_DIR)/
	cd $(TABLE_COMPARE_DIR) && $(POPPY) sim --cache cache --threads $(TOOL_THREADS) --top tb_$(TOP) \
		rtl/kalemie_pkg.sv $$(ls rtl/*.sv | grep -v kalemie_pkg) tb/models/*.v model/*.sv tb/*_pkg.sv \
		tb/tb_$(TOP).sv +test=burst > burst.log 2>&1 || { tail -20 burst.log; exit 1; }
	tail -1 $(TABLE_COMPARE_DIR)/burst.log | grep -qx 'BENCH PASS' || { tail -20 $(TABLE_COMPARE_DIR)/burst.log; exit 1; }
	grep '^FIGURE table_lost' $(TABLE_COMPARE_DIR)/burst.log
