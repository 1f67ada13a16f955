# Hand-off views

VIEWS_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_DIR       := $(VIEWS_ROOT)/flow/views
VIEWS_RESULTS   ?= $(VIEWS_ROOT)/build/flow/results/asap7/pcr_engine/base
VIEWS_ODB       ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS       ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC       ?= $(VIEWS_ROOT)/flow/constraints/pcr_engine.sdc
VIEWS_PLATFORM  ?= $(VIEWS_ROOT)/build/platform/asap7_7m
VIEWS_OUT       ?= $(VIEWS_ROOT)/build/views
VIEWS_WORK       = $(VIEWS_OUT)/work
VIEWS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
VIEWS_PYTHON    ?= $(or $(PYTHON_EXE),python3)

# One OpenROAD session a step; with make -j, give each fewer threads
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

# Liberty of one corner (SS, TT or FF), as the flow lists it for the platform's WC, TC or BC
views_libs = $$($(MAKE) --no-print-directory -s -C $(VIEWS_FLOW_HOME) DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
               CORNER=$(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

VIEWS_STEP = @sh $(VIEWS_DIR)/run_step.sh

VIEWS_FILES = $(VIEWS_OUT)/pcr_engine.gds $(VIEWS_OUT)/pcr_engine.lef \
              $(VIEWS_OUT)/pcr_engine.v $(VIEWS_OUT)/pcr_engine_pwr.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/pcr_engine_$(corner).lib $(VIEWS_OUT)/pcr_engine_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/pcr_engine_$(mode)_$(corner).sdc)) \
              $(VIEWS_OUT)/tech/make_platform.tcl

# Keep the intermediate constraints, which the comparison and the models read
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
              $(addprefix $(VIEWS_WORK)/,sdc_$(mode)_$(corner).sdc model_$(mode)_$(corner).sdc slack_$(mode)_$(corner).flow)))

.PHONY: views

views: $(VIEWS_OUT)/MANIFEST

$(VIEWS_OUT)/MANIFEST: $(VIEWS_FILES) $(VIEWS_DIR)/write_manifest.py
	$(VIEWS_PYTHON) $(VIEWS_DIR)/write_manifest.py $(VIEWS_OUT) --odb $(VIEWS_ODB) --gds $(VIEWS_GDS)

# Give check-layers the abstract of the current database
check-layers: $(VIEWS_OUT)/pcr_engine.lef

# Abstract and layout, handed off only once the layer check passes on both
$(VIEWS_OUT)/pcr_engine.lef $(VIEWS_OUT)/pcr_engine.gds &: $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_DIR)/write_abstract.tcl \
    $(VIEWS_ROOT)/flow/checks/check_layers.py
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_STEP) abstract $(VIEWS_WORK)/abstract.log env VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_RAW_LEF=$(VIEWS_WORK)/pcr_engine.stock.lef VIEWS_LEF=$(VIEWS_WORK)/pcr_engine.lef \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_abstract.tcl
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/checks/check_layers.py $(VIEWS_GDS) --lef $(VIEWS_WORK)/pcr_engine.lef \
	  --lyt $(VIEWS_FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	cp $(VIEWS_WORK)/pcr_engine.lef $(VIEWS_OUT)/pcr_engine.lef
	cp $(VIEWS_GDS) $(VIEWS_OUT)/pcr_engine.gds

# Netlists
$(VIEWS_OUT)/pcr_engine.v $(VIEWS_OUT)/pcr_engine_pwr.v &: $(VIEWS_ODB) $(VIEWS_DIR)/write_netlists.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_STEP) netlists $(VIEWS_WORK)/netlists.log env VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_NETLIST=$(VIEWS_OUT)/pcr_engine.v VIEWS_PWR_NETLIST=$(VIEWS_OUT)/pcr_engine_pwr.v \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_netlists.tcl

# Parasitics: the platform has one rule set, so every corner gets the same file
$(VIEWS_WORK)/pcr_engine.spef: $(VIEWS_ODB) $(VIEWS_PLATFORM)/rcx_patterns.rules $(VIEWS_DIR)/extract.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_STEP) extraction $(VIEWS_WORK)/extract.log env VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$@ $(VIEWS_OPENROAD) $(VIEWS_DIR)/extract.tcl

$(VIEWS_OUT)/pcr_engine_%.spef: $(VIEWS_WORK)/pcr_engine.spef
	cp $< $@

# Constraints of one mode and corner (stem func_SS), with the reference pins resolved
$(VIEWS_WORK)/sdc_%.sdc $(VIEWS_WORK)/model_%.sdc $(VIEWS_WORK)/slack_%.flow: $(VIEWS_ODB) $(VIEWS_WORK)/pcr_engine.spef \
    $(VIEWS_SDC) $(VIEWS_DIR)/write_sdc.tcl
	$(VIEWS_STEP) "constraints $*" $(VIEWS_WORK)/write_sdc_$*.log env VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_WORK)/pcr_engine.spef VIEWS_LIBS="$(call views_libs,$(lastword $(subst _, ,$*)))" \
	  VIEWS_SDC=$(VIEWS_SDC) VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEWS_SDC_OUT=$(VIEWS_WORK)/sdc_$*.sdc VIEWS_MODEL_SDC_OUT=$(VIEWS_WORK)/model_$*.sdc \
	  VIEWS_SLACK_OUT=$(VIEWS_WORK)/slack_$*.flow $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_sdc.tcl

# Hand off the plain SDC once it times every port as the flow's does, or more pessimistically
$(VIEWS_OUT)/pcr_engine_%.sdc: $(VIEWS_WORK)/sdc_%.sdc $(VIEWS_WORK)/slack_%.flow $(VIEWS_DIR)/compare_sdc.tcl
	$(VIEWS_STEP) "comparison $*" $(VIEWS_WORK)/compare_sdc_$*.log env VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_WORK)/pcr_engine.spef VIEWS_LIBS="$(call views_libs,$(lastword $(subst _, ,$*)))" \
	  VIEWS_PLAIN_SDC=$(VIEWS_WORK)/sdc_$*.sdc VIEWS_FLOW_SLACK=$(VIEWS_WORK)/slack_$*.flow \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/compare_sdc.tcl
	cp $< $@

# Timing model of one corner in mode func, in a session with that corner alone
$(VIEWS_OUT)/pcr_engine_%.lib: $(VIEWS_WORK)/model_func_%.sdc $(VIEWS_OUT)/pcr_engine_func_%.sdc $(VIEWS_DIR)/write_model.tcl
	$(VIEWS_STEP) "timing model $*" $(VIEWS_WORK)/write_model_$*.log env VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_WORK)/pcr_engine.spef VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_func_$*.sdc VIEWS_CORNER=$* VIEWS_LIB_OUT=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/write_model.tcl

# Technology: the script and its outputs, which must equal the platform the flow used
$(VIEWS_OUT)/tech/make_platform.tcl: $(VIEWS_ROOT)/flow/tech/make_platform.tcl
	rm -rf $(VIEWS_OUT)/tech
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_STEP) technology $(VIEWS_WORK)/make_platform.log tclsh $< $(VIEWS_FLOW_HOME)/platforms/asap7 \
	  $(VIEWS_OUT)/tech/asap7_7m
	@diff -r $(VIEWS_PLATFORM) $(VIEWS_OUT)/tech/asap7_7m > $(VIEWS_WORK)/platform.diff || \
	  { head -n 20 $(VIEWS_WORK)/platform.diff; echo "views: $(VIEWS_PLATFORM) differs from what make_platform.tcl derives now" >&2; exit 1; }
	@echo "views: the derived technology equals $(VIEWS_PLATFORM)"
	cp $< $@
