# Last clock and hold repairs on the routed top, chosen on the extraction
# Runs with the slow, the typical and the fast corner loaded (CORNERS="SS TT FF").

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
source flow/scripts/extract.tcl
read_db $build/route_fix.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_flow_dont_use
set block [ord::get_db_block]

# The DRC deck's V6 spacing (45 nm) for the router, as in the routing stage
foreach rule [[[ord::get_db_tech] findLayer V6] getTechLayerCutSpacingTableDefRules] {
  $rule setDefault [ord::microns_to_dbu 0.045]
}

# Time on the parasitics that sign-off extracts
extract_and_read $platform $build/final_eco_start.spef
report_slack final_eco_start
report_worst_slack -min -digits 1

# Bring the port registers of clk toward the mean
# The clock-tree stage balanced them on its placement estimate, which missed
# the routed clock, and 157 ended more than 47 ps from the mean at sign-off
# (twelfth top run), in groups under a few tree branches. A port register
# more than 40 ps early gets a clock buffer of its own. Then the latest port
# register's buffers, up to four levels above it, may take a stronger cell,
# until it is within 36 ps. The 36 ps leave room for the reroute of the
# resized buffers' nets, which moved their registers by up to 6 ps on the
# thirteenth top run's first pass. The figures here are late arrivals, and
# the mean is over every register of clk, as sign-off's. The hold repair
# below sees the new clock.
# Sign-off judges the spread at each corner against that corner's mean. The
# thirteenth top run, judged on the slow corner alone, passed there and left
# 49.2 ps at TT and 49.5 ps at FF, so every figure below is the worst of the
# three corners. A pin property gives the latest arrival over all corners,
# which is the slow one, so each corner's arrival is read from its report.
set clock_pin_of [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set db_inst [[sta::sta_to_db_pin $pin] getInst]
  if { ![[$db_inst getMaster] isBlock] } {
    dict set clock_pin_of [$db_inst getName] $pin
  }
}
set port_pins [dict create]
set ends {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_property $path startpoint]
}
foreach pin $ends {
  if { [get_property $pin is_port] } {
    continue
  }
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if { [dict exists $clock_pin_of $name] } {
    dict set port_pins $name [dict get $clock_pin_of $name]
  }
}
set scenes [sta::scenes]
proc late_arrival { pin scene } {
  sta::redirect_string_begin
  sta::report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk \^\) r \S+:([-0-9.]+)} $text match late] } {
    error "final_eco: no rising arrival of clk at [get_full_name $pin] ($scene): $text"
  }
  return $late
}
proc clock_mean { } {
  global clock_pin_of scenes
  set means [dict create]
  foreach scene $scenes {
    set sum 0.0
    dict for {name pin} $clock_pin_of {
      set sum [expr { $sum + [late_arrival $pin $scene] }]
    }
    dict set means $scene [expr { $sum / [dict size $clock_pin_of] }]
  }
  return $means
}
# Errors of one register against each corner's mean, latest and earliest
proc pin_errors { pin } {
  global mean scenes
  set late -1e9
  set early 1e9
  foreach scene $scenes {
    set error [expr { [late_arrival $pin $scene] - [dict get $mean $scene] }]
    set late [expr { max($late, $error) }]
    set early [expr { min($early, $error) }]
  }
  return [list $late $early]
}
proc pin_error { pin } {
  lassign [pin_errors $pin] late early
  return [expr { max(abs($late), abs($early)) }]
}
proc port_spread { } {
  global port_pins
  set late -1e9
  set early 1e9
  set late_name ""
  set early_name ""
  set over 0
  dict for {name pin} $port_pins {
    lassign [pin_errors $pin] pin_late pin_early
    if { $pin_late > $late } {
      set late $pin_late
      set late_name $name
    }
    if { $pin_early < $early } {
      set early $pin_early
      set early_name $name
    }
    if { $pin_late > 47.0 || $pin_early < -47.0 } {
      incr over
    }
  }
  return [list $late $early $late_name $early_name $over]
}
proc clock_driver { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc load_slew { cell } {
  set worst 0.0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}
set faster {
  BUFx8_ASAP7_75t_L {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  BUFx10_ASAP7_75t_L {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  BUFx12_ASAP7_75t_L {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  BUFx12f_ASAP7_75t_L {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  BUFx16f_ASAP7_75t_L {BUFx24_ASAP7_75t_L}
}
set slower {
  BUFx8_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  BUFx10_ASAP7_75t_L {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  BUFx12_ASAP7_75t_L {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  BUFx12f_ASAP7_75t_L {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  BUFx16f_ASAP7_75t_L {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  BUFx24_ASAP7_75t_L {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set mean [clock_mean]
lassign [port_spread] late early late_name early_name over
set setup_start [sta::worst_slack_cmd max]
puts [format "final_eco: %d port registers of clk, mean %s ps, latest %+.1f ps (%s), earliest %+.1f ps (%s), %d over 47 ps" \
  [dict size $port_pins] [lmap value [dict values $mean] { format %.1f $value }] $late $late_name $early $early_name $over]

# Try each cell of a list on a buffer and keep the best, or none
# A cell counts when the register's error shrinks by 1 ps or more, the
# port registers stay inside the bounds given, setup does not get worse than
# at the start of the stage and the slew at the buffer's loads stays under
# 45 ps or under what it was.
proc try_cells { cell candidates pin_name late_bound early_bound } {
  global port_pins setup_start
  set pin [dict get $port_pins $pin_name]
  set master [get_property $cell ref_name]
  set best ""
  set best_error [expr { [pin_error $pin] - 1.0 }]
  set slew_bound [expr { max(45.0, [load_slew $cell]) }]
  foreach candidate $candidates {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    set error [pin_error $pin]
    if { $error < $best_error } {
      lassign [port_spread] trial_late trial_early
      if { $trial_late <= $late_bound && $trial_early >= $early_bound
           && [sta::worst_slack_cmd max] >= $setup_start && [load_slew $cell] <= $slew_bound } {
        set best $candidate
        set best_error $error
      }
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return $best
}

# Early registers first, each behind a clock buffer of its own
# A buffer beside the register adds about 15 ps; it stays where the register
# then lies within 36 ps of the mean and setup is no worse than at the start.
set chosen {}
set clock_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
dict for {name pin} $port_pins {
  lassign [pin_errors $pin] error_late error
  if { $error >= -40.0 } {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set db_inst [$db_pin getInst]
  lassign [$db_inst getLocation] x y
  set buffer_name final_clock_[llength $chosen]
  insert_buffer -buffer_cell $clock_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if { [llength $buffer] != 1 || [get_property $buffer ref_name] != [get_name $clock_cell] } {
    error "final_eco: no clock buffer found in front of $name"
  }
  set buffer_full_name [get_full_name $buffer]
  lassign [pin_errors $pin] new_late new_early
  set new_error [expr { abs($new_late) > abs($new_early) ? $new_late : $new_early }]
  set kept [expr { [pin_error $pin] <= 36.0 && [sta::worst_slack_cmd max] >= $setup_start }]
  puts [format "final_eco: %s %+.1f ps, behind a buffer %+.1f ps, %s" $name $error $new_error \
    [expr { $kept ? "kept" : "left out" }]]
  if { $kept } {
    lappend chosen [list $buffer_name [get_name $clock_cell] [$db_inst getName] [[$db_pin getMTerm] getName] $x $y]
  } else {
    remove_buffers $buffer
    if { [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]] == $buffer_full_name } {
      error "final_eco: clock buffer $buffer_full_name not removed"
    }
  }
}
set mean [clock_mean]
lassign [port_spread] late early late_name early_name over

# Then late registers, each time the latest, with stronger cells
set clock_changes {}
for { set round 0 } { $round < 24 && $late > 36.0 } { incr round } {
  set pin [dict get $port_pins $late_name]
  set best ""
  set best_late $late
  for { set level 0 } { $level < 4 } { incr level } {
    set cell [clock_driver $pin]
    if { $cell == "" } {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $pin] != 1 } {
      break
    }
    set master [get_property $cell ref_name]
    if { ![dict exists $faster $master] } {
      continue
    }
    set candidate [try_cells $cell [dict get $faster $master] $late_name $late [expr { min($early, -38.0) }]]
    if { $candidate != "" } {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set trial_late [lindex [port_spread] 0]
      if { $trial_late < $best_late } {
        set best [list $cell $candidate]
        set best_late $trial_late
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  if { $best == "" } {
    puts [format "final_eco: no stronger clock buffer brings %s (%+.1f ps) nearer the mean" $late_name $late]
    break
  }
  lassign $best cell candidate
  replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
  lappend clock_changes [list [[sta::sta_to_db_inst $cell] getName] $candidate]
  set mean [clock_mean]
  lassign [port_spread] late early late_name early_name over
  puts [format "final_eco: %s to %s, latest %+.1f ps, earliest %+.1f ps, %d over 47 ps" \
    [get_full_name $cell] $candidate $late $early $over]
}

set mean [clock_mean]
lassign [port_spread] late early late_name early_name over
puts [format "final_eco: %d clock buffers resized, port registers from %+.1f to %+.1f ps, %d over 47 ps" \
  [llength $clock_changes] $early $late $over]
set file [open $build/final_eco_clock.txt w]
foreach change $clock_changes {
  puts $file $change
}
close $file
report_slack clock_buffers_sized
report_worst_slack -min -digits 1

# Buffer the register clock pins whose slew is over the limit
# Two clock pins of the twelfth top run, each at the end of a long wire from
# a buffer that the resizer put on a clock net, read over 90 ps at TT
# against 60 ps. A small buffer beside the register takes the pin off the
# wire. It goes into the same list as the delay cells below.
set clock_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] < 55.0 } {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set db_inst [$db_pin getInst]
  if { [[$db_inst getMaster] isBlock] } {
    continue
  }
  lassign [$db_inst getLocation] x y
  set name final_clock_[llength $chosen]
  set before [get_property $pin slew_max]
  insert_buffer -buffer_cell $clock_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  puts [format "final_eco: clock pin %s buffered, slew %.1f ps to %.1f ps" [get_full_name $pin] $before [get_property $pin slew_max]]
  lappend chosen [list $name [get_name $clock_cell] [$db_inst getName] [[$db_pin getMTerm] getName] $x $y]
}

# Choose delay cells for the last hold endpoints
# This session only chooses: the cells are written to a list, and
# flow/scripts/final_eco_route.tcl adds them to the routed database read
# afresh, routes their nets and keeps every other wire. A detailed route
# that kept the other wires, run in this session after extraction and the
# trial cells, passed 700,000 markers in its first round, where the same
# route in a session of its own stays in the hundreds (thirteenth top run).
# Keeping the clock nets' wires keeps the clock that these cells are sized
# against, which the timing ECO's full reroute had moved by up to 24.5 ps at
# some leaves.
# An endpoint under 2 ps gets the smallest cell that brings it to 8 ps, as
# long as its setup slack stays above zero or above what it was, and none
# where even the smallest breaks that (its trial cell stays in this session
# only). Output ports are left, as in the timing ECO.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 5000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set hold_cells {}
foreach size {1 2 3 4} {
  lappend hold_cells [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_L] 0]
}
unset_dont_use $hold_cells
set hold_left {}
set hold_index 0
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if { [llength $pin] != 1 } {
    lappend hold_left $endpoint
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set db_inst [$db_pin getInst]
  set net [get_nets -of_objects $pin]
  set setup_floor [expr { min([get_property $pin slack_max], 0.0) }]
  lassign [$db_inst getLocation] x y
  set name final_hold_[incr hold_index]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -net $net -load_pins $pin \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if { [llength $buffer] != 1 || ![string match HB* [get_property $buffer ref_name]] } {
    error "final_eco: no delay cell found in front of $endpoint"
  }
  set kept ""
  foreach cell $hold_cells {
    replace_cell $buffer $cell
    if { [get_property $pin slack_max] < $setup_floor } {
      break
    }
    set kept $cell
    if { [get_property $pin slack_min] >= 8.0 } {
      break
    }
  }
  if { $kept == "" } {
    replace_cell $buffer [lindex $hold_cells 0]
    lappend hold_left $endpoint
    continue
  }
  replace_cell $buffer $kept
  if { [get_property $pin slack_min] < 8.0 } {
    lappend hold_left $endpoint
  }
  lappend chosen [list $name [get_name $kept] [$db_inst getName] [[$db_pin getMTerm] getName] $x $y]
}
set_dont_use $hold_cells
puts "final_eco: [llength $endpoints] hold endpoints, [llength $chosen] cells chosen in all, [llength $hold_left] endpoints left under 8 ps: [lrange $hold_left 0 19]"
report_slack hold_chosen
report_worst_slack -min -digits 1

set file [open $build/final_eco_cells.txt w]
foreach cell $chosen {
  puts $file $cell
}
close $file
