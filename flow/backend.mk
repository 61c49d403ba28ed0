# ============================================================================
# backend.mk : clock tree, routing, fill and stream targets for ebp
# ============================================================================

EBP_FINAL   := $(EBP_BUILD)/final
EBP_BACKEND := $(EBP_COMMON) $(EBP_FLOW_DIR)/scripts/backend.tcl $(EBP_OBJECTS)/backend_vars.tcl \
               $(EBP_FLOW_DIR)/checks/clock_report.tcl

BACKEND_VARIABLES := FILL_CELLS RCX_RULES GDS_FILES KLAYOUT_TECH_FILE

.PHONY: cts grt route eco final gds layout layout-picture clock-report backend-report backend-clean

# ---------------------------------------------------------------- platform files

$(EBP_OBJECTS)/backend_vars.tcl: $(EBP_OBJECTS)/flow_vars.tcl $(EBP_FLOW_DIR)/config.mk
	@mkdir -p $(EBP_OBJECTS)
	$(ORFS) -s $(addprefix print-,$(BACKEND_VARIABLES)) | \
	  sed -n -E 's/^([A-Z_]+): *(.*)$$/set ::backend(\1) {\2}/p' > $@.tmp
	@test $$(grep -c '^set ::backend([A-Z_]*) {..*}' $@.tmp) -eq $(words $(BACKEND_VARIABLES)) || \
	  { echo "backend_vars: not every setting was read"; exit 1; }
	mv $@.tmp $@

# ---------------------------------------------------------------- clock tree

cts: $(EBP_RESULTS)/4_cts.odb

$(EBP_RESULTS)/4_cts.odb: $(EBP_RESULTS)/3_place.odb $(EBP_BACKEND) $(EBP_FLOW_DIR)/scripts/cts.tcl $(EBP_FLOW_DIR)/scripts/scan.tcl
	$(call run_stage,4_cts,cts.tcl)

# ---------------------------------------------------------------- routing

grt: $(EBP_RESULTS)/5_1_grt.odb

$(EBP_RESULTS)/5_1_grt.odb: $(EBP_RESULTS)/4_cts.odb $(EBP_BACKEND) $(EBP_FLOW_DIR)/scripts/grt.tcl
	$(call run_stage,5_1_grt,grt.tcl)

route: $(EBP_RESULTS)/5_2_route.odb

$(EBP_RESULTS)/5_2_route.odb: $(EBP_RESULTS)/5_1_grt.odb $(EBP_BACKEND) $(EBP_FLOW_DIR)/scripts/drt.tcl
	$(call run_stage,5_2_route,drt.tcl)

# ---------------------------------------------------------------- repair on the routed database

eco: $(EBP_RESULTS)/5_4_eco.odb

$(EBP_RESULTS)/5_3_eco.odb: $(EBP_RESULTS)/5_2_route.odb $(EBP_BACKEND) $(EBP_FLOW_DIR)/scripts/eco.tcl
	$(call run_stage,5_3_eco,eco.tcl)

# Two sessions: the resizer chooses the Vt swaps, and the second makes them
$(EBP_RESULTS)/5_4_eco.odb: $(EBP_RESULTS)/5_3_eco.odb $(EBP_BACKEND) $(EBP_FLOW_DIR)/scripts/eco_vt.tcl $(EBP_FLOW_DIR)/scripts/eco_vt_choose.tcl
	$(call run_stage,5_4_eco_choose,eco_vt_choose.tcl)
	$(call run_stage,5_4_eco,eco_vt.tcl)

# ---------------------------------------------------------------- final database

final: $(EBP_FINAL)/ebp_final.odb $(EBP_RESULTS)/1_synth.v

$(EBP_RESULTS)/6_final.odb: $(EBP_RESULTS)/5_4_eco.odb $(EBP_BACKEND) $(EBP_FLOW_DIR)/scripts/final.tcl
	$(call run_stage,6_final,final.tcl)

$(EBP_FINAL)/ebp_final.odb: $(EBP_RESULTS)/6_final.odb
	@mkdir -p $(EBP_FINAL)
	cp $< $@

# Sign-off reads the synthesized netlist under this name
$(EBP_RESULTS)/1_synth.v: $(EBP_RESULTS)/1_2_yosys.v
	cp $< $@

# ---------------------------------------------------------------- stream

gds: $(EBP_FINAL)/ebp_final.gds

# The register files have no layout, so their cells stay empty.
$(EBP_RESULTS)/6_final.gds: $(EBP_RESULTS)/6_final.odb $(EBP_OBJECTS)/backend_vars.tcl $(EBP_FLOW_DIR)/scripts/stream.py
	cd $(EBP_ROOT) && GDS_ALLOW_EMPTY='fake.*' \
	  /usr/bin/time -f "6_gds: %e s wall, %M kB" -o $(EBP_LOGS)/6_gds.time \
	  $(KLAYOUT) -zz -r $(EBP_FLOW_DIR)/scripts/stream.py \
	  -rd def=$(EBP_RESULTS)/6_final.def \
	  -rd flow_vars=$(EBP_OBJECTS)/flow_vars.tcl \
	  -rd backend_vars=$(EBP_OBJECTS)/backend_vars.tcl \
	  -rd lyt=$(EBP_OBJECTS)/klayout.lyt \
	  -rd out=$@ > $(EBP_LOGS)/6_gds.log 2>&1 || \
	  { tail -n 30 $(EBP_LOGS)/6_gds.log; echo "stage 6_gds FAILED"; rm -f $@; exit 1; }
	@cat $(EBP_LOGS)/6_gds.time

$(EBP_FINAL)/ebp_final.gds: $(EBP_RESULTS)/6_final.gds
	@mkdir -p $(EBP_FINAL)
	cp $< $@

layout: final gds

# ---------------------------------------------------------------- reports

CHECK_ODB ?= $(EBP_RESULTS)/4_cts.odb

clock-report:
	cd $(EBP_ROOT) && FLOW_VARS=$(EBP_OBJECTS)/flow_vars.tcl \
	  RESULTS_DIR=$(EBP_RESULTS) REPORTS_DIR=$(EBP_REPORTS) SDC_FILE=$(EBP_SDC) \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_FLOW_DIR)/checks/clock_report.tcl

backend-report:
	@for name in 4_cts 5_1_grt 5_2_route 6_final; do \
	  test -f $(EBP_REPORTS)/$$name.summary || { echo "report: $$name.summary missing"; exit 1; }; \
	  echo "---- $$name"; cat $(EBP_REPORTS)/$$name.summary; \
	done

backend-clean:
	rm -f $(EBP_RESULTS)/4_* $(EBP_RESULTS)/5_* $(EBP_RESULTS)/6_* $(EBP_RESULTS)/maze.log
	rm -rf $(EBP_FINAL)

# ---------------------------------------------------------------- routed picture

layout-picture: $(EBP_REPORTS)/6_final.png

$(EBP_REPORTS)/6_final.png: $(EBP_FINAL)/ebp_final.gds $(EBP_FLOW_DIR)/scripts/layout_picture.py
	cd $(EBP_ROOT) && $(KLAYOUT) -zz -r $(EBP_FLOW_DIR)/scripts/layout_picture.py \
	  -rd gds=$(EBP_FINAL)/ebp_final.gds -rd out=$@
