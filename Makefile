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
# then the project's own checks, each run whatever the others gave. It takes
# hours and runs outside CI.
signoff: layout
	@status=0; \
	for step in views layout-picture signoff-run view-check checks check-floorplan \
	    "check-floorplan FLOORPLAN_ODB=$(EBP_FINAL)/ebp_final.odb" \
	    "clock-report CHECK_ODB=$(EBP_FINAL)/ebp_final.odb CHECK_SPEF=$(EBP_RESULTS)/6_final.spef" stage-table unit-spread \
	    "unit-spread UNIT_ODB=$(EBP_RESULTS)/6_final.odb UNIT_SPEF=$(EBP_RESULTS)/6_final.spef"; do \
	  echo "==== signoff: $$step"; \
	  $(MAKE) --no-print-directory -k $$step || { status=1; echo "==== signoff: $$step FAILED"; }; \
	done; \
	exit $$status

# RECORD=1 renews the main figures in runs/signoff.csv, for a commit of its
# own; without it the run writes only under build/.
signoff-run:
	$(SIGNOFF) run $(CONFIG) $(if $(RECORD),--record) --out $(SO_OUT)/ebp

release:
	$(SIGNOFF) run $(CONFIG) --release --out $(SO_OUT)/release
