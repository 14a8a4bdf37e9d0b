# Edit partition floorplan

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/scan.odb

# Two SRAM columns in the north-west corner, pins facing a shared channel
# The west column (templates over sequence numbers) is MY and the east column
# (copy lists A over B) is R0, so all their pins sit on the channel.
set template [find_by_master fakeram_256x128]
set sequence [find_by_master fakeregfile_128x64]
set lists [find_by_master fakeram_256x64]
if { [llength $template] != 1 || [llength $sequence] != 1 || [llength $lists] != 2 } {
  error "floorplan: expected one 256x128, one 128x64 register file and two 256x64 SRAMs"
}
lassign [master_size $template] template_width template_height
lassign [master_size $sequence] sequence_width sequence_height
lassign [master_size [lindex $lists 0]] list_width list_height
# The channel carries every SRAM pin's net to the logic: about 700 nets leave
# it at its south end on M3 and M5, which a 12 um channel could not hold
# (global routing overflowed at its mouth)
set channel 20.0
set min_band 12.0
set stack_gap [expr { 2 * $macro_halo }]
set west_height [expr { $template_height + $stack_gap + $sequence_height }]
set columns_width [expr { $template_width + $channel + $list_width }]

# Size the core from the synthesized area: as wide as the two columns, or wider
# if the logic band under them would fall below min_band
lassign [design_area] cell_area macro_area
set core_area [expr { ($cell_area + $macro_area) / $target_utilization }]
set core_width [snap_up $columns_width $site_width]
set core_height [snap_up [expr { $core_area / $core_width }] $row_pair]
if { $core_height < $west_height + $min_band } {
  set core_height [snap_up [expr { $west_height + $min_band }] $row_pair]
  set core_width [snap_up [expr { max($columns_width, $core_area / $core_height) }] $site_width]
}
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

# Place the columns flush with the core's west, east and north edges
set top [expr { $core_margin + $core_height }]
set west_x $core_margin
set channel_x [expr { $west_x + $template_width }]
place_fixed $template $west_x [expr { $top - $template_height }] MY
place_fixed $sequence [snap [expr { $channel_x - $sequence_width }] $site_width] \
  [expr { $top - $west_height }] MY
set east_x [expr { $core_margin + $core_width - [snap_up $list_width $site_width] }]
place_fixed [lindex $lists 0] $east_x [expr { $top - $list_height }] R0
place_fixed [lindex $lists 1] $east_x [expr { $top - 2 * $list_height - $stack_gap }] R0

# Leave the channel to the SRAMs' own drivers
# The channel keeps its rows, so that the clock buffers, the hold buffers and
# the drivers of each SRAM pin sit beside it; a soft blockage keeps global
# placement's logic out, and repair and the clock tree may use it.
set east_bottom [expr { $top - 2 * $list_height - $stack_gap }]
create_blockage -soft -region [list $channel_x $east_bottom $east_x $top]

# Place every pin on the south edge: tables west, requests centre, headers east
set half [expr { $die_width / 2.0 }]
set three_quarters [expr { 0.75 * $die_width }]
pin_group bottom $core_margin $half {cfg_*}
pin_group bottom $half $three_quarters \
  {hq_* cl_* clk rst_n scan_en test_mode scan_in* scan_out*}
pin_group bottom $three_quarters [expr { $die_width - $core_margin }] {hdr_*}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Insert taps, and cut rows inside the macro halos
# Rows in the SRAM channel are short and get an end tap at each end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min_width

report_floorplan
write_db $build/floorplan.odb
