# seg_bank, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 941.18 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test mode
# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, as the top does in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Partition ports
# The top takes 70% of the period (658.83 ps) and leaves 30% for the register next to each pin,
# the same for all four placements of the bank
set clk_outside [at_mean_arrival clk]
set data_in [get_ports -filter "direction == input" {wr_* rd_* rst_n scan_in*}]
set data_out [get_ports -filter "direction == output" {wr_* rsp_* rd_* scan_out*}]
set_input_delay {*}$clk_outside -max 658.83 $data_in
# Inputs arrive at least 3% of the period (28.2 ps) after the clock, the top's
# register clock-to-output at the fast corner, so the hold buffers of the 560
# write-port bits are the top's and do not crowd the bank's west edge
set_input_delay {*}$clk_outside -min 28.2 $data_in
set_output_delay {*}$clk_outside -max 658.83 $data_out
set_output_delay {*}$clk_outside -min 0 $data_out
