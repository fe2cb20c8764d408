# ---------------------------------------------------------------
# backend.mk  Clock tree, routing and hand-off views
# ---------------------------------------------------------------

# Included after flow/flow.mk, whose stamps, stage runner and kit
# settings these rules share.

PORT_MACRO_LEFS       := $(KIT_DIR)/lef/fakeram_256x64.lef \
                         $(KIT_DIR)/lef/fakeregfile_64x64.lef
PORT_MACRO_LIBS       := $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The SRAMs have one view, at the typical corner, for every corner.
# Hold keeps a few ps for the flat view of the tile, in which the
# partition's hold reads worse than alone.
PORT_BACKEND_SETTINGS := SDC_FILE=$(PORT_SDC) \
                         LAYOUT_SUFFIX=$(LAYOUT_SUFFIX) \
                         MACRO_LEFS='$(PORT_MACRO_LEFS)' \
                         MACRO_LIBS_SLOW='$(PORT_MACRO_LIBS)' \
                         MACRO_LIBS_FAST='$(PORT_MACRO_LIBS)' \
                         MACRO_LIBS_TYPICAL='$(PORT_MACRO_LIBS)' \
                         CORNERS='slow fast' \
                         MIN_ROUTING_LAYER=M2 \
                         MAX_ROUTING_LAYER=M6 \
                         MIN_CLK_ROUTING_LAYER=M4 \
                         SETUP_SLACK_MARGIN=10 \
                         HOLD_SLACK_MARGIN=6

# The tree is bounded in skew, so that repair does not spend it.
PORT_CTS_SETTINGS     := $(PORT_BACKEND_SETTINGS) \
                         CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L \
                         CTS_BUFFERS='BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
                         CTS_MAX_SKEW=40 \
                         CTS_MACRO_BUFFER=BUFx4f_ASAP7_75t_L \
                         PORT_BUFFER=BUFx4f_ASAP7_75t_L

# Capacity held back on the lower layers, where pin access and the
# rails' vias crowd. On global routes hold is repaired to 10 ps, since
# extraction read it up to 9 ps below the estimate there. Detailed
# routing may start with hold 5 ps short, which the ECO stage repairs on
# extracted wires; the last reroute of global route can leave that much
# on scan paths.
PORT_ROUTE_SETTINGS   := $(PORT_BACKEND_SETTINGS) \
                         ROUTE_ADJUSTMENTS='M2 0.50 M3 0.30 M4 0.20 M5 0.10 M6 0.10' \
                         ROUTE_HOLD_MARGIN=10 \
                         ROUTE_REPAIR_ROUNDS=3 \
                         ROUTE_SETUP_LIMIT=15 \
                         ROUTE_HOLD_LIMIT=5

PORT_BACKEND_COMMON   := $(PORT_FLOW)/corners.tcl $(PORT_FLOW)/checks.tcl $(KIT_VIEWS)

# ---------------------------------------------------------------
# llr_port: clock tree and timing repair
# ---------------------------------------------------------------

$(PORT)/6_cts.stamp: $(PORT)/5_place.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/cts.tcl $(PORT_BACKEND_COMMON) $(PORT)/5_place.odb $(PORT_SDC),$(PORT_CTS_SETTINGS) ASAP7_VT=$(ASAP7_VT))

$(PORT)/6_cts.odb: $(PORT)/6_cts.stamp
	$(call run_stage,$(PORT_FLOW)/cts.tcl,llr_port clock tree,$(PORT_CTS_SETTINGS))

# ---------------------------------------------------------------
# llr_port: global route, judged before detailed routing
# ---------------------------------------------------------------

$(PORT)/7_global_route.stamp: $(PORT)/6_cts.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/global_route.tcl $(PORT_BACKEND_COMMON) $(PORT)/6_cts.odb $(PORT_SDC),$(PORT_ROUTE_SETTINGS))

$(PORT)/7_global_route.odb: $(PORT)/7_global_route.stamp
	$(call run_stage,$(PORT_FLOW)/global_route.tcl,llr_port global route,$(PORT_ROUTE_SETTINGS))

.PHONY: llr_port_cts llr_port_global_route
llr_port_cts: $(PORT)/6_cts.odb
llr_port_global_route: $(PORT)/7_global_route.odb

# ---------------------------------------------------------------
# llr_port: detailed route
# ---------------------------------------------------------------

$(PORT)/8_route.stamp: $(PORT)/7_global_route.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/route.tcl $(PORT_BACKEND_COMMON) $(PORT)/7_global_route.odb $(PORT_SDC),$(PORT_ROUTE_SETTINGS))

$(PORT)/8_route.odb: $(PORT)/8_route.stamp
	$(call run_stage,$(PORT_FLOW)/route.tcl,llr_port detailed route,$(PORT_ROUTE_SETTINGS))

.PHONY: llr_port_route
llr_port_route: $(PORT)/8_route.odb

# ---------------------------------------------------------------
# llr_port: fill, checks and the hand-off database
# ---------------------------------------------------------------

PORT_FINISH_SETTINGS  := $(PORT_BACKEND_SETTINGS) \
                         FILL_CELLS='$(foreach vt,$(ASAP7_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

# ECO on the routed database: repair of what misses its margin on
# extracted wires, and an incremental route of the changed nets. With
# every endpoint inside its margin and no limit broken, the repair
# changes nothing. The partition keeps 10 ps of hold, since its hold
# reads about 4 ps worse in flat timing of the tile than alone.
PORT_ECO_SETTINGS    := $(PORT_ROUTE_SETTINGS) \
                         ECO_SETUP_MARGIN=10 \
                         ECO_HOLD_MARGIN=10 \
                         ECO_SLEW_MARGIN=10

$(PORT)/8_eco.stamp: $(PORT)/8_route.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/eco.tcl $(PORT_FLOW)/eco.tcl $(PORT_BACKEND_COMMON) $(PORT)/8_route.odb $(PORT_SDC) $(KIT_DIR)/rcx_patterns.rules,$(PORT_ECO_SETTINGS))

$(PORT)/8_eco.odb: $(PORT)/8_eco.stamp
	$(call run_stage,$(PORT_FLOW)/eco.tcl,llr_port timing ECO,$(PORT_ECO_SETTINGS))

.PHONY: llr_port_eco
llr_port_eco: $(PORT)/8_eco.odb

$(PORT)/final.stamp: $(PORT)/8_eco.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/finish.tcl $(PORT_BACKEND_COMMON) $(PORT)/8_eco.odb $(PORT_SDC) $(KIT_DIR)/rcx_patterns.rules,$(PORT_FINISH_SETTINGS))

$(PORT)/final.odb: $(PORT)/final.stamp
	$(call run_stage,$(PORT_FLOW)/finish.tcl,llr_port fill and final checks,$(PORT_FINISH_SETTINGS))

$(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef: $(PORT)/final.odb

# ---------------------------------------------------------------
# GDS: the routed DEF merged with the cells' layout
# ---------------------------------------------------------------

# The SRAM views of the kit have no drawing: their cells stay empty.
STREAM_RUN            ?= klayout -b -r flow/stream_gds.py
STREAM_TECH           := $(KIT_DIR)/KLayout/asap7.lyt
STREAM_CELL_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,$(ASAP7_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_CELL_GDS       := $(foreach vt,$(ASAP7_VT),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY          := fakeram_256x64|fakeregfile_64x64

# The GDS follows the database, whose stage writes the DEF: make does not
# look at the DEF's time again once the database is made.
$(PORT)/final.gds: $(PORT)/final.odb flow/stream_gds.py
	@echo "layout: llr_port GDS"
	@$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd def=$(PORT)/final.def \
	    -rd lefs='$(STREAM_CELL_LEFS) $(PORT_MACRO_LEFS)' -rd gds='$(STREAM_CELL_GDS)' \
	    -rd empty='$(STREAM_EMPTY)' -rd out=$@ > $(PORT)/final_gds.log 2>&1 || { tail -n 20 $(PORT)/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PORT)/final_gds.log

# ---------------------------------------------------------------
# llr_port: abstract, timing views and SPEF, one corner a session
# ---------------------------------------------------------------

# Model of the kit's extraction rules that each corner's SPEF takes.
# The rules hold a single model, so all three corners get model 0.
EXTRACTION_MODEL_slow    := 0
EXTRACTION_MODEL_typical := 0
EXTRACTION_MODEL_fast    := 0

PORT_VIEW_INPUTS      := $(PORT_FLOW)/views.tcl $(PORT_BACKEND_COMMON) $(PORT)/final.odb $(PORT_SDC) $(KIT_DIR)/rcx_patterns.rules

$(PORT)/llr_port_slow.lib: $(PORT_VIEW_INPUTS)
	$(call run_stage,$(PORT_FLOW)/views.tcl,llr_port slow view and abstract,$(PORT_BACKEND_SETTINGS) CORNERS=slow EXTRACTION_MODEL=$(EXTRACTION_MODEL_slow) WRITE_ABSTRACT=1)

$(PORT)/llr_port.lef $(PORT)/llr_port_slow.spef: $(PORT)/llr_port_slow.lib

$(PORT)/llr_port_typical.lib: $(PORT_VIEW_INPUTS)
	$(call run_stage,$(PORT_FLOW)/views.tcl,llr_port typical view,$(PORT_BACKEND_SETTINGS) CORNERS=typical EXTRACTION_MODEL=$(EXTRACTION_MODEL_typical) WRITE_ABSTRACT=0)

$(PORT)/llr_port_typical.spef: $(PORT)/llr_port_typical.lib

$(PORT)/llr_port_fast.lib: $(PORT_VIEW_INPUTS)
	$(call run_stage,$(PORT_FLOW)/views.tcl,llr_port fast view,$(PORT_BACKEND_SETTINGS) CORNERS=fast EXTRACTION_MODEL=$(EXTRACTION_MODEL_fast) WRITE_ABSTRACT=0)

$(PORT)/llr_port_fast.spef: $(PORT)/llr_port_fast.lib

# Constraints of each mode, resolved on the routed partition
# The functional mode's source is the level's own, which a speed grade
# replaces; scan shift has one for every grade.
PORT_MODE_SDC_func    := $(PORT_SDC)
PORT_MODE_SDC_shift   := constraints/llr_port.shift.sdc

$(PORT)/llr_port.func.sdc $(PORT)/llr_port.shift.sdc: $(PORT)/llr_port.%.sdc: flow/mode_sdc.tcl $(PORT_BACKEND_COMMON) $(PORT)/final.odb $(PORT_SDC) constraints/llr_port.shift.sdc
	$(call run_stage,flow/mode_sdc.tcl,llr_port $* constraints,$(PORT_BACKEND_SETTINGS) DESIGN=llr_port SDC_FILE=$(PORT_MODE_SDC_$*) MODE_SDC=$@)

PORT_HANDOFF          := $(PORT)/final.def $(PORT)/final.gds $(PORT)/llr_port.lef \
                         $(PORT)/llr_port_slow.lib $(PORT)/llr_port_typical.lib $(PORT)/llr_port_fast.lib

.PHONY: llr_port_final llr_port_views llr_port_layout
llr_port_final: $(PORT)/final.odb $(PORT)/final.gds
llr_port_views: $(PORT)/llr_port.lef $(foreach corner,slow typical fast,$(PORT)/llr_port_$(corner).lib $(PORT)/llr_port_$(corner).spef) \
                $(PORT)/llr_port.func.sdc $(PORT)/llr_port.shift.sdc
llr_port_layout: $(PORT_HANDOFF)

# ---------------------------------------------------------------
# llr_tile: the partitions as hardened blocks
# ---------------------------------------------------------------

TILE_MACRO_LEFS       := $(PORT)/llr_port.lef

TILE_BACKEND_SETTINGS := SDC_FILE=$(TILE_SDC) \
                         LAYOUT_SUFFIX=$(LAYOUT_SUFFIX) \
                         MACRO_LEFS='$(TILE_MACRO_LEFS)' \
                         MACRO_LIBS_SLOW='$(PORT)/llr_port_slow.lib' \
                         MACRO_LIBS_FAST='$(PORT)/llr_port_fast.lib' \
                         MACRO_LIBS_TYPICAL='$(PORT)/llr_port_typical.lib' \
                         CORNERS='slow fast' \
                         MIN_ROUTING_LAYER=M2 \
                         MAX_ROUTING_LAYER=M7 \
                         MIN_CLK_ROUTING_LAYER=M4 \
                         SETUP_SLACK_MARGIN=10 \
                         HOLD_SLACK_MARGIN=6

TILE_CTS_SETTINGS     := $(TILE_BACKEND_SETTINGS) \
                         CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L \
                         CTS_BUFFERS='BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
                         CTS_MAX_SKEW=40 \
                         PORT_BUFFER=BUFx4f_ASAP7_75t_L \
                         PORT_BUFFER_SKIP=''

TILE_ROUTE_SETTINGS   := $(TILE_BACKEND_SETTINGS) \
                         ROUTE_ADJUSTMENTS='M2 0.50 M3 0.30 M4 0.20 M5 0.10 M6 0.10 M7 0.10' \
                         ROUTE_HOLD_MARGIN=10 \
                         ROUTE_REPAIR_ROUNDS=3 \
                         ROUTE_SETUP_LIMIT=15 \
                         ROUTE_HOLD_LIMIT=2

TILE_FINISH_SETTINGS  := $(TILE_BACKEND_SETTINGS) \
                         FILL_CELLS='$(foreach vt,$(ASAP7_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

TILE_BACKEND_COMMON   := $(PORT_FLOW)/corners.tcl $(PORT_FLOW)/checks.tcl $(KIT_VIEWS) \
                         $(PORT)/llr_port.lef $(PORT)/llr_port_slow.lib $(PORT)/llr_port_fast.lib

$(TILE)/6_cts.stamp: $(TILE)/5_place.odb $(PORT)/llr_port.lef $(PORT)/llr_port_slow.lib $(PORT)/llr_port_fast.lib FORCE
	$(call stamp_recipe,$(TILE_FLOW)/cts.tcl $(TILE_BACKEND_COMMON) $(TILE)/5_place.odb $(TILE_SDC),$(TILE_CTS_SETTINGS) ASAP7_VT=$(ASAP7_VT))

$(TILE)/6_cts.odb: $(TILE)/6_cts.stamp
	$(call run_stage,$(TILE_FLOW)/cts.tcl,llr_tile clock trees,$(TILE_CTS_SETTINGS))

$(TILE)/7_global_route.stamp: $(TILE)/6_cts.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/global_route.tcl $(TILE_BACKEND_COMMON) $(TILE)/6_cts.odb $(TILE_SDC),$(TILE_ROUTE_SETTINGS))

$(TILE)/7_global_route.odb: $(TILE)/7_global_route.stamp
	$(call run_stage,$(TILE_FLOW)/global_route.tcl,llr_tile global route,$(TILE_ROUTE_SETTINGS))

$(TILE)/8_route.stamp: $(TILE)/7_global_route.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/route.tcl $(TILE_BACKEND_COMMON) $(TILE)/7_global_route.odb $(TILE_SDC),$(TILE_ROUTE_SETTINGS))

$(TILE)/8_route.odb: $(TILE)/8_route.stamp
	$(call run_stage,$(TILE_FLOW)/route.tcl,llr_tile detailed route,$(TILE_ROUTE_SETTINGS))

# ECO on the routed database: repair of what misses its margin on
# extracted wires, and an incremental route of the changed nets. With
# every endpoint inside its margin and no limit broken, the repair
# changes nothing.
TILE_ECO_SETTINGS    := $(TILE_ROUTE_SETTINGS) \
                         ECO_SETUP_MARGIN=10 \
                         ECO_HOLD_MARGIN=6 \
                         ECO_SLEW_MARGIN=10

$(TILE)/8_eco.stamp: $(TILE)/8_route.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/eco.tcl $(TILE_BACKEND_COMMON) $(TILE)/8_route.odb $(TILE_SDC) $(KIT_DIR)/rcx_patterns.rules,$(TILE_ECO_SETTINGS))

$(TILE)/8_eco.odb: $(TILE)/8_eco.stamp
	$(call run_stage,$(TILE_FLOW)/eco.tcl,llr_tile timing ECO,$(TILE_ECO_SETTINGS))

.PHONY: llr_tile_eco
llr_tile_eco: $(TILE)/8_eco.odb

$(TILE)/final.stamp: $(TILE)/8_eco.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/finish.tcl $(TILE_BACKEND_COMMON) $(TILE)/8_eco.odb $(TILE_SDC) $(KIT_DIR)/rcx_patterns.rules,$(TILE_FINISH_SETTINGS))

$(TILE)/final.odb: $(TILE)/final.stamp
	$(call run_stage,$(TILE_FLOW)/finish.tcl,llr_tile fill and final checks,$(TILE_FINISH_SETTINGS))

$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb

# The partition's GDS brings its own cells; the kit's follow.
$(TILE)/final.gds: $(TILE)/final.odb $(PORT)/final.gds flow/stream_gds.py
	@echo "layout: llr_tile GDS"
	@$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd def=$(TILE)/final.def \
	    -rd lefs='$(STREAM_CELL_LEFS) $(TILE_MACRO_LEFS)' -rd gds='$(PORT)/final.gds $(STREAM_CELL_GDS)' \
	    -rd empty='$(STREAM_EMPTY)' -rd out=$@ > $(TILE)/final_gds.log 2>&1 || { tail -n 20 $(TILE)/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(TILE)/final_gds.log

.PHONY: llr_tile_cts llr_tile_global_route llr_tile_route llr_tile_final
llr_tile_cts: $(TILE)/6_cts.odb
llr_tile_global_route: $(TILE)/7_global_route.odb
llr_tile_route: $(TILE)/8_route.odb
llr_tile_final: $(TILE)/final.odb $(TILE)/final.gds

# ---------------------------------------------------------------
# llr_tile: abstract, timing views and SPEF, one corner a session
# ---------------------------------------------------------------

TILE_VIEW_INPUTS      := $(TILE_FLOW)/views.tcl $(TILE_BACKEND_COMMON) $(TILE)/final.odb $(TILE_SDC) $(KIT_DIR)/rcx_patterns.rules

$(TILE)/llr_tile_slow.lib: $(TILE_VIEW_INPUTS)
	$(call run_stage,$(TILE_FLOW)/views.tcl,llr_tile slow view and abstract,$(TILE_BACKEND_SETTINGS) CORNERS=slow EXTRACTION_MODEL=$(EXTRACTION_MODEL_slow) WRITE_ABSTRACT=1)

$(TILE)/llr_tile.lef $(TILE)/llr_tile_slow.spef: $(TILE)/llr_tile_slow.lib

$(TILE)/llr_tile_typical.lib: $(TILE_VIEW_INPUTS)
	$(call run_stage,$(TILE_FLOW)/views.tcl,llr_tile typical view,$(TILE_BACKEND_SETTINGS) CORNERS=typical EXTRACTION_MODEL=$(EXTRACTION_MODEL_typical) WRITE_ABSTRACT=0)

$(TILE)/llr_tile_typical.spef: $(TILE)/llr_tile_typical.lib

$(TILE)/llr_tile_fast.lib: $(TILE_VIEW_INPUTS)
	$(call run_stage,$(TILE_FLOW)/views.tcl,llr_tile fast view,$(TILE_BACKEND_SETTINGS) CORNERS=fast EXTRACTION_MODEL=$(EXTRACTION_MODEL_fast) WRITE_ABSTRACT=0)

$(TILE)/llr_tile_fast.spef: $(TILE)/llr_tile_fast.lib

# Constraints of each mode, resolved on the routed tile
TILE_MODE_SDC_func    := $(TILE_SDC)
TILE_MODE_SDC_shift   := constraints/llr_tile.shift.sdc

$(TILE)/llr_tile.func.sdc $(TILE)/llr_tile.shift.sdc: $(TILE)/llr_tile.%.sdc: flow/mode_sdc.tcl $(TILE_BACKEND_COMMON) $(TILE)/final.odb $(TILE_SDC) constraints/llr_tile.shift.sdc
	$(call run_stage,flow/mode_sdc.tcl,llr_tile $* constraints,$(TILE_BACKEND_SETTINGS) DESIGN=llr_tile SDC_FILE=$(TILE_MODE_SDC_$*) MODE_SDC=$@)

.PHONY: llr_tile_views
llr_tile_views: $(TILE)/llr_tile.lef $(foreach corner,slow typical fast,$(TILE)/llr_tile_$(corner).lib $(TILE)/llr_tile_$(corner).spef) \
                $(TILE)/llr_tile.func.sdc $(TILE)/llr_tile.shift.sdc

# ---------------------------------------------------------------
# Pictures of the routed levels, drawn by OpenROAD from the DEF
# ---------------------------------------------------------------

PICTURE_LEFS          := $(abspath $(STREAM_CELL_LEFS))

doc/figures/llr_port$(LAYOUT_SUFFIX)_routed.png: $(PORT)/final.odb flow/routed_picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT)/final.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.5 \
	    PICTURE_LEFS='$(PICTURE_LEFS) $(abspath $(PORT_MACRO_LEFS))' \
	    $(PICTURE_RUN) flow/routed_picture.tcl > $(PORT)/routed_picture.log 2>&1 || { tail -n 20 $(PORT)/routed_picture.log; exit 1; }
	test -s $@

doc/figures/llr_tile$(LAYOUT_SUFFIX)_routed.png: $(TILE)/final.odb flow/routed_picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/final.def PICTURE_OUT=$@ PICTURE_RESOLUTION=1.5 \
	    PICTURE_LEFS='$(PICTURE_LEFS) $(abspath $(TILE_MACRO_LEFS))' \
	    $(PICTURE_RUN) flow/routed_picture.tcl > $(TILE)/routed_picture.log 2>&1 || { tail -n 20 $(TILE)/routed_picture.log; exit 1; }
	test -s $@

# Congestion map of the tile's first global route: the open router
# routes the placed tile with the flow's layer adjustments, and the map
# shows the busiest global cell of every 5.7 um square.
MAP_RUN               ?= openroad -gui -no_splash -threads 4
PICTURE_PYTHON        ?= $(or $(PYTHON_EXE),python3)

doc/figures/llr_tile_congestion.png: $(TILE)/6_cts.odb flow/llr_tile/cts_def.tcl flow/congestion_map.tcl scripts/heat_map.py
	@mkdir -p $(@D)
	env $(TILE_ROUTE_SETTINGS) ASAP7_VT='$(ASAP7_VT)' $(PNR_RUN) flow/llr_tile/cts_def.tcl > $(TILE)/6_cts_def.log 2>&1 || { tail -n 20 $(TILE)/6_cts_def.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen $(TILE_ROUTE_SETTINGS) MAP_DEF=$(TILE)/6_cts.def MAP_CSV=$(TILE)/congestion.csv \
	    MAP_LEFS='$(PICTURE_LEFS) $(abspath $(TILE_MACRO_LEFS))' \
	    $(MAP_RUN) flow/congestion_map.tcl > $(TILE)/congestion_map.log 2>&1 || { tail -n 20 $(TILE)/congestion_map.log; exit 1; }
	$(PICTURE_PYTHON) scripts/heat_map.py --boxes $(TILE)/congestion.csv --def $(TILE)/6_cts.def \
	    --macro $(PORT)/llr_port.lef --mask-macros --tile 5.7 --statistic max --bins 50,70,85,100 --out $@

.PHONY: llr_port_routed_picture llr_tile_routed_picture llr_tile_congestion_map
llr_tile_congestion_map: doc/figures/llr_tile_congestion.png
llr_port_routed_picture: doc/figures/llr_port$(LAYOUT_SUFFIX)_routed.png
llr_tile_routed_picture: doc/figures/llr_tile$(LAYOUT_SUFFIX)_routed.png
