# A1 metal respin
# The respin patches a copy of the RTL, synthesizes it for the comparison, and changes A0's
# finished database with spare cells and new wires only.

A1_DIR := $(if $(filter 800,$(GRADE)),build/a1,build/a1_$(GRADE))
A0_DIR ?= $(BUILD)/final
A1_EDIT := $(A1_DIR)/edit/$(DESIGN).def
A1_SPLICED := $(A1_DIR)/route/spliced.def
A1_FINAL := $(A1_DIR)/final/$(DESIGN).odb
A1_GDS := $(A1_DIR)/final/$(DESIGN).gds
A1_NETLIST := $(A1_DIR)/synth/$(DESIGN).v
A1_XOR := $(A1_DIR)/xor_layers.csv
A1_PATCHES := eco/a1_rtl.patch $(wildcard eco/a1_tb.patch)
A1_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
A1_LAYOUT_ENV := A0_DIR=$(A0_DIR) A1_DIR=$(A1_DIR) FLOW_DIR=$(A1_DIR) NETLIST=$(A1_NETLIST) $(GRADE_ENV)

.PHONY: a1 a1-rtl a1-synth a1-layout a1-gds a1-xor

a1: $(A1_NETLIST) $(A1_XOR)
a1-rtl: $(A1_DIR)/design.json
a1-synth: $(A1_NETLIST)
a1-layout: $(A1_FINAL)
a1-gds: $(A1_GDS)
a1-xor: $(A1_XOR)

# Patched RTL and its design file
# The test patch, where there is one, is applied to copies of tb/ and tests/ beside the RTL.
$(A1_DIR)/rtl/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_DESCRIPTION) $(A1_PATCHES) eco/a1_design.py $(if $(wildcard eco/a1_tb.patch),$(shell find tb tests/cases -type f)))

$(A1_DIR)/design.json: $(A1_DIR)/rtl/inputs.sha
	rm -f $(A1_DIR)/rtl/*.sv
	rm -rf $(A1_DIR)/tb $(A1_DIR)/tests
	cp $(RTL_FILES) $(A1_DIR)/rtl/
	patch -p1 -d $(A1_DIR) --no-backup-if-mismatch < eco/a1_rtl.patch
	if [ -f eco/a1_tb.patch ]; then cp -r tb tests $(A1_DIR)/ && patch -p1 -d $(A1_DIR) --no-backup-if-mismatch < eco/a1_tb.patch; fi
	python3 eco/a1_design.py $(DESIGN_DESCRIPTION) $(A1_DIR) > $@

# Synthesis of the patched RTL
$(A1_DIR)/synth/inputs.sha: $(A1_DIR)/design.json FORCE
	$(call stamp,$(A1_DIR)/design.json $(A1_DIR)/rtl/*.sv constraints/func.sdc $(SYNTHESIS_FILES) $(GRADE_FILES))

$(A1_NETLIST): $(A1_DIR)/synth/inputs.sha
	$(GRADE_ENV) $(SYNTHESIS) $(@D) $(THREADS) constraints/func.sdc $$(python3 eco/a1_design.py --files $(A1_DIR)/design.json) 2>&1 | tee $(@D)/log.txt
	@cat $(@D)/summary.txt

# Spare-cell edits on A0's finished database
$(A1_DIR)/edit/inputs.sha: FORCE
	$(call stamp,$(A0_DIR)/$(DESIGN).odb flow/config.tcl eco/a1.tcl $(LAYOUT_FILES) $(GRADE_FILES))

$(A1_EDIT): $(A1_DIR)/edit/inputs.sha
	$(A1_LAYOUT_ENV) $(LAYOUT) eco/a1.tcl 2>&1 | tee $(@D)/log.txt

# Wires of the changed nets
# Their old wires are cut back to what still serves, every other net is held as special wiring
# in a scratch design where the changed nets are routed, and their new wires are spliced in.
$(A1_DIR)/route/inputs.sha: $(A1_EDIT) FORCE
	$(call stamp,$(A1_EDIT) $(A0_DIR)/$(DESIGN).def eco/a1_wires.py eco/a1_route.tcl flow/config.tcl $(LAYOUT_FILES) $(GRADE_FILES))

$(A1_SPLICED): $(A1_DIR)/route/inputs.sha
	python3 eco/a1_wires.py cut --edited $(A1_EDIT) --changes $(A1_DIR)/edit/changes.json --lef $(A1_LEFS) \
	  --held $(@D)/held.def --scratch $(@D)/scratch.def --report $(@D)/cut.json 2>&1 | tee $(@D)/log.txt
	$(A1_LAYOUT_ENV) $(LAYOUT) eco/a1_route.tcl 2>&1 | tee -a $(@D)/log.txt
	python3 eco/a1_wires.py splice --held $(@D)/held.def --routed $(@D)/routed.def --changes $(A1_DIR)/edit/changes.json \
	  --report $(@D)/cut.json --lef $(A1_LEFS) --start $(A0_DIR)/$(DESIGN).def --rerouted $(@D)/rerouted.txt --output $@ 2>&1 \
	  | tee -a $(@D)/log.txt

# Final database, DEF and netlist, held against A0 outside the changed nets
$(A1_DIR)/final/inputs.sha: $(A1_SPLICED) FORCE
	$(call stamp,$(A1_SPLICED) $(A0_DIR)/$(DESIGN).def eco/a1_finish.tcl eco/a1_wires.py flow/config.tcl constraints/func.sdc constraints/shift.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(A1_FINAL): $(A1_DIR)/final/inputs.sha
	$(A1_LAYOUT_ENV) $(LAYOUT) eco/a1_finish.tcl 2>&1 | tee $(@D)/log.txt
	python3 eco/a1_wires.py compare --start $(A0_DIR)/$(DESIGN).def --final $(@D)/$(DESIGN).def \
	  --changes $(A1_DIR)/edit/changes.json --rerouted $(A1_DIR)/route/rerouted.txt --frozen $(A1_DIR)/frozen.toml 2>&1 \
	  | tee -a $(@D)/log.txt

$(A1_GDS): $(A1_FINAL) flow/merge_gds.py
	$(call measure_named,gds) klayout -zz -rd def_file=$(A1_DIR)/final/$(DESIGN).def -rd gds_file=$@ -r flow/merge_gds.py 2>&1 | tee $(A1_DIR)/final/gds_log.txt

# XOR of the base layers and M1 against A0
# The result is kept as .new when layers differ, and make stops.
$(A1_XOR): $(A1_GDS) $(A0_DIR)/$(DESIGN).gds eco/xor_layers.py
	THREADS=$(THREADS) $(call measure_named,xor) klayout -b -rd first=$(A0_DIR)/$(DESIGN).gds -rd second=$(A1_GDS) -rd result=$@.new \
	  -r eco/xor_layers.py 2>&1 | tee $(A1_DIR)/xor_log.txt
	mv $@.new $@

# Hand-off views of A1, made as A0's are
A1_VIEWS := $(A1_DIR)/views/$(DESIGN).lef

.PHONY: a1-views
a1-views: $(A1_VIEWS)

$(A1_DIR)/views/inputs.sha: $(A1_GDS) FORCE
	$(call stamp,$(A1_FINAL) flow/config.tcl flow/views.tcl constraints/func.sdc $(LAYOUT_FILES) $(GRADE_FILES))

$(A1_VIEWS): $(A1_DIR)/views/inputs.sha
	for corner in fast typical slow; do \
	  VIEW_CORNER=$$corner $(A1_LAYOUT_ENV) $(LAYOUT) flow/views.tcl 2>&1 | tee $(@D)/log_$$corner.txt || exit 1; \
	done
