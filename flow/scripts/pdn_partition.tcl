# Partition power grid

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match fake* [$master getName]] } {
    lappend srams [$master getName]
  }
}
set srams [lsort -unique $srams]

# Rails on M1 and M2, straps on M5 that are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Fail on any supply pin left off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
