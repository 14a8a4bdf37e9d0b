# Synthesis with clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map each array of registers to one register a word, ahead of synthesis's
# memory passes (SYNTH_MAP_ARRAYS, set by the top)
# Those passes merged neighbouring words of the top's arrays into wider ones,
# so that the allocator's queue_block[1] became bits 8 to 15 of queue_block[0]:
# the netlist's register names then left the RTL's, and sign-off's RTL check
# could pair 389 of the RTL's registers with none of the netlist's (seventh top
# run). The partitions' netlists keep the RTL's names as they are synthesized,
# and were signed off so.
if { [info exists ::env(SYNTH_MAP_ARRAYS)] && $::env(SYNTH_MAP_ARRAYS) } {
  yosys proc
  memory_collect
  memory_map
  opt_clean
}

# Keep every module of the RTL as its own level of hierarchy
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate registers that share an enable
# The test enable is tied low here; the scan step connects it to scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# Drop the parameters that the reader gives black-box instances
# The partitions are built with their defaults, and the timer's netlist reader
# cannot read the long constants among them.
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set lines [split [read $netlist] "\n"]
  close $netlist
  set kept {}
  set skipping ""
  foreach line $lines {
    if { $skipping != "" } {
      if { [regexp {^\s*\) (.*)$} $line -> rest] } {
        lappend kept "  $skipping $rest"
        set skipping ""
      }
      continue
    }
    if { [regexp {^\s*(\S+) #\($} $line -> type] && $type in $::env(SYNTH_BLACKBOXES) } {
      set skipping $type
      continue
    }
    lappend kept $line
  }
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
  puts -nonewline $netlist [join $kept "\n"]
  close $netlist
}
