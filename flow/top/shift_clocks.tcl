# scan_clk balance at the test clock muxes
# In shift mode every flop runs on scan_clk, through the mux of its own
# functional clock and that clock's tree. The lane, TX and APB trees are far
# shorter than the core_clk tree, and must stay short for their ports' hold
# in functional mode, so scan_clk is delayed on its way to their muxes until
# each tree's registers see it when the core_clk registers do. Without this,
# shift-mode hold between the trees took thousands of hold buffers.

proc chain_internal_latency {pin} {
  global env
  set text [read_file $env(CHAIN_ABSTRACT)/brx_chain_SS.lib]
  set start [string first "pin ($pin)" $text]
  set at [string first "max_clock_tree_path" $text $start]
  regexp {values\("([^"]*)"\)} [string range $text $at [expr {$at + 400}]] -> values
  set numbers [split $values ,]
  return [lindex $numbers [expr {[llength $numbers] / 2}]]
}

# registers and partition clock pins behind a net, through buffers
proc clock_sinks {net} {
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
        if {[$master isBlock] || [$master isSequential]} {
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
  global internal_latency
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
      set arrival [expr {$arrival + $internal_latency($pin)}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# the mux pins that scan_clk reaches, through the buffers of its own nets
proc scan_clock_pins {mux} {
  set pins {}
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
      if {[[block] findBTerm scan_clk] ne "NULL" && [[[block] findBTerm scan_clk] getNet] eq $net} {
        lappend pins $iterm
        break
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $pins
}

set internal_latency(core_clk) [chain_internal_latency core_clk]
set internal_latency(rx_clk) [chain_internal_latency rx_clk]
puts "shift clocks: partition tree latency core_clk $internal_latency(core_clk) rx_clk $internal_latency(rx_clk)"

set muxes [dict create]
proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "shift clocks: [$net getName] drives nothing"
}

# each port's mux, behind the port buffer
foreach port $clock_ports {
  set inst [first_load [[[block] findBTerm $port] getNet]]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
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

set delay_master [[ord::get_db] findMaster $scan_delay_buffer]
set touched_nets {}
foreach port $clock_ports {
  set mux [dict get $muxes $port]
  set pins [scan_clock_pins $mux]
  if {[llength $pins] == 0} {
    error "shift clocks: scan_clk does not reach the $port mux"
  }
  set start_arrival [mean_arrival $mux]
  set chain [delay_chain $port]
  set start_length [llength $chain]

  while {[mean_arrival $mux] < $target - $scan_balance_tolerance && [llength $chain] < 60} {
    set index [llength $chain]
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
    lappend chain $buffer
    lappend touched_nets $net
    refresh_wires
  }

  # Only the routed balance takes buffers out, last first.
  while {$scan_balance_stage eq "routed" && [mean_arrival $mux] > $target + $scan_balance_tolerance
      && [llength $chain] > 0} {
    set buffer [lindex $chain end]
    set delayed [[$buffer findITerm Y] getNet]
    set net [[$buffer findITerm A] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    set chain [lrange $chain 0 end-1]
    lappend touched_nets $net
  }

  puts [format "shift clocks: %s registers from %.1f to %.1f ps, %d delay buffers, was %d" \
    $port $start_arrival [mean_arrival $mux] [llength $chain] $start_length]
}
