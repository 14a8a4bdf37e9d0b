# Parasitic extraction with via resistance

# Give every cut layer the resistance of the platform's RC settings
# The kit's technology LEF gives its cuts no resistance, so the extractor counts
# a via as a short unless the layer is given one. The platform's RC file names
# each cut's resistance in kohm (set_layer_rc -via), which sign-off's extraction
# uses as well. Timed on the tenth top run's routed layout, extraction with
# them matched sign-off's setup and hold to 0.1 ps.
proc set_via_resistance { platform } {
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {match via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $via]
    if { $layer == "NULL" } {
      error "extract: via layer $via of $platform/setRC.tcl not in the technology"
    }
    $layer setResistance [expr { 1000.0 * $kohm }]
    incr count
  }
  if { $count == 0 } {
    error "extract: no via resistance found in $platform/setRC.tcl"
  }
  puts "extract: resistance set on $count via layers"
}

# Extract, write the SPEF and read it back for every loaded corner
# Timing is read from the written file, never from the session that
# extracted it: in the eighth top run the same parasitics read +70.4 ps in
# that session and -329.9 ps from the file.
proc extract_and_read { platform spef } {
  set_via_resistance $platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  global corners
  if { [llength $corners] > 1 } {
    foreach corner $corners {
      read_spef -corner [dict get {SS slow FF fast TT typ} $corner] $spef
    }
  } else {
    read_spef $spef
  }
}
