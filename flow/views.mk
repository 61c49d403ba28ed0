# ============================================================================
# views.mk : hand-off views of the final database
# ============================================================================

.PHONY: views

# ---------------------------------------------------------------- hand-off views

# Netlist, SDC and SPEF come from the final stage. The timing views are
# written from the functional SDC without its driving cells.
EBP_VIEWS ?= $(EBP_FINAL)/views

views: $(EBP_VIEWS)/ebp_slow.lib $(EBP_VIEWS)/ebp_fast.lib $(EBP_VIEWS)/ebp.lef $(EBP_VIEWS)/ebp.gds
	cp $(EBP_RESULTS)/6_final.v $(EBP_RESULTS)/6_final.spef $(EBP_VIEWS)/
	cp $(EBP_SDC) $(EBP_ROOT)/constraints/ebp_shift.sdc $(EBP_VIEWS)/
	@ls -l $(EBP_VIEWS)

$(EBP_OBJECTS)/ebp_views.sdc: $(EBP_SDC)
	@mkdir -p $(EBP_OBJECTS)
	grep -v '^set_driving_cell' $< > $@

$(EBP_VIEWS)/ebp_%.lib: $(EBP_RESULTS)/6_final.odb $(EBP_OBJECTS)/ebp_views.sdc $(EBP_FLOW_DIR)/scripts/views.tcl
	@mkdir -p $(EBP_VIEWS)
	cd $(EBP_ROOT) && FLOW_VARS=$(EBP_OBJECTS)/flow_vars.tcl \
	  RESULTS_DIR=$(EBP_RESULTS) REPORTS_DIR=$(EBP_REPORTS) SDC_FILE=$(EBP_SDC) \
	  VIEW_CORNER=$* VIEW_SDC=$(EBP_OBJECTS)/ebp_views.sdc VIEW_DIR=$(EBP_VIEWS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(EBP_FLOW_DIR)/scripts/views.tcl > $(EBP_LOGS)/6_views_$*.log 2>&1 || \
	  { tail -n 30 $(EBP_LOGS)/6_views_$*.log; echo "views $* FAILED"; exit 1; }

# The slow session writes the abstract too
$(EBP_VIEWS)/ebp.lef: $(EBP_VIEWS)/ebp_slow.lib

$(EBP_VIEWS)/ebp.gds: $(EBP_FINAL)/ebp_final.gds
	@mkdir -p $(EBP_VIEWS)
	cp $< $@
