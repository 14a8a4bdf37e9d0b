# Spoil a copy of a database in one way for the floorplan check
# SPOIL: macro_out (first SRAM 1 um past the core edge) or macro_orient
# (first SRAM turned R180); IN and OUT name the databases.

read_db $::env(IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
    break
  }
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
}
$macro setPlacementStatus FIRM
puts "spoil: $::env(SPOIL) on [$macro getName]"
write_db $::env(OUT)
