# ---------------------------------------------------------------
# llr_port_eco1.mk  ECO 1 stages of the routed partition
# ---------------------------------------------------------------

# Included after flow/backend.mk, whose stamps, kit settings and the
# released partition's rules these stages start from.

ECO1_FLOW             := flow/llr_port_eco1
ECO1_START_DB         := $(PORT)/final.odb
ECO1_START_NETLIST    := $(PORT)/final.v
ECO1_COMMON           := $(PORT_BACKEND_COMMON) flow/eco1/parasitics.tcl flow/eco1/extract_spef.tcl

# The timing stages take their parasitics from the open extractor that
# sign-off runs, on a DEF of the stage's layout, in one thread.
EXTRACT_RUN           ?= openroad -no_splash -no_init -threads 1 -exit

ECO1_SETTINGS         := $(PORT_BACKEND_SETTINGS) \
                         EXTRACT_RUN='$(EXTRACT_RUN)' \
                         START_DB=$(ECO1_START_DB) \
                         PATCH_TCL=$(ECO1_PORT)/1_patch.cones.tcl

ECO1_ROUTE_SETTINGS   := $(ECO1_SETTINGS) \
                         ROUTE_ADJUSTMENTS='M2 0.50 M3 0.30 M4 0.20 M5 0.10 M6 0.10'

# The new logic sets the partition's setup, and repair is asked for more
# than it reaches, so that it keeps what it can. The hold margin stands
# 2 ps over the release's 10, since a session with both corners loaded
# reads hold at FF up to 1.2 ps better than sign-off, which times one
# corner a session.
ECO1_TIMING_SETTINGS  := $(ECO1_ROUTE_SETTINGS) \
                         ECO_SETUP_MARGIN=60 \
                         ECO_HOLD_MARGIN=12 \
                         ECO_SLEW_MARGIN=10 \
                         HOLD_REPAIR_OPTIONS='$(ECO1_HOLD_REPAIR_OPTIONS)'

ECO1_ANTENNA_SETTINGS := $(ECO1_ROUTE_SETTINGS) \
                         ANTENNA_ROUNDS=3

ECO1_FINISH_SETTINGS  := $(ECO1_SETTINGS) \
                         FILL_CELLS='$(foreach vt,$(ASAP7_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

# Each stage's wall time is added to stage_times.txt beside its log
define eco1_stage
	@echo "layout: $(2)"
	@start=$$(date +%s); \
	    env $(3) $(ECO1_PNR_RUN) $(1) > $(basename $@).log 2>&1 || { tail -n 40 $(basename $@).log; exit 1; }; \
	    echo "$(2): $$(( $$(date +%s) - start )) s" >> $(ECO1_PORT)/stage_times.txt
endef

# ---------------------------------------------------------------
# Cone comparison and netlist patch
# ---------------------------------------------------------------

# Cell functions come from the slow corner's libraries, as in synthesis.
# The list is expanded when a recipe runs, since the kit copy that holds
# them is made by an earlier rule of a clean build.
ECO1_LIBS              = $(foreach vt,R L SL,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)) \
                         $(PORT_MACRO_LIBS)

$(ECO1_PORT)/synth_flat.stamp: $(ECO1_PORT)/synth.v FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/flatten.tcl $(ECO1_COMMON) $(ECO1_PORT)/synth.v,$(ECO1_SETTINGS))

$(ECO1_PORT)/synth_flat.v: $(ECO1_PORT)/synth_flat.stamp
	$(call eco1_stage,$(ECO1_FLOW)/flatten.tcl,llr_port_eco1 flat netlist,$(ECO1_SETTINGS) CORNERS=slow NETLIST=$(ECO1_PORT)/synth.v FLAT_NETLIST=$@)

$(ECO1_PORT)/1_patch.cones.stamp: $(ECO1_PORT)/synth_flat.v $(ECO1_START_NETLIST) FORCE
	$(call stamp_recipe,scripts/eco_cones.py $(ECO1_PORT)/synth_flat.v $(ECO1_START_NETLIST) $(ECO1_PORT)/registers.tsv $(PORT)/registers.tsv $(ECO1_LIBS),skip-port=scan_out*)

$(ECO1_PORT)/1_patch.cones.tcl: $(ECO1_PORT)/1_patch.cones.stamp
	@echo "layout: llr_port_eco1 cone comparison"
	@start=$$(date +%s); \
	    python3 scripts/eco_cones.py --old $(ECO1_START_NETLIST) --new $(ECO1_PORT)/synth_flat.v \
	    --old-registers $(PORT)/registers.tsv --new-registers $(ECO1_PORT)/registers.tsv \
	    --lib $(ECO1_LIBS) --skip-port 'scan_out*' --tcl $@.new > $(ECO1_PORT)/1_patch.cones.log 2>&1 \
	    || { tail -n 20 $(ECO1_PORT)/1_patch.cones.log; exit 1; }; \
	    echo "llr_port_eco1 cone comparison: $$(( $$(date +%s) - start )) s" >> $(ECO1_PORT)/stage_times.txt
	@grep '^eco_cones:' $(ECO1_PORT)/1_patch.cones.log
	@mv $@.new $@

$(ECO1_PORT)/1_patch.stamp: $(ECO1_PORT)/1_patch.cones.tcl $(ECO1_START_DB) FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/patch.tcl $(PORT_FLOW)/scan.tcl $(ECO1_COMMON) $(ECO1_PORT)/1_patch.cones.tcl $(ECO1_START_DB),$(ECO1_SETTINGS))

$(ECO1_PORT)/1_patch.odb: $(ECO1_PORT)/1_patch.stamp
	$(call eco1_stage,$(ECO1_FLOW)/patch.tcl,llr_port_eco1 netlist patch,$(ECO1_SETTINGS))

# Netlist that sign-off's equivalence compares the layout with: the
# patched synthesis, with the modules that the patch left alone as the
# release synthesized them, which the layout keeps. Two syndrome registers
# of a new synthesis of the decoder stayed undecided against the layout.
ECO1_FLATTENED        := llr_gf_multiplier llr_gf_inverter llr_sync_2ff llr_reset_sync llr_clock_gate

$(ECO1_PORT)/synth_eco.v: $(ECO1_PORT)/synth.v $(PORT)/synth.v scripts/eco_synth.py
	python3 scripts/eco_synth.py --release $(PORT)/synth.v --patched $(ECO1_PORT)/synth.v \
	    --release-rtl rtl --patched-rtl $(ECO1_SRC_DIR)/rtl --flattened $(ECO1_FLATTENED) \
	    --out $@.new > $(ECO1_PORT)/synth_eco.log
	cat $(ECO1_PORT)/synth_eco.log
	mv $@.new $@

# ---------------------------------------------------------------
# Placement, routing and the timing ECO
# ---------------------------------------------------------------

$(ECO1_PORT)/2_place.stamp: $(ECO1_PORT)/1_patch.odb FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/place.tcl $(ECO1_COMMON) $(ECO1_PORT)/1_patch.odb,$(ECO1_SETTINGS))

$(ECO1_PORT)/2_place.odb: $(ECO1_PORT)/2_place.stamp
	$(call eco1_stage,$(ECO1_FLOW)/place.tcl,llr_port_eco1 placement,$(ECO1_SETTINGS))

$(ECO1_PORT)/3_route.stamp: $(ECO1_PORT)/2_place.odb FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/route.tcl $(ECO1_COMMON) $(ECO1_PORT)/2_place.odb,$(ECO1_ROUTE_SETTINGS))

$(ECO1_PORT)/3_route.odb: $(ECO1_PORT)/3_route.stamp
	$(call eco1_stage,$(ECO1_FLOW)/route.tcl,llr_port_eco1 incremental route,$(ECO1_ROUTE_SETTINGS))

$(ECO1_PORT)/4_timing.stamp: $(ECO1_PORT)/3_route.odb FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/timing.tcl $(ECO1_COMMON) $(ECO1_PORT)/3_route.odb $(PORT_SDC) $(KIT_DIR)/rcx_patterns.rules,$(ECO1_TIMING_SETTINGS))

$(ECO1_PORT)/4_timing.odb: $(ECO1_PORT)/4_timing.stamp
	$(call eco1_stage,$(ECO1_FLOW)/timing.tcl,llr_port_eco1 timing ECO,$(ECO1_TIMING_SETTINGS))

$(ECO1_PORT)/5_antenna.stamp: $(ECO1_PORT)/4_timing.odb FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/antenna.tcl $(ECO1_COMMON) $(ECO1_PORT)/4_timing.odb,$(ECO1_ANTENNA_SETTINGS))

$(ECO1_PORT)/5_antenna.odb: $(ECO1_PORT)/5_antenna.stamp
	$(call eco1_stage,$(ECO1_FLOW)/antenna.tcl,llr_port_eco1 antenna repair,$(ECO1_ANTENNA_SETTINGS))

# ---------------------------------------------------------------
# Fill, hand-off database and GDS
# ---------------------------------------------------------------

$(ECO1_PORT)/final.stamp: $(ECO1_PORT)/5_antenna.odb FORCE
	$(call stamp_recipe,$(ECO1_FLOW)/finish.tcl $(ECO1_COMMON) $(ECO1_PORT)/5_antenna.odb $(PORT_SDC) $(KIT_DIR)/rcx_patterns.rules,$(ECO1_FINISH_SETTINGS))

$(ECO1_PORT)/final.odb: $(ECO1_PORT)/final.stamp
	$(call eco1_stage,$(ECO1_FLOW)/finish.tcl,llr_port_eco1 fill and final checks,$(ECO1_FINISH_SETTINGS))

$(ECO1_PORT)/final.def $(ECO1_PORT)/final.v $(ECO1_PORT)/final.spef: $(ECO1_PORT)/final.odb

# As the released partition's GDS, from the DEF that the final stage wrote
$(ECO1_PORT)/final.gds: $(ECO1_PORT)/final.odb flow/stream_gds.py
	@echo "layout: llr_port_eco1 GDS"
	@$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd def=$(ECO1_PORT)/final.def \
	    -rd lefs='$(STREAM_CELL_LEFS) $(PORT_MACRO_LEFS)' -rd gds='$(STREAM_CELL_GDS)' \
	    -rd empty='$(STREAM_EMPTY)' -rd out=$@ > $(ECO1_PORT)/final_gds.log 2>&1 || { tail -n 20 $(ECO1_PORT)/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO1_PORT)/final_gds.log

# ---------------------------------------------------------------
# Abstract, timing views and SPEF, one corner a session
# ---------------------------------------------------------------

ECO1_VIEW_INPUTS      := $(ECO1_FLOW)/views.tcl $(ECO1_COMMON) $(ECO1_PORT)/final.odb $(PORT_SDC) $(KIT_DIR)/rcx_patterns.rules

$(ECO1_PORT)/llr_port_slow.lib: $(ECO1_VIEW_INPUTS)
	$(call eco1_stage,$(ECO1_FLOW)/views.tcl,llr_port_eco1 slow view and abstract,$(ECO1_SETTINGS) CORNERS=slow WRITE_ABSTRACT=1)

$(ECO1_PORT)/llr_port.lef $(ECO1_PORT)/llr_port_slow.spef: $(ECO1_PORT)/llr_port_slow.lib

$(ECO1_PORT)/llr_port_typical.lib: $(ECO1_VIEW_INPUTS)
	$(call eco1_stage,$(ECO1_FLOW)/views.tcl,llr_port_eco1 typical view,$(ECO1_SETTINGS) CORNERS=typical WRITE_ABSTRACT=0)

$(ECO1_PORT)/llr_port_typical.spef: $(ECO1_PORT)/llr_port_typical.lib

$(ECO1_PORT)/llr_port_fast.lib: $(ECO1_VIEW_INPUTS)
	$(call eco1_stage,$(ECO1_FLOW)/views.tcl,llr_port_eco1 fast view,$(ECO1_SETTINGS) CORNERS=fast WRITE_ABSTRACT=0)

$(ECO1_PORT)/llr_port_fast.spef: $(ECO1_PORT)/llr_port_fast.lib

# Constraints of each mode, resolved on the final layout's parasitics
$(ECO1_PORT)/llr_port.%.sdc: $(ECO1_FLOW)/mode_sdc.tcl $(ECO1_COMMON) $(ECO1_PORT)/final.odb constraints/llr_port.%.sdc
	$(call eco1_stage,$(ECO1_FLOW)/mode_sdc.tcl,llr_port_eco1 $* constraints,$(ECO1_SETTINGS) SDC_FILE=constraints/llr_port.$*.sdc MODE_SDC=$@)

ECO1_HANDOFF          := $(ECO1_PORT)/synth_eco.v $(ECO1_PORT)/final.def $(ECO1_PORT)/final.gds $(ECO1_PORT)/final.v $(ECO1_PORT)/llr_port.lef \
                         $(foreach corner,slow typical fast,$(ECO1_PORT)/llr_port_$(corner).lib) \
                         $(foreach mode,func shift,$(ECO1_PORT)/llr_port.$(mode).sdc)

.PHONY: llr_port_eco1_patch llr_port_eco1_route llr_port_eco1_final llr_port_eco1_layout
llr_port_eco1_patch: $(ECO1_PORT)/1_patch.odb
llr_port_eco1_route: $(ECO1_PORT)/3_route.odb
llr_port_eco1_final: $(ECO1_PORT)/final.odb $(ECO1_PORT)/final.gds
llr_port_eco1_layout: $(ECO1_HANDOFF)
