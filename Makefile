# Kalemie-SCE block build: simulation, synthesis, layout, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/kalemie_sce.toml

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a digest file, which is rewritten only when the digest
# of its inputs differs, so a fresh checkout keeps a build that is still valid.
STAMP_DIR := build/stamps
content = $(STAMP_DIR)/$(1).sha256
define content_rule
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: all ci signoff early floorplan-check m7-check checks clean final handoff macro-libs

all: sim synth pnr

# Macro views for sign-off
# These typical views leave out the kit's clock-pin energy and leakage of the macros, because the
# limits already add the specification's figure for each macro (power.macro_mw).
MACRO_LIB_DIR := build/lib
MACRO_LIBS_SIGNOFF := $(MACRO_LIB_DIR)/fakeram7_256x34.lib $(MACRO_LIB_DIR)/fakeregfile_32x46.lib

macro-libs: $(MACRO_LIBS_SIGNOFF)

$(MACRO_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	mkdir -p $(MACRO_LIB_DIR)
	$(PYTHON) scripts/macro_liberty.py $< $@

# Continuous integration: the bench, the flow through global placement,
# equivalence of that netlist, the early sign-off and the floorplan targets
ci: macro-libs
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) equiv
	$(MAKE) pnr
	$(MAKE) equiv-layout
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) m7-check PLACED_DEF=$(PNR_DIR)/8_place.def

early: $(PNR_PLACED) macro-libs
	$(SIGNOFF) run $(CONFIG) --early $(PNR_PLACED:.odb=.def) --out build/signoff-early

floorplan-check: $(PNR_PLACED)
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/1_floorplan.def $(PNR_PLACED:.odb=.def) \
		--chains $(PNR_DIR)/scan_chains.txt

PLACED_DEF ?= $(PNR_DIR)/kalemie_sce.final.def
m7-check:
	$(PYTHON) scripts/check_m7_tracks.py $(PLACED_DEF)

# Hand-off views from the finished layout
FINAL_DEF := $(PNR_DIR)/kalemie_sce.final.def
FINAL_GDS := $(PNR_DIR)/kalemie_sce.final.gds
PICTURE := $(PNR_DIR)/kalemie_sce.png

final: $(FINAL_GDS) $(PICTURE)

handoff: final views

$(FINAL_DEF): $(PNR_LAST)

$(FINAL_GDS): $(FINAL_DEF) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@

$(PICTURE): $(FINAL_DEF) flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FINAL_DEF) -rd png_file=$@

# The project's own checks beside the sign-off command
checks: check-scan check-reset check-slvt check-ir floorplan-check m7-check

# Whole sign-off from a clean checkout
signoff: sim handoff macro-libs
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) checks ir-map

clean:
	rm -rf build/*
