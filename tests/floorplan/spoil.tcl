# Spoil a copy of a database in one way for the floorplan check
# SPOIL: macro_out (first SRAM 1 um past the core edge), macro_orient
# (first SRAM turned R180), edit_west (u_edit 2 um off the core's east edge)
# or column_channel (the blockage along the east banks removed); IN and OUT
# name the databases.

read_db $::env(IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
    break
  }
}
if { $::env(SPOIL) == "edit_west" } {
  set macro [$block findInst u_edit]
}
$macro setPlacementStatus PLACED
switch $::env(SPOIL) {
  macro_out {
    set core [$block getCoreArea]
    lassign [$macro getLocation] x y
    $macro setLocation [expr { [$core xMin] - [ord::microns_to_dbu 1.0] }] $y
  }
  macro_orient {
    $macro setOrient R180
  }
  edit_west {
    lassign [$macro getLocation] x y
    $macro setLocation [expr { $x - [ord::microns_to_dbu 2.0] }] $y
  }
  column_channel {
    set bank_right [[[$block findInst u_bank1] getBBox] xMax]
    foreach blockage [$block getBlockages] {
      if { [[$blockage getBBox] xMin] == $bank_right } {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
}
$macro setPlacementStatus FIRM
puts "spoil: $::env(SPOIL) on [$macro getName]"
write_db $::env(OUT)
