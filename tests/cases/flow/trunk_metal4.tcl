# Routed top with one clock trunk's wire replaced by a 20 um piece on Metal4
source flow/scripts/common.tcl
source flow/scripts/post_place.tcl
read_libraries
read_db $::env(INPUT)
set net [lindex [clock_trunks] end]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set box [[[lindex [$net getITerms] 0] getInst] getBBox]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer Metal4] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [$box xMin] [expr {[$box yMin] + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
$encoder end
puts "[$net getName] rerouted on Metal4"
write_db $::env(OUTPUT)
