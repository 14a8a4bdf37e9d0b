# Clock tree, then setup and hold repair with propagated clocks
# Runs with the slow and the fast corner loaded (CORNERS="SS FF"), so that hold
# is repaired at the fast corner and setup at the slow one.

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/scan_stitch.odb
source flow/scripts/timing.tcl
set_flow_dont_use
set block [ord::get_db_block]

# Clock wires go on M5 and above; estimate them there, not at the platform's
# default of 51 ohm per um
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. They are hung on the register tree afterwards.
# The clock network is known once the timer has run
sta::worst_slack_cmd max
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if { $net == "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
      continue
    }
    if { [sta::is_clock [get_pins [$inst getName]/[$mterm getName]]] } {
      lappend detached [list $inst [$mterm getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $detached] macro clock pins taken off the tree"

# Build the tree from LVT buffers
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Give each macro clock pin a buffer of its own, hung where its clock arrives
# at the right time
# A macro's pin should see the clock at the registers' mean latency less the
# macro's own insertion delay: nothing for an SRAM, the partition's register
# latency (from its views) for a partition. The buffer sits beside the pin and
# hangs on the output of the tree buffer whose latency, plus the new buffer and
# the wire to it, comes nearest that target, with a short branch preferred: a
# long one loads an upper net of the tree and delays its registers. Latencies
# are at the slow corner. In the bank they came 30 to 45 ps after their target,
# still before the registers. A second pass that hung them again on upper
# nets of the tree reached the target, but the load it added there delayed
# the registers, and hold repair took 2,435 buffers instead of 2,175.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_buffers { net_name } {
  set block [ord::get_db_block]
  set found {}
  set todo [list [$block findNet $net_name]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
           || [string match macro_clkbuf* [$inst getName]] || [string match port_clkbuf* [$inst getName]] } {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if { $out_net != "NULL" } {
        lappend found $inst
        lappend todo $out_net
      }
    }
  }
  return $found
}

proc slow_latency { pin_name } {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      if { [string match slow* $corner] || [dict size $corners] == 1 } {
        return [expr { 1e12 * $seconds }]
      }
    }
  }
  return ""
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set root_net_name [get_name [lindex [get_property [get_clocks clk] sources] 0]]

# The registers' mean latency at the slow corner
lassign [::clock_arrival::measure clk] clock_name register_pins means
set register_mean ""
dict for {corner seconds} $means {
  if { [string match slow* $corner] || [dict size $means] == 1 } {
    set register_mean [expr { 1e12 * $seconds }]
  }
}
puts [format "cts: registers' mean latency %.1f ps at the slow corner" $register_mean]

# The new buffer and a short wire to the pin, at the slow corner
set buffer_delay 25.0
# Wire delay of the branch to the new buffer, in ps per um
set wire_delay 0.4
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# An SRAM's inputs need 50 ps of hold at every corner (the kit's views), which
# cost about 1,100 hold buffers in the bank with its clock at the registers'
# mean. Its clock comes 60 ps earlier instead: its input paths start at
# registers with hundreds of ps of setup slack, and its read paths gain.
set sram_lead 60.0
set index 0
set hung {}
foreach entry $detached {
  lassign $entry inst pin net_name
  set master_name [[$inst getMaster] getName]
  set own 0.0
  if { $master_name in $partitions } {
    set file [open build/$master_name/${master_name}_slow.insertion]
    set own [string trim [read $file]]
    close $file
  }
  set target [expr { $register_mean - $own }]
  if { $master_name ni $partitions } {
    set target [expr { $target - $sram_lead }]
  }
  set iterm [$inst findITerm $pin]
  lassign [box_center [$iterm getBBox]] x y
  set best ""
  set best_cost 0
  foreach candidate [tree_buffers $net_name] {
    set latency [slow_latency [$candidate getName]/Y]
    if { $latency == "" } {
      continue
    }
    lassign [box_center [$candidate getBBox]] cx cy
    set distance [microns [expr { abs($cx - $x) + abs($cy - $y) }]]
    set estimate [expr { $latency + $buffer_delay + $wire_delay * $distance }]
    set cost [expr { abs($estimate - $target) + 0.5 * $distance }]
    if { $best == "" || $cost < $best_cost } {
      set best $candidate
      set best_cost $cost
    }
  }
  # A clock that the tree builder left unbuffered feeds the buffer directly
  if { $best == "" } {
    set feed [$block findNet $net_name]
    set feed_name $net_name
  } else {
    set feed [[$best findITerm Y] getNet]
    set feed_name [$best getName]
  }
  set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, outside the macro; legalization moves it into a row
  set macro_box [$inst getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if { $x <= [$macro_box xMin] + $gap } {
    set bx [expr { [$macro_box xMin] - 2 * $gap }]
  } elseif { $x >= [$macro_box xMax] - $gap } {
    set bx [expr { [$macro_box xMax] + $gap }]
  } else {
    set bx $x
  }
  if { $y <= [$macro_box yMin] + $gap } {
    set by [expr { [$macro_box yMin] - 2 * $gap }]
  } elseif { $y >= [$macro_box yMax] - $gap } {
    set by [expr { [$macro_box yMax] + $gap }]
  } else {
    set by $y
  }
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend hung [list [$inst getName]/$pin $target $buffer]
  puts [format "cts: %s/%s on macro_clkbuf_%d after %s, target %.1f ps" [$inst getName] $pin \
    $index $feed_name $target]
  incr index
}
connect_supplies

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {500 400}
estimate_parasitics -placement


# Balance the clock gates' branches
# The tree builder balances a clock gate's input against the registers, not the
# branch below the gate, so a gate with a deep or loaded branch clocks its
# registers late, and a shallow one early. A gate whose registers' mean latency
# is more than 10 ps from the mean of the registers on the free tree is hung
# again on the output of the tree buffer that brings that mean nearest the free
# tree's: the buffer's latency, the wire to the gate (0.4 ps per um) and the
# gate's own branch below its clock pin, with 0.1 ps per um of wire charged
# against long branches. Only gates fed by buffers alone move, so that a gate
# behind another gate keeps its enable. Up to three rounds, measured again
# after each.

proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return "NULL"
}

proc gate_of_register { pin } {
  return [gate_of_iterm [sta::sta_to_db_pin $pin]]
}

proc gate_of_iterm { iterm } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set driver [clock_driver $iterm]
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    set iterm [$driver findITerm A]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

proc slow_seconds { corners } {
  dict for {corner seconds} $corners {
    if { [string match slow* $corner] || [dict size $corners] == 1 } {
      return $seconds
    }
  }
}

# A gate fed through buffers alone from the clock's root net
proc gate_on_free_tree { gate } {
  set iterm [$gate findITerm CLK]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [clock_driver $iterm]
    if { $driver == "NULL" } {
      return 1
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

for { set round 0 } { $round < 3 } { incr round } {
  set all {}
  set by_gate [dict create]
  set ungated {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if { $clock != "clk" } {
      continue
    }
    dict for {pin corners} $pins {
      set latency [expr { 1e12 * [slow_seconds $corners] }]
      lappend all $latency
      set gate [gate_of_register $pin]
      if { $gate != "" } {
        dict lappend by_gate $gate $latency
      } else {
        lappend ungated $latency
      }
    }
  }
  if { [llength $all] == 0 } {
    break
  }
  # Measure against the registers on the free tree where there are enough of
  # them, since a large gate pulls the mean of all towards itself
  if { [llength $ungated] >= [llength $all] / 10 } {
    set mean [expr { [tcl::mathop::+ {*}$ungated] / [llength $ungated] }]
  } else {
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  }
  # The taps: every buffer of the tree with its output latency and place
  set taps {}
  foreach candidate [tree_buffers $root_net_name] {
    set latency [slow_latency [$candidate getName]/Y]
    if { $latency != "" } {
      lappend taps [list $candidate $latency {*}[box_center [$candidate getBBox]]]
    }
  }
  set moved 0
  dict for {gate latencies} $by_gate {
    set gate_mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
    set error [expr { $gate_mean - $mean }]
    if { abs($error) <= 10.0 || ![gate_on_free_tree $gate] } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set pin_latency [slow_latency [$gate getName]/CLK]
    if { $pin_latency == "" } {
      continue
    }
    # The latency that the gate's clock pin needs
    set wanted [expr { $pin_latency - $error }]
    lassign [box_center [$gate getBBox]] x y
    set best ""
    set best_cost 0
    set best_estimate 0
    foreach tap $taps {
      lassign $tap candidate latency cx cy
      set distance [microns [expr { abs($cx - $x) + abs($cy - $y) }]]
      set estimate [expr { $latency + $wire_delay * $distance }]
      set cost [expr { abs($estimate - $wanted) + 0.1 * $distance }]
      if { $best == "" || $cost < $best_cost } {
        set best $candidate
        set best_cost $cost
        set best_estimate $estimate
      }
    }
    if { $best == "" } {
      continue
    }
    set new_error [expr { $best_estimate - $wanted }]
    set feed [[$best findITerm Y] getNet]
    if { abs($new_error) >= abs($error) - 5.0 || [$clock_pin getNet] == $feed } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    incr moved
    puts [format "cts: clock gate %s, %d registers %+.1f ps from the mean, hung on %s (expected %+.1f ps)" \
      [$gate getName] [llength $latencies] $error [$best getName] $new_error]
  }
  puts "cts: round $round of gate balancing moved $moved gates"
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Port budgets now count from the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack cts

# Hang a macro's clock buffer again where its pin missed the target
# The first choice estimates the branch at 0.4 ps per um of wire; in the sixth
# top run u_bank2's buffer hung on a repair buffer of the clock net 67 ps late
# (494.9 ps against 427.5). A pin more than 15 ps from its target moves to the
# tap whose latency, plus the branch as measured now (its buffer, and its wire
# at the delay per um that this branch showed), comes nearest the target. Up to
# two rounds, measured again after each; a move must gain at least 5 ps. The
# partitions, signed off on the first choice, keep it. The pass measures after
# the constraints are read again with the tree built, as the final figures
# below are: in the seventh top run it ran before that, saw every pin within
# 15 ps and moved nothing, while the final figures put u_bank1 and u_bank3
# 23 ps late.
set macro_rounds [expr { $level == "seg_top" ? 2 : 0 }]
for { set round 0 } { $round < $macro_rounds } { incr round } {
  # Arrivals are read from the timing graph, which a new estimate of the
  # parasitics leaves stale until the next timing update: up to the ninth top
  # run every macro clock pin read "no clock arrival" after the first round
  sta::worst_slack_cmd max
  set taps {}
  foreach candidate [tree_buffers $root_net_name] {
    set latency [slow_latency [$candidate getName]/Y]
    if { $latency != "" } {
      lappend taps [list $candidate $latency {*}[box_center [$candidate getBBox]]]
    }
  }
  set moved 0
  foreach entry $hung {
    lassign $entry pin_name target buffer
    set latency [slow_latency $pin_name]
    if { $latency == "" } {
      puts "cts: $pin_name has no clock arrival, left where it hangs"
      continue
    }
    set error [expr { $latency - $target }]
    if { abs($error) <= 15.0 } {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set feed_latency ""
    set feed_box ""
    foreach iterm [$feed getITerms] {
      if { [$iterm isOutputSignal] } {
        set feed_latency [slow_latency [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set feed_box [[$iterm getInst] getBBox]
      }
    }
    if { $feed_latency == "" } {
      continue
    }
    lassign [box_center [$buffer getBBox]] x y
    lassign [box_center $feed_box] fx fy
    set old_distance [microns [expr { abs($fx - $x) + abs($fy - $y) }]]
    set branch [expr { $latency - $feed_latency }]
    set per_um [expr { $old_distance > 10.0 ? max(0.1, ($branch - $buffer_delay) / $old_distance) : $wire_delay }]
    set best ""
    set best_cost 0
    set best_estimate 0
    foreach tap $taps {
      lassign $tap candidate tap_latency cx cy
      set distance [microns [expr { abs($cx - $x) + abs($cy - $y) }]]
      set estimate [expr { $tap_latency + $buffer_delay + $per_um * $distance }]
      set cost [expr { abs($estimate - $target) + 0.1 * $distance }]
      if { $best == "" || $cost < $best_cost } {
        set best $candidate
        set best_cost $cost
        set best_estimate $estimate
      }
    }
    if { $best == "" } {
      continue
    }
    set new_feed [[$best findITerm Y] getNet]
    set new_error [expr { $best_estimate - $target }]
    if { $new_feed == $feed || abs($new_error) >= abs($error) - 5.0 } {
      continue
    }
    $input disconnect
    $input connect $new_feed
    incr moved
    puts [format "cts: %s %+.1f ps from its target, hung on %s (expected %+.1f ps)" \
      $pin_name $error [$best getName] $new_error]
  }
  puts "cts: round $round of macro clock balancing moved $moved buffers"
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

sta::worst_slack_cmd max
foreach entry $hung {
  lassign $entry pin_name target buffer
  set latency [slow_latency $pin_name]
  if { $latency == "" } {
    puts [format "cts: %s has no clock arrival, target %.1f ps" $pin_name $target]
  } else {
    puts [format "cts: %s latency %.1f ps, target %.1f ps" $pin_name $latency $target]
  }
}
# Bring the top's port registers to the registers' mean latency
# Sign-off holds every register on a port path within 5% of the period of the
# clock's mean arrival at its registers (47.1 ps for clk). In the seventh top
# run 171 of 932 were over, the egress payload registers at the east edge up
# to 99 ps after the mean (u_merge/eg_payload[368]: 875.4 ps against 776.1 ps).
# A port register is a startpoint of a path to an output or an endpoint of a
# path from an input, as the constraints time them in this mode. Those more
# than 25 ps from the mean of clk's registers, and not behind a clock gate,
# move in groups, one for each net that clocks them, onto a new buffer at the
# group's centre, hung on the tree buffer whose latency, plus the new buffer
# (25 ps) and its wire (0.4 ps per um), comes nearest the mean, with 0.1 ps
# per um charged against long branches. A second round hangs a group's buffer
# again where the group's mean still misses by more than 15 ps. The partitions
# pass this check unaided and keep their trees.
# A register's clock pin as the database names it
proc db_pin_name { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc port_register_clock_pins { clock_name } {
  set found [dict create]
  set ends {}
  set inputs [all_inputs -no_clocks]
  if { [llength $inputs] > 0 } {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    if { [get_property $pin is_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
      continue
    }
    dict set found [$inst getName]/CLK $clock_iterm
  }
  return $found
}

set port_rounds [expr { $level == "seg_top" ? 2 : 0 }]
set port_margin 25.0
set port_index 0
set port_buffers {}
for { set round 0 } { $round < $port_rounds } { incr round } {
  set latency_of [dict create]
  set all {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if { $clock != "clk" } {
      continue
    }
    dict for {pin corners} $pins {
      set latency [expr { 1e12 * [slow_seconds $corners] }]
      dict set latency_of [db_pin_name $pin] $latency
      lappend all $latency
    }
  }
  if { [llength $all] == 0 } {
    puts "cts: no register latencies of clk, port registers not balanced"
    break
  }
  set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  set ports [port_register_clock_pins clk]
  set over 0
  set worst 0.0
  set by_net [dict create]
  set gated 0
  dict for {pin_name iterm} $ports {
    if { ![dict exists $latency_of $pin_name] } {
      continue
    }
    set error [expr { [dict get $latency_of $pin_name] - $mean }]
    if { abs($error) > abs($worst) } {
      set worst $error
    }
    if { abs($error) > 47.0 } {
      incr over
    }
    if { abs($error) <= $port_margin } {
      continue
    }
    if { [gate_of_iterm $iterm] != "" } {
      incr gated
      continue
    }
    set net [$iterm getNet]
    dict lappend by_net [list [$net getName] [expr { $error > 0 }]] [list $iterm $error]
  }
  puts [format "cts: round %d, %d port registers of clk, mean %.1f ps, worst %+.1f ps, %d over 47 ps, %d gated left" \
    $round [dict size $ports] $mean $worst $over $gated]
  set taps {}
  foreach candidate [tree_buffers $root_net_name] {
    set latency [slow_latency [$candidate getName]/Y]
    if { $latency != "" } {
      lappend taps [list $candidate $latency {*}[box_center [$candidate getBBox]]]
    }
  }
  set moved 0
  if { $round == 0 } {
    # New buffers for the groups
    dict for {key members} $by_net {
      set sx 0
      set sy 0
      set errors {}
      foreach member $members {
        lassign $member iterm error
        lassign [box_center [[$iterm getInst] getBBox]] mx my
        incr sx $mx
        incr sy $my
        lappend errors $error
      }
      set count [llength $members]
      set x [expr { $sx / $count }]
      set y [expr { $sy / $count }]
      set group_error [expr { [tcl::mathop::+ {*}$errors] / $count }]
      set best ""
      set best_cost 0
      set best_estimate 0
      foreach tap $taps {
        lassign $tap candidate latency cx cy
        set distance [microns [expr { abs($cx - $x) + abs($cy - $y) }]]
        set estimate [expr { $latency + $buffer_delay + $wire_delay * $distance }]
        set cost [expr { abs($estimate - $mean) + 0.1 * $distance }]
        if { $best == "" || $cost < $best_cost } {
          set best $candidate
          set best_cost $cost
          set best_estimate $estimate
        }
      }
      if { $best == "" || abs($best_estimate - $mean) >= abs($group_error) - 10.0 } {
        continue
      }
      set buffer [odb::dbInst_create $block $macro_buffer port_clkbuf_$port_index]
      set net [odb::dbNet_create $block port_clknet_$port_index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$best findITerm Y] getNet]
      [$buffer findITerm Y] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend port_buffers $buffer
      puts [format "cts: %d port registers on %s, %+.1f ps from the mean, on port_clkbuf_%d after %s (expected %+.1f ps)" \
        $count [lindex $key 0] $group_error $port_index [$best getName] [expr { $best_estimate - $mean }]]
      incr port_index
      incr moved
    }
    if { $moved > 0 } {
      connect_supplies
      detailed_placement -max_displacement {500 400}
    }
  } else {
    # Hang a group's buffer again where the group still misses
    foreach buffer $port_buffers {
      set net [[$buffer findITerm Y] getNet]
      set errors {}
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] && [dict exists $latency_of $name] } {
          lappend errors [expr { [dict get $latency_of $name] - $mean }]
        }
      }
      if { [llength $errors] == 0 } {
        continue
      }
      set error [expr { [tcl::mathop::+ {*}$errors] / [llength $errors] }]
      if { abs($error) <= 15.0 } {
        continue
      }
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set feed_latency ""
      set feed_box ""
      foreach iterm [$feed getITerms] {
        if { [$iterm isOutputSignal] } {
          set feed_latency [slow_latency [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set feed_box [[$iterm getInst] getBBox]
        }
      }
      if { $feed_latency == "" } {
        continue
      }
      lassign [box_center [$buffer getBBox]] x y
      lassign [box_center $feed_box] fx fy
      set old_distance [microns [expr { abs($fx - $x) + abs($fy - $y) }]]
      # What the group's branch took, measured: the buffer, its wire and its own net
      set branch [expr { $mean + $error - $feed_latency }]
      set per_um [expr { $old_distance > 10.0 ? max(0.1, ($branch - $buffer_delay) / $old_distance) : $wire_delay }]
      set best ""
      set best_cost 0
      set best_estimate 0
      foreach tap $taps {
        lassign $tap candidate tap_latency cx cy
        set distance [microns [expr { abs($cx - $x) + abs($cy - $y) }]]
        set estimate [expr { $tap_latency + $buffer_delay + $per_um * $distance }]
        set cost [expr { abs($estimate - $mean) + 0.1 * $distance }]
        if { $best == "" || $cost < $best_cost } {
          set best $candidate
          set best_cost $cost
          set best_estimate $estimate
        }
      }
      if { $best == "" } {
        continue
      }
      set new_feed [[$best findITerm Y] getNet]
      set new_error [expr { $best_estimate - $mean }]
      if { $new_feed == $feed || abs($new_error) >= abs($error) - 5.0 } {
        continue
      }
      $input disconnect
      $input connect $new_feed
      incr moved
      puts [format "cts: %s's registers %+.1f ps from the mean, hung on %s (expected %+.1f ps)" \
        [$buffer getName] $error [$best getName] $new_error]
    }
  }
  puts "cts: round $round of port register balancing moved $moved groups"
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}
if { $port_rounds > 0 } {
  # The figures after the last round
  set all {}
  set latency_of [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    if { $clock == "clk" } {
      dict for {pin corners} $pins {
        set latency [expr { 1e12 * [slow_seconds $corners] }]
        dict set latency_of [db_pin_name $pin] $latency
        lappend all $latency
      }
    }
  }
  if { [llength $all] > 0 } {
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {pin_name iterm} [port_register_clock_pins clk] {
      if { [dict exists $latency_of $pin_name] } {
        set error [expr { [dict get $latency_of $pin_name] - $mean }]
        if { abs($error) > 47.0 } {
          incr over
        }
        if { abs($error) > abs($worst) } {
          set worst $error
          set worst_pin $pin_name
        }
      }
    }
    puts [format "cts: port registers after balancing: worst %+.1f ps (%s), %d over 47 ps, mean %.1f ps" \
      $worst $worst_pin $over $mean]
  }
}

report_worst_slack -min -digits 1
puts "cts: [sta::endpoint_violation_count min] hold endpoints violated before repair"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} > $build/cts_hold_before.rpt

# Delay the other clocks' trees to the main clock's latency
# axi_clk is divided from the source of clk outside, with rising edges aligned,
# and every path between the two is timed; its small tree would otherwise
# arrive hundreds of ps before clk's. A chain of buffers goes between its port
# and its tree, a buffer for every 20 ps short at first, then for the delay
# that each buffer was measured to add. A chain that overshoots by more than
# half a buffer loses buffers from its end. Measured again after each round.
proc clock_mean { name } {
  set all [::clock_arrival::latencies]
  if { ![dict exists $all $name] } {
    return ""
  }
  set values {}
  dict for {pin corners} [dict get $all $name] {
    lappend values [expr { 1e12 * [slow_seconds $corners] }]
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Take the last buffer off a chain: its loads go back to its input net
proc chain_remove_last { chain_name } {
  upvar $chain_name chain
  set buffer [lindex $chain end]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  set chain [lrange $chain 0 end-1]
}

set main_mean [clock_mean clk]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { $name == "clk" } {
    continue
  }
  set port [lindex [get_property $clock sources] 0]
  set port_net [$block findNet [get_name $port]]
  set bterm [$block findBTerm [get_name $port]]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { [$pin_box yMin] - [ord::microns_to_dbu 3.0] }]
  set chain {}
  set per_buffer 20.0
  set last_short ""
  set last_count 0
  for { set round 0 } { $round < 6 } { incr round } {
    set short [expr { $main_mean - [clock_mean $name] }]
    if { $last_short != "" && [llength $chain] != $last_count } {
      set per_buffer [expr { max(5.0, ($last_short - $short) / ([llength $chain] - $last_count)) }]
    }
    set change [expr { int(round($short / $per_buffer)) }]
    if { $change < 0 } {
      set change [expr { max($change, -[llength $chain]) }]
    }
    puts [format "cts: %s arrives %.1f ps before clk with %d buffers (%.1f ps each), %+d buffers" \
      $name $short [llength $chain] $per_buffer $change]
    if { $change == 0 } {
      break
    }
    set last_short $short
    set last_count [llength $chain]
    for { set i 0 } { $i < $change } { incr i } {
      set index [llength $chain]
      set buffer [odb::dbInst_create $block $chain_master ${name}_delay_$index]
      set net [odb::dbNet_create $block ${name}_delayed_$index]
      $net setSigType CLOCK
      # Move the port net's loads behind the new buffer
      foreach iterm [$port_net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
    }
    for { set i 0 } { $i > $change } { incr i -1 } {
      # The buffer next to the port is the last one made; its loads go back
      # to the port net
      chain_remove_last chain
    }
    connect_supplies
    detailed_placement -max_displacement {500 400}
    estimate_parasitics -placement
  }
}

write_db $build/cts_tree.odb

# Repair slew and capacitance that the tree left, then setup, then hold
# At the top, setup repair works on every failing endpoint for a bounded number
# of moves, as in the place stage.
repair_design -slew_margin 10 -cap_margin 10
# At the top, 1,000 moves had not finished after 25 minutes: the bound is 300
# unless TOP_CTS_REPAIR_MOVES says otherwise, and what is left goes to the ECO
# stage on the routed database.
set top_moves [expr { [info exists ::env(TOP_CTS_REPAIR_MOVES)] ? $::env(TOP_CTS_REPAIR_MOVES) : 300 }]
set effort [expr { $level == "seg_top" ? [list -repair_tns 100 -max_iterations $top_moves] : {-repair_tns 100} }]
repair_timing -setup -setup_margin 5 {*}$effort
# At the top, hold repair may use the kit's delay cells (HB1xp67 to HB4xp67,
# LVT), which the flow otherwise keeps out with every *xp* cell. In the third
# top run, plain buffers took 15,567 cells for 5,824 endpoints (2,102 scan
# inputs at 28 ps short on average, 1,160 ingress port registers at 40 ps),
# and the east column could not be routed with them.
set hold_cells [expr { $level == "seg_top" ? [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_L}] : {} }]
if { [llength $hold_cells] > 0 } {
  unset_dont_use $hold_cells
}
# At the top, hold repair keeps every setup slack: in the fourth top run, with
# setup violations allowed, it put HB4xp67 cells of 70 to 106 ps on segments
# shared with long paths and took setup from -11.6 ps to -228.2 ps. Hold
# misses that it leaves go to the ECO stage.
set allow_setup [expr { $level == "seg_top" ? {} : {-allow_setup_violations} }]
repair_timing -hold -hold_margin 5 {*}$allow_setup -max_buffer_percent 60
if { [llength $hold_cells] > 0 } {
  set_dont_use $hold_cells
}
detailed_placement -max_displacement {500 400}
optimize_mirroring
estimate_parasitics -placement
report_slack cts_repaired
report_worst_slack -min -digits 1
connect_supplies
check_placement -verbose

# Insertion delay and skew of this level's registers
report_clock_skew -digits 1 > $build/cts_skew.rpt
report_clock_latency -digits 1 >> $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/cts_paths.rpt

write_db $build/cts.odb
