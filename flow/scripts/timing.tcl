# Timing set-up of the placed stages

source $platform/setRC.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
read_sdc $::env(SDC)

# Apply the sign-off derates whatever the constraints say
# The SRAM models are typical only, so they take 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram*}]
if { [llength $sram_cells] > 0 } {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Report worst slack and total negative slack with a tag
proc report_slack { tag } {
  set wns [expr { 1e12 * [sta::worst_slack_cmd max] }]
  set tns [expr { 1e12 * [sta::total_negative_slack_cmd max] }]
  puts [format "timing: %-14s WNS %8.1f ps  TNS %10.1f ps" $tag $wns $tns]
}
