# Ilmenau-ACQ build and sign-off

SHELL := /bin/bash
CONFIG = signoff/acq_chip.toml
ECO_CONFIG = signoff/acq_chip_eco.toml
ECO_DESIGN = eco/search_exponent/design.json
SPARE_CONFIG = signoff/acq_chip_spare.toml
REPAIR_CONFIG = signoff/acq_chip_repairs.toml
SIGNOFF_THREADS ?= 8

.PHONY: test model-test cases unit check-cases bench eco-bench spare-bench repair-bench mutants early signoff signoff-1.2 signoff-1.1 \
  signoff-1.0 clean

# Run what CI runs
test: model-test unit check-cases bench eco-bench spare-bench repair-unit repair-bench ci-flow early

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

# Run the strict antenna check and the pad ring DRC on small bad and clean layouts
check-cases:
	bash tests/check_cases.sh

# Run the top-level bench and mutants under sign-off
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Run the patched model's self-test, then the patched bench and its mutants under the
# ECO's sign-off
eco-bench: eco-source
	python3 $(EXPONENT_SOURCE)/tests/test_model.py
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

# Judge constraints on the placed database
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(PLACED) --out build/signoff/early

# Run the patched bench and its mutants under release 1.2's sign-off
spare-bench: spare-source
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/spare_bench

# Run the patched bench and its mutants under release 1.3's sign-off
repair-bench: repair-source
	signoff run $(REPAIR_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/repair_bench

# Rebuild releases 1.0 to 1.2 and the repair ECO to GDS, then run sign-off and the
# project checks on the release 1.3 database
# The run renews the acq_chip_repairs rows of runs/signoff.csv, which is committed with them.
signoff: repair-eco
	status=0; \
	signoff run $(REPAIR_CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/acq_chip_repairs || status=1; \
	$(MAKE) -f signoff/scripts.mk project-checks CHECK_RESULTS=$(REPAIR_RESULTS) SIGNOFF_RUN=build/signoff/acq_chip_repairs \
	  DESIGN_JSON=$(REPAIR_DESIGN) SPARE_FLOPS=24 REVISION_VALUE=$(REPAIR_REVISION) RELEASE_CHECKS="check-spares check-revision" || status=1; \
	exit $$status

# Sign-off and the project checks of release 1.2's database
signoff-1.2: spare-eco
	status=0; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/acq_chip_spare || status=1; \
	$(MAKE) -f signoff/scripts.mk project-checks CHECK_RESULTS=$(SPARE_RESULTS) SIGNOFF_RUN=build/signoff/acq_chip_spare \
	  DESIGN_JSON=$(SPARE_DESIGN) SPARE_FLOPS=24 REVISION_VALUE=$(REVISION_VALUE) RELEASE_CHECKS="check-spares check-revision" || status=1; \
	exit $$status

# Sign-off and the project checks of release 1.1's database
signoff-1.1: exponent-eco
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/acq_chip_eco || status=1; \
	$(MAKE) -f signoff/scripts.mk project-checks CHECK_RESULTS=$(EXPONENT_RESULTS) SIGNOFF_RUN=build/signoff/acq_chip_eco \
	  DESIGN_JSON=$(ECO_DESIGN) || status=1; \
	exit $$status

# Sign-off and the project checks of release 1.0's database
signoff-1.0: eco
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/acq_chip || status=1; \
	$(MAKE) -f signoff/scripts.mk project-checks FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

include flow/flow.mk
include flow/handoff.mk
include flow/eco_search_exponent.mk
include flow/eco_spare_cells.mk
include flow/eco_repairs.mk
include flow/revision_trial.mk
