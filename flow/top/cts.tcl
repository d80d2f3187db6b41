# brisling_rxic clock trees
source [file join [file dirname [info script]] .. common.tcl]

open_stage 8_detail_place
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put the SRAMs on one macro tree of their own, far
# ahead of the registers. They come off the tree here and are hung on it
# afterwards, near the registers that talk to them.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Test clock muxes
# The muxes were placed with the detailed placement (flow/top/clock_muxes.tcl).
# A buffer at each clock pin gives the port the driver that sign-off asks of
# every switching port.
source [file join [file dirname [info script]] clock_muxes.tcl]
foreach port $clock_ports {
  lassign [[mux_of $port] getLocation] x y
  insert_buffer -net $port -buffer_cell $clock_port_buffer -buffer_name ${port}_port_buffer \
    -net_name ${port}_mux -location [list [microns $x] [microns $y]]
}
detailed_placement

# The tree builder starts each tree at its clock's port and goes through the
# test clock mux, and it builds and balances a tree below every clock gate.
# Given the mux outputs as its nets, it left the nets behind the gates as they
# were: one gate then drove 64 registers 100 um apart with a 176 ps edge, and
# a partition's clock pin came 48 ps after another's.
# The leaf clusters' buffer and size, where the settings name them; else the
# tree builder's own choice.
set leaf_options {}
if {[info exists clock_leaf_buffer] && $clock_leaf_buffer ne ""} {
  lappend leaf_options -sink_clustering_buffer $clock_leaf_buffer
}
if {[info exists clock_cluster_size]} {
  lappend leaf_options -sink_clustering_size $clock_cluster_size
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$leaf_options

# The tree builder also gives a clock port's own net a root buffer, ahead of
# the port buffer placed above, and that buffer drives nothing else. Where the
# settings name the port, it is taken out again (about 20 ps of core_clk
# insertion at SS in the speed grade).
if {[info exists unbuffered_clock_ports]} {
  foreach port $unbuffered_clock_ports {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        puts "cts: root buffer [$inst getName] taken off port $port"
        remove_buffers [$inst getName]
      }
    }
  }
}

# The net that clocks most of the registers wired to an instance's pins
proc register_leaf_net {inst} {
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $inst || ![[$flop getMaster] isSequential]} {
        continue
      }
      set clock [$flop findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict incr counts [$clock getNet]
      }
    }
  }
  set best NULL
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  if {$best ne "NULL"} {
    return $best
  }

  # The history SRAM is reached through logic: take the clock of the nearest
  # register of its own unit, which runs on the same clock.
  set unit [lindex [split [$inst getName] .] 0].
  lassign [$inst getLocation] x y
  set nearest Inf
  foreach flop [[block] getInsts] {
    set clock [$flop findITerm CLK]
    if {![string match $unit* [$flop getName]] || ![[$flop getMaster] isSequential] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [$clock getNet]
    }
  }
  return $best
}

# The net that feeds the buffer driving a clock net, or the net itself at a root
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Each SRAM gets a buffer of its own, fed from a level above the leaf that
# clocks its registers, so that its pins add no load to the tree.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst [lsort -unique [lmap iterm $sram_clocks {$iterm getInst}]] {
  set net [register_leaf_net $inst]
  if {$net eq "NULL"} {
    error "cts: no register next to [$inst getName]"
  }
  for {set step 0} {$step < $sram_clock_lead_levels} {incr step} {
    set net [parent_net $net]
  }
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create [block] $sram_buffer_master sram_clkbuf_$name]
  set leaf [odb::dbNet_create [block] sram_clknet_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $sram_clocks {
    if {[$iterm getInst] eq $inst} {
      $iterm connect $leaf
      set pin_box [$iterm getBBox]
    }
  }

  # The buffer stands in the rows beside the clock pin. Above a weight bank
  # it was pushed to the end of the short rows under the partition, fed by
  # the rails from one side only, where sign-off read the band's worst drop.
  set box [$inst getBBox]
  set gap [dbu [expr {$macro_halo + 1.0}]]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] - $gap - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$net getName]"
}

# core_clk trunk
set trunk_nets {}
set nets [list [[[block] findBTerm core_clk] getNet]]
for {set level 0} {$level <= $trunk_levels && [llength $nets] > 0} {incr level} {
  set next {}
  foreach net $nets {
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend next [$other getNet]
        }
      }
    }
  }
  set nets [lsort -unique $next]
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::clock_trunk_nets [lmap net $trunk_nets {$net getName}]
set ::clock_trunk_layers $trunk_layers
hook clock_trunk
puts "cts: [llength $trunk_nets] trunk nets kept to $trunk_layers under rule clock_trunk, routed at default width and spacing"

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree_figures $build_dir/reports/cts
report_sram_clocks $build_dir/reports/cts.sram_clocks.rpt
save_stage 9_cts
