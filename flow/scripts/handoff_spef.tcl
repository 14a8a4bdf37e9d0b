# Hand-off parasitics of one level

source flow/scripts/load.tcl
source flow/scripts/extract.tcl
read_db $build/final.odb

# Extract the routed layout with its via resistance
set_via_resistance $platform
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
puts "handoff: wrote $::env(OUT)"
