# Static IR drop of the top level, each hardened block's current fed along its supply pins
#
# Environment:
#   IR_ODB          routed top database (default build/seg_top/final.odb)
#   IR_POWER        per-instance power table of the top
#                   (default build/signoff/seg_top/power/instances.tsv)
#   IR_BLOCK_RECORD the partitions' signed-off figures (default runs/signoff.csv),
#                   whose power_mw a block takes where the top's table gives it none
#   IR_LIMIT_PCT    limit on the worst drop, in percent of the supply (default 2.5)
#   IR_OUT          folder for the solver's voltage files (default build/checks)
#   IR_BAD_INPUT    "stacks:<instance>" deletes the top's via stacks over that block
#                   in memory before solving, to show that the check fails

set supply_v 0.7
set nets {VDD VSS}
set table_columns {instance cell internal_w switching_w leakage_w total_w}

# Sheet resistance (ohm per square) and resistance of one cut (ohm): the ASAP7
# kit's extraction rules' values. The database's technology has none for M8,
# M9 and V9, which carry the top's supply, so all layers are set from one source.
set layer_res {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}

proc env_or {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "ir-top: $text"
}

proc um {dbu} {
  return [expr { $dbu / double($::dbu_per_um) }]
}

# Read a per-instance power table into a dict instance -> {cell total_w}.
# Every line must hold every column, each power a number that is not negative
# and the total the sum of its parts, so a changed format stops the check.
proc read_power_table {path} {
  if { ![file readable $path] } {
    error "cannot read the power table $path"
  }
  set f [open $path r]
  set header [gets $f]
  set columns [split $header "\t"]
  if { $columns ne $::table_columns } {
    close $f
    error "$path: header is \"[join $columns { }]\", expected \"[join $::table_columns { }]\""
  }
  set rows [dict create]
  set line_no 1
  while { [gets $f line] >= 0 } {
    incr line_no
    set fields [split $line "\t"]
    if { [llength $fields] != [llength $columns] } {
      close $f
      error "$path line $line_no: [llength $fields] fields, expected [llength $columns]: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if { ![string is double -strict $value] || $value < 0 } {
        close $f
        error "$path line $line_no: \"$value\" is not a power in W: $line"
      }
    }
    set parts [expr { $internal + $switching + $leakage }]
    if { abs($parts - $total) > 1e-6 * $total + 1e-18 } {
      close $f
      error "$path line $line_no: total_w $total is not the sum of its parts $parts"
    }
    if { $name eq "" || [dict exists $rows $name] } {
      close $f
      error "$path line $line_no: instance \"$name\" is empty or repeated"
    }
    dict set rows $name [list $cell $total]
  }
  close $f
  if { [dict size $rows] == 0 } {
    error "$path has no instance rows"
  }
  return $rows
}

# Pin shapes are held in the master's coordinates and the stacks in the top's.
# Only the orientations blocks are placed in here are mapped; any other stops
# the check rather than cut a pin in the wrong place.
proc map_rect {inst rect} {
  lassign $rect x1 y1 x2 y2
  lassign [$inst getLocation] ox oy
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  switch -- $orient {
    R0 {
      return [list [expr { $ox + $x1 }] [expr { $oy + $y1 }] [expr { $ox + $x2 }] [expr { $oy + $y2 }]]
    }
    MX {
      return [list [expr { $ox + $x1 }] [expr { $oy + $h - $y2 }] [expr { $ox + $x2 }] [expr { $oy + $h - $y1 }]]
    }
    MY {
      return [list [expr { $ox + $w - $x2 }] [expr { $oy + $y1 }] [expr { $ox + $w - $x1 }] [expr { $oy + $y2 }]]
    }
    R180 {
      return [list [expr { $ox + $w - $x2 }] [expr { $oy + $h - $y2 }] [expr { $ox + $w - $x1 }] [expr { $oy + $h - $y1 }]]
    }
  }
  error "[$inst getName] is placed in orientation $orient, which this check does not map"
}

proc unmap_rect {inst rect} {
  lassign $rect x1 y1 x2 y2
  lassign [$inst getLocation] ox oy
  set local [list [expr { $x1 - $ox }] [expr { $y1 - $oy }] [expr { $x2 - $ox }] [expr { $y2 - $oy }]]
  set back [map_rect $inst $local]
  lassign $back bx1 by1 bx2 by2
  return [list [expr { $bx1 - $ox }] [expr { $by1 - $oy }] [expr { $bx2 - $ox }] [expr { $by2 - $oy }]]
}

# A stack lands on a pin where one of the net's special vias has its bottom
# layer on the pin's layer; its centre is where current leaves the strap
proc via_landings {net} {
  set landings [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } {
        set via [$sbox getTechVia]
      }
      dict lappend landings [[$via getBottomLayer] getName] [$sbox getViaXY]
    }
  }
  return $landings
}

# Cutting at every landing keeps each piece between two stack rows, or between
# a row and the strap's end, so no piece is longer than the stack pitch
proc split_at_landings {rect points} {
  lassign $rect x1 y1 x2 y2
  set vertical [expr { ($y2 - $y1) >= ($x2 - $x1) }]
  set cuts {}
  foreach point $points {
    lassign $point px py
    if { $px < $x1 || $px > $x2 || $py < $y1 || $py > $y2 } {
      continue
    }
    set c [expr { $vertical ? $py : $px }]
    set lo [expr { $vertical ? $y1 : $x1 }]
    set hi [expr { $vertical ? $y2 : $x2 }]
    if { $c > $lo && $c < $hi } {
      lappend cuts $c
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set pieces {}
  set start [expr { $vertical ? $y1 : $x1 }]
  foreach c [concat $cuts [expr { $vertical ? $y2 : $x2 }]] {
    if { $vertical } {
      lappend pieces [list $x1 $start $x2 $c]
    } else {
      lappend pieces [list $start $y1 $c $y2]
    }
    set start $c
  }
  return [list $pieces [llength $cuts]]
}

# The solver models a hardened block as one node tied by 1 mOhm to the
# midpoint of each of its pin rectangles. The blocks' supply pins are M5 straps
# spanning the block's height, and the top's via stacks reach them only in rows
# every 25 um, where the top's M8 straps cross; so all of a block's current
# enters at the strap midpoints and must run along M5 to the nearest stack row.
# On the sixth run's routed top, with u_bank2 alone drawing 38.7 mW, that gave
# 49.1 mV at the bank, 45.7 mV of it on M5 between the midpoint and the stacks
# (analyze_power_grid, OpenROAD 26Q2, and its network written as SPICE for the
# strap at x = 108.936 um). A real block draws its current all along the strap.
# Cutting each pin rectangle at the rows where the stacks land puts a midpoint
# between each pair of stack rows, so the current enters in pieces no longer
# than the stack pitch.
#
# This OpenROAD leaves a pin box in place when asked to destroy it and has no
# call to move one, so the pieces go on a copy of the master made for each
# instance, and the instance is swapped to its copy in memory. The copy keeps
# every terminal by name, so each instance keeps its connections; only the
# supply terminals get pin shapes, as the solver reads no others. The database
# file is never written.
proc feed_block_along_pins {block inst landings_by_net} {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [lindex [$master getOrigin] 0] != 0 || [lindex [$master getOrigin] 1] != 0 } {
    error "$name: master [$master getName] has an origin other than 0 0, which this check does not map"
  }
  set copy_name "[$master getName]__feed__$name"
  set copy [odb::dbMaster_create [$master getLib] $copy_name]
  if { $copy eq "NULL" } {
    error "$name: cannot make the master copy $copy_name"
  }
  $copy setType [$master getType]
  $copy setWidth [$master getWidth]
  $copy setHeight [$master getHeight]

  set report {}
  set before [dict create]
  foreach mterm [$master getMTerms] {
    set copy_term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    set landings_by_layer {}
    set net_name "(none)"
    if { $net ne "NULL" } {
      set net_name [$net getName]
      if { [dict exists $landings_by_net $net_name] } {
        set landings_by_layer [dict get $landings_by_net $net_name]
      }
    }
    set bbox [$iterm getBBox]
    dict set before [$mterm getName] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set rects 0
    set pieces_total 0
    set landings_total 0
    set unfed 0
    set longest 0
    set length_before 0
    set length_after 0
    foreach mpin [$mterm getMPins] {
      if { [llength [$mpin getPolygonGeometry]] > 0 } {
        error "$name/[$mterm getName]: pin polygons are not handled by this check"
      }
      set copy_pin [odb::dbMPin_create $copy_term]
      foreach box [$mpin getGeometry] {
        if { [$box isVia] } {
          error "$name/[$mterm getName]: a via in the pin is not handled by this check"
        }
        set layer [$box getTechLayer]
        set rect [map_rect $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        set layer_points {}
        if { [dict exists $landings_by_layer [$layer getName]] } {
          set layer_points [dict get $landings_by_layer [$layer getName]]
        }
        lassign [split_at_landings $rect $layer_points] pieces landings
        incr rects
        incr landings_total $landings
        if { $landings == 0 } {
          incr unfed
        }
        incr length_before [expr { max([$box getDX], [$box getDY]) }]
        foreach piece $pieces {
          lassign [unmap_rect $inst $piece] px1 py1 px2 py2
          odb::dbBox_create $copy_pin $layer $px1 $py1 $px2 $py2
          set length [expr { max($px2 - $px1, $py2 - $py1) }]
          incr length_after $length
          set longest [expr { max($longest, $length) }]
          incr pieces_total
        }
      }
    }
    if { $length_before != $length_after } {
      error "$name/[$mterm getName]: the pieces add up to [um $length_after] um of strap, not [um $length_before] um"
    }
    lappend report [format "%s %s (%s): %d pin rectangles cut at %d stack landings into %d pieces, longest %.2f um, %d rectangles with no landing" \
      $name [$mterm getName] $net_name $rects $landings_total $pieces_total [um $longest] $unfed]
  }
  $copy setFrozen

  # The timing engine's callback on a master swap looks up the new master's
  # cell; the copy is given the original's, as no timing is run here
  $copy staSetCell [$master staCell]
  if { ![$inst swapMaster $copy] } {
    error "$name: swap to the master copy $copy_name failed"
  }

  # The swapped instance must still span the same supply shapes
  dict for {term rect} $before {
    set bbox [[$inst findITerm $term] getBBox]
    set after [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if { $after ne $rect } {
      error "$name/$term: pin extent moved from {$rect} to {$after} in the master copy"
    }
  }
  return $report
}

# Without the V5 to V8 vias over a block its pins lose their path to the grid,
# a spoiled input that the check must not pass
proc delete_stacks_over {block inst_name} {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "IR_BAD_INPUT names $inst_name, which is not in the database"
  }
  set bbox [$inst getBBox]
  set deleted 0
  foreach net_name $::nets {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        if { [[$via getBottomLayer] getName] ni {M5 M6 M7 M8} } {
          continue
        }
        lassign [$sbox getViaXY] x y
        if { $x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax] } {
          continue
        }
        odb::dbSBox_destroy $sbox
        incr deleted
      }
    }
  }
  if { $deleted == 0 } {
    error "IR_BAD_INPUT: no via stacks found over $inst_name"
  }
  say "bad input: deleted $deleted V5-V8 vias of [join $::nets {, }] over $inst_name, in memory"
}

# A grid fed only at its pins is lowest where current is drawn, so the
# instance rows of the voltage file hold the worst drop
proc read_voltages {path net_name blocks} {
  if { ![file readable $path] } {
    error "the solver wrote no voltage file $path"
  }
  set f [open $path r]
  set header [gets $f]
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    close $f
    error "$path: unexpected header \"$header\""
  }
  set is_ground [expr { $net_name eq "VSS" }]
  set worst ""
  set per_block [dict create]
  set line_no 1
  while { [gets $f line] >= 0 } {
    incr line_no
    set fields [split $line ","]
    if { [llength $fields] != 6 } {
      close $f
      error "$path line $line_no: [llength $fields] fields, expected 6: $line"
    }
    lassign $fields inst term layer x y v
    if { ![string is double -strict $v] || ![string is double -strict $x] || ![string is double -strict $y] } {
      close $f
      error "$path line $line_no: not a voltage row: $line"
    }
    set drop [expr { $is_ground ? $v : $::supply_v - $v }]
    if { $worst eq "" || $drop > [lindex $worst 0] } {
      set worst [list $drop $inst $x $y $layer]
    }
    if { $inst in $blocks } {
      if { ![dict exists $per_block $inst] || $drop > [dict get $per_block $inst] } {
        dict set per_block $inst $drop
      }
    }
  }
  close $f
  if { $worst eq "" } {
    error "$path has no voltage rows"
  }
  foreach inst $blocks {
    if { ![dict exists $per_block $inst] } {
      error "$path has no voltage for $inst"
    }
  }
  return [list $worst $per_block]
}

proc pct {drop} {
  return [expr { 100.0 * $drop / $::supply_v }]
}

proc main {} {
  set odb_path [env_or IR_ODB build/seg_top/final.odb]
  set power_path [env_or IR_POWER build/signoff/seg_top/power/instances.tsv]
  set limit_pct [env_or IR_LIMIT_PCT 2.5]
  set out [env_or IR_OUT build/checks]
  if { ![string is double -strict $limit_pct] || $limit_pct <= 0 } {
    error "IR_LIMIT_PCT \"$limit_pct\" is not a positive percentage"
  }
  if { ![file readable $odb_path] } {
    error "cannot read the database $odb_path"
  }
  file mkdir $out
  set run "run [file normalize $odb_path] ([clock format [file mtime $odb_path] -format {%Y-%m-%d %H:%M}])"
  say $run

  # The database holds the kit's and the blocks' abstracts. No timing views are
  # read: the solver would add the timing engine's power to the table's.
  read_db $odb_path
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set ::dbu_per_um [$block getDbUnitsPerMicron]
  say "read $odb_path: block [$block getName], [llength [$block getInsts]] instances"

  foreach {name res} $::layer_res {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } {
      error "the database has no layer $name to set a resistance on"
    }
    $layer setResistance $res
  }

  # Instance power from the top's table; every instance must be in it, under
  # its own cell. The table names instances as the timing engine prints them,
  # without the database's escapes, so two database names that read alike
  # would be ambiguous.
  set rows [read_power_table $power_path]
  say "read $power_path: [dict size $rows] instances"
  set inst_power [dict create]
  set inst_handle [dict create]
  set blocks {}
  set missing {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set key [regsub -all {\\(.)} $name {\1}]
    if { [dict exists $seen $key] } {
      error "instances [dict get $seen $key] and $name of the database both read $key in the table"
    }
    dict set seen $key $name
    dict set inst_handle $name $inst
    # The solver models every block master alike, RAM macros as well as
    # partitions, so all of them are fed along their pins
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend blocks $name
    }
    if { ![dict exists $rows $key] } {
      lappend missing $name
      continue
    }
    lassign [dict get $rows $key] cell total
    if { $cell ne [[$inst getMaster] getName] } {
      error "$power_path: $name is a $cell in the table but a [[$inst getMaster] getName] in the database"
    }
    dict set inst_power $name $total
    dict unset rows $key
  }
  if { [llength $missing] > 0 } {
    error "$power_path has no row for [llength $missing] instances of the database, first [lrange $missing 0 4]"
  }
  if { [dict size $rows] > 0 } {
    error "$power_path has [dict size $rows] instances the database lacks, first [lrange [dict keys $rows] 0 4]"
  }
  if { [llength $blocks] == 0 } {
    error "the database has no hardened block instance"
  }

  # A hardened block drawing nothing means the table holds no power for it,
  # and solving with 0 W would pass unearned. Such a block draws its own
  # signed-off run's power, as recorded in runs/signoff.csv (IR_BLOCK_RECORD),
  # which is also the power that sign-off gives a hardened block by default.
  set record_path [env_or IR_BLOCK_RECORD runs/signoff.csv]
  set record_power [dict create]
  if { ![file readable $record_path] } {
    error "cannot read the block power record $record_path"
  }
  set file [open $record_path]
  set header [gets $file]
  if { $header ne "name,figure,value" } {
    close $file
    error "$record_path: unexpected header \"$header\""
  }
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 3 } {
      close $file
      error "$record_path: unparsed line \"$line\""
    }
    lassign $fields level figure value
    if { $figure eq "power_mw" } {
      if { ![string is double -strict $value] } {
        close $file
        error "$record_path: power of $level is not a number: \"$value\""
      }
      dict set record_power $level [expr { 1e-3 * $value }]
    }
  }
  close $file
  foreach name $blocks {
    set master_name [[[$block findInst $name] getMaster] getName]
    set total [dict get $inst_power $name]
    if { $total > 0 } {
      say [format "%s (%s): %.4f mW from %s" $name $master_name [expr { 1e3 * $total }] $power_path]
      continue
    }
    if { ![dict exists $record_power $master_name] } {
      error "$power_path gives $name ($master_name) 0 W, and $record_path records no power_mw for $master_name"
    }
    set total [dict get $record_power $master_name]
    if { $total <= 0 } {
      error "$record_path records $total W for $master_name"
    }
    dict set inst_power $name $total
    say [format "%s (%s): %.4f mW, its own signed-off run's (%s); %s gives it 0 W" $name $master_name [expr { 1e3 * $total }] $record_path $power_path]
  }
  set total_power 0.0
  dict for {name p} $inst_power {
    set total_power [expr { $total_power + $p }]
  }
  say [format "total power %.4f mW over %d instances" [expr { 1e3 * $total_power }] [dict size $inst_power]]

  # The solver takes the supply at every top-level pin shape of the net. The
  # supply comes in on the M9 straps, so a net without one is not as built.
  foreach net_name $::nets {
    set net [$block findNet $net_name]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      error "the database has no supply net $net_name"
    }
    set by_layer [dict create]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr by_layer [[$box getTechLayer] getName]
        }
      }
    }
    if { ![dict exists $by_layer M9] } {
      error "$net_name has no top-level pin on M9 to take the supply from"
    }
    set counts {}
    dict for {layer n} $by_layer {
      lappend counts "$n on $layer"
    }
    say "$net_name sources: its top-level pin shapes, [join $counts {, }]"
  }

  if { [env_or IR_BAD_INPUT ""] ne "" } {
    if { ![regexp {^stacks:(.+)$} $::env(IR_BAD_INPUT) -> bad_inst] } {
      error "IR_BAD_INPUT \"$::env(IR_BAD_INPUT)\" is not stacks:<instance>"
    }
    delete_stacks_over $block $bad_inst
  }

  set landings_by_net [dict create]
  foreach net_name $::nets {
    dict set landings_by_net $net_name [via_landings [$block findNet $net_name]]
  }
  foreach name $blocks {
    foreach line [feed_block_along_pins $block [$block findInst $name] $landings_by_net] {
      say "feed $line"
    }
  }

  set scene [sta::cmd_scene]
  set fed 0
  dict for {name p} $inst_power {
    if { $p > 0 } {
      psm::set_inst_power [dict get $inst_handle $name] $scene $p
      incr fed
    }
  }
  say "set the power of $fed instances"
  set_pdnsim_net_voltage -net VDD -voltage $::supply_v
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  set failed 0
  set worst_pct 0.0
  foreach net_name $::nets {
    set volt_file [file join $out ir_top_$net_name.volt.csv]
    file delete $volt_file
    say "ran analyze_power_grid -net $net_name -voltage_file $volt_file"
    set t0 [clock milliseconds]
    utl::teeStringBegin
    set rc [catch { analyze_power_grid -net $net_name -voltage_file $volt_file } message]
    set log [utl::teeStringEnd]
    if { $rc } {
      error "analyze_power_grid on $net_name stopped: $message"
    }
    set seconds [expr { ([clock milliseconds] - $t0) / 1000.0 }]
    if { ![regexp "All shapes on net $net_name are connected" $log] } {
      error "$net_name: the solver did not find all shapes connected; see its warnings above"
    }
    if { ![regexp {Total power\s*:\s*(\S+) W} $log -> psm_power] || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> psm_drop] } {
      error "$net_name: cannot read the solver's total power and worst drop from its report"
    }

    # The solver must have drawn the power fed to it, and found the same worst drop
    if { abs($psm_power - $total_power) > 0.01 * $total_power } {
      error [format "%s: the solver drew %.4g W, not the %.4g W fed to it" $net_name $psm_power $total_power]
    }
    lassign [read_voltages $volt_file $net_name $blocks] worst per_block
    lassign $worst drop where x y layer
    if { abs(abs($psm_drop) - $drop) > 0.01 * $drop + 1e-5 } {
      error [format "%s: worst drop %.4g V in %s differs from the solver's %.4g V" $net_name $drop $volt_file $psm_drop]
    }

    set verdict [expr { [pct $drop] <= $limit_pct ? "PASS" : "FAIL" }]
    if { $verdict eq "FAIL" } {
      set failed 1
    }
    set worst_pct [expr { max($worst_pct, [pct $drop]) }]
    say [format "%s %s  worst %.2f mV, %.3f %% of %.1f V, at %s (%s um, %s um) on %s, at most %g %%; %s, solved in %.0f s" \
      $net_name $verdict [expr { 1e3 * $drop }] [pct $drop] $::supply_v $where $x $y $layer $limit_pct $run $seconds]
    foreach name $blocks {
      set d [dict get $per_block $name]
      say [format "%s at %s: %.2f mV, %.3f %%; %s" $net_name $name [expr { 1e3 * $d }] [pct $d] $run]
    }
  }
  say [format "%s  worst %.3f %% of the supply, at most %g %%" [expr { $failed ? "FAIL" : "PASS" }] $worst_pct $limit_pct]
  return $failed
}

set started [clock milliseconds]
if { [catch { main } result] } {
  say "FAIL  cannot run: $result"
  exit 1
}
say [format "took %.0f s" [expr { ([clock milliseconds] - $started) / 1000.0 }]]
exit $result
