# Model, testbench, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_A1_CONFIG := signoff/$(LEVEL)_a1.toml
SIGNOFF_OUT := build/signoff
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,_$(GRADE))

.PHONY: model-test cases bench function early ci signoff layout-grade release

# Check the model against its own references
model-test:
	python3 model/selftest.py
	python3 model/cycles.py

# Rewrite the test cases from the model
cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --tie-agree-first --saturation-flags --out tests/cases/a1

# Run the testbench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench$(GRADE_SUFFIX) -j $(THREADS)

# Bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function$(GRADE_SUFFIX) -j $(THREADS)

# Constraints and taps on the stitched placement
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan/$(DESIGN).def --out $(SIGNOFF_OUT)/early$(GRADE_SUFFIX) -j $(THREADS)

# Everything CI runs on a landing
# The function does not depend on the level, so only the early layout runs for the others.
# The function run and the three early flows run side by side at pinned thread counts whose
# sum is the machine's 15 cores (runs/ci_time.rst), each with its own log, which is printed
# whole when its part fails.
CI_FUNCTION_THREADS ?= 3
CI_EARLY_THREADS ?= 4
CI_PARTS := function early-800 early-900 early-compact
.PHONY: $(addprefix ci-,$(CI_PARTS))
CI_LOGS := $(patsubst %,build/ci_%.log,$(subst -,_,$(CI_PARTS)))
ci: model-test
	rm -f $(CI_LOGS)
	$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-,$(CI_PARTS))
	$(MAKE) --no-print-directory ci-logs

# Every part must have run and ended with a passing verdict (PARTIAL: the checks that --only or
# --early leave out), since a part that make skips leaves no log
.PHONY: ci-logs
ci-logs:
	@for log in $(CI_LOGS); do \
	  grep -Eq '^SIGNOFF (PASS|PARTIAL) ' $$log 2>/dev/null || { echo "ci: no passing verdict in $$log"; exit 1; }; \
	done; echo "ci: $(words $(CI_LOGS)) parts passed"

ci-function:
	mkdir -p build
	$(MAKE) --no-print-directory function THREADS=$(CI_FUNCTION_THREADS) > build/ci_function.log 2>&1 \
	  || { cat build/ci_function.log; echo "ci: function failed"; exit 1; }
	@grep -h '^SIGNOFF' build/ci_function.log; echo "ci: function passed"

# A static pattern rule, since make looks up no pattern rule for a phony target
$(addprefix ci-,$(filter early-%,$(CI_PARTS))): ci-early-%:
	mkdir -p build
	$(MAKE) --no-print-directory early GRADE=$* THREADS=$(CI_EARLY_THREADS) > build/ci_early_$*.log 2>&1 \
	  || { cat build/ci_early_$*.log; echo "ci: early $* failed"; exit 1; }
	@grep -h '^SIGNOFF' build/ci_early_$*.log; echo "ci: early $* passed"

# Levels
# make signoff runs in phases whose memory peaks do not overlap, each sized from the stage table
# in runs/signoff_schedule.rst: the layouts and A1 of the three grades side by side, with the
# netlist and checksum comparisons; then the six sign-off runs, SIGNOFF_RUNS at a time with
# SIGNOFF_THREADS threads each; then the own checks of the three grades side by side; then the
# hand-off. Every step appends its wall time and peak memory to build/measure/steps.tsv, and the
# whole run's memory over time goes to build/measure/machine.trace.
GRADES := 800 900 compact
LEVELS := $(DESIGN) $(DESIGN)_a1 $(DESIGN)_900 $(DESIGN)_900_a1 $(DESIGN)_compact $(DESIGN)_compact_a1

# Concurrency
# A sign-off run at 5 threads peaked at 15.6 GiB (Pss) in its timing step, where each thread
# runs a timing process of about 2.1 GiB beside the run's own 5.9 GiB. Two such peaks and
# the 1 GiB the machine uses at rest leave 14.4 of its 47.2 GiB free, above the 25% margin
# (11.8 GiB), while three would need 47.8 GiB. A grade's layout peaked at 3.5 GiB and its
# own checks at 0.9 GiB, so those phases run all three grades at once. The measurements
# are in runs/signoff_schedule.rst.
SIGNOFF_RUNS ?= 2
SIGNOFF_THREADS ?= 5
LAYOUT_THREADS ?= 5
CHECK_GRADE_THREADS ?= 4
MEASURE_DIR := build/measure

# Every stage of one grade from the sources to GDS and the views, the A1 respin with its XOR,
# and equivalence of the reordered chains with the RTL
layout-grade: layout views a1 a1-views
	$(MAKE) equiv EQUIV_STAGE=order

# Each grade's log goes to its own file, since the grades run at once.
layout-grade-%:
	mkdir -p build
	$(MAKE) -j 1 --no-print-directory layout-grade GRADE=$* THREADS=$(LAYOUT_THREADS) 2>&1 | tee build/layout_grade_$*.log > /dev/null
	@tail -n 3 build/layout_grade_$*.log

# One sign-off run of one level, named by its configuration. SIGNOFF_FLAGS=--record renews the
# level's row of runs/signoff.csv, and --release applies the release bars, whose record check
# compares the run's figures with that row.
signoff-level-%:
	mkdir -p build
	$(call measure_step,signoff/$*) signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > build/signoff_$*.log 2>&1; status=$$?; grep '^SIGNOFF' build/signoff_$*.log; exit $$status

# The own checks of one grade, at its clock and against its settings
checks-grade-%:
	mkdir -p build
	$(call measure_step,checks/$*) $(MAKE) -j 1 --no-print-directory checks GRADE=$* CHECK_THREADS=$(CHECK_GRADE_THREADS) \
	  > build/checks_grade_$*.log 2>&1; status=$$?; tail -n 1 build/checks_grade_$*.log; exit $$status

# All six levels, the derivative's netlist against the 800 MHz grade's, every level's layouts
# against release 1.4's checksums, the own checks and the hand-off folder. A phase that fails
# stops the run once its own steps have ended.
signoff:
	rm -rf $(MEASURE_DIR)
	mkdir -p $(MEASURE_DIR)
	python3 flow/measure.py --table $(MEASURE_DIR)/run.tsv --stage signoff --trace $(MEASURE_DIR)/machine.trace -- \
	  $(MAKE) --no-print-directory signoff-phases MEASURE_TABLE=$(MEASURE_DIR)/steps.tsv
	@column -t -s "$$(printf '\t')" $(MEASURE_DIR)/run.tsv

.PHONY: signoff-phases signoff-runs signoff-verdicts layout-levels checks-grades
signoff-phases:
	$(MAKE) --no-print-directory layout-levels
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory checks-grades
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory signoff-verdicts

# Phase 1: layouts, A1 and the comparisons that read them
layout-levels:
	$(MAKE) --no-print-directory -k -j 3 $(addprefix layout-grade-,$(GRADES))
	$(MAKE) --no-print-directory compact-netlist-compare
	$(MAKE) --no-print-directory release-compare

# Phase 2: the six sign-off runs; every one runs even when another fails
signoff-runs:
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_RUNS) $(addprefix signoff-level-,$(LEVELS))

# Phase 3: the own checks of the three grades
checks-grades:
	$(MAKE) --no-print-directory -k -j 3 $(addprefix checks-grade-,$(GRADES))

# The verdict line of every sign-off run and the own checks' count of every grade
signoff-verdicts:
	@for level in $(LEVELS); do grep -h '^SIGNOFF' build/signoff_$$level.log || echo "SIGNOFF MISSING $$level"; done
	@for grade in $(GRADES); do echo "checks $$grade: $$(tail -n 1 build/checks_grade_$$grade.log)"; done

# The derivative's netlist before placement is the 800 MHz grade's, byte for byte
.PHONY: compact-netlist-compare
compact-netlist-compare:
	$(MAKE) --no-print-directory GRADE=800 synth
	$(MAKE) --no-print-directory GRADE=compact synth
	cmp build/flow/synth/$(DESIGN).v build/flow_compact/synth/$(DESIGN).v
	@echo "compact-netlist-compare: the derivative's netlist equals the 800 MHz grade's"

# Release 1.4
# Every level's final DEF and GDS are held against the checksums of release 1.4's layouts
# (runs/release_1_4.sha256, written by make layout-sums). Both writers are byte-stable
# (runs/signoff_schedule.rst), so a checksum that differs means a changed layout: release 1.4
# is then rebuilt from its commit in a work tree of its own, in this phase, its GDS files are
# compared with the grade's new ones by XOR on every layer to show which layers changed, and
# the comparison fails.
RELEASE_COMMIT := f8dc734
RELEASE_REFERENCE := build/release_reference
RELEASE_SUMS := runs/release_1_4.sha256

# One grade's final layouts, named grade/revision/file in the checksum list
LAYOUT_SUM_FILES = $(BUILD)/final/$(DESIGN).def $(GDS) $(A1_DIR)/final/$(DESIGN).def $(A1_GDS)
layout_sum_names = sed -e 's| $(BUILD)/final/| $(GRADE)/a0/|; s| $(A1_DIR)/final/| $(GRADE)/a1/|'
layout_sum_paths = sed -e 's| $(GRADE)/a0/| $(BUILD)/final/|; s| $(GRADE)/a1/| $(A1_DIR)/final/|'

.PHONY: layout-sums layout-sums-grade release-compare release-compare-grade release-xor-grade release-reference
layout-sums-grade:
	@sha256sum $(LAYOUT_SUM_FILES) | $(layout_sum_names)

# Writes the checksums of the finished layouts in build/ to LAYOUT_SUMS (runs/release_1_4.sha256
# unless told), and builds nothing: a missing file stops it.
LAYOUT_SUMS ?= $(RELEASE_SUMS)
layout-sums:
	echo "# SHA-256 of every level's final DEF and GDS, written by make layout-sums" > $(LAYOUT_SUMS).new
	for grade in $(GRADES); do $(MAKE) --no-print-directory -s layout-sums-grade GRADE=$$grade || exit 1; done >> $(LAYOUT_SUMS).new
	mv $(LAYOUT_SUMS).new $(LAYOUT_SUMS)

release-compare-grade:
	mkdir -p build/release_compare
	grep ' $(GRADE)/' $(RELEASE_SUMS) | $(layout_sum_paths) | sha256sum --check --strict > build/release_compare/$(GRADE).txt 2>&1; \
	status=$$?; cat build/release_compare/$(GRADE).txt; \
	if [ $$status -ne 0 ]; then $(MAKE) --no-print-directory release-xor-grade; fi; \
	exit $$status

release-reference: $(RELEASE_REFERENCE)/done

$(RELEASE_REFERENCE)/done:
	rm -rf $(RELEASE_REFERENCE)
	git worktree prune
	git worktree add --detach $(RELEASE_REFERENCE) $(RELEASE_COMMIT)
	for grade in $(GRADES); do \
	  $(MAKE) -j 1 -C $(RELEASE_REFERENCE) --no-print-directory layout a1-gds GRADE=$$grade THREADS=$(THREADS) || exit 1; \
	done 2>&1 | tee build/release_reference.log > /dev/null
	touch $@

release-xor-grade: $(RELEASE_REFERENCE)/done
	THREADS=$(THREADS) klayout -b -rd scope=all -rd first=$(RELEASE_REFERENCE)/$(GDS) \
	  -rd second=$(GDS) -rd result=build/release_compare/$(GRADE)_a0_xor.csv \
	  -r eco/xor_layers.py 2>&1 | tee build/release_compare/$(GRADE)_a0_xor.log
	THREADS=$(THREADS) klayout -b -rd scope=all -rd first=$(RELEASE_REFERENCE)/$(A1_GDS) \
	  -rd second=$(A1_GDS) -rd result=build/release_compare/$(GRADE)_a1_xor.csv \
	  -r eco/xor_layers.py 2>&1 | tee build/release_compare/$(GRADE)_a1_xor.log

release-compare:
	@failed=0; for grade in $(GRADES); do $(MAKE) --no-print-directory release-compare-grade GRADE=$$grade || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "release-compare: every level's final DEF and GDS equal release 1.4's checksums"; fi; \
	exit $$failed

# Release bars on the six levels, on the layouts that make signoff built, SIGNOFF_RUNS at a time;
# make signoff SIGNOFF_FLAGS=--release gives the same verdicts in one pass from the sources.
release:
	$(MAKE) --no-print-directory signoff-runs SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory signoff-verdicts
