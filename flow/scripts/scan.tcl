# Scan flop replacement

source flow/scripts/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin under the same name. The enable goes to
# scan_en, and the scan input takes the flop's own output until the chains
# are stitched, so that no input floats.
set replaced 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $scan_twins $flop]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $flop]]
  set name [$inst getName]
  set origin [$inst getOrigin]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {![dict exists $connections Q]} {
    set net [odb::dbNet_create $block ${name}_q]
    [$inst findITerm Q] connect $net
    dict set connections Q $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $connections Q]
  incr replaced
}
puts "replaced $replaced flops by their scan twins"

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
  error "$plain flops have no scan twin yet"
}

save_stage $::env(OUTPUT)
