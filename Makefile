# ============================================================================
# Makefile : build, test and sign-off targets of ebp
# ============================================================================

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tests/checks.mk

SIGNOFF ?= signoff
CONFIG  := signoff/ebp.toml
SO_OUT  := build/signoff

.PHONY: test ci model-test vectors unit bench mutants early signoff signoff-run

# ---------------------------------------------------------------- tests

model-test:
	python3 model/test_model.py

vectors:
	python3 model/make_vectors.py

unit:
	bash tests/unit/run.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SO_OUT)/bench

# Coverage joined the function checks at the RTL freeze
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SO_OUT)/mutants

early: $(EBP_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(EBP_RESULTS)/3_place.odb --out $(SO_OUT)/early

# ---------------------------------------------------------------- continuous integration

test: ci

ci:
	bash tests/ci_checks.sh

# ---------------------------------------------------------------- sign-off

# The whole sign-off: every stage to the GDS, the command with every check,
# then the project's own checks. It takes hours and runs outside CI.
signoff: layout
	$(MAKE) --no-print-directory views layout-picture
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(EBP_FINAL)/ebp_final.odb
	$(MAKE) --no-print-directory clock-report CHECK_ODB=$(EBP_FINAL)/ebp_final.odb

signoff-run:
	$(SIGNOFF) run $(CONFIG) --out $(SO_OUT)/ebp
