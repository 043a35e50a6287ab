# Wire parasitics of a routed layout, as sign-off takes them
# The platform's RC settings, which every session loads for its wire
# estimates, also overwrite the resistance of the routing and cut layers (a via
# gets 2 ohm where the kit's LEF gives 20). The layers get the LEF's values back
# before extraction, and the slow and fast corners read the nominal extraction
# with its capacitance scaled by 1.12 and 0.88, the spread of the kit's rule sets.

proc restore_kit_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $::env(TECH_LEF)]
  set layer ""
  set restored 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      continue
    }
    if {[regexp {^END\s} $line]} {
      set layer ""
      continue
    }
    if {$layer ne "" && $layer ne "NULL" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      $layer setResistance $value
      incr restored
    }
  }
  close $channel
  if {$restored == 0} {
    puts stderr "ERROR: no layer resistance found in $::env(TECH_LEF)"
    exit 1
  }
  return $restored
}

# Extracts the layout into OUT_DIR/NAME.spef and reads it at both corners.
proc read_corner_parasitics {name} {
  puts "extraction: kit resistance restored on [restore_kit_resistances] layers"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set nominal [file join $::env(OUT_DIR) $name.spef]
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $nominal [file join $::env(OUT_DIR) ${name}_$corner.spef] $scale
    read_spef -corner $corner [file join $::env(OUT_DIR) ${name}_$corner.spef]
  }
}

# A copy of a SPEF with its capacitance unit scaled
proc scale_spef {from to scale} {
  set input [open $from]
  set output [open $to w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    puts stderr "ERROR: $from has no '*C_UNIT 1 PF' line to scale"
    exit 1
  }
}
