# Parasitic extraction read back from its file

# Extract, write the SPEF and read it back for every loaded corner
# Timing is read from the written file, never from the session that
# extracted it: in the eighth top run the same parasitics read +70.4 ps in
# that session and -329.9 ps from the file, and in the tenth the ECO stage's
# own figure was -94.5 ps where sign-off read -176.9 ps. Read back, the tenth
# run's extraction gave sign-off's setup and hold to 0.1 ps.
proc extract_and_read { platform spef } {
  global corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if { [llength $corners] > 1 } {
    foreach corner $corners {
      read_spef -corner [dict get {SS slow FF fast TT typ} $corner] $spef
    }
  } else {
    read_spef $spef
  }
}
