# ---------------------------------------------------------------
# Makefile  Build, check and sign-off targets of nanning-llr
# ---------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := ci

# Own checks read the layouts that sign-off judged. With JUDGED set, a
# check waits for the check of the judged list instead of the layout's
# rules, so that it never builds or rebuilds a layout.
JUDGED         ?=
judged_or       = $(if $(JUDGED),judged-check,$(1))

include flow/llr_1100mhz.mk
include flow/flow.mk
include flow/backend.mk

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 4
# Whole runs write their figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record

# ===============================================================
# Release 1.1 sources
# ===============================================================
# rtl/, designs/ and model/ hold release 1.1's design. The bench of
# release 1.1 stands as a patch on the locked bench and is applied to a
# copy, together with the sources, so that the levels of release 1.1
# judge one folder.
ECO1_SRC         := build/eco1/src
ECO1_PATCHES     := eco/eco1_bench.patch

# The copy is remade when the patch or a source changes. Its
# design files name the copy's RTL and bench.
ECO1_INPUTS      := $(ECO1_PATCHES) $(wildcard rtl/* tb/* models/* model/*.py designs/*.json) scripts/eco_designs.py
ECO1_READY       := $(ECO1_SRC)/applied.txt

$(ECO1_READY): $(ECO1_INPUTS)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb models model designs $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_designs.py --src $(ECO1_SRC) $(ECO1_SRC)/designs/llr_port.json $(ECO1_SRC)/designs/llr_tile.json
	md5sum $(ECO1_PATCHES) > $@
	@echo "eco1-sources: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

.PHONY: eco1-sources
eco1-sources: $(ECO1_READY)

# ===============================================================
# 1.1 GHz grade
# ===============================================================
# Design files of the grade: release 1.1's, with the core clock at the
# grade's period, which the bench also takes, and the grade's constraints.
GRADE_DESIGNS_READY := $(GRADE_DESIGNS)/llr_port.json $(GRADE_DESIGNS)/llr_tile.json

$(GRADE_DESIGNS)/%.json: $(ECO1_READY) scripts/grade_designs.py $(GRADE_PORT_SDC) $(GRADE_TILE_SDC)
	$(PYTHON) scripts/grade_designs.py --period $(GRADE_PERIOD_NS) --suffix $(GRADE_SUFFIX) \
	    --out $(GRADE_DESIGNS) $(ECO1_SRC)/designs/$*.json

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS_READY)

# make grade-llr_port_place runs llr_port_place in the grade's folders,
# and so on for every layout target.
.PHONY: grade-%
grade-%: $(ECO1_READY) $(GRADE_DESIGNS_READY)
	+$(GRADE_MAKE) $*

# ===============================================================
# Models
# ===============================================================
# Model checking runs outside CI: it needs the rumur package.
.PHONY: model model-negative model-test model-test-eco1 vectors vectors-check
model: model-test
	bash model/murphi/run.sh

# Each rule switch off, and the release 1.0 sender, must end in an error
model-negative:
	bash model/murphi/run.sh --negative

model-test:
	$(PYTHON) model/test_model.py

# The reference model of release 1.1, with the replay hold
model-test-eco1: $(ECO1_READY)
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py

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

# CI runs them on release 1.1's sources with its bench
FUNCTION_LEVELS := llr_port_eco1 llr_tile_eco1

.PHONY: $(FUNCTION_LEVELS:%=function-%)
$(FUNCTION_LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$*.function

function-llr_port_eco1 function-llr_tile_eco1: $(ECO1_READY)

# ===============================================================
# Long-link failures at the tile
# ===============================================================
# The tile bench's failures run, whole, at the longest PCS and channel
# latency of one VL at line rate, which the bench's own runs shorten. It
# failed on the RTL of 6412bdc, which sent one flit twice when a replay
# restarted in the cycle in which the replay reader picked its VL.
LONG_LINK        := build/long_link
LONG_LINK_DESIGN ?= designs/llr_tile.json
LONG_LINK_PERIOD ?= 1
LONG_LINK_LIST    = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]] if sys.argv[2] != "bench" else d["bench"]["files"]))' $(LONG_LINK_DESIGN)
LONG_LINK_INCS    = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join("+incdir+" + p for p in d["bench"]["inc"]))' $(LONG_LINK_DESIGN)

.PHONY: bench-long-link-failures
bench-long-link-failures:
	rm -rf $(LONG_LINK)
	mkdir -p $(LONG_LINK)
	verilator --binary --timing --timescale 1ns/1ps --threads 1 -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module llr_tile_tb --Mdir $(LONG_LINK)/obj -o llr_tile_tb $$($(LONG_LINK_INCS)) \
	    models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
	    $$($(LONG_LINK_LIST) files) $$($(LONG_LINK_LIST) bench) > $(LONG_LINK)/build.log 2>&1 || { tail -n 20 $(LONG_LINK)/build.log; exit 1; }
	$(LONG_LINK)/obj/llr_tile_tb +test=failures +link_latency=109 +period_ns=$(LONG_LINK_PERIOD) > $(LONG_LINK)/bench.log 2>&1; \
	    status=$$?; grep -E 'ERROR|FIGURE|BENCH' $(LONG_LINK)/bench.log | head -n 10; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(LONG_LINK)/bench.log && ! grep -q 'BENCH FAIL' $(LONG_LINK)/bench.log

# ===============================================================
# Early constraint checks
# ===============================================================
.PHONY: early-llr_port early-llr_tile
EARLY_DEF_llr_port ?= build/llr_port/3_global_place.def

early-llr_port: $(EARLY_DEF_llr_port) $(ECO1_READY)
	$(SIGNOFF) run signoff/llr_port_eco1.toml --early $< -j $(SIGNOFF_JOBS) \
	    --out build/signoff/llr_port_eco1.early

early-llr_tile: build/llr_tile/synth.v $(ECO1_READY)
	$(SIGNOFF) run signoff/llr_tile_eco1.toml --early $< -j $(SIGNOFF_JOBS) \
	    --out build/signoff/llr_tile_eco1.early

# The grade's levels, on the partition's global placement and the top's
# netlist
.PHONY: early-llr_port_1100mhz early-llr_tile_1100mhz
early-llr_port_1100mhz: grade-llr_port_global_place
	$(SIGNOFF) run signoff/llr_port_1100mhz.toml --early $(GRADE_PORT)/3_global_place.def -j $(SIGNOFF_JOBS) \
	    --out build/signoff/llr_port_1100mhz.early

early-llr_tile_1100mhz: $(GRADE_TILE)/synth.v $(GRADE_DESIGNS_READY)
	$(SIGNOFF) run signoff/llr_tile_1100mhz.toml --early $< -j $(SIGNOFF_JOBS) \
	    --out build/signoff/llr_tile_1100mhz.early

# ===============================================================
# Floorplan and scan targets
# ===============================================================
.PHONY: floorplan-check
floorplan-check: build/llr_port/3_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level llr_port

# Outline, macros, partitions and pin edges of the routed layouts
.PHONY: floorplan-final-llr_port floorplan-final-llr_tile
floorplan-final-llr_port floorplan-final-llr_tile: floorplan-final-%: $(call judged_or,)
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(TARGET_DEF_$*) --final

# ===============================================================
# Layout targets that sign-off does not measure
# ===============================================================
TARGET_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(ASAP7_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
TARGET_DEF_llr_port ?= build/llr_port/final.def
TARGET_DEF_llr_tile ?= build/llr_tile/final.def
TARGET_PORT_LEF     ?= build/llr_port/llr_port.lef
# The partition's starting utilization is that of the netlist that its
# floorplan was sized from
TARGET_SYNTH_llr_port ?= build/llr_port/synth.v
# Both latencies of the sustained workload and the failures run, at RTL
# and on the final netlists, from the bench and gate-level logs
TARGET_RUNS_llr_port ?= build/signoff/llr_port
TARGET_RUNS_llr_tile ?= build/signoff/llr_tile

.PHONY: targets-llr_port targets-llr_tile
targets-llr_port: $(call judged_or,)
	$(PYTHON) scripts/check_targets.py --level llr_port --def $(TARGET_DEF_llr_port) \
	    --lef $(TARGET_LEFS) --synth $(TARGET_SYNTH_llr_port) --runs $(TARGET_RUNS_llr_port)

targets-llr_tile: $(call judged_or,)
	$(PYTHON) scripts/check_targets.py --level llr_tile --def $(TARGET_DEF_llr_tile) \
	    --lef $(TARGET_LEFS) $(TARGET_PORT_LEF) --runs $(TARGET_RUNS_llr_tile)

# ===============================================================
# Continuous integration
# ===============================================================
# Four branches run side by side: the models with the decoder unit bench
# at 11 and 16 positions and the unit benches, the function checks of
# each level of release 1.1, and the flow. The flow synthesizes the
# partition and stops after its global placement; equivalence then proves
# that netlist equal to the RTL. The tile's early check reads a netlist
# synthesized before any partition is routed, so with no timing of the
# partition. Job counts add up to the machine's 15 cores, and most go to
# the tile, whose mutants take longest.
CI_JOBS_PORT   ?= 3
CI_JOBS_TILE   ?= 10
CI_FLOW_THREADS ?= 2

.PHONY: ci ci-models ci-function-llr_port ci-function-llr_tile ci-flow
# The release 1.1 copy is made once before the parallel part: each part's
# own make would otherwise apply the patch into the same folder at once.
ci:
	$(MAKE) eco1-sources
	$(MAKE) -j 4 --output-sync=target ci-models ci-function-llr_port ci-function-llr_tile ci-flow

ci-models: model-test model-test-eco1 vectors-check
	$(MAKE) decoder-unit CHIEN_POSITIONS=11 BENCH_JOBS=2
	$(MAKE) decoder-unit CHIEN_POSITIONS=16 BENCH_JOBS=2
	$(MAKE) unit-benches
	$(MAKE) mutant-framer-spacing

ci-function-llr_port:
	$(MAKE) function-llr_port_eco1 SIGNOFF_JOBS=$(CI_JOBS_PORT)

ci-function-llr_tile:
	$(MAKE) function-llr_tile_eco1 SIGNOFF_JOBS=$(CI_JOBS_TILE)

ci-flow:
	$(MAKE) llr_port_global_place TOOL_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) floorplan-check
	$(MAKE) equiv-llr_port EQUIV_NETLIST_llr_port=build/llr_port/3_global_place.v TOOL_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) early-llr_port SIGNOFF_JOBS=$(CI_FLOW_THREADS)
	$(MAKE) early-llr_tile SIGNOFF_JOBS=$(CI_FLOW_THREADS) TOOL_THREADS=$(CI_FLOW_THREADS) PORT_SLOW_LIB=

# ===============================================================
# Sign-off
# ===============================================================
# make signoff judges release 1.1 from a clean checkout: it synthesizes
# and lays out both levels to GDS, runs the sign-off command at each
# level whole, and runs the project's own checks on the files that the
# runs judged. make signoff-1.2 does the same for the 1.1 GHz grade.
#
# A tile run reached 33 GB in its largest process on a machine of 47 GB,
# so the tile's run waits for the partition's and nothing runs beside
# it. One run takes about 25 minutes a partition and 2 h 15 min a tile.
SIGNOFF_JOBS_llr_port_eco1 ?= 4
SIGNOFF_JOBS_llr_tile_eco1 ?= 10
SIGNOFF_JOBS_llr_port_1100mhz ?= 4
SIGNOFF_JOBS_llr_tile_1100mhz ?= 10

# Files of each level that its run must read, and the rest of what the
# own checks read from the layout. Each run lists their checksums before
# it starts and seals the list with its report and views when it ends;
# a file that changed in between fails the run.
JUDGED_READ_llr_port_eco1 := build/llr_port/synth.v build/llr_port/final.def build/llr_port/final.gds
JUDGED_READ_llr_tile_eco1 := build/llr_tile/synth.v build/llr_tile/final.def build/llr_tile/final.gds \
                             build/llr_port/llr_port.lef build/llr_port/final.gds \
                             $(foreach corner,slow typical fast,build/llr_port/llr_port_$(corner).lib)
JUDGED_READ_llr_port_1100mhz := $(GRADE_PORT)/synth.v $(GRADE_PORT)/final.def $(GRADE_PORT)/final.gds
JUDGED_READ_llr_tile_1100mhz := $(GRADE_TILE)/synth.v $(GRADE_TILE)/final.def $(GRADE_TILE)/final.gds \
                             $(GRADE_PORT)/llr_port.lef $(GRADE_PORT)/final.gds \
                             $(foreach corner,slow typical fast,$(GRADE_PORT)/llr_port_$(corner).lib)
JUDGED_llr_port_eco1      := $(JUDGED_READ_llr_port_eco1) $(ECO1_READY)
JUDGED_llr_tile_eco1      := $(JUDGED_READ_llr_tile_eco1) build/llr_tile/final.v $(ECO1_READY)
JUDGED_llr_port_1100mhz   := $(JUDGED_READ_llr_port_1100mhz) $(GRADE_DESIGNS_READY)
JUDGED_llr_tile_1100mhz   := $(JUDGED_READ_llr_tile_1100mhz) $(GRADE_TILE)/final.v $(GRADE_DESIGNS_READY)
JUDGED_RUN                 = $(PYTHON) scripts/judged_layout.py
JUDGED_LEVELS             ?= llr_port_eco1 llr_tile_eco1

SIGNED_LEVELS             := llr_port_eco1 llr_tile_eco1 llr_port_1100mhz llr_tile_1100mhz

.PHONY: signoff signoff-1.1 signoff-1.2 $(SIGNED_LEVELS:%=signoff-%) own-checks own-checks-1.2
signoff: signoff-1.1

signoff-1.1:
	$(MAKE) signoff-llr_port_eco1
	$(MAKE) signoff-llr_tile_eco1
	$(MAKE) own-checks

signoff-1.2:
	$(MAKE) signoff-llr_port_1100mhz
	$(MAKE) signoff-llr_tile_1100mhz
	$(MAKE) own-checks-1.2

$(SIGNED_LEVELS:%=signoff-%): signoff-%:
	mkdir -p build/signoff
	$(JUDGED_RUN) start --list build/signoff/$*.judged --files $(JUDGED_$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_RECORD) --out build/signoff/$*
	$(JUDGED_RUN) seal --list build/signoff/$*.judged --report build/signoff/$*/report.json --read $(JUDGED_READ_$*)

signoff-llr_port_eco1: llr_port_layout $(ECO1_READY)
signoff-llr_tile_eco1: llr_tile_final $(ECO1_READY)
signoff-llr_port_1100mhz: grade-llr_port_layout $(GRADE_DESIGNS_READY)
signoff-llr_tile_1100mhz: grade-llr_tile_final $(GRADE_DESIGNS_READY)

# A release run judges the same layout with the release bars, against
# the figures of runs/signoff.csv. Each has a folder and a judged list of
# its own under build/release, so that the whole run's folder, which the
# own checks read, stays as that run left it.
RELEASE_OUT   := build/release
RELEASE_LEVELS = llr_port_eco1 llr_tile_eco1

.PHONY: release $(SIGNED_LEVELS:%=release-%)
release: $(RELEASE_LEVELS:%=release-%)

$(SIGNED_LEVELS:%=release-%): release-%:
	mkdir -p $(RELEASE_OUT)
	$(JUDGED_RUN) start --list $(RELEASE_OUT)/$*.judged --files $(JUDGED_$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) --release --out $(RELEASE_OUT)/$*
	$(JUDGED_RUN) seal --list $(RELEASE_OUT)/$*.judged --report $(RELEASE_OUT)/$*/report.json --read $(JUDGED_READ_$*)

release-llr_port_eco1: llr_port_layout $(ECO1_READY)
release-llr_tile_eco1: llr_tile_final $(ECO1_READY)
release-llr_port_1100mhz: grade-llr_port_layout $(GRADE_DESIGNS_READY)
release-llr_tile_1100mhz: grade-llr_tile_final $(GRADE_DESIGNS_READY)

# Own checks of one release: its two judged levels, their netlists,
# layouts and sign-off folders, and its sources. OWN_RUNS=build/release
# reads the folders and judged lists of the release runs instead of the
# whole runs'.
OWN_RUNS    ?= build/signoff
OWN_PORT     = $(word 1,$(OWN_LEVELS))
OWN_TILE     = $(word 2,$(OWN_LEVELS))
OWN_PORT_DIR ?= build/$(OWN_PORT)
OWN_TILE_DIR ?= build/$(OWN_TILE)
OWN_SETTINGS = JUDGED=1 JUDGED_LEVELS='$(OWN_LEVELS)' \
               CHECK_NETLIST_llr_port=$(OWN_RUNS)/$(OWN_PORT)/layout/final.v \
               CHECK_NETLIST_llr_tile=$(OWN_TILE_DIR)/final.v \
               FLAT_OUT_llr_port=$(OWN_RUNS)/$(OWN_PORT) FLAT_OUT_llr_tile=$(OWN_RUNS)/$(OWN_TILE) \
               TARGET_DEF_llr_port=$(OWN_PORT_DIR)/final.def TARGET_DEF_llr_tile=$(OWN_TILE_DIR)/final.def \
               TARGET_PORT_LEF=$(OWN_PORT_DIR)/llr_port.lef \
               TARGET_RUNS_llr_port=$(OWN_RUNS)/$(OWN_PORT) TARGET_RUNS_llr_tile=$(OWN_RUNS)/$(OWN_TILE) \
               MACRO_PORT_DEF=$(OWN_RUNS)/$(OWN_PORT)/layout/final.def \
               MACRO_TILE_DEF=$(OWN_TILE_DIR)/final.def MACRO_TILE_GDS=$(OWN_TILE_DIR)/final.gds

# Release 1.1's layouts are built in the flow's own folders
own-checks:
	$(MAKE) own-checks-of OWN_LEVELS='llr_port_eco1 llr_tile_eco1' OWN_DESIGNS=$(ECO1_SRC)/designs \
	    OWN_PORT_DIR=build/llr_port OWN_TILE_DIR=build/llr_tile

# The grade's own checks add its abstract against release 1.1's, and
# time the tile flat with the grade's constraints
own-checks-1.2:
	$(MAKE) own-checks-of OWN_LEVELS='llr_port_1100mhz llr_tile_1100mhz' OWN_DESIGNS=$(GRADE_DESIGNS) \
	    TARGET_SYNTH_llr_port=$(GRADE_PORT)/synth.v FLAT_SDC=$(GRADE_TILE_SDC) LONG_LINK_PERIOD=$(GRADE_PERIOD_NS)
	$(MAKE) abstract-check ABSTRACT_CANDIDATE=$(GRADE_PORT)/llr_port.lef
	$(MAKE) abstract-check-negative

.PHONY: own-checks-of
own-checks-of:
	$(MAKE) judged-check JUDGED_LEVELS='$(OWN_LEVELS)'
	$(MAKE) judged-check-negative JUDGED_LEVELS='$(OWN_LEVELS)'
	$(MAKE) $(OWN_SETTINGS) scan-llr_port scan-llr_tile
	$(MAKE) xprop-llr_port xprop-llr_tile XPROP_DESIGNS=$(OWN_DESIGNS)
	$(MAKE) $(OWN_SETTINGS) xprop-netlist-llr_port xprop-netlist-llr_tile
	$(MAKE) $(OWN_SETTINGS) flat-timing FLAT_CORNER=slow
	$(MAKE) $(OWN_SETTINGS) flat-timing FLAT_CORNER=fast
	$(MAKE) $(OWN_SETTINGS) flat-timing-scan-enable FLAT_CORNER=slow
	$(MAKE) $(OWN_SETTINGS) flat-timing-scan-enable FLAT_CORNER=fast
	$(MAKE) $(OWN_SETTINGS) targets-llr_port targets-llr_tile
	$(MAKE) $(OWN_SETTINGS) floorplan-final-llr_port floorplan-final-llr_tile
	$(MAKE) $(OWN_SETTINGS) macros-check
	$(MAKE) bench-long-link-failures LONG_LINK_DESIGN=$(OWN_DESIGNS)/llr_tile.json
	$(MAKE) unit-benches mutant-pool-survivors mutant-framer-spacing

# ===============================================================
# Layouts that sign-off judged
# ===============================================================
.PHONY: judged-check judged-check-negative
judged-check:
	for level in $(JUDGED_LEVELS); do $(JUDGED_RUN) check --list $(OWN_RUNS)/$$level.judged || exit 1; done

# The check must fail on a listed file whose content differs and on a
# listed file that is missing.
JUDGED_BAD           := build/judged_negative
JUDGED_SAMPLE         = $(OWN_RUNS)/$(lastword $(JUDGED_LEVELS)).judged

judged-check-negative:
	rm -rf $(JUDGED_BAD)
	mkdir -p $(JUDGED_BAD)
	awk '!/^# / && !done { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } 1' \
	    $(JUDGED_SAMPLE) > $(JUDGED_BAD)/changed.judged
	! $(JUDGED_RUN) check --list $(JUDGED_BAD)/changed.judged > $(JUDGED_BAD)/changed.log
	grep -q '^judged_layout: FAIL, .* is not the file judged$$' $(JUDGED_BAD)/changed.log
	awk '!/^# / && !done { $$0 = substr($$0, 1, 66) "$(JUDGED_BAD)/absent.def"; done = 1 } 1' \
	    $(JUDGED_SAMPLE) > $(JUDGED_BAD)/missing.judged
	! $(JUDGED_RUN) check --list $(JUDGED_BAD)/missing.judged > $(JUDGED_BAD)/missing.log
	grep -q '^judged_layout: FAIL, $(JUDGED_BAD)/absent.def is missing$$' $(JUDGED_BAD)/missing.log
	@echo "judged-check-negative: the check failed on both bad inputs"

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

# Pin tables of the tile for the integration notes, from the routed DEF
PIN_LAYOUT ?= 002e

.PHONY: pin-tables
pin-tables: build/llr_tile/final.def scripts/pin_map.py
	$(PYTHON) scripts/pin_map.py --def $< --layout $(PIN_LAYOUT) \
	    --groups doc/tables/llr_tile_pin_groups.rst --supply doc/tables/llr_tile_supply_pins.rst \
	    --list doc/tables/llr_tile_pins.csv

# ===============================================================
# Macros of the routed levels
# ===============================================================
# Eleven macros at their planned places in the signed-off partition,
# eight partitions in the tile, and 88 macros and no withdrawn cell in
# the merged GDS. A missing input fails the check.
LAYOUT_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MACRO_PORT_DEF   ?= build/signoff/llr_port/layout/final.def
MACRO_TILE_DEF   ?= build/llr_tile/final.def
MACRO_TILE_GDS   ?= build/llr_tile/final.gds
MACRO_CHECK       = $(LAYOUT_PYTHON) scripts/check_macros.py --lef $(TARGET_LEFS)

.PHONY: macros-check macros-check-negative
macros-check: $(call judged_or,)
	$(MACRO_CHECK) --port-def $(MACRO_PORT_DEF) --tile-def $(MACRO_TILE_DEF) --tile-gds $(MACRO_TILE_GDS)

# The check must fail on each bad input: a partition without one of
# its SRAMs, a tile GDS that holds a withdrawn cell, and a missing GDS.
MACRO_BAD        := build/macros_negative

macros-check-negative:
	rm -rf $(MACRO_BAD)
	mkdir -p $(MACRO_BAD)
	$(LAYOUT_PYTHON) tests/macros/bad_inputs.py --def $(MACRO_PORT_DEF) --gds $(MACRO_TILE_GDS) --out $(MACRO_BAD)
	! $(MACRO_CHECK) --port-def $(MACRO_BAD)/llr_port.def --tile-def $(MACRO_TILE_DEF) \
	    --tile-gds $(MACRO_TILE_GDS) > $(MACRO_BAD)/missing_macro.log
	grep -q '^partition DEF: fakeram_256x64 .* FAIL$$' $(MACRO_BAD)/missing_macro.log
	! $(MACRO_CHECK) --port-def $(MACRO_PORT_DEF) --tile-def $(MACRO_TILE_DEF) \
	    --tile-gds $(MACRO_BAD)/llr_tile.gds > $(MACRO_BAD)/withdrawn_cell.log
	grep -q '^tile GDS: cells named fakeram_256x128\* .* FAIL$$' $(MACRO_BAD)/withdrawn_cell.log
	! $(MACRO_CHECK) --port-def $(MACRO_PORT_DEF) --tile-def $(MACRO_TILE_DEF) \
	    --tile-gds $(MACRO_BAD)/absent.gds > $(MACRO_BAD)/missing_gds.log
	grep -q '^check_macros: FAIL, input not read' $(MACRO_BAD)/missing_gds.log
	@echo "macros-check-negative: the check failed on all three bad inputs"

# ===============================================================
# Abstract of the 1.1 GHz grade
# ===============================================================
# The grade's partition drops into the slots of release 1.1, so its
# abstract must equal release 1.1's in size, pin names, directions,
# uses, layers and shapes. A missing input fails the check.
ABSTRACT_REFERENCE ?= build/llr_port/llr_port.lef
ABSTRACT_CANDIDATE ?= build/llr_port_1100mhz/llr_port.lef
ABSTRACT_CHECK      = python3 scripts/check_abstract.py

.PHONY: abstract-check abstract-check-negative
abstract-check:
	$(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_CANDIDATE)

# The check must fail on each bad copy of the reference: a pin moved by
# one M5 track, a pin renamed, the height 0.216 um more, a pin on M4,
# and a missing abstract.
ABSTRACT_BAD       := build/abstract_negative

abstract-check-negative:
	rm -rf $(ABSTRACT_BAD)
	mkdir -p $(ABSTRACT_BAD)
	python3 tests/abstract/bad_inputs.py --lef $(ABSTRACT_REFERENCE) --out $(ABSTRACT_BAD)
	! $(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_BAD)/moved_pin.lef \
	    > $(ABSTRACT_BAD)/moved_pin.log
	grep -q '^pin layers and shapes: 1 of .* FAIL$$' $(ABSTRACT_BAD)/moved_pin.log
	! $(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_BAD)/renamed_pin.lef \
	    > $(ABSTRACT_BAD)/renamed_pin.log
	grep -q '^pins: .* FAIL$$' $(ABSTRACT_BAD)/renamed_pin.log
	! $(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_BAD)/taller.lef \
	    > $(ABSTRACT_BAD)/taller.log
	grep -q '^size: .* FAIL$$' $(ABSTRACT_BAD)/taller.log
	! $(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_BAD)/layer_m4.lef \
	    > $(ABSTRACT_BAD)/layer_m4.log
	grep -q '^  [^ ]*: layers M4, reference M5$$' $(ABSTRACT_BAD)/layer_m4.log
	! $(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_BAD)/absent.lef \
	    > $(ABSTRACT_BAD)/missing_lef.log
	grep -q '^check_abstract: FAIL, input not read' $(ABSTRACT_BAD)/missing_lef.log
	@echo "abstract-check-negative: the check failed on all five bad inputs"

# ===============================================================
# Egress pop mutant at every seed
# ===============================================================
# Mutant 3 of the sign-off draw, caught by starve and replay at seeds 1
# to 8 on the patched sources
.PHONY: mutant-egress-pop
mutant-egress-pop: $(ECO1_READY)
	bash tests/mutants/egress_pop_seeds.sh $(ECO1_SRC) build/egress_pop_seeds

# ===============================================================
# Pool mutant that the tile bench leaves alive
# ===============================================================
# Mutant 31 of the tile's draw, caught by the pool's unit bench
.PHONY: mutant-pool-survivors
mutant-pool-survivors:
	bash tests/mutants/pool_survivors.sh build/pool_survivors

# ===============================================================
# ECO 1 bench runs beyond the design files
# ===============================================================
# Every run of both levels but the hold cases, with REPLAY_HOLD at the
# integration setting for the run's link latency, and the failures run of
# each level against a peer of the other release. Plusargs given in
# BENCH_EXTRA_PLUSARGS go ahead of every run's own.
ECO1_EXTRA           := build/eco1/extra
BENCH_EXTRA_PLUSARGS ?=
ECO1_DESIGN_FILES     = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

define eco1_extra_build
$(ECO1_EXTRA)/$(1)/obj/$(1)_tb: $(ECO1_READY)
	rm -rf $(ECO1_EXTRA)/$(1)
	mkdir -p $(ECO1_EXTRA)/$(1)
	verilator --binary --timing --timescale 1ns/1ps --threads 1 -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(1)_tb --Mdir $(ECO1_EXTRA)/$(1)/obj -o $(1)_tb +incdir+$(ECO1_SRC)/rtl +incdir+$(ECO1_SRC)/tb \
	    models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
	    $$$$($(ECO1_DESIGN_FILES) $(ECO1_SRC)/designs/$(1).json) $(ECO1_SRC)/tb/$(1)_tb.sv \
	    > $(ECO1_EXTRA)/$(1)/build.log 2>&1 || { tail -n 20 $(ECO1_EXTRA)/$(1)/build.log; exit 1; }
endef
$(foreach level,llr_port llr_tile,$(eval $(call eco1_extra_build,$(level))))

.PHONY: bench-eco1-extra
bench-eco1-extra: $(ECO1_EXTRA)/llr_port/obj/llr_port_tb $(ECO1_EXTRA)/llr_tile/obj/llr_tile_tb
	BENCH_JOBS=$(BENCH_JOBS) BENCH_EXTRA_PLUSARGS='$(BENCH_EXTRA_PLUSARGS)' bash tests/bench/eco1_extra.sh $(ECO1_SRC) $(ECO1_EXTRA)

# ===============================================================
# Hand-off views
# ===============================================================
# Each level's GDS, DEF, netlist, abstract, Liberty and SPEF at each
# corner and SDC of each mode, collected with the kit set-up script and
# the run records. The MANIFEST names the stage of every file. make
# handoff collects release 1.1.2 under build/handoff/1.1.2, and make
# handoff-1.2 the 1.1 GHz grade under build/handoff/1.2. The files keep
# the level's name in each.
HANDOFF          := build/handoff
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_RECORDS  := $(wildcard runs/*.rst) runs/signoff.csv

# $(1) level, $(2) build folder of its layout
handoff_views = build/$(2)/final.gds build/$(2)/final.def build/$(2)/final.v build/$(2)/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),build/$(2)/$(1)_$(corner).lib build/$(2)/$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),build/$(2)/$(1).$(mode).sdc)

# $(1) level, $(2) build folder of its layout, $(3) release, $(4) the
# extraction that wrote its SPEF files
define handoff_rule
$(HANDOFF)/$(3)/$(1)/MANIFEST: $(call handoff_views,$(1),$(2)) flow/kit_setup.sh scripts/check_withdrawn.py \
                          $(HANDOFF_RECORDS) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)/$(3)/$(1)
	mkdir -p $(HANDOFF)/$(3)/$(1)/runs $(HANDOFF)/$(3)/$(1)/flow $(HANDOFF)/$(3)/$(1)/scripts
	cp build/$(2)/final.gds $(HANDOFF)/$(3)/$(1)/$(1).gds
	cp build/$(2)/final.def $(HANDOFF)/$(3)/$(1)/$(1).def
	cp build/$(2)/final.v $(HANDOFF)/$(3)/$(1)/$(1).v
	cp $(filter %.lef %.lib %.spef %.sdc,$(call handoff_views,$(1),$(2))) $(HANDOFF)/$(3)/$(1)/
	cp flow/kit_setup.sh $(HANDOFF)/$(3)/$(1)/flow/
	cp scripts/check_withdrawn.py $(HANDOFF)/$(3)/$(1)/scripts/
	cp $(HANDOFF_RECORDS) $(HANDOFF)/$(3)/$(1)/runs/
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --folder $(HANDOFF)/$(3)/$(1) --out $$@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(EXTRACTION_MODEL_$(corner))) --extractor $(4)
	cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level),$(level),1.1.2,router)))
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level),$(level)$(GRADE_SUFFIX),1.2,router)))

.PHONY: handoff handoff-1.2
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/1.1.2/$(level)/MANIFEST)

# The grade's views are made in its own folders first
handoff-1.2:
	$(MAKE) grade-llr_port_views grade-llr_tile_views
	$(MAKE) $(foreach level,$(LEVELS),$(HANDOFF)/1.2/$(level)/MANIFEST)

.PHONY: clean
clean:
	rm -rf build/*
