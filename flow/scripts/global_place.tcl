# Global placement

source flow/scripts/load.tcl
source flow/scripts/floorplan.tcl
read_db $build/pdn.odb
source flow/scripts/timing.tcl
set_flow_dont_use

# Fail on a timing endpoint that no constraint reaches
# Until the chains are stitched, the partitions' scan outputs are constant, so
# the top's scan_out pins that they feed have no path at all.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report "\n"] {
  set endpoint [string trim $line]
  if { $endpoint == "" || [string match Warning:* $endpoint] } {
    continue
  }
  if { $level == "seg_top" && [string match scan_out* $endpoint] } {
    continue
  }
  lappend unconstrained $endpoint
}
if { [llength $unconstrained] > 0 } {
  puts $report
  error "global_place: [llength $unconstrained] unconstrained endpoints"
}
puts "global_place: every endpoint is constrained"

# Buffer the ports
buffer_ports -inputs -outputs

# Port buffers join the floorplan's cluster when they serve it, so that the
# egress buffers stay at the east edge inside the cluster's region
set block [ord::get_db_block]
set cluster [$block findGroup east_cluster]
if { $cluster != "NULL" } {
  set joined 0
  foreach inst [$block getInsts] {
    # Only the port buffers, which stand at the top of the hierarchy
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]
         || [string first / [$inst getName]] >= 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [[$other getInst] getGroup] == $cluster } {
          $cluster addInst $inst
          incr joined
          break
        }
      }
      if { [$inst getGroup] != "NULL" } {
        break
      }
    }
  }
  puts "global_place: $joined cells joined the east cluster"
}

# Spread the cells a little above the floorplan's utilization
# The top places without timing: its timing-driven mode spent 40 minutes
# rebuffering a tenth of the 50,000 nets, virtual or not. The place stage repairs it.
# The bank's logic fills only about a third of its band (its outline is set
# by its port pins, design review R-17): at the floorplan's density plus 12
# points it packed into the upper two thirds of the band, and detailed routing
# stopped at about 3,500 markers there. It spreads over the band at 0.50, with
# cells inflated where the placer's own global route finds congestion.
set timing_driven [expr { $level == "seg_top" ? {} : {-timing_driven} }]
if { $level == "seg_bank" } {
  set density 0.50
  lappend timing_driven -routability_driven
} else {
  set density [expr { $target_utilization + 0.12 }]
}
# The top stops at 25% overflow. Below that, with the banks' spread pins, its
# top-level region diverged once the east cluster had converged (GPL-0305 in
# two runs, overflow rising from 0.22 to 0.9); detailed placement legalizes.
if { $level == "seg_top" } {
  lappend timing_driven -overflow 0.25
}
global_placement {*}$timing_driven -density $density -pad_left 1 -pad_right 1
connect_supplies

# The cluster's region served global placement only: remove it, so that repair
# and the clock tree may put buffers anywhere
if { $cluster != "NULL" } {
  set region [$cluster getRegion]
  odb::dbGroup_destroy $cluster
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_slack global_place

write_db $build/global_place.odb
