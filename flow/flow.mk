# ---------------------------------------------------------------
# flow.mk  Layout stages of llr_port and llr_tile
# ---------------------------------------------------------------

# The router's script runner (PNR_RUN) comes from the tools include.
TOOLS_MK              ?= tools/tools.mk
include $(TOOLS_MK)

ifeq ($(strip $(PNR_RUN)),)
$(error PNR_RUN is not set by $(TOOLS_MK))
endif

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------

KIT_DIR               ?= build/kit/asap7
export PLATFORM_DIR   := $(abspath $(KIT_DIR))
export ASAP7_VT       ?= R L
export TAP_CELL_NAME  ?= TAPCELL_ASAP7_75t_R

KIT_VIEWS             := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/setRC.tcl \
                         $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

# A stage reruns when the content of one of its inputs or settings
# changes, not when a file is only touched: each stage depends on a
# stamp file of checksums that is rewritten only if the sums differ.
define stamp_recipe
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script with its settings in the environment and
# keeps its log beside the database.
define run_stage
	@echo "layout: $(2)"
	@env $(3) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 || { tail -n 40 $(basename $@).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------
# llr_port
# ---------------------------------------------------------------

PORT                  := build/llr_port
PORT_FLOW             := flow/llr_port
PORT_COMMON           := $(PORT_FLOW)/setup.tcl $(PORT_FLOW)/checks.tcl $(PORT_FLOW)/scan.tcl $(KIT_VIEWS)
PORT_NETLIST          ?= $(PORT)/synth.v
PORT_SDC              ?= constraints/llr_port.func.sdc

# The partition is 115 um wide on the 0.432 um step that the site and
# the M5 tracks share. Release 1.1 and the speed grade keep the slot of
# release 1.0, 233.280 um high, whose height followed from the netlist
# at 50%. Set empty, the height is derived again. A speed grade builds
# in folders named with its suffix.
LAYOUT_SUFFIX         ?=
PARTITION_HEIGHT      ?= 233.28

PORT_SETTINGS         := NETLIST=$(PORT_NETLIST) \
                         SDC_FILE=$(PORT_SDC) \
                         LAYOUT_SUFFIX=$(LAYOUT_SUFFIX) \
                         PARTITION_WIDTH=114.912 \
                         PARTITION_HEIGHT=$(PARTITION_HEIGHT) \
                         CORE_MARGIN=0.864 \
                         CORE_UTILIZATION=50 \
                         REPLAY_CHANNEL=12 \
                         MACRO_ROWS_HALO_X=1.08 \
                         MACRO_ROWS_HALO_Y=1.08 \
                         TAP_DISTANCE=25 \
                         MIN_ROUTING_LAYER=M2 \
                         MAX_ROUTING_LAYER=M6 \
                         MIN_CLK_ROUTING_LAYER=M4 \
                         PLACE_DENSITY=0.60 \
                         SETUP_SLACK_MARGIN=20

$(PORT)/1_floorplan.stamp: $(KIT_READY) $(PORT_NETLIST) FORCE
	$(call stamp_recipe,$(PORT_FLOW)/floorplan.tcl $(PORT_COMMON) $(PORT_NETLIST) $(PORT_SDC),$(PORT_SETTINGS) ASAP7_VT=$(ASAP7_VT))

$(PORT)/1_floorplan.odb: $(PORT)/1_floorplan.stamp
	$(call run_stage,$(PORT_FLOW)/floorplan.tcl,llr_port floorplan,$(PORT_SETTINGS))

$(PORT)/2_grid.stamp: $(PORT)/1_floorplan.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/grid.tcl $(PORT_COMMON) $(PORT)/1_floorplan.odb,$(PORT_SETTINGS))

$(PORT)/2_grid.odb: $(PORT)/2_grid.stamp
	$(call run_stage,$(PORT_FLOW)/grid.tcl,llr_port power grid,$(PORT_SETTINGS))

$(PORT)/3_global_place.stamp: $(PORT)/2_grid.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/global_place.tcl $(PORT_COMMON) $(PORT)/2_grid.odb $(PORT_SDC),$(PORT_SETTINGS))

$(PORT)/3_global_place.odb: $(PORT)/3_global_place.stamp
	$(call run_stage,$(PORT_FLOW)/global_place.tcl,llr_port global placement,$(PORT_SETTINGS))

$(PORT)/4_resize.stamp: $(PORT)/3_global_place.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/resize.tcl $(PORT_COMMON) $(PORT)/3_global_place.odb $(PORT_SDC),$(PORT_SETTINGS))

$(PORT)/4_resize.odb: $(PORT)/4_resize.stamp
	$(call run_stage,$(PORT_FLOW)/resize.tcl,llr_port repair,$(PORT_SETTINGS))

$(PORT)/5_place.stamp: $(PORT)/4_resize.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/detail_place.tcl $(PORT_COMMON) $(PORT)/4_resize.odb $(PORT_SDC),$(PORT_SETTINGS))

$(PORT)/5_place.odb: $(PORT)/5_place.stamp
	$(call run_stage,$(PORT_FLOW)/detail_place.tcl,llr_port detailed placement,$(PORT_SETTINGS))

$(PORT)/3_global_place.def $(PORT)/3_global_place.v: $(PORT)/3_global_place.odb
$(PORT)/placed.def $(PORT)/placed.v: $(PORT)/5_place.odb

# Views of the placed partition for the tile's floorplan and placement
$(PORT)/abstract.stamp: $(PORT)/5_place.odb FORCE
	$(call stamp_recipe,$(PORT_FLOW)/abstract.tcl $(PORT_COMMON) $(PORT)/5_place.odb $(PORT_SDC),$(PORT_SETTINGS))

$(PORT)/llr_port.placed.lef: $(PORT)/abstract.stamp
	$(call run_stage,$(PORT_FLOW)/abstract.tcl,llr_port placement views,$(PORT_SETTINGS))

$(PORT)/llr_port.placed_slow.lib: $(PORT)/llr_port.placed.lef

# Floorplan and scan targets on the placed partition
PORT_CELL_LEFS        := $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

llr_port_check: $(PORT)/placed.def
	python3 scripts/check_floorplan.py --level llr_port --def $(PORT)/placed.def \
	    --lef $(PORT_CELL_LEFS) --settings flow/flow.mk

# Layout picture, drawn by OpenROAD from the placed DEF
PICTURE_RUN           ?= openroad -no_splash -exit

doc/figures/llr_port_placed.png: $(PORT)/placed.def $(PORT_FLOW)/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) $(PORT_FLOW)/picture.tcl > $(PORT)/picture.log 2>&1 || { tail -n 20 $(PORT)/picture.log; exit 1; }
	test -s $@

.PHONY: llr_port_floorplan llr_port_grid llr_port_global_place llr_port_place llr_port_check llr_port_picture
llr_port_floorplan: $(PORT)/1_floorplan.odb
llr_port_grid: $(PORT)/2_grid.odb
llr_port_global_place: $(PORT)/3_global_place.odb
llr_port_place: $(PORT)/5_place.odb
llr_port_picture: doc/figures/llr_port_placed.png

# ---------------------------------------------------------------
# llr_tile
# ---------------------------------------------------------------

TILE                  := build/llr_tile
TILE_FLOW             := flow/llr_tile
TILE_NETLIST          ?= $(TILE)/synth.v
TILE_SDC              ?= constraints/llr_tile.func.sdc
# The tile takes the routed partition's views; the placement views
# (llr_port.placed.lef and llr_port.placed_slow.lib) can stand in for
# them until the partition is routed.
TILE_PARTITION_LEF    ?= $(PORT)/llr_port.lef
TILE_PARTITION_LIB    ?= $(PORT)/llr_port_slow.lib
TILE_PARTITION_VIEWS  := $(TILE_PARTITION_LEF) $(TILE_PARTITION_LIB)
TILE_COMMON           := $(TILE_FLOW)/setup.tcl $(PORT_FLOW)/checks.tcl $(PORT_FLOW)/scan.tcl $(KIT_VIEWS) $(TILE_PARTITION_VIEWS)

# Channels of 27 steps of 0.432 um stay under the 12 um limit. The
# spine and the channel north of ports 6 and 7, which carries their PCS
# buses west, step by 2.16 um, the height of eight rows. Sixteen rows
# under the south leg hold a buffer and a hold buffer for each PCS port
# of ports 0 to 5, beside its pin.
TILE_SETTINGS         := NETLIST=$(TILE_NETLIST) \
                         SDC_FILE=$(TILE_SDC) \
                         LAYOUT_SUFFIX=$(LAYOUT_SUFFIX) \
                         PARTITION_LEF=$(TILE_PARTITION_LEF) \
                         PARTITION_LIB=$(TILE_PARTITION_LIB) \
                         CORE_MARGIN=0.864 \
                         PARTITION_CHANNEL=11.664 \
                         SPINE_HEIGHT=60.48 \
                         PCS_CHANNEL=43.2 \
                         PCS_BUFFER_BAND=4.32 \
                         MACRO_ROWS_HALO_X=1.08 \
                         MACRO_ROWS_HALO_Y=1.08 \
                         TAP_DISTANCE=25 \
                         MIN_ROUTING_LAYER=M2 \
                         MAX_ROUTING_LAYER=M7 \
                         MIN_CLK_ROUTING_LAYER=M4 \
                         PLACE_DENSITY=0.50 \
                         SETUP_SLACK_MARGIN=20

$(TILE)/1_floorplan.stamp: $(KIT_READY) $(TILE_NETLIST) $(TILE_PARTITION_VIEWS) FORCE
	$(call stamp_recipe,$(TILE_FLOW)/floorplan.tcl $(TILE_COMMON) $(TILE_NETLIST) $(TILE_SDC),$(TILE_SETTINGS) ASAP7_VT=$(ASAP7_VT))

$(TILE)/1_floorplan.odb: $(TILE)/1_floorplan.stamp
	$(call run_stage,$(TILE_FLOW)/floorplan.tcl,llr_tile floorplan,$(TILE_SETTINGS))

$(TILE)/2_grid.stamp: $(TILE)/1_floorplan.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/grid.tcl $(TILE_COMMON) $(TILE)/1_floorplan.odb,$(TILE_SETTINGS))

$(TILE)/2_grid.odb: $(TILE)/2_grid.stamp
	$(call run_stage,$(TILE_FLOW)/grid.tcl,llr_tile power grid,$(TILE_SETTINGS))

$(TILE)/3_global_place.stamp: $(TILE)/2_grid.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/global_place.tcl $(TILE_COMMON) $(TILE)/2_grid.odb $(TILE_SDC),$(TILE_SETTINGS))

$(TILE)/3_global_place.odb: $(TILE)/3_global_place.stamp
	$(call run_stage,$(TILE_FLOW)/global_place.tcl,llr_tile global placement,$(TILE_SETTINGS))

$(TILE)/4_resize.stamp: $(TILE)/3_global_place.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/resize.tcl $(TILE_COMMON) $(TILE)/3_global_place.odb $(TILE_SDC),$(TILE_SETTINGS))

$(TILE)/4_resize.odb: $(TILE)/4_resize.stamp
	$(call run_stage,$(TILE_FLOW)/resize.tcl,llr_tile repair,$(TILE_SETTINGS))

$(TILE)/5_place.stamp: $(TILE)/4_resize.odb FORCE
	$(call stamp_recipe,$(TILE_FLOW)/detail_place.tcl $(TILE_COMMON) $(TILE)/4_resize.odb $(TILE_SDC),$(TILE_SETTINGS))

$(TILE)/5_place.odb: $(TILE)/5_place.stamp
	$(call run_stage,$(TILE_FLOW)/detail_place.tcl,llr_tile detailed placement,$(TILE_SETTINGS))

$(TILE)/3_global_place.def $(TILE)/3_global_place.v: $(TILE)/3_global_place.odb
$(TILE)/placed.def $(TILE)/placed.v: $(TILE)/5_place.odb

# Floorplan and scan targets on the placed tile
llr_tile_check: $(TILE)/placed.def
	python3 scripts/check_floorplan.py --level llr_tile --def $(TILE)/placed.def \
	    --lef $(PORT_CELL_LEFS) $(TILE_PARTITION_LEF) --settings flow/flow.mk

.PHONY: llr_tile_floorplan llr_tile_grid llr_tile_global_place llr_tile_place llr_tile_check
llr_tile_floorplan: $(TILE)/1_floorplan.odb
llr_tile_grid: $(TILE)/2_grid.odb
llr_tile_global_place: $(TILE)/3_global_place.odb
llr_tile_place: $(TILE)/5_place.odb
