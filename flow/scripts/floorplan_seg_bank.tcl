# Bank partition floorplan

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/scan.odb

# Lay out the SRAM row along the north edge
# Payload SRAMs stand in mirrored pairs, MY then R0, so each pair's pins face one
# shared channel. The cell-info SRAM, R0, faces a channel of its own beside them.
set payload [find_by_master fakeram_256x128]
set info [find_by_master fakeram_256x64]
if { [llength $payload] != 4 || [llength $info] != 1 } {
  error "floorplan: expected four 256x128 and one 256x64 SRAMs"
}
lassign [master_size [lindex $payload 0]] payload_width payload_height
lassign [master_size $info] info_width info_height
# Each pair's channel carries about 530 SRAM pin nets to the logic band, which
# leave it at its south end on M3 and M5: 12 um channels overflowed in global
# routing, and the edit partition's 20 um channel with as many nets routed.
proc setting { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set pair_channel [setting BANK_PAIR_CHANNEL 20.0]
set back_gap 4.0
set info_channel [setting BANK_INFO_CHANNEL 12.0]
set row_width [expr { 4 * $payload_width + $info_width + 2 * $pair_channel \
  + $back_gap + $info_channel }]

# The logic band under the SRAM row holds the write port's pins on its west
# edge and the read port's on its east edge: about 560 each, which cross the
# edge on M2 and M4 only. At the area of 53% the band was 36 um and global
# routing overflowed at both edges; a band of one um for every 12 pins routes
# (global routing of placed trials at 10 and 14 pins per um). The band, not the
# target utilization, then sets the bank's height.
set pin_density [setting BANK_PIN_DENSITY 12.0]
set side_pins 0
foreach side {wr_* {rd_* rsp_*}} {
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $side {
      if { [string match $pattern [$term getName]] } {
        incr count
        break
      }
    }
  }
  set side_pins [expr { max($side_pins, $count) }]
}
# The pins stop 8 um below the SRAM row, where the channels' nets turn into
# the band and global routing overflowed beside the corner SRAMs
set corner_clearance 8.0
set pin_band [expr { $side_pins / $pin_density + $macro_halo + $corner_clearance }]

# Size the core from the synthesized area at the target utilization, or taller
# where the band would not hold the port pins
lassign [design_area] cell_area macro_area
set core_width [snap_up $row_width $site_width]
set core_height [snap_up [expr { ($cell_area + $macro_area) / $target_utilization \
  / $core_width }] $row_pair]
set core_height [snap_up [expr { max($core_height, $payload_height + $pin_band) }] $row_pair]
set band_height [expr { $core_height - $payload_height }]
puts [format "floorplan: %d pins on the busier side need a band of %.1f um; band %.1f um" \
  $side_pins $pin_band $band_height]
if { $band_height < 20.0 } {
  error "floorplan: logic band of $band_height um under the SRAM row is too low"
}
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs flush with the core's north edge
set x $core_margin
set top [expr { $core_margin + $core_height }]
set macro_y [expr { $top - $payload_height }]
foreach {left right} $payload {
  place_fixed $left [snap $x $site_width] $macro_y MY
  set x [expr { $x + $payload_width + $pair_channel }]
  place_fixed $right [snap $x $site_width] $macro_y R0
  set x [expr { $x + $payload_width + $back_gap }]
}
set x [expr { $x - $back_gap + $info_channel }]
place_fixed $info [snap $x $site_width] [expr { $top - $info_height }] R0

# Leave the SRAM pin channels to the SRAMs' own drivers
# The channels keep their rows, so that the clock buffer, the hold buffers and
# the drivers of each SRAM pin sit beside it; soft blockages keep global
# placement's logic out, and repair and the clock tree may use them. The gap
# between two SRAM backs has no pins and stays blocked.
set mouth 10.0
set row_left [[[lindex $payload 0] getBBox] xMax]
set index 0
foreach inst [concat [lrange $payload 1 end] $info] {
  set box [$inst getBBox]
  set right [microns [$box xMin]]
  set left [microns $row_left]
  if { $index == 1 } {
    create_blockage -region [list $left [microns [$box yMin]] $right $top]
  } else {
    create_blockage -soft -region [list $left [expr { $macro_y - $mouth }] $right $top]
  }
  set row_left [$box xMax]
  incr index
}

# Place the write port west, the read port east, clock, reset and scan south
set band_low $core_margin
set band_high [expr { $macro_y - $corner_clearance }]
pin_group left $band_low $band_high {wr_*}
pin_group right $band_low $band_high {rd_* rsp_*}
set middle [expr { $die_width / 2.0 }]
pin_group bottom [expr { $middle - 20.0 }] [expr { $middle + 20.0 }] \
  {clk rst_n scan_en test_mode scan_in* scan_out*}
# Side pins go on M2 and M4, which both cross the west and east edges
# They stand at least three tracks apart. With one, the pin placer packed the
# pins nearest the logic onto every track in the top 11 um of the band, and
# about 1,900 of the 2,000 markers left by detailed routing lay there.
place_pins -hor_layers {M2 M4} -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# Insert taps, and cut rows inside the macro halos
# Rows in the SRAM pin channels are short and get an end tap at each end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min_width

report_floorplan
write_db $build/floorplan.odb
