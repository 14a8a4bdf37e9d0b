# SLVT share of placed cells

set limit_pct 32.0
set levels {seg_bank seg_edit seg_top}
set failures 0

# Take databases from SLVT_DATABASES, else each level's final or placed one
set databases {}
if { [info exists ::env(SLVT_DATABASES)] } {
  set databases $::env(SLVT_DATABASES)
} else {
  foreach level $levels {
    set found ""
    foreach stage {final place} {
      if { [file exists build/$level/$stage.odb] } {
        set found build/$level/$stage.odb
        break
      }
    }
    if { $found == "" } {
      puts "slvt-share: $level FAIL  no build/$level/final.odb or place.odb to count"
      incr failures
      continue
    }
    lappend databases $found
  }
}

foreach path $databases {
  if { ![file readable $path] } {
    puts "slvt-share: FAIL  cannot read $path"
    incr failures
    continue
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] || [$db getChip] == "NULL" } {
    puts "slvt-share: FAIL  cannot read $path: $message"
    incr failures
    continue
  }
  set block [[$db getChip] getBlock]
  set name [$block getName]
  puts "slvt-share: counting $name in $path"

  # Count logic cells by threshold flavour, leaving out taps, fill and partitions
  set counts [dict create SL 0 L 0 R 0 other 0]
  set slvt_area 0.0
  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
      continue
    }
    set master_name [$master getName]
    if { [regexp {^(DECAP|FILLER|TAPCELL)} $master_name] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour] } {
      set flavour other
    }
    dict incr counts $flavour
    set area [expr { [$master getWidth] * [$master getHeight] }]
    set total_area [expr { $total_area + $area }]
    if { $flavour == "SL" } {
      set slvt_area [expr { $slvt_area + $area }]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  odb::dbDatabase_destroy $db

  if { $total == 0 } {
    puts "slvt-share: $name FAIL  no logic cells found"
    incr failures
    continue
  }
  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  set area_share [expr { 100.0 * $slvt_area / $total_area }]
  puts [format "slvt-share:   cells %d: SLVT %d, LVT %d, RVT %d, other %d (SLVT area %.1f%%)" \
    $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
    [dict get $counts other] $area_share]
  set verdict [expr { $share <= $limit_pct ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "slvt-share: %s %s  SLVT %.1f%% of cells, at most %.0f%%" \
    $name $verdict $share $limit_pct]
}

if { $failures > 0 } {
  puts "slvt-share: FAIL ($failures)"
  exit 1
}
puts "slvt-share: PASS"
