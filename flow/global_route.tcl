# Global route, repair on routed estimates, fill and antenna check
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners 11_shift_repair

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route_before

# Repair moves cells, so the routes of the nets it touches are redone at the end.
global_route -start_incremental

if {[info exists route_repair_hooks]} {
  foreach name $route_repair_hooks {
    hook $name
  }
}

# The shift-mode hold buffers are marked so that functional repair leaves
# them. The mark also keeps repair_design off their nets, whose slew then
# went unrepaired, so it is lifted for that step alone. The spares keep
# theirs.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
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
foreach inst $kept {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $setup_margin
foreach net $held_port_nets {
  $net setDoNotTouch 0
}
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# Fill goes in before detailed routing, because decap cells placed among
# routed wires can break spacing to them.
filler_placement $fill_cells
global_connect
check_placement

# The incremental pass after repair rips up only around the nets that it
# changed. At the top that left 64 tracks over, where a whole new route of
# the repaired placement leaves 19.
if {[info exists route_again_after_repair] && $route_again_after_repair} {
  global_route -congestion_report_file $build_dir/reports/congestion_final.rpt -verbose
}

repair_antennas -jumper_only
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route
write_guides $build_dir/12_global_route.guide
save_stage 12_global_route
