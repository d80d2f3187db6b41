# scan_clk balance at the test clock muxes
# In shift mode every flop runs on scan_clk, through the mux of its own
# functional clock and that clock's tree. The lane, TX and APB trees are far
# shorter than the core_clk tree, and must stay short for their ports' hold
# in functional mode, so scan_clk is delayed on its way to their muxes until
# each tree's registers see it when the core_clk registers do. Without this,
# shift-mode hold between the trees took thousands of hold buffers. A
# partition's registers count at its pins with the tree latency that its
# timing view gives.

# Partition tree latency behind a clock pin: the latest register's rising
# arrival in the partition's slow view (max_clock_tree_path), at the slew that
# reaches the pin
proc view_latency_table {pin} {
  global env
  set path $env(CHAIN_ABSTRACT)/brx_chain_SS.lib
  set text [read_file $path]
  set pattern [string map [list PIN $pin] {pin\s*\(\s*"?PIN"?\s*\)}]
  if {![regexp -indices $pattern $text found]} {
    error "shift clocks: $path has no pin $pin"
  }
  set start [lindex $found 1]
  set end [string first "pin(" $text $start]
  set at [string first "max_clock_tree_path" $text $start]
  if {$at < 0 || ($end >= 0 && $at > $end)} {
    error "shift clocks: pin $pin of $path has no max_clock_tree_path"
  }
  if {![regexp -start $at {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "shift clocks: no cell_rise table under pin $pin of $path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "shift clocks: $path has no template $template"
  }
  return [list [split $index ,] [split $values ,]]
}

# linear in the slew, held at the table's ends
proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i <= $last} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values $last]
}

proc internal_latency {inst pin} {
  global latency_table
  set slew [get_property [get_pins "[$inst getName]/$pin"] slew_max_rise]
  return [table_value $latency_table($pin) $slew]
}

# registers and partition clock pins behind a net, through buffers, and
# through clock gates where the level's settings ask for it
# (scan_balance_through_gates). Without that a gate counts as one register
# at its own clock pin: in the grade's first full pass the TX FIFO's 256
# entry registers sat behind eight gates 75 ps ahead of the ungated TX
# registers at FF in shift mode, and their hold into the core's read data
# took buffers that cost functional setup.
proc clock_sinks {net} {
  set through_gates [expr {[info exists ::scan_balance_through_gates] && $::scan_balance_through_gates}]
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$through_gates && [regexp {^ICG} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        } elseif {[$master isBlock] || [$master isSequential]} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# mean scan_clk arrival at the registers behind a mux, with the partitions'
# own tree latency added at their pins
proc mean_arrival {mux} {
  set total 0.0
  set count 0
  foreach iterm [clock_sinks [output_net $mux]] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set arrival [expr {$arrival + [internal_latency $inst $pin]}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# the partition whose lane tree a mux clocks, or NULL
proc lane_partition {mux} {
  foreach iterm [clock_sinks [output_net $mux]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::partition_master && [[$iterm getMTerm] getName] ne "core_clk"} {
      return $inst
    }
  }
  return NULL
}

proc core_arrival {partition} {
  set pin [get_pins "[$partition getName]/core_clk"]
  return [expr {[get_property $pin arrival_max_rise] + [internal_latency $partition core_clk]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# the mux pins that scan_clk reaches, through the buffers of its own nets
# Repair may drive a long scan_clk net through a pair of inverters, which
# counts as a buffer when the pair is whole.
proc scan_clock_pins {mux} {
  set pins {}
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set inverted 0
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
      if {!$inverted && [[block] findBTerm scan_clk] ne "NULL" && [[[block] findBTerm scan_clk] getNet] eq $net} {
        lappend pins $iterm
        break
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      if {[regexp {^INV} [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $pins
}

foreach pin {core_clk rx_clk} {
  set latency_table($pin) [view_latency_table $pin]
}

set muxes [dict create]
proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "shift clocks: [$net getName] drives nothing"
}

# each port's mux, behind the port buffer and any buffers of the tree
foreach port $clock_ports {
  set inst [first_load [[[block] findBTerm $port] getNet]]
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set inst [first_load [output_net $inst]]
  }
  dict set muxes $port $inst
}
# Placement balances every tree to the latest one and only adds buffers,
# since its wires are estimates. On the routed layout the core_clk tree is
# the reference, and the other chains grow or shrink to meet it. The wires
# stay as extracted there: the delay buffers sit at their mux, so the short
# nets between them carry next to no wire.
if {$scan_balance_stage eq "routed"} {
  set target [mean_arrival [dict get $muxes core_clk]]
} else {
  set target 0.0
  dict for {port mux} $muxes {
    set target [expr {max($target, [mean_arrival $mux])}]
  }
}
puts "shift clocks: $scan_balance_stage target [format %.1f $target] ps"

proc refresh_wires {} {
  if {$::scan_balance_stage eq "placement"} {
    estimate_parasitics -placement
  }
}

# chain buffers in order from scan_clk to the mux
proc delay_chain {port} {
  set chain {}
  for {set index 0} {[[block] findInst "scan_delay_${port}_$index"] ne "NULL"} {incr index} {
    lappend chain [[block] findInst "scan_delay_${port}_$index"]
  }
  return $chain
}

# one more delay buffer between scan_clk and the mux pins, at the mux
proc add_delay {port mux pins} {
  global delay_master touched_nets
  set index [llength [delay_chain $port]]
  set net [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create [block] $delay_master "scan_delay_${port}_$index"]
  set delayed [odb::dbNet_create [block] "scan_delay_${port}_net$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach pin $pins {
    $pin disconnect
    $pin connect $delayed
  }
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend touched_nets [$net getName]
  refresh_wires
}

# the last delay buffer out again
proc remove_delay {port pins} {
  global touched_nets
  set buffer [lindex [delay_chain $port] end]
  set delayed [[$buffer findITerm Y] getNet]
  set net [[$buffer findITerm A] getNet]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  lappend touched_nets [$net getName]
}

set delay_master [[ord::get_db] findMaster $scan_delay_buffer]
set touched_nets {}
foreach port $clock_ports {
  set mux [dict get $muxes $port]
  set pins [scan_clock_pins $mux]
  if {[llength $pins] == 0} {
    error "shift clocks: scan_clk does not reach the $port mux"
  }
  set start_arrival [mean_arrival $mux]
  set start_length [llength [delay_chain $port]]

  # A lane tree only talks to the core tree of its own partition, through the
  # crossings of its RX FIFO, so its mux is balanced against those registers.
  set partition [lane_partition $mux]
  set port_target $target
  if {$partition ne "NULL"} {
    set port_target [core_arrival $partition]
  }
  # A level may launch a tree's registers later than the core's on purpose
  # (scan_balance_offsets, ps at SS): see the grade's settings.
  if {[info exists ::scan_balance_offsets] && [dict exists $::scan_balance_offsets $port]} {
    set port_target [expr {$port_target + [dict get $::scan_balance_offsets $port]}]
  }

  while {[mean_arrival $mux] < $port_target - $scan_balance_tolerance && [llength [delay_chain $port]] < 60} {
    add_delay $port $mux $pins
  }

  # Only the routed balance takes buffers out, last first. A buffer moves the
  # registers by more than twice the tolerance at SS (33 ps), so it can step
  # over the whole window, and the nearer side is kept.
  if {$scan_balance_stage eq "routed"} {
    while {[mean_arrival $mux] > $port_target + $scan_balance_tolerance && [llength [delay_chain $port]] > 0} {
      remove_delay $port $pins
    }
    set short [expr {$port_target - [mean_arrival $mux]}]
    if {$short > $scan_balance_tolerance} {
      add_delay $port $mux $pins
      if {[mean_arrival $mux] - $port_target > $short} {
        remove_delay $port $pins
      }
    }
  }

  puts [format "shift clocks: %s registers from %.1f to %.1f ps against %.1f, %d delay buffers, was %d" \
    $port $start_arrival [mean_arrival $mux] $port_target [llength [delay_chain $port]] $start_length]
}
