# Kit views for one level

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}]

source $platform/liberty_suppressions.tcl

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partitions {
  read_lef build/$partition/$partition.lef
}

# Read the timing views of the corner
# RVT is read for the clock gate, which synthesis instantiates, and for the
# port drivers that the constraints name. Repair never picks it.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
set view [dict get {SS slow FF fast TT typ} $corner]
foreach partition $partitions {
  read_liberty build/$partition/${partition}_$view.lib
}

# Keep cells that the scan and clock steps rely on out of repair
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
}
