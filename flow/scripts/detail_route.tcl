# Detailed routing, filler, and the final database, netlist and DEF

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The routing layers are those that timing.tcl sets
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 30 -verbose 1
check_antennas -report_file $build/antenna.rpt

# Fill the empty sites; the decaps go in before filler
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

# The database and the DEF are written before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Timing on extracted parasitics, as a flow figure; sign-off extracts afresh
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_slack final
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/final_paths.rpt
# The router's own count of what it left; sign-off's routing check judges the
# layout, so the stage records the count and goes on to the GDS
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left, listed in $build/route_drc.rpt"
set file [open $build/route_violations.txt w]
puts $file $violations
close $file
