# Routing markers left by the timing ECO, repaired on its database

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
source flow/scripts/extract.tcl
read_db $build/timing_eco.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The DRC deck's V6 spacing (45 nm) for the router, as in the routing stage
foreach rule [[[ord::get_db_tech] findLayer V6] getTechLayerCutSpacingTableDefRules] {
  $rule setDefault [ord::microns_to_dbu 0.045]
}

# Route again around the markers only
# Every net keeps its route, so the router's first three rounds have nothing
# to route, and the later rounds rip up and reroute the nets at each marker.
# The fill is taken out first and put back after, as the routing stage does.
# Five rounds: the markers this stage meets lie where the timing ECO's last
# rounds left them, and further rounds did not move them (fifteenth top run,
# seg_top_route.rst: 9 markers kept through its first round at 12 minutes a
# round); the final ECO's routing session reroutes the nets at any marker left.
# DROUTE_END_ITER still overrides the bound for a trial run.
remove_fillers
set end_iteration [expr { [info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 5 }]
detailed_route -output_drc $build/route_fix_drc.rpt -droute_end_iter $end_iteration -drc_report_iter_step 1 -verbose 1

set fillers {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Timing on the final extraction, read back from its file
extract_and_read $platform $build/final.spef
report_slack final
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $build/route_fix_checks.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/route_fix_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/route_fix_paths.rpt
set violations [detailed_route_num_drvs]
puts "route_fix: $violations routing violations left, listed in $build/route_fix_drc.rpt"
