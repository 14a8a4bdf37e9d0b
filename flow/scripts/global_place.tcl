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

# Spread the cells a little above the floorplan's utilization
# The top places without timing: its timing-driven mode spent 40 minutes
# rebuffering a tenth of the 50,000 nets, virtual or not. The place stage repairs it.
set timing_driven [expr { $level == "seg_top" ? {} : {-timing_driven} }]
global_placement {*}$timing_driven -density [expr { $target_utilization + 0.12 }] \
  -pad_left 1 -pad_right 1
connect_supplies
estimate_parasitics -placement
report_slack global_place

write_db $build/global_place.odb
