# Floorplan and scan check

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$::env(STAGE).odb" }]
if { [info exists ::env(CHECK_TOLERANCE)] } {
  set utilization_tolerance $::env(CHECK_TOLERANCE)
}
read_db $database
puts "check: $level in $database"

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict { ok item } {
  global failures
  if { $ok } {
    puts "check: pass  $item"
  } else {
    puts "check: FAIL  $item"
    incr failures
  }
}

# Ports by edge, and macros by orientation
set pin_sides [dict get {
  seg_bank {wr_* left rd_* right rsp_* right
    clk bottom rst_n bottom scan_* bottom test_mode bottom}
  seg_edit {* bottom}
  seg_top {in_* left eg_* right axi_* top clk top axi_clk top rst_n top
    scan_* bottom test_mode bottom}
} $level]
set orientations [dict get {
  seg_bank {u_payload0/u_macro MY u_payload1/u_macro R0 u_payload2/u_macro MY
    u_payload3/u_macro R0 u_info/u_macro R0}
  seg_edit {fakeram_256x128 MY fakeregfile_128x64 MY fakeram_256x64 R0}
  seg_top {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX u_edit R0}
} $level]

# Check the starting utilization against the target
# It is judged on the floorplan, before placement adds repair buffers.
set start_database [expr { [info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$build/floorplan.odb" }]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_database
set start_block [[$start_db getChip] getBlock]
set start_core [$start_block getCoreArea]
lassign [design_area $start_block] cell_area macro_area
set core_area [expr { [microns [$start_core dx]] * [microns [$start_core dy]] }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
puts "check: starting utilization from $start_database"
lassign [design_area] placed_cell_area placed_macro_area
puts [format "check: info  utilization after this stage %.1f%%" \
  [expr { 100 * ($placed_cell_area + $placed_macro_area) / ([microns [$core dx]] * [microns [$core dy]]) }]]
set listed 0
if { $level != "seg_top" } {
  set item [format "utilization %.1f%% against %.1f%% +/- %.1f" [expr { 100 * $utilization }] \
    [expr { 100 * $target_utilization }] [expr { 100 * $utilization_tolerance }]]
  set ok [expr { abs($utilization - $target_utilization) <= $utilization_tolerance }]
  if { !$ok && [dict exists $utilization_misses $level] && $utilization < $target_utilization } {
    puts "check: MISS  $item, listed: [join [dict get $utilization_misses $level]]"
    incr listed
  } else {
    verdict $ok $item
  }
} else {
  puts [format "check: info  utilization %.1f%%" [expr { 100 * $utilization }]]
}

# Check each port's edge and layer
set wrong_side {}
set high_pins {}
set max_layer_number [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set side none
  foreach {pattern edge} $pin_sides {
    if { [string match $pattern $name] } {
      set side $edge
      break
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set edge inside
      if { [$box xMin] <= [$die xMin] } {
        set edge left
      } elseif { [$box xMax] >= [$die xMax] } {
        set edge right
      } elseif { [$box yMin] <= [$die yMin] } {
        set edge bottom
      } elseif { [$box yMax] >= [$die yMax] } {
        set edge top
      }
      if { $edge != $side } {
        lappend wrong_side "$name ($edge, not $side)"
      }
      if { [[$box getTechLayer] getRoutingLevel] > $max_layer_number } {
        lappend high_pins $name
      }
    }
  }
}
verdict [expr { [llength $wrong_side] == 0 }] \
  "pin sides: [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
verdict [expr { [llength $high_pins] == 0 }] \
  "pin layers up to $max_routing_layer: [llength $high_pins] above [lrange $high_pins 0 4]"

# Check macros: placed and fixed, inside the core, on the grid, apart, in orientation
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set grid [[$block getTech] getManufacturingGrid]
# A macro may stand up to 24 nm past the core edge, where it was moved onto the
# routing tracks, and never past the die
set snap [ord::microns_to_dbu 0.024]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] - $snap && [$box yMin] >= [$core yMin] - $snap \
    && [$box xMax] <= [$core xMax] + $snap && [$box yMax] <= [$core yMax] + $snap \
    && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }]
  set fixed [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  verdict [expr { $inside && $fixed && $on_grid }] \
    "macro $name inside the core (within 24 nm), fixed and on the grid"
  set expected ""
  foreach {pattern orient} $orientations {
    if { $name == $pattern || [[$inst getMaster] getName] == $pattern } {
      set expected $orient
    }
  }
  verdict [expr { $expected == "" || [$inst getOrient] == $expected }] \
    "macro $name orientation [$inst getOrient], expected $expected"
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if { [$a getName] >= [$b getName] } {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if { [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] \
      && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax] } {
      puts "check: [$a getName] overlaps [$b getName]"
      incr overlaps
    }
  }
}
verdict [expr { $overlaps == 0 }] "macros overlap nothing ([llength $macros] macros)"

# Check that rows keep out of every macro's halo
set halo_dbu [expr { [ord::microns_to_dbu $macro_halo] - 1 }]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$r xMax] \
      && [$r yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$r yMax] } {
      incr intrusions
    }
  }
}
verdict [expr { $intrusions == 0 }] "keep-outs of $macro_halo um: $intrusions rows inside"

# Check the channels between partitions at the top
if { $level == "seg_top" } {
  proc gap { a b axis } {
    set p [[[ord::get_db_block] findInst $a] getBBox]
    set q [[[ord::get_db_block] findInst $b] getBBox]
    if { $axis == "x" } {
      return [microns [expr { [$q xMin] - [$p xMax] }]]
    }
    return [microns [expr { [$p yMin] - [$q yMax] }]]
  }
  foreach {a b axis} {u_bank0 u_bank1 x u_bank2 u_bank3 x u_bank0 u_bank2 y
    u_bank1 u_bank3 y} {
    set width [gap $a $b $axis]
    verdict [expr { $width >= 0 && $width <= $max_channel }] \
      [format "channel %s to %s %.2f um, at most %.1f" $a $b $width $max_channel]
  }

  # Check the channel between the east banks and the east column
  # It is the blocked strip along the banks' east edges. West of u_edit the
  # column holds the scheduler's cells, so that gap is a placement region.
  set bank1 [[$block findInst u_bank1] getBBox]
  set bank3 [[$block findInst u_bank3] getBBox]
  set edit_box [[$block findInst u_edit] getBBox]
  set column_channel -1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] == [$bank1 xMax] && [$box yMin] <= [$bank3 yMin] && [$box yMax] >= [$bank1 yMax] } {
      set column_channel [microns [expr { [$box xMax] - [$box xMin] }]]
    }
  }
  verdict [expr { $column_channel >= 0 && $column_channel <= $max_channel }] \
    [format "channel u_bank1 and u_bank3 to the east column %.2f um, at most %.1f" $column_channel $max_channel]
  verdict [expr { abs([$edit_box xMax] - [$core xMax]) <= $snap }] \
    [format "u_edit flush with the core's east edge (%.3f um against %.3f um)" \
      [microns [$edit_box xMax]] [microns [$core xMax]]]
  set column_left [expr { [$bank1 xMax] + [ord::microns_to_dbu $column_channel] }]
  set column_cells 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] >= $column_left && [$box xMax] <= [$edit_box xMin] \
      && [$box yMin] >= [$edit_box yMin] && [$box yMax] <= [$edit_box yMax] } {
      incr column_cells
    }
  }
  verdict [expr { $column_cells > 0 }] \
    [format "u_bank1 to u_edit %.2f um, a placement region of the east column holding %d cells" \
      [gap u_bank1 u_edit x] $column_cells]
}

# Check scan: every flop a scan flop, enabled by scan_en, every clock gate too
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops {}
set loose {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend plain_flops [$inst getName]
  }
  if { [regexp {^(SDF|ICG)} $master_name] } {
    if { [string match SDF* $master_name] } {
      incr scan_flops
    }
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      lappend loose [$inst getName]
    }
  }
}
verdict [expr { [llength $plain_flops] == 0 && $scan_flops > 0 }] \
  "scan flops: $scan_flops, other flops [llength $plain_flops] [lrange $plain_flops 0 4]"
verdict [expr { [llength $loose] == 0 }] \
  "scan enables on scan_en: [llength $loose] loose [lrange $loose 0 4]"

# Check supplies: every supply pin on its net, no grid shape above the level's top supply layer
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $expected } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { [llength $unconnected] == 0 }] \
  "supply pins connected: [llength $unconnected] loose [lrange $unconnected 0 4]"
set top_supply [dict get {seg_bank M5 seg_edit M5 seg_top M9} $level]
set top_supply_number [[[$block getTech] findLayer $top_supply] getRoutingLevel]
set high_shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  verdict [expr { $net != "NULL" && [$net isSpecial] }] "supply net $name built"
  if { $net == "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_supply_number } {
        incr high_shapes
      }
    }
  }
}
verdict [expr { $high_shapes == 0 }] "supply grid up to $top_supply: $high_shapes shapes above"

if { $failures > 0 } {
  puts "check: $failures FAILED"
  exit 1
}
if { $listed > 0 } {
  puts "check: all passed, $listed listed miss"
} else {
  puts "check: all passed"
}
