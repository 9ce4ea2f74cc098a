# Routed lane with an antenna diode on one clock trunk, whose wire is replaced
# by a 20 um piece on Metal3: the diode must not make the trunk a leaf net
source flow/scripts/common.tcl
source flow/tqm_lane/back_end.tcl
source flow/scripts/post_place.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]
set net [lindex [clock_trunks] 0]
set anchor [[lindex [$net getITerms] 0] getInst]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] planted_trunk_diode]
$diode setLocation {*}[$anchor getLocation]
$diode setPlacementStatus PLACED
[$diode findITerm A] connect $net
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set box [$anchor getBBox]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer Metal3] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 20 * [$block getDbUnitsPerMicron]}] [$box yMin]
$encoder end
puts "[$net getName] given a diode and rerouted on Metal3"
write_db $::env(OUTPUT)
