# Kalemie-SCE block build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PYTHON ?= python3
SIGNOFF ?= signoff

# Release and speed grade
# RELEASE=1.1 with GRADE=1125 builds releases 1.0 and 1.1 at 1.125 GHz. GRADE=1200 builds the 1.2 GHz
# grade of release 1.1 from the same sources and scripts, in a build folder of its own. RELEASE=1.2
# builds release 1.2, the power release of the 1.125 GHz block, as a fresh layout of its own sources.
# The constraints and the layout scripts read both variables from the environment.
# STEPPING=A1 with GRADE=1200 builds stepping A1 of the grade, a metal-only change on the routed layout
# of the first grade build, stepping A0, which REVISION tells apart by its speed-grade field.
# RELEASE=2.0 builds release 2.0, release 1.2's logic laid out afresh in a smaller outline, and
# RELEASE=3.0 builds release 3.0, release 2.0 with a 64-entry candidate queue in an outline of its own,
# and RELEASE=3.1 release 3.1, release 3.0 with a 128-entry packet table in an outline of its own.
GRADE ?= 1125
RELEASE ?= 1.1
STEPPING ?= A0
export GRADE RELEASE
ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1125-1.1-A0)
BUILD := build
CONFIG := signoff/kalemie_sce.toml
else ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1200-1.1-A0)
BUILD := build/grade_1200
CONFIG := signoff/kalemie_sce_1200.toml
else ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1200-1.1-A1)
BUILD := build/grade_1200_a1
CONFIG := signoff/kalemie_sce_1200_a1.toml
else ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1125-1.2-A0)
BUILD := build/release_1_2
CONFIG := signoff/kalemie_sce_r12.toml
else ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1125-2.0-A0)
BUILD := build/release_2_0
CONFIG := signoff/kalemie_sce_r20.toml
else ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1125-3.0-A0)
BUILD := build/release_3_0
CONFIG := signoff/kalemie_sce_r30.toml
else ifeq ($(GRADE)-$(RELEASE)-$(STEPPING),1125-3.1-A0)
BUILD := build/release_3_1
CONFIG := signoff/kalemie_sce_r31.toml
else
$(error GRADE=$(GRADE) RELEASE=$(RELEASE) STEPPING=$(STEPPING) is not built, expected 1125 with 1.1, 1.2, 2.0, 3.0 or 3.1, or 1200 with 1.1, and stepping A1 only for 1200)
endif
# Release 1.1 at 1.125 GHz is an ECO on the layout of release 1.0, and stepping A1 of the grade a
# metal-only ECO on the layout of stepping A0. Every other build is laid out afresh.
ECO_LAYOUT := $(if $(filter build,$(BUILD)),yes)
METAL_ECO := $(if $(filter A1,$(STEPPING)),yes)
CONFIG_NAME := $(basename $(notdir $(CONFIG)))

# Queue macro of the build: releases 3.0 and 3.1 have the 64-entry register file
QUEUE_MACRO := $(if $(filter 3.0 3.1,$(RELEASE)),fakeregfile_64x64,fakeregfile_32x46)

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a digest file, which is rewritten only when the digest
# of its inputs differs, so a fresh checkout keeps a build that is still valid.
STAMP_DIR := $(BUILD)/stamps
content = $(STAMP_DIR)/$(1).sha256
# The digest goes to a file named by the shell's process number, so that two makes that share a stamp
# never read each other's half-written digest.
define content_rule
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

.PHONY: FORCE
FORCE:

# Releases
# Release 1.0 is built from rtl/, model/ and tb/, and laid out by the stages of flow/. Release 1.1 is a
# functional ECO on its finished layout. Its sources are that tree with the patches of eco/ applied, in
# a copy under build/eco/src, and the ECO stage edits the 1.0 database with the netlist patches of eco/.
# The second patch, which every later build inherits, takes reg_ack low through a register reset.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCH := eco/release_1_1.patch
REG_ACK_PATCH := eco/reg_ack_reset.patch
ECO_NETLIST_PATCH := eco/release_1_1_netlist.tcl eco/reg_ack_reset_netlist.tcl
ECO_ADDED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH) $(REG_ACK_PATCH))
eco_files = $(addprefix $(ECO_SRC)/,$(sort $(wildcard $(1)) $(filter $(subst *,%,$(1)),$(ECO_ADDED))))
ECO_RTL_FILES := $(ECO_SRC)/rtl/kalemie_pkg.sv $(filter-out %/kalemie_pkg.sv,$(call eco_files,rtl/*.sv))
ECO_MODELS := $(call eco_files,tb/models/*.v)
ECO_SRC_INPUTS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.v)) $(ECO_PATCH) $(REG_ACK_PATCH)

# Release 1.2 is made on top of the sources of release 1.1, as 1.1 is on those of 1.0
R12_SRC := build/release_1_2/src
R12_PATCH := eco/release_1_2.patch
R12_ADDED := $(shell sed -n 's|^+++ b/||p' $(R12_PATCH))
r12_files = $(addprefix $(R12_SRC)/,$(sort $(wildcard $(1)) $(filter $(subst *,%,$(1)),$(ECO_ADDED) $(R12_ADDED))))
R12_RTL_FILES := $(R12_SRC)/rtl/kalemie_pkg.sv $(filter-out %/kalemie_pkg.sv,$(call r12_files,rtl/*.sv))
R12_MODELS := $(call r12_files,tb/models/*.v)
R12_SRC_INPUTS := $(ECO_SRC_INPUTS) $(R12_PATCH)

# Release 2.0 is made on top of the sources of release 1.2
R20_SRC := build/release_2_0/src
R20_PATCH := eco/release_2_0.patch
R20_ADDED := $(shell sed -n 's|^+++ b/||p' $(R20_PATCH))
r20_files = $(addprefix $(R20_SRC)/,$(sort $(wildcard $(1)) $(filter $(subst *,%,$(1)),$(ECO_ADDED) $(R12_ADDED) $(R20_ADDED))))
R20_RTL_FILES := $(R20_SRC)/rtl/kalemie_pkg.sv $(filter-out %/kalemie_pkg.sv,$(call r20_files,rtl/*.sv))
R20_MODELS := $(call r20_files,tb/models/*.v)
R20_SRC_INPUTS := $(R12_SRC_INPUTS) $(R20_PATCH)

# Release 3.0 is made on top of the sources of release 2.0
R30_SRC := build/release_3_0/src
R30_PATCH := eco/release_3_0.patch
R30_ADDED := $(shell sed -n 's|^+++ b/||p' $(R30_PATCH))
# The patch removes release 2.0's queue wrapper and macro model
R30_DELETED := $(shell awk '/^--- a\//{file = substr($$2, 3)} /^\+\+\+ \/dev\/null/{print file}' $(R30_PATCH))
r30_files = $(filter-out $(addprefix $(R30_SRC)/,$(R30_DELETED)),$(addprefix $(R30_SRC)/,$(sort $(wildcard $(1)) \
	$(filter $(subst *,%,$(1)),$(ECO_ADDED) $(R12_ADDED) $(R20_ADDED) $(R30_ADDED)))))
R30_RTL_FILES := $(R30_SRC)/rtl/kalemie_pkg.sv $(filter-out %/kalemie_pkg.sv,$(call r30_files,rtl/*.sv))
R30_MODELS := $(call r30_files,tb/models/*.v)
R30_SRC_INPUTS := $(R20_SRC_INPUTS) $(R30_PATCH)

# Release 3.1 is made on top of the sources of release 3.0
R31_SRC := build/release_3_1/src
R31_PATCH := eco/release_3_1.patch
R31_ADDED := $(shell sed -n 's|^+++ b/||p' $(R31_PATCH))
r31_files = $(filter-out $(addprefix $(R31_SRC)/,$(R30_DELETED)),$(addprefix $(R31_SRC)/,$(sort $(wildcard $(1)) \
	$(filter $(subst *,%,$(1)),$(ECO_ADDED) $(R12_ADDED) $(R20_ADDED) $(R30_ADDED) $(R31_ADDED)))))
R31_RTL_FILES := $(R31_SRC)/rtl/kalemie_pkg.sv $(filter-out %/kalemie_pkg.sv,$(call r31_files,rtl/*.sv))
R31_MODELS := $(call r31_files,tb/models/*.v)
R31_SRC_INPUTS := $(R30_SRC_INPUTS) $(R31_PATCH)

# Stepping A1 of the grade is made on top of the sources of release 1.1
A1_SRC := build/grade_1200_a1/src
A1_PATCH := eco/grade_1200_a1.patch
A1_CHANGES := eco/grade_1200_a1_changes.txt
A1_ADDED := $(shell sed -n 's|^+++ b/||p' $(A1_PATCH))
a1_files = $(addprefix $(A1_SRC)/,$(sort $(wildcard $(1)) $(filter $(subst *,%,$(1)),$(ECO_ADDED) $(A1_ADDED))))
A1_RTL_FILES := $(A1_SRC)/rtl/kalemie_pkg.sv $(filter-out %/kalemie_pkg.sv,$(call a1_files,rtl/*.sv))
A1_MODELS := $(call a1_files,tb/models/*.v)
A1_SRC_INPUTS := $(ECO_SRC_INPUTS) $(A1_PATCH)

# Sources of the build: release 1.1's for it and the grade, release 1.2's, 2.0's, 3.0's and 3.1's for
# those releases, and stepping A1's for it
ifeq ($(RELEASE),3.1)
SRC_DIR := $(R31_SRC)
SRC_RTL_FILES := $(R31_RTL_FILES)
SRC_MODELS := $(R31_MODELS)
SRC_INPUTS := $(R31_SRC_INPUTS)
src_files = $(call r31_files,$(1))
else ifeq ($(RELEASE),3.0)
SRC_DIR := $(R30_SRC)
SRC_RTL_FILES := $(R30_RTL_FILES)
SRC_MODELS := $(R30_MODELS)
SRC_INPUTS := $(R30_SRC_INPUTS)
src_files = $(call r30_files,$(1))
else ifeq ($(RELEASE),2.0)
SRC_DIR := $(R20_SRC)
SRC_RTL_FILES := $(R20_RTL_FILES)
SRC_MODELS := $(R20_MODELS)
SRC_INPUTS := $(R20_SRC_INPUTS)
src_files = $(call r20_files,$(1))
else ifeq ($(RELEASE),1.2)
SRC_DIR := $(R12_SRC)
SRC_RTL_FILES := $(R12_RTL_FILES)
SRC_MODELS := $(R12_MODELS)
SRC_INPUTS := $(R12_SRC_INPUTS)
src_files = $(call r12_files,$(1))
else ifeq ($(METAL_ECO),yes)
SRC_DIR := $(A1_SRC)
SRC_RTL_FILES := $(A1_RTL_FILES)
SRC_MODELS := $(A1_MODELS)
SRC_INPUTS := $(A1_SRC_INPUTS)
src_files = $(call a1_files,$(1))
else
SRC_DIR := $(ECO_SRC)
SRC_RTL_FILES := $(ECO_RTL_FILES)
SRC_MODELS := $(ECO_MODELS)
SRC_INPUTS := $(ECO_SRC_INPUTS)
src_files = $(call eco_files,$(1))
endif
# The sources are in place once this file exists. It is set here, ahead of the includes, because their
# rules name it as a prerequisite.
SRC_APPLIED := $(SRC_DIR)/applied

# Finished layout: release 1.1 is the ECO on the layout of release 1.0, stepping A1 the metal-only ECO
# on the layout of stepping A0, and the 1.2 GHz grade and release 1.2 are the last stage of their own
# layouts
ifeq ($(ECO_LAYOUT),yes)
FINAL_DIR := $(ECO_PNR)
FINAL_DB := $(ECO_PNR)/13_eco.odb
else ifeq ($(METAL_ECO),yes)
BASE_BUILD := build/grade_1200
FINAL_DIR := $(BUILD)/pnr
FINAL_DB := $(FINAL_DIR)/13_metal_eco.odb
else
FINAL_DIR := $(BUILD)/pnr
FINAL_DB := $(FINAL_DIR)/12_finish.odb
endif
FINAL_DEF := $(FINAL_DIR)/kalemie_sce.final.def
FINAL_NETLIST := $(FINAL_DIR)/kalemie_sce.final.v
FINAL_SPEF := $(FINAL_DIR)/kalemie_sce.final.spef
FINAL_GDS := $(FINAL_DIR)/kalemie_sce.final.gds
PICTURE := $(FINAL_DIR)/kalemie_sce.png
SPARES_PICTURE := $(FINAL_DIR)/kalemie_sce.spares.png

include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: all ci signoff early floorplan-check m7-check checks clean final handoff macro-libs eco-src \
	release-1.0 release-1.1 grade-1200 release-1.2 grade-1200-a1 release-2.0

all: sim synth pnr

# Sources of release 1.1
eco-src: $(ECO_SRC)/applied

# Every build shares one stamp of these sources, so that the first make of one build does not copy
# them afresh under the others. Each make writes its digest to a file of its own before it compares.
ECO_SRC_STAMP := $(ECO_DIR)/stamps/eco_src.sha256
$(ECO_SRC_STAMP): FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SRC_INPUTS) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(REG_ACK_PATCH)
	touch $@

# Sources of stepping A1
.PHONY: a1-src
a1-src: $(A1_SRC)/applied

$(eval $(call content_rule,a1_src,$(A1_SRC_INPUTS)))
$(A1_SRC)/applied: $(call content,a1_src) $(ECO_SRC)/applied
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(A1_SRC)/
	patch -d $(A1_SRC) -p1 -s --no-backup-if-mismatch < $(A1_PATCH)
	touch $@

# Sources of release 1.2
.PHONY: r12-src
r12-src: $(R12_SRC)/applied

$(eval $(call content_rule,r12_src,$(R12_SRC_INPUTS)))
$(R12_SRC)/applied: $(call content,r12_src) $(ECO_SRC)/applied
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(R12_SRC)/
	patch -d $(R12_SRC) -p1 -s --no-backup-if-mismatch < $(R12_PATCH)
	touch $@

# Sources of release 2.0
.PHONY: r20-src
r20-src: $(R20_SRC)/applied

# Release 1.2's sources are made by release 1.2's own make, whose stamps say that they are current.
# Stamped again under this build's folder, they would be copied afresh and release 1.2 synthesized
# again.
.PHONY: r12-src-build
r12-src-build:
	$(MAKE) --no-print-directory GRADE=1125 RELEASE=1.2 r12-src

$(eval $(call content_rule,r20_src,$(R20_SRC_INPUTS)))
$(R20_SRC)/applied: $(call content,r20_src) | r12-src-build
	rm -rf $(R20_SRC)
	mkdir -p $(R20_SRC)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/model $(R12_SRC)/tb $(R20_SRC)/
	patch -d $(R20_SRC) -p1 -s --no-backup-if-mismatch < $(R20_PATCH)
	touch $@

# Sources of release 3.0
.PHONY: r30-src r20-src-build
r30-src: $(R30_SRC)/applied

r20-src-build:
	$(MAKE) --no-print-directory GRADE=1125 RELEASE=2.0 r20-src

$(eval $(call content_rule,r30_src,$(R30_SRC_INPUTS)))
$(R30_SRC)/applied: $(call content,r30_src) | r20-src-build
	rm -rf $(R30_SRC)
	mkdir -p $(R30_SRC)
	cp -r $(R20_SRC)/rtl $(R20_SRC)/model $(R20_SRC)/tb $(R30_SRC)/
	patch -d $(R30_SRC) -p1 -s --no-backup-if-mismatch < $(R30_PATCH)
	touch $@

# Sources of release 3.1
.PHONY: r31-src r30-src-build
r31-src: $(R31_SRC)/applied

r30-src-build:
	$(MAKE) --no-print-directory GRADE=1125 RELEASE=3.0 r30-src

$(eval $(call content_rule,r31_src,$(R31_SRC_INPUTS)))
$(R31_SRC)/applied: $(call content,r31_src) | r30-src-build
	rm -rf $(R31_SRC)
	mkdir -p $(R31_SRC)
	cp -r $(R30_SRC)/rtl $(R30_SRC)/model $(R30_SRC)/tb $(R31_SRC)/
	patch -d $(R31_SRC) -p1 -s --no-backup-if-mismatch < $(R31_PATCH)
	touch $@

src: $(SRC_APPLIED)
.PHONY: src

$(filter $(SRC_DIR)/%,$(SIM_FILES)): $(SRC_APPLIED) ;

# Finished layouts of both releases, with their GDS
BASE_DEF := $(PNR_DIR)/kalemie_sce.final.def
BASE_GDS := $(PNR_DIR)/kalemie_sce.final.gds

release-1.0: $(BASE_GDS)

release-1.1: final

# Finished layout and GDS of the 1.2 GHz grade
grade-1200:
	$(MAKE) GRADE=1200 RELEASE=1.1 final

# Finished layout and GDS of stepping A1 of the grade
grade-1200-a1:
	$(MAKE) GRADE=1200 RELEASE=1.1 STEPPING=A1 final

# Finished layout and GDS of release 1.2
release-1.2:
	$(MAKE) GRADE=1125 RELEASE=1.2 final

# Finished layout and GDS of release 2.0
release-2.0:
	$(MAKE) GRADE=1125 RELEASE=2.0 final

# Finished layout and GDS of release 3.0
release-3.0:
	$(MAKE) GRADE=1125 RELEASE=3.0 final

# Finished layout and GDS of release 3.1
release-3.1:
	$(MAKE) GRADE=1125 RELEASE=3.1 final

release-1.1-layout:
	$(MAKE) GRADE=1125 RELEASE=1.1 final

release-1.2-layout:
	$(MAKE) GRADE=1125 RELEASE=1.2 final

release-2.0-layout:
	$(MAKE) GRADE=1125 RELEASE=2.0 final

release-3.0-layout:
	$(MAKE) GRADE=1125 RELEASE=3.0 final

# Macro views for sign-off
# These typical views leave out the kit's clock-pin energy and leakage of the macros, because the
# limits already add the specification's figure for each macro (power.macro_mw).
MACRO_LIB_DIR := build/lib
MACRO_LIBS_SIGNOFF := $(MACRO_LIB_DIR)/fakeram7_256x34.lib $(MACRO_LIB_DIR)/fakeregfile_32x46.lib \
	$(MACRO_LIB_DIR)/fakeregfile_64x64.lib

macro-libs: $(MACRO_LIBS_SIGNOFF)

$(MACRO_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	mkdir -p $(MACRO_LIB_DIR)
	$(PYTHON) scripts/macro_liberty.py $< $@

# Continuous integration
ci: macro-libs eco-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) equiv
	$(MAKE) equiv-eco
	$(MAKE) pnr
	$(MAKE) equiv-layout
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) m7-check PLACED_DEF=$(PNR_DIR)/8_place.def
	$(MAKE) GRADE=1200 RELEASE=1.1 ci-grade
	$(MAKE) GRADE=1200 RELEASE=1.1 STEPPING=A1 src
	$(MAKE) GRADE=1125 RELEASE=1.2 src
	$(MAKE) GRADE=1125 RELEASE=2.0 src
	$(MAKE) GRADE=1125 RELEASE=3.0 src
	$(MAKE) GRADE=1125 RELEASE=3.1 src
	$(MAKE) -j5 -Otarget ci-parallel

# The proof of release 1.2 against release 1.1 and the checks of releases 2.0, 3.0 and 3.1 run beside
# the checks of release 1.2 and stepping A1. Every source copy that they read is made above, so no job
# rewrites one while another reads it.
.PHONY: ci-parallel ci-last ci-compact ci-queue ci-table
ci-parallel: equiv-releases ci-last ci-compact ci-queue ci-table

ci-compact:
	$(MAKE) GRADE=1125 RELEASE=2.0 ci-grade

ci-queue:
	$(MAKE) GRADE=1125 RELEASE=3.0 ci-grade

ci-table:
	$(MAKE) GRADE=1125 RELEASE=3.1 ci-grade

ci-last:
	$(MAKE) GRADE=1125 RELEASE=1.2 ci-grade
	$(MAKE) GRADE=1200 RELEASE=1.1 STEPPING=A1 ci-a1

# The 1.2 GHz grade and releases 1.2, 2.0, 3.0 and 3.1 in CI: the bench on their sources, their synthesis and layout
# through placement with both netlists proved equal to the RTL, their early sign-off and the floorplan
# checks
.PHONY: ci-grade
ci-grade: macro-libs src
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD)/signoff-ci
	$(MAKE) equiv
	$(MAKE) pnr
	$(MAKE) equiv-layout
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) m7-check PLACED_DEF=$(PNR_DIR)/8_place.def

# Stepping A1 in CI: the bench on its sources, and its synthesized netlist proved equal to its RTL. Its
# layout is a change on the routed layout of stepping A0, which make signoff builds.
.PHONY: ci-a1
ci-a1: macro-libs src
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD)/signoff-ci
	$(MAKE) equiv

early: $(PNR_PLACED) macro-libs
	$(SIGNOFF) run $(CONFIG) --early $(PNR_PLACED:.odb=.def) --out $(BUILD)/signoff-early

# On the placed layout of release 1.0, or on any later DEF given as FLOORPLAN_PLACED
FLOORPLAN_PLACED ?= $(PNR_PLACED:.odb=.def)
floorplan-check: $(PNR_PLACED)
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/1_floorplan.def $(FLOORPLAN_PLACED) \
		--chains $(PNR_DIR)/scan_chains.txt $(if $(ECO_LAYOUT),,$(if $(filter 2.0 3.0 3.1,$(RELEASE)),--compact $(RELEASE) \
		--queue-macro $(QUEUE_MACRO),--frozen-outline))

PLACED_DEF ?= $(FINAL_DEF)
m7-check:
	$(PYTHON) scripts/check_m7_tracks.py $(PLACED_DEF)

# Finished layout: GDS and picture, and for stepping A1 the nets that its ECO rerouted
final: $(FINAL_GDS) $(PICTURE) $(SPARES_PICTURE) $(if $(METAL_ECO),$(FINAL_DIR)/13_metal_eco_nets.txt)

$(FINAL_DIR)/13_metal_eco_nets.txt: $(FINAL_DEF) scripts/rerouted_nets.py
	$(PYTHON) scripts/rerouted_nets.py $(PNR_DIR)/kalemie_sce.final.def $(FINAL_DEF) \
		--touched $(FINAL_DIR)/13_metal_eco_touched.txt > $@.part
	mv $@.part $@
	tail -1 $@

# The stages write these beside their database. The empty recipes make make look at their dates again.
ifeq ($(ECO_LAYOUT),yes)
$(BASE_DEF) $(PNR_DIR)/kalemie_sce.final.v: $(PNR_LAST) ;
endif
$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DB) ;
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/7_scan_stitch.odb ;

ifeq ($(ECO_LAYOUT),yes)
$(BASE_GDS): $(BASE_DEF) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@
endif

$(FINAL_GDS): $(FINAL_DEF) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@

$(PICTURE): $(FINAL_DEF) flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FINAL_DEF) -rd png_file=$@

# Spare cells in green and the ECO's own cells in red. Stepping A1 marks in blue, drawn last, the
# spares that its change list puts to use.
SPARES_USED = $(if $(METAL_ECO),$(sort $(shell sed -n 's|^connect \(spare_[^/ ]*\)/.*|\1=2040e0|p' $(A1_CHANGES))))
$(SPARES_PICTURE): $(FINAL_DEF) flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FINAL_DEF) -rd png_file=$@ \
		-rd marks=$(subst $(space),$(comma),$(strip spare_=20a020 u_regs.u_port.eco_=e02020 \
		u_regs.u_port.g_revision=e02020 $(SPARES_USED)))

# Hand-off views
# Every view is read back by a tool other than the one that wrote it, and the
# target fails on a view that is missing or can't be read.

handoff-grade: final views ir-view

# Hand-off views of release 1.1, both steppings of the 1.2 GHz grade and releases 1.2, 2.0, 3.0 and 3.1
handoff:
	$(MAKE) GRADE=1125 RELEASE=1.1 handoff-grade
	$(MAKE) GRADE=1200 RELEASE=1.1 handoff-grade
	$(MAKE) GRADE=1200 RELEASE=1.1 STEPPING=A1 handoff-grade
	$(MAKE) GRADE=1125 RELEASE=1.2 handoff-grade
	$(MAKE) GRADE=1125 RELEASE=2.0 handoff-grade
	$(MAKE) GRADE=1125 RELEASE=3.0 handoff-grade
	$(MAKE) GRADE=1125 RELEASE=3.1 handoff-grade

# IR map view at 1.25 times peak power, from a sign-off run of power and IR on
# the finished layout
IR_VIEW_RUN := $(BUILD)/signoff-ir

.PHONY: ir-view

ir-view: $(IR_VIEW_RUN)/report.json scripts/check_ir_view.tcl
	$(MAKE) ir-map IR_RUN=$(IR_VIEW_RUN)
	$(TCLSH) scripts/check_ir_view.tcl $(IR_VIEW_DIR)

$(IR_VIEW_RUN)/report.json: $(FINAL_DEF) $(MACRO_LIBS_SIGNOFF) $(SIM_FILES) $(CONFIG)
	$(SIGNOFF) run $(CONFIG) --only power,ir --out $(IR_VIEW_RUN)

OPENROAD ?= openroad
STA ?= sta
VIEWS_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEWS_CHAINS := $(VIEWS_DIR)/$(TOP).chains.txt
VIEWS_TOP_SDC := $(VIEWS_DIR)/$(TOP).top.sdc
VIEWS_PORTS := $(VIEWS_RUN)/ports
VIEWS_CHECKED := $(VIEWS_MODELS) $(VIEWS_LEF) $(VIEWS_FLAT_SDC) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST) \
	$(VIEWS_CHAINS) $(VIEWS_TOP_SDC)

.PHONY: views update-views check-timing-models

views: $(VIEWS_RUN)/checked

# Run-time copy of the constraints without the input drivers
$(eval $(call content_rule,views_sdc,views/views_constraints.tcl $(SDC_FILES)))
$(VIEWS_SDC): $(call content,views_sdc)
	rm -rf $(VIEWS_RUN)/constraints
	$(TCLSH) views/views_constraints.tcl $(VIEWS_RUN)/constraints $(SDC_FILES)

# Parasitics, extracted as sign-off extracts them
$(eval $(call content_rule,views_spef,views/extract.tcl))
$(VIEWS_SPEF): $(FINAL_DEF) $(call content,views_spef)
	mkdir -p $(VIEWS_RUN)
	DEF=$(FINAL_DEF) SPEF=$@ $(OPENROAD) -no_init -no_splash -exit -threads $(TOOL_THREADS) views/extract.tcl \
		> $(VIEWS_RUN)/extract.log 2>&1 || { tail -20 $(VIEWS_RUN)/extract.log; exit 1; }

# Flat constraints of each mode, on the netlist and SPEF views
$(VIEWS_FLAT_SDC): $(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) views/mode_sdc.tcl
	mkdir -p $(VIEWS_RUN)
	NETLIST=$(VIEWS_NETLIST) SPEF=$(VIEWS_SPEF) SDC=$(VIEWS_SDC) VIEW_MODE=$* MODE_SDC=$@ QUEUE_MACRO=$(QUEUE_MACRO) \
		$(STA) -no_init -no_splash -exit -threads $(TOOL_THREADS) views/mode_sdc.tcl \
		> $(VIEWS_RUN)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS_RUN)/$*_sdc.log; exit 1; }

$(VIEWS_GDS): $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_NETLIST): $(FINAL_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_CHAINS): $(PNR_DIR)/scan_chains.txt
	mkdir -p $(VIEWS_DIR)
	{ echo "# Scan chains of $(TOP) in shift order. Generated by 'make views' from the scan stitching."; \
	  echo "# Per chain: chain N scan_in[N] scan_out[N] flops F lockups L inverted I, where I is 1 when"; \
	  echo "# scan_out shows the bit inverted. Then per cell: chain, position, instance, clock, flop or latch."; \
	  cat $<; } > $@

$(VIEWS_TOP_SDC): views/$(TOP).top.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Read-back
$(VIEWS_RUN)/checked: $(VIEWS_CHECKED) scripts/check_abstract.tcl scripts/check_m7_tracks.py scripts/check_gds.py \
		scripts/check_timing_models.tcl scripts/check_sdc_views.tcl $(VIEWS_PORTS)/passed
	ABSTRACT=$(VIEWS_LEF) $(OPENROAD) -no_init -no_splash -exit scripts/check_abstract.tcl \
		> $(VIEWS_RUN)/check_abstract.log 2>&1 || { tail -20 $(VIEWS_RUN)/check_abstract.log; exit 1; }
	$(PYTHON) scripts/check_m7_tracks.py $(FINAL_DEF) --abstract $(VIEWS_LEF) \
		> $(VIEWS_RUN)/check_m7_abstract.log 2>&1 || { tail -20 $(VIEWS_RUN)/check_m7_abstract.log; exit 1; }
	$(PYTHON) scripts/check_gds.py $(VIEWS_GDS) $(VIEWS_LEF) \
		> $(VIEWS_RUN)/check_gds.log 2>&1 || { tail -20 $(VIEWS_RUN)/check_gds.log; exit 1; }
	TIMING_MODELS="$(VIEWS_MODELS)" $(STA) -no_init -no_splash -exit scripts/check_timing_models.tcl \
		> $(VIEWS_RUN)/check_timing_models.log 2>&1 || { tail -20 $(VIEWS_RUN)/check_timing_models.log; exit 1; }
	for mode in func shift; do \
		log=$(VIEWS_RUN)/check_$(TOP).$$mode.sdc.log; \
		for sdc in $(VIEWS_SDC) $(VIEWS_DIR)/$(TOP).$$mode.sdc; do \
			env NETLIST=$(VIEWS_NETLIST) SPEF=$(VIEWS_SPEF) SDC=$$sdc FIGURES=$(VIEWS_RUN)/$$mode.figures \
				$$([ $$sdc = $(VIEWS_SDC) ] && echo MODE=$$mode) \
				$(STA) -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/check_sdc_views.tcl > $$log.part 2>&1 \
				|| { tail -20 $$log.part; exit 1; }; \
		done; mv $$log.part $$log; \
	done
	$(MAKE) check-scan SCAN_NETLIST=$(VIEWS_NETLIST) SCAN_CHAINS=$(VIEWS_CHAINS)
	grep -h '^abstract:\|^timing model:\|^gds:\|^sdc view:\|^PASS' $(VIEWS_RUN)/check_*.log
	touch $@

# Port timing of the flat block, of each model alone and of each model with the
# constraints that the top adds, corner by corner and, for the shift models, in shift
check-timing-models: $(VIEWS_PORTS)/passed

.SECONDARY: $(foreach role,block model top,$(foreach name,$(VIEWS_MODEL_NAMES),$(VIEWS_PORTS)/$(role)_$(name).tsv))

$(VIEWS_PORTS)/block_%.tsv: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(SDC_FILES) scripts/port_timing.tcl
	mkdir -p $(VIEWS_PORTS)
	ROLE=block CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*) TABLE=$@ NETLIST=$(VIEWS_NETLIST) \
		SPEF=$(VIEWS_SPEF) SDC=constraints/$(TOP).sdc RUN_DIR=$(VIEWS_PORTS) WRAPPER_SDC=$(VIEWS_PORTS)/wrapper_$*.sdc \
		$(STA) -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/port_timing.tcl \
		> $(VIEWS_PORTS)/block_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_PORTS)/block_$*.log; exit 1; }

$(VIEWS_PORTS)/model_%.tsv $(VIEWS_PORTS)/top_%.tsv: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_PORTS)/block_%.tsv \
		views/$(TOP).top.sdc scripts/port_timing.tcl
	for role in model top; do \
		ROLE=model CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*) TABLE=$(VIEWS_PORTS)/$${role}_$*.tsv \
			MODEL=$< RUN_DIR=$(VIEWS_PORTS) \
			WRAPPER_SDC=$(VIEWS_PORTS)/wrapper_$*.sdc TOP_SDC=$$([ $$role = top ] && echo views/$(TOP).top.sdc) \
			$(STA) -no_init -no_splash -exit scripts/port_timing.tcl > $(VIEWS_PORTS)/$${role}_$*.log 2>&1 \
			|| { rm -f $(VIEWS_PORTS)/$${role}_$*.tsv; tail -20 $(VIEWS_PORTS)/$${role}_$*.log; exit 1; }; \
	done

$(VIEWS_PORTS)/passed: $(foreach name,$(VIEWS_MODEL_NAMES),$(VIEWS_PORTS)/top_$(name).tsv) \
		scripts/compare_port_timing.py doc/integration.rst
	$(PYTHON) scripts/compare_port_timing.py $(VIEWS_PORTS) $(VIEWS_MODEL_NAMES) --top-sdc views/$(TOP).top.sdc \
		--doc doc/integration.rst > $(VIEWS_PORTS)/compare.log 2>&1 || { cat $(VIEWS_PORTS)/compare.log; exit 1; }
	cat $(VIEWS_PORTS)/compare.log
	touch $@

# The committed LEF abstract and timing models, which the sign-off command
# holds equal to the ones just built
COMMITTED_VIEWS := $(if $(ECO_LAYOUT),views,$(if $(filter 1.2 2.0 3.0 3.1,$(RELEASE)),views/release_$(subst .,_,$(RELEASE)),$(if $(METAL_ECO),views/grade_1200_a1,views/grade_1200)))

update-views: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_LEF) $(VIEWS_MODELS) $(COMMITTED_VIEWS)/
	git status --short $(COMMITTED_VIEWS)/

# The project's own checks beside the sign-off command
checks: check-scan check-reset check-slvt check-ir check-clocks floorplan-check m7-check
	$(MAKE) floorplan-check FLOORPLAN_PLACED=$(FINAL_DEF)

# Whole sign-off of one build. The frozen checks of the grade and of release 1.2 start from the final
# layout of release 1.1, that of stepping A1 from the final layout of stepping A0, and that of release
# 2.0 from the final layout of release 1.2, that of release 3.0 from the final layout of release 2.0,
# and that of release 3.1 from the final layout of release 3.0.
# Stepping A1's equivalence check takes its resynthesized RTL.
.PHONY: signoff-grade handoff-grade release-1.1-layout
FROZEN_START_LAYOUT := $(if $(filter 3.1,$(RELEASE)),release-3.0-layout,$(if $(filter 3.0,$(RELEASE)),release-2.0-layout,$(if $(filter 2.0,$(RELEASE)),release-1.2-layout,release-1.1-layout)))
signoff-grade: sim handoff-grade macro-libs $(if $(ECO_LAYOUT),eco-synth,$(if $(METAL_ECO),synth base-layout,$(FROZEN_START_LAYOUT)))
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) checks

# Whole sign-off of release 1.1, the 1.2 GHz grade in both steppings and releases 1.2, 2.0, 3.0 and 3.1 from
# a clean checkout. The source copies and macro views come first, one make at a time, because several
# builds read them. The layouts are then built side by side, and after them each build's views,
# sign-off run and checks, SIGNOFF_JOBS builds at a time. Each build's own make runs its steps one at
# a time. All seven run, and the target fails if any one does. Three sign-off runs at once ran the
# machine's 47 GB out of memory, and two leave room.
SIGNOFF_LAYOUT_JOBS ?= 3
SIGNOFF_JOBS ?= 2
SIGNOFF_BUILDS := r11 g1200 a1 r12 r20 r30 r31
build_r11 := GRADE=1125 RELEASE=1.1
build_g1200 := GRADE=1200 RELEASE=1.1
build_a1 := GRADE=1200 RELEASE=1.1 STEPPING=A1
build_r12 := GRADE=1125 RELEASE=1.2
build_r20 := GRADE=1125 RELEASE=2.0
build_r30 := GRADE=1125 RELEASE=3.0
build_r31 := GRADE=1125 RELEASE=3.1
SIGNOFF_LAYOUTS := $(addprefix signoff-layout-,$(SIGNOFF_BUILDS))
SIGNOFF_RUNS := $(addprefix signoff-run-,$(SIGNOFF_BUILDS))
.PHONY: signoff-sources signoff-layouts $(SIGNOFF_LAYOUTS) $(SIGNOFF_RUNS)

signoff:
	status=0; \
	$(MAKE) signoff-sources || status=1; \
	$(MAKE) -k -j$(SIGNOFF_LAYOUT_JOBS) signoff-layouts || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(SIGNOFF_RUNS) || status=1; \
	exit $$status

signoff-sources: macro-libs eco-src
	$(foreach build,$(SIGNOFF_BUILDS),$(MAKE) -j1 $(build_$(build)) src &&) true

signoff-layouts: $(SIGNOFF_LAYOUTS)

$(SIGNOFF_LAYOUTS): signoff-layout-%:
	$(MAKE) -j1 $(build_$*) final

# Stepping A1 is a change on the layout of stepping A0
signoff-layout-a1: signoff-layout-g1200

$(SIGNOFF_RUNS): signoff-run-%:
	$(MAKE) -j1 $(build_$*) signoff-grade

clean:
	rm -rf build/*
