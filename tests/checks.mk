# ============================================================================
# checks.mk : project checks beyond the sign-off command
# ============================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT     := $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS := $(CHECKS_ROOT)/build/ebp/results
CHECKS_VARS    := $(CHECKS_ROOT)/build/ebp/objects/flow_vars.tcl
CHECKS_THREADS := 4

FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON_EXE ?= python3

# Latest database of the flow, placement onwards
CHECK_DB ?= $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 6_final.odb)))

CHECKS_OPENROAD = timeout 900 $(OPENROAD) -exit -no_init -no_splash -threads $(CHECKS_THREADS)

.PHONY: checks fourstate scan-shift scan-enable vt-share rc-fit rc-fit-refresh stage-margins records stage-table unit-spread

checks: fourstate scan-shift scan-enable vt-share rc-fit stage-margins

# ---------------------------------------------------------------- simulation

# FOURSTATE_RTL chooses another copy of the RTL, and FOURSTATE_DESIGN the
# design description that lists its files.
FOURSTATE_RTL    ?= rtl
FOURSTATE_DESIGN ?= design.json
FOURSTATE_OUT    ?= $(CHECKS_OUT)/fourstate

fourstate:
	RTL_DIR=$(FOURSTATE_RTL) DESIGN_JSON=$(FOURSTATE_DESIGN) OUT_DIR=$(FOURSTATE_OUT) bash $(CHECKS_ROOT)/tests/fourstate/run.sh

# SCAN_ODB and SCAN_CHAINS choose another database and chain list. With
# none given, the check takes the latest database of build/ebp.
SCAN_OUT ?= $(CHECKS_OUT)/scan

scan-shift:
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(SCAN_OUT) bash $(CHECKS_ROOT)/tests/scan/run.sh

# ---------------------------------------------------------------- scan enable tree

# Levels, cells and arrivals of the scan_en tree in mode shift, a session
# for each corner, on the final database and its extraction. The tree's own
# delay is held to the design's figure at each corner.
SCAN_ENABLE_ODB  ?= $(CHECKS_RESULTS)/6_final.odb
SCAN_ENABLE_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
SCAN_ENABLE_OUT  ?= $(CHECKS_OUT)/scan_enable
SCAN_ENABLE_LIMIT_slow := 600
SCAN_ENABLE_LIMIT_fast := 400

scan-enable:
	@mkdir -p $(SCAN_ENABLE_OUT)
	@cd $(CHECKS_ROOT) && status=0; \
	for corner in slow fast; do \
	  limit=$(SCAN_ENABLE_LIMIT_slow); test $$corner = fast && limit=$(SCAN_ENABLE_LIMIT_fast); \
	  FLOW_VARS=$(CHECKS_VARS) CHECK_CORNER=$$corner CHECK_LIMIT_PS=$$limit CHECK_OUT=$(SCAN_ENABLE_OUT) \
	    CHECK_ODB=$(SCAN_ENABLE_ODB) CHECK_SPEF=$(SCAN_ENABLE_SPEF) CHECK_SDC=$(CHECKS_ROOT)/constraints/ebp_shift.sdc \
	    $(CHECKS_OPENROAD) flow/checks/scan_enable_report.tcl > $(SCAN_ENABLE_OUT)/$$corner.log 2>&1 || status=1; \
	  sed -n '/^scan_en tree/,$$p' $(SCAN_ENABLE_OUT)/$$corner.log | grep -v '^\[' || tail -n 20 $(SCAN_ENABLE_OUT)/$$corner.log; \
	  grep -q '^SCAN ENABLE REPORT PASS' $(SCAN_ENABLE_OUT)/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "SCAN ENABLE FAIL"; exit 1; fi; echo "SCAN ENABLE PASS"

# ---------------------------------------------------------------- cells

vt-share:
	@test -n "$(CHECK_DB)" || { echo "FAIL  database     none under $(CHECKS_RESULTS)"; echo "VT SHARE FAIL"; exit 1; }
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_DB) $(CHECKS_OPENROAD) flow/checks/vt_share.tcl

# ---------------------------------------------------------------- layer RC

# The correlation estimates with the committed fit, which the flow read.
# A fresh fit of the same database is written beside it, and only
# rc-fit-refresh puts one into the flow.
RC_FIT_ODB   ?= $(CHECKS_RESULTS)/5_2_route.odb
RC_FIT_OUT   := $(CHECKS_OUT)/rc_fit
RC_FIT_USED  ?= $(CHECKS_ROOT)/flow/setup/layer_rc_fit.tcl

RC_FIT_ENV = FLOW_VARS=$(CHECKS_VARS) CHECK_ODB=$(RC_FIT_ODB) RC_FIT_OUT=$(RC_FIT_OUT) \
             RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
             SDC_FILE=$(CHECKS_ROOT)/constraints/ebp_func.sdc LAYER_RC_FIT=$(RC_FIT_USED)

# The table is written also when the correlation misses its target, and the
# check fails if either the comparison or the table does.
rc-fit:
	@test -f $(RC_FIT_ODB) || { echo "FAIL  database     $(RC_FIT_ODB) missing"; echo "RC FIT FAIL"; exit 1; }
	@test -f $(CHECKS_VARS) || { echo "FAIL  settings     $(CHECKS_VARS) missing"; echo "RC FIT FAIL"; exit 1; }
	rm -rf $(RC_FIT_OUT) && mkdir -p $(RC_FIT_OUT)
	cd $(CHECKS_ROOT) && $(RC_FIT_ENV) RC_FIT_STEP=extract $(CHECKS_OPENROAD) flow/checks/rc_fit.tcl > $(RC_FIT_OUT)/extract.log 2>&1 || \
	  { tail -n 20 $(RC_FIT_OUT)/extract.log; echo "RC FIT FAIL"; exit 1; }
	cd $(CHECKS_ROOT) && $(PYTHON_EXE) flow/setup/fit_layer_rc.py fit \
	  --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --lengths $(RC_FIT_OUT)/net_lengths.csv --spef $(RC_FIT_OUT)/extracted.spef \
	  --database $(RC_FIT_ODB) --tcl $(RC_FIT_OUT)/layer_rc_fit.tcl --summary $(RC_FIT_OUT)/fit.json
	@test -f $(RC_FIT_USED) || { echo "FAIL  layer RC     $(RC_FIT_USED) missing"; echo "RC FIT FAIL"; exit 1; }
	cd $(CHECKS_ROOT) && $(RC_FIT_ENV) RC_FIT_STEP=estimate $(CHECKS_OPENROAD) flow/checks/rc_fit.tcl > $(RC_FIT_OUT)/estimate.log 2>&1 || \
	  { tail -n 20 $(RC_FIT_OUT)/estimate.log; echo "RC FIT FAIL"; exit 1; }
	@grep -E '^(PASS|FAIL| {6})' $(RC_FIT_OUT)/estimate.log
	@cd $(CHECKS_ROOT) && $(RC_FIT_ENV) RC_FIT_STEP=compare $(CHECKS_OPENROAD) flow/checks/rc_fit.tcl > $(RC_FIT_OUT)/compare.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL| {6})' $(RC_FIT_OUT)/compare.log; \
	  grep -qE '^(PASS|FAIL)  ' $(RC_FIT_OUT)/compare.log || { tail -n 20 $(RC_FIT_OUT)/compare.log; status=1; }; \
	  test -f $(RC_FIT_OUT)/correlation.csv && test -f $(RC_FIT_OUT)/correlation.json && \
	    $(PYTHON_EXE) flow/setup/fit_layer_rc.py table \
	      --summary $(RC_FIT_OUT)/fit.json --correlation $(RC_FIT_OUT)/correlation.csv \
	      --verdict $(RC_FIT_OUT)/correlation.json --used $(RC_FIT_USED) --grt $(RC_FIT_OUT)/grt_settings.json \
	      --out $(RC_FIT_OUT)/rc_fit.rst || status=1; \
	  if [ $$status -eq 0 ]; then echo "RC FIT PASS"; else echo "RC FIT FAIL"; fi; \
	  exit $$status

# A new fit for the flow, committed on its own
rc-fit-refresh:
	$(MAKE) --no-print-directory rc-fit RC_FIT_USED=$(RC_FIT_OUT)/layer_rc_fit.tcl
	cp $(RC_FIT_OUT)/layer_rc_fit.tcl $(CHECKS_ROOT)/flow/setup/layer_rc_fit.tcl
	cp $(RC_FIT_OUT)/rc_fit.rst $(CHECKS_ROOT)/runs/rc_fit.rst

# ---------------------------------------------------------------- stage margins

# Setup WNS of every stage against its written margin, up to the sign-off run
STAGE_REPORTS ?= $(CHECKS_ROOT)/build/ebp/reports
STAGE_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/ebp/report.json
STAGE_TABLE   ?= $(CHECKS_OUT)/stage_margins.rst

stage-margins:
	@test -f $(CHECKS_VARS) || { echo "FAIL  settings     $(CHECKS_VARS) missing"; echo "STAGE MARGINS FAIL"; exit 1; }
	@mkdir -p $(dir $(STAGE_TABLE))
	cd $(CHECKS_ROOT) && FLOW_VARS=$(CHECKS_VARS) RESULTS_DIR=$(CHECKS_RESULTS) REPORTS_DIR=$(STAGE_REPORTS) \
	  SDC_FILE=$(CHECKS_ROOT)/constraints/ebp_func.sdc \
	  $(CHECKS_OPENROAD) flow/checks/synth_timing.tcl > $(STAGE_REPORTS)/1_synth_timing.log 2>&1 || \
	  { tail -n 20 $(STAGE_REPORTS)/1_synth_timing.log; echo "STAGE MARGINS FAIL"; exit 1; }
	$(PYTHON_EXE) $(CHECKS_ROOT)/flow/checks/stage_margins.py --reports $(STAGE_REPORTS) --signoff $(STAGE_SIGNOFF) \
	  --table $(STAGE_TABLE) $(STAGE_ECO)

# ---------------------------------------------------------------- run records

# Stage figures and wall times of the layout run in build/ebp
stage-table:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON_EXE) $(CHECKS_ROOT)/flow/checks/stage_table.py --reports $(STAGE_REPORTS) \
	  --logs $(CHECKS_ROOT)/build/ebp/logs > $(CHECKS_OUT)/stage_table.rst
	@cat $(CHECKS_OUT)/stage_table.rst

# Placement spread and slack of each unit
UNIT_ODB ?= $(CHECKS_RESULTS)/3_place.odb

unit-spread:
	@mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && FLOW_VARS=$(CHECKS_VARS) RESULTS_DIR=$(CHECKS_RESULTS) REPORTS_DIR=$(CHECKS_OUT) \
	  SDC_FILE=$(CHECKS_ROOT)/constraints/ebp_func.sdc CHECK_ODB=$(UNIT_ODB) CHECK_SPEF=$(UNIT_SPEF) \
	  UNIT_SPREAD_OUT=$(CHECKS_OUT)/unit_spread_$(basename $(notdir $(UNIT_ODB))).rpt \
	  timeout 1800 $(OPENROAD) -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/unit_spread.tcl

# Tables of the last sign-off run, copied into runs/ for a commit of their own
records:
	@test -f $(CHECKS_OUT)/stage_margins.rst && test -f $(RC_FIT_OUT)/rc_fit.rst || \
	  { echo "records: run make checks first"; exit 1; }
	cp $(CHECKS_OUT)/stage_margins.rst $(CHECKS_ROOT)/runs/stage_margins.rst
	cp $(RC_FIT_OUT)/rc_fit.rst $(CHECKS_ROOT)/runs/rc_fit.rst
