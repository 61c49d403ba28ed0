# ============================================================================
# Makefile : build, test and sign-off targets of ebp
# ============================================================================

include flow/flow.mk
include flow/backend.mk

SIGNOFF ?= signoff
CONFIG  := signoff/ebp.toml
SO_OUT  := build/signoff

.PHONY: test ci model-test vectors unit bench mutants early signoff

# ---------------------------------------------------------------- tests

model-test:
	python3 model/test_model.py

vectors:
	python3 model/make_vectors.py

unit:
	bash tests/unit/run.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SO_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SO_OUT)/mutants

early: $(EBP_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(EBP_RESULTS)/3_place.odb --out $(SO_OUT)/early

# ---------------------------------------------------------------- continuous integration

test: ci

ci:
	bash tests/ci_checks.sh
