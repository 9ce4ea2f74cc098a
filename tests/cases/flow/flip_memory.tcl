# Placed lane with its south memory turned to R0, pins facing the die edge
source flow/scripts/common.tcl
read_libraries
read_db $::env(INPUT)
set memory [lindex [macro_instances] end]
set box [$memory getBBox]
set x [$box xMin]
set y [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setLocation $x $y
$memory setPlacementStatus FIRM
write_db $::env(OUTPUT)
