# PBCH decoder build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := flow

DESIGN := pbch_decoder
THREADS ?= 4

# Speed grade
# 800 is the released grade and the default; its levels build from the release's settings alone.
# Any other grade has its own design description (which names the core clock's period), its own
# build folders and sign-off levels, and its own layout settings in flow/grade_GRADE.tcl, which
# only that grade reads.
# The compact derivative is selected the same way: it keeps the 800 MHz grade's design
# description, and so its netlist, and has its own layout settings, floorplan script and
# arrangement check.
GRADE ?= 800
FLOORPLAN_SCRIPT := flow/floorplan.tcl
ifeq ($(GRADE),800)
DESIGN_DESCRIPTION := design.json
LEVEL := $(DESIGN)
BUILD := build/flow
GRADE_FILES :=
GRADE_ENV :=
else ifeq ($(GRADE),compact)
DESIGN_DESCRIPTION := design.json
LEVEL := $(DESIGN)_compact
BUILD := build/flow_compact
GRADE_FILES := flow/grade_compact.tcl
GRADE_ENV := DESIGN_DESCRIPTION=$(DESIGN_DESCRIPTION) GRADE_SETTINGS=flow/grade_compact.tcl
FLOORPLAN_SCRIPT := flow/floorplan_compact.tcl
else
DESIGN_DESCRIPTION := design_$(GRADE).json
LEVEL := $(DESIGN)_$(GRADE)
BUILD := build/flow_$(GRADE)
GRADE_FILES := $(DESIGN_DESCRIPTION) flow/grade_$(GRADE).tcl
GRADE_ENV := DESIGN_DESCRIPTION=$(DESIGN_DESCRIPTION) GRADE_SETTINGS=flow/grade_$(GRADE).tcl
endif

# The README shows the released grade's A0, and another grade's picture stands beside it in doc/.
PICTURE := $(if $(filter 800,$(GRADE)),doc/layout.png,doc/layout_$(GRADE).png)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
GLOBAL := $(BUILD)/global/$(DESIGN).odb
SPARES := $(BUILD)/spares/$(DESIGN).odb
SCAN := $(BUILD)/scan/$(DESIGN).odb
PLACE := $(BUILD)/place/$(DESIGN).odb
CTS := $(BUILD)/cts/$(DESIGN).odb
ORDER := $(BUILD)/order/$(DESIGN).odb
HOLD := $(BUILD)/hold/$(DESIGN).odb
ROUTE := $(BUILD)/route/$(DESIGN).odb
ECO := $(BUILD)/eco/$(DESIGN).odb
FINAL := $(BUILD)/final/$(DESIGN).odb
GDS := $(BUILD)/final/$(DESIGN).gds
VIEWS := $(BUILD)/views/$(DESIGN).lef
LAYOUT_ENV := FLOW_DIR=$(BUILD) NETLIST=$(NETLIST) $(GRADE_ENV)

# Measurement
# With MEASURE_TABLE set (make signoff sets it), every synthesis, layout, equivalence, GDS,
# sign-off and check step runs under flow/measure.py, which appends its wall time and peak
# memory to that table. Unset, the steps run bare. A step is named by its output folder
# under build/.
MEASURE_TABLE ?=
measure_step = $(if $(MEASURE_TABLE),python3 $(abspath flow/measure.py) --table $(abspath $(MEASURE_TABLE)) --stage $(1) --)
measure_here = $(call measure_step,$(patsubst build/%,%,$(if $(filter .,$(@D)),$(BUILD)/$@,$(@D))))
# $(call measure_named,NAME) names a step by its folder and NAME, where a folder holds several.
measure_named = $(call measure_step,$(patsubst build/%,%,$(@D))/$(1))

include tools/tools.mk
include verify.mk
include checks/checks.mk
include eco/eco.mk

.PHONY: flow synth floorplan global spares scan place cts order hold route eco finish layout views picture ci-flow check-floorplan clean-flow FORCE

flow: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
global: $(GLOBAL)
spares: $(SPARES)
scan: $(SCAN)
place: $(PLACE)
cts: $(CTS)
order: $(ORDER)
hold: $(HOLD)
route: $(ROUTE)
eco: $(ECO)
finish: $(FINAL)
layout: $(GDS)
views: $(VIEWS)
picture: $(PICTURE)

# Content stamps
# A stage reruns when the hash of its inputs changes, not when a file is merely touched:
# the stamp is rewritten only if the new list of hashes differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_DESCRIPTION) constraints/func.sdc $(SYNTHESIS_FILES))

$(NETLIST): $(BUILD)/synth/inputs.sha
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(GRADE_ENV) $(SYNTHESIS) $(@D) $(THREADS) constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(@D)/log.txt
	@cat $(@D)/summary.txt

# Floorplan, power grid and scan flip-flops
$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/config.tcl $(FLOORPLAN_SCRIPT) flow/pdn.tcl constraints/func.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(@D)/log.txt

# Global placement
$(BUILD)/global/inputs.sha: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) flow/config.tcl flow/global_place.tcl constraints/func.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(GLOBAL): $(BUILD)/global/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/global_place.tcl 2>&1 | tee $(@D)/log.txt

# Spare cells
$(BUILD)/spares/inputs.sha: $(GLOBAL) FORCE
	$(call stamp,$(GLOBAL) flow/config.tcl flow/spares.tcl $(LAYOUT_FILES) $(GRADE_FILES))

$(SPARES): $(BUILD)/spares/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/spares.tcl 2>&1 | tee $(@D)/log.txt

# Scan chains
$(BUILD)/scan/inputs.sha: $(SPARES) FORCE
	$(call stamp,$(SPARES) flow/config.tcl flow/scan_chains.tcl $(LAYOUT_FILES) $(GRADE_FILES))

$(SCAN): $(BUILD)/scan/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_chains.tcl 2>&1 | tee $(@D)/log.txt

# Detailed placement and placed timing
$(BUILD)/place/inputs.sha: $(SCAN) FORCE
	$(call stamp,$(SCAN) flow/config.tcl flow/detail_place.tcl constraints/func.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(PLACE): $(BUILD)/place/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(@D)/log.txt

# Clock tree, with slew and setup repair in both modes at the slow and fast corners
$(BUILD)/cts/inputs.sha: $(PLACE) FORCE
	$(call stamp,$(PLACE) flow/config.tcl flow/cts.tcl constraints/func.sdc constraints/shift.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(CTS): $(BUILD)/cts/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/log.txt

# Scan order by clock tree, hook drivers and setup repair on the new scan loads
$(BUILD)/order/inputs.sha: $(CTS) FORCE
	$(call stamp,$(CTS) flow/config.tcl flow/scan_order.tcl flow/hook_drivers.tcl constraints/func.sdc constraints/shift.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(ORDER): $(BUILD)/order/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_order.tcl 2>&1 | tee $(@D)/log.txt

# Hold repair in both modes at the slow and fast corners
$(BUILD)/hold/inputs.sha: $(ORDER) FORCE
	$(call stamp,$(ORDER) flow/config.tcl flow/hold.tcl constraints/func.sdc constraints/shift.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(HOLD): $(BUILD)/hold/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/hold.tcl 2>&1 | tee $(@D)/log.txt

# Global and detailed routing
$(BUILD)/route/inputs.sha: $(HOLD) FORCE
	$(call stamp,$(HOLD) flow/config.tcl flow/route.tcl constraints/func.sdc constraints/shift.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(ROUTE): $(BUILD)/route/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/log.txt

# Last timing fixes on the routed database
# ECO_PARASITICS may name the parasitics folder of a sign-off run, whose SS.spef and FF.spef
# then time the repair in place of the flow's own extraction.
ECO_SPEF := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)
$(BUILD)/eco/inputs.sha: $(ROUTE) FORCE
	$(call stamp,$(ROUTE) flow/config.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(ECO_SPEF) $(LAYOUT_FILES) $(GRADE_FILES))

# The stage copies the routed database when nothing misses, and the copy keeps its old date.
$(ECO): $(BUILD)/eco/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(@D)/log.txt
	touch $@

# Fill, final database, DEF and GDS
$(BUILD)/final/inputs.sha: $(ECO) FORCE
	$(call stamp,$(ECO) flow/config.tcl flow/finish.tcl $(LAYOUT_FILES) $(GRADE_FILES))

$(FINAL): $(BUILD)/final/inputs.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(@D)/log.txt

$(GDS): $(FINAL) flow/merge_gds.py
	$(call measure_named,gds) klayout -zz -rd def_file=$(BUILD)/final/$(DESIGN).def -rd gds_file=$@ -r flow/merge_gds.py 2>&1 | tee $(BUILD)/final/gds_log.txt

# Hand-off views
$(BUILD)/views/inputs.sha: $(GDS) FORCE
	$(call stamp,$(FINAL) flow/config.tcl flow/views.tcl constraints/func.sdc $(LAYOUT_FILES) $(GRADE_FILES))

# Each corner runs in a session of its own, and the slow one also writes the LEF, netlist and SDC.
$(VIEWS): $(BUILD)/views/inputs.sha
	for corner in fast typical slow; do \
	  VIEW_CORNER=$$corner $(LAYOUT_ENV) $(LAYOUT) flow/views.tcl 2>&1 | tee $(@D)/log_$$corner.txt || exit 1; \
	done

# Hand-off
# Each level's databases, DEF, GDS and views of both revisions, with A1's spare-cell map and XOR
# result, gathered in one folder with a list of checksums.
HANDOFF := build/handoff
HANDOFF_GRADE := $(HANDOFF)/$(if $(filter compact,$(GRADE)),compact,$(GRADE)mhz)

.PHONY: handoff handoff-grade
handoff:
	rm -rf $(HANDOFF)
	for grade in $(GRADES); do $(MAKE) --no-print-directory handoff-grade GRADE=$$grade || exit 1; done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

handoff-grade: $(VIEWS) $(A1_VIEWS) $(A1_XOR)
	rm -rf $(HANDOFF_GRADE)
	mkdir -p $(HANDOFF_GRADE)/a0 $(HANDOFF_GRADE)/a1
	cp $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def $(GDS) $(BUILD)/views/$(DESIGN).* $(BUILD)/views/$(DESIGN)_*.lib \
	  $(BUILD)/views/$(DESIGN)_*.spef $(HANDOFF_GRADE)/a0/
	cp $(A1_FINAL) $(A1_DIR)/final/$(DESIGN).def $(A1_GDS) $(A1_DIR)/views/$(DESIGN).* $(A1_DIR)/views/$(DESIGN)_*.lib \
	  $(A1_DIR)/views/$(DESIGN)_*.spef $(A1_DIR)/spare_cells.csv $(A1_XOR) $(HANDOFF_GRADE)/a1/

# Layout picture for the README
# Python with the klayout module draws it from the final DEF.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
$(PICTURE): $(GDS) flow/picture.py
	$(PICTURE_PYTHON) flow/picture.py $(BUILD)/final/$(DESIGN).def $@ $(PICTURE_LEFS) 2>&1 | tee $(BUILD)/final/picture_log.txt

# Continuous integration
# Runs through global placement and stitching, stops on unconstrained endpoints, constraints that
# match nothing, illegal macros and loose supplies, holds the floorplan and scan targets, and
# proves the stitched netlist equal to the RTL. The scan stage's DEF is the one for the early
# sign-off run.
ci-flow: $(SCAN)
	CHECK_DESIGN=$(BUILD)/scan/$(DESIGN).def $(LAYOUT_ENV) $(LAYOUT) flow/check_placed.tcl 2>&1 | tee $(BUILD)/scan/check_placed.txt
	CHECK_DESIGN=$(BUILD)/scan/$(DESIGN).def $(LAYOUT_ENV) $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/scan/check_floorplan.txt
	$(MAKE) equiv
	@echo "ci-flow: early sign-off DEF is $(BUILD)/scan/$(DESIGN).def"

check-floorplan: $(PLACE)
	CHECK_DESIGN=$(BUILD)/place/$(DESIGN).def $(LAYOUT_ENV) $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.txt

# Global route of a floorplan trial, from the hold stage, with the route guides and the
# congestion map by tile and unit
.PHONY: trial-route
trial-route: $(HOLD)
	mkdir -p $(BUILD)/trial_route
	$(LAYOUT_ENV) $(LAYOUT) flow/trial_route.tcl 2>&1 | tee $(BUILD)/trial_route/log.txt
	python3 flow/congestion_tiles.py --def $(BUILD)/trial_route/$(DESIGN).def --guides $(BUILD)/trial_route/$(DESIGN).guide \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --adjustment 0.25 --group selection=u_decoder/u_select/ --group stages=u_decoder/slot_stages \
	  --out $(BUILD)/trial_route/congestion_tiles.txt

clean-flow:
	rm -rf $(BUILD)

FORCE:
