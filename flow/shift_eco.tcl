# Shift-mode ECO on the routed database: scan_clk balance and hold, with
# scan_mode at 1 and scan_en free as in the shift repair, on extracted
# parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] shift_scan_inputs.tcl]

set ::env(SIGNOFF_MODE) shift
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
open_stage_corners 14_eco

# One round: repair on the extracted wires, then place and route the changes.
# Incremental routing hands the timer the global routes again, so the
# extraction comes after it.
# scan_mode selects the test clock muxes and is held constant in both modes,
# so the timer leaves the slew of the nets behind it out, but sign-off judges
# them: the select net of the muxes reached 0.349 ns at SS. It is freed for
# the slew repair and its count.
proc free_test_mode {} {
  set port [get_ports -quiet scan_mode]
  if {[llength $port] > 0} {
    unset_case_analysis $port
  }
}

proc hold_test_mode {} {
  set port [get_ports -quiet scan_mode]
  if {[llength $port] > 0} {
    set_case_analysis 1 $port
  }
}

proc shift_eco_round {round} {
  global build_dir flow_dir level fill_cells signal_layers shift_eco_hold_margin shift_eco_slew_margin
  global scan_balance_stage touched_nets

  remove_fillers
  global_route -start_incremental
  time_extracted_wires shift_eco_round$round
  report_timing_summary $build_dir/reports/shift_eco_round$round

  set touched_nets $::slew_nets
  if {$round == 1 && [file exists $flow_dir/$level/shift_clocks.tcl]} {
    set scan_balance_stage routed
    uplevel #0 [list source $flow_dir/$level/shift_clocks.tcl]
  }

  foreach inst [[block] getInsts] {
    set before([$inst getName]) 1
  }

  # At the top the scan inputs into the partitions are constant in
  # functional mode, so their repeaters from the shift repair are sized on
  # placement estimates alone. Their kept mark is lifted for the slew repair,
  # as at global route, and the spares keep theirs.
  if {[info exists shift_eco_slew_margin]} {
    set kept_cells {}
    foreach inst [[block] getInsts] {
      if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        lappend kept_cells $inst
        $inst setDoNotTouch 0
      }
    }
    free_test_mode
    repair_design -slew_margin $shift_eco_slew_margin
    hold_test_mode
    foreach inst $kept_cells {
      $inst setDoNotTouch 1
    }
  }
  repair_shift_hold $shift_eco_hold_margin

  # Functional-mode stages see no path through these, as in the shift repair.
  set kept 0
  foreach inst [[block] getInsts] {
    if {![info exists before([$inst getName])]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "shift ECO round $round: $kept new cells kept"

  detailed_placement
  check_placement

  # The nets whose loads the balance moved are routed again from scratch. A
  # net that a removed delay buffer drove is gone by now.
  foreach name [lsort -unique $touched_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build_dir/reports/shift_eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Nets whose extracted slew lies within the check margin of the limit, or
# over it. Sign-off's extraction read one routed repeater net 0.7% over the
# limit where ours read it under, on a wire that the router had taken 60 um
# round a weight bank, so such nets are routed again from scratch in the next
# round, after repair has sized their drivers.
proc slew_margin_nets {margin} {
  set nets {}
  set_max_transition [expr {(1.0 - $margin / 100.0) * $::slew_limit_ps}] [current_design]
  set report $::build_dir/reports/shift_eco_slew_margin.rpt
  report_check_types -max_slew -violators > $report
  foreach line [split [read_file $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
          lappend nets [get_full_name $net]
        }
      }
    }
  }
  set_max_transition $::slew_limit_ps [current_design]
  return [lsort -unique $nets]
}
set slew_nets {}
set slew_limit_ps 0.0
if {[info exists shift_eco_slew_check_margin]} {
  set slew_limit_ps [sta::max_slew_check_limit]
}

# The routed wires of a round's changes can move hold by 20 ps at the fast
# corner and push a rerouted repeater net over the slew limit, so rounds go
# on while extraction still shows either, up to four or the level's
# shift_eco_rounds.
if {![info exists shift_eco_rounds]} {
  set shift_eco_rounds 4
}
for {set round 1} {$round <= $shift_eco_rounds} {incr round} {
  shift_eco_round $round
  time_extracted_wires shift_eco
  report_timing_summary $build_dir/reports/shift_eco
  free_test_mode
  set slew_violations [sta::max_slew_violation_count]
  if {[info exists shift_eco_slew_check_margin]} {
    set slew_nets [slew_margin_nets $shift_eco_slew_check_margin]
    puts "shift ECO round $round: [llength $slew_nets] nets within $shift_eco_slew_check_margin% of the slew limit [lrange $slew_nets 0 4]"
  }
  hold_test_mode
  if {[sta::worst_slack_cmd min] >= 0.0 && $slew_violations == 0 && [llength $slew_nets] == 0} {
    break
  }
}
save_stage 15_shift_eco
