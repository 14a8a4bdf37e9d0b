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
  snap_to_tracks $inst
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] lx ly
  puts [format "floorplan: %-24s %-18s %-3s at %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient [microns $lx] [microns $ly]]
}

# Routing track positions of a layer across one direction, as {origin step} pairs
proc track_patterns { layer_name direction } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $grid == "NULL" } {
    return {}
  }
  set patterns {}
  if { $direction == "y" } {
    for { set i 0 } { $i < [$grid getNumGridPatternsY] } { incr i } {
      lassign [$grid getGridPatternY $i] origin count step
      lappend patterns [list $origin $step]
    }
  } else {
    for { set i 0 } { $i < [$grid getNumGridPatternsX] } { incr i } {
      lassign [$grid getGridPatternX $i] origin count step
      lappend patterns [list $origin $step]
    }
  }
  return $patterns
}

proc on_track { value patterns } {
  foreach pattern $patterns {
    lassign $pattern origin step
    if { ($value - $origin) % $step == 0 } {
      return 1
    }
  }
  return 0
}

# Move a macro by at most 24 nm so that its signal pins sit on routing tracks,
# and pins on a horizontal layer also under the tracks of the layer above
# The kit's SRAM views have their M4 pins 24 nm off the M4 tracks wherever the
# macro's corner lies on the placement grid, and detailed routing then left
# thousands of spacing and rectangle-only markers at their pins.
proc snap_to_tracks { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set layer "NULL"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != "NULL" } {
          set layer [$box getTechLayer]
          break
        }
      }
      break
    }
    if { $layer != "NULL" } {
      lappend pins [list [$layer getName] [$layer getDirection] [$iterm getBBox]]
    }
  }
  set best_dx 0
  set best_dy 0
  foreach axis {y x} {
    set wanted [expr { $axis == "y" ? "HORIZONTAL" : "VERTICAL" }]
    set values {}
    set cache [dict create]
    foreach pin $pins {
      lassign $pin layer direction box
      if { $direction != $wanted } {
        continue
      }
      if { ![dict exists $cache $layer] } {
        dict set cache $layer [track_patterns $layer $axis]
      }
      set center [expr { $axis == "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
      lappend values [list $center [dict get $cache $layer]]
    }
    # Pins all on horizontal layers are reached from the layer above too, so
    # they go on that layer's vertical tracks as well
    if { [llength $values] == 0 && $axis == "x" } {
      set tech [[ord::get_db] getTech]
      foreach pin $pins {
        lassign $pin layer direction box
        set above [$tech findRoutingLayer [expr { [[$tech findLayer $layer] getRoutingLevel] + 1 }]]
        if { $above == "NULL" } {
          continue
        }
        set above_name [$above getName]
        if { ![dict exists $cache $above_name] } {
          dict set cache $above_name [track_patterns $above_name x]
        }
        lappend values [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [dict get $cache $above_name]]
      }
    }
    if { [llength $values] == 0 } {
      continue
    }
    set best_count -1
    set best_shift 0
    foreach shift {0 -2 2 -4 4 -6 6 -8 8 -10 10 -12 12 -14 14 -16 16 -18 18 -20 20 -22 22 -24 24} {
      set count 0
      foreach value $values {
        lassign $value center patterns
        incr count [on_track [expr { $center + $shift }] $patterns]
      }
      if { $count > $best_count } {
        set best_count $count
        set best_shift $shift
      }
    }
    if { $axis == "y" } {
      set best_dy $best_shift
    } else {
      set best_dx $best_shift
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $best_dx }] [expr { $y + $best_dy }]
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
