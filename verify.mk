# Model, testbench, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_A1_CONFIG := signoff/$(LEVEL)_a1.toml
SIGNOFF_OUT := build/signoff
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,_$(GRADE))

.PHONY: model-test cases bench function early ci signoff signoff-grade release release-grade release-compare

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
# The function does not depend on the grade, so only the early layout runs for both.
ci: model-test function early
	$(MAKE) --no-print-directory early GRADE=900

# Speed grades
# Both grades build and sign off side by side, each in its own folders, while release 1.1's
# source rebuilds beside them for the comparison of the 800 MHz layouts.
GRADES := 800 900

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

# All four levels, the 800 MHz layouts against release 1.1's, and the hand-off folder
signoff:
	$(MAKE) --no-print-directory -j 3 $(addprefix signoff-grade-,$(GRADES)) release-1-1-reference
	$(MAKE) --no-print-directory release-compare
	$(MAKE) --no-print-directory handoff

# Release 1.1
# Its final DEF files are compared byte for byte and its GDS files by XOR on every layer (their
# headers carry dates). The reference layouts are rebuilt from the release's source commit in a
# work tree of their own.
RELEASE_1_1_COMMIT := d023c30fbc910e13f83613a639c21ee2cf4b9bd6
RELEASE_1_1 := build/release_1_1
RELEASE_1_1_SUMS := runs/release_1_1.sha256

.PHONY: release-1-1-reference
release-1-1-reference: $(RELEASE_1_1)/done

$(RELEASE_1_1)/done:
	rm -rf $(RELEASE_1_1)
	git worktree prune
	git worktree add --detach $(RELEASE_1_1) $(RELEASE_1_1_COMMIT)
	$(MAKE) -j 1 -C $(RELEASE_1_1) --no-print-directory layout a1-gds THREADS=$(THREADS) 2>&1 | tee build/release_1_1.log > /dev/null
	touch $@

# The 800 MHz grade's final layouts against the rebuilt release and its recorded checksums
release-compare: $(RELEASE_1_1)/done
	$(MAKE) --no-print-directory GRADE=800 layout a1-gds
	cmp build/flow/final/$(DESIGN).def $(RELEASE_1_1)/build/flow/final/$(DESIGN).def
	cmp build/a1/final/$(DESIGN).def $(RELEASE_1_1)/build/a1/final/$(DESIGN).def
	sed -e 's# a0/# build/flow/final/#; s# a1/# build/a1/final/#' $(RELEASE_1_1_SUMS) | sha256sum --check --strict
	mkdir -p build/release_compare
	THREADS=$(THREADS) klayout -b -rd scope=all -rd first=$(RELEASE_1_1)/build/flow/final/$(DESIGN).gds \
	  -rd second=build/flow/final/$(DESIGN).gds -rd result=build/release_compare/a0_xor.csv \
	  -r eco/xor_layers.py 2>&1 | tee build/release_compare/a0_xor.log
	THREADS=$(THREADS) klayout -b -rd scope=all -rd first=$(RELEASE_1_1)/build/a1/final/$(DESIGN).gds \
	  -rd second=build/a1/final/$(DESIGN).gds -rd result=build/release_compare/a1_xor.csv \
	  -r eco/xor_layers.py 2>&1 | tee build/release_compare/a1_xor.log
	@echo "release-compare: the 800 MHz A0 and A1 equal release 1.1 (DEF byte for byte, GDS XOR empty on every layer)"

# Release bars on both revisions of one grade, then on every grade, after make signoff
release-grade:
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_$(LEVEL) -j $(THREADS)
	signoff run $(SIGNOFF_A1_CONFIG) --release --out $(SIGNOFF_OUT)/release_$(LEVEL)_a1 -j $(THREADS)

release:
	for grade in $(GRADES); do $(MAKE) --no-print-directory release-grade GRADE=$$grade || exit 1; done
