# ============================================================================
# views.mk : hand-off views of the final database
# ============================================================================

.PHONY: views views-inputs view-check

# ---------------------------------------------------------------- inputs

# HANDOFF names the build whose final database gives the views: eco1 for
# release 1.2, or ebp for the frozen database of release 1.1. The sign-off
# run that the view check compares with has the same name.
HANDOFF        ?= eco1
HANDOFF_BUILD   = $(EBP_ROOT)/build/$(HANDOFF)
VIEWS_RUN_ebp  := Layout 5
VIEWS_RUN_eco1 := ECO 1

# The views read what the final stage built and never start a rebuild of
# it, so every view is written again on each call. Logs follow EBP_VIEWS.
EBP_VIEWS     ?= $(HANDOFF_BUILD)/final/views
VIEWS_LOGS    ?= $(EBP_VIEWS)/logs
VIEWS_RUN     ?= $(VIEWS_RUN_$(HANDOFF))
VIEWS_THREADS ?= 4
VIEWS_ODB     ?= $(HANDOFF_BUILD)/results/6_final.odb
VIEWS_NETLIST ?= $(HANDOFF_BUILD)/results/6_final.v
VIEWS_GDS     ?= $(HANDOFF_BUILD)/final/ebp_final.gds
VIEWS_VARS    ?= $(EBP_OBJECTS)/flow_vars.tcl

VIEWS_SLOW_SDC := $(EBP_VIEWS)/ebp_func.sdc $(EBP_VIEWS)/ebp_shift.sdc
VIEWS_FAST_SDC := $(EBP_VIEWS)/ebp_func_fast.sdc $(EBP_VIEWS)/ebp_shift_fast.sdc
VIEWS_ALL      := $(EBP_VIEWS)/ebp.v $(EBP_VIEWS)/ebp.spef $(VIEWS_SLOW_SDC) $(VIEWS_FAST_SDC) \
                  $(EBP_VIEWS)/ebp_slow.lib $(EBP_VIEWS)/ebp_fast.lib $(EBP_VIEWS)/ebp.lef $(EBP_VIEWS)/ebp.gds

# One session, with its log, and the log's tail when it fails
define view_session
	@echo "views $(1): log in $(VIEWS_LOGS)/$(1).log"
	@cd $(EBP_ROOT) && FLOW_VARS=$(VIEWS_VARS) VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(EBP_VIEWS)/ebp.spef \
	  VIEW_LOGS=$(VIEWS_LOGS) VIEW_LIBERTY_DIR=$(VIEWS_LOGS)/liberty_$(1) $(2) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(EBP_FLOW_DIR)/scripts/$(3) \
	  > $(VIEWS_LOGS)/$(1).log 2>&1 || \
	  { tail -n 30 $(VIEWS_LOGS)/$(1).log; echo "views $(1) FAILED"; exit 1; }
endef

# ---------------------------------------------------------------- hand-off views

views: $(VIEWS_ALL)
	@ls -l $(VIEWS_ALL)

views-inputs:
	@for file in $(VIEWS_ODB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_VARS); do \
	  test -f $$file || { echo "views: $$file missing, run the layout first"; exit 1; }; \
	done
	@mkdir -p $(EBP_VIEWS) $(VIEWS_LOGS)

# Copies
$(EBP_VIEWS)/ebp.v: views-inputs
	cp $(VIEWS_NETLIST) $@

$(EBP_VIEWS)/ebp.gds: views-inputs
	cp $(VIEWS_GDS) $@

# Extracted once, as sign-off extracts for each of its corners
$(EBP_VIEWS)/ebp.spef: views-inputs $(EBP_FLOW_DIR)/scripts/views_spef.tcl
	$(call view_session,spef,,views_spef.tcl)

# Mode constraints, a file for each corner
VIEWS_SDC_SCRIPTS := $(addprefix $(EBP_FLOW_DIR)/scripts/,views_sdc.tcl views_liberty.tcl)

$(VIEWS_SLOW_SDC): $(EBP_VIEWS)/ebp_%.sdc: $(EBP_VIEWS)/ebp.spef $(VIEWS_SDC_SCRIPTS)
	$(call view_session,sdc_$*_slow,VIEW_CORNER=slow VIEW_MODE=$* VIEW_RUN="$(VIEWS_RUN)" \
	  VIEW_SDC_IN=$(EBP_ROOT)/constraints/ebp_$*.sdc VIEW_SDC_OUT=$@,views_sdc.tcl)

$(VIEWS_FAST_SDC): $(EBP_VIEWS)/ebp_%_fast.sdc: $(EBP_VIEWS)/ebp.spef $(VIEWS_SDC_SCRIPTS)
	$(call view_session,sdc_$*_fast,VIEW_CORNER=fast VIEW_MODE=$* VIEW_RUN="$(VIEWS_RUN)" \
	  VIEW_SDC_IN=$(EBP_ROOT)/constraints/ebp_$*.sdc VIEW_SDC_OUT=$@,views_sdc.tcl)

# The timing models take the functional SDC of their corner. Each corner
# runs three sessions in turn: write_timing_model on the SDC without its
# driving cells (the slow session writes the abstract too), the port slacks
# of the flat netlist on the whole SDC, and the fit of the written model
# to those slacks.
STA ?= sta

# One OpenSTA session, with its log, and the log's tail when it fails
define view_sta_session
	@echo "views $(1): log in $(VIEWS_LOGS)/$(1).log"
	@cd $(EBP_ROOT) && FLOW_VARS=$(VIEWS_VARS) VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(EBP_VIEWS)/ebp.spef \
	  VIEW_LOGS=$(VIEWS_LOGS) VIEW_LIBERTY_DIR=$(VIEWS_LOGS)/liberty_$(1) $(2) \
	  $(STA) -no_splash -exit -threads $(VIEWS_THREADS) $(EBP_FLOW_DIR)/scripts/$(3) \
	  > $(VIEWS_LOGS)/$(1).log 2>&1 || \
	  { tail -n 30 $(VIEWS_LOGS)/$(1).log; echo "views $(1) FAILED"; exit 1; }
endef

VIEWS_LIB_SCRIPTS := $(addprefix $(EBP_FLOW_DIR)/scripts/,views.tcl views_liberty.tcl views_ports.tcl views_flat.tcl views_fit.tcl)

$(EBP_VIEWS)/ebp_slow.lib: $(EBP_VIEWS)/ebp_func.sdc
$(EBP_VIEWS)/ebp_fast.lib: $(EBP_VIEWS)/ebp_func_fast.sdc

$(EBP_VIEWS)/ebp_slow.lib $(EBP_VIEWS)/ebp_fast.lib: $(EBP_VIEWS)/ebp_%.lib: $(EBP_VIEWS)/ebp.v $(VIEWS_LIB_SCRIPTS)
	rm -f $@ $(VIEWS_LOGS)/ebp_$*_written.lib $(VIEWS_LOGS)/ebp_$*_ports.tsv
	grep -v '^set_driving_cell' $(filter %.sdc,$^) > $(VIEWS_LOGS)/ebp_func_$*_undriven.sdc
	$(call view_session,lib_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEWS_LOGS)/ebp_func_$*_undriven.sdc \
	  VIEW_MODEL=$(VIEWS_LOGS)/ebp_$*_written.lib VIEW_DIR=$(EBP_VIEWS),views.tcl)
	$(call view_sta_session,flat_$*,VIEW_CORNER=$* VIEW_SDC=$(filter %.sdc,$^) VIEW_NETLIST=$(EBP_VIEWS)/ebp.v \
	  VIEW_PORTS=$(VIEWS_LOGS)/ebp_$*_ports.tsv,views_flat.tcl)
	$(call view_sta_session,fit_$*,VIEW_CORNER=$* VIEW_SDC=$(filter %.sdc,$^) VIEW_MODEL=$(VIEWS_LOGS)/ebp_$*_written.lib \
	  VIEW_PORTS=$(VIEWS_LOGS)/ebp_$*_ports.tsv VIEW_LIB_OUT=$@ VIEW_RUN="$(VIEWS_RUN)",views_fit.tcl)

$(EBP_VIEWS)/ebp.lef: $(EBP_VIEWS)/ebp_slow.lib

# ---------------------------------------------------------------- view check

# The views as integration reads them against the signed-off run. Each
# mode SDC runs alone in OpenSTA first, and in mode func it leaves the port
# slacks of the flat netlist that the model session of its corner compares
# every port arc against. Every session runs, and any failure fails the
# target.
VIEW_CHECK_OUT      ?= $(VIEWS_LOGS)/check
VIEW_CHECK_LEF      ?= $(EBP_VIEWS)/ebp.lef
VIEW_CHECK_SLOW_LIB ?= $(EBP_VIEWS)/ebp_slow.lib
VIEW_CHECK_FAST_LIB ?= $(EBP_VIEWS)/ebp_fast.lib
VIEW_CHECK_SDC_DIR  ?= $(EBP_VIEWS)
VIEW_CHECK_SIGNOFF  ?= $(EBP_ROOT)/build/signoff/$(HANDOFF)

VIEW_CHECK_ENV = FLOW_VARS=$(VIEWS_VARS) SIGNOFF_DIR=$(VIEW_CHECK_SIGNOFF) CHECK_OUT=$(VIEW_CHECK_OUT)

# Corner, model, SDC
define view_check_model
	  $(VIEW_CHECK_ENV) VIEW_CORNER=$(1) VIEW_LEF=$(VIEW_CHECK_LEF) VIEW_LIB=$(2) VIEW_SDC=$(3) VIEW_GDS=$(EBP_VIEWS)/ebp.gds \
	  timeout 900 $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) \
	  $(EBP_FLOW_DIR)/checks/check_views.tcl || status=1;
endef

# Corner, mode, SDC
define view_check_sdc
	  $(VIEW_CHECK_ENV) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(3) \
	  VIEW_NETLIST=$(EBP_VIEWS)/ebp.v VIEW_SPEF=$(EBP_VIEWS)/ebp.spef \
	  timeout 900 $(STA) -no_splash -exit -threads $(VIEWS_THREADS) $(EBP_FLOW_DIR)/checks/check_views_sdc.tcl || status=1;
endef

# Port tables of an earlier call are removed first, so that a model
# session never reads one that this call did not write
view-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	@rm -f $(VIEW_CHECK_OUT)/ports_*.tsv $(VIEW_CHECK_OUT)/port_arcs_*.csv
	@cd $(EBP_ROOT) && status=0; \
	$(call view_check_sdc,slow,func,$(VIEW_CHECK_SDC_DIR)/ebp_func.sdc) \
	$(call view_check_sdc,slow,shift,$(VIEW_CHECK_SDC_DIR)/ebp_shift.sdc) \
	$(call view_check_sdc,fast,func,$(VIEW_CHECK_SDC_DIR)/ebp_func_fast.sdc) \
	$(call view_check_sdc,fast,shift,$(VIEW_CHECK_SDC_DIR)/ebp_shift_fast.sdc) \
	$(call view_check_model,slow,$(VIEW_CHECK_SLOW_LIB),$(VIEW_CHECK_SDC_DIR)/ebp_func.sdc) \
	$(call view_check_model,fast,$(VIEW_CHECK_FAST_LIB),$(VIEW_CHECK_SDC_DIR)/ebp_func_fast.sdc) \
	if [ $$status -ne 0 ]; then echo "VIEW CHECK FAIL"; exit 1; fi; echo "VIEW CHECK PASS"
