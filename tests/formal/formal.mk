# Mutant equivalence proofs

FORMAL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_DIR   := $(FORMAL_ROOT)/tests/formal
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/mutant_proofs

# Two proofs at a time, each on one thread
FORMAL_JOBS    ?= 2
FORMAL_TIMEOUT ?= 1800
FORMAL_ONLY    ?=

.PHONY: mutant-proofs

mutant-proofs:
	python3 $(FORMAL_DIR)/run_proofs.py --build $(FORMAL_BUILD) --jobs $(FORMAL_JOBS) \
	  --timeout $(FORMAL_TIMEOUT) $(if $(FORMAL_ONLY),--only $(FORMAL_ONLY))
