# ---------------------------------------------------------------
# Makefile  Build, check and sign-off targets of nanning-llr
# ---------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := ci

include flow/flow.mk
include flow/backend.mk

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 4
# Whole runs write their figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record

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
# Decoder unit bench at any CHIEN_POSITIONS
# ===============================================================
# `make decoder-unit CHIEN_POSITIONS=11` builds the bench against a copy of
# the parameter file with that value, placed first on the include path.
CHIEN_POSITIONS ?= $(shell sed -n 's/^localparam CHIEN_POSITIONS *= *\([0-9]*\);.*/\1/p' rtl/llr_params.vh)
DECODER_UNIT    := build/decoder_p$(CHIEN_POSITIONS)
DECODER_FILES   := models/fakeregfile_64x64.v rtl/llr_gf_multiplier.v rtl/llr_gf_inverter.v \
                   rtl/llr_syndrome.v rtl/llr_keyeq.v rtl/llr_chien.v rtl/llr_gearbox.v \
                   rtl/llr_rf_64x64.v rtl/llr_delay_line.v rtl/llr_decoder.v
DECODER_SEED    ?= 1
BENCH_JOBS      ?= 4

.PHONY: decoder-unit
decoder-unit:
	rm -rf $(DECODER_UNIT)
	mkdir -p $(DECODER_UNIT)
	sed 's/^\(localparam CHIEN_POSITIONS *= *\)[0-9]*;/\1$(CHIEN_POSITIONS);/' rtl/llr_params.vh \
	    > $(DECODER_UNIT)/llr_params.vh
	grep -q '^localparam CHIEN_POSITIONS *= *$(CHIEN_POSITIONS);' $(DECODER_UNIT)/llr_params.vh
	verilator --binary --timing --timescale 1ns/1ps --threads 1 -j $(BENCH_JOBS) \
	    --top-module llr_decoder_tb --Mdir $(DECODER_UNIT)/obj -o llr_decoder_tb \
	    +incdir+$(DECODER_UNIT) +incdir+rtl $(DECODER_FILES) tests/unit/llr_decoder_tb.sv \
	    > $(DECODER_UNIT)/build.log 2>&1 || { tail -n 20 $(DECODER_UNIT)/build.log; exit 1; }
	$(DECODER_UNIT)/obj/llr_decoder_tb +seed=$(DECODER_SEED) > $(DECODER_UNIT)/bench.log 2>&1; \
	    status=$$?; grep -E 'P = |codewords|Error|BENCH' $(DECODER_UNIT)/bench.log | head -n 20; \
	    test $$status -eq 0 && ! grep -q 'Error' $(DECODER_UNIT)/bench.log && grep -q '^BENCH PASS' $(DECODER_UNIT)/bench.log

# ===============================================================
# Function checks
# ===============================================================
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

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
# Layout targets that sign-off does not measure
# ===============================================================
TARGET_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(ASAP7_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
TARGET_DEF_llr_port ?= build/llr_port/final.def
TARGET_DEF_llr_tile ?= build/llr_tile/final.def
TARGET_PORT_LEF     ?= build/llr_port/llr_port.lef

.PHONY: targets-llr_port targets-llr_tile
targets-llr_port:
	$(PYTHON) scripts/check_targets.py --level llr_port --def $(TARGET_DEF_llr_port) \
	    --lef $(TARGET_LEFS) --synth build/llr_port/synth.v

targets-llr_tile:
	$(PYTHON) scripts/check_targets.py --level llr_tile --def $(TARGET_DEF_llr_tile) \
	    --lef $(TARGET_LEFS) $(TARGET_PORT_LEF)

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

# ===============================================================
# Sign-off of both levels
# ===============================================================
# Each level is built from its RTL to GDS, then judged whole; the tile
# reads the partition's views, so the partition comes first. The
# project's own checks follow on the final netlists.
SIGNOFF_NETLISTS := CHECK_NETLIST_llr_port=build/signoff/llr_port/layout/final.v \
                    CHECK_NETLIST_llr_tile=build/signoff/llr_tile/layout/final.v

.PHONY: signoff signoff-llr_port signoff-llr_tile own-checks handoff
signoff: signoff-llr_port signoff-llr_tile own-checks

signoff-llr_port: llr_port_layout
	$(SIGNOFF) run signoff/llr_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/llr_port

signoff-llr_tile: signoff-llr_port llr_tile_final
	$(SIGNOFF) run signoff/llr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/llr_tile

own-checks:
	$(MAKE) scan-llr_port scan-llr_tile $(SIGNOFF_NETLISTS)
	$(MAKE) xprop-llr_port xprop-llr_tile
	$(MAKE) xprop-netlist-llr_port xprop-netlist-llr_tile $(SIGNOFF_NETLISTS)
	$(MAKE) flat-timing FLAT_CORNER=slow
	$(MAKE) flat-timing FLAT_CORNER=fast
	$(MAKE) targets-llr_port targets-llr_tile

# Static drop maps of each rail, from the sign-off runs' ir reports. A
# cell of the map shows its worst point, in mV below 0.7 V or above 0 V.
IR_RAILS        := VDD VSS
IR_OFFSET_VDD   := 0.7
IR_SCALE_VDD    := -1000
IR_OFFSET_VSS   := 0
IR_SCALE_VSS    := 1000
IR_MAP_llr_port := --def build/llr_port/final.def --tile 1.08 --width 500 --bins 0.25,0.5,1,2,4.2 \
                   --macro $(KIT_DIR)/lef/fakeram_256x64.lef --macro $(KIT_DIR)/lef/fakeregfile_64x64.lef
IR_MAP_llr_tile := --def build/llr_tile/final.def --tile 5.4 --width 1200 --bins 2,4,8,12,16.8 \
                   --macro build/llr_port/llr_port.lef

.PHONY: ir-maps
ir-maps: $(foreach level,$(LEVELS),$(foreach rail,$(IR_RAILS),doc/figures/$(level)_ir_$(rail).png))

define ir_map_rule
doc/figures/$(1)_ir_%.png: build/signoff/$(1)/ir/%.voltage.csv scripts/heat_map.py
	$$(PICTURE_PYTHON) scripts/heat_map.py --points $$< --columns 'X location,Y location,Voltage' \
	    --offset $$(IR_OFFSET_$$*) --scale $$(IR_SCALE_$$*) --statistic max $$(IR_MAP_$(1)) --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call ir_map_rule,$(level))))

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
handoff: llr_port_layout llr_tile_final llr_tile_views
	rm -rf build/handoff
	mkdir -p build/handoff
	for level in llr_port llr_tile; do \
	    for view in gds v spef def; do \
	        cp build/$$level/final.$$view build/handoff/$$level.$$view || exit 1; \
	    done; \
	done
	cp build/llr_port/llr_port.lef build/llr_port/llr_port_slow.lib \
	    build/llr_port/llr_port_typical.lib build/llr_port/llr_port_fast.lib build/handoff/
	cp build/llr_tile/llr_tile.lef build/llr_tile/llr_tile_slow.lib \
	    build/llr_tile/llr_tile_typical.lib build/llr_tile/llr_tile_fast.lib build/handoff/
	cp constraints/*.sdc build/handoff/

.PHONY: clean
clean:
	rm -rf build/*
