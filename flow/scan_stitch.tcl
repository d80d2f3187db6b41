# Scan chains stitched by location after the first global placement
source [file join [file dirname [info script]] common.tcl]

open_stage 6_global_place

source $flow_dir/scan_trace.tcl

# scan flops and their clock trees
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set root($inst) [clock_root $inst]
  }
}

# A synchronizer's first stage is fed straight from a flop of another tree.
# It goes into the chain just ahead of its second stage, so that its output
# still reaches one flop only and no chain ends on it.
set follower [dict create]
set first_stages {}
foreach flop $flops {
  set source [flop_ahead [[$flop findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set source_root [expr {[info exists root($source)] ? $root($source) : [clock_root $source]}]
  if {$source_root eq $root($flop)} {
    continue
  }
  lappend first_stages $flop
  set next [flops_behind [[$flop findITerm QN] getNet]]
  if {[llength $next] == 1 && $root([lindex $next 0]) eq $root($flop)} {
    dict set follower $flop [lindex $next 0]
  }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages, [dict size $follower] paired"

set followers [dict values $follower]
set units_by_root [dict create]
foreach flop $flops {
  if {$flop in $followers} {
    continue
  }
  set unit [list $flop]
  if {[dict exists $follower $flop]} {
    lappend unit [dict get $follower $flop]
  }
  dict lappend units_by_root $root($flop) $unit
}

# Registers behind one clock gate sit on a branch of their own, and a scan
# hop between two branches is timed across most of the tree. The registers of
# each gate therefore follow each other in a chain.
proc clock_gate_of {unit} {
  set net [[[lindex $unit 0] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      return [$inst getName]
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each gate's units move up to the place of the gate's first unit.
proc group_by_gate {units} {
  set by_gate [dict create]
  foreach unit $units {
    set gate [clock_gate_of $unit]
    if {$gate ne ""} {
      dict lappend by_gate $gate $unit
    }
  }
  set grouped {}
  set done [dict create]
  foreach unit $units {
    set gate [clock_gate_of $unit]
    if {$gate eq ""} {
      lappend grouped $unit
    } elseif {![dict exists $done $gate]} {
      lappend grouped {*}[dict get $by_gate $gate]
      dict set done $gate 1
    }
  }
  return $grouped
}

# Order each tree's flops along columns, up one column and down the next, so
# that a chain covers one strip of the core.
set core [[block] getCoreArea]
set column_width [expr {double([$core dx]) / $scan_chain_count}]
proc serpentine_key {unit} {
  global column_width core
  set inst [lindex $unit 0]
  lassign [$inst getLocation] x y
  set column [expr {int(($x - [$core xMin]) / $column_width)}]
  set height [expr {$column % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
  return [expr {$column * 1e9 + $height}]
}

# each tree's units in serpentine order, smallest tree first
set trees [lsort -command {apply {{a b} {
    upvar units_by_root units
    expr {[llength [dict get $units $a]] - [llength [dict get $units $b]]}
  }}} [dict keys $units_by_root]]
set ordered_by_tree [dict create]
foreach tree $trees {
  set keyed {}
  foreach unit [dict get $units_by_root $tree] {
    lappend keyed [list [serpentine_key $unit] $unit]
  }
  dict set ordered_by_tree $tree [group_by_gate [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]]
  puts "scan stitch: tree $tree, [llength [dict get $units_by_root $tree]] units"
}

# chains of near-equal length
set total [llength $flops]
set length [expr {int(ceil(double($total) / $scan_chain_count))}]
if {$length > $scan_chain_limit} {
  error "$total scan flops in $scan_chain_count chains gives $length a chain, over $scan_chain_limit"
}

# The flops of the smaller trees open the first chains, in shares short of a
# whole chain, and the main tree fills the rest. Every chain then ends on the
# main tree. A chain that ended in a lane, TX or APB domain would carry that
# domain's data to a scan output timed on core_clk in functional mode, an
# unsynchronized crossing.
set main_units [dict get $ordered_by_tree [lindex $trees end]]
set other_units {}
foreach tree [lrange $trees 0 end-1] {
  lappend other_units {*}[dict get $ordered_by_tree $tree]
}
set other_flops [llength [concat {*}$other_units]]
set pieces [expr {int(ceil(double($other_flops) / ($length - 4)))}]
set share [expr {$pieces > 0 ? int(ceil(double($other_flops) / $pieces)) : 0}]

proc unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}

if {[info exists scan_chain_order] && $scan_chain_order eq "across"} {
  # Every chain runs across the whole level and back, so that it starts and
  # ends next to the scan ports on the east edge. The main tree's flops are dealt
  # in order of x to the chain that is shortest so far. A smaller tree's flops
  # go in whole blocks, one to a chain, placed in the chain where they stand,
  # which costs two lockup latches a block.
  set half [expr {$length / 2}]
  set block_index 0
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set items($index) {}
    set filled($index) 0
  }
  foreach tree [lrange $trees 0 end-1] {
    set units [lsort -command {apply {{a b} {expr {[unit_x $a] < [unit_x $b] ? -1 : [unit_x $a] > [unit_x $b]}}}} \
      [dict get $units_by_root $tree]]
    set tree_flops [llength [concat {*}$units]]
    set per_block [expr {int(ceil(double($tree_flops) / int(ceil(double($tree_flops) / $half))))}]
    set block {}
    foreach unit $units {
      lappend block $unit
      if {[llength [concat {*}$block]] >= $per_block || $unit eq [lindex $units end]} {
        set middle [expr {([unit_x [lindex $block 0]] + [unit_x [lindex $block end]]) / 2.0}]
        lappend items($block_index) [list $middle $block other]
        incr filled($block_index) [llength [concat {*}$block]]
        incr block_index
        set block {}
      }
    }
  }
  if {$block_index > $scan_chain_count} {
    error "scan stitch: $block_index blocks of smaller trees for $scan_chain_count chains"
  }
  # A gate's units go to one chain together, in pieces of at most half a
  # chain, in order of x.
  set main_items {}
  set gate_units [dict create]
  foreach unit $main_units {
    set gate [clock_gate_of $unit]
    if {$gate eq ""} {
      lappend main_items [list [unit_x $unit] [list $unit]]
    } else {
      dict lappend gate_units $gate $unit
    }
  }
  dict for {gate units} $gate_units {
    set units [lsort -command {apply {{a b} {expr {[unit_x $a] < [unit_x $b] ? -1 : [unit_x $a] > [unit_x $b]}}}} $units]
    set pieces [expr {int(ceil(double([llength [concat {*}$units]]) / $half))}]
    set per_piece [expr {int(ceil(double([llength $units]) / $pieces))}]
    for {set start 0} {$start < [llength $units]} {incr start $per_piece} {
      set piece [lrange $units $start [expr {$start + $per_piece - 1}]]
      set middle [expr {([unit_x [lindex $piece 0]] + [unit_x [lindex $piece end]]) / 2.0}]
      lappend main_items [list $middle $piece]
    }
  }
  foreach item [lsort -real -index 0 $main_items] {
    set shortest 0
    for {set index 1} {$index < $scan_chain_count} {incr index} {
      if {$filled($index) < $filled($shortest)} {
        set shortest $index
      }
    }
    lassign $item x units
    lappend items($shortest) [list $x $units main]
    incr filled($shortest) [llength [concat {*}$units]]
  }
  set chains {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    # Every other item goes out westwards, the rest come back east, so that
    # the chain both starts and ends near the scan ports.
    set outward {}
    set homeward {}
    set position 0
    foreach item [lsort -real -index 0 $items($index)] {
      if {$position % 2} {
        set outward [linsert $outward 0 $item]
      } else {
        lappend homeward $item
      }
      incr position
    }
    set ordered_items [concat $outward $homeward]
    # the last item must be of the main tree
    if {[lindex $ordered_items end 2] ne "main"} {
      set last_main [lsearch -index 2 -exact -all $ordered_items main]
      set position [lindex $last_main end]
      set moved [lindex $ordered_items $position]
      set ordered_items [concat [lreplace $ordered_items $position $position] [list $moved]]
    }
    set chain {}
    foreach item $ordered_items {
      foreach unit [lindex $item 1] {
        lappend chain {*}$unit
      }
    }
    if {[llength $chain] > $scan_chain_limit} {
      error "scan stitch: chain $index has [llength $chain] flops, over $scan_chain_limit"
    }
    lappend chains $chain
  }
} else {
  set chains {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain {}
    while {[llength $other_units] > 0 && [llength $chain] < $share} {
      lappend chain {*}[lindex $other_units 0]
      set other_units [lrange $other_units 1 end]
    }
    while {[llength $main_units] > 0} {
      set unit [lindex $main_units 0]
      if {$index < $scan_chain_count - 1 && [llength $chain] + [llength $unit] > $length} {
        break
      }
      lappend chain {*}$unit
      set main_units [lrange $main_units 1 end]
    }
    lappend chains $chain
  }
  if {[llength $other_units] > 0 || [llength $main_units] > 0} {
    error "scan stitch: [llength $other_units] and [llength $main_units] units left over"
  }
}

# wiring
set db [ord::get_db]
set lockup_cell [$db findMaster $lockup_master]
set buffer_cell [$db findMaster $scan_port_buffer]

# whether a net is undriven or driven by a tie cell, through buffers
proc tied_off {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)[A-Za-z0-9]*_ASAP7} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Removes a net that drives nothing, with its driver, and so on backwards.
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}

# Scan ports that the netlist leaves free belong to this level's own chains;
# the others already reach a partition.
proc free_scan_ports {} {
  set inputs {}
  set outputs {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend inputs [list $bit $bterm]
      }
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      if {[tied_off $net]} {
        lappend outputs [list $bit $bterm]
      }
    }
  }
  return [list [lmap pair [lsort -integer -index 0 $inputs] {lindex $pair 1}] \
    [lmap pair [lsort -integer -index 0 $outputs] {lindex $pair 1}]]
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}

lassign [free_scan_ports] scan_inputs scan_outputs
if {[llength $scan_inputs] != $scan_chain_count || [llength $scan_outputs] != $scan_chain_count} {
  error "[llength $scan_inputs] free scan inputs and [llength $scan_outputs] free scan outputs for $scan_chain_count chains"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# just inside the core next to a port's pin
proc place_at_port {inst bterm} {
  set core [[block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [dbu 1.0], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [dbu 1.0], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lockups 0
set report [open $build_dir/scan_chains.txt w]
puts $report "# scan chains of [[block] getName] as stitched by flow/scan_stitch.tcl (generated)"
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]

  # The placer's port buffering skips the scan inputs, which are held by case
  # analysis in functional mode, so each gets its buffer here.
  set in_port [lindex $scan_inputs $index]
  set buffer [odb::dbInst_create [block] $buffer_cell "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [port_net $in_port]
  set net [odb::dbNet_create [block] "scan_in_$index"]
  [$buffer findITerm Y] connect $net
  place_at_port $buffer $in_port
  $buffer setDoNotTouch 1
  set previous ""
  foreach flop $chain {
    if {$previous ne "" && $root($flop) ne $root($previous)} {
      set latch [odb::dbInst_create [block] $lockup_cell "scan_lockup_${index}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      place_beside $latch $previous
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    set previous $flop
  }

  # The port leaves its netlist driver (a tie cell, perhaps buffered) for a
  # buffer from the last flop.
  set out_port [lindex $scan_outputs $index]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead $old_net
  }
  set out_net [odb::dbNet_create [block] "scan_out_$index"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create [block] $buffer_cell "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer $previous
  $buffer setDoNotTouch 1

  puts $report "chain $index in [[lindex $scan_inputs $index] getName] out [$out_port getName] length [llength $chain] first [[lindex $chain 0] getName] last [$previous getName]"
  puts "scan stitch: chain $index, [llength $chain] flops"
}
close $report
puts "scan stitch: [llength $chains] chains, $lockups lockup latches"

global_connect
save_stage 7_stitch
