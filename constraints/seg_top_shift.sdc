# seg_top, scan shift

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz from the tester, rising edges aligned
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The link-table SRAM has a typical view only, so it takes 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Test mode
# Hold every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so the tester drives the resets past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The partitions' timing views give their input pins no transition limit, so the
# limit of the kit's cells (320 ps) is set for every pin; without it a net into the
# four banks' write pins was left unbuffered at a 2.4 ns transition
set_max_transition 320 [current_design]

# clk: every core port, scan chains and core reset
set clk_outside [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {in_* eg_* scan_in* rst_n}]
set core_out [get_ports -filter "direction == output" {in_* eg_* scan_out*}]
set_input_delay {*}$clk_outside -max 4000 $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_output_delay {*}$clk_outside -max 4000 $core_out
set_output_delay {*}$clk_outside -min 0 $core_out

# axi_clk: AXI4-Lite port and its reset
set axi_outside [at_mean_arrival axi_clk]
set axi_in [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_out [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_input_delay {*}$axi_outside -max 4000 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 4000 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out
