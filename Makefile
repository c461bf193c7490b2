# Angle-of-arrival estimator: model, bench, layout flow and sign-off, run from the project's root

SIGNOFF_CONFIG = signoff/aoa_estimator.toml
SIGNOFF_JOBS ?= 4

include flow/flow.mk

.PHONY: ci model-test cases bench early signoff

# Reference model and its vectors
model-test:
	python3 -m pytest -q model/tests

cases:
	python3 -m model.gen_cases
	python3 -m model.gen_bin_table
	python3 -m model.gen_solver_program

# Testbench on the RTL, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Constraints and taps on the placed design
early: $(BUILD_DIR)/10_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/10_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# The README's test command
ci: model-test bench place check-floorplan early equiv

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
