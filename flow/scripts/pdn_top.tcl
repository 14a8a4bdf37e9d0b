# Top-level power grid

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

# Rails and M6 and M7 straps in the top's own regions, M8 and M9 over the die
# The rails reach M6 through short M5 straps, because via stacks from M2 to M7
# collide with the M6 straps of the other net. pdngen's default via arrays
# between M6 and M7, and M8 and M9, break the kit's cut spacing, so those
# connections take an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 5.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 supply pins to the M8 mesh by via stacks
# M8 runs at 12.5 um over the whole die, twice as dense as M9, so that a
# partition's current crosses at most about 6 um of its 0.12 um M5 straps to
# a stack: at 25 um the top's own drop check read 2.69% on VSS at the north
# banks on the seventh run. Each stack is one column of eight cuts at a 78 nm
# pitch: pdngen's default arrays filled the whole 0.12 x 1.6 um crossing with
# 48 cuts 34 nm apart, against the deck's 45 nm between V6 cuts
# (V6.S.1-2-3), and their M6 landings stood 1.57 um tall across a horizontal
# layer, against the deck's 640 nm (M6.W.2, 58 markers on the seventh run).
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells $partitions -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -max_rows 8 -cut_pitch {0.078 0.078}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo {2.0 2.0 2.0 2.0}
# The link SRAM stands MY with its pins on its east edge, 10.36 um into its grid;
# an offset of 1.0 keeps the nearest strap pair 1.4 um from them
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Fail on any supply pin left off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
