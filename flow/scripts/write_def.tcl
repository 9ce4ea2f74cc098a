# Placed DEF and the LEF files behind it, for pictures

source flow/scripts/common.tcl
read_libraries
read_db $::env(INPUT)
write_def $::env(OUTPUT)

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $macro_views(kit) { lappend lefs $sram_dir/lef/$macro.lef }
foreach {macro path} $macro_views(own) { lappend lefs $path/$macro.lef }
set list [open $::env(OUTPUT).lefs w]
puts $list [join [lmap lef $lefs {file normalize $lef}] \n]
close $list
