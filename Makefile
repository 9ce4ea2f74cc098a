# Tiber-TQM physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# BUILD can name another folder under build/, to keep a run apart from others in the same cache.
BUILD ?= build/pnr
ORFS_WORK := $(BUILD)/orfs
OPENROAD := openroad -exit -no_init -threads 4
STAGE := flow/stage.sh
PYTHON_EXE ?= python3

export SIGNOFF_MODE := func
export SIGNOFF_CORNER := slow_1p08V_125C
export SIGNOFF_ROLE := slow

LANE := $(BUILD)/tqm_lane
TOP := $(BUILD)/tqm_top
# RTL_DIR can name a snapshot of committed RTL, to keep edits in progress out of a run.
RTL_DIR ?= rtl
SHARED_RTL := $(addprefix $(RTL_DIR)/,tqm_pkg.sv tqm_clock_gate.sv tqm_sync.sv tqm_reset_sync.sv)
LANE_RTL ?= $(SHARED_RTL) $(RTL_DIR)/tqm_ref_sram.sv $(sort $(wildcard $(RTL_DIR)/tqm_lane*.sv))
TOP_RTL ?= $(SHARED_RTL) $(RTL_DIR)/tqm_sp_sram_512x32.sv $(RTL_DIR)/tqm_sp_sram_256x64.sv \
  $(sort $(wildcard $(RTL_DIR)/tqm_top*.sv))
LANE_STUB := $(TOP)/tqm_lane_stub.sv

COMMON := flow/stage.sh flow/scripts/common.tcl constraints/grade.tcl
LANE_SETUP := $(COMMON) flow/tqm_lane/settings.tcl constraints/tqm_lane.func.sdc
LANE_VIEWS := $(LANE)/views/tqm_lane.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE)/views/tqm_lane_$(corner).lib)
# The top reads the routed partition's views (make lane-final-views). LANE_VIEW_DIR=views
# takes the placed ones instead, as CI does, since it does not route the partition.
export LANE_VIEW_DIR ?= views_final
TOP_LANE_VIEWS := $(LANE)/$(LANE_VIEW_DIR)/tqm_lane.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE)/$(LANE_VIEW_DIR)/tqm_lane_$(corner).lib)
TOP_VIEW_STAGE := $(if $(filter views,$(LANE_VIEW_DIR)),lane-views,lane-final-views)
TOP_SETUP := $(COMMON) flow/tqm_top/settings.tcl constraints/tqm_top.func.sdc $(TOP_LANE_VIEWS)

# $(call openroad_stage,LEVEL,SCRIPT,INPUT,OUTPUT,MORE_INPUTS)
define openroad_stage
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) INPUT=$(3) OUTPUT=$(4) $(STAGE) $(4) \
	  $(BUILD)/$(1)/logs/$(notdir $(4)).log $(2) $(3) $(5) -- $(OPENROAD) $(2)
endef

# $(call view_stage,CORNER,ROLE)
define view_stage
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) LEVEL=tqm_lane BUILD=$(LANE) INPUT=$(LANE)/8_placed.odb \
	  OUTPUT=$(LANE)/views/tqm_lane_$(1).lib $(STAGE) $(LANE)/views/tqm_lane_$(1).lib $(LANE)/logs/views_$(1).log \
	  flow/scripts/views.tcl flow/scripts/view_derate.tcl $(LANE)/8_placed.odb $(LANE_SETUP) constraints/tqm_lane.func.sdc -- $(OPENROAD) flow/scripts/views.tcl
endef

# $(call synth_stage,LEVEL,RTL,MORE_INPUTS[,NETLIST])
define synth_stage
	@$(STAGE) $(or $(4),$(BUILD)/$(1)/synth.v) $(BUILD)/$(1)/logs/synth.log flow/$(1)/config.mk $(2) $(3) -- \
	  bash -c 'rm -rf $(ORFS_WORK)/{results,logs,reports,objects}/ihp-sg13g2/$(1) && \
	    $(MAKE) -f $$FLOW_HOME/Makefile DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(ORFS_WORK) \
	      VERILOG_FILES="$(2)" NUM_CORES=4 $(ORFS_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v && \
	    cp $(ORFS_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(or $(4),$(BUILD)/$(1)/synth.v)'
endef

.PHONY: help ci ci-flow flow-faults
help:
	@echo "partition: lane-synth lane-floorplan lane-macros lane-pins lane-scan lane-grid lane-gplace"
	@echo "           lane-repair lane-place lane-timing lane-check lane-views lane-image"
	@echo "           lane-stitch lane-cts lane-groute lane-trunk-guides lane-route lane-eco lane-fill lane-gds"
	@echo "           lane-final-views lane-trunks lane-chains lane-final lane-final-image"
	@echo "top:       top-synth top-floorplan ... top-place top-timing top-image"
	@echo "checks:    ci (ci-flow and flow-faults), flow-faults-final, survivor-trace, survivor-trace-caught"
	@echo "release:   handoff, signoff (both levels to GDS, sign-off and own checks)"
	@echo "options:   BUILD=build/NAME, RTL_DIR=DIR"

# lane partition
.PHONY: lane-synth lane-floorplan lane-macros lane-pins lane-scan lane-grid lane-gplace lane-repair \
  lane-place lane-timing lane-check lane-views lane-image

# The partition's netlist has its inverters folded into the gates and flops that drive them,
# which keeps it under the size bar, and the folded netlist is proved against the mapped one.
FOLD_ENV := env INPUT=$(LANE)/synth_mapped.v OUTPUT=$(LANE)/synth.v DESIGN_NAME=tqm_lane TMPDIR=/tmp TERM=xterm
lane-synth:
	$(call synth_stage,tqm_lane,$(LANE_RTL),,$(LANE)/synth_mapped.v)
	@$(STAGE) $(LANE)/synth.v $(LANE)/logs/fold_inverters.log $(LANE)/synth_mapped.v \
	  flow/scripts/fold_inverters.tcl flow/scripts/fold_inverters.py -- \
	  $(FOLD_ENV) yosys -q -c flow/scripts/fold_inverters.tcl
	@$(STAGE) $(LANE)/reports/fold_check.rpt $(LANE)/logs/fold_check.log $(LANE)/synth_mapped.v $(LANE)/synth.v \
	  flow/scripts/fold_check.tcl flow/scripts/fold_check_flops.v -- \
	  $(FOLD_ENV) CHECK_REPORT=$(LANE)/reports/fold_check.rpt yosys -q -c flow/scripts/fold_check.tcl

lane-floorplan: lane-synth
	$(call openroad_stage,tqm_lane,flow/tqm_lane/floorplan.tcl,$(LANE)/synth.v,$(LANE)/1_floorplan.odb,$(LANE_SETUP))

lane-macros: lane-floorplan
	$(call openroad_stage,tqm_lane,flow/tqm_lane/macros.tcl,$(LANE)/1_floorplan.odb,$(LANE)/2_macros.odb,$(LANE_SETUP))

lane-pins: lane-macros
	$(call openroad_stage,tqm_lane,flow/scripts/pins.tcl,$(LANE)/2_macros.odb,$(LANE)/3_pins.odb,$(LANE_SETUP))

lane-scan: lane-pins
	$(call openroad_stage,tqm_lane,flow/scripts/scan.tcl,$(LANE)/3_pins.odb,$(LANE)/4_scan.odb,$(LANE_SETUP))

lane-grid: lane-scan
	$(call openroad_stage,tqm_lane,flow/tqm_lane/grid.tcl,$(LANE)/4_scan.odb,$(LANE)/5_grid.odb,$(LANE_SETUP))

lane-gplace: lane-grid
	$(call openroad_stage,tqm_lane,flow/scripts/global_place.tcl,$(LANE)/5_grid.odb,$(LANE)/6_gplace.odb,$(LANE_SETUP))

lane-repair: lane-gplace
	$(call openroad_stage,tqm_lane,flow/scripts/place_repair.tcl,$(LANE)/6_gplace.odb,$(LANE)/7_repair.odb,$(LANE_SETUP))

lane-place: lane-repair
	$(call openroad_stage,tqm_lane,flow/scripts/detail_place.tcl,$(LANE)/7_repair.odb,$(LANE)/8_placed.odb,$(LANE_SETUP))

lane-timing: lane-place
	$(call openroad_stage,tqm_lane,flow/scripts/timing.tcl,$(LANE)/8_placed.odb,$(LANE)/reports/timing.rpt,$(LANE_SETUP))

# One openroad session per corner, the slow one also writing the abstract.
lane-views: lane-place
	@mkdir -p $(LANE)/views
	$(call view_stage,slow_1p08V_125C,slow)
	$(call view_stage,typ_1p20V_25C,typical)
	$(call view_stage,fast_1p32V_m40C,fast)

lane-image: lane-place
	$(call openroad_stage,tqm_lane,flow/scripts/write_def.tcl,$(LANE)/8_placed.odb,$(LANE)/8_placed.def,$(LANE_SETUP))
	$(PYTHON_EXE) scripts/layout_image.py $(LANE)/8_placed.def runs/tqm_lane_placed.png --lefs $(LANE)/8_placed.def.lefs

lane-check: lane-place
	$(call openroad_stage,tqm_lane,scripts/check_floorplan.tcl,$(LANE)/8_placed.odb,$(LANE)/reports/floorplan.rpt,$(LANE_SETUP) $(LANE)/synth.v)

# lane partition after placement
.PHONY: lane-stitch lane-cts lane-groute lane-trunk-guides lane-eco lane-route lane-fill lane-gds lane-final-views lane-trunks \
  lane-chains lane-final lane-final-image
LANE_BACK := $(LANE_SETUP) flow/tqm_lane/back_end.tcl flow/scripts/post_place.tcl
LANE_FINAL_VIEWS := $(LANE)/views_final/tqm_lane.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE)/views_final/tqm_lane_$(corner).lib)

lane-stitch: lane-place
	$(call openroad_stage,tqm_lane,flow/scripts/scan_stitch.tcl,$(LANE)/8_placed.odb,$(LANE)/9_stitched.odb,$(LANE_BACK))

lane-cts: lane-stitch
	$(call openroad_stage,tqm_lane,flow/scripts/clock_tree.tcl,$(LANE)/9_stitched.odb,$(LANE)/10_cts.odb,$(LANE_BACK))

lane-groute: lane-cts
	$(call openroad_stage,tqm_lane,flow/scripts/global_route.tcl,$(LANE)/10_cts.odb,$(LANE)/11_groute.odb,$(LANE_BACK))

# Detailed routing takes eight threads. The clock trunks are routed first,
# alone on their layers, and held while the rest is routed round them in a
# session of its own and through the repair rounds (record Clock trunks off
# their layers). TRUNKS_FIRST=0 routes them with the rest, as the runs before
# lane-c4-route-h did.
TRUNKS_FIRST ?= 1
ifeq ($(TRUNKS_FIRST),1)
LANE_ROUTE_INPUT := $(LANE)/11_trunks.odb
else
LANE_ROUTE_INPUT := $(LANE)/11_groute.odb
endif
lane-route: lane-groute
ifeq ($(TRUNKS_FIRST),1)
	$(call openroad_stage,tqm_lane,flow/scripts/trunk_route.tcl,$(LANE)/11_groute.odb,$(LANE)/11_trunks.odb,$(LANE_BACK) flow/scripts/trunk_hold.tcl)
endif
	$(call openroad_stage,tqm_lane,flow/scripts/detail_route.tcl,$(LANE_ROUTE_INPUT),$(LANE)/12_routed.odb,$(LANE_BACK) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl)

# $(call eco_stage,CORNER,ROLE,REPAIR,INPUT,SPEF,OUTPUT,WIRES)
define eco_stage
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) LEVEL=tqm_lane BUILD=$(LANE) INPUT=$(4) OUTPUT=$(5) \
	  $(STAGE) $(5) $(LANE)/logs/$(notdir $(5)).log flow/scripts/extract.tcl flow/scripts/parasitics.tcl $(4) $(LANE_BACK) \
	  -- $(OPENROAD) flow/scripts/extract.tcl
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) ECO_REPAIR="$(3)" ECO_WIRES=$(7) ECO_SPEF=$(5) LEVEL=tqm_lane BUILD=$(LANE) \
	  INPUT=$(4) OUTPUT=$(6) $(STAGE) $(6) $(LANE)/logs/$(notdir $(6)).log flow/scripts/eco.tcl $(4) $(5) \
	  $(LANE_BACK) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl -- env TRUNKS_FIRST=$(TRUNKS_FIRST) $(OPENROAD) flow/scripts/eco.tcl
endef

# Repair the last misses on the routed database: setup and hold at the slow
# corner, first on estimated wires, which lets the repair buffer, then by
# sizing on the extracted wires of that result, then hold at the fast
# corner, and last the weak buffers off the paths still within 0.05 ns of the
# slow clock. A stage that finds nothing to repair saves its input as it is.
lane-eco: lane-route
	$(call eco_stage,slow_1p08V_125C,slow,setup hold,$(LANE)/12_routed.odb,$(LANE)/eco_slow.spef,$(LANE)/13_eco_slow.odb,estimated)
	$(call eco_stage,slow_1p08V_125C,slow,setup hold,$(LANE)/13_eco_slow.odb,$(LANE)/eco_sized.spef,$(LANE)/13_eco_sized.odb,extracted)
	$(call eco_stage,fast_1p32V_m40C,fast,hold,$(LANE)/13_eco_sized.odb,$(LANE)/eco_fast.spef,$(LANE)/14_eco_fast.odb,extracted)
	@SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow LEVEL=tqm_lane BUILD=$(LANE) INPUT=$(LANE)/14_eco_fast.odb \
	  OUTPUT=$(LANE)/eco_paths.spef $(STAGE) $(LANE)/eco_paths.spef $(LANE)/logs/eco_paths.spef.log flow/scripts/extract.tcl flow/scripts/parasitics.tcl \
	  $(LANE)/14_eco_fast.odb $(LANE_BACK) -- $(OPENROAD) flow/scripts/extract.tcl
	@SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow ECO_SPEF=$(LANE)/eco_paths.spef LEVEL=tqm_lane BUILD=$(LANE) \
	  INPUT=$(LANE)/14_eco_fast.odb OUTPUT=$(LANE)/15_eco_paths.odb $(STAGE) $(LANE)/15_eco_paths.odb \
	  $(LANE)/logs/15_eco_paths.odb.log flow/scripts/eco_paths.tcl $(LANE)/14_eco_fast.odb $(LANE)/eco_paths.spef \
	  $(LANE_BACK) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl -- env TRUNKS_FIRST=$(TRUNKS_FIRST) $(OPENROAD) flow/scripts/eco_paths.tcl
ifeq ($(TRUNKS_FIRST),1)
	$(call openroad_stage,tqm_lane,flow/scripts/trunk_clear.tcl,$(LANE)/15_eco_paths.odb,$(LANE)/16_trunk_clear.odb,$(LANE_BACK) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl)
endif
	@SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow LEVEL=tqm_lane BUILD=$(LANE) INPUT=$(LANE_SKEW_INPUT) \
	  OUTPUT=$(LANE)/eco_skew.spef $(STAGE) $(LANE)/eco_skew.spef $(LANE)/logs/eco_skew.spef.log flow/scripts/extract.tcl \
	  flow/scripts/parasitics.tcl $(LANE_SKEW_INPUT) $(LANE_BACK) -- $(OPENROAD) flow/scripts/extract.tcl
	@SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow ECO_SPEF=$(LANE)/eco_skew.spef LEVEL=tqm_lane BUILD=$(LANE) \
	  INPUT=$(LANE_SKEW_INPUT) OUTPUT=$(LANE)/17_eco_skew.odb $(STAGE) $(LANE)/17_eco_skew.odb \
	  $(LANE)/logs/17_eco_skew.odb.log flow/scripts/eco_skew.tcl $(LANE_SKEW_INPUT) $(LANE)/eco_skew.spef \
	  $(LANE_BACK) flow/scripts/trunk_hold.tcl flow/scripts/held_route.tcl -- env TRUNKS_FIRST=$(TRUNKS_FIRST) $(OPENROAD) flow/scripts/eco_skew.tcl

# With the trunks laid first, a last route clears the other nets off the held
# trunks (flow/scripts/trunk_clear.tcl). Then the flops that still end a slow
# path within 0.05 ns take a later clock where their other paths have room
# (flow/scripts/eco_skew.tcl).
ifeq ($(TRUNKS_FIRST),1)
LANE_SKEW_INPUT := $(LANE)/16_trunk_clear.odb
else
LANE_SKEW_INPUT := $(LANE)/15_eco_paths.odb
endif
LANE_FILL_INPUT := $(LANE)/17_eco_skew.odb
lane-fill: lane-eco
	$(call openroad_stage,tqm_lane,flow/scripts/final.tcl,$(LANE_FILL_INPUT),$(LANE)/final.odb,$(LANE_BACK))

LANE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LANE_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

# empty frames of the kit's memory layout, as the platform lists them
LANE_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

lane-gds: lane-fill
	@$(STAGE) $(LANE)/final.gds $(LANE)/logs/final.gds.log flow/scripts/stream_gds.py $(LANE)/final.odb -- \
	  klayout -b -zz -r flow/scripts/stream_gds.py -rd def_file=$(LANE)/final.def -rd top=tqm_lane \
	    -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files="$(LANE_LEFS)" -rd gds_files="$(LANE_GDS)" -rd out_file=$(LANE)/final.gds \
	    -rd allow_empty='$(LANE_EMPTY_CELLS)'

# $(call final_view_stage,CORNER,ROLE)
define final_view_stage
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) LEVEL=tqm_lane BUILD=$(LANE) INPUT=$(LANE)/final.odb \
	  OUTPUT=$(LANE)/views_final/tqm_lane_$(1).lib $(STAGE) $(LANE)/views_final/tqm_lane_$(1).lib \
	  $(LANE)/logs/views_final_$(1).log flow/scripts/final_views.tcl flow/scripts/parasitics.tcl flow/scripts/view_derate.tcl $(LANE)/final.odb $(LANE_SETUP) \
	  -- $(OPENROAD) flow/scripts/final_views.tcl
endef

# Routed views for the top, one openroad session per corner, the slow one also writing the abstract.
lane-final-views: lane-fill
	@mkdir -p $(LANE)/views_final
	$(call final_view_stage,slow_1p08V_125C,slow)
	$(call final_view_stage,typ_1p20V_25C,typical)
	$(call final_view_stage,fast_1p32V_m40C,fast)

# Trunk guides off the trunk layers, before detailed routing
lane-trunk-guides: lane-groute
	$(call openroad_stage,tqm_lane,scripts/check_trunk_guides.tcl,$(LANE)/11_groute.odb,$(LANE)/reports/trunk_guides.rpt,$(LANE_BACK) scripts/trunk_nets.tcl)

lane-trunks: lane-fill
	$(call openroad_stage,tqm_lane,scripts/check_trunks.tcl,$(LANE)/final.odb,$(LANE)/reports/trunks.rpt,$(LANE_BACK) scripts/trunk_nets.tcl flow/tqm_lane/checks.tcl)

lane-chains: lane-fill
	$(call openroad_stage,tqm_lane,scripts/check_scan.tcl,$(LANE)/final.odb,$(LANE)/reports/scan.rpt,$(LANE_BACK))

lane-final-image: lane-fill
	$(PYTHON_EXE) scripts/layout_image.py $(LANE)/final.def runs/tqm_lane_routed.png --lefs $(LANE)/final.def.lefs

# From a clean checkout through GDS, the routed views and the partition's own checks
lane-final: lane-gds lane-final-views lane-trunks lane-chains


# monitor top
.PHONY: top-synth top-floorplan top-macros top-pins top-scan top-grid top-gplace top-repair top-place top-timing top-image
# The top sees the partition as its port list alone.
top-synth:
	@mkdir -p $(TOP)
	@{ echo '// tqm_lane port list, generated by the Makefile from rtl/tqm_lane.sv'; \
	  sed -n '/^module tqm_lane/,/^);/p' $(RTL_DIR)/tqm_lane.sv; echo endmodule; } > $(LANE_STUB)
	$(call synth_stage,tqm_top,$(TOP_RTL) $(LANE_STUB))

top-floorplan: top-synth $(TOP_VIEW_STAGE)
	$(call openroad_stage,tqm_top,flow/tqm_top/floorplan.tcl,$(TOP)/synth.v,$(TOP)/1_floorplan.odb,$(TOP_SETUP))

top-macros: top-floorplan
	$(call openroad_stage,tqm_top,flow/tqm_top/macros.tcl,$(TOP)/1_floorplan.odb,$(TOP)/2_macros.odb,$(TOP_SETUP))

top-pins: top-macros
	$(call openroad_stage,tqm_top,flow/scripts/pins.tcl,$(TOP)/2_macros.odb,$(TOP)/3_pins.odb,$(TOP_SETUP))

top-scan: top-pins
	$(call openroad_stage,tqm_top,flow/scripts/scan.tcl,$(TOP)/3_pins.odb,$(TOP)/4_scan.odb,$(TOP_SETUP))

top-grid: top-scan
	$(call openroad_stage,tqm_top,flow/tqm_top/grid.tcl,$(TOP)/4_scan.odb,$(TOP)/5_grid.odb,$(TOP_SETUP) flow/tqm_top/strap_vias.tcl)

top-gplace: top-grid
	$(call openroad_stage,tqm_top,flow/scripts/global_place.tcl,$(TOP)/5_grid.odb,$(TOP)/6_gplace.odb,$(TOP_SETUP))

top-repair: top-gplace
	$(call openroad_stage,tqm_top,flow/scripts/repair.tcl,$(TOP)/6_gplace.odb,$(TOP)/7_repair.odb,$(TOP_SETUP))

top-place: top-repair
	$(call openroad_stage,tqm_top,flow/scripts/detail_place.tcl,$(TOP)/7_repair.odb,$(TOP)/8_placed.odb,$(TOP_SETUP))

top-image: top-place
	$(call openroad_stage,tqm_top,flow/scripts/write_def.tcl,$(TOP)/8_placed.odb,$(TOP)/8_placed.def,$(TOP_SETUP))
	$(PYTHON_EXE) scripts/layout_image.py $(TOP)/8_placed.def runs/tqm_top_placed.png --lefs $(TOP)/8_placed.def.lefs

top-timing: top-place
	$(call openroad_stage,tqm_top,flow/scripts/timing.tcl,$(TOP)/8_placed.odb,$(TOP)/reports/timing.rpt,$(TOP_SETUP))

# continuous integration
ci:
	scripts/ci.sh

# The partition through global placement: each stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a loose supply.
ci-flow: lane-gplace

# Planted faults that each of those stops must catch.
flow-faults: lane-place top-stitch
	BUILD=$(BUILD) scripts/flow_faults.sh

# The top's mutation survivors against the design at every output, in every
# cycle of every bench run, on three threads; the caught mutant must differ.
.PHONY: survivor-trace survivor-trace-caught
survivor-trace:
	$(PYTHON_EXE) scripts/survivor_trace.py --jobs 3

survivor-trace-caught:
	$(PYTHON_EXE) scripts/survivor_trace.py --caught --jobs 3

# Planted faults for the checks of the routed partition
.PHONY: flow-faults-final
flow-faults-final: lane-fill lane-final-views
	BUILD=$(BUILD) scripts/flow_faults.sh final

# hand-off views of both levels
.PHONY: top-final-views handoff signoff
TOP_FINAL_VIEWS := $(TOP)/views_final/tqm_top.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(TOP)/views_final/tqm_top_$(corner).lib)

# $(call top_view_stage,CORNER,ROLE)
define top_view_stage
	@SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) LEVEL=tqm_top BUILD=$(TOP) INPUT=$(TOP)/final.odb \
	  OUTPUT=$(TOP)/views_final/tqm_top_$(1).lib $(STAGE) $(TOP)/views_final/tqm_top_$(1).lib \
	  $(TOP)/logs/views_final_$(1).log flow/scripts/final_views.tcl flow/scripts/parasitics.tcl flow/scripts/view_derate.tcl $(TOP)/final.odb $(TOP_SETUP) \
	  -- $(OPENROAD) flow/scripts/final_views.tcl
endef

# Routed top views, one openroad session per corner, the slow one also writing the abstract.
top-final-views: top-fill
	@mkdir -p $(TOP)/views_final
	$(call top_view_stage,slow_1p08V_125C,slow)
	$(call top_view_stage,typ_1p20V_25C,typical)
	$(call top_view_stage,fast_1p32V_m40C,fast)

HANDOFF := $(BUILD)/handoff

# Collect GDS, abstracts, Liberty views, netlists, parasitics and constraints of both levels.
# Each level's folder stands alone: its constraint files, one for each mode and corner,
# source grade.tcl beside them and give every port delay as a number
# (scripts/handoff_sdc.py), and each is read once on the level's netlist.
handoff: lane-gds lane-final-views top-gds top-final-views
	@mkdir -p $(HANDOFF)
	for level in tqm_lane tqm_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  rm -f $(HANDOFF)/$$level/*.sdc; \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/views_final/*.lef $(BUILD)/$$level/views_final/*.lib \
	    $(BUILD)/$$level/views_final/*.spef constraints/grade.tcl $(HANDOFF)/$$level/; \
	  LEVEL=$$level BUILD=$(BUILD)/$$level INPUT=$(BUILD)/$$level/final.odb OUTPUT=$(HANDOFF)/$$level/$$level.v \
	    $(OPENROAD) flow/scripts/write_netlist.tcl > $(BUILD)/$$level/logs/handoff_netlist.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) scripts/handoff_sdc.py pack --build $(BUILD) --handoff $(HANDOFF)
	@ls -l $(HANDOFF)/*

SIGNOFF_OUT := $(BUILD)/signoff

# Both levels from a clean checkout to GDS, then the sign-off command on each level and the
# project's own checks. Every step runs, and the target fails if any of them failed.
signoff: handoff
	BUILD=$(BUILD) scripts/signoff_all.sh

include flow/tqm_top/backend.mk
