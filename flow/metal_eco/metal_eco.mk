# Metal revision flow
#
# The base's database, rebuilt by the stages above, is the start. The patched
# sources are synthesized again as flow variant eco, the gate patch is derived
# from the two netlists and mapped onto free spares of the base, and only its
# nets are routed. The result is written as the eco variant's 6_1_fill.odb,
# and the flow's own final report and GDS steps finish it as they finish the
# base.

include eco/eco.mk

ECO_VARIANT  := eco
ECO_RESULTS  := $(ROOT)/build/flow/results/asap7/pcr_engine/$(ECO_VARIANT)
ECO_LOGS     := $(ROOT)/build/flow/logs/asap7/pcr_engine/$(ECO_VARIANT)
ECO_REPORTS  := $(ROOT)/build/flow/reports/asap7/pcr_engine/$(ECO_VARIANT)
ECO_WORK     := $(ROOT)/build/eco/work
ECO_STAMPS   := $(ROOT)/build/flow/stamps/$(ECO_VARIANT)
ECO_STAMP    := python3 $(ROOT)/flow/stamp.py --root $(ROOT) --stamps $(ECO_STAMPS)
ECO_SCRIPTS  := $(ROOT)/flow/metal_eco
BASE_FINAL   := $(RESULTS)/6_final.odb
ECO_SIGNOFF_CONFIG := $(ROOT)/signoff/pcr_engine_eco.toml
ECO_SIGNOFF_OUT    := $(ROOT)/build/signoff/pcr_engine-eco

# The patched copy's RTL replaces the base's, in the same order, and nothing
# else of the flow changes
ECO_ORFS = $(NO_ASLR) $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
           NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(ECO_VARIANT) \
           VERILOG_FILES="$(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))"

.PHONY: eco-synth eco-patch eco-route eco-final eco-paths eco-signoff eco-selftest ci-eco

# Synthesize the patched RTL
eco-synth: platform eco-source
	+@$(ECO_STAMP) eco-synth --after $(STAMPS)/platform.sha256 $(STAGE_INPUTS) \
	  --tree $(ECO_SRC)/rtl $(addprefix --file ,$(filter-out $(ROOT)/rtl/%,$(SYNTH_FILES))) \
	  --probe "yosys -V" \
	  $(addprefix --output $(ECO_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc) \
	  --run "rm -f $(ECO_RESULTS)/clock_period.txt" \
	  --run '$(ECO_ORFS) do-yosys-canonicalize do-yosys'

# Derive the gate patch from the base's final database and the patched netlist
eco-patch: final eco-synth
	+@$(ECO_STAMP) eco-patch --after $(STAMPS)/final.sha256 --after $(ECO_STAMPS)/eco-synth.sha256 \
	  $(STAGE_INPUTS) $(addprefix --file ,$(wildcard $(ECO_SCRIPTS)/derive_*)) \
	  --output $(ECO_WORK)/patch.json \
	  --run "mkdir -p $(ECO_WORK)" \
	  --run "python3 $(ECO_SCRIPTS)/derive_patch.py --base-odb $(BASE_FINAL) \
	    --patched $(ECO_RESULTS)/1_2_yosys.v --platform $(PLATFORM_OUT) \
	    --spare-cells '$$($(ORFS) -s print-SPARE_CELLS | sed -n 's/^SPARE_CELLS: //p')' \
	    --spare-suffix $$($(ORFS) -s print-SPARE_SUFFIX | sed -n 's/^SPARE_SUFFIX: //p') \
	    --work $(ECO_WORK)/derive --out $(ECO_WORK)/patch.json --report $(ECO_WORK)/patch.rpt"

# Map the patch onto spares and route its nets
eco-route: eco-patch
	+@$(ECO_STAMP) eco-route --after $(ECO_STAMPS)/eco-patch.sha256 $(STAGE_INPUTS) \
	  $(addprefix --file ,$(wildcard $(ECO_SCRIPTS)/apply_* $(ECO_SCRIPTS)/route_*)) \
	  $(addprefix --output $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc) \
	  --run "mkdir -p $(ECO_LOGS) $(ECO_REPORTS)" \
	  --run "cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc" \
	  --run "cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc" \
	  --run "ECO_START_ODB=$(BASE_FINAL) ECO_PATCH=$(ECO_WORK)/patch.json ECO_OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	    ECO_REPORT=$(ECO_WORK)/apply.rpt ECO_WORK=$(ECO_WORK)/route ECO_TOP_LAYER=M5 PLATFORM_DIR=$(PLATFORM_OUT) \
	    openroad -exit -no_init -threads $(NUM_CORES) $(ECO_SCRIPTS)/apply_patch.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }"

# Final report, netlist, SPEF and GDS, as for the base
eco-final: eco-route
	+@$(ECO_STAMP) eco-final --after $(ECO_STAMPS)/eco-route.sha256 $(STAGE_INPUTS) $(addprefix --file ,$(FINAL_FILES)) \
	  --probe "klayout -v" \
	  $(addprefix --output $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds) \
	  --run '$(ECO_ORFS) do-6_final.sdc do-6_report' \
	  --run '$(ECO_ORFS) do-klayout_tech do-klayout do-gds-merged' \
	  --run "cp $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds"

# Slack into every moved register pin, on the revision's extracted parasitics
# The flow's SPEF holds one corner, so each corner differs by its Liberty only.
eco_paths_corner = \
	ECO_PATHS_ODB=$(ECO_RESULTS)/6_final.odb ECO_PATHS_SPEF=$(ECO_RESULTS)/6_final.spef \
	ECO_PATHS_SDC=$(ROOT)/flow/constraints/pcr_engine.sdc ECO_PATHS_LIBS="$(call views_libs,$(1))" \
	ECO_PATHS_PATCH=$(ECO_WORK)/patch.json ECO_PATHS_CORNER=$(1) \
	openroad -exit -no_init -threads 4 $(ECO_SCRIPTS)/report_paths.tcl > $(ECO_WORK)/paths_$(1).rpt 2>&1 || status=1; \
	grep "^report_paths: " $(ECO_WORK)/paths_$(1).rpt;

eco-paths:
	@status=0; \
	$(call eco_paths_corner,SS) \
	$(call eco_paths_corner,TT) \
	$(call eco_paths_corner,FF) \
	exit $$status

# Sign-off of the metal revision, its views and the project's own checks
# Every check runs before the verdict. The layer comparison holds the masks
# that the revision must leave as they are.
ECO_VIEWS := $(ROOT)/build/views_eco
ECO_UNCHANGED_LAYERS := M6,M7,V5,V6
# The DEF writer puts the placement blockages on a layer of its own, 26/0,
# which the kit's layer map does not name

eco-signoff: eco-final
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(ECO_VIEWS) \
	  || { echo "eco-signoff: views FAILED" >&2; status=1; }; \
	$(PYTHON_EXE) $(ECO_SCRIPTS)/compare_layers.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --expect-unchanged $(ECO_UNCHANGED_LAYERS) --name PLACEMENT_BLK=26/0 --out $(ECO_WORK)/layers.csv \
	  || { echo "eco-signoff: compare-layers FAILED" >&2; status=1; }; \
	$(MAKE) --no-print-directory eco-paths || { echo "eco-signoff: eco-paths FAILED" >&2; status=1; }; \
	for check in check-scan check-xprop check-layers check-vt check-db check-spares check-bench-figures; do \
	  $(MAKE) --no-print-directory $$check CHECKS_FLOW=$(ECO_RESULTS) CHECK_SPARES_USED=allow VIEWS_OUT=$(ECO_VIEWS) \
	    BENCH_LOG_DIR=$(ECO_SIGNOFF_OUT)/bench || { echo "eco-signoff: $$check FAILED" >&2; status=1; }; \
	done; \
	exit $$status

# Own tests of the metal revision's scripts, on small cases
# The derivation must find exactly the expected points on its good case and
# refuse a patched netlist that lost a register.
ECO_SELFTEST := $(ROOT)/build/eco/selftest
ECO_CASES_DERIVE := $(ROOT)/tests/cases/eco_derive
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_DERIVE_CASE = python3 $(ECO_SCRIPTS)/derive_patch.py --base-verilog $(ECO_CASES_DERIVE)/base.v --top eco_top \
  $(addprefix --lef $(ECO_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
  --liberty "$(ECO_KIT)/lib/NLDM/*_SS_*.lib*" --spares $(ECO_CASES_DERIVE)/spares.txt --words 1 --threads 1

eco-selftest:
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	$(PYTHON_EXE) $(ROOT)/tests/cases/compare_layers/run_cases.py --out $(ECO_SELFTEST)/layers
	$(ECO_DERIVE_CASE) --patched $(ECO_CASES_DERIVE)/patched.v --out $(ECO_SELFTEST)/derive_good/patch.json
	python3 -c "import json, sys; found = sorted(json.load(open(sys.argv[1]))['compare_points']); \
	  want = sorted(open(sys.argv[2]).read().split()); \
	  sys.exit(0 if found == want else 'eco-selftest: points %s, expected %s' % (found, want))" \
	  $(ECO_SELFTEST)/derive_good/patch.json $(ECO_CASES_DERIVE)/expected_points.txt
	if $(ECO_DERIVE_CASE) --patched $(ECO_CASES_DERIVE)/patched_missing_reg.v \
	    --out $(ECO_SELFTEST)/derive_missing/patch.json > $(ECO_SELFTEST)/derive_missing.log 2>&1; then \
	  echo "eco-selftest: the derivation accepted a netlist without r_keep" >&2; exit 1; fi
	grep -A1 "have no partner:" $(ECO_SELFTEST)/derive_missing.log | grep -q "base only: r_keep"
	@echo "eco-selftest: passed"

# CI: the patched sources, the metal revision's bench and the scripts' own tests
ci-eco: eco-source eco-selftest
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/ci-eco
