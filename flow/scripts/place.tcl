# Repair and detailed placement

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/global_place.odb
source flow/scripts/timing.tcl
set_flow_dont_use
estimate_parasitics -placement
report_slack global_place

# Fix slew, capacitance and fanout in LVT
set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 10 -cap_margin 10

# Buffers for SRAM pins land in the row-free channels, up to 84 um from a row
# (the displacement limit is in microns)
detailed_placement -max_displacement {500 400}
estimate_parasitics -placement
report_slack repair_design

# Repair setup, now allowing SLVT where a path needs it
# Repair on all of the top's failing endpoints ran for hours on the first
# scheduler, so at the top it works on every failing endpoint for a bounded
# number of moves: 1,000 left the top at -89.6 ps, 4,000 at -15.4 ps (27 minutes).
unset_dont_use {*_ASAP7_75t_SL}
set_flow_dont_use
set top_moves [expr { [info exists ::env(TOP_REPAIR_MOVES)] ? $::env(TOP_REPAIR_MOVES) : 4000 }]
set effort [expr { $level == "seg_top" ? "-repair_tns 100 -max_iterations $top_moves" : {-repair_tns 100} }]
repair_timing -setup -setup_margin 5 {*}$effort
detailed_placement -max_displacement {500 400}
optimize_mirroring
estimate_parasitics -placement
report_slack placed

# Check the legal placement and the supply of every cell
connect_supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count cells, SLVT and utilization
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
lassign [design_area] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
puts [format "place: %d cells, %d SLVT (%.1f%%), utilization %.1f%%" $cells $slvt \
  [expr { 100.0 * $slvt / $cells }] [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 40 > $build/place_ends.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/place_internal.rpt
puts "place: worst paths in $build/place_paths.rpt"

write_db $build/place.odb
