# Clock tree, then setup and hold repair with propagated clocks
# Runs with the slow and the fast corner loaded (CORNERS="SS FF"), so that hold
# is repaired at the fast corner and setup at the slow one.

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/scan_stitch.odb
source flow/scripts/timing.tcl
set_flow_dont_use
set block [ord::get_db_block]

# Clock wires go on M5 and above; estimate them there, not at the platform's
# default of 51 ohm per um
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. They are hung on the register tree afterwards.
# The clock network is known once the timer has run
sta::worst_slack_cmd max
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if { $net == "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
      continue
    }
    if { [sta::is_clock [get_pins [$inst getName]/[$mterm getName]]] } {
      lappend detached [list $inst [$mterm getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $detached] macro clock pins taken off the tree"

# Build the tree from LVT buffers
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Give each macro clock pin a leaf buffer of its own
# The buffer sits beside the pin and hangs on the net that feeds the nearest
# leaf buffer (one that drives registers or clock gates) of the macro's clock, so the macro is clocked at the depth of the
# registers. The tree is walked from the net that fed the macro before.
proc tree_leaf_buffers { net_name } {
  set block [ord::get_db_block]
  set leaves {}
  set todo [list [$block findNet $net_name]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] || ![string match clk* [$inst getName]] } {
        continue
      }
      set out [$inst findITerm Y]
      set out_net [$out getNet]
      if { $out_net == "NULL" } {
        continue
      }
      set drives_sinks 0
      foreach load [$out_net getITerms] {
        set load_inst [$load getInst]
        if { [$load isInputSignal] && !([string match BUF* [[$load_inst getMaster] getName]] \
              && [string match clk* [$load_inst getName]]) } {
          set drives_sinks 1
        }
      }
      if { $drives_sinks } {
        lappend leaves $inst
      } else {
        lappend todo $out_net
      }
    }
  }
  return $leaves
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $detached {
  lassign $entry inst pin net_name
  set iterm [$inst findITerm $pin]
  lassign [box_center [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaf_buffers $net_name] {
    lassign [box_center [$leaf getBBox]] lx ly
    set d [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "" || $d < $best_distance } {
      set best $leaf
      set best_distance $d
    }
  }
  if { $best == "" } {
    error "cts: no leaf buffer of $net_name for [$inst getName]/$pin"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, outside the macro; legalization moves it into a row
  set macro_box [$inst getBBox]
  set gap [ord::microns_to_dbu 2.0]
  set bx [expr { $x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2 * $gap : [$macro_box xMax] + $gap }]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on macro_clkbuf_%d, fed like %s" [$inst getName] $pin $index [$best getName]]
  incr index
}
connect_supplies

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {500 400}

# Port budgets now count from the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack cts
report_worst_slack -min -digits 1
puts "cts: [sta::endpoint_violation_count min] hold endpoints violated before repair"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} > $build/cts_hold_before.rpt

# Repair slew and capacitance that the tree left, then setup, then hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 60
detailed_placement -max_displacement {500 400}
optimize_mirroring
estimate_parasitics -placement
report_slack cts_repaired
report_worst_slack -min -digits 1
connect_supplies
check_placement -verbose

# Insertion delay and skew of this level's registers
report_clock_skew -digits 1 > $build/cts_skew.rpt
report_clock_latency -digits 1 >> $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/cts_paths.rpt

write_db $build/cts.odb
