# Scan chain stitching

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
set placed_db $build/place.odb
read_db $placed_db

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set chain_count 8
set first_chain [expr { $level == "seg_top" ? 40 : 0 }]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_center { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a clock net back to its port through buffers, inverters and clock gates
# A clock gate passes its CLK pin, so gated flops join the clock that feeds the gate.
proc clock_source { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list none 0]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] [expr { $inversions % 2 }]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [list none 0]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      if { [regexp {^(INV|CKINV)} $master_name] } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "logic:[$inst getName]" 0]
    }
  }
  return [list none 0]
}

# Collect the scan flops and their clocks
set scan_enable [$block findNet scan_en]
set flops_by_clock [dict create]
set falling {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend unscanned [$inst getName]
    continue
  }
  if { ![string match SDF* $master_name] } {
    continue
  }
  if { [[$inst findITerm SE] getNet] != $scan_enable } {
    error "scan_stitch: [$inst getName] has SE off scan_en"
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  if { [string match SDFL* $master_name] } {
    set inverted [expr { 1 - $inverted }]
  }
  if { $inverted } {
    lappend falling [$inst getName]
  }
  dict lappend flops_by_clock $clock $inst
}
if { [llength $unscanned] > 0 } {
  error "scan_stitch: [llength $unscanned] flops are not scan flops: [lrange $unscanned 0 4]"
}

# Refuse falling-edge flops, because the chains are ordered by location only
if { [llength $falling] > 0 } {
  error "scan_stitch: [llength $falling] flops capture on a falling edge: [lrange $falling 0 4]"
}
dict for { clock flops } $flops_by_clock {
  puts "scan_stitch: $level clock $clock, [llength $flops] scan flops"
  if { $clock ni {clk axi_clk} } {
    error "scan_stitch: [llength $flops] flops are clocked from $clock, not from a clock port"
  }
}

# Share the chains out between the clocks by flop count
# Every clock gets chains of its own, so no chain changes clock and no lockup latch is needed.
set clocks [lsort [dict keys $flops_by_clock]]
set total 0
dict for { clock flops } $flops_by_clock {
  incr total [llength $flops]
}
set chains_of [dict create]
set free_chains {}
for { set k 0 } { $k < $chain_count } { incr k } {
  lappend free_chains [expr { $first_chain + $k }]
}
foreach clock [lsort -decreasing $clocks] {
  if { $clock == "clk" } {
    continue
  }
  set share [expr { max(1, round(double($chain_count) * [llength [dict get $flops_by_clock $clock]] / $total)) }]
  dict set chains_of $clock [lrange $free_chains end-[expr { $share - 1 }] end]
  set free_chains [lrange $free_chains 0 end-$share]
}
if { [dict exists $flops_by_clock clk] } {
  dict set chains_of clk $free_chains
} elseif { [llength $free_chains] > 0 } {
  error "scan_stitch: chains $free_chains have no flops"
}

# Order a strip of flops from the south edge up its west half and back down its east half
# Each half is walked in horizontal bands of alternating direction. A band height of
# sqrt(3 * area / flops) balances the runs across the bands against the steps within them.
proc order_strip { flops } {
  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr { [llength $placed] / 2 }]
  set west [lrange $placed 0 [expr { $half - 1 }]]
  set east [lrange $placed $half end]
  set order {}
  foreach side [list $west $east] direction {up down} {
    if { [llength $side] == 0 } {
      continue
    }
    set x_min [lindex $side 0 1]
    set x_max [lindex $side end 1]
    set heights [lsort -integer [lmap item $side { lindex $item 2 }]]
    set area [expr { double(max($x_max - $x_min, 1)) * max([lindex $heights end] - [lindex $heights 0], 1) }]
    set band [expr { max(int(sqrt(3.0 * $area / [llength $side])), 270) }]
    set keyed {}
    foreach item $side {
      lassign $item inst x y
      set row [expr { $y / $band }]
      set across [expr { $row % 2 == 0 ? $x : -$x }]
      lappend keyed [list $inst $row $across]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    if { $direction == "down" } {
      set reversed {}
      foreach item $keyed {
        set reversed [linsert $reversed 0 $item]
      }
      set keyed $reversed
    }
    foreach item $keyed {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Split each clock's flops into strips of equal count, west to east
# Strips go to the chains in the order of their scan_in pins along the south edge.
set chain_flops [dict create]
set chain_clock [dict create]
foreach clock $clocks {
  set chains [dict get $chains_of $clock]
  set by_pin {}
  foreach chain $chains {
    lappend by_pin [list $chain [lindex [pin_center "scan_in\[$chain\]"] 0]]
  }
  set chains [lmap item [lsort -integer -index 1 $by_pin] { lindex $item 0 }]

  set flops {}
  foreach inst [dict get $flops_by_clock $clock] {
    lappend flops [list $inst [lindex [center $inst] 0]]
  }
  set flops [lmap item [lsort -integer -index 1 $flops] { lindex $item 0 }]
  set count [llength $flops]
  set strips [llength $chains]
  set start 0
  set position 0
  foreach chain $chains {
    incr position
    set end [expr { $position * $count / $strips }]
    dict set chain_flops $chain [order_strip [lrange $flops $start [expr { $end - 1 }]]]
    dict set chain_clock $chain $clock
    set start $end
  }
}

# Keep synchronizer first stages off the chain ends
# Their D pin samples a reset pin with no timing relation, so a capture there is not repeatable
# and must not be the first or last bit seen at a scan port.
set moved 0
dict for { chain order } $chain_flops {
  set length [llength $order]
  foreach end {0 end} step {1 -1} {
    set index [expr { $end == 0 ? 0 : $length - 1 }]
    if { ![regexp {sync.*stage1} [[lindex $order $index] getName]] } {
      continue
    }
    for { set other [expr { $index + $step }] } { $other >= 0 && $other < $length } { incr other $step } {
      if { ![regexp {sync.*stage1} [[lindex $order $other] getName]] } {
        break
      }
    }
    set swap [lindex $order $other]
    lset order $other [lindex $order $index]
    lset order $index $swap
    incr moved
  }
  dict set chain_flops $chain $order
}
puts "scan_stitch: $moved synchronizer first stages moved off chain ends"

# Give a flop output a net when it has none
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Follow a port net through the port buffer that placement put next to the pin
proc port_side_net { net } {
  # The net's loads only: a net between two buffers also holds its driver's pin
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set buffered [[output_iterm [[lindex $loads 0] getInst]] getNet]
    if { $buffered != "NULL" } {
      return $buffered
    }
  }
  return $net
}

# Connect each chain's scan inputs from its port through the flops
dict for { chain order } $chain_flops {
  set previous [port_side_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  dict set chain_tail $chain $previous
}

# Drive each scan_out from its last flop through a buffer or an inverter
# Every SDFH inverts, so a chain of odd length ends in an inverter and scan_out
# repeats scan_in exactly after one cycle per flop. The tie that drove the port is removed.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set new_cells 0
set orphans {}
dict for { chain order } $chain_flops {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set master [expr { [llength $order] % 2 ? $inverter_master : $buffer_master }]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set reuse [expr { $driver != "NULL" && [regexp {^(BUF|INV)x[0-9]+_} [[$driver getMaster] getName]] \
    && [[$driver getMaster] getWidth] >= [$master getWidth] }]
  if { $driver != "NULL" && !$reuse } {
    [output_iterm $driver] disconnect
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  if { $reuse } {
    lappend orphans [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    $driver swapMaster $master
  } else {
    set driver [odb::dbInst_create $block $master "scan_out_driver_$chain"]
    lassign [center [lindex $order end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $port_net
    incr new_cells
  }
  [$driver findITerm A] connect [dict get $chain_tail $chain]
  dict set chain_inversions $chain [expr { [llength $order] + ([$master getName] == [$inverter_master getName]) }]
  dict set chain_driver $chain $driver
}

# Remove the tie cells and buffers that drove the scan outputs, once nothing else uses them
set removed 0
while { [llength $orphans] > 0 } {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "NULL" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input != "NULL" } {
      $iterm disconnect
      lappend orphans $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_stitch: $removed cells that drove the scan outputs removed"

# Legalize the drivers that had to be added
if { $new_cells > 0 } {
  puts "scan_stitch: $new_cells scan_out drivers added"
  detailed_placement
}
connect_supplies
check_placement

# Trace every chain back from its scan_out pin and compare it with the plan
proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set failures 0
set seen [dict create]
dict for { chain order } $chain_flops {
  set net [[[dict get $chain_driver $chain] findITerm A] getNet]
  set traced {}
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      set reached [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [driver_inst $net]
    if { $inst != "NULL" && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { $inst == "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [llength $traced] > $total } {
      set reached "a break at [$net getName]"
      break
    }
    set traced [linsert $traced 0 $inst]
    dict incr seen [$inst getName]
    set net [[$inst findITerm SI] getNet]
  }
  if { $reached != "scan_in\[$chain\]" || $traced != $order } {
    puts "scan_stitch: chain $chain traces to $reached with [llength $traced] flops, planned [llength $order]"
    incr failures
  }
}
if { [dict size $seen] != $total } {
  puts "scan_stitch: [dict size $seen] flops on chains, $total scan flops"
  incr failures
}
if { $failures > 0 } {
  error "scan_stitch: $failures chain faults"
}

# Check that the partitions' chains reach the top's scan ports
set partition_links 0
if { $level == "seg_top" } {
  for { set bit 0 } { $bit < $first_chain } { incr bit } {
    set partition [expr { $bit < 32 ? "u_bank[expr { $bit / 8 }]" : "u_edit" }]
    foreach port {scan_in scan_out} {
      set net [[$block findBTerm "$port\[$bit\]"] getNet]
      for { set depth 0 } { $depth < 16 } { incr depth } {
        if { $port == "scan_in" } {
          set next [port_side_net $net]
        } else {
          set driver [driver_inst $net]
          set next [expr { $driver != "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] \
            ? [[$driver findITerm A] getNet] : $net }]
        }
        if { $next == $net } {
          break
        }
        set net $next
      }
      set pins {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$master isBlock] || ![regexp {^BUF} [$master getName]] } {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if { $pins != [list "$partition/$port\[[expr { $bit % 8 }]\]"] } {
        puts "scan_stitch: $port\[$bit\] reaches {$pins}, not $partition"
        incr failures
      } else {
        incr partition_links
      }
    }
  }
  if { $failures > 0 } {
    error "scan_stitch: partition scan ports are miswired"
  }
}

# Report the chains
set dbu [$block getDbUnitsPerMicron]
set report [open $build/scan_stitch.rpt w]
puts $report "Scan chains of $level, stitched on $placed_db"
puts $report ""
puts $report [format "%-6s %-8s %7s %11s %10s  %-40s %s" chain clock length inversions wire_um first last]
set lengths {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]
  set wire [distance [pin_center "scan_in\[$chain\]"] [center [lindex $order 0]]]
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set wire [expr { $wire + [distance [center [lindex $order [expr { $i - 1 }]]] [center [lindex $order $i]]] }]
  }
  set wire [expr { $wire + [distance [center [lindex $order end]] [pin_center "scan_out\[$chain\]"]] }]
  lappend lengths [llength $order]
  puts $report [format "%-6d %-8s %7d %11d %10.1f  %-40s %s" $chain [dict get $chain_clock $chain] \
    [llength $order] [dict get $chain_inversions $chain] [expr { double($wire) / $dbu }] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
}
puts $report ""
puts $report "scan flops $total, chains [llength $lengths], length [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "lockup latches 0, every chain stays on one clock"
dict for { chain order } $chain_flops {
  set position 0
  foreach inst $order {
    if { [regexp {sync.*stage1} [$inst getName]] } {
      puts $report "synchronizer first stage [$inst getName] on chain $chain at [expr { $position + 1 }] of [llength $order]"
    }
    incr position
  }
}
if { $level == "seg_top" } {
  puts $report "partition chains 0 to [expr { $first_chain - 1 }]: $partition_links scan ports reach u_bank0..3 and u_edit through buffers only"
}
close $report

# List the chain order, one flop a line
set listing [open $build/scan_stitch.order w]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set position 0
  foreach inst [dict get $chain_flops $chain] {
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
}
close $listing

puts "scan_stitch: $total flops on [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], report in $build/scan_stitch.rpt"
write_db $build/scan_stitch.odb
write_verilog $build/scan_stitch.v
