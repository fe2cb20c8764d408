# ---------------------------------------------------------------
# Makefile  Build, check and sign-off targets of nanning-llr
# ---------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := ci

include flow/flow.mk

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 4

# ===============================================================
# Models
# ===============================================================
# Model checking runs outside CI: it needs the rumur package.
.PHONY: model model-test vectors vectors-check
model: model-test
	bash model/murphi/run.sh

model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

# The committed vector files must equal a fresh run of their generator
vectors-check:
	rm -rf build/vectors
	mkdir -p build/vectors
	$(PYTHON) model/gen_vectors.py --out build/vectors
	diff -r tests/cases build/vectors

# ===============================================================
# Function checks
# ===============================================================
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: function-llr_port function-llr_tile
function-llr_port function-llr_tile: function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$*.function

# ===============================================================
# Early constraint checks
# ===============================================================
.PHONY: early-llr_port early-llr_tile
EARLY_DEF_llr_port ?= build/llr_port/3_global_place.def

early-llr_port: $(EARLY_DEF_llr_port)
	$(SIGNOFF) run signoff/llr_port.toml --early $< -j $(SIGNOFF_JOBS) \
	    --out build/signoff/llr_port.early

early-llr_tile: build/llr_tile/synth.v
	$(SIGNOFF) run signoff/llr_tile.toml --early $< -j $(SIGNOFF_JOBS) \
	    --out build/signoff/llr_tile.early

# ===============================================================
# Floorplan and scan targets
# ===============================================================
.PHONY: floorplan-check
floorplan-check: build/llr_port/3_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level llr_port

# ===============================================================
# Continuous integration
# ===============================================================
# The flow stops after global placement of the partition; equivalence
# then proves that netlist equal to the RTL.
.PHONY: ci
ci: model-test vectors-check
	$(MAKE) function-llr_port
	$(MAKE) function-llr_tile
	$(MAKE) llr_port_global_place
	$(MAKE) floorplan-check
	$(MAKE) equiv-llr_port EQUIV_NETLIST_llr_port=build/llr_port/3_global_place.v
	$(MAKE) early-llr_port
	$(MAKE) early-llr_tile

.PHONY: clean
clean:
	rm -rf build/*
