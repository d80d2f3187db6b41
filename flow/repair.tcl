# Setup and hold repair on the built trees, slow and fast corners together
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners 9_cts
estimate_parasitics -placement

# Setup repair can move loads from an input port's buffer onto the port's
# own net, which leaves the port meeting logic without a buffer. Where the
# level's settings ask for it, the input ports' nets are held while it runs.
set held_port_nets {}
if {[info exists keep_input_port_buffers] && $keep_input_port_buffers} {
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_port_nets $net
    }
  }
}

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
foreach net $held_port_nets {
  $net setDoNotTouch 0
}
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary $build_dir/reports/repair
save_stage 10_repair
