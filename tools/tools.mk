# Tool commands

# Synthesis reads the RTL and the functional constraints and writes the netlist and its reports.
# Its words are the output folder, the thread count, the constraint file and the sources.
SYNTHESIS = $(measure_here) gatesyn tools/synth.tcl

# Layout runs one stage script of flow/ and exits.
# Both run under the step measurement of the Makefile when it is on.
LAYOUT = $(measure_here) laypnr -threads $(THREADS) -exit

# Files whose change reruns the stages that use each tool
SYNTHESIS_FILES = tools/tools.mk tools/synth.tcl
LAYOUT_FILES = tools/tools.mk

# Equivalence of the stitched netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs one level below. scan_out comes off both designs and
# scan_en is held low, since stitching rewired every scan input. The reference keeps the x
# values of the RTL, which the findings list, so golden_x is dont_care.
EQUIV_DIR = $(BUILD)/equiv/$(EQUIV_STAGE)
EQUIV_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,

# EQUIV_STAGE names the layout stage under check: scan after stitching, order after the scan
# order follows the tree.
EQUIV_STAGE ?= scan

.PHONY: equiv
equiv: $(BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v EQUIV_STAGE=$(EQUIV_STAGE) $(LAYOUT_ENV) $(LAYOUT) tools/equiv_netlist.tcl
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: 'report.json'" > $(EQUIV_DIR)/job.yaml
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(call measure_step,$(patsubst build/%,%,$(EQUIV_DIR))) eqcheck --config job.yaml 2>&1 | tee log.txt | grep -E 'Verdict|Found'
