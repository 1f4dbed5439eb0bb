# Ilmenau-ACQ build and sign-off

SHELL := /bin/bash
CONFIG = signoff/acq_chip.toml
SIGNOFF_THREADS ?= 8

.PHONY: test model-test cases unit bench mutants early signoff clean

# Run what CI runs
test: model-test unit bench ci-flow early

# Check the reference model against its known answers
model-test:
	python3 tests/test_model.py

# Regenerate the bench cases from the model
cases:
	python3 -m model.gen_cases

# Run the unit benches
unit:
	bash tests/unit/engine/run.sh
	bash tests/unit/combiner/run.sh
	bash tests/unit/front/run.sh
	bash tests/unit/control/run.sh
	bash tests/unit/control/run.sh icarus

# Run the top-level bench and mutants under sign-off
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Judge constraints on the placed database
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(PLACED) --out build/signoff/early

# Rebuild every stage to GDS with the ECO, then run sign-off and the project checks
# The run renews runs/signoff.csv, which is committed with the figures it gives.
signoff: eco
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/acq_chip || status=1; \
	if [ -f signoff/scripts.mk ]; then \
	  $(MAKE) -f signoff/scripts.mk project-checks FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	fi; \
	exit $$status

include flow/flow.mk
include flow/handoff.mk
