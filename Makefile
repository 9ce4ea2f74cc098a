# Tiber-TQM physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build/pnr
ORFS_WORK := $(BUILD)/orfs
OPENROAD := openroad -exit -no_init -threads 4
STAGE := flow/stage.sh
PYTHON_EXE ?= python3

export SIGNOFF_MODE := func
export SIGNOFF_CORNER := slow_1p08V_125C
export SIGNOFF_ROLE := slow

LANE := $(BUILD)/tqm_lane
TOP := $(BUILD)/tqm_top
SHARED_RTL := rtl/tqm_pkg.sv rtl/tqm_clock_gate.sv rtl/tqm_sync.sv rtl/tqm_reset_sync.sv
LANE_RTL ?= $(SHARED_RTL) rtl/tqm_ref_sram.sv $(sort $(wildcard rtl/tqm_lane*.sv))
TOP_RTL ?= $(SHARED_RTL) rtl/tqm_sp_sram_512x32.sv rtl/tqm_sp_sram_256x64.sv \
  $(sort $(wildcard rtl/tqm_top*.sv)) $(LANE_RTL)

COMMON := Makefile flow/stage.sh flow/scripts/common.tcl constraints/grade.tcl
LANE_SETUP := $(COMMON) flow/tqm_lane/settings.tcl constraints/tqm_lane.func.sdc
LANE_VIEWS := $(LANE)/views/tqm_lane.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE)/views/tqm_lane_$(corner).lib)
TOP_SETUP := $(COMMON) flow/tqm_top/settings.tcl constraints/tqm_top.func.sdc $(LANE_VIEWS)

# $(call openroad_stage,LEVEL,SCRIPT,INPUT,OUTPUT,MORE_INPUTS)
define openroad_stage
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) INPUT=$(3) OUTPUT=$(4) $(STAGE) $(4) \
	  $(BUILD)/$(1)/logs/$(basename $(notdir $(4))).log $(2) $(3) $(5) -- $(OPENROAD) $(2)
endef

# $(call synth_stage,LEVEL,RTL,MORE_INPUTS)
define synth_stage
	@$(STAGE) $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/logs/synth.log flow/$(1)/config.mk $(2) $(3) -- \
	  bash -c 'rm -rf $(ORFS_WORK)/{results,logs,reports,objects}/ihp-sg13g2/$(1) && \
	    $(MAKE) -f $$FLOW_HOME/Makefile DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(ORFS_WORK) \
	      VERILOG_FILES="$(2)" NUM_CORES=4 $(ORFS_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v && \
	    cp $(ORFS_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v'
endef

.PHONY: help
help:
	@echo "lane-synth lane-floorplan lane-macros lane-pins lane-scan lane-grid lane-gplace lane-repair"
	@echo "lane-place lane-timing lane-check lane-views lane-image"
	@echo "top-synth ... top-place top-timing top-image, ci-flow, flow-faults"

# lane partition
.PHONY: lane-synth lane-floorplan lane-macros lane-pins lane-scan lane-grid lane-gplace lane-repair \
  lane-place lane-timing lane-check lane-views lane-image

lane-synth:
	$(call synth_stage,tqm_lane,$(LANE_RTL))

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
	$(call openroad_stage,tqm_lane,flow/scripts/repair.tcl,$(LANE)/6_gplace.odb,$(LANE)/7_repair.odb,$(LANE_SETUP))

lane-place: lane-repair
	$(call openroad_stage,tqm_lane,flow/scripts/detail_place.tcl,$(LANE)/7_repair.odb,$(LANE)/8_placed.odb,$(LANE_SETUP))

lane-timing: lane-place
	$(call openroad_stage,tqm_lane,flow/scripts/timing.tcl,$(LANE)/8_placed.odb,$(LANE)/reports/timing.rpt,$(LANE_SETUP))

lane-check: lane-place
	$(call openroad_stage,tqm_lane,scripts/check_floorplan.tcl,$(LANE)/8_placed.odb,$(LANE)/reports/floorplan.rpt,$(LANE_SETUP) $(LANE)/synth.v)
