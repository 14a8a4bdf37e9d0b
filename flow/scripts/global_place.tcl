# Global placement

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/pdn.odb
source flow/scripts/timing.tcl
set_flow_dont_use

# Fail on a timing endpoint that no constraint reaches
# Until the chains are stitched, the partitions' scan outputs are constant, so
# the top's scan_out pins that they feed have no path at all.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report "\n"] {
  set endpoint [string trim $line]
  if { $endpoint == "" || [string match Warning:* $endpoint] } {
    continue
  }
  if { $level == "seg_top" && [string match scan_out* $endpoint] } {
    continue
  }
  lappend unconstrained $endpoint
}
if { [llength $unconstrained] > 0 } {
  puts $report
  error "global_place: [llength $unconstrained] unconstrained endpoints"
}
puts "global_place: every endpoint is constrained"

# Buffer the ports
buffer_ports -inputs -outputs

# Drive the bank's read port with strong port buffers
# At the top, the read bus of each west bank runs about 200 um over the east
# bank to the merge, with no row on the way but the channels. From the bank's
# BUFx2 port buffers (137 ps of transition at 23 fF), the top's repair put
# about 1,800 repeaters of these nets into the channels, and global routing
# overflowed along the horizontal channel on them (design review R-18). A
# BUFx12f at each read-port pin drives the whole wire; the buffers are kept
# from resizing.
if { $level == "seg_bank" } {
  set strong [get_lib_cells BUFx12f_ASAP7_75t_L]
  set strong_buffers {}
  set resized 0
  foreach port [get_ports {rsp_* rd_hazard}] {
    set driver [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      error "global_place: no single driver for port [get_full_name $port]"
    }
    set inst [get_cells -of_objects $driver]
    if { ![string match BUFx2_* [get_property [get_lib_cells -of_objects $inst] name]] } {
      error "global_place: port [get_full_name $port] is not driven by a port buffer"
    }
    replace_cell $inst $strong
    lappend strong_buffers $inst
    incr resized
  }
  # Connect the new masters' supply pins before the buffers are kept from
  # change: the global connection skips cells that may not be touched
  connect_supplies
  foreach inst $strong_buffers {
    set_dont_touch $inst
  }
  puts "global_place: $resized read-port buffers made BUFx12f"
}

# Spread the cells a little above the floorplan's utilization
# The top places without timing: its timing-driven mode spent 40 minutes
# rebuffering a tenth of the 50,000 nets, virtual or not. The place stage repairs it.
# The bank's logic fills only about a third of its band (its outline is set
# by its port pins, design review R-17): at the floorplan's density plus 12
# points it packed into the upper two thirds of the band, and detailed routing
# stopped at about 3,500 markers there. It spreads over the band at 0.50, with
# cells inflated where the placer's own global route finds congestion.
set timing_driven [expr { $level == "seg_top" ? {} : {-timing_driven} }]
if { $level == "seg_bank" } {
  set density 0.50
  lappend timing_driven -routability_driven
} elseif { $level == "seg_top" } {
  # The sixth top run placed at 0.65: the scheduler's credit array packed to
  # 15 to 17 signal pins per um2 in the east column (OR4 and AO trees of its
  # two 256-way reads), and two rounds of detailed routing left 35,311 markers,
  # over a thousand in every 10 um bin above 15 pins per um2 and under 25 where
  # the bins held fewer than 12. At 0.45 the same netlist placed with no bin
  # over 11.7 pins per um2, filling the column's empty north half, for 10.6%
  # more wire (trials on the sixth run's grid, global and detailed placement
  # only).
  set density 0.45
} else {
  set density [expr { $target_utilization + 0.12 }]
}
# The top places to the default overflow of 10%. With a region for its east
# cluster it diverged below 25% (GPL-0305); without one it converges.
global_placement {*}$timing_driven -density $density -pad_left 1 -pad_right 1
connect_supplies

# Move the join of the west banks' read buses where the channels cross
# The gates stand on a grid over the square and the first 24 um of the
# horizontal channel east of it, which the floorplan leaves free of
# blockages; detailed placement in the place stage legalizes them there.
if { $level == "seg_top" } {
  set block [ord::get_db_block]
  set bank0 [[$block findInst u_bank0] getBBox]
  set bank1 [[$block findInst u_bank1] getBBox]
  set bank2 [[$block findInst u_bank2] getBBox]
  set x0 [expr { [$bank0 xMax] + [ord::microns_to_dbu 2.5] }]
  set x1 [expr { [$bank1 xMin] + [ord::microns_to_dbu 22.0] }]
  set y0 [expr { [$bank2 yMax] + [ord::microns_to_dbu 2.5] }]
  set y1 [expr { [$bank0 yMin] - [ord::microns_to_dbu 3.0] }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match u_join_west/* [$inst getName]] } {
      lappend gates [$inst getName]
    }
  }
  set gates [lsort $gates]
  set rows [expr { max(1, int(($y1 - $y0) / [ord::microns_to_dbu 0.27])) }]
  set columns [expr { int(ceil([llength $gates] / double($rows))) }]
  set step [expr { ($x1 - $x0) / max(1, $columns) }]
  set index 0
  foreach name $gates {
    set inst [$block findInst $name]
    set row [expr { $index % $rows }]
    set column [expr { $index / $rows }]
    $inst setLocation [expr { $x0 + $column * $step }] \
      [expr { $y0 + $row * [ord::microns_to_dbu 0.27] }]
    incr index
  }
  puts "global_place: [llength $gates] gates of u_join_west moved where the channels cross"
}

estimate_parasitics -placement
report_slack global_place

write_db $build/global_place.odb
