# ---------------------------------------------------------------
# tools.mk  Tool commands, settings and their rules
# ---------------------------------------------------------------

# ===============================================================
# Tools and pinned thread counts
# ===============================================================
SYNTH          ?= gatesyn
PNR            ?= laypnr
SIM            ?= poppy
EQUIV          ?= eqcheck
TOOL_THREADS   ?= 8

LEVELS         := llr_port llr_tile
KIT_DIR        ?= build/kit/asap7
ASAP7_VT       ?= L R SL
KIT_READY      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# The layout flow appends one script to this command
PNR_RUN        := $(PNR) -threads $(TOOL_THREADS) -no_splash -exit

# Equivalence runs are cut off after this many seconds
EQUIV_WALL_S   ?= 3600

# Placed netlists that equivalence compares with the RTL
EQUIV_NETLIST_llr_port ?= build/llr_port/final.v
EQUIV_NETLIST_llr_tile ?= build/llr_tile/final.v

# ===============================================================
# Kit copy
# ===============================================================
$(KIT_READY): flow/kit_setup.sh scripts/check_withdrawn.py
	sh flow/kit_setup.sh

# Every other view comes with the same copy, under either spelling of its path
$(KIT_DIR)/%: $(KIT_READY)
	test -f $@

$(abspath $(KIT_DIR))/%: $(KIT_READY)
	test -f $@

# ===============================================================
# Synthesis
# ===============================================================
# The tile holds the partition as a hardened block: a black box, timed by
# the routed partition's slow view, which the tile's synthesis waits for.
# The path is fixed, so that every order of a parallel make synthesizes
# the same tile. Set empty, the tile is synthesized with no timing of the
# partition, as the early check before routing does.
PORT_SLOW_LIB  ?= build/llr_port/llr_port_slow.lib
SYNTH_BLACKBOX_llr_port :=
SYNTH_BLACKBOX_llr_tile := llr_port
SYNTH_RESETS_llr_port   := rst_n
SYNTH_RESETS_llr_tile   :=

# The file list takes a new date only when it or the checksums of the
# RTL that it names change, so that a change to one level's RTL leaves
# the other level's synthesis as it is.
build/%/rtl_files.txt: designs/%.json $(wildcard rtl/*.v rtl/*.vh) scripts/rtl_files.py
	mkdir -p $(@D)
	python3 scripts/rtl_files.py $< $(if $(SYNTH_BLACKBOX_$*),--blackbox $(SYNTH_BLACKBOX_$*)) > $@.new
	md5sum $$(cat $@.new) $(wildcard rtl/*.vh) > $(@D)/rtl_files.md5.new
	if cmp -s $@.new $@ && cmp -s $(@D)/rtl_files.md5.new $(@D)/rtl_files.md5; then \
	    rm $@.new $(@D)/rtl_files.md5.new; \
	else \
	    mv $(@D)/rtl_files.md5.new $(@D)/rtl_files.md5; mv $@.new $@; \
	fi

build/%/synth.v: build/%/rtl_files.txt constraints/%.func.sdc tools/synth.tcl $(KIT_READY)
	$(SYNTH) tools/synth.tcl top=$* out=build/$* files=build/$*/rtl_files.txt \
	    sdc=constraints/$*.func.sdc kit=$(KIT_DIR) threads=$(TOOL_THREADS) \
	    resets=$(SYNTH_RESETS_$*) blackbox=$(SYNTH_BLACKBOX_$*) \
	    box_libs=$(if $(SYNTH_BLACKBOX_$*),$(PORT_SLOW_LIB)) \
	    > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }
	grep 'FLOW-040' build/$*/synth.log
	test -s $@

build/llr_tile/synth.v: $(PORT_SLOW_LIB)

$(LEVELS:%=synth-%): synth-%: build/%/synth.v
	python3 scripts/cell_counts.py $< --top $* --macro fakeram_256x64 --macro fakeregfile_64x64 \
	    --macro llr_port --expand llr_decoder --slvt-limit 28 --limits signoff/$*.limits.toml \
	    > build/$*/cell_counts.txt; \
	    status=$$?; cat build/$*/cell_counts.txt; exit $$status

# ===============================================================
# Equivalence with the RTL
# ===============================================================
# Scan is held off and its outputs leave both designs; the partition's
# macros and, at the tile, the partitions are compared at their pins.
EQUIV_CLOCKS_llr_port := clk
EQUIV_CLOCKS_llr_tile := clk,rclk

$(LEVELS:%=equiv-%): equiv-%: build/%/synth.v $(KIT_READY)
	sh tools/equiv_job.sh top=$* netlist=$(EQUIV_NETLIST_$*) work=build/$*/equiv \
	    files=build/$*/rtl_files.txt stages=build/$*/stages clocks=$(EQUIV_CLOCKS_$*) \
	    kit=$(KIT_DIR) threads=$(TOOL_THREADS) wall=$(EQUIV_WALL_S) \
	    remove=scan_out hold=scan_en:0 blackbox=$(SYNTH_BLACKBOX_$*) \
	    box_libs=$(if $(SYNTH_BLACKBOX_$*),$(PORT_SLOW_LIB))

$(LEVELS:%=equiv-synth-%): equiv-synth-%: build/%/synth.v
	sh tools/equiv_job.sh top=$* netlist=build/$*/synth.v work=build/$*/equiv_synth \
	    files=build/$*/rtl_files.txt stages=build/$*/stages clocks=$(EQUIV_CLOCKS_$*) \
	    kit=$(KIT_DIR) threads=$(TOOL_THREADS) wall=$(EQUIV_WALL_S) \
	    blackbox=$(SYNTH_BLACKBOX_$*) \
	    box_libs=$(if $(SYNTH_BLACKBOX_$*),$(PORT_SLOW_LIB))

# ===============================================================
# ECO 1 of the partition
# ===============================================================
# The patched RTL in build/eco1/src is synthesized by the release's
# script and settings, and the ECO layout's netlist is proved against it.
# Synthesis and equivalence take four threads, the router six.
ECO1_SRC_DIR       ?= build/eco1/src
ECO1_PORT          ?= build/llr_port_eco1
ECO1_TOOL_THREADS  ?= 4
ECO1_PNR_THREADS   ?= 6
ECO1_PNR_RUN       := $(PNR) -threads $(ECO1_PNR_THREADS) -no_splash -exit

# laypnr's hold repair also pads the ends that meet the margin narrowly:
# on the routed partition it put 590 buffers on the PCS input paths for
# 10 ends under a 12 ps margin. This option pads only the ends that miss.
ECO1_HOLD_REPAIR_OPTIONS := -hold_missed_only
EQUIV_NETLIST_llr_port_eco1 ?= $(ECO1_PORT)/final.v

# Every file must lie in the patched copy, never in the released rtl/.
# The copy is remade whenever a patch changes, the bench's too, so the
# file list takes a new date only when the checksums of the RTL that it
# names change, and a change to the bench alone leaves synthesis as it is.
$(ECO1_PORT)/rtl.md5: $(ECO1_SRC_DIR)/applied.txt
	mkdir -p $(@D)
	python3 scripts/rtl_files.py $(ECO1_SRC_DIR)/designs/llr_port.json > $(@D)/rtl_files.list
	! grep -v '^$(ECO1_SRC_DIR)/rtl/' $(@D)/rtl_files.list
	md5sum $$(cat $(@D)/rtl_files.list) $(ECO1_SRC_DIR)/rtl/*.vh > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_PORT)/rtl_files.txt: $(ECO1_PORT)/rtl.md5
	cp $(@D)/rtl_files.list $@

$(ECO1_PORT)/synth.v: $(ECO1_PORT)/rtl_files.txt constraints/llr_port.func.sdc tools/synth.tcl $(KIT_READY)
	$(SYNTH) tools/synth.tcl top=llr_port out=$(ECO1_PORT) files=$(ECO1_PORT)/rtl_files.txt \
	    sdc=constraints/llr_port.func.sdc kit=$(KIT_DIR) threads=$(ECO1_TOOL_THREADS) \
	    resets=$(SYNTH_RESETS_llr_port) include=$(ECO1_SRC_DIR)/rtl \
	    > $(ECO1_PORT)/synth.log 2>&1 || { tail -20 $(ECO1_PORT)/synth.log; exit 1; }
	grep 'FLOW-040' $(ECO1_PORT)/synth.log
	test -s $@

.PRECIOUS: $(ECO1_PORT)/rtl.md5 $(ECO1_PORT)/rtl_files.txt $(ECO1_PORT)/synth.v

synth-llr_port_eco1: $(ECO1_PORT)/synth.v
	python3 scripts/cell_counts.py $< --top llr_port --macro fakeram_256x64 --macro fakeregfile_64x64 \
	    --expand llr_decoder --slvt-limit 28 > $(ECO1_PORT)/cell_counts.txt; \
	    status=$$?; cat $(ECO1_PORT)/cell_counts.txt; exit $$status

# The ECO's routed netlist against the patched RTL, as equiv-llr_port
# proves the release's
equiv-llr_port_eco1: $(ECO1_PORT)/synth.v $(KIT_READY)
	sh tools/equiv_job.sh top=llr_port netlist=$(EQUIV_NETLIST_llr_port_eco1) work=$(ECO1_PORT)/equiv \
	    files=$(ECO1_PORT)/rtl_files.txt stages=$(ECO1_PORT)/stages clocks=$(EQUIV_CLOCKS_llr_port) \
	    kit=$(KIT_DIR) threads=$(ECO1_TOOL_THREADS) wall=$(EQUIV_WALL_S) include=$(ECO1_SRC_DIR)/rtl \
	    remove=scan_out hold=scan_en:0

.PHONY: synth-llr_port_eco1 equiv-llr_port_eco1

# ===============================================================
# 1.1 GHz grade
# ===============================================================
# Both levels are synthesized anew from release 1.1's patched RTL with
# the grade's constraints. The partition takes the file list of ECO 1,
# which changes only with the checksums of the RTL; the tile takes its
# list from the grade's design file, remade likewise.
GRADE_SYNTH_THREADS   ?= $(TOOL_THREADS)

$(GRADE_PORT)/rtl_files.txt: $(ECO1_PORT)/rtl_files.txt
	mkdir -p $(@D)
	if ! cmp -s $< $@; then cp $< $@; fi

$(GRADE_TILE)/rtl_files.txt: $(GRADE_DESIGNS)/llr_tile.json
	mkdir -p $(@D)
	python3 scripts/rtl_files.py $< --blackbox llr_port > $@.new
	! grep -v '^$(ECO1_SRC_DIR)/rtl/' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_PORT)/synth.v: $(GRADE_PORT)/rtl_files.txt $(GRADE_PORT_SDC) tools/synth.tcl $(KIT_READY)
	$(SYNTH) tools/synth.tcl top=llr_port out=$(GRADE_PORT) files=$(GRADE_PORT)/rtl_files.txt \
	    sdc=$(GRADE_PORT_SDC) kit=$(KIT_DIR) threads=$(GRADE_SYNTH_THREADS) \
	    resets=$(SYNTH_RESETS_llr_port) include=$(ECO1_SRC_DIR)/rtl \
	    > $(GRADE_PORT)/synth.log 2>&1 || { tail -20 $(GRADE_PORT)/synth.log; exit 1; }
	grep 'FLOW-040' $(GRADE_PORT)/synth.log
	test -s $@

# The tile waits for the grade partition's routed slow view. Set empty,
# the tile is synthesized with no timing of the partition, as the early
# check before routing does.
GRADE_PORT_BOX_LIB    ?= $(GRADE_PORT)/llr_port_slow.lib

$(GRADE_TILE)/synth.v: $(GRADE_TILE)/rtl_files.txt $(GRADE_TILE_SDC) tools/synth.tcl $(KIT_READY) $(GRADE_PORT_BOX_LIB)
	$(SYNTH) tools/synth.tcl top=llr_tile out=$(GRADE_TILE) files=$(GRADE_TILE)/rtl_files.txt \
	    sdc=$(GRADE_TILE_SDC) kit=$(KIT_DIR) threads=$(GRADE_SYNTH_THREADS) \
	    blackbox=llr_port box_libs=$(GRADE_PORT_BOX_LIB) include=$(ECO1_SRC_DIR)/rtl \
	    > $(GRADE_TILE)/synth.log 2>&1 || { tail -20 $(GRADE_TILE)/synth.log; exit 1; }
	grep 'FLOW-040' $(GRADE_TILE)/synth.log
	test -s $@

.PRECIOUS: $(GRADE_PORT)/rtl_files.txt $(GRADE_TILE)/rtl_files.txt $(GRADE_PORT)/synth.v $(GRADE_TILE)/synth.v

.PHONY: synth-llr_port_1100mhz synth-llr_tile_1100mhz
synth-llr_port_1100mhz: $(GRADE_PORT)/synth.v
	python3 scripts/cell_counts.py $< --top llr_port --macro fakeram_256x64 --macro fakeregfile_64x64 \
	    --expand llr_decoder --slvt-limit 28 > $(GRADE_PORT)/cell_counts.txt; \
	    status=$$?; cat $(GRADE_PORT)/cell_counts.txt; exit $$status

synth-llr_tile_1100mhz: $(GRADE_TILE)/synth.v
	python3 scripts/cell_counts.py $< --top llr_tile --macro fakeram_256x64 --macro fakeregfile_64x64 \
	    --macro llr_port --slvt-limit 28 > $(GRADE_TILE)/cell_counts.txt; \
	    status=$$?; cat $(GRADE_TILE)/cell_counts.txt; exit $$status

# ===============================================================
# Sizing trials of the partition
# ===============================================================
# A trial synthesizes and proves the partition at another
# CHIEN_POSITIONS, on its own copy of the RTL with that value.
SIZE_POSITIONS ?= 11 12 13 14 15 16
SIZE_THREADS   ?= 2

# The RTL is copied whole, since an include is found first beside the
# file that names it.
build/size_p%/rtl_files.txt: build/llr_port/rtl_files.txt $(wildcard rtl/*.v rtl/*.vh)
	rm -rf build/size_p$*/rtl
	mkdir -p build/size_p$*/rtl
	cp rtl/*.v rtl/*.vh build/size_p$*/rtl/
	sed -i 's/^localparam CHIEN_POSITIONS = .*;/localparam CHIEN_POSITIONS = $*;/' build/size_p$*/rtl/llr_params.vh
	grep -q '^localparam CHIEN_POSITIONS = $*;' build/size_p$*/rtl/llr_params.vh
	sed 's|^rtl/|build/size_p$*/rtl/|' $< > $@
	! grep -v '^build/size_p$*/rtl/' $@

build/size_p%/synth.v: build/size_p%/rtl_files.txt constraints/llr_port.func.sdc tools/synth.tcl $(KIT_READY)
	$(SYNTH) tools/synth.tcl top=llr_port out=build/size_p$* files=build/size_p$*/rtl_files.txt \
	    sdc=constraints/llr_port.func.sdc kit=$(KIT_DIR) threads=$(SIZE_THREADS) \
	    resets=$(SYNTH_RESETS_llr_port) include=build/size_p$*/rtl \
	    > build/size_p$*/synth.log 2>&1 || { tail -20 build/size_p$*/synth.log; exit 1; }
	test -s $@

build/size_p%/cell_counts.txt: build/size_p%/synth.v
	python3 scripts/cell_counts.py $< --top llr_port --macro fakeram_256x64 --macro fakeregfile_64x64 \
	    --expand llr_decoder --slvt-limit 28 > $@.new
	mv $@.new $@

build/size_p%/equiv.pass: build/size_p%/synth.v
	sh tools/equiv_job.sh top=llr_port netlist=$< work=build/size_p$*/equiv \
	    files=build/size_p$*/rtl_files.txt stages=build/size_p$*/stages clocks=$(EQUIV_CLOCKS_llr_port) \
	    kit=$(KIT_DIR) threads=$(SIZE_THREADS) wall=$(EQUIV_WALL_S) include=build/size_p$*/rtl
	touch $@

.PRECIOUS: build/size_p%/rtl_files.txt build/size_p%/synth.v

.PHONY: size-trials
size-trials: $(foreach p,$(SIZE_POSITIONS),build/size_p$(p)/cell_counts.txt build/size_p$(p)/equiv.pass)
	for p in $(SIZE_POSITIONS); do echo "CHIEN_POSITIONS = $$p"; cat build/size_p$$p/cell_counts.txt; done

# ===============================================================
# Simulation of the bench
# ===============================================================
SIM_MODELS     := models/fakeram_256x64.v models/fakeregfile_64x64.v
SIM_SEED       ?= 1
SIM_ARGS       ?= +test=workload

$(LEVELS:%=sim-%): sim-%: build/%/bench_files.txt
	$(SIM) sim --threads $(TOOL_THREADS) -I rtl -I tb --top $*_tb --seed $(SIM_SEED) \
	    -f build/$*/bench_files.txt $(SIM_ARGS)

build/%/bench_files.txt: designs/%.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $< $(SIM_MODELS) > $@

.PHONY: $(LEVELS:%=synth-%) $(LEVELS:%=equiv-%) $(LEVELS:%=equiv-synth-%) $(LEVELS:%=sim-%)
.PRECIOUS: build/%/rtl_files.txt build/%/synth.v build/%/bench_files.txt

# ===============================================================
# Unit benches of the project
# ===============================================================
# Each runs in the simulator from the tree's RTL and must end in
# BENCH PASS with no ERROR line.
UNIT_BENCHES   := llr_credit_pool_tb llr_credit_pool_rules_tb llr_port_ack_window_tb
UNIT_SIZES     := 11 16
UNIT_PORT_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/llr_port.json"))["files"]))')

UNIT_FILES_llr_credit_pool_tb       := rtl/llr_credit_pool.v
UNIT_FILES_llr_credit_pool_rules_tb := rtl/llr_credit_pool.v
UNIT_FILES_llr_port_ack_window_tb    = $(SIM_MODELS) models/ICGx1_ASAP7_75t_R.v $(UNIT_PORT_RTL)

$(UNIT_BENCHES:%=unit-%): unit-%:
	mkdir -p build/unit
	$(SIM) sim --threads 1 --timescale 1ns/1ps -I rtl -I tb --top $* --seed 1 \
	    $(UNIT_FILES_$*) tests/unit/$*.sv > build/unit/$*.log 2>&1; \
	    status=$$?; grep -E '^(CASE|ERROR|BENCH)' build/unit/$*.log | head -n 40; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' build/unit/$*.log && ! grep -q '^ERROR' build/unit/$*.log

.PHONY: unit-benches $(UNIT_BENCHES:%=unit-%)
unit-benches: $(UNIT_BENCHES:%=unit-%) $(UNIT_SIZES:%=unit-llr_tile_tx_spacing_tb-p%)

# Benches at a given CHIEN_POSITIONS
# The tile's transmit spacing bench runs at 11, where the framer builds its
# sof spacing, and at 16, where it builds none. A copy of the parameter
# file with the value goes first on the include path.
UNIT_TILE_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/llr_tile.json"))["files"]))')
UNIT_FILES_llr_tile_tx_spacing_tb = $(SIM_MODELS) models/ICGx1_ASAP7_75t_R.v $(UNIT_TILE_RTL)

build/unit/p%/llr_params.vh: rtl/llr_params.vh
	mkdir -p $(@D)
	sed 's/^\(localparam CHIEN_POSITIONS *= *\)[0-9]*;/\1$*;/' $< > $@
	grep -q '^localparam CHIEN_POSITIONS *= *$*;' $@

.PRECIOUS: build/unit/p%/llr_params.vh

unit-llr_tile_tx_spacing_tb-p%: build/unit/p%/llr_params.vh
	$(SIM) sim --threads 1 --timescale 1ns/1ps -I build/unit/p$* -I rtl --top llr_tile_tx_spacing_tb --seed 1 \
	    $(UNIT_FILES_llr_tile_tx_spacing_tb) tests/unit/llr_tile_tx_spacing_tb.sv > build/unit/llr_tile_tx_spacing_tb_p$*.log 2>&1; \
	    status=$$?; grep -E '^(CASE|ERROR|BENCH)' build/unit/llr_tile_tx_spacing_tb_p$*.log | head -n 40; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' build/unit/llr_tile_tx_spacing_tb_p$*.log && \
	    ! grep -q '^ERROR' build/unit/llr_tile_tx_spacing_tb_p$*.log

# The spacing bench must fail at 11 on the framer with its spacing test
# inverted, which the level benches at 16 never build
MUTANT_FRAMER := build/mutant_framer_spacing

.PHONY: mutant-framer-spacing
mutant-framer-spacing: build/unit/p11/llr_params.vh
	bash tests/mutants/framer_spacing.sh $(MUTANT_FRAMER)
	$(SIM) sim --threads 1 --timescale 1ns/1ps -I build/unit/p11 -I rtl --top llr_tile_tx_spacing_tb --seed 1 \
	    $(filter-out rtl/llr_tx_framer.v,$(UNIT_FILES_llr_tile_tx_spacing_tb)) $(MUTANT_FRAMER)/llr_tx_framer.v \
	    tests/unit/llr_tile_tx_spacing_tb.sv > $(MUTANT_FRAMER)/bench.log 2>&1; \
	    status=$$?; grep -E '^(CASE|BENCH)' $(MUTANT_FRAMER)/bench.log | head -n 20; \
	    echo "mutant bench exit $$status, $$(grep -c '^ERROR' $(MUTANT_FRAMER)/bench.log) ERROR lines printed"; \
	    test $$status -ne 0 && grep -q '^BENCH FAIL' $(MUTANT_FRAMER)/bench.log

# ===============================================================
# Scan shift, four-state reset and flat timing checks
# ===============================================================
# The check scripts fill in {files} and {top}
CHECK_SIM      := $(SIM) sim --threads 2 -nospecify -f {files} --top {top}
CHECK_PNR_RUN  := $(PNR) -threads 2 -no_splash -exit

# Stitched netlists that the scan and netlist reset runs read
CHECK_NETLIST_llr_port ?= build/llr_port/3_global_place.v
CHECK_NETLIST_llr_tile ?= build/llr_tile/3_global_place.v

scan-llr_port: $(call judged_or,$(CHECK_NETLIST_llr_port))
	python3 scripts/scan_shift.py --top llr_port --chains 4 \
	    --netlist $(CHECK_NETLIST_llr_port) \
	    --work build/llr_port/scan --sim '$(CHECK_SIM)'

scan-llr_tile: $(call judged_or,$(CHECK_NETLIST_llr_tile) $(CHECK_NETLIST_llr_port))
	python3 scripts/scan_shift.py --top llr_tile --chains 37 --register-clock rclk --partition-chains u_port:4 \
	    --netlist $(CHECK_NETLIST_llr_tile) --netlist $(CHECK_NETLIST_llr_port) \
	    --work build/llr_tile/scan --sim '$(CHECK_SIM)'

$(LEVELS:%=xprop-%): xprop-%:
	python3 tests/xprop/run_xprop.py --level $* $(if $(XPROP_DESIGNS),--design $(XPROP_DESIGNS)/$*.json) --work build/$*/xprop --sim '$(CHECK_SIM)'
	python3 tests/xprop/run_xprop.py --level $* $(if $(XPROP_DESIGNS),--design $(XPROP_DESIGNS)/$*.json) --plusarg +data_unknown \
	    --work build/$*/xprop_data --sim '$(CHECK_SIM)'

xprop-netlist-llr_port: $(call judged_or,$(CHECK_NETLIST_llr_port))
	python3 tests/xprop/run_xprop.py --level llr_port --netlist $(CHECK_NETLIST_llr_port) \
	    --work build/llr_port/xprop_netlist --sim '$(CHECK_SIM)'

xprop-netlist-llr_tile: $(call judged_or,$(CHECK_NETLIST_llr_tile) $(CHECK_NETLIST_llr_port))
	python3 tests/xprop/run_xprop.py --level llr_tile --netlist $(CHECK_NETLIST_llr_tile) \
	    --netlist $(CHECK_NETLIST_llr_port) --work build/llr_tile/xprop_netlist --sim '$(CHECK_SIM)'

# Flat timing of the tile at one corner a session (FLAT_CORNER slow or
# fast), from the final netlists and each level's parasitics
FLAT_CORNER    ?= slow
FLAT_OUT_llr_port ?= build/signoff/llr_port
FLAT_OUT_llr_tile ?= build/signoff/llr_tile
FLAT_SDC       ?= constraints/llr_tile.func.sdc
FLAT_FROM      ?=
FLAT_NAME      ?=

# Sign-off names its parasitics by the kit's corner
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

flat-timing: $(call judged_or,)
	env FLAT_CORNER=$(FLAT_CORNER) FLAT_KIT=$(KIT_DIR) FLAT_VT='$(ASAP7_VT)' \
	    FLAT_TILE_NETLIST=$(FLAT_OUT_llr_tile)/layout/final.v \
	    FLAT_PORT_NETLIST=$(FLAT_OUT_llr_port)/layout/final.v \
	    FLAT_TILE_SPEF=$(FLAT_OUT_llr_tile)/parasitics/$(FLAT_SPEF_$(FLAT_CORNER)).spef \
	    FLAT_PORT_SPEF=$(FLAT_OUT_llr_port)/parasitics/$(FLAT_SPEF_$(FLAT_CORNER)).spef \
	    FLAT_SDC=$(FLAT_SDC) FLAT_CLOCK_TREE=1 FLAT_FROM=$(FLAT_FROM) \
	    FLAT_REPORT=build/llr_tile/flat$(FLAT_NAME)_$(FLAT_CORNER).rpt \
	    $(CHECK_PNR_RUN) scripts/flat_timing.tcl

# The shift mode's paths from scan_en to every scan flop and clock gate
# of both levels
FLAT_SHIFT_SDC ?= constraints/llr_tile.shift.sdc

flat-timing-scan-enable:
	$(MAKE) flat-timing FLAT_SDC=$(FLAT_SHIFT_SDC) FLAT_FROM=scan_en FLAT_NAME=_scan_en

.PHONY: scan-llr_port scan-llr_tile $(LEVELS:%=xprop-%) xprop-netlist-llr_port xprop-netlist-llr_tile flat-timing flat-timing-scan-enable
