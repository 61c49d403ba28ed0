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

.PHONY: test ci model-test vectors unit bench mutants early signoff signoff-run release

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
	$(MAKE) --no-print-directory view-check
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(EBP_FINAL)/ebp_final.odb
	$(MAKE) --no-print-directory clock-report CHECK_ODB=$(EBP_FINAL)/ebp_final.odb
	$(MAKE) --no-print-directory stage-table
	$(MAKE) --no-print-directory unit-spread
	$(MAKE) --no-print-directory unit-spread UNIT_ODB=$(EBP_RESULTS)/6_final.odb UNIT_SPEF=$(EBP_RESULTS)/6_final.spef

# RECORD=1 renews the main figures in runs/signoff.csv, for a commit of its
# own; without it the run writes only under build/.
signoff-run:
	$(SIGNOFF) run $(CONFIG) $(if $(RECORD),--record) --out $(SO_OUT)/ebp

release:
	$(SIGNOFF) run $(CONFIG) --release --out $(SO_OUT)/release
