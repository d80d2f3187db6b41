# Session set-up shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set repo_dir [file dirname $flow_dir]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc package_constant {name} {
  global repo_dir
  set text [read_file $repo_dir/rtl/common/brx_pkg.sv]
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "brx_pkg has no integer constant $name"
  }
  return $value
}

# The settings file of the level and its variant: the released design's
# flow/LEVEL/settings.tcl, or a derivative's, which the build passes in.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  set settings_file [file normalize $::env(LEVEL_SETTINGS)]
} else {
  set settings_file $flow_dir/$level/settings.tcl
}
source $settings_file

set_thread_count $::env(PNR_THREADS)

# Additions of the layout tool in use live beside its other files. A stage
# calls hook NAME at a fixed point, and a missing hook does nothing.
proc hook {name} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name
  }
}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# kit views
set vt_tags {R L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  if {[info exists macro_lef_copies] && [dict exists $macro_lef_copies $macro]} {
    lappend lef_files [dict get $macro_lef_copies $macro]
  } else {
    lappend lef_files $platform_dir/lef/$macro.lef
  }
}

proc liberty_files {corner} {
  global platform_dir vt_tags macro_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_tags {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
  }
  # The SRAM views are typical only, so every corner reads the same file.
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_corner_liberty {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  foreach file [partition_liberty $corner] {
    read_liberty $file
  }
}

proc read_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC_FILE)
  set_dont_use $dont_use_cells
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets are routed on M4 and above, which have well under half the
  # resistance that the kit assumes for clock wires.
  set_wire_rc -clock -layer M5
}

proc open_netlist {} {
  global lef_files design
  foreach file $lef_files {
    read_lef $file
  }
  foreach file [partition_lef] {
    read_lef $file
  }
  read_corner_liberty $::env(CORNER)
  read_verilog $::env(NETLIST)
  link_design $design
  read_constraints
  set_wire_values
}

# stage databases
proc open_stage {name} {
  global build_dir
  read_corner_liberty $::env(CORNER)
  read_db $build_dir/$name.odb
  hook optimization_settings
  read_constraints
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The slow and fast corners in one session, for repair after the tree. Each
# corner reads its own views of the partition too.
set repair_corners {slow SS fast FF}

proc open_stage_corners {name} {
  global build_dir repair_corners
  define_corners {*}[dict keys $repair_corners]
  dict for {corner tag} $repair_corners {
    foreach file [concat [liberty_files $tag] [partition_liberty $tag]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $build_dir/$name.odb
  hook optimization_settings
  read_constraints
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold repair to a margin over the constraints' hold uncertainty. The margin
# is carried as further uncertainty while the repair runs, and the repair
# aims at zero over it (or where the layout tool's hook says).
proc repair_hold {margin} {
  global hold_uncertainty
  set aim 0.0
  if {[info commands ::hook_hold_aim] ne ""} {
    set aim [::hook_hold_aim]
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] [all_clocks]
  repair_timing -hold -hold_margin $aim
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}

# The routed stages are timed on OpenROAD's extraction of their DEF, with
# the kit's via resistances, as sign-off extracts. The layout tool's own
# extraction gave 14% more capacitance, and the kit's wire settings left its
# vias at a thousandth of their resistance, so its timing was up to 27 ps
# more hopeful than sign-off's at some endpoints (run record *Layout timer
# against sign-off*). The SPEF reaches every corner of the session.
proc kit_via_resistance {} {
  global platform_dir
  set values {}
  foreach line [split [read_file $platform_dir/setRC.tcl] \n] {
    # kilohms in the timer's units, ohms in the extractor's
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      dict set values $layer [expr {$kilohms * 1000.0}]
    }
  }
  if {[dict size $values] == 0} {
    error "$platform_dir/setRC.tcl gives no via resistance"
  }
  return $values
}

proc time_extracted_wires {name} {
  global platform_dir build_dir lef_files
  set folder [file normalize $build_dir/parasitics]
  file mkdir $folder
  write_def $folder/$name.def

  set script [open $folder/$name.tcl w]
  foreach file [concat $lef_files [partition_lef]] {
    puts $script [list read_lef [file normalize $file]]
  }
  puts $script [list read_def $folder/$name.def]
  dict for {layer ohms} [kit_via_resistance] {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $script [list write_spef $folder/$name.spef]
  close $script

  if {[catch {exec $::env(EXTRACTOR) -no_splash -exit -threads $::env(PNR_THREADS) $folder/$name.tcl \
      > $folder/$name.log 2>@1} message]} {
    error "extraction of $name failed, see $folder/$name.log: $message"
  }
  read_spef $folder/$name.spef
  file delete $folder/$name.def

  # The port budgets count from the register nearest the mean clock
  # arrival, which the constraints choose when they are read. Chosen on the
  # placement's estimates, it left input hold up to 4 ps more hopeful than
  # sign-off's, so the constraints are read again on the extracted wires.
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc strap_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}

# standard-cell area with taps, without fill
proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# An edge span in microns from shares of the edge: side, begin, end
proc edge_span {edge from to} {
  set die [[block] getDieArea]
  set side [dict get {north top south bottom west left east right} $edge]
  set length [microns [expr {$side in {top bottom} ? [$die dx] : [$die dy]}]]
  return [list $side [expr {$from * $length}] [expr {$to * $length}]]
}

# clock skew and insertion of each propagated clock, at the session's corners
proc report_clock_tree_figures {path} {
  file mkdir [file dirname $path]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    report_clock_skew -clock $clock -digits 1 > $path.$clock.skew.rpt
    report_clock_latency -clock $clock -digits 1 > $path.$clock.latency.rpt
  }
}

# worst setup and hold of the session, for the stage's report
proc report_timing_summary {path} {
  file mkdir [file dirname $path]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $path.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $path.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.electrical.rpt
  set summary [open $path.summary.rpt w]
  puts $summary "setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]"
  puts $summary "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
  puts $summary "hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]"
  puts $summary "hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min]]"
  puts $summary "cell_area_um2 [format %.1f [cell_area]]"
  puts $summary "hold_buffers [hold_buffer_count]"
  close $summary
  puts [read_file $path.summary.rpt]
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# scan_en must reach its flops through a buffer tree, not as one long net
proc report_scan_enable_tree {path} {
  set port_net [[[block] findBTerm scan_en] getNet]
  set report [open $path w]
  set nets [list $port_net]
  set level 0
  while {[llength $nets] > 0} {
    set next {}
    set loads 0
    set largest 0
    foreach net $nets {
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr count
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      incr loads $count
      set largest [expr {max($largest, $count)}]
    }
    puts $report "level $level nets [llength $nets] loads $loads largest_fanout $largest"
    set nets $next
    incr level
  }
  close $report
  puts [read_file $path]
}

# clock arrival at each SRAM clock pin against the registers on its clock net's
# parent tree, at the session's latest corner
proc report_sram_clocks {path} {
  global macro_masters sram_clock_pins
  set report [open $path w]
  puts $report "# macro clock pin, its arrival, and the latest arrival among the registers wired to the macro (ps)"
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set registers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set flop [$other getInst]
        if {$flop ne $inst && [[$flop getMaster] isSequential] && [$flop findITerm CLK] ne "NULL"} {
          lappend registers "[$flop getName]/CLK"
        }
      }
    }
    set latest 0.0
    foreach name [lsort -unique $registers] {
      set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
    }
    foreach pin $sram_clock_pins {
      set pin_name "[$inst getName]/$pin"
      if {[$inst findITerm $pin] eq "NULL"} {
        continue
      }
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      puts $report [format "%s %.1f registers %.1f lead %.1f" $pin_name $arrival $latest [expr {$latest - $arrival}]]
    }
  }
  close $report
  puts [read_file $path]
}

# Logic cells out of the channels between partitions
# The channels carry a soft blockage, which the global placer keeps but
# legalization does not: in the grade's top a resized AND2x4 and a tie cell
# of the TX write reset synchronizer came to rest in a channel, which the
# floorplan plan keeps for repair buffers and the lane test clock muxes.
# Such cells go out again through a second legalization with each channel
# hard-blocked and the cells that may stay there held. Where no logic cell
# is in a channel, nothing changes.
# Synthesis flattens the lane test clock muxes, which the plan puts in the
# channels: they are known by their inputs, scan_clk and a lane clock port.
proc lane_test_clock_mux {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal]} {
      lappend inputs [$net getName]
    }
  }
  return [expr {[lsearch -exact $inputs scan_clk] >= 0 && [lsearch -glob $inputs rx_clk*] >= 0}]
}

proc keep_logic_out_of_channels {} {
  global channel_cells channel_instances
  if {[info commands channel_areas] eq ""} {
    return
  }
  set areas [channel_areas]
  set in_channel {}
  set strays {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        if {[$master isFiller] || [regexp $channel_cells [$master getName]] || [regexp $channel_instances [$inst getName]] ||
            [$inst getPlacementStatus] ne "PLACED" || [lane_test_clock_mux $inst]} {
          lappend in_channel $inst
        } else {
          lappend strays $inst
        }
      }
    }
  }
  if {[llength $strays] == 0} {
    return
  }
  puts "channels: [llength $strays] logic cells moved out: [lmap inst [lrange $strays 0 9] {$inst getName}]"
  set held {}
  foreach inst $in_channel {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set blockages {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
