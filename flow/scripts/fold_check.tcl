# Folding check

yosys -import
set stdcells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memory $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Read each netlist flat, with the gates' functions and the flop models. The
# flops, memories and clock gates become ports, so that the two netlists are
# compared as logic between the same registers.
foreach {side netlist} [list gold $::env(INPUT) gate $::env(OUTPUT)] {
  puts "fold_check: reading $netlist"
  design -reset
  read_liberty -ignore_miss_func $stdcells
  read_liberty -lib -ignore_redef $stdcells
  read_liberty -lib $memory
  read_verilog -overwrite flow/scripts/fold_check_flops.v
  read_verilog $netlist
  hierarchy -check -top $::env(DESIGN_NAME)
  yosys proc
  setattr -mod -unset keep_hierarchy
  flatten -wb
  opt_clean
  expose -evert-dff t:\$dff
  expose -evert t:sg13g2_* t:RM_*
  opt_clean
  select -assert-none t:\$*dff* t:\$_DFF* t:\$*dlatch* t:\$_DLATCH* t:\$_SR*
  yosys rename $::env(DESIGN_NAME) $side
  design -stash $side
}

# Build the miter and prove its output constant with ABC
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
opt -fast
aigmap
opt_clean
set miter $::env(CHECK_REPORT).aig
write_aiger -zinit $miter
set result [exec yosys-abc -c "read_aiger $miter; strash; iprove"]
file delete $miter

set report [open $::env(CHECK_REPORT) w]
puts $report "$::env(OUTPUT) against $::env(INPUT)"
puts $report [string trim $result]
close $report
if {![string match *UNSATISFIABLE* $result]} {
  error "fold_check: the folded netlist differs from the mapped one: $result"
}
puts "fold_check: the folded netlist is equivalent to the mapped one"
