# pcr_engine build

ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME     ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(ROOT)/flow/config.mk
PLATFORM_OUT  := $(ROOT)/build/platform/asap7_7m
SIGNOFF_CONFIG := $(ROOT)/signoff/pcr_engine.toml

# Runs repeat exactly only at a fixed thread count
NUM_CORES := 8

# The platform's own list, which its config.mk overwrites, plus DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Sign-off reads the base variant; others are for experiments
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(FLOW_VARIANT)

.DELETE_ON_ERROR:
.PHONY: platform synth floorplan place ir-estimate cts route eco final signoff ci ci-model ci-signoff ci-flow ci-early ci-floorplan clean check-hooks

# Seven-layer platform
platform: $(PLATFORM_OUT)/config.mk

$(PLATFORM_OUT)/config.mk: flow/tech/make_platform.tcl
	tclsh flow/tech/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_OUT)

# Synthesis, with a slack estimate at the slow corner
synth: platform
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/synth/synth_timing.tcl RUN_LOG_NAME_STEM=1_4_synth_timing

# Stop before the floorplan when a hook script is missing
check-hooks:
	@hooks="$$($(ORFS) -s print-PCR_HOOKS | sed -n 's/^PCR_HOOKS: //p')"; \
	missing=0; \
	for hook in $$hooks; do \
	  if [ ! -f "$$hook" ]; then echo "make: missing flow hook $$hook" >&2; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "make: the floorplan, pin, grid and scan scripts must exist before the floorplan" >&2; exit 1; fi; \
	echo "make: all flow hooks present"

floorplan: synth check-hooks
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Static IR estimate on the placed design, fed at the M7 strap ends
ir-estimate: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/power/ir_estimate.tcl RUN_LOG_NAME_STEM=3_9_ir_estimate

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) 5_2_route

# Timing repair on the routed database, once for each route: threshold swaps
# for setup and hold, which leave every wire as routed
RESULTS = $(ROOT)/build/flow/results/asap7/pcr_engine/$(FLOW_VARIANT)
ECO_DONE = $(RESULTS)/5_2_eco.done

eco: route
	@if [ -f $(ECO_DONE) ] && [ $(ECO_DONE) -nt $(RESULTS)/5_2_route_pre_eco.odb ] && \
	    [ $(RESULTS)/5_2_route_pre_eco.odb -nt $(RESULTS)/5_1_grt.odb ]; then \
	  echo "eco: the routed database is already repaired"; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/repair_routed.tcl RUN_LOG_NAME_STEM=5_2_eco && touch $(ECO_DONE); \
	fi

final: eco
	$(ORFS) finish

# Full sign-off in both modes, then the hand-off views and the project's own checks;
# every check runs before the verdict
SIGNOFF_OUT = $(ROOT)/build/signoff/pcr_engine
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in views check-scan check-xprop check-layers check-vt check-db check-bench-figures; do \
	  $(MAKE) --no-print-directory $$check BENCH_LOG_DIR=$(SIGNOFF_OUT)/bench || { echo "signoff: $$check FAILED" >&2; status=1; }; \
	done; \
	exit $$status

include flow/checks/checks.mk

# CI: through global placement, then the constraint, macro and supply checks
ci-flow: synth check-hooks
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci/check_placed.tcl RUN_LOG_NAME_STEM=3_9_ci_check || status=1; \
	log_dir="$$($(ORFS) -s print-LOG_DIR | sed -n 's/^LOG_DIR: //p')"; \
	echo "ci-flow: scanning $$log_dir for constraints that match nothing"; \
	if grep -H -E "\[(WARNING|ERROR) STA-[0-9]+\] .*'[^']*'.* not found" $$log_dir/*.log; then \
	  echo "ci-flow: a constraint names an object that does not exist" >&2; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAILED" >&2; exit 1; fi; \
	echo "ci-flow: passed"

# CI: the model and its generated files, the bench and mutants, the flow through global placement
ci: ci-model ci-signoff ci-flow ci-early ci-floorplan
	@echo "ci: passed"

ci-model:
	python3 tests/model/test_model.py
	python3 model/gen_tables.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases rtl/pcr_tables_pkg.sv

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

PLACED_ODB = $(ROOT)/build/flow/results/asap7/pcr_engine/base/3_3_place_gp.odb

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

ci-floorplan: ci-flow
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

clean:
	rm -rf $(ROOT)/build/flow $(PLATFORM_OUT)
include flow/report/report.mk
include flow/views/views.mk
