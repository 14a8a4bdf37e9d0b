# Scan flop swap

source flow/scripts/load.tcl
read_verilog $build/synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan: $level has no scan_en net"
}

# Replace each flop by the scan flop of the same edge, drive and Vt
# scan_replace fails on this kit, so the swap is done on the database.
# The scan input closes on the flop's own output until the chains are
# stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "scan: no scan flop for $master_name"
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output_net
  incr swapped
}
puts "scan: swapped $swapped flops"

# Hand the clock gates' test enables to scan_en
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates enabled by scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# Count flops that are not scan flops
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    puts "scan: not a scan flop: [$inst getName] ($master_name)"
    incr plain
  }
}
if { $plain > 0 } {
  error "scan: $plain flops have no scan twin"
}

write_db $build/scan.odb
