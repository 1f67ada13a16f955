# pcr_engine build

ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME     ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(ROOT)/flow/config.mk
PLATFORM_OUT  := $(ROOT)/build/platform/asap7_7m
SIGNOFF_CONFIG := $(ROOT)/signoff/pcr_engine.toml

# Runs repeat exactly up to global route only at a fixed thread count; detailed routing varies
NUM_CORES := 8

# The platform's own list, which its config.mk overwrites, plus DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Sign-off reads the base variant; others are for experiments
FLOW_VARIANT ?= base

# Address randomization is turned off for the tools where the kernel allows
# it, so that an order kept by address (as in some of OpenROAD's hash sets)
# is the same in every run
NO_ASLR := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)

# ORFS's do- targets list their steps in one make call, so they must run one at a time
ORFS = $(NO_ASLR) $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(FLOW_VARIANT)

RESULTS = $(ROOT)/build/flow/results/asap7/pcr_engine/$(FLOW_VARIANT)
REPORTS = $(ROOT)/build/flow/reports/asap7/pcr_engine/$(FLOW_VARIANT)

.DELETE_ON_ERROR:
.PHONY: platform synth floorplan global-place place ir-estimate cts grt route eco final signoff signoff-base ci ci-model ci-signoff \
        ci-flow ci-early ci-floorplan clean check-hooks

# Stage stamps
# A stage runs when the content of its inputs differs from its stamp or when a
# result is missing. File dates play no part. Each stamp takes in the stamp of
# the stage before, so a change upstream reruns everything below it.
# The stamp lines carry +, so that make -n lists the stages that would run.
# STAMP_ADOPT=1 stamps results that are already present without running them.
STAMPS = $(ROOT)/build/flow/stamps/$(FLOW_VARIANT)
STAMP  = python3 $(ROOT)/flow/stamp.py --root $(ROOT) --stamps $(STAMPS) $(if $(STAMP_ADOPT),--adopt)

orfs_scripts = $(addprefix $(FLOW_HOME)/scripts/,$(1))

# Every script in a stage's own folders is stamped, so a new hook must go in
# the folder of the stage that sources it.
flow_scripts = $(sort $(foreach folder,$(1),$(wildcard $(ROOT)/flow/$(folder)/*.tcl)))

# Inputs of every stage after the platform
STAGE_FILES  = $(DESIGN_CONFIG) $(ROOT)/flow/constraints/pcr_engine.sdc $(FLOW_HOME)/Makefile \
               $(FLOW_HOME)/util/genElapsedTime.py \
               $(call orfs_scripts,variables.mk variables.yaml defaults.py flow.sh noop.tcl load.tcl util.tcl \
                 report_metrics.tcl read_liberty.tcl)
STAGE_INPUTS = $(addprefix --file ,$(STAGE_FILES)) --tree $(PLATFORM_OUT) --probe "openroad -version"

# Seven-layer platform
# The whole kit is stamped here, so its Liberty, LEF and GDS reach every later stage.
platform:
	+@$(STAMP) platform --file $(ROOT)/flow/tech/make_platform.tcl --tree $(FLOW_HOME)/platforms/asap7 \
	  --output $(PLATFORM_OUT)/config.mk \
	  --run "tclsh flow/tech/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_OUT)"

# Synthesis, with a slack estimate at the slow corner
# ORFS rewrites clock_period.txt only when it is older than the SDC, so it is removed first.
SYNTH_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(call flow_scripts,synth) \
              $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
              $(call orfs_scripts,synth.sh synth_preamble.tcl synth_stdcells.tcl synth_canonicalize.tcl synth_odb.tcl \
                synth_wrap_operators.tcl synth_wrap_operators-booth.v mem_dump.py)

synth: platform
	+@$(STAMP) synth --after $(STAMPS)/platform.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(SYNTH_FILES)) \
	  --probe "yosys -V" \
	  $(addprefix --output $(RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) \
	  --run "rm -f $(RESULTS)/clock_period.txt" \
	  --run '$(ORFS) do-yosys-canonicalize do-yosys do-1_synth' \
	  --run '$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/synth/synth_timing.tcl RUN_LOG_NAME_STEM=1_4_synth_timing'

# Stop before the floorplan when a hook script is missing
check-hooks:
	@hooks="$$($(ORFS) -s print-PCR_HOOKS | sed -n 's/^PCR_HOOKS: //p')"; \
	missing=0; \
	for hook in $$hooks; do \
	  if [ ! -f "$$hook" ]; then echo "make: missing flow hook $$hook" >&2; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "make: the floorplan, pin, grid and scan scripts must exist before the floorplan" >&2; exit 1; fi; \
	echo "make: all flow hooks present"

# Floorplan, macros, taps and grid
FLOORPLAN_FILES = $(call flow_scripts,floorplan) $(ROOT)/flow/scan/scan_replace.tcl \
                  $(call orfs_scripts,floorplan.tcl macro_place.tcl macro_place_util.tcl tapcell.tcl pdn.tcl)

floorplan: synth check-hooks
	+@$(STAMP) floorplan --after $(STAMPS)/synth.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(FLOORPLAN_FILES)) \
	  $(addprefix --output $(RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	  --run '$(ORFS) do-floorplan'

# Global placement, where CI stops, then resizing and detailed placement
GLOBAL_PLACE_FILES = $(ROOT)/flow/scan/scan_stitch.tcl \
                     $(call orfs_scripts,global_place_skip_io.tcl io_placement.tcl global_place.tcl)

global-place: floorplan
	+@$(STAMP) global-place --after $(STAMPS)/floorplan.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(GLOBAL_PLACE_FILES)) \
	  --output $(RESULTS)/3_3_place_gp.odb \
	  --run '$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp'

place: global-place
	+@$(STAMP) place --after $(STAMPS)/global-place.sha256 $(STAGE_INPUTS) \
	  $(addprefix --file ,$(call flow_scripts,place) $(call orfs_scripts,resize.tcl detail_place.tcl)) \
	  $(addprefix --output $(RESULTS)/,3_place.odb 3_place.sdc) \
	  --run '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc'

# Static IR estimate on the placed design, fed at the M7 strap ends
ir-estimate: place
	+@$(STAMP) ir-estimate --after $(STAMPS)/place.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(call flow_scripts,power)) \
	  --output $(REPORTS)/ir/power_tt.rpt \
	  --run '$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/power/ir_estimate.tcl RUN_LOG_NAME_STEM=3_9_ir_estimate'

# Clock tree
CTS_FILES = $(call flow_scripts,cts) $(ROOT)/flow/route/layer_adjust.tcl \
            $(call orfs_scripts,cts.tcl lec_check.tcl)

cts: place
	+@$(STAMP) cts --after $(STAMPS)/place.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(CTS_FILES)) \
	  $(addprefix --output $(RESULTS)/,4_cts.odb 4_cts.sdc) \
	  --run '$(ORFS) do-cts'

# Global route, with the repair on routed lengths
GRT_FILES = $(call flow_scripts,route cts) \
            $(call orfs_scripts,global_route.tcl write_ref_sdc.tcl)

grt: cts
	+@$(STAMP) grt --after $(STAMPS)/cts.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(GRT_FILES)) \
	  $(addprefix --output $(RESULTS)/,5_1_grt.odb 5_1_grt.sdc) \
	  --run '$(ORFS) do-5_1_grt'

# Detailed route
# The repair rewrites 5_2_route.odb in place and keeps the routed start as
# 5_2_route_pre_eco.odb. A new route makes that copy stale, so it is deleted here.
ROUTED_ODB = $(RESULTS)/5_2_route.odb
PRE_ECO_ODB = $(RESULTS)/5_2_route_pre_eco.odb

route: grt
	+@$(STAMP) route --after $(STAMPS)/grt.sha256 $(STAGE_INPUTS) --file $(call orfs_scripts,detail_route.tcl) \
	  --output $(ROUTED_ODB) \
	  --run "rm -f $(PRE_ECO_ODB) $(RESULTS)/5_2_route_pre_eco.spef" \
	  --run '$(ORFS) do-5_2_route'

# Routed repair: the clock balance on the flow's extraction, which pads
# early groups and routes only their clock nets, then threshold swaps for
# setup and hold, which leave every wire as routed
# Every repair starts from the routed start, so a second run after a change to
# the repair scripts never repairs an already repaired database. The balance
# routes with the metal revision's router script and checker.
ECO_FILES = $(call flow_scripts,eco) $(ROOT)/flow/metal_eco/route_nets.py $(ROOT)/flow/metal_eco/route_check.tcl

eco: route
	+@$(STAMP) eco --after $(STAMPS)/route.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(ECO_FILES)) \
	  --output $(PRE_ECO_ODB) --output $(ROUTED_ODB) \
	  --run "if [ -f $(PRE_ECO_ODB) ]; then cp $(PRE_ECO_ODB) $(ROUTED_ODB); else cp $(ROUTED_ODB) $(PRE_ECO_ODB); fi" \
	  --run '$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/balance_routed.tcl RUN_LOG_NAME_STEM=5_2_balance' \
	  --run '$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/repair_routed.tcl RUN_LOG_NAME_STEM=5_2_eco'

# Fill cells, density fill, final report and GDS
FINAL_FILES = $(call orfs_scripts,fillcell.tcl density_fill.tcl final_report.tcl deleteRoutingObstructions.tcl klayout.sh) \
              $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

final: eco
	+@$(STAMP) final --after $(STAMPS)/eco.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(FINAL_FILES)) \
	  --probe "klayout -v" \
	  $(addprefix --output $(RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds) \
	  --run '$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish' \
	  --run '$(ORFS) do-klayout_tech do-klayout do-gds-merged' \
	  --run "cp $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds"

# Full sign-off of the base in both modes, then the hand-off views and the
# project's own checks, then the same for the metal revision; every check runs
# before the verdict
SIGNOFF_OUT = $(ROOT)/build/signoff/pcr_engine
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

signoff-base: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in views check-scan check-xprop check-layers check-vt check-db check-spares check-bench-figures mutant-proofs; do \
	  $(MAKE) --no-print-directory $$check BENCH_LOG_DIR=$(SIGNOFF_OUT)/bench || { echo "signoff: $$check FAILED" >&2; status=1; }; \
	done; \
	exit $$status

include flow/checks/checks.mk

# CI: through global placement, then the constraint, macro and supply checks
ci-flow: global-place
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci/check_placed.tcl RUN_LOG_NAME_STEM=3_9_ci_check || status=1; \
	log_dir="$$($(ORFS) -s print-LOG_DIR | sed -n 's/^LOG_DIR: //p')"; \
	echo "ci-flow: scanning $$log_dir for constraints that match nothing"; \
	if grep -H -E "\[(WARNING|ERROR) STA-[0-9]+\] .*'[^']*'.* not found" $$log_dir/*.log; then \
	  echo "ci-flow: a constraint names an object that does not exist" >&2; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAILED" >&2; exit 1; fi; \
	echo "ci-flow: passed"

# CI: the model and its generated files, the bench and mutants, the metal revision's
# sources, bench and script tests, the flow through global placement
ci: ci-model ci-signoff ci-eco ci-flow ci-early ci-floorplan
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
include flow/metal_eco/metal_eco.mk
include tests/formal/formal.mk
