# Monitor top, synthesis

export DESIGN_NAME = tqm_top
export DESIGN_NICKNAME = tqm_top
export PLATFORM = ihp-sg13g2

# sources, with the lane partition as a black box
export VERILOG_FILES ?= rtl/tqm_pkg.sv rtl/tqm_clock_gate.sv rtl/tqm_sync.sv rtl/tqm_reset_sync.sv \
  rtl/tqm_sp_sram_512x32.sv rtl/tqm_sp_sram_256x64.sv $(sort $(wildcard rtl/tqm_top*.sv)) rtl/tqm_lane.sv
export SYNTH_BLACKBOXES = tqm_lane
export SDC_FILE = constraints/tqm_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# memories from the kit, since the platform lacks the 512x32 macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Map at the slow corner, where setup is judged.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# mapping
# The area script maps for delay and gave faster logic on this kit than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 1
export NUM_CORES = 4
