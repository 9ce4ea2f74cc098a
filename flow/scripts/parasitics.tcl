# Parasitics at the corners

# The extraction rules are nominal. Sign-off scales every extracted
# capacitance by 1.12 at the slow corner (maximum RC) and 0.88 at the fast one
# (minimum RC), and keeps wire resistance nominal. Extraction, the timing views
# and scripts/flat_timing.py all read this table.
set rc_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Resistance of each cut layer, as the technology LEF gives it
proc cut_resistances {lef} {
  set found {}
  set layer ""
  set type ""
  set file [open $lef]
  foreach line [split [read $file] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
      set type $word
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  if {![dict size $found]} {
    error "$lef gives no cut layer a resistance"
  }
  return $found
}

# Extract the routed wires at the corner's RC, write them and time from them.
# Each via takes its resistance from the technology LEF, as in sign-off,
# because setRC.tcl leaves a tenth of it in the database (2 against 20 ohm a
# cut on Via1 to Via4).
proc extract_corner {spef} {
  global platform rc_capacitance_scale
  set scale [dict get $rc_capacitance_scale $::SIGNOFF_ROLE]
  set tech [ord::get_db_tech]
  dict for {name ohms} [cut_resistances $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  read_spef $spef
  puts "extracted at $scale of nominal capacitance, vias at the LEF's resistance"
}
