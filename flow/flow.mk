# ============================================================================
# flow.mk : physical flow targets for ebp
# ============================================================================

EBP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EBP_ROOT     := $(abspath $(EBP_FLOW_DIR)/..)

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD   ?= openroad
KLAYOUT    ?= klayout
THREADS    ?= 8

PLATFORM_OUT := $(EBP_ROOT)/build/platform/asap7
EBP_BUILD    := $(EBP_ROOT)/build/ebp
EBP_RESULTS  := $(EBP_BUILD)/results
EBP_LOGS     := $(EBP_BUILD)/logs
EBP_REPORTS  := $(EBP_BUILD)/reports
EBP_OBJECTS  := $(EBP_BUILD)/objects

EBP_RTL      := $(wildcard $(EBP_ROOT)/rtl/*.sv)
EBP_SDC      := $(EBP_ROOT)/constraints/ebp_func.sdc
EBP_COMMON   := $(EBP_FLOW_DIR)/settings.tcl $(EBP_FLOW_DIR)/scripts/common.tcl $(EBP_FLOW_DIR)/setup/layer_rc_fit.tcl $(EBP_OBJECTS)/flow_vars.tcl $(EBP_SDC)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(EBP_FLOW_DIR)/config.mk \
        WORK_HOME=$(EBP_BUILD) \
        RESULTS_DIR=$(EBP_RESULTS) \
        LOG_DIR=$(EBP_LOGS) \
        REPORTS_DIR=$(EBP_REPORTS) \
        OBJECTS_DIR=$(EBP_OBJECTS) \
        NUM_CORES=$(THREADS)

FLOW_VARIABLES := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
                  DONT_USE_CELLS TAP_CELL_NAME PLACE_SITE MAKE_TRACKS SET_RC_TCL \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                  PLATFORM_TCL VT_LIST

# One stage, run by openroad with its own log and wall time
define run_stage
	@mkdir -p $(EBP_RESULTS) $(EBP_LOGS) $(EBP_REPORTS)
	@echo "stage $(1): log in $(EBP_LOGS)/$(1).log"
	@cd $(EBP_ROOT) && \
	  FLOW_VARS=$(EBP_OBJECTS)/flow_vars.tcl \
	  RESULTS_DIR=$(EBP_RESULTS) REPORTS_DIR=$(EBP_REPORTS) \
	  SDC_FILE=$(EBP_SDC) \
	  /usr/bin/time -f "$(1): %e s wall, %M kB" -o $(EBP_LOGS)/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_FLOW_DIR)/scripts/$(2) > $(EBP_LOGS)/$(1).log 2>&1 || \
	  { tail -n 30 $(EBP_LOGS)/$(1).log; echo "stage $(1) FAILED"; exit 1; }
	@cat $(EBP_LOGS)/$(1).time
endef

.PHONY: platform synth floorplan pdn global-place place picture report check-floorplan flow-clean

# ---------------------------------------------------------------- platform

platform: $(PLATFORM_OUT).checked

$(PLATFORM_OUT).checked: $(EBP_FLOW_DIR)/setup/make_platform.py $(EBP_FLOW_DIR)/setup/check_platform.py
	$(PYTHON_EXE) $(EBP_FLOW_DIR)/setup/make_platform.py --out $(PLATFORM_OUT)
	$(PYTHON_EXE) $(EBP_FLOW_DIR)/setup/check_platform.py --platform $(PLATFORM_OUT)
	touch $@

$(EBP_OBJECTS)/flow_vars.tcl: $(PLATFORM_OUT).checked $(EBP_FLOW_DIR)/config.mk $(EBP_FLOW_DIR)/flow.mk
	@mkdir -p $(EBP_OBJECTS)
	$(ORFS) -s $(addprefix print-,$(FLOW_VARIABLES)) | \
	  sed -n -E 's/^([A-Z_]+): *(.*)$$/set ::flow(\1) {\2}/p' > $@.tmp
	@test $$(grep -c '^set ::flow' $@.tmp) -eq $(words $(FLOW_VARIABLES)) || \
	  { echo "flow_vars: not every setting was read"; exit 1; }
	mv $@.tmp $@

# ---------------------------------------------------------------- synthesis

synth: $(EBP_RESULTS)/1_2_yosys.v

$(EBP_RESULTS)/1_2_yosys.v: $(PLATFORM_OUT).checked $(EBP_FLOW_DIR)/config.mk $(EBP_RTL) $(EBP_SDC)
	rm -f $(EBP_RESULTS)/1_1_yosys_canonicalize.rtlil $(EBP_RESULTS)/1_2_yosys.v
	@mkdir -p $(EBP_RESULTS) $(EBP_LOGS) $(EBP_REPORTS) $(EBP_OBJECTS)
	/usr/bin/time -f "synth: %e s wall, %M kB" -o $(EBP_LOGS)/1_synth.time $(ORFS) $@
	@cat $(EBP_LOGS)/1_synth.time

# ---------------------------------------------------------------- own stages

floorplan: $(EBP_RESULTS)/2_1_floorplan.odb

$(EBP_RESULTS)/2_1_floorplan.odb: $(EBP_RESULTS)/1_2_yosys.v $(EBP_COMMON) $(EBP_FLOW_DIR)/scripts/floorplan.tcl $(EBP_FLOW_DIR)/scripts/scan.tcl
	$(call run_stage,2_1_floorplan,floorplan.tcl)

pdn: $(EBP_RESULTS)/2_2_pdn.odb

$(EBP_RESULTS)/2_2_pdn.odb: $(EBP_RESULTS)/2_1_floorplan.odb $(EBP_COMMON) $(EBP_FLOW_DIR)/scripts/pdn.tcl
	$(call run_stage,2_2_pdn,pdn.tcl)

global-place: $(EBP_RESULTS)/3_1_global_place.odb

$(EBP_RESULTS)/3_1_global_place.odb: $(EBP_RESULTS)/2_2_pdn.odb $(EBP_COMMON) $(EBP_FLOW_DIR)/scripts/global_place.tcl $(EBP_FLOW_DIR)/scripts/scan.tcl
	$(call run_stage,3_1_global_place,global_place.tcl)

place: $(EBP_RESULTS)/3_place.odb

$(EBP_RESULTS)/3_place.odb: $(EBP_RESULTS)/3_1_global_place.odb $(EBP_COMMON) $(EBP_FLOW_DIR)/scripts/place.tcl
	$(call run_stage,3_place,place.tcl)

# ---------------------------------------------------------------- views and reports

picture: $(EBP_REPORTS)/3_place.png

$(EBP_REPORTS)/3_place.png: $(EBP_RESULTS)/3_place.odb $(EBP_FLOW_DIR)/scripts/picture.py
	cd $(EBP_ROOT) && $(KLAYOUT) -zz -r $(EBP_FLOW_DIR)/scripts/picture.py \
	  -rd def=$(EBP_RESULTS)/3_place.def \
	  -rd vars=$(EBP_OBJECTS)/flow_vars.tcl \
	  -rd out=$@

# Checks read what was built and never start a rebuild
FLOORPLAN_ODB ?= $(EBP_RESULTS)/3_place.odb

check-floorplan:
	cd $(EBP_ROOT) && FLOW_VARS=$(EBP_OBJECTS)/flow_vars.tcl CHECK_ODB=$(FLOORPLAN_ODB) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_FLOW_DIR)/checks/check_floorplan.tcl

report:
	@for name in 1_synth 2_1_floorplan 2_2_pdn 3_1_global_place 3_place; do \
	  test -f $(EBP_REPORTS)/$$name.summary || { echo "report: $$name.summary missing"; exit 1; }; \
	  echo "---- $$name"; cat $(EBP_REPORTS)/$$name.summary; \
	done

flow-clean:
	rm -rf $(EBP_BUILD) $(PLATFORM_OUT)

# The including Makefile keeps its own default goal
.DEFAULT_GOAL :=
