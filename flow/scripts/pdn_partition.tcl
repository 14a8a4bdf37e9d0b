# Partition power grid

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match fake* [$master getName]] } {
    lappend srams [$master getName]
  }
}
set srams [lsort -unique $srams]

# Keep the M5 straps off the SRAMs' pin edges
# A strap over an SRAM's column of M4 pins leaves the router no way up from
# them (thousands of shorts and spacing markers in the first detailed routing
# of the edit partition). The straps' offset is chosen so that every pin edge
# lies as far as it can from the nearest strap pair.
set strap_width 0.12
set strap_spacing 0.072
# The edit partition's straps stand 2.7 um apart: at 5.4 um its static drop
# was 0.84% against its share of 0.5%, most of it along the M1 and M2 rails.
# The bank's SRAM pin edges leave no offset at 2.7 um that keeps 0.5 um clear.
set strap_pitch [expr { $level == "seg_edit" ? 2.7 : 5.4 }]
set pair_width [expr { 2 * $strap_width + $strap_spacing }]
set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set box [$iterm getBBox]
    lappend edges [format %.3f [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]]
  }
}
set edges [lsort -unique -real $edges]
proc strap_clearance { offset } {
  global edges core_x strap_pitch pair_width
  set clearance 1e9
  foreach edge $edges {
    set phase [expr { fmod($edge - $core_x - $offset, $strap_pitch) }]
    if { $phase < 0 } {
      set phase [expr { $phase + $strap_pitch }]
    }
    # Distance from the edge to the pair that starts before it and to the next one
    if { $phase <= $pair_width } {
      set distance 0.0
    } else {
      set distance [expr { min($phase - $pair_width, $strap_pitch - $phase) }]
    }
    set clearance [expr { min($clearance, $distance) }]
  }
  return $clearance
}
set strap_offset 0.3
set best [strap_clearance $strap_offset]
for { set step 0 } { $step < 100 } { incr step } {
  set offset [expr { 0.054 * $step }]
  if { $offset + $pair_width >= $strap_pitch } {
    break
  }
  set clearance [strap_clearance $offset]
  if { $clearance > $best + 1e-6 } {
    set best $clearance
    set strap_offset $offset
  }
}
puts [format "pdn: %d SRAM pin edges, M5 strap offset %.3f um, clearance %.2f um" \
  [llength $edges] $strap_offset $best]
if { [llength $edges] > 0 && $best < 0.5 } {
  error "pdn: no M5 strap offset keeps 0.5 um from every SRAM pin edge"
}

# Rails on M1 and M2, straps on M5 that are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps end at the core edge, clear of the signal pins on the die edge
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the straps as built against the pin edges
set nearest 1e9
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M5" } {
        continue
      }
      foreach edge $edges {
        set low [microns [$wire xMin]]
        set high [microns [$wire xMax]]
        set distance [expr { $edge < $low ? $low - $edge : ($edge > $high ? $edge - $high : 0.0) }]
        set nearest [expr { min($nearest, $distance) }]
      }
    }
  }
}
if { [llength $edges] > 0 } {
  puts [format "pdn: nearest M5 strap to an SRAM pin edge %.2f um" $nearest]
  if { $nearest < 0.5 } {
    error "pdn: an M5 strap lies within 0.5 um of an SRAM pin edge"
  }
}

# Fail on any supply pin left off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
