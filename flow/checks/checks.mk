# Project checks

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_DIR    := $(CHECKS_ROOT)/flow/checks
CHECKS_BUILD  := $(CHECKS_ROOT)/build/checks
CHECKS_FLOW   := $(CHECKS_ROOT)/build/flow/results/asap7/pcr_engine/base
CHECKS_PLATFORM := $(CHECKS_ROOT)/build/platform/asap7_7m
CHECKS_SELF   := $(CHECKS_BUILD)/selftest

NETLIST       ?= $(CHECKS_FLOW)/6_final.v
XPROP_NETLIST ?= $(CHECKS_FLOW)/1_2_yosys.v
CHECK_GDS     ?= $(CHECKS_FLOW)/6_final.gds
CHECK_LEF     ?= $(or $(VIEWS_OUT),$(CHECKS_ROOT)/build/views)/pcr_engine.lef
CHECK_ODB     ?= $(CHECKS_FLOW)/6_final.odb
CHECK_SPEF    ?= $(CHECKS_FLOW)/6_final.spef
BENCH_LOG_DIR ?= $(CHECKS_ROOT)/build/signoff/pcr_engine
PYTHON_EXE    ?= python3
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

# Four threads at most, so that runs repeat
CHECKS_OPENROAD = openroad -exit -no_init -threads 4

# Slow-corner Liberty, as the flow reads it
CHECKS_LIBS = $$($(MAKE) --no-print-directory -s -C $(CHECKS_FLOW_HOME) \
                DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

.PHONY: check-scan check-xprop check-layers check-vt check-db check-spares check-bench-figures check-selftest

check-scan: $(filter build/checks/netlist/%,$(NETLIST))
	python3 $(CHECKS_DIR)/check_scan.py $(NETLIST) $(CHECKS_BUILD)/scan

check-xprop:
	python3 $(CHECKS_DIR)/check_xprop.py $(XPROP_NETLIST) $(CHECKS_BUILD)/xprop

check-layers:
	$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECK_GDS) --lef $(CHECK_LEF) \
	  --lyt $(CHECKS_FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

check-vt:
	CHECK_ODB=$(CHECK_ODB) $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_vt.tcl

check-db:
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECKS_ROOT)/flow/constraints/pcr_engine.sdc \
	CHECK_SETRC=$(CHECKS_PLATFORM)/setRC.tcl CHECK_LIBS="$(CHECKS_LIBS)" \
	$(CHECKS_OPENROAD) $(CHECKS_DIR)/check_db.tcl

# Spare types and reach, as the flow sets them
flow_setting = $$($(MAKE) --no-print-directory -s -C $(CHECKS_FLOW_HOME) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk \
                 print-$(1) | sed -n 's/^$(1): //p')
CHECKS_SPARES = SPARE_CELLS="$(call flow_setting,SPARE_CELLS)" SPARE_SUFFIX="$(call flow_setting,SPARE_SUFFIX)" \
                SPARE_REACH="$(call flow_setting,SPARE_REACH)"
CHECK_SPARES_USED ?= none

check-spares:
	env $(CHECKS_SPARES) CHECK_SPARES_USED=$(CHECK_SPARES_USED) CHECK_ODB=$(CHECK_ODB) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_spares.tcl

check-bench-figures:
	python3 $(CHECKS_DIR)/check_bench_figures.py $(BENCH_LOG_DIR)

# Netlist of a flow database, for check-scan before the final netlist exists
build/checks/netlist/%.v: $(CHECKS_FLOW)/%.odb
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECKS_OPENROAD) $(CHECKS_DIR)/write_netlist.tcl

# Run one check on a small case that it must pass, or fail with the given message
define check_case
if $(2) > $(CHECKS_SELF)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
want=$(if $(filter pass,$(3)),pass,fail); \
if [ $$result = fail ] && [ $$want = fail ] && ! grep -q -F "$(3)" $(CHECKS_SELF)/$(1).log; then result=other; fi; \
echo "check-selftest: $(1): $$result (must $(if $(filter pass,$(3)),pass,fail with '$(3)'))"; \
if [ $$result != $$want ]; then status=1; fi;
endef

check-selftest:
	mkdir -p $(CHECKS_SELF)
	python3 $(CHECKS_DIR)/make_netlist_case.py scan $(CHECKS_SELF)/scan_good.v
	python3 $(CHECKS_DIR)/make_netlist_case.py scan $(CHECKS_SELF)/scan_stuck_enable.v --fault scan_enable
	python3 $(CHECKS_DIR)/make_netlist_case.py scan $(CHECKS_SELF)/scan_wrong_clock.v --fault clock
	python3 $(CHECKS_DIR)/make_netlist_case.py reset $(CHECKS_SELF)/reset_good.v
	python3 $(CHECKS_DIR)/make_netlist_case.py reset $(CHECKS_SELF)/reset_missing.v --fault no_reset
	for fault in none reserved_track wide_strap removed_layer near_reserved lef_reserved_track lef_open_track lef_polygon; do \
	  $(PYTHON_EXE) $(CHECKS_DIR)/make_layer_case.py $(CHECKS_SELF)/layers_$$fault.gds --fault $$fault \
	    --lef $(CHECKS_SELF)/layers_$$fault.lef || exit 1; \
	done
	libs="$(CHECKS_LIBS)"; \
	for variant in placed tree slvt; do \
	  CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LIBS="$$libs" CASE_VARIANT=$$variant \
	  CASE_NETLIST=$(CHECKS_SELF)/reset_good.v CASE_ODB=$(CHECKS_SELF)/db_$$variant.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/make_db_case.tcl > $(CHECKS_SELF)/db_$$variant.build.log 2>&1 || exit 1; \
	done
	mkdir -p $(CHECKS_SELF)/bench_good $(CHECKS_SELF)/bench_missing
	printf 'FIGURE sustained_pct 93.0\n' > $(CHECKS_SELF)/bench_good/run.test=workload.log
	printf 'FIGURE report_cycles 9120\n' > $(CHECKS_SELF)/bench_good/run.test=largest.log
	printf 'FIGURE report_cycles 9120\n' > $(CHECKS_SELF)/bench_missing/run.test=largest.log
	@status=0; libs="$(CHECKS_LIBS)"; \
	$(call check_case,scan_good,python3 $(CHECKS_DIR)/check_scan.py $(CHECKS_SELF)/scan_good.v $(CHECKS_SELF)/scan_good,pass) \
	$(call check_case,scan_stuck_enable,python3 $(CHECKS_DIR)/check_scan.py $(CHECKS_SELF)/scan_stuck_enable.v $(CHECKS_SELF)/scan_stuck_enable,1 of 10 chains do not shift as traced) \
	$(call check_case,scan_wrong_clock,python3 $(CHECKS_DIR)/check_scan.py $(CHECKS_SELF)/scan_wrong_clock.v $(CHECKS_SELF)/scan_wrong_clock,1 of 10 chains do not shift as traced) \
	$(call check_case,scan_missing_netlist,python3 $(CHECKS_DIR)/check_scan.py $(CHECKS_SELF)/absent.v $(CHECKS_SELF)/scan_absent,absent.v is missing) \
	$(call check_case,xprop_good,python3 $(CHECKS_DIR)/check_xprop.py $(CHECKS_SELF)/reset_good.v $(CHECKS_SELF)/xprop_good,pass) \
	$(call check_case,xprop_missing_reset,python3 $(CHECKS_DIR)/check_xprop.py $(CHECKS_SELF)/reset_missing.v $(CHECKS_SELF)/xprop_missing,X or Z after both resets on wgt_tlast) \
	$(call check_case,layers_good,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_none.gds,pass) \
	$(call check_case,layers_reserved_track,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_reserved_track.gds,1 M7 shapes on reserved tracks) \
	$(call check_case,layers_wide_strap,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_wide_strap.gds,1 M7 shapes on reserved tracks) \
	$(call check_case,layers_removed_layer,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_removed_layer.gds,2 shapes or labels on removed layers) \
	$(call check_case,layers_lef_good,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_none.gds --lef $(CHECKS_SELF)/layers_none.lef,pass) \
	$(call check_case,layers_lef_reserved_track,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_none.gds --lef $(CHECKS_SELF)/layers_lef_reserved_track.lef,LEF: 1 reserved tracks obstructed) \
	$(call check_case,layers_lef_open_track,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_none.gds --lef $(CHECKS_SELF)/layers_lef_open_track.lef,2 other tracks open) \
	$(call check_case,layers_lef_near_reserved,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_near_reserved.gds --lef $(CHECKS_SELF)/layers_none.lef,1 GDS M7 shapes outside the abstract) \
	$(call check_case,layers_lef_polygon,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_none.gds --lef $(CHECKS_SELF)/layers_lef_polygon.lef,a POLYGON on M7) \
	$(call check_case,layers_lef_missing,$(PYTHON_EXE) $(CHECKS_DIR)/check_layers.py $(CHECKS_SELF)/layers_none.gds --lef $(CHECKS_SELF)/absent.lef,absent.lef is missing) \
	$(call check_case,vt_good,CHECK_ODB=$(CHECKS_SELF)/db_tree.odb $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_vt.tcl,pass) \
	$(call check_case,vt_slvt,CHECK_ODB=$(CHECKS_SELF)/db_slvt.odb $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_vt.tcl,is over the 25% limit) \
	$(call check_case,db_good,CHECK_ODB=$(CHECKS_SELF)/db_tree.odb CHECK_SDC=$(CHECKS_ROOT)/flow/constraints/pcr_engine.sdc CHECK_SETRC=$(CHECKS_PLATFORM)/setRC.tcl CHECK_LIBS="$$libs" $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_db.tcl,pass) \
	$(call check_case,db_skew_target,CHECK_SKEW_LIMIT=0 CHECK_ODB=$(CHECKS_SELF)/db_tree.odb CHECK_SDC=$(CHECKS_ROOT)/flow/constraints/pcr_engine.sdc CHECK_SETRC=$(CHECKS_PLATFORM)/setRC.tcl CHECK_LIBS="$$libs" $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_db.tcl,clock tree targets missed) \
	$(call check_case,db_no_tree,CHECK_ODB=$(CHECKS_SELF)/db_placed.odb CHECK_SDC=$(CHECKS_ROOT)/flow/constraints/pcr_engine.sdc CHECK_SETRC=$(CHECKS_PLATFORM)/setRC.tcl CHECK_LIBS="$$libs" $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_db.tcl,2 clocks without a built tree) \
	$(call check_case,db_missing_sdc,CHECK_ODB=$(CHECKS_SELF)/db_tree.odb CHECK_SDC=$(CHECKS_SELF)/absent.sdc CHECK_SETRC=$(CHECKS_PLATFORM)/setRC.tcl CHECK_LIBS="$$libs" $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_db.tcl,absent.sdc is missing) \
	$(call check_case,spares_none,env $(CHECKS_SPARES) CHECK_ODB=$(CHECKS_SELF)/db_tree.odb $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_spares.tcl,no free spare of type) \
	$(call check_case,bench_good,python3 $(CHECKS_DIR)/check_bench_figures.py $(CHECKS_SELF)/bench_good,pass) \
	$(call check_case,bench_missing_figure,python3 $(CHECKS_DIR)/check_bench_figures.py $(CHECKS_SELF)/bench_missing,no FIGURE sustained_pct line) \
	if [ $$status -ne 0 ]; then echo "check-selftest: FAILED, a check did not give the result its case needs" >&2; exit 1; fi; \
	echo "check-selftest: passed, every check passed its good case and failed its bad ones"
