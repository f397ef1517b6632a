# Own checks of the targets that sign-off does not measure

include tools/checks_tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_FLOW ?= $(BUILD)
CHECKS_DIR ?= $(if $(filter 800,$(GRADE)),build/checks,build/checks_$(GRADE))
CHECK_VERDICT := python3 checks/verdict.py

# Core clock of the grade
# The testbench and the bad idle activity take 1.25 ns unless told otherwise, so they are
# given the period only when it differs. The simulator rounds each half period to the
# testbench's 1 ps resolution, half a picosecond up, so at 1.111 ns clk runs at 1112 ps and
# its edges lie 556 ps apart. The half period is rounded the same way here.
CHECK_CLOCK := $(shell python3 -c 'import json, math, sys; \
  period = next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"); \
  print(period, round(period * 1000), math.floor(period * 500 + 0.5))' $(DESIGN_DESCRIPTION))
CHECK_PERIOD_NS := $(word 1,$(CHECK_CLOCK))
CHECK_PERIOD_PS := $(word 2,$(CHECK_CLOCK))
CHECK_HALF_PERIOD_PS := $(word 3,$(CHECK_CLOCK))
ifeq ($(CHECK_HALF_PERIOD_PS),)
$(error no clk period in $(DESIGN_DESCRIPTION))
endif
ifneq ($(CHECK_PERIOD_PS),1250)
CHECK_BENCH_PERIOD := +period_ns=$(CHECK_PERIOD_NS)
CHECK_BAD_PERIOD := --period-ps $(CHECK_PERIOD_PS)
endif

# Layout under check
# The final database once it exists, else the detailed placement.
CHECK_STAGE ?= $(if $(wildcard $(CHECK_FLOW)/final/pbch_decoder.odb),final,place)
CHECK_DB ?= $(CHECK_FLOW)/$(CHECK_STAGE)/pbch_decoder.odb
CHECK_FIRST_PLACEMENT ?= $(CHECK_FLOW)/global/pbch_decoder.odb
CHECK_STITCH_LOG ?= $(CHECK_FLOW)/order/log.txt
CHECK_NETLIST ?= $(CHECKS_DIR)/netlist/$(CHECK_STAGE).v
# The grade's settings go to every layout script, so that the constraints take its period.
CHECK_ENV = $(strip FLOW_DIR=$(CHECK_FLOW) NETLIST=$(CHECK_FLOW)/synth/pbch_decoder.v PLATFORM_DIR=$(PLATFORM_DIR) $(GRADE_ENV))

# Sources
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MACRO_MODELS := $(wildcard rtl/models/*.sv)
CHECK_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MODEL_NAMES := $(foreach file,$(notdir $(CHECK_KIT_MODELS:.v=)),$(foreach vt,R L SL,$(file)_$(vt)))
CHECK_FOUR_STATE_MODELS := $(addprefix $(CHECKS_DIR)/models/four_state/,$(addsuffix .v,$(CHECK_MODEL_NAMES)))
CHECK_ACTIVITY_MODELS := $(addprefix $(CHECKS_DIR)/models/activity/,$(addsuffix .v,$(filter-out %SEQ_RVT_TT_220101_R %SEQ_RVT_TT_220101_L %SEQ_RVT_TT_220101_SL,$(CHECK_MODEL_NAMES))))

# Run one command of a check with a time limit, keeping its exit status in the log
# $(call check_run,CHECK,LOG,SECONDS,COMMAND)
check_run = mkdir -p $(dir $(2)); timeout $(3) env $(4) 2>&1 | tee $(2); echo "$(1): exit status $${PIPESTATUS[0]}" >> $(2)

CHECK_NAMES := reset scan-shift utilization slvt-share spares signal-layers clock-tree hold-cells idle-power

.PHONY: checks $(addprefix check-,$(CHECK_NAMES)) check-always check-bad-inputs

# Run every check, and report them all even when one fails
checks:
	@passed=0; failed=0; \
	for check in $(CHECK_NAMES); do \
	  echo "checks: $$check"; \
	  if $(call measure_step,$(patsubst build/%,%,$(CHECKS_DIR))/$$check) $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$check failed"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Kit cell models
# The kit models only its RVT cells, and the LVT and SLVT cells have the same functions.
# The cycle-based copies lose their UDP tables and timing sections, which that simulator
# cannot build, and take their flip-flops and clock gates from checks/power_cells.sv.
$(CHECKS_DIR)/models/done: $(CHECK_KIT_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)/four_state $(@D)/activity
	for file in $(CHECK_KIT_MODELS); do \
	  name=$$(basename $$file .v); \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/four_state/$${name}_$$vt.v; \
	    case $$name in \
	      *SEQ*) ;; \
	      *) sed -e '/^primitive/,/^endprimitive/d' -e '/\/\/ Timing/,/endspecify/d' \
	           $(@D)/four_state/$${name}_$$vt.v > $(@D)/activity/$${name}_$$vt.v ;; \
	    esac; \
	  done; \
	done
	touch $@

# Netlist of the layout under check
# The database is hashed rather than named as a prerequisite, so that a check never
# starts a flow stage; the hash file changes only when the database does. The netlist is
# written from a copy of the database, so that the two match when the flow rewrites the
# database meanwhile.
CHECK_SNAPSHOT := $(CHECKS_DIR)/netlist/$(CHECK_STAGE)$(suffix $(CHECK_DB))

$(CHECKS_DIR)/netlist/$(CHECK_STAGE).sha: check-always
	mkdir -p $(@D)
	sha256sum $(CHECK_DB) checks/netlist.tcl checks/flat_names.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS_DIR)/netlist/$(CHECK_STAGE).v: $(CHECKS_DIR)/netlist/$(CHECK_STAGE).sha
	cp $(CHECK_DB) $(CHECK_SNAPSHOT)
	CHECK_DESIGN=$(CHECK_SNAPSHOT) CHECK_NETLIST=$@ $(CHECK_ENV) $(CHECK_LAYOUT) checks/netlist.tcl 2>&1 | tee $(@D)/$(CHECK_STAGE).log

# Reset: no control output unknown after reset, on the RTL and the netlist
check-reset: $(CHECK_NETLIST) $(CHECKS_DIR)/models/done
	$(call check_run,reset,$(CHECKS_DIR)/reset/rtl.log,900,\
	  $(call check_simulate,reset_tb,$(CHECK_RTL) $(CHECK_MACRO_MODELS) checks/reset_tb.sv,$(CHECK_FOUR_STATE_MODELS),$(strip +design=rtl $(CHECK_BENCH_PERIOD))))
	$(call check_run,reset,$(CHECKS_DIR)/reset/$(CHECK_STAGE).log,900,\
	  $(call check_simulate,reset_tb,$(CHECK_NETLIST) $(CHECK_MACRO_MODELS) checks/reset_tb.sv,$(CHECK_FOUR_STATE_MODELS),$(strip +design=$(CHECK_STAGE) $(CHECK_BENCH_PERIOD))))
	$(CHECK_VERDICT) reset $(CHECKS_DIR)/reset/rtl.log $(CHECKS_DIR)/reset/$(CHECK_STAGE).log

# Scan shift through every chain of the stitched netlist
check-scan-shift: $(CHECK_NETLIST) $(CHECKS_DIR)/models/done
	mkdir -p $(CHECKS_DIR)/scan_shift
	python3 checks/scan_lengths.py $(CHECK_STITCH_LOG) $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).plusargs
	$(call check_run,scan_shift,$(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).log,1800,\
	  $(call check_simulate,scan_shift_tb,$(CHECK_NETLIST) $(CHECK_MACRO_MODELS) checks/scan_shift_tb.sv,$(CHECK_FOUR_STATE_MODELS),\
	  $$(cat $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).plusargs)))
	$(CHECK_VERDICT) scan_shift $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).log

# Utilization at first placement
check-utilization:
	$(call check_run,utilization,$(CHECKS_DIR)/utilization/$(CHECK_STAGE).log,600,\
	  CHECK_DESIGN=$(CHECK_FIRST_PLACEMENT) $(CHECK_ENV) $(CHECK_LAYOUT) checks/utilization.tcl)
	$(CHECK_VERDICT) utilization $(CHECKS_DIR)/utilization/$(CHECK_STAGE).log

# SLVT share of the standard cells
check-slvt-share:
	$(call check_run,slvt_share,$(CHECKS_DIR)/slvt_share/$(CHECK_STAGE).log,600,\
	  CHECK_DESIGN=$(CHECK_DB) $(CHECK_ENV) $(CHECK_LAYOUT) checks/slvt_share.tcl)
	$(CHECK_VERDICT) slvt_share $(CHECKS_DIR)/slvt_share/$(CHECK_STAGE).log

# Spare cell area, spacing and hook-up
check-spares:
	$(call check_run,spares,$(CHECKS_DIR)/spares/$(CHECK_STAGE).log,600,\
	  CHECK_DESIGN=$(CHECK_DB) $(CHECK_ENV) $(CHECK_LAYOUT) checks/spares.tcl)
	$(CHECK_VERDICT) spares $(CHECKS_DIR)/spares/$(CHECK_STAGE).log

# No signal wiring on M1, so that the metal-only respin can leave M1 as it is
check-signal-layers:
	$(call check_run,signal-layers,$(CHECKS_DIR)/signal_layers/$(CHECK_STAGE).log,600,\
	  python3 checks/m1_wires.py $(CHECK_LAYOUT_DEF))
	$(CHECK_VERDICT) signal-layers $(CHECKS_DIR)/signal_layers/$(CHECK_STAGE).log

# Clock skew and insertion delay at the slow and fast corners
check-clock-tree:
	$(call check_run,clock_tree,$(CHECKS_DIR)/clock_tree/$(CHECK_STAGE)_slow.log,900,\
	  CHECK_DESIGN=$(CHECK_DB) CHECK_CORNER=slow $(CHECK_ENV) $(CHECK_LAYOUT) checks/clock_tree.tcl)
	$(call check_run,clock_tree,$(CHECKS_DIR)/clock_tree/$(CHECK_STAGE)_fast.log,900,\
	  CHECK_DESIGN=$(CHECK_DB) CHECK_CORNER=fast $(CHECK_ENV) $(CHECK_LAYOUT) checks/clock_tree.tcl)
	$(CHECK_VERDICT) clock_tree $(CHECKS_DIR)/clock_tree/$(CHECK_STAGE)_slow.log $(CHECKS_DIR)/clock_tree/$(CHECK_STAGE)_fast.log

# Hold-repair cells by the pins they end at
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_HOLD_LIMITS ?= --max-total 3000 --max-scan-in 1000

check-hold-cells: $(CHECK_NETLIST)
	$(call check_run,hold_cells,$(CHECKS_DIR)/hold_cells/$(CHECK_STAGE).log,600,\
	  python3 checks/hold_cells.py $(CHECK_HOLD_LIMITS) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --out $(CHECKS_DIR)/hold_cells/$(CHECK_STAGE).json $(CHECK_NETLIST))
	$(CHECK_VERDICT) hold_cells $(CHECKS_DIR)/hold_cells/$(CHECK_STAGE).log

# Activity runs of the top-level testbench on the netlist, at the grade's clock
# Activity is recorded at clk edges only (every half period), which nearly halves the
# run. A zero-delay net changes once between two edges, except where a testbench input
# meets a register output within a cycle, so a few toggles of the workload may be missed.
CHECK_ACTIVITY_DIR := $(CHECKS_DIR)/idle_power/$(CHECK_STAGE)
CHECK_ACTIVITY_RUN := $(CHECK_ACTIVITY_DIR)/obj/activity
CHECK_ACTIVITY_STEP := +saif_step_ps=$(CHECK_HALF_PERIOD_PS)
CHECK_IDLE_TEST := $(strip +test=idle $(CHECK_BENCH_PERIOD))
CHECK_WORKLOAD_TEST := $(strip +test=workload $(CHECK_BENCH_PERIOD))
CHECK_IDLE_ACTIVITY ?= $(CHECK_ACTIVITY_DIR)/idle.saif
CHECK_WORKLOAD_ACTIVITY ?= $(CHECK_ACTIVITY_DIR)/workload.saif
CHECK_POWER_DB ?= $(CHECK_ACTIVITY_DIR)/design$(suffix $(CHECK_SNAPSHOT))

# Build from copies of the netlist and its database, which the power step reads later, so
# that a check of the same layout started meanwhile cannot swap them under a long run.
$(CHECK_ACTIVITY_RUN): $(CHECK_NETLIST) $(CHECKS_DIR)/models/done checks/power_harness.cpp checks/power_cells.sv tb/pbch_decoder_tb.sv $(CHECK_TOOL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(CHECK_NETLIST) $(CHECK_ACTIVITY_DIR)/netlist.v
	cp $(CHECK_SNAPSHOT) $(CHECK_ACTIVITY_DIR)/design$(suffix $(CHECK_SNAPSHOT))
	$(call check_activity_build,$(@D),$(CHECK_ACTIVITY_DIR)/netlist.v $(CHECK_MACRO_MODELS) $(CHECK_ACTIVITY_MODELS) \
	  checks/power_cells.sv tb/pbch_decoder_tb.sv $(abspath checks/power_harness.cpp)) 2>&1 | tee $(CHECK_ACTIVITY_DIR)/build.log

# Find the idle window, then record from zero to its start and to its end and subtract
# The bench prints the window in ns, and the activity of the window is the difference.
$(CHECK_ACTIVITY_DIR)/idle.saif: $(CHECK_ACTIVITY_RUN) checks/saif_window.py
	timeout 600 $(CHECK_ACTIVITY_RUN) $(CHECK_IDLE_TEST) 2>&1 | tee $(@D)/idle_plain.log
	grep -q '^BENCH PASS' $(@D)/idle_plain.log
	awk '/^FIGURE idle_(start|end)_ns/ {print $$3}' $(@D)/idle_plain.log > $(@D)/idle_window.txt
	test $$(wc -l < $(@D)/idle_window.txt) -eq 2
	timeout 1800 $(CHECK_ACTIVITY_RUN) $(CHECK_IDLE_TEST) +saif=$(@D)/idle_before.saif \
	  +saif_to_ns=$$(sed -n 1p $(@D)/idle_window.txt) $(CHECK_ACTIVITY_STEP) 2>&1 | tee $(@D)/idle_before.log
	grep -q '^BENCH PASS' $(@D)/idle_before.log
	timeout 3600 $(CHECK_ACTIVITY_RUN) $(CHECK_IDLE_TEST) +saif=$(@D)/idle_until.saif \
	  +saif_to_ns=$$(sed -n 2p $(@D)/idle_window.txt) $(CHECK_ACTIVITY_STEP) 2>&1 | tee $(@D)/idle_until.log
	grep -q '^BENCH PASS' $(@D)/idle_until.log
	python3 checks/saif_window.py $(@D)/idle_before.saif $(@D)/idle_until.saif $@.new
	mv $@.new $@

# Record the whole workload run, as sign-off does for its power figure
$(CHECK_ACTIVITY_DIR)/workload.saif: $(CHECK_ACTIVITY_RUN)
	timeout 14400 $(CHECK_ACTIVITY_RUN) $(CHECK_WORKLOAD_TEST) +saif=$@.new $(CHECK_ACTIVITY_STEP) 2>&1 | tee $(@D)/workload.log
	grep -q '^BENCH PASS' $(@D)/workload.log
	mv $@.new $@

# Idle standard-cell power against the workload's, at the typical corner
check-idle-power: $(CHECK_IDLE_ACTIVITY) $(CHECK_WORKLOAD_ACTIVITY)
	mkdir -p $(CHECK_ACTIVITY_DIR)
	rm -f $(CHECK_ACTIVITY_DIR)/idle.json $(CHECK_ACTIVITY_DIR)/workload.json
	CHECK_DESIGN=$(CHECK_POWER_DB) CHECK_ACTIVITY=$(CHECK_IDLE_ACTIVITY) CHECK_SCOPE=$(CHECK_ACTIVITY_SCOPE) \
	  CHECK_RESULT=$(CHECK_ACTIVITY_DIR)/idle.json $(CHECK_ENV) $(CHECK_LAYOUT) checks/power.tcl 2>&1 | tee $(CHECK_ACTIVITY_DIR)/idle_power.log
	CHECK_DESIGN=$(CHECK_POWER_DB) CHECK_ACTIVITY=$(CHECK_WORKLOAD_ACTIVITY) CHECK_SCOPE=$(CHECK_ACTIVITY_SCOPE) \
	  CHECK_RESULT=$(CHECK_ACTIVITY_DIR)/workload.json $(CHECK_ENV) $(CHECK_LAYOUT) checks/power.tcl 2>&1 | tee $(CHECK_ACTIVITY_DIR)/workload_power.log
	$(call check_run,idle_power,$(CHECK_ACTIVITY_DIR)/ratio.log,60,\
	  python3 checks/idle_power.py $(CHECK_ACTIVITY_DIR)/idle.json $(CHECK_ACTIVITY_DIR)/workload.json)
	$(CHECK_VERDICT) idle_power $(CHECK_ACTIVITY_DIR)/ratio.log

# Each check on a broken copy of its input, which it must fail
# The copies come from the layout under check: its netlist, its DEF and the idle activity
# of the last check-idle-power, which must have run first. The hold-cell copy is checked
# with limits that the unbroken netlist passes, so that only its garbled statement can fail it.
# The macro lead copy must fail on the lead window and on nothing else, so its logs are
# searched for any other failing line.
CHECK_BAD := $(CHECKS_DIR)/bad
# A level whose settings plan a utilization of their own is also judged, on its unbroken first
# placement, by the released levels' settings (52%), and must fail there.
CHECK_OWN_UTILIZATION := $(filter compact,$(GRADE))
CHECK_LAYOUT_DEF := $(CHECK_DB:.odb=.def)
# $(call check_must_fail,CHECK,SETTINGS[,INPUT]) names the logs after INPUT where a check has several.
check_must_fail = if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$(1) CHECK_STAGE=bad_$(or $(3),$(1)) $(2); \
  then echo "bad inputs: check-$(1)$(if $(3), on $(3)) passed its bad input"; exit 1; \
  else echo "bad inputs: check-$(1)$(if $(3), on $(3)) failed, as it must"; fi

check-bad-inputs: $(CHECKS_DIR)/netlist/$(CHECK_STAGE).v
	mkdir -p $(CHECK_BAD)
	python3 checks/bad_inputs.py reset $(CHECK_NETLIST) $(CHECK_BAD)/reset.v
	python3 checks/bad_inputs.py scan $(CHECK_NETLIST) $(CHECK_BAD)/scan.v
	python3 checks/bad_inputs.py utilization $(CHECK_FIRST_PLACEMENT:.odb=.def) $(CHECK_BAD)/utilization.def
	python3 checks/bad_inputs.py slvt $(CHECK_LAYOUT_DEF) $(CHECK_BAD)/slvt.def
	python3 checks/bad_inputs.py spare-inverter $(CHECK_LAYOUT_DEF) $(CHECK_BAD)/spares.def
	python3 checks/bad_inputs.py clock $(CHECK_LAYOUT_DEF) $(CHECK_BAD)/clock.def
	python3 checks/bad_inputs.py macro-lead $(CHECK_LAYOUT_DEF) $(CHECK_BAD)/macro_lead.def
	python3 checks/bad_inputs.py m1-wire $(CHECK_LAYOUT_DEF) $(CHECK_BAD)/signal_layers.def
	python3 checks/bad_inputs.py hold-statement $(CHECK_NETLIST) $(CHECK_BAD)/hold_cells.v
	$(strip python3 checks/bad_inputs.py idle $(CHECK_ACTIVITY_DIR)/idle.saif $(CHECK_BAD)/idle.saif $(CHECK_BAD_PERIOD))
	$(call check_must_fail,reset,CHECK_NETLIST=$(CHECK_BAD)/reset.v)
	$(call check_must_fail,scan-shift,CHECK_NETLIST=$(CHECK_BAD)/scan.v)
	$(call check_must_fail,utilization,CHECK_FIRST_PLACEMENT=$(CHECK_BAD)/utilization.def)
	$(if $(CHECK_OWN_UTILIZATION),$(call check_must_fail,utilization,GRADE_ENV=DESIGN_DESCRIPTION=$(DESIGN_DESCRIPTION),released-target))
	$(call check_must_fail,slvt-share,CHECK_DB=$(CHECK_BAD)/slvt.def)
	$(call check_must_fail,spares,CHECK_DB=$(CHECK_BAD)/spares.def)
	$(call check_must_fail,clock-tree,CHECK_DB=$(CHECK_BAD)/clock.def)
	$(call check_must_fail,clock-tree,CHECK_DB=$(CHECK_BAD)/macro_lead.def,macro-lead)
	grep -h ': FAIL$$' $(CHECKS_DIR)/clock_tree/bad_macro-lead_slow.log $(CHECKS_DIR)/clock_tree/bad_macro-lead_fast.log \
	  > $(CHECK_BAD)/macro_lead_faults.txt
	grep -q ' macro lead ' $(CHECK_BAD)/macro_lead_faults.txt
	! grep -v ' macro lead ' $(CHECK_BAD)/macro_lead_faults.txt
	$(call check_must_fail,signal-layers,CHECK_DB=$(CHECK_BAD)/signal_layers.def)
	$(call check_must_fail,hold-cells,CHECK_NETLIST=$(CHECK_BAD)/hold_cells.v \
	  CHECK_HOLD_LIMITS="--max-total 100000 --max-scan-in 100000")
	$(call check_must_fail,idle-power,CHECK_POWER_DB=$(CHECK_POWER_DB) CHECK_IDLE_ACTIVITY=$(CHECK_BAD)/idle.saif \
	  CHECK_WORKLOAD_ACTIVITY=$(CHECK_ACTIVITY_DIR)/workload.saif)
	@echo "bad inputs: every check failed its bad input"
