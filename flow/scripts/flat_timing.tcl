# Flat timing across the hierarchy, in OpenSTA
# Reads each level's routed netlist and extracted parasitics (a partition's for
# each of its instances), links the top with the partitions' own netlists in
# place of their views, and times one mode at one corner: setup and hold at
# SS, hold at FF. It also reports the clock's insertion delay and skew over the
# registers of every level, which sign-off's figures give for one level only.
# Environment: MODE (func or shift), CORNER (SS or FF), OUT (report folder).

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# The partitions' netlists define the modules that the top instantiates
foreach level {seg_bank seg_edit seg_top} {
  read_verilog build/$level/final.v
}
link_design seg_top

# The top's parasitics, then each partition instance's own
read_spef build/seg_top/final.spef
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $inst build/seg_bank/final.spef
}
read_spef -path u_edit build/seg_edit/final.spef

set ::clock_tree_built 1
read_sdc constraints/seg_top_$mode.sdc
set_propagated_clock [all_clocks]
# The partitions' SRAMs have a typical view only, as the link SRAM
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Time setup and hold at SS, hold at FF
set tag "${mode}_$corner"
set summaries {}
foreach check [expr { $corner == "SS" ? {max min} : {min} }] {
  set kind [expr { $check == "max" ? "setup" : "hold" }]
  set worst [expr { 1e12 * [sta::worst_slack_cmd $check] }]
  set total [expr { 1e12 * [sta::total_negative_slack_cmd $check] }]
  set failing [sta::endpoint_violation_count $check]
  report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/flat_${tag}_$kind.rpt
  lappend summaries [format "flat %-6s %-2s %-5s WNS %8.1f ps TNS %10.1f ps failing endpoints %d" \
    $mode $corner $kind $worst $total $failing]
}

# Insertion delay and skew of each clock over the registers of each level
# The latency of each register's active edge is taken midway between early and
# late, as the constraints' port budgets count it.
set lines {}
dict for {name pins} [::clock_arrival::latencies] {
  foreach level {top u_bank0 u_bank1 u_bank2 u_bank3 u_edit all} {
    set values {}
    dict for {pin corners} $pins {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if { $level == "top" && $owner in {u_bank0 u_bank1 u_bank2 u_bank3 u_edit} } {
        continue
      }
      if { $level ni {top all} && $owner != $level } {
        continue
      }
      dict for {corner_name seconds} $corners {
        lappend values [expr { 1e12 * $seconds }]
      }
    }
    if { [llength $values] > 0 } {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "clock %-8s %-8s registers %6d insertion %7.1f to %7.1f ps skew %6.1f ps" \
        $name $level [llength $values] $low $high [expr { $high - $low }]]
    }
  }
}

set file [open $out/flat_$tag.txt w]
foreach line [concat $summaries $lines] {
  puts $file $line
  puts $line
}
close $file
