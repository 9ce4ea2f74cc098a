# Inverter folding after synthesis

yosys -import
set netlist $::env(INPUT)
set folded_json $::env(OUTPUT).folded.json
set libraries [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

# Read the mapped netlist and write it out for the folding script. ABC leaves an
# inverter behind a gate whose complement the kit has, and dfflibmap takes the flop
# without Q_N, so the size check counts one cell too many for each.
foreach library $libraries { read_liberty -lib $library }
read_verilog $netlist
hierarchy -check -top $::env(DESIGN_NAME)
write_json $::env(OUTPUT).json
exec python3 flow/scripts/fold_inverters.py $::env(OUTPUT).json $folded_json >@ stdout

# Read the folded netlist back
design -reset
foreach library $libraries { read_liberty -lib $library }
read_json $folded_json
hierarchy -check -top $::env(DESIGN_NAME)
opt_clean -purge
check -assert -mapped

# Drop what reading the netlist again added
setattr -unset src a:src=$netlist:*
setattr -unset module_not_derived
setattr -mod -unset top

# Write the netlist and its cell count
tee -o $::env(OUTPUT).stat stat {*}[concat {*}[lmap library $libraries { list -liberty $library }]]
write_verilog -nohex -nodec $::env(OUTPUT)
file delete $::env(OUTPUT).json $folded_json
