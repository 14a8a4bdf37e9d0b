# Detailed routing and filler, and the routed database, netlist and DEF

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The kit's technology LEF spaces V6 cuts 34 nm apart, and its DRC deck wants
# 45 nm (V6.S.1-2-3): the seventh top run's signal vias between M6 and M7 broke
# it 3,830 times. The router takes the deck's spacing. Only the top routes
# above M5, so the partitions have no V6 cut to space.
foreach rule [[[ord::get_db_tech] findLayer V6] getTechLayerCutSpacingTableDefRules] {
  $rule setDefault [ord::microns_to_dbu 0.045]
}

# The routing layers are those that timing.tcl sets
# The bank stops improving at about 3,300 markers after its second round, in
# its logic band (design review R-17), so ten rounds bound it to about an hour;
# what is left is recorded and goes to sign-off. Every round writes its markers.
# A first pass may bound any level further (DROUTE_END_ITER); its run record
# then says so.
set end_iteration [expr { $level == "seg_bank" ? 10 : 30 }]
if { [info exists ::env(DROUTE_END_ITER)] } {
  set end_iteration $::env(DROUTE_END_ITER)
  puts "detail_route: bounded to $end_iteration rounds by DROUTE_END_ITER"
}
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $end_iteration \
  -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/antenna.rpt

write_db $build/route_unfilled.odb

# Fill the empty sites, decaps first, in each threshold voltage's implant
set fillers {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# The database and the DEF are written before extraction
write_db $build/route.odb
write_def $build/route.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/route.v

# Timing on extracted parasitics, as a flow figure; sign-off extracts afresh
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
report_slack route
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/route_paths.rpt
# The router's own count of what it left; sign-off's routing check judges the
# layout, so the stage records the count and goes on to the GDS
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left, listed in $build/route_drc.rpt"
set file [open $build/route_violations.txt w]
puts $file $violations
close $file
