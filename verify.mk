# Model, testbench, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_A1_CONFIG := signoff/$(LEVEL)_a1.toml
SIGNOFF_OUT := build/signoff
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,_$(GRADE))

.PHONY: model-test cases bench function early ci signoff signoff-grade release release-grade release-compare release-compare-grade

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
ci: model-test function early
	$(MAKE) --no-print-directory early GRADE=900
	$(MAKE) --no-print-directory early GRADE=compact

# Levels
# Both speed grades and the compact derivative build and sign off side by side, each in its
# own folders, while release 1.2's source rebuilds beside them for the comparison of the four
# released levels. Each grade runs its two sign-off runs one after the other, so at most three
# run at once.
GRADES := 800 900 compact
RELEASED_GRADES := 800 900

# Every stage of one grade from the sources to GDS and the views, the A1 respin with its XOR,
# equivalence of the reordered chains with the RTL, sign-off of both revisions and the own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff-grade: layout views a1 a1-views
	$(MAKE) equiv EQUIV_STAGE=order
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(LEVEL) -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run $(SIGNOFF_A1_CONFIG) --out $(SIGNOFF_OUT)/$(LEVEL)_a1 -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

# Each grade's log goes to its own file, since the grades run at once.
signoff-grade-%:
	mkdir -p build
	$(MAKE) -j 1 --no-print-directory signoff-grade GRADE=$* 2>&1 | tee build/signoff_grade_$*.log > /dev/null
	@tail -n 3 build/signoff_grade_$*.log

# All six levels, the derivative's netlist against the 800 MHz grade's, the released levels'
# layouts against release 1.2's, and the hand-off folder
signoff:
	$(MAKE) --no-print-directory -j 4 $(addprefix signoff-grade-,$(GRADES)) release-1-2-reference
	$(MAKE) --no-print-directory compact-netlist-compare
	$(MAKE) --no-print-directory release-compare
	$(MAKE) --no-print-directory handoff

# The derivative's netlist before placement is the 800 MHz grade's, byte for byte
.PHONY: compact-netlist-compare
compact-netlist-compare:
	$(MAKE) --no-print-directory GRADE=800 synth
	$(MAKE) --no-print-directory GRADE=compact synth
	cmp build/flow/synth/$(DESIGN).v build/flow_compact/synth/$(DESIGN).v
	@echo "compact-netlist-compare: the derivative's netlist equals the 800 MHz grade's"

# Release 1.2
# Its final DEF files are compared byte for byte and its GDS files by XOR on every layer (their
# headers carry dates). The reference layouts are rebuilt from the release commit in a work tree
# of their own, and the DEF files are also held against the checksums of the release's clean clone.
RELEASE_1_2_COMMIT := c56859728d13f565ff5b1fba54ec997fe2218c7d
RELEASE_1_2 := build/release_1_2
RELEASE_1_2_SUMS := runs/release_1_2.sha256

.PHONY: release-1-2-reference
release-1-2-reference: $(RELEASE_1_2)/done

$(RELEASE_1_2)/done:
	rm -rf $(RELEASE_1_2)
	git worktree prune
	git worktree add --detach $(RELEASE_1_2) $(RELEASE_1_2_COMMIT)
	for grade in $(RELEASED_GRADES); do \
	  $(MAKE) -j 1 -C $(RELEASE_1_2) --no-print-directory layout a1-gds GRADE=$$grade THREADS=$(THREADS) || exit 1; \
	done 2>&1 | tee build/release_1_2.log > /dev/null
	touch $@

# A released level's final layouts against the rebuilt release and its recorded checksums
release-compare-grade: $(RELEASE_1_2)/done
	$(MAKE) --no-print-directory layout a1-gds
	cmp $(BUILD)/final/$(DESIGN).def $(RELEASE_1_2)/$(BUILD)/final/$(DESIGN).def
	cmp $(A1_DIR)/final/$(DESIGN).def $(RELEASE_1_2)/$(A1_DIR)/final/$(DESIGN).def
	grep ' $(GRADE)/' $(RELEASE_1_2_SUMS) | sed -e 's# $(GRADE)/a0/# $(BUILD)/final/#; s# $(GRADE)/a1/# $(A1_DIR)/final/#' | sha256sum --check --strict
	mkdir -p build/release_compare
	THREADS=$(THREADS) klayout -b -rd scope=all -rd first=$(RELEASE_1_2)/$(BUILD)/final/$(DESIGN).gds \
	  -rd second=$(BUILD)/final/$(DESIGN).gds -rd result=build/release_compare/$(GRADE)_a0_xor.csv \
	  -r eco/xor_layers.py 2>&1 | tee build/release_compare/$(GRADE)_a0_xor.log
	THREADS=$(THREADS) klayout -b -rd scope=all -rd first=$(RELEASE_1_2)/$(A1_DIR)/final/$(DESIGN).gds \
	  -rd second=$(A1_DIR)/final/$(DESIGN).gds -rd result=build/release_compare/$(GRADE)_a1_xor.csv \
	  -r eco/xor_layers.py 2>&1 | tee build/release_compare/$(GRADE)_a1_xor.log
	@echo "release-compare: the $(GRADE) MHz A0 and A1 equal release 1.2 (DEF byte for byte, GDS XOR empty on every layer)"

release-compare:
	for grade in $(RELEASED_GRADES); do $(MAKE) --no-print-directory release-compare-grade GRADE=$$grade || exit 1; done

# Release bars on both revisions of one level, then on every level, after make signoff
release-grade:
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_$(LEVEL) -j $(THREADS)
	signoff run $(SIGNOFF_A1_CONFIG) --release --out $(SIGNOFF_OUT)/release_$(LEVEL)_a1 -j $(THREADS)

release:
	for grade in $(GRADES); do $(MAKE) --no-print-directory release-grade GRADE=$$grade || exit 1; done
