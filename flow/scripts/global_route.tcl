# Global routing, then repair on global-route parasitics
# Runs with the slow and the fast corner loaded (CORNERS="SS FF").

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_flow_dont_use

# Leave 10% of each layer's tracks to the detailed router
set_global_routing_layer_adjustment M2-$max_routing_layer 0.10
# Pin access points first, as the global router and the detailed router then
# agree on how each pin is reached
pin_access

# With congestion left, the router still writes its routes, and its report file
# lists each overflowed edge; the stage fails on that list below.
file delete -force $build/congestion.rpt $build/congestion_repaired.rpt
# The top's congestion rounds took three minutes each, so it stops after ten and
# writes its overflow every second round
set rounds [expr { $level == "seg_top" ? {10 -congestion_report_iter_step 2} : 30 }]
global_route -congestion_iterations {*}$rounds -congestion_report_file $build/congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack global_route

# At the top, the repairs of this stage run on placement parasitics inside one
# incremental routing: on the global route's own parasitics, the resizer rerouted
# each net that it changed, and in the top run with the read-bus join its
# repair_design had not ended 30 minutes after the routing rounds. The ECO stage
# repairs on extracted parasitics afterwards.
set top_incremental [expr { $level == "seg_top" }]
if { $top_incremental } {
  estimate_parasitics -placement
  global_route -start_incremental
}

# Repair on the routed estimate, then legalize and reroute what moved
# At the top, slew and capacitance repair sees the scan enable and the test
# mode too: the functional constraints hold both constant, which leaves the
# scan enable (about 10,700 flops) unbuffered until the ECO stage, whose
# reroute would then touch every scan flop.
set test_ports [expr { $level == "seg_top" ? {scan_en test_mode} : {} }]
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 10 -cap_margin 10
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
# At the top, setup repair is bounded as in the clock-tree stage (300 moves
# unless TOP_CTS_REPAIR_MOVES says otherwise)
set top_moves [expr { [info exists ::env(TOP_CTS_REPAIR_MOVES)] ? $::env(TOP_CTS_REPAIR_MOVES) : 300 }]
set effort [expr { $level == "seg_top" ? [list -repair_tns 100 -max_iterations $top_moves] : {-repair_tns 100} }]
repair_timing -setup -setup_margin 5 {*}$effort
# At the top, hold repair may use the kit's delay cells, as in the clock-tree
# stage
set hold_cells [expr { $level == "seg_top" ? [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_L}] : {} }]
if { [llength $hold_cells] > 0 } {
  unset_dont_use $hold_cells
}
# At the top, hold repair keeps every setup slack, as in the clock-tree stage
set allow_setup [expr { $level == "seg_top" ? {} : {-allow_setup_violations} }]
repair_timing -hold -hold_margin 10 {*}$allow_setup -max_buffer_percent 20
if { [llength $hold_cells] > 0 } {
  set_dont_use $hold_cells
}
if { !$top_incremental } {
  global_route -start_incremental
}
detailed_placement -max_displacement {500 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_repaired.rpt
connect_supplies
estimate_parasitics -global_routing
report_slack global_route_repaired
report_worst_slack -min -digits 1
check_placement -verbose

# Count the overflow that is left
# The bank keeps a few dozen overflowed edges beside its SRAM corners, which
# detailed routing is left to resolve; larger overflow stops the flow.
set overflow 0
foreach report [glob -nocomplain $build/congestion_repaired.rpt $build/congestion.rpt] {
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} $text] {
    incr count $amount
  }
  puts "global_route: $count edges of overflow in $report"
  set overflow [expr { max($overflow, $count) }]
  break
}
set file [open $build/global_route_overflow.txt w]
puts $file $overflow
close $file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/global_route_paths.rpt
write_db $build/global_route.odb
# A trial may raise the limit (GRT_MAX_OVERFLOW) to see how detailed routing
# copes; the run record then says so. The top's overflow lies on M6 over the
# partitions and in the channels beside them, where the global router counts
# M6 at half its tracks (a transition layer above the partitions' M5
# obstruction, runs/seg_top_route.rst), and the detailed router left only about
# 800 markers there in the sixth run: the top stops above 2,000 edges.
set default_limit [expr { $level == "seg_top" ? 2000 : 200 }]
set limit [expr { [info exists ::env(GRT_MAX_OVERFLOW)] ? $::env(GRT_MAX_OVERFLOW) : $default_limit }]
if { $overflow > $limit } {
  error "global_route: $overflow edges of overflow left, see the congestion reports"
}
