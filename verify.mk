# Model, testbench, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: model-test cases bench function early ci signoff release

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(THREADS)

# Bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Constraints and taps on the stitched placement
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan/$(DESIGN).def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Everything CI runs on a landing
ci: model-test function early

# Every stage from the sources to GDS and the views, the A1 respin with its XOR, equivalence of
# the reordered chains with the RTL, then sign-off of both revisions, the own checks and the hand-off folder. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
signoff: layout views a1 a1-views
	$(MAKE) equiv EQUIV_STAGE=order
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN) -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/$(DESIGN)_a1.toml --out $(SIGNOFF_OUT)/$(DESIGN)_a1 -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	$(MAKE) handoff

# Release bars on both revisions, after make signoff
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_$(DESIGN) -j $(THREADS)
	signoff run signoff/$(DESIGN)_a1.toml --release --out $(SIGNOFF_OUT)/release_$(DESIGN)_a1 -j $(THREADS)
