# Port buffers, electrical repair, setup repair and legal placement
source [file join [file dirname [info script]] common.tcl]

open_stage 7_stitch

# the top's test clock muxes, beside their ports
if {[file exists $flow_dir/$level/clock_muxes.tcl]} {
  source $flow_dir/$level/clock_muxes.tcl
  place_clock_muxes
}

estimate_parasitics -placement
buffer_ports

# Port buffering skips inputs held by case analysis, such as the scan inputs
# that pass straight to a partition. Each input that still meets logic gets
# its buffer here. Clock ports get theirs with the tree.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {clk} $name]} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set safe [string map {[ _ ] _} $name]
    insert_buffer -net [$net getName] -buffer_cell $scan_port_buffer -buffer_name ${safe}_input_buffer -net_name ${safe}_buffered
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

# scan_en and scan_mode are held by case analysis in the functional mode, and
# their nets would keep every load without -case_ports.
repair_design -case_ports

# Timing repair here works on ideal clocks, so it leaves margin for the tree
# and stays away from hold, which is repaired after the tree is built.
repair_timing -setup -setup_margin $placed_setup_margin
foreach net $held_port_nets {
  $net setDoNotTouch 0
}
detailed_placement
keep_logic_out_of_channels
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 8_detail_place
write_def $build_dir/8_detail_place.def

# placed timing at the slow corner
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $build_dir/reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/placed_electrical.rpt
set summary [open $build_dir/reports/placed_summary.rpt w]
puts $summary "setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]"
puts $summary "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]"
puts $summary "hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min]]"
puts $summary "cell_area_um2 [format %.1f [cell_area]]"
set core [[block] getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - [microns [$box dx]] * [microns [$box dy]]}]
  }
}
puts $summary "utilization_pct [format %.1f [expr {100.0 * [cell_area] / $free_area}]]"
set vt_counts [dict create R 0 L 0 SL 0]
set logic_cells 0
foreach inst [[block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr vt_counts $vt
    incr logic_cells
  }
}
puts $summary "cells $logic_cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $vt_counts SL] / max($logic_cells, 1)}]]"
close $summary

# congestion estimate, not saved
global_route -allow_congestion -congestion_report_file $build_dir/reports/placed_congestion.rpt -verbose
