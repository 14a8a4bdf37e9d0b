# seg_top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
# axi_clk is divided outside from the source of clk with rising edges aligned, so both clocks start at 0
# and the timer relates them. Every path between the two domains is timed.
create_clock -name clk -period 941.18 [get_ports clk]
create_clock -name axi_clk -period 1882.36 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The link-table SRAM has a typical view only, so it takes 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Test mode
# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Hold the reset synchronizers in use; test_mode only bypasses them for scan
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The partitions' timing views give their input pins no transition limit, so the
# limit of the kit's cells (320 ps) is set for every pin; without it a net into the
# four banks' write pins was left unbuffered at a 2.4 ns transition
set_max_transition 320 [current_design]

# clk: ingress port, west edge
set clk_outside [at_mean_arrival clk]
set ingress_in [get_ports -filter "direction == input" in_*]
set ingress_out [get_ports -filter "direction == output" in_*]
set_input_delay {*}$clk_outside -max 424 $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max 424 $ingress_out
set_output_delay {*}$clk_outside -min 0 $ingress_out

# clk: egress and credit return, east edge
set egress_in [get_ports -filter "direction == input" eg_*]
set egress_out [get_ports -filter "direction == output" eg_*]
set_input_delay {*}$clk_outside -max 612 $egress_in
set_input_delay {*}$clk_outside -min 0 $egress_in
set_output_delay {*}$clk_outside -max 612 $egress_out
set_output_delay {*}$clk_outside -min 0 $egress_out

# clk: core reset, sampled by the two-flop synchronizer
set_input_delay {*}$clk_outside -max 376.47 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# clk: scan chains 0 to 46
# Chains 0 to 39 run through the partitions and 40 to 46 through the top's clk
# registers. Chain 47 holds the top's axi_clk registers and takes the AXI
# budget below.
set clk_scan_in {}
set clk_scan_out {}
for { set bit 0 } { $bit < 47 } { incr bit } {
  lappend clk_scan_in [get_ports "scan_in\[$bit\]"]
  lappend clk_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$clk_outside -max 376.47 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 376.47 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# axi_clk: AXI4-Lite port and its reset, north edge
set axi_outside [at_mean_arrival axi_clk]
set axi_in [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_out [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_input_delay {*}$axi_outside -max 753 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 753 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# axi_clk: the top's axi_clk scan chain (47), at the AXI budget
set_input_delay {*}$axi_outside -max 753 [get_ports {scan_in[47]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$axi_outside -max 753 [get_ports {scan_out[47]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[47]}]
