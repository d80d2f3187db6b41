# Functional ECO on the routed top: the patched RTL's new logic on spare
# cells, reconnected in metal only. Cells keep their places; the nets whose
# pins changed lose their wires and are routed again.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_corner_liberty $::env(CORNER)
read_db $::env(ECO_BASE_DB)
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# names in the database escape the brackets of flattened names
proc eco_find {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[block] find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name in the base"
}

set touched [dict create]
set new_nets 0

proc eco_net {name} {
  global touched new_nets
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "eco: no net $name in the base"
    }
    set net [odb::dbNet_create [block] $name]
    incr new_nets
  }
  dict set touched [$net getName] $net
  return $net
}

# Frees a spare from its tie net. The tie net's mark is lifted for the
# change and set again, so that repair keeps off what stays tied.
proc eco_free {inst} {
  global touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![string match spare_tie_* [$net getName]]} {
      error "eco: [$inst getName] is not a free spare ([$iterm getMTerm] on [$net getName])"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    dict set touched [$net getName] $net
  }
}

proc eco_connect {inst connections} {
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [eco_net $net_name]
  }
}

set used {}

proc eco_use_spare {name connections} {
  global used
  set inst [eco_find Inst $name]
  eco_free $inst
  eco_connect $inst $connections
  $inst setDoNotTouch 1
  lappend used $inst
}

# A spare flop takes its clock from the leaf net of a register beside it
# that the patched netlist clocks alike.
proc eco_use_spare_flop {name partners connections} {
  global used touched
  set inst [eco_find Inst $name]
  eco_free $inst
  set clock [[[eco_find Inst [lindex $partners 0]] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  dict set touched [$clock getName] $clock
  eco_connect $inst $connections
  lappend used $inst
}

proc eco_reconnect {inst_name pin net_name} {
  global touched
  set iterm [[eco_find Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

file mkdir $build_dir/reports

# cells without a load in the base are left as they are
source $flow_dir/eco_tie_dead.tcl
set skip [dict create]
foreach inst [unloaded_cells] {
  dict set skip [$inst getName] 1
}

# the edits, with the global router following them
global_route -start_incremental
source $::env(ECO_EDITS)

# Cells that the edits left without a load, then the cells that drove only
# those, get every input on the nearest cluster's tie net and their outputs
# opened, so that they neither load their nets nor switch. A cell with no
# tie net within the spares' reach is left connected.
set tie_cells [dict create]
foreach net [[block] getNets] {
  if {[string match spare_tie_c* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tie_cells $net [inst_centre [$iterm getInst]]
      }
    }
  }
}
set tied {}
set left {}
while {1} {
  set found [lmap inst [unloaded_cells] {expr {[dict exists $skip [$inst getName]] ? [continue] : $inst}}]
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    dict set skip [$inst getName] 1
    lassign [inst_centre $inst] x y
    set nearest Inf
    dict for {net centre} $tie_cells {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set tie $net
      }
    }
    set row [list [$inst getName] [[$inst getMaster] getName] [format %.1f $nearest]]
    if {$nearest > $spare_reach} {
      lappend left [linsert $row 2 none]
      continue
    }
    tie_cell $inst $tie
    lappend tied [linsert $row 2 [$tie getName]]
  }
}

# nets left with no pin at all go, wires and all
set removed 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
}
puts "eco: [llength $tied] cells without a load tied off, [llength $left] out of reach of a tie net, $removed empty nets removed"

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $used] spares used, $new_nets new nets, $rerouted nets to route again"
global_route -end_incremental

# The base's wires are fixed while the touched nets are routed. Free to
# move, the router shifted 280 base nets out of the way on the FIFO repair's
# base, most of them on M6 over the band's east banks, and the changed top
# counted 420 nets routed again against its goal of 400.
set frozen_nets {}
foreach net [[block] getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    $net setWireType FIXED
    lappend frozen_nets $net
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/patch_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach net $frozen_nets {
  $net setWireType ROUTED
}
puts "eco: [llength $frozen_nets] base nets kept fixed while the patch was routed"

# A few violations against base wires can be left, which a second pass
# mends with every wire free to move.
set left_violations [regexp -all {violation type} [read_file $build_dir/reports/patch_route_drc.rpt]]
puts "eco: $left_violations violations left against fixed wires"
if {$left_violations > 0} {
  detailed_route -output_drc $build_dir/reports/patch_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $build_dir/reports/patch_antenna.rpt
global_connect

set report [open $build_dir/reports/patch_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
set report [open $build_dir/reports/tied_cells.tsv w]
puts $report "cell\tmaster\ttie_net\tdistance_um"
foreach row [concat $tied $left] {
  puts $report [join $row \t]
}
close $report
set report [open $build_dir/reports/used_spares.txt w]
puts $report "level [[block] getName]"
puts $report [join [lsort [lmap inst $used {$inst getName}]] \n]
close $report
save_stage 1_patch
