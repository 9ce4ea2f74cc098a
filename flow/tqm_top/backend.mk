# Monitor top, back end

.PHONY: top-check

top-check: top-place
	$(call openroad_stage,tqm_top,scripts/check_floorplan.tcl,$(TOP)/8_placed.odb,$(TOP)/reports/floorplan.rpt,$(TOP_SETUP) $(TOP)/synth.v)


# scan chains of the top's own flops
.PHONY: top-stitch top-chains
TOP_SCAN := flow/tqm_top/scan_procs.tcl flow/tqm_top/back_end.tcl

top-stitch: top-place
	$(call openroad_stage,tqm_top,flow/tqm_top/stitch.tcl,$(TOP)/8_placed.odb,$(TOP)/9_stitched.odb,$(TOP_SETUP) $(TOP_SCAN))

top-chains: top-stitch
	$(call openroad_stage,tqm_top,scripts/check_top_chains.tcl,$(TOP)/9_stitched.odb,$(TOP)/reports/chains_check.rpt,$(TOP_SETUP) $(TOP_SCAN))

# The planted faults include the top's floorplan and chains.
flow-faults: top-stitch

# ports buffered and connections steered round the partitions
.PHONY: top-steer top-clock
TOP_STEER := flow/tqm_top/back_end.tcl flow/tqm_top/steer_procs.tcl
top-steer: top-stitch
	$(call openroad_stage,tqm_top,flow/tqm_top/steer.tcl,$(TOP)/9_stitched.odb,$(TOP)/10_steered.odb,$(TOP_SETUP) $(TOP_STEER))

# clock tree with its trunks, and timing repair against it
top-clock: top-steer
	$(call openroad_stage,tqm_top,flow/tqm_top/clock.tcl,$(TOP)/10_steered.odb,$(TOP)/11_clock.odb,$(TOP_SETUP) $(TOP_STEER) flow/tqm_top/clock_procs.tcl flow/tqm_top/clock_frame.tcl flow/scripts/post_place.tcl)

# antenna diodes at the partitions' edges, before global routing
.PHONY: top-diodes
top-diodes: top-clock
	$(call openroad_stage,tqm_top,flow/tqm_top/diodes.tcl,$(TOP)/11_clock.odb,$(TOP)/12_diodes.odb,$(TOP_SETUP) flow/tqm_top/back_end.tcl)

# nets through each channel across the partition rows, against its vertical tracks
.PHONY: top-channels
top-channels: top-diodes
	$(call openroad_stage,tqm_top,scripts/channel_load.tcl,$(TOP)/12_diodes.odb,$(TOP)/reports/channels.rpt,$(TOP_SETUP) $(TOP_STEER))

# global and detailed route, fill, GDS, with the partition's generic stages
.PHONY: top-groute top-route top-eco top-fill top-gds top-trunks top-final-chains top-final-image top-final
TOP_ROUTE := flow/tqm_top/back_end.tcl flow/tqm_top/routing.tcl
TOP_BACK := $(TOP_SETUP) $(TOP_ROUTE) flow/scripts/post_place.tcl

top-groute: top-diodes
	$(call openroad_stage,tqm_top,flow/tqm_top/global_route.tcl,$(TOP)/12_diodes.odb,$(TOP)/13_groute.odb,$(TOP_SETUP) $(TOP_ROUTE) flow/tqm_top/clock_procs.tcl flow/tqm_top/clock_frame.tcl flow/tqm_top/steer_procs.tcl flow/scripts/post_place.tcl scripts/trunk_nets.tcl)

# Detailed route with its antenna rounds, all in one session (see
# detail_route.tcl); with TRUNKS_FIRST=1 (see the partition's lane-route) the
# clock trunks are routed first, alone on their layers, and held
ifeq ($(TRUNKS_FIRST),1)
TOP_ROUTE_INPUT := $(TOP)/13_trunks.odb
else
TOP_ROUTE_INPUT := $(TOP)/13_groute.odb
endif
top-route: top-groute
ifeq ($(TRUNKS_FIRST),1)
	$(call openroad_stage,tqm_top,flow/scripts/trunk_route.tcl,$(TOP)/13_groute.odb,$(TOP)/13_trunks.odb,$(TOP_BACK) flow/scripts/trunk_hold.tcl)
endif
	$(call openroad_stage,tqm_top,flow/tqm_top/detail_route.tcl,$(TOP_ROUTE_INPUT),$(TOP)/14_routed.odb,$(TOP_SETUP) $(TOP_ROUTE) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl)

# $(call top_eco_stage,CORNER,ROLE,REPAIR,INPUT,SPEF,OUTPUT)
define top_eco_stage
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) LEVEL=tqm_top BUILD=$(TOP) INPUT=$(4) OUTPUT=$(5) \
	  $(STAGE) $(5) $(TOP)/logs/$(notdir $(5)).log flow/scripts/extract.tcl flow/scripts/parasitics.tcl $(4) $(TOP_BACK) \
	  -- $(OPENROAD) flow/scripts/extract.tcl
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) ECO_REPAIR="$(3)" ECO_SPEF=$(5) LEVEL=tqm_top BUILD=$(TOP) \
	  INPUT=$(4) OUTPUT=$(6) $(STAGE) $(6) $(TOP)/logs/$(notdir $(6)).log flow/tqm_top/eco.tcl $(4) $(5) \
	  $(TOP_BACK) $(TOP_ECO) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl -- env TRUNKS_FIRST=$(TRUNKS_FIRST) $(OPENROAD) flow/tqm_top/eco.tcl
endef

# Repair the routed top on its extracted wires: slew, load and setup by
# sizing and hold at the slow corner, port inputs included, then the port
# skew on the wires of that round, hold at the fast corner, and a last round
# at the slow corner on the wires that the fast one left. A stage that finds
# nothing to repair saves its input as it is.
TOP_ECO := flow/tqm_top/eco_settings.tcl flow/tqm_top/strap_vias.tcl scripts/trunk_nets.tcl flow/tqm_top/steer_procs.tcl
top-eco: top-route
	$(call top_eco_stage,slow_1p08V_125C,slow,design setup hold,$(TOP)/14_routed.odb,$(TOP)/eco_slow.spef,$(TOP)/15_eco_slow.odb)
	$(call top_eco_stage,slow_1p08V_125C,slow,design setup hold skew,$(TOP)/15_eco_slow.odb,$(TOP)/eco_skew.spef,$(TOP)/16_eco_skew.odb)
	$(call top_eco_stage,fast_1p32V_m40C,fast,hold,$(TOP)/16_eco_skew.odb,$(TOP)/eco_fast.spef,$(TOP)/17_eco_fast.odb)
	$(call top_eco_stage,slow_1p08V_125C,slow,design setup hold,$(TOP)/17_eco_fast.odb,$(TOP)/eco_last.spef,$(TOP)/18_eco_last.odb)
ifeq ($(TRUNKS_FIRST),1)
	$(call openroad_stage,tqm_top,flow/scripts/trunk_clear.tcl,$(TOP)/18_eco_last.odb,$(TOP)/19_trunk_clear.odb,$(TOP_BACK) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl)
endif

# With the trunks laid first, a last route clears the other nets off the held
# trunks (flow/scripts/trunk_clear.tcl), as in the partition.
ifeq ($(TRUNKS_FIRST),1)
TOP_FILL_INPUT := $(TOP)/19_trunk_clear.odb
else
TOP_FILL_INPUT := $(TOP)/18_eco_last.odb
endif
top-fill: top-eco
	$(call openroad_stage,tqm_top,flow/scripts/final.tcl,$(TOP_FILL_INPUT),$(TOP)/final.odb,$(TOP_BACK))

TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(LANE)/views_final/tqm_lane.lef
TOP_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
  $(LANE)/final.gds

# empty frames of the kit's memory layouts, as the platform lists them
TOP_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

# The partition's layout comes from its own routed run, in build/pnr/tqm_lane/final.gds.
top-gds: top-fill
	@$(STAGE) $(TOP)/final.gds $(TOP)/logs/final.gds.log flow/scripts/stream_gds.py $(TOP)/final.odb $(LANE)/final.gds -- \
	  klayout -b -zz -r flow/scripts/stream_gds.py -rd def_file=$(TOP)/final.def -rd top=tqm_top \
	    -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" -rd out_file=$(TOP)/final.gds \
	    -rd allow_empty='$(TOP_EMPTY_CELLS)'

top-trunks: top-fill
	$(call openroad_stage,tqm_top,scripts/check_trunks.tcl,$(TOP)/final.odb,$(TOP)/reports/trunks.rpt,$(TOP_BACK) scripts/trunk_nets.tcl flow/tqm_top/checks.tcl)

top-final-chains: top-fill
	$(call openroad_stage,tqm_top,scripts/check_top_chains.tcl,$(TOP)/final.odb,$(TOP)/reports/final_chains.rpt,$(TOP_SETUP) $(TOP_SCAN))

top-final-image: top-fill
	@echo $(TOP_LEFS) | tr ' ' '\n' > $(TOP)/final.def.lefs
	$(PYTHON_EXE) scripts/layout_image.py $(TOP)/final.def runs/tqm_top_routed.png --lefs $(TOP)/final.def.lefs

# From a clean checkout through GDS and the top's own checks
top-final: top-gds top-trunks top-final-chains
