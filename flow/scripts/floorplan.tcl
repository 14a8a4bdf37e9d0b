# Floorplan settings and procedures

# Targets shared by the floorplan and its check
set target_utilization 0.53
set utilization_tolerance 0.01
# Levels whose outline misses the starting utilization, with the reason
# The floorplan check lists each such miss plainly instead of passing it.
set utilization_misses {
  seg_bank {its height is set by the logic band that the 560 port pins of each
    side need to route (one um for every 12 pins), so it starts below 53%}
}
set macro_halo 2.0
set max_channel 12.0
set min_row_width 14.0
# Rows in a partition's SRAM pin channels hold the SRAMs' drivers
set channel_row_min_width 4.0
set max_routing_layer [dict get {seg_bank M5 seg_edit M5 seg_top M7} $::env(LEVEL)]

# Placement grid of the kit
set site_width 0.054
set row_pair 0.54
set core_margin 1.08

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-9) * $pitch }]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Sum the area of standard cells and of macros
proc design_area { {block ""} } {
  if { $block == "" } {
    set block [ord::get_db_block]
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  return [list $cell_area $macro_area]
}

# Find instances by master name, in name order
proc find_by_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Place a macro with its lower-left corner at x y, whatever its orientation
proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation \
    [expr { 2 * [ord::microns_to_dbu $x] - [$box xMin] }] \
    [expr { 2 * [ord::microns_to_dbu $y] - [$box yMin] }]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-24s %-18s %-3s at %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient $x $y]
}

# Ports whose names match any pattern, buses in bit order
proc ports_matching { patterns } {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if { [$term getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Keep a group of ports in order on one stretch of an edge
proc pin_group { edge from to patterns } {
  set names [ports_matching $patterns]
  if { [llength $names] == 0 } {
    error "floorplan: no ports match $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  puts [format "floorplan: %4d pins on %-6s %8.2f to %8.2f: %s" \
    [llength $names] $edge $from $to $patterns]
}

# Connect the supply pins of every cell, new ones too
proc connect_supplies { } {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Write the stage's report of sizes
proc report_floorplan { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [design_area] cell_area macro_area
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
  puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}
