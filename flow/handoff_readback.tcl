# Read-back of a level's hand-off LEF and Liberty: a wrapper that holds the
# level as one macro, placed and timed on those views alone
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
set view_lef [handoff_input HANDOFF_LEF]
set view_lib [handoff_input HANDOFF_LIB]
set netlist [handoff_input HANDOFF_NETLIST]
set layout_def [handoff_input HANDOFF_DEF]
set own_ports [handoff_input HANDOFF_PORTS]
set report_path $::env(HANDOFF_REPORT)
set wrapper handoff_$design
set failures {}

# ports of the level, from its final netlist
set ports {}
set in_module 0
foreach line [split [read_file $netlist] \n] {
  if {[regexp "^module\\s+$design\\M" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^endmodule} $line]} {
    break
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction range msb lsb name]} {
    lappend ports [list $name $direction $msb $lsb]
  }
}
if {[llength $ports] == 0} {
  error "$netlist has no ports of $design"
}

# wrapper, one port of its own for each port of the level
set wrapper_file $build_dir/readback/$wrapper.v
file mkdir [file dirname $wrapper_file]
set declarations {}
set connections {}
foreach port $ports {
  lassign $port name direction msb lsb
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $wrapper_file w]
puts $channel "module $wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

# views
foreach file $lef_files {
  if {[string match *asap7sc7p5t* [file tail $file]] || [string match *tech* [file tail $file]]} {
    read_lef $file
  }
}
read_lef $view_lef
read_liberty $view_lib
read_verilog $wrapper_file
link_design $wrapper

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$view_lef has no macro $design"
}
set lib_cells [get_lib_cells -quiet */$design]
if {[llength $lib_cells] != 1} {
  error "$view_lib has no cell $design"
}
set lib_cell [lindex $lib_cells 0]

# every port bit is a pin of the LEF and of the Liberty, with its direction
set bits 0
set lef_direction {input INPUT output OUTPUT inout INOUT}
foreach port $ports {
  lassign $port name direction msb lsb
  set names [list $name]
  if {$msb ne ""} {
    set names {}
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend names "$name\[$index\]"
    }
  }
  foreach bit $names {
    incr bits
    set mterm [$master findMTerm $bit]
    if {$mterm eq "NULL"} {
      lappend failures "LEF: no pin $bit"
    } elseif {[$mterm getIoType] ne [dict get $lef_direction $direction]} {
      lappend failures "LEF: pin $bit is [$mterm getIoType], the netlist has $direction"
    } elseif {[llength [$mterm getMPins]] == 0} {
      lappend failures "LEF: pin $bit has no shape"
    }
    set lib_pin [get_lib_pins -quiet [get_full_name $lib_cell]/$bit]
    if {[llength $lib_pin] == 0} {
      lappend failures "Liberty: no pin $bit"
    } elseif {[get_property [lindex $lib_pin 0] direction] ne $direction} {
      lappend failures "Liberty: pin $bit is [get_property [lindex $lib_pin 0] direction], the netlist has $direction"
    }
  }
}

# no signal pin that the level does not have
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
}
if {$signal_pins != $bits} {
  lappend failures "LEF: $signal_pins signal pins, the netlist has $bits port bits"
}

# supply pins on the level's supply layer
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend failures "LEF: no $type pin $supply"
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $supply_pin_layer]} {
    lappend failures "LEF: $supply is on [join $layers {, }], not $supply_pin_layer alone"
  }
}

# obstructions on every routing layer up to the supply pins
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
set top_index [string range $supply_pin_layer 1 end]
for {set index 1} {$index <= $top_index} {incr index} {
  if {"M$index" ni $obstructed} {
    lappend failures "LEF: no obstruction on M$index"
  }
}

# outline of the routed level
set die {}
foreach line [split [read_file $layout_def] \n] {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[string match COMPONENTS* $line]} {
    break
  }
}
if {[llength $die] != 4} {
  error "$layout_def has no DIEAREA"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend failures "LEF: $width x $height um, the layout is $die_width x $die_height um"
}

# test placement: the level alone in a die 10 um larger on every side
set margin 10.0
initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
source $platform_dir/openRoad/make_tracks.tcl
set inst [[block] findInst u_block]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set placed [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
set core [[block] getCoreArea]
if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  lappend failures "placement: the macro at $placed leaves the core"
}
set unplaced 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL" && [llength [[$iterm getMTerm] getMPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend failures "placement: $unplaced connected pins of the macro have no shape"
}

# port timing through the view against the level's own
foreach command [port_check_commands [handoff_input HANDOFF_SDC] view] {
  eval $command
}
set view_slacks [port_slacks]
set own_slacks {}
foreach line [split [string trim [read_file $own_ports]] \n] {
  if {[regexp {^#} $line]} {
    continue
  }
  lassign $line name setup hold
  dict set own_slacks $name [list $setup $hold]
}
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set mode $::env(HANDOFF_MODE)
set compared_patterns $::env(HANDOFF_COMPARE_PORTS)
set left_out 0
set bound_only [latency_free_ports [handoff_input HANDOFF_SDC]]
set compared 0
set not_compared {}
set worst {0.0 - -}
set lines {}
dict for {name own} $own_slacks {
  set wanted 0
  foreach pattern $compared_patterns {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    incr left_out
    continue
  }
  if {![dict exists $view_slacks $name]} {
    if {$own eq {INF INF}} {
      continue
    }
    lappend failures "timing: port $name is timed in the level, not through the view"
    continue
  }
  set view [dict get $view_slacks $name]
  foreach side {setup hold} own_value $own view_value $view {
    if {$own_value eq "INF" && $view_value eq "INF"} {
      continue
    }
    if {$own_value eq "INF" || $view_value eq "INF"} {
      set shown [lmap value [list $own_value $view_value] {
        if {$value eq "INF"} {string cat INF} else {format %.1f $value}
      }]
      lappend failures "timing: $side at $name is [lindex $shown 0] ps in the level and [lindex $shown 1] through the view"
      continue
    }
    set difference [expr {$view_value - $own_value}]
    if {$side eq "setup" && $name in $bound_only} {
      lappend not_compared [format "%s setup, bounded by set_max_delay alone: %.1f ps in the level, %.1f through the view" \
        $name $own_value $view_value]
      continue
    }
    incr compared
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference $side $name]
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "timing: %s at %s is %.1f ps in the level and %.1f through the view" $side $name $own_value $view_value]
    }
    lappend lines [format "%-24s %-5s level %9.1f view %9.1f difference %7.1f" $name $side $own_value $view_value $difference]
  }
}

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set channel [open $report_path.tmp w]
puts $channel "# $design views read back in $mode mode at $corner: $view_lef, $view_lib"
puts $channel "ports compared: $compared_patterns; ports left out: $left_out; case analysis dropped: [expr {[info exists ::env(HANDOFF_FREE_PORTS)] && $::env(HANDOFF_FREE_PORTS) ne {} ? $::env(HANDOFF_FREE_PORTS) : {none}}]"
puts $channel "port bits $bits, LEF signal pins $signal_pins, supply layer $supply_pin_layer, obstructions [join $obstructed { }]"
puts $channel "outline $width x $height um, placed at $placed, pins without shape $unplaced"
puts $channel [format "port slacks compared %d, largest difference %.1f ps (%s at %s), tolerance %s ps" \
  $compared {*}$worst $tolerance]
foreach line $not_compared {
  puts $channel "not compared: $line"
}
foreach failure [lrange $failures 0 49] {
  puts $channel "FAIL $failure"
}
puts $channel [join $lines \n]
puts $channel "$verdict $design views in $mode mode at $corner"
close $channel
file rename -force $report_path.tmp $report_path
puts "$verdict $design [file tail $view_lib] in $mode mode at $corner: [llength $failures] faults, $compared port slacks compared"
foreach failure [lrange $failures 0 9] {
  puts "  $failure"
}
if {$verdict ne "PASS"} {
  exit 1
}
