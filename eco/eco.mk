# Metal revision sources

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_PATCH   := $(ECO_ROOT)/eco/pcr_engine_eco.patch
ECO_CASES   := $(ECO_ROOT)/tests/cases/eco
ECO_SRC     := $(ECO_ROOT)/build/eco/src
ECO_SCRATCH := $(ECO_ROOT)/build/eco/cases

.PHONY: eco-copy eco-source eco-cases

# Copy and patch the sources
# The copy is made afresh on every call, so that a change to the patch or to
# any copied file always reaches it. Fuzz is refused: every hunk must match.
eco-copy:
	@echo "eco-copy: copying rtl, model, tb and tests/model to $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/model $(ECO_ROOT)/tb $(ECO_SRC)/
	cp -r $(ECO_ROOT)/tests/model $(ECO_SRC)/tests/
	if [ -d $(ECO_CASES) ]; then cp -r $(ECO_CASES) $(ECO_SRC)/tests/cases; fi
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --batch --dry-run < $(ECO_PATCH) > /dev/null \
	  || { echo "eco-copy: $(ECO_PATCH) does not apply cleanly" >&2; exit 1; }
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_PATCH)

# Check the patched model and its cases
# The copy holds the committed cases as its tests/cases, so the model test
# compares the patched model with them, as ci-model does for the base.
eco-source: eco-copy
	python3 $(ECO_SRC)/tests/model/test_model.py
	rm -rf $(ECO_SCRATCH)
	python3 $(ECO_SRC)/model/gen_cases.py $(ECO_SCRATCH)
	@diff -r -q $(ECO_SCRATCH) $(ECO_CASES) \
	  || { echo "eco-source: tests/cases/eco differs from the patched model, run make eco-cases" >&2; exit 1; }
	@echo "eco-source: passed"

# Rewrite the committed cases from the patched model
eco-cases: eco-copy
	python3 $(ECO_SRC)/model/gen_cases.py $(ECO_CASES)
