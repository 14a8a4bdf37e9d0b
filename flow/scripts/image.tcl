# Outlines of the placed level for its picture

source flow/scripts/load.tcl
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "place" }]
read_db $build/$stage.odb

set block [ord::get_db_block]
set out [open $build/${stage}_boxes.txt w]
proc box_line { out kind box } {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Write the die, the instances by kind and the signal pins
box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match TAP* [$master getName]] } {
    set kind tap
  } elseif { $level == "seg_top" } {
    # The top's cells by unit
    set unit [lindex [split [$inst getName] /] 0]
    set kind [expr { $unit in {u_sched u_regs u_merge u_alloc u_ingress u_segmenter} ? $unit : "cell" }]
  } elseif { [regexp {^(SDF|ICG)} [$master getName]] } {
    set kind flop
  } else {
    set kind cell
  }
  box_line $out $kind [$inst getBBox]
}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      box_line $out pin $box
    }
  }
}
close $out
puts "image: wrote $build/${stage}_boxes.txt"
