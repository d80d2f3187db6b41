# Placed design and flow settings against the floorplan and scan targets
source [file join [file dirname [info script]] common.tcl]

if {![info exists check_stage]} {
  set check_stage 8_detail_place
  read_corner_liberty $::env(CORNER)
  read_db $build_dir/$check_stage.odb
}

set failures 0
set report [open $build_dir/check_floorplan.rpt.tmp w]
puts $report "# $design at $check_stage, written by flow/check_floorplan.tcl (generated)"

proc verdict {name passed detail} {
  global failures report
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts $report "$word $name $detail"
  puts "$word $name $detail"
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and utilization
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}
set planned_area [expr {$core_rows * 0.27 * $core_sites * 0.054}]
verdict outline [expr {abs($core_area - $planned_area) < 1.0}] \
  [format "core %.3f x %.3f um, %.1f um2 planned" [microns [$core dx]] [microns [$core dy]] $planned_area]
# The window judges the design's own cells. Spares serve ECOs alone and are
# counted beside them.
source $flow_dir/spare_plan.tcl
set spare_area [spare_cell_area]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ([cell_area] - $spare_area) / $free_area}]
set spare_note [format "spares %.1f um2 (%.2f%%) apart" $spare_area [expr {100.0 * $spare_area / $free_area}]]
if {[info exists utilization_window]} {
  set projected [expr {$utilization * $growth_allowance}]
  lassign $utilization_window low high
  verdict utilization [expr {$projected >= $low && $projected <= $high}] \
    [format "placed %.1f%%, routed estimate %.1f%% (x%.2f), window %s to %s%%, %s" $utilization $projected $growth_allowance $low $high $spare_note]
} else {
  verdict utilization 1 [format "placed %.1f%% of the core outside macros, no window at this level, %s" $utilization $spare_note]
}

# die against the outline goals of the locked limits and of the level's own
# configuration, which adds the goal set at RTL freeze
set limits [read_file $repo_dir/signoff/$config.limits.toml]
if {[file exists $repo_dir/signoff/$config.toml]} {
  append limits \n [read_file $repo_dir/signoff/$config.toml]
}
set goals {}
set in_goal 0
foreach line [split $limits \n] {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    set in_goal [expr {$line eq {[[goal]]}}]
    if {$in_goal} {
      lappend goals {}
    }
  } elseif {$in_goal && [regexp {^(\w+)\s*=\s*("[^"]*"|[^\s#]+)} $line -> key value]} {
    lset goals end [dict replace [lindex $goals end] $key [string trim $value \"]]
  }
}

set die_figures [dict create \
  die_area_um2 [expr {[microns [$die dx]] * [microns [$die dy]]}] \
  die_height_um [microns [$die dy]] \
  die_width_um [microns [$die dx]]]
set outline_goals 0
foreach goal $goals {
  if {![dict exists $goal figure] || ![dict exists $die_figures [dict get $goal figure]]} {
    continue
  }
  set figure [dict get $goal figure]
  set value [dict get $die_figures $figure]
  set bounds {}
  set passed 1
  foreach key {min max} {
    if {![dict exists $goal $key]} {
      continue
    }
    set bound [dict get $goal $key]
    lappend bounds "$key $bound"
    if {![string is double -strict $bound]} {
      set passed 0
    } elseif {$key eq "min" ? $value < $bound : $value > $bound} {
      set passed 0
    }
  }
  if {[llength $bounds] == 0} {
    set passed 0
  }
  verdict outline_goals/$figure $passed [format "die %.3f, goal %s" $value [expr {[llength $bounds] ? [join $bounds ", "] : "without min or max"}]]
  incr outline_goals
}
if {$outline_goals == 0} {
  verdict outline_goals 0 "signoff/$config.limits.toml and signoff/$config.toml hold no goal on [dict keys $die_figures]"
}

# macros: legal orientation, fixed, inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  verdict macro_orientation/$name [expr {$orientation in {R0 R180 MX MY}}] $orientation
  verdict macro_fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict macro_place/$name [expr {$inside && $on_grid}] [format "(%.3f %.3f) inside %d on grid %d" [microns [$box xMin]] [microns [$box yMin]] $inside $on_grid]
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      verdict macro_overlap/$name 0 "overlaps [$other getName]"
    }
  }
}
verdict macro_count [expr {[llength $macros] == $expected_macros}] "[llength $macros] macros, $expected_macros planned"
set foreign {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters && !([info exists partition_master] && $master eq $partition_master)} {
    lappend foreign "[$inst getName] ($master)"
  }
}
verdict macro_masters [expr {[llength $foreign] == 0}] "masters outside the settings' [list $macro_masters]: [llength $foreign] [lrange $foreign 0 2]"

# partitions in their slots, and the partition's LEF in the plan
if {[info exists partition_master]} {
  set lef_file [lindex [partition_lef] 0]
  set lef_width ""
  if {[file exists $lef_file]} {
    set in_macro 0
    foreach line [split [read_file $lef_file] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set in_macro [expr {$name eq $partition_master}]
      } elseif {$in_macro && [regexp {^\s*SIZE\s+(\S+)\s+BY\s} $line -> lef_width]} {
        break
      }
    }
  }
  set lef_note [expr {$lef_width eq "" ? "no SIZE of $partition_master in $lef_file" : "LEF width $lef_width"}]

  set partitions [lmap inst $macros {expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}}]
  foreach inst $partitions {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set width [microns [$box dx]]
    if {![regexp {chain([0-9]+)} $name -> chain]} {
      verdict partition_slot/$name 0 "no chain index in the name, so no slot"
      continue
    }
    set planned_x [partition_x $chain]
    set passed [expr {abs($x - $planned_x) < 0.001 && abs($y - $partition_row_y) < 0.001 && [$inst getOrient] eq "R0" &&
      $lef_width ne "" && abs($width - $lef_width) < 0.001}]
    verdict partition_slot/$name $passed [format "(%.3f %.3f) %s, %.3f um wide; planned (%.3f %.3f) R0, %s" \
      $x $y [$inst getOrient] $width $planned_x $partition_row_y $lef_note]
  }

  # The west column counts from the core's edge, and the east column is what
  # the core leaves after the last partition and its LEF width.
  set chains [package_constant N_CHAIN]
  set core_left [microns [$core xMin]]
  set core_width [microns [$core dx]]
  set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
  set planned_width [expr {$core_sites * $site_width}]
  if {$lef_width ne ""} {
    set west [expr {$west_column - $core_left}]
    set east [expr {$core_left + $core_width - $west_column - $chains * $lef_width - ($chains - 1) * $channel}]
    set total [expr {$west + $chains * $lef_width + ($chains - 1) * $channel + $east}]
    verdict partition_fit [expr {[llength $partitions] == $chains && $east >= 0.0 && abs($total - $planned_width) < 0.001}] \
      [format "%d partitions, %d planned; west %.3f + %d x %s + %d x %.3f + east %.3f = %.3f um, settings %d sites = %.3f um" \
      [llength $partitions] $chains $west $chains $lef_width [expr {$chains - 1}] $channel $east $total $core_sites $planned_width]
  } else {
    verdict partition_fit 0 "[llength $partitions] partitions, $chains planned; $lef_note"
  }
}

# keep-outs: no cell in a macro halo, and only buffers, inverters, taps and
# listed cells in a channel
# Synthesis flattens the test clock muxes, so they are known by their inputs:
# scan_clk and a lane clock port. The lane clock's net is returned, or nothing
# for any other cell.
proc test_clock_lane {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal]} {
      lappend inputs [$net getName]
    }
  }
  set lane [lsearch -inline -glob $inputs rx_clk*]
  return [expr {[lsearch -exact $inputs scan_clk] >= 0 ? $lane : ""}]
}

set halo [dbu [expr {[info exists macro_halo] ? $macro_halo : 0.0}]]
set halo_hits 0
set channel_hits {}
set channels [channel_areas]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax] &&
        ![string match TAPCELL* [$master getName]]} {
      incr halo_hits
    }
  }
  foreach area $channels {
    lassign $area x0 y0 x1 y1
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && ![regexp $channel_cells [$master getName]] && ![regexp $channel_instances [$inst getName]] &&
        [test_clock_lane $inst] eq ""} {
      lappend channel_hits [$inst getName]
    }
  }
}
verdict keep_out_halo [expr {$halo_hits == 0}] "$halo_hits cells within [microns $halo] um of a macro"
verdict keep_out_channels [expr {[llength $channel_hits] == 0}] "[llength $channel_hits] logic cells in channels [lrange $channel_hits 0 4]"

# lane test clock muxes in the channels
if {[info exists partition_master]} {
  set lane_muxes 0
  foreach inst [[block] getInsts] {
    set lane [test_clock_lane $inst]
    if {$lane eq ""} {
      continue
    }
    incr lane_muxes
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inside 0
    foreach area $channels {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
      }
    }
    verdict clock_mux_channel/[$inst getName] $inside \
      [format "%s mux centred at (%.3f %.3f), %s" $lane $x $y [expr {$inside ? "in a channel" : "in no channel"}]]
  }
  verdict clock_mux_count [expr {$lane_muxes == [package_constant N_CHAIN]}] "$lane_muxes lane test clock muxes, [package_constant N_CHAIN] planned"
}

# pin sides
set assigned {}
foreach {edge from to patterns} [pin_groups] {
  lassign [edge_span $edge $from $to] side begin end
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    lappend assigned $name
    set bterm [[block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_edge [dict get [list top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
      left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]] $side]
    set along [expr {$side in {top bottom} ? $x : $y}]
    if {!$on_edge || $along < $begin - 0.001 || $along > $end + 0.001} {
      verdict pin_side/$name 0 [format "at (%.3f %.3f), planned %s %.1f to %.1f" $x $y $side $begin $end]
    }
  }
}
foreach {name edge} $centred_pins {
  lappend assigned $name
  lassign [edge_span $edge 0.5 0.5] side middle
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  set along [microns [expr {$side in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
  set on_edge [dict get [list top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
    left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]] $side]
  verdict pin_centre/$name [expr {$on_edge && abs($along - $middle) < 1.0}] \
    [format "%.3f from the %s edge's middle, %s" [expr {$along - $middle}] $side [expr {$on_edge ? "on that edge" : "not on that edge"}]]
}
set unplanned {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
    lappend unplanned [$bterm getName]
  }
}
verdict pin_sides [expr {[llength $unplanned] == 0}] "[llength $assigned] pins planned, unplanned: [lrange $unplanned 0 9]"

# routing layers: settings against the locked limits, and pin shapes
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> limit_supply_layer
set flow_top [lindex [split $signal_layers -] 1]
verdict routing_layers [expr {$flow_top eq $limit_layer && $top_signal_layer eq $limit_layer}] \
  "flow routes signals on $signal_layers, limit $limit_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict pin_layers [expr {[llength $high_pins] == 0}] "signal pins above $limit_layer: [lrange [lsort -unique $high_pins] 0 9]"
verdict supply_pin_layer [expr {$supply_layers eq $limit_supply_layer}] "supply pins on $supply_layers, limit $limit_supply_layer"

# scan chains, traced from the scan inputs through SI, QN and lockup latches
source $flow_dir/scan_trace.tcl

set on_chain [dict create]
set chains 0
set longest 0
set chain_faults {}
foreach bterm [[block] getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [next_on_chain $net]] == 0} {
    continue
  }
  incr chains
  set length 0
  set previous_root ""
  set last ""
  while 1 {
    set hops [next_on_chain $net]
    # repair can replace the end buffer by its own
    if {[llength $hops] == 0 && $length > 0 && [scan_out_behind $net] ne ""} {
      break
    }
    if {[llength $hops] != 1} {
      lappend chain_faults "[$bterm getName]: [llength $hops] scan loads on [$net getName]"
      break
    }
    set inst [[lindex $hops 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_out_buffer* [$inst getName]]} {
      if {![string match scan_out* [port_behind [[$inst findITerm Y] getNet]]]} {
        lappend chain_faults "[$bterm getName]: end buffer drives no scan output"
      }
      break
    }
    if {[string match DLL* $master]} {
      set net [[$inst findITerm Q] getNet]
      set previous_root ""
      continue
    }
    if {[dict exists $on_chain $inst]} {
      lappend chain_faults "[$bterm getName]: [$inst getName] is on two chains"
      break
    }
    dict set on_chain $inst [$bterm getName]
    set root [clock_root $inst]
    if {$previous_root ne "" && $root ne $previous_root} {
      lappend chain_faults "[$bterm getName]: tree changes at [$inst getName] without a lockup latch"
    }
    set previous_root $root
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set longest [expr {max($longest, $length)}]
  if {$length > $scan_chain_limit} {
    lappend chain_faults "[$bterm getName]: $length flops"
  }
  if {$last ne "" && [synchronizer_first_stage $last]} {
    lappend chain_faults "[$bterm getName]: ends on synchronizer first stage [$last getName]"
  }
}
set scan_flops 0
set async_on_chain {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[$inst findITerm RESETN] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    lappend async_on_chain [$inst getName]
  }
}
verdict scan_chain_count [expr {$chains == $scan_chain_count}] "$chains chains, $scan_chain_count planned"
verdict scan_chain_length [expr {$longest <= $scan_chain_limit && $longest > 0}] "longest $longest flops, limit $scan_chain_limit"
verdict scan_coverage [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on chains"
verdict scan_structure [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 4]"
verdict scan_reset_synchronizers [expr {[llength $async_on_chain] == 0}] "asynchronous-reset flops on chains: $async_on_chain"

source $flow_dir/check_spares.tcl

close $report
if {$failures > 0} {
  error "check_floorplan: $failures checks failed, see $build_dir/check_floorplan.rpt.tmp"
}
file rename -force $build_dir/check_floorplan.rpt.tmp $build_dir/check_floorplan.rpt
