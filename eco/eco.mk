# ============================================================================
# eco.mk : ECO 1 on the frozen database, spread tables
# ============================================================================

ECO1_DIR      := $(EBP_ROOT)/build/eco1
ECO1_SOURCE   := $(ECO1_DIR)/source
ECO1_RESULTS  := $(ECO1_DIR)/results
ECO1_LOGS     := $(ECO1_DIR)/logs
ECO1_REPORTS  := $(ECO1_DIR)/reports
ECO1_OBJECTS  := $(ECO1_DIR)/objects
ECO1_FINAL    := $(ECO1_DIR)/final
ECO1_PATCHES  := $(sort $(wildcard $(EBP_ROOT)/eco/ebp_eco1_*.patch))
ECO1_COPIED   := $(EBP_RTL) $(wildcard $(EBP_ROOT)/tb/*.sv $(EBP_ROOT)/tb/models/*.v $(EBP_ROOT)/model/*.py)

.PHONY: eco1-source eco1-synth eco1 eco1-picture

# ---------------------------------------------------------------- patched copy

# The frozen sources stay as they are. The ECO's RTL, model and testbench
# are a copy with the patches applied.
eco1-source: $(ECO1_SOURCE)/patched

$(ECO1_SOURCE)/patched: $(ECO1_PATCHES) $(ECO1_COPIED)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r $(EBP_ROOT)/rtl $(EBP_ROOT)/tb $(EBP_ROOT)/model $(ECO1_SOURCE)/
	cp -r $(EBP_ROOT)/tests/cases $(ECO1_SOURCE)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------- synthesis

# The frozen synthesis settings, on the patched RTL
ECO1_RTL = $(ECO1_SOURCE)/rtl/ebp_pkg.sv \
           $(filter-out %/ebp_pkg.sv,$(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)))

ECO1_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(EBP_FLOW_DIR)/config.mk \
             WORK_HOME=$(ECO1_DIR) \
             RESULTS_DIR=$(ECO1_RESULTS) \
             LOG_DIR=$(ECO1_LOGS) \
             REPORTS_DIR=$(ECO1_REPORTS) \
             OBJECTS_DIR=$(ECO1_OBJECTS) \
             NUM_CORES=$(THREADS)

eco1-synth: $(ECO1_RESULTS)/1_synth.v

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SOURCE)/patched $(PLATFORM_OUT).checked $(EBP_FLOW_DIR)/config.mk $(EBP_SDC)
	rm -f $(ECO1_RESULTS)/1_1_yosys_canonicalize.rtlil $@
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_OBJECTS)
	/usr/bin/time -f "eco1 synth: %e s wall, %M kB" -o $(ECO1_LOGS)/1_synth.time \
	  $(ECO1_ORFS) VERILOG_FILES="$(ECO1_RTL)" $@
	@cat $(ECO1_LOGS)/1_synth.time

# Sign-off reads the resynthesized netlist under this name
$(ECO1_RESULTS)/1_synth.v: $(ECO1_RESULTS)/1_2_yosys.v
	cp $< $@

# ---------------------------------------------------------------- ECO on the routed database

# The plan lists the logic that the patch adds to the request steering
# unit, as the resynthesized netlist has it against the frozen one.
ECO1_UNIT   := u_request_steer
ECO1_MODULE := \ebp_request_steer$$ebp.u_request_steer

# The port select reads the descriptor's port bit, whose frozen loads all
# read the select's output instead.
ECO1_REPLACE := \head_descriptor[50]=head_port

$(ECO1_OBJECTS)/eco1_plan.tcl: $(ECO1_RESULTS)/1_synth.v $(EBP_RESULTS)/1_synth.v $(EBP_ROOT)/flow/eco/eco_plan.py
	@mkdir -p $(ECO1_OBJECTS)
	$(PYTHON_EXE) $(EBP_ROOT)/flow/eco/eco_plan.py --frozen $(EBP_RESULTS)/1_synth.v \
	  --patched $(ECO1_RESULTS)/1_synth.v --module '$(ECO1_MODULE)' --unit $(ECO1_UNIT) \
	  --replace '$(ECO1_REPLACE)' --out $@

# One session from the frozen final database to the ECO's, so that the
# incremental global route sees every net that the edits touch. The outline
# was sized from the frozen synthesis, whose summary the floorplan check of
# the ECO database reads.
ECO1_ENV = cd $(EBP_ROOT) && \
  FLOW_VARS=$(EBP_OBJECTS)/flow_vars.tcl SDC_FILE=$(EBP_SDC) \
  RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS)

$(ECO1_RESULTS)/6_eco1.odb: $(EBP_FINAL)/ebp_final.odb $(EBP_RESULTS)/6_final.spef $(EBP_RESULTS)/scan_chains.txt \
    $(ECO1_OBJECTS)/eco1_plan.tcl $(EBP_ROOT)/flow/eco/eco1.tcl $(EBP_ROOT)/flow/eco/eco1_cone.tcl
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	@echo "stage 6_eco1: log in $(ECO1_LOGS)/6_eco1.log"
	@$(ECO1_ENV) \
	  ECO_START_ODB=$(EBP_FINAL)/ebp_final.odb ECO_START_SPEF=$(EBP_RESULTS)/6_final.spef \
	  ECO_PLAN=$(ECO1_OBJECTS)/eco1_plan.tcl ECO_CHAINS_IN=$(EBP_RESULTS)/scan_chains.txt \
	  /usr/bin/time -f "6_eco1: %e s wall, %M kB" -o $(ECO1_LOGS)/6_eco1.time \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_ROOT)/flow/eco/eco1.tcl > $(ECO1_LOGS)/6_eco1.log 2>&1 || \
	  { tail -n 30 $(ECO1_LOGS)/6_eco1.log; echo "stage 6_eco1 FAILED"; exit 1; }
	@cat $(ECO1_LOGS)/6_eco1.time
	cp $(EBP_REPORTS)/1_synth.summary $(ECO1_REPORTS)/1_synth.summary

# Vt swaps on the extraction of the routed ECO database: the resizer chooses
# them in one session, and a second makes them on the database and writes
# the final database, DEF, netlist and SPEF.
$(ECO1_RESULTS)/6_eco1_vt_swaps.txt: $(ECO1_RESULTS)/6_eco1.odb $(EBP_ROOT)/flow/eco/eco1_vt.tcl $(EBP_ROOT)/flow/eco/eco1_cone.tcl
	@echo "stage 6_eco1_vt, choice: log in $(ECO1_LOGS)/6_eco1_vt_choose.log"
	@rm -f $@
	@$(ECO1_ENV) ECO1_VT_STEP=choose \
	  /usr/bin/time -f "6_eco1_vt choice: %e s wall, %M kB" -o $(ECO1_LOGS)/6_eco1_vt_choose.time \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_ROOT)/flow/eco/eco1_vt.tcl > $(ECO1_LOGS)/6_eco1_vt_choose.log 2>&1 || \
	  { tail -n 30 $(ECO1_LOGS)/6_eco1_vt_choose.log; echo "stage 6_eco1_vt choice FAILED"; rm -f $@; exit 1; }
	@test -f $@ || { echo "stage 6_eco1_vt choice wrote no swap list"; exit 1; }
	@cat $(ECO1_LOGS)/6_eco1_vt_choose.time

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_eco1_vt_swaps.txt
	@echo "stage 6_eco1_vt: log in $(ECO1_LOGS)/6_eco1_vt.log"
	@$(ECO1_ENV) \
	  /usr/bin/time -f "6_eco1_vt: %e s wall, %M kB" -o $(ECO1_LOGS)/6_eco1_vt.time \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_ROOT)/flow/eco/eco1_vt.tcl > $(ECO1_LOGS)/6_eco1_vt.log 2>&1 || \
	  { tail -n 30 $(ECO1_LOGS)/6_eco1_vt.log; echo "stage 6_eco1_vt FAILED"; exit 1; }
	@cat $(ECO1_LOGS)/6_eco1_vt.time

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb $(EBP_OBJECTS)/backend_vars.tcl $(EBP_FLOW_DIR)/scripts/stream.py
	cd $(EBP_ROOT) && GDS_ALLOW_EMPTY='fake.*' \
	  /usr/bin/time -f "6_eco1_gds: %e s wall, %M kB" -o $(ECO1_LOGS)/6_gds.time \
	  $(KLAYOUT) -zz -r $(EBP_FLOW_DIR)/scripts/stream.py \
	  -rd def=$(ECO1_RESULTS)/6_final.def \
	  -rd flow_vars=$(EBP_OBJECTS)/flow_vars.tcl \
	  -rd backend_vars=$(EBP_OBJECTS)/backend_vars.tcl \
	  -rd lyt=$(EBP_OBJECTS)/klayout.lyt \
	  -rd out=$@ > $(ECO1_LOGS)/6_gds.log 2>&1 || \
	  { tail -n 30 $(ECO1_LOGS)/6_gds.log; echo "stage 6_eco1_gds FAILED"; rm -f $@; exit 1; }

$(ECO1_FINAL)/ebp_final.odb: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_FINAL)
	cp $< $@

$(ECO1_FINAL)/ebp_final.gds: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_FINAL)
	cp $< $@

eco1: $(ECO1_FINAL)/ebp_final.odb $(ECO1_FINAL)/ebp_final.gds $(ECO1_RESULTS)/1_synth.v

# ---------------------------------------------------------------- layout picture

eco1-picture: $(ECO1_REPORTS)/6_final_marked.png

$(ECO1_REPORTS)/6_final_marked.png: $(ECO1_FINAL)/ebp_final.gds $(EBP_ROOT)/flow/eco/eco_picture.py
	cd $(EBP_ROOT) && $(KLAYOUT) -zz -r $(EBP_ROOT)/flow/eco/eco_picture.py \
	  -rd gds=$(ECO1_FINAL)/ebp_final.gds -rd boxes=$(ECO1_REPORTS)/6_eco1_boxes.txt -rd out=$@
