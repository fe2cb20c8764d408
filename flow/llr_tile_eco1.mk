# ---------------------------------------------------------------
# llr_tile_eco1.mk  ECO 1 of the tile on its routed 1.0.1 database
# ---------------------------------------------------------------

# Included after flow/backend.mk, whose stamps, stage runner, tile
# settings and GDS rule this file shares.
include tools/eco1_repair.mk

ECO1_TILE             := build/llr_tile_eco1
ECO1_TILE_FLOW        := flow/llr_tile_eco1

# The ECO partition's abstract, views and GDS. It keeps the outline,
# pins and pin order of release 1.0.1, so build/llr_port serves for
# trials before the ECO partition is routed.
ECO1_PORT_VIEWS       ?= build/llr_port_eco1
ECO1_PORT_LEF         := $(ECO1_PORT_VIEWS)/llr_port.lef
ECO1_PORT_LIBS        := $(foreach corner,slow typical fast,$(ECO1_PORT_VIEWS)/llr_port_$(corner).lib)
ECO1_PORT_GDS         := $(ECO1_PORT_VIEWS)/final.gds

# Sign-off's extractor, run on a DEF of each stage's layout
EXTRACT_RUN           ?= openroad -no_splash -no_init -threads 1 -exit
ECO1_TIMING_SETUP     := flow/eco1/parasitics.tcl flow/eco1/extract_spef.tcl $(KIT_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------
# Settings
# ---------------------------------------------------------------

ECO1_TILE_SETTINGS    := SDC_FILE=$(TILE_SDC) \
                         MACRO_LEFS='$(ECO1_PORT_LEF)' \
                         MACRO_LIBS_SLOW='$(ECO1_PORT_VIEWS)/llr_port_slow.lib' \
                         MACRO_LIBS_FAST='$(ECO1_PORT_VIEWS)/llr_port_fast.lib' \
                         MACRO_LIBS_TYPICAL='$(ECO1_PORT_VIEWS)/llr_port_typical.lib' \
                         MIN_ROUTING_LAYER=M2 \
                         MAX_ROUTING_LAYER=M7 \
                         MIN_CLK_ROUTING_LAYER=M4 \
                         EXTRACT_RUN='$(EXTRACT_RUN)'

# Hold is repaired to the partition's margin of 10 ps at FF, in a
# session of the fast corner alone, so that the input delays count from
# the register that sign-off picks there. Setup is then judged at SS
# with both corners loaded, which keeps the repaired hold in view.
ECO1_REPAIR_SETTINGS  := $(ECO1_TILE_SETTINGS) \
                         ECO_SETUP_MARGIN=10 \
                         ECO_HOLD_MARGIN=10 \
                         ECO_SLEW_MARGIN=10 \
                         ECO_HOLD_OPTIONS='$(ECO1_HOLD_REPAIR_OPTIONS)' \
                         ECO_SETUP_OPTIONS='$(ECO1_SETUP_REPAIR_OPTIONS)'

ECO1_HOLD_SETTINGS    := $(ECO1_REPAIR_SETTINGS) CORNERS=fast ECO_REPAIR=hold \
                         ECO_FROM=1_start ECO_STAGE=2_hold ECO_GUIDES=$(TILE)/7_global_route.guide
ECO1_SETUP_SETTINGS   := $(ECO1_REPAIR_SETTINGS) CORNERS='slow fast' ECO_REPAIR=setup \
                         ECO_FROM=3_hold_route ECO_STAGE=4_setup ECO_GUIDES=$(ECO1_TILE)/3_hold_route.guide
TILE_ECO1_ROUTE_SETTINGS   := $(ECO1_TILE_SETTINGS) CORNERS=fast ANTENNA_ROUNDS=3
TILE_ECO1_FINISH_SETTINGS  := $(ECO1_TILE_SETTINGS) CORNERS='slow fast' ECO_FROM=5_setup_route \
                         FILL_CELLS='$(foreach vt,$(ASAP7_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

ECO1_TILE_COMMON      := $(PORT_FLOW)/corners.tcl $(PORT_FLOW)/checks.tcl $(KIT_VIEWS) \
                         $(ECO1_PORT_LEF) $(ECO1_PORT_LIBS)

# ---------------------------------------------------------------
# Start: the routed 1.0.1 tile on the ECO partition's views, fill out
# ---------------------------------------------------------------

$(ECO1_TILE)/1_start.stamp: $(TILE)/final.odb $(ECO1_PORT_LEF) $(ECO1_PORT_LIBS) FORCE
	$(call stamp_recipe,$(ECO1_TILE_FLOW)/start.tcl $(ECO1_TILE_COMMON) $(TILE)/final.odb,$(ECO1_TILE_SETTINGS) ECO_START=$(TILE)/final.odb)

$(ECO1_TILE)/1_start.odb: $(ECO1_TILE)/1_start.stamp
	$(call run_stage,$(ECO1_TILE_FLOW)/start.tcl,llr_tile ECO start,$(ECO1_TILE_SETTINGS) CORNERS='slow typical fast' ECO_START=$(TILE)/final.odb)

# ---------------------------------------------------------------
# Hold at FF, then its wires
# ---------------------------------------------------------------

$(ECO1_TILE)/2_hold.stamp: $(ECO1_TILE)/1_start.odb FORCE
	$(call stamp_recipe,$(ECO1_TILE_FLOW)/repair.tcl $(ECO1_TIMING_SETUP) $(ECO1_TILE_COMMON) $(ECO1_TILE)/1_start.odb $(TILE)/7_global_route.guide $(TILE_SDC),$(ECO1_HOLD_SETTINGS))

$(ECO1_TILE)/2_hold.odb: $(ECO1_TILE)/2_hold.stamp
	$(call run_stage,$(ECO1_TILE_FLOW)/repair.tcl,llr_tile ECO hold repair,$(ECO1_HOLD_SETTINGS))

$(ECO1_TILE)/3_hold_route.stamp: $(ECO1_TILE)/2_hold.odb FORCE
	$(call stamp_recipe,$(ECO1_TILE_FLOW)/route.tcl $(ECO1_TILE_COMMON) $(ECO1_TILE)/2_hold.odb $(ECO1_TILE)/2_hold.guide,$(TILE_ECO1_ROUTE_SETTINGS) ECO_FROM=2_hold ECO_STAGE=3_hold_route)

$(ECO1_TILE)/3_hold_route.odb: $(ECO1_TILE)/3_hold_route.stamp
	$(call run_stage,$(ECO1_TILE_FLOW)/route.tcl,llr_tile ECO route of the hold repair,$(TILE_ECO1_ROUTE_SETTINGS) ECO_FROM=2_hold ECO_STAGE=3_hold_route)

# ---------------------------------------------------------------
# Setup and limits at SS, then their wires
# ---------------------------------------------------------------

$(ECO1_TILE)/4_setup.stamp: $(ECO1_TILE)/3_hold_route.odb FORCE
	$(call stamp_recipe,$(ECO1_TILE_FLOW)/repair.tcl $(ECO1_TIMING_SETUP) $(ECO1_TILE_COMMON) $(ECO1_TILE)/3_hold_route.odb $(ECO1_TILE)/3_hold_route.guide $(TILE_SDC),$(ECO1_SETUP_SETTINGS))

$(ECO1_TILE)/4_setup.odb: $(ECO1_TILE)/4_setup.stamp
	$(call run_stage,$(ECO1_TILE_FLOW)/repair.tcl,llr_tile ECO setup repair,$(ECO1_SETUP_SETTINGS))

$(ECO1_TILE)/5_setup_route.stamp: $(ECO1_TILE)/4_setup.odb FORCE
	$(call stamp_recipe,$(ECO1_TILE_FLOW)/route.tcl $(ECO1_TILE_COMMON) $(ECO1_TILE)/4_setup.odb $(ECO1_TILE)/4_setup.guide,$(TILE_ECO1_ROUTE_SETTINGS) ECO_FROM=4_setup ECO_STAGE=5_setup_route)

$(ECO1_TILE)/5_setup_route.odb: $(ECO1_TILE)/5_setup_route.stamp
	$(call run_stage,$(ECO1_TILE_FLOW)/route.tcl,llr_tile ECO route of the setup repair,$(TILE_ECO1_ROUTE_SETTINGS) ECO_FROM=4_setup ECO_STAGE=5_setup_route)

$(ECO1_TILE)/2_hold.guide: $(ECO1_TILE)/2_hold.odb
$(ECO1_TILE)/3_hold_route.guide: $(ECO1_TILE)/3_hold_route.odb
$(ECO1_TILE)/4_setup.guide: $(ECO1_TILE)/4_setup.odb

# ---------------------------------------------------------------
# Fill, checks, DEF, netlist and SPEF
# ---------------------------------------------------------------

$(ECO1_TILE)/final.stamp: $(ECO1_TILE)/5_setup_route.odb FORCE
	$(call stamp_recipe,$(ECO1_TILE_FLOW)/finish.tcl $(ECO1_TIMING_SETUP) $(ECO1_TILE_COMMON) $(ECO1_TILE)/5_setup_route.odb $(TILE_SDC),$(TILE_ECO1_FINISH_SETTINGS))

$(ECO1_TILE)/final.odb: $(ECO1_TILE)/final.stamp
	$(call run_stage,$(ECO1_TILE_FLOW)/finish.tcl,llr_tile ECO fill and final checks,$(TILE_ECO1_FINISH_SETTINGS))

$(ECO1_TILE)/final.def $(ECO1_TILE)/final.v $(ECO1_TILE)/final.spef: $(ECO1_TILE)/final.odb

# The partition's GDS brings its own cells; the kit's follow.
$(ECO1_TILE)/final.gds: $(ECO1_TILE)/final.odb $(ECO1_PORT_GDS) flow/stream_gds.py
	@echo "layout: llr_tile ECO GDS"
	@$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd def=$(ECO1_TILE)/final.def \
	    -rd lefs='$(STREAM_CELL_LEFS) $(ECO1_PORT_LEF)' -rd gds='$(ECO1_PORT_GDS) $(STREAM_CELL_GDS)' \
	    -rd empty='$(STREAM_EMPTY)' -rd out=$@ > $(ECO1_TILE)/final_gds.log 2>&1 || { tail -n 20 $(ECO1_TILE)/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO1_TILE)/final_gds.log

# ---------------------------------------------------------------
# Timing of each corner in a session of its own, as sign-off times it
# ---------------------------------------------------------------

$(ECO1_TILE)/timing_%.rpt: $(ECO1_TILE_FLOW)/timing.tcl $(ECO1_TILE_COMMON) $(ECO1_TILE)/final.odb $(TILE_SDC)
	$(call run_stage,$(ECO1_TILE_FLOW)/timing.tcl,llr_tile ECO $* timing,$(ECO1_TILE_SETTINGS) CORNERS=$*)

# ---------------------------------------------------------------
# Abstract, timing views and SPEF, one corner a session
# ---------------------------------------------------------------

TILE_ECO1_VIEW_INPUTS      := $(ECO1_TILE_FLOW)/views.tcl $(ECO1_TIMING_SETUP) $(ECO1_TILE_COMMON) $(ECO1_TILE)/final.odb $(TILE_SDC)

$(ECO1_TILE)/llr_tile_slow.lib: $(TILE_ECO1_VIEW_INPUTS)
	$(call run_stage,$(ECO1_TILE_FLOW)/views.tcl,llr_tile ECO slow view and abstract,$(ECO1_TILE_SETTINGS) CORNERS=slow EXTRACTION_MODEL=$(EXTRACTION_MODEL_slow) WRITE_ABSTRACT=1)

$(ECO1_TILE)/llr_tile.lef $(ECO1_TILE)/llr_tile_slow.spef: $(ECO1_TILE)/llr_tile_slow.lib

$(ECO1_TILE)/llr_tile_typical.lib: $(TILE_ECO1_VIEW_INPUTS)
	$(call run_stage,$(ECO1_TILE_FLOW)/views.tcl,llr_tile ECO typical view,$(ECO1_TILE_SETTINGS) CORNERS=typical EXTRACTION_MODEL=$(EXTRACTION_MODEL_typical) WRITE_ABSTRACT=0)

$(ECO1_TILE)/llr_tile_typical.spef: $(ECO1_TILE)/llr_tile_typical.lib

$(ECO1_TILE)/llr_tile_fast.lib: $(TILE_ECO1_VIEW_INPUTS)
	$(call run_stage,$(ECO1_TILE_FLOW)/views.tcl,llr_tile ECO fast view,$(ECO1_TILE_SETTINGS) CORNERS=fast EXTRACTION_MODEL=$(EXTRACTION_MODEL_fast) WRITE_ABSTRACT=0)

$(ECO1_TILE)/llr_tile_fast.spef: $(ECO1_TILE)/llr_tile_fast.lib

# Constraints of each mode, resolved at the fast corner, where the
# input hold of an integration is judged
$(ECO1_TILE)/llr_tile.%.sdc: $(ECO1_TILE_FLOW)/mode_sdc.tcl $(ECO1_TILE_COMMON) $(ECO1_TILE)/final.odb constraints/llr_tile.%.sdc
	$(call run_stage,$(ECO1_TILE_FLOW)/mode_sdc.tcl,llr_tile ECO $* constraints,$(ECO1_TILE_SETTINGS) CORNERS=fast SDC_FILE=constraints/llr_tile.$*.sdc MODE_SDC=$@)

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

ECO1_TILE_VIEWS       := $(ECO1_TILE)/llr_tile.lef \
                         $(foreach corner,slow typical fast,$(ECO1_TILE)/llr_tile_$(corner).lib $(ECO1_TILE)/llr_tile_$(corner).spef) \
                         $(ECO1_TILE)/llr_tile.func.sdc $(ECO1_TILE)/llr_tile.shift.sdc

.PHONY: llr_tile_eco1_start llr_tile_eco1_hold llr_tile_eco1_setup llr_tile_eco1_final llr_tile_eco1_timing \
        llr_tile_eco1_views llr_tile_eco1_layout
llr_tile_eco1_start: $(ECO1_TILE)/1_start.odb
llr_tile_eco1_hold: $(ECO1_TILE)/3_hold_route.odb
llr_tile_eco1_setup: $(ECO1_TILE)/5_setup_route.odb
llr_tile_eco1_final: $(ECO1_TILE)/final.odb $(ECO1_TILE)/final.gds
llr_tile_eco1_timing: $(ECO1_TILE)/timing_slow.rpt $(ECO1_TILE)/timing_fast.rpt
llr_tile_eco1_views: $(ECO1_TILE_VIEWS)
llr_tile_eco1_layout: llr_tile_eco1_final llr_tile_eco1_timing llr_tile_eco1_views

# ---------------------------------------------------------------
# Release tile stages in a build of the ECO alone
# ---------------------------------------------------------------

# The release tile's stages list the release partition's views among
# their stamped inputs without naming them as prerequisites, so a build
# that asks only for the ECO makes the views first.
$(foreach stage,6_cts 7_global_route 8_route 8_eco final,$(TILE)/$(stage).stamp): \
    $(PORT)/llr_port.lef $(PORT)/llr_port_slow.lib $(PORT)/llr_port_fast.lib
