# Layout, placement and clock pictures

REPORT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REPORT_KIT   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PYTHON_EXE   ?= python3

LAYOUT_ODB ?= build/flow/results/asap7/pcr_engine/base/6_final.odb
LAYOUT_GDS ?=
LAYOUT_PNG ?= runs/layout.png
LAYOUT_WORK ?= $(REPORT_ROOT)/build/report

# Derived seven-layer tech LEF first, then the cells and the two memories
LAYOUT_LEFS = $(REPORT_ROOT)/build/platform/asap7_7m/lef/asap7_tech_1x_201209_7m.lef \
              $(sort $(wildcard $(REPORT_KIT)/lef/asap7sc7p5t_*.lef)) \
              $(REPORT_KIT)/lef/fakeram_32x46.lef \
              $(REPORT_KIT)/lef/fakeram_256x128.lef

.PHONY: layout-png placement-png clock-png clock-tree-png

# Draw from the GDS when one is given, otherwise from a DEF of the database
layout-png:
	$(PYTHON_EXE) $(REPORT_ROOT)/flow/report/layout_png.py \
	  $(if $(LAYOUT_GDS),--gds $(LAYOUT_GDS),--odb $(LAYOUT_ODB)) --png $(LAYOUT_PNG) \
	  --work $(LAYOUT_WORK) --lyt $(REPORT_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS))

# Placement by unit
PLACEMENT_ODB ?= build/flow/results/asap7/pcr_engine/base/3_place.odb
PLACEMENT_PNG ?= runs/placement.png

placement-png:
	openroad -python -no_init -threads 2 $(REPORT_ROOT)/flow/report/placement_png.py $(PLACEMENT_ODB) $(PLACEMENT_PNG)

# Core clock arrivals at the slow corner
# Set CLOCK_SPEF empty to measure a placed or clock-tree database on the
# placement estimate instead.
CLOCK_ODB      ?= build/flow/results/asap7/pcr_engine/base/6_final.odb
CLOCK_SPEF     ?= build/flow/results/asap7/pcr_engine/base/6_final.spef
CLOCK_ARRIVALS ?= build/report/clock_arrivals.txt
CLOCK_PNG      ?= runs/clock_arrivals.png
REPORT_LIBS     = $$($(MAKE) --no-print-directory -s -C $(or $(FLOW_HOME),/opt/orfs/flow) \
                    DESIGN_CONFIG=$(REPORT_ROOT)/flow/config.mk print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

clock-png:
	mkdir -p $(dir $(CLOCK_ARRIVALS))
	rm -f $(CLOCK_ARRIVALS)
	ARRIVAL_ODB=$(CLOCK_ODB) ARRIVAL_SPEF=$(CLOCK_SPEF) ARRIVAL_OUT=$(CLOCK_ARRIVALS) \
	ARRIVAL_SDC=$(REPORT_ROOT)/flow/constraints/pcr_engine.sdc \
	ARRIVAL_SETRC=$(REPORT_ROOT)/build/platform/asap7_7m/setRC.tcl ARRIVAL_LIBS="$(REPORT_LIBS)" \
	openroad -exit -no_init -threads 2 $(REPORT_ROOT)/flow/report/clock_arrivals.tcl
	python3 $(REPORT_ROOT)/flow/report/clock_histogram.py $(CLOCK_ARRIVALS) $(CLOCK_PNG) \
	  --source $(CLOCK_ODB) $(if $(CLOCK_SPEF),--source $(CLOCK_SPEF)) \
	  --title "core_clk arrival at SS without derate, $(notdir $(CLOCK_ODB)), $(if $(CLOCK_SPEF),$(notdir $(CLOCK_SPEF)),placement estimate)"

# Core clock tree over the floorplan
CLOCK_TREE_ODB ?= build/flow/results/asap7/pcr_engine/base/6_final.odb
CLOCK_TREE_PNG ?= runs/clock_tree.png

clock-tree-png:
	openroad -python -no_init -threads 2 $(REPORT_ROOT)/flow/report/clock_tree_png.py $(CLOCK_TREE_ODB) $(CLOCK_TREE_PNG)

# Cell, power and clock table of one run
# TABLE_RUN names the run. The results and sign-off folders default to those
# of the current build.
TABLE_RUN     ?=
TABLE_RESULTS ?= build/flow/results/asap7/pcr_engine/base
TABLE_SIGNOFF ?= build/signoff/pcr_engine
TABLE_OUT     ?= build/report_table

.PHONY: cell-table

cell-table:
	@test -n "$(TABLE_RUN)" || { echo "cell-table: FAIL TABLE_RUN is not set"; exit 1; }
	openroad -python -no_init -exit -threads 2 $(REPORT_ROOT)/flow/report/cell_table.py \
	  --run $(TABLE_RUN) --results $(TABLE_RESULTS) --signoff $(TABLE_SIGNOFF) \
	  --limits $(REPORT_ROOT)/signoff/pcr_engine.limits.toml --sdc $(REPORT_ROOT)/flow/constraints/pcr_engine.sdc \
	  --libs "$(REPORT_LIBS)" --out $(TABLE_OUT)

# Slack of scan_en's paths in mode shift at SS and FF, on the flow's extraction
SCAN_EN_RESULTS ?= build/flow/results/asap7/pcr_engine/base
SCAN_EN_OUT     ?= build/report/scan_en

.PHONY: scan-en-slack

scan-en-slack:
	mkdir -p $(SCAN_EN_OUT)
	@status=0; \
	for corner in SS:WC FF:BC; do \
	  name=$${corner%%:*}; \
	  SCAN_EN_ODB=$(SCAN_EN_RESULTS)/6_final.odb SCAN_EN_SPEF=$(SCAN_EN_RESULTS)/6_final.spef \
	  SCAN_EN_SDC=$(REPORT_ROOT)/flow/constraints/pcr_engine.sdc SCAN_EN_CORNER=$$name \
	  SCAN_EN_LIBS="$$($(MAKE) --no-print-directory -s -C $(or $(FLOW_HOME),/opt/orfs/flow) \
	    DESIGN_CONFIG=$(REPORT_ROOT)/flow/config.mk CORNER=$${corner##*:} print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  openroad -exit -no_init -threads 2 $(REPORT_ROOT)/flow/report/scan_en_slack.tcl > $(SCAN_EN_OUT)/$$name.log 2>&1 \
	    || status=1; \
	  grep "^scan_en_slack:" $(SCAN_EN_OUT)/$$name.log; \
	done; \
	exit $$status

# Module-by-module comparison of two synthesized netlists: identical text, or
# the logic between flip-flops, clock gates and macros proved equivalent by
# ABC; anything else fails. NETLIST_GOLD and NETLIST_GATE name the netlists.
NETLIST_OUT ?= $(REPORT_ROOT)/build/report/compare_netlists

.PHONY: compare-netlists

compare-netlists:
	@if [ -z "$(NETLIST_GOLD)" ] || [ -z "$(NETLIST_GATE)" ]; then \
	  echo "compare-netlists: set NETLIST_GOLD and NETLIST_GATE" >&2; exit 1; fi
	rm -rf $(NETLIST_OUT)
	mkdir -p $(NETLIST_OUT)
	@libs="$$($(MAKE) --no-print-directory -s -C $(or $(FLOW_HOME),/opt/orfs/flow) \
	  DESIGN_CONFIG=$(REPORT_ROOT)/flow/config.mk CORNER=WC print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	if [ -z "$$libs" ]; then echo "compare-netlists: no Liberty from the flow" >&2; exit 1; fi; \
	args=""; for lib in $$libs; do args="$$args --liberty $$lib"; done; \
	python3 $(REPORT_ROOT)/flow/report/compare_netlists.py $(NETLIST_GOLD) $(NETLIST_GATE) $$args \
	  --work $(NETLIST_OUT) > $(NETLIST_OUT)/summary.txt 2>&1; \
	status=$$?; cat $(NETLIST_OUT)/summary.txt; exit $$status
