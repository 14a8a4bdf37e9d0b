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

# Read the timing views of the corner, or of several corners (CORNERS="SS FF")
# RVT is read for the clock gate, which synthesis instantiates, and for the
# port drivers that the constraints name. Repair never picks it.
set lib_dir $platform/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
proc read_corner_views { corner_name corner_arg } {
  global lib_dir partitions
  foreach vt {LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner_name}_nldm_2*.lib*] {
      read_liberty {*}$corner_arg $lib
    }
  }
  foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_${corner_name}_nldm_2*.lib*] {
    read_liberty {*}$corner_arg $lib
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_arg $lib_dir/$macro.lib
  }
  set view [dict get {SS slow FF fast TT typ} $corner_name]
  foreach partition $partitions {
    read_liberty {*}$corner_arg build/$partition/${partition}_$view.lib
  }
}
if { [llength $corners] == 1 } {
  read_corner_views $corner {}
} else {
  define_corners {*}[lmap c $corners { dict get {SS slow FF fast TT typ} $c }]
  foreach c $corners {
    read_corner_views $c [list -corner [dict get {SS slow FF fast TT typ} $c]]
  }
}

# Keep cells that the scan and clock steps rely on out of repair
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
}
