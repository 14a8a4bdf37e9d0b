# ECO on the routed database: high-fanout test nets and the last hold misses
# Runs with the slow and the fast corner loaded (CORNERS="SS FF").

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set_flow_dont_use
set block [ord::get_db_block]

# The DRC deck's V6 spacing (45 nm) for the router, as in the routing stage
foreach rule [[[ord::get_db_tech] findLayer V6] getTechLayerCutSpacingTableDefRules] {
  $rule setDefault [ord::microns_to_dbu 0.045]
}

# Let repair see the scan enable and the test mode
# The functional constraints hold both constant, so earlier repair left their
# nets (one load on every scan flop) unbuffered; sign-off checks their slew in
# every mode.
foreach port {scan_en test_mode} {
  if { [llength [get_ports -quiet $port]] > 0 } {
    unset_case_analysis [get_ports $port]
  }
}

# Repair the scan inputs of a partition against an earlier arrival than its
# budget: 20 ps before the constraints' 28.2 ps. The bank's ECO ended at +5.2 ps
# of hold on its own extraction, and sign-off read -11.5 ps at SS on the same
# path (scan_in[0] to its chain's first flop), whose register stood 63 ps after
# the budget's reference register. A chain's first flop may hang on any leaf of
# the tree, so these few paths take the margin; the other inputs keep theirs.
set scan_inputs [get_ports -quiet scan_in*]
if { $level != "seg_top" && [llength $scan_inputs] > 0 } {
  set_input_delay {*}[at_mean_arrival clk] -min 8.2 $scan_inputs
  puts "eco: [llength $scan_inputs] scan inputs repaired for hold against 8.2 ps"
}

# A first pass whose detailed routing was bounded short of clean
# (DROUTE_END_ITER) may skip the repairs with ECO_SKIP=1, since the router would
# only work on its markers again: the final files are then the routed
# database's own, and the run record says so. Instances and nets that repair
# named after a hierarchical name (clone_1_u_regs/...) are renamed first, since
# a parasitics reader takes the slash for a level of hierarchy; the parasitics
# are then extracted afresh.
proc rename_clones { block } {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^(clone|split|rebuffer|wire|hold)[^/]*_[^/]*/} $name] } {
      $inst rename [string map {/ _} $name]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [regexp {^(clonenet|split|net)[^/]*_[^/]*/} $name] } {
      $net rename [string map {/ _} $name]
      incr renamed
    }
  }
  return $renamed
}

if { [info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) == 1 } {
  set renamed [rename_clones $block]
  puts "eco: $renamed instances and nets renamed"
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
  report_slack final
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/eco_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    >> $build/eco_paths.rpt
  puts "eco: skipped by ECO_SKIP=1, final files written from the routed database"
  exit
}

# Time on the routed parasitics
# At the top, the clones that repair named after a hierarchical name cannot be
# named back from the routed parasitics: in the eighth top run, reading them
# left the clones' nets unannotated (STA-1648 and STA-1650 on clone_1_u_regs/).
# The top renames them, extracts afresh, as the routed stage did, and reads
# the written file back: timed in the session that extracted them, the same
# parasitics read +70.4 ps where the file read back gave -329.9 ps (eighth top
# run). A partition reads the routed stage's file.
set parasitics $build/route.spef
if { $level == "seg_top" } {
  puts "eco: [rename_clones $block] instances and nets renamed"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics $build/eco_start.spef
  write_spef $parasitics
}
foreach corner_name {slow fast} {
  read_spef -corner $corner_name $parasitics
}
report_slack eco_start
report_worst_slack -min -digits 1


# Note every cell's place, to find what the repairs move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The top's port registers are not moved here. A pass that brought them back
# to the mean on the extracted clock (one buffer per group, hung on a tap of
# the tree; the ninth run's ECO trial) loaded upper nets of the tree: the
# west column's registers came out up to 1,468 ps late (from 980 ps), and the
# top's registers' latency spread from 47.8 to 114.6 ps (one standard
# deviation) on the final extraction.

# Repair on the incremental global route
# Repair must see the wires of the nets that it changes: on extracted
# parasitics alone, where changed nets have none (EST-0027), the ninth run's
# ECO trial buffered a long net of the segmenter with a BUFx2 that came out at
# 119 fF and 1,014 ps.
estimate_parasitics -global_routing
# Slew and capacitance are repaired with 20% of margin: the incremental global
# route reads slews about 10% below the final extraction, and the bank's
# sram_addr[4] net, repaired to 288 ps here with 10%, came out at 320.05 ps
# on the final parasitics (limit 320 ps, flow at 447bf43)
repair_design -slew_margin 20 -cap_margin 20
# At the top, setup repair is bounded as in the clock-tree stage (300 moves
# unless TOP_CTS_REPAIR_MOVES says otherwise)
set top_moves [expr { [info exists ::env(TOP_CTS_REPAIR_MOVES)] ? $::env(TOP_CTS_REPAIR_MOVES) : 300 }]
# At the top, setup repair keeps every buffer: in the eighth top run, removing
# one on the incremental global route stopped the stage (GRT-0013, a net not
# present in the router's structures when merged with its neighbour).
set effort [expr { $level == "seg_top" ? [list -repair_tns 100 -max_iterations $top_moves -skip_buffer_removal] : {-repair_tns 100} }]
repair_timing -setup -setup_margin 5 {*}$effort
# At the top, hold repair may use the kit's delay cells, as in the clock-tree
# stage
set hold_cells [expr { $level == "seg_top" ? [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_L}] : {} }]
if { [llength $hold_cells] > 0 } {
  unset_dont_use $hold_cells
}
# A partition keeps 10 ps of hold on its own extraction: sign-off read the
# bank's worst hold 7.8 ps below the flow's figure after an ECO with 5 ps
# (-2.8 ps on a scan shift path, at the flow's commit 8b90252)
set hold_margin [expr { $level == "seg_top" ? 5 : 10 }]
# At the top, hold repair keeps every setup slack, as in the clock-tree and
# global-route stages: with setup violations allowed, the ECO on the ninth
# run's routed database went from -59.2 ps after setup repair to -226.6 ps on
# the final extraction, six HB4xp67 cells on the worst path (the context
# unit's dest to hq_bytes). Hold misses that it leaves stay listed.
set hold_setup [expr { $level == "seg_top" ? {} : {-allow_setup_violations} }]
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup -max_buffer_percent 20
if { [llength $hold_cells] > 0 } {
  set_dont_use $hold_cells
}

# At the top, one tie cell per load: synthesis left constant inputs of the
# merge and the join on single tie cells (552 loads on one TIELO in the ninth
# top run, 1,216 pins over the slew limit at sign-off), and repair leaves
# constant nets alone. The ties come after repair, as the port buffers below,
# since the incremental global route has no route for their nets (EST-0005).
if { $level == "seg_top" } {
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    lassign [split $tie /] cell pin
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
  }
}

# Buffer the input ports that reach logic directly
# The scan inputs had no loads when the ports were buffered at placement, so a
# chain's first flop hangs on its port unless hold repair put a buffer there.
# The scan enable and the test mode are held in every mode and left as nets.
# The buffers come after repair, since the incremental global route has no
# route for their nets yet (EST-0005); each adds delay to a hold path only.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2.0]
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"
       || [$bterm getName] in {scan_en test_mode} } {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
  incr port_index
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer_$port_index -net_name port_net_$port_index \
    -location [list [microns $x] [microns $y]]
  puts "eco: port [$bterm getName] buffered"
}

# Legalize the new and resized cells only
# At the top, every cell that keeps its place and its master is locked. A
# resized cell stays free: it may have grown into its neighbour, and locked it
# would stay there. Up to the ninth top run every old cell was locked, resized
# ones too, and the router's first round on the ECO found over two million
# markers. The partitions, signed off with every old cell locked, keep that.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
       && ($level != "seg_top" || [dict get $before $name] == [list {*}[$inst getLocation] [[$inst getMaster] getName]]) } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Overlapping or unplaced cells would leave the router shorts it cannot mend
check_placement -verbose

# Reroute every net of a new, moved or resized cell, and of its neighbours
# A new cell can take the only access point of a neighbour's pin, and the
# router then stops on that pin (DRT-1231) if the neighbour's old wire stays.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  lappend changed $inst
}
set bin_size [ord::microns_to_dbu 2.0]
set bins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr { [$box xMin] / $bin_size }] [expr { [$box yMin] / $bin_size }]" $inst
}
set halo [ord::microns_to_dbu 1.0]
set halo_y $halo
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set column [expr { [$box xMin] / $bin_size }]
  set row [expr { [$box yMin] / $bin_size }]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }] [expr { $row + $dy }]"
      if { ![dict exists $bins $key] } {
        continue
      }
      foreach other [dict get $bins $key] {
        set other_box [$other getBBox]
        if { [$other_box xMax] + $halo >= [$box xMin] && [$other_box xMin] - $halo <= [$box xMax]
             && [$other_box yMax] + $halo_y >= [$box yMin] && [$other_box yMin] - $halo_y <= [$box yMax] } {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
# A neighbour's clock net stays as routed
set touched [dict create]
foreach name [dict keys $neighbours] {
  if { [lsearch -exact $changed [dict get $neighbours $name]] >= 0 } {
    dict unset neighbours $name
  }
}
foreach inst [concat $changed [dict values $neighbours]] {
  set neighbour [dict exists $neighbours [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || ($neighbour && [$net getSigType] == "CLOCK") } {
      continue
    }
    dict set touched [$net getName] $net
  }
}
puts "eco: [llength $changed] cells new, moved or resized, [dict size $neighbours] cells beside them"
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" } {
    dict set touched [$net getName] $net
  }
}
# Reroute the nets of the routing stage's markers as well
if { [file exists $build/route_drc.rpt] } {
  set file [open $build/route_drc.rpt]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# At the top, every net is routed again from the incremental global route's
# guides. Rerouting only the changed cells' nets and their neighbours' did not
# converge there: with a 1 um halo (45,355 nets, eighth top run), with the
# abutting cells of the same row (12,501 nets, ninth top run), and with the
# resized cells left free to move (12,475 nets), the router's first round
# passed 500,000 markers at a fifth of the die. Its cause was not found. The
# whole routing stage from global routing took 35 minutes on 14 threads.
if { $level == "seg_top" } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion
connect_supplies
# A first pass may bound the rounds (DROUTE_END_ITER), as in the routing stage;
# its run record then says so
set end_iteration 30
if { [info exists ::env(DROUTE_END_ITER)] } {
  set end_iteration $::env(DROUTE_END_ITER)
  puts "eco: detailed routing bounded to $end_iteration rounds by DROUTE_END_ITER"
}
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $end_iteration -drc_report_iter_step 1 -verbose 1

# Fill again, as the routing stage does
set fillers {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# The top names its new clones as it named the others
if { $level == "seg_top" } {
  puts "eco: [rename_clones $block] instances and nets renamed"
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Timing on extracted parasitics, as a flow figure
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_slack final
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build/eco_paths.rpt
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations left, listed in $build/eco_drc.rpt"
