# ============================================================================
# Makefile : build, test and sign-off targets of ebp
# ============================================================================

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tests/checks.mk
include eco/eco.mk

SIGNOFF     ?= signoff
CONFIG      := signoff/ebp.toml
ECO1_CONFIG := signoff/ebp_eco1.toml
SO_OUT      := build/signoff

.PHONY: test ci model-test vectors unit bench mutants early signoff signoff-run release release-run \
        eco1-bench eco1-mutants eco1-faults eco1-resynth eco1-signoff-run eco1-release-run \
        eco1-checks eco1-fourstate eco1-scan-shift eco1-scan-enable eco1-vt-share eco1-stage-margins \
        eco1-check-floorplan eco1-clock-report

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

# ---------------------------------------------------------------- ECO 1 tests

eco1-bench: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out $(SO_OUT)/eco1_bench

eco1-mutants: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SO_OUT)/eco1_mutants

# ---------------------------------------------------------------- continuous integration

test: ci

ci:
	bash tests/ci_checks.sh

# ---------------------------------------------------------------- sign-off

# The whole sign-off of both databases: the frozen one of release 1.1 and
# the ECO's. Each gets its views, the command with every check and the
# project's own checks, each step run whatever the others gave. Once the
# frozen database is built, its steps start at once, beside the build of
# the ECO database (log build/signoff/eco1_build.log), and the ECO's steps
# follow that build. Each list logs to a file of its own under
# build/signoff, and the stage-margin check of ECO 1, which reads both
# sign-off reports, runs after them. The two sign-off runs take turns (a
# lock), because each may write runs/signoff.csv. It takes hours and runs
# outside CI.
SIGNOFF_STEPS := "views HANDOFF=ebp" layout-picture signoff-run "view-check HANDOFF=ebp" \
                 checks check-floorplan "check-floorplan FLOORPLAN_ODB=$(EBP_FINAL)/ebp_final.odb" \
                 "clock-report CHECK_ODB=$(EBP_FINAL)/ebp_final.odb CHECK_SPEF=$(EBP_RESULTS)/6_final.spef" \
                 stage-table unit-spread "unit-spread UNIT_ODB=$(EBP_RESULTS)/6_final.odb UNIT_SPEF=$(EBP_RESULTS)/6_final.spef"

ECO1_SIGNOFF_STEPS := "views HANDOFF=eco1" eco1-picture eco1-signoff-run "view-check HANDOFF=eco1" \
                      eco1-fourstate eco1-scan-shift eco1-scan-enable eco1-vt-share \
                      eco1-check-floorplan eco1-clock-report

# $(call signoff_steps,NAME,STEPS): the steps in turn, logged to
# build/signoff/steps_NAME.log; fails if any step failed
signoff_steps = ( rc=0; for step in $(2); do echo "==== signoff: $$step"; $(MAKE) --no-print-directory -k $$step || { rc=1; echo "==== signoff: $$step FAILED"; }; done; exit $$rc ) > $(SO_OUT)/steps_$(1).log 2>&1

signoff: layout
	@mkdir -p $(SO_OUT)
	@echo "==== signoff: ebp beside the build of ebp_eco1, logs in $(SO_OUT)/steps_ebp.log, $(SO_OUT)/eco1_build.log and $(SO_OUT)/steps_eco1.log"
	@status=0; \
	$(call signoff_steps,ebp,$(SIGNOFF_STEPS)) & ebp=$$!; \
	( $(MAKE) --no-print-directory eco1 > $(SO_OUT)/eco1_build.log 2>&1 || \
	  { echo "==== signoff: eco1 build FAILED, see $(SO_OUT)/eco1_build.log" > $(SO_OUT)/steps_eco1.log; exit 1; }; \
	  $(call signoff_steps,eco1,$(ECO1_SIGNOFF_STEPS)) ) & eco1=$$!; \
	wait $$ebp || status=1; wait $$eco1 || status=1; \
	tail -n 40 $(SO_OUT)/eco1_build.log; \
	cat $(SO_OUT)/steps_ebp.log $(SO_OUT)/steps_eco1.log; \
	echo "==== signoff: eco1-stage-margins"; \
	$(MAKE) --no-print-directory eco1-stage-margins || { status=1; echo "==== signoff: eco1-stage-margins FAILED"; }; \
	exit $$status

# RECORD=1 renews the figures of ebp in runs/signoff.csv, and ECO1_RECORD=1
# those of ebp_eco1, each for a commit of its own. Without them the runs
# write only under build/.
signoff-run:
	@mkdir -p $(SO_OUT)
	flock $(SO_OUT)/signoff-run.lock $(SIGNOFF) run $(CONFIG) $(if $(RECORD),--record) --out $(SO_OUT)/ebp

eco1-signoff-run: eco1-faults
	@mkdir -p $(SO_OUT)
	flock $(SO_OUT)/signoff-run.lock $(SIGNOFF) run $(ECO1_CONFIG) $(if $(ECO1_RECORD),--record) --out $(SO_OUT)/eco1

# Both configurations side by side, each whatever the other gave, each
# into a log of its own under build/signoff
release:
	@mkdir -p $(SO_OUT)
	@status=0; \
	$(MAKE) --no-print-directory release-run > $(SO_OUT)/release_ebp.log 2>&1 & ebp=$$!; \
	$(MAKE) --no-print-directory eco1-release-run > $(SO_OUT)/release_eco1.log 2>&1 & eco1=$$!; \
	wait $$ebp || status=1; wait $$eco1 || status=1; \
	cat $(SO_OUT)/release_ebp.log $(SO_OUT)/release_eco1.log; \
	exit $$status

release-run:
	$(SIGNOFF) run $(CONFIG) --release --out $(SO_OUT)/release

eco1-release-run: eco1-faults
	$(SIGNOFF) run $(ECO1_CONFIG) --release --out $(SO_OUT)/eco1_release

# ---------------------------------------------------------------- ECO 1 faults

# The design faults and the four-state fault of release 1.1, and those of
# the ECO, with their paths moved onto the patched copy. Each must still
# apply there, and a hunk that needs fuzz fails, because it may land on
# other code.
ECO1_FAULTS      := $(ECO1_DIR)/faults
ECO1_FROM_ROOT   := $(patsubst $(EBP_ROOT)/%,%,$(ECO1_SOURCE))
ECO1_FAULT_STRIP := $(words a $(subst /, ,$(ECO1_FROM_ROOT)))
ECO1_FAULT_FILES := $(addprefix $(ECO1_FAULTS)/,$(notdir \
                    $(wildcard $(EBP_ROOT)/tests/faults/design_*.patch $(EBP_ROOT)/eco/faults/*.patch) \
                    $(EBP_ROOT)/tests/faults/own_unreset_pool_last.patch))

eco1-faults: $(ECO1_FAULT_FILES)

define eco1_fault
	@mkdir -p $(@D)
	sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb|model)/#\1 \2/$(ECO1_FROM_ROOT)/\3/#' $< > $@.tmp
	@if grep -E '^(---|\+\+\+) ' $@.tmp | grep -v ' [ab]/$(ECO1_FROM_ROOT)/'; then \
	  echo "eco1-faults: $(@F) names a file outside the patched copy"; exit 1; fi
	@patch -p$(ECO1_FAULT_STRIP) --dry-run --batch --forward -d $(ECO1_SOURCE) -i $@.tmp > $@.log 2>&1 || \
	  { cat $@.log; echo "eco1-faults: $(@F) does not apply to the patched copy"; exit 1; }
	@if grep -q fuzz $@.log; then cat $@.log; echo "eco1-faults: $(@F) applies only with fuzz"; exit 1; fi
	@sed 's/^/    /' $@.log
	mv $@.tmp $@
endef

$(ECO1_FAULTS)/%.patch: $(EBP_ROOT)/tests/faults/%.patch $(ECO1_SOURCE)/patched
	$(eco1_fault)

$(ECO1_FAULTS)/%.patch: $(EBP_ROOT)/eco/faults/%.patch $(ECO1_SOURCE)/patched
	$(eco1_fault)

# Synthesis of the patched copy as it stands, for a fault planted in it.
# It leaves out the source rule, which could copy the sources again and so
# remove the fault.
eco1-resynth:
	rm -f $(ECO1_RESULTS)/1_1_yosys_canonicalize.rtlil $(ECO1_RESULTS)/1_2_yosys.v
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_OBJECTS)
	$(ECO1_ORFS) VERILOG_FILES="$(ECO1_RTL)" $(ECO1_RESULTS)/1_2_yosys.v
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_synth.v

# ---------------------------------------------------------------- ECO 1 own checks

# The own checks on the ECO database and the patched copy. Like the checks
# of the frozen database they read what was built and never start a
# rebuild, and each writes under build/checks/eco1.
ECO1_CHECKS := $(CHECKS_OUT)/eco1

eco1-checks: eco1-fourstate eco1-scan-shift eco1-scan-enable eco1-vt-share eco1-stage-margins

eco1-fourstate:
	$(MAKE) --no-print-directory fourstate FOURSTATE_RTL=$(ECO1_SOURCE)/rtl FOURSTATE_DESIGN=designs/ebp_eco1.json \
	  FOURSTATE_OUT=$(ECO1_CHECKS)/fourstate

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.txt SCAN_OUT=$(ECO1_CHECKS)/scan

eco1-scan-enable:
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SCAN_ENABLE_SPEF=$(ECO1_RESULTS)/6_final.spef SCAN_ENABLE_OUT=$(ECO1_CHECKS)/scan_enable

eco1-vt-share:
	$(MAKE) --no-print-directory vt-share CHECK_DB=$(ECO1_RESULTS)/6_final.odb

eco1-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(ECO1_FINAL)/ebp_final.odb

# The report is written into EBP_REPORTS under the database's name, which
# both final databases share, so the ECO's goes to its own reports.
eco1-clock-report:
	$(MAKE) --no-print-directory clock-report CHECK_ODB=$(ECO1_FINAL)/ebp_final.odb \
	  CHECK_SPEF=$(ECO1_RESULTS)/6_final.spef EBP_REPORTS=$(ECO1_REPORTS)

# The stages up to the frozen sign-off are those of the frozen database,
# and their summaries are copied afresh on each call. The last row is the
# ECO's sign-off run, whose loss against the frozen one has its own margin
# (eco1 in the settings' stage_loss table).
ECO1_STAGES := $(ECO1_CHECKS)/stages

eco1-stage-margins:
	rm -rf $(ECO1_STAGES) && mkdir -p $(ECO1_STAGES)
	cp $(EBP_REPORTS)/*.summary $(ECO1_STAGES)/
	$(MAKE) --no-print-directory stage-margins STAGE_REPORTS=$(ECO1_STAGES) \
	  STAGE_ECO="--eco-signoff $(EBP_ROOT)/$(SO_OUT)/eco1/report.json" \
	  STAGE_TABLE=$(ECO1_CHECKS)/stage_margins.rst
