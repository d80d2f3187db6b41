# Netlist tracing shared by the scan stitch and the floorplan check

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Where a clock pin's net comes from, through buffers, inverters and clock
# gates: a port or the output of some other cell, such as a test clock mux.
proc clock_root {flop} {
  global clock_pass_cells
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input ""
    foreach {pattern pin} $clock_pass_cells {
      if {[regexp $pattern [[$inst getMaster] getName]]} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# the flop that a net reaches through buffers and inverters, if it is one
proc flops_behind {net} {
  global clock_pass_cells
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)[A-Za-z0-9]*_ASAP7} $master]} {
      lappend found {*}[flops_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc flop_ahead {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return NULL
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)[A-Za-z0-9]*_ASAP7} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# A synchronizer's first stage is fed straight from a flop of another tree.
proc synchronizer_first_stage {flop} {
  set source [flop_ahead [[$flop findITerm D] getNet]]
  return [expr {$source ne "NULL" && [clock_root $source] ne [clock_root $flop]}]
}

# the next scan cell on a chain: an SI pin, a lockup latch or the end buffer,
# through any buffers or inverter pairs that repair put on the way
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) ||
        [string match scan_out_buffer* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)[A-Za-z0-9]*_ASAP7} $master]} {
      lappend found {*}[next_on_chain [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# the output port that a net reaches through buffers
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)[A-Za-z0-9]*_ASAP7} [[$inst getMaster] getName]]} {
      return [port_behind [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}

# the scan output port that a chain's last net reaches through buffers, if any
proc scan_out_behind {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)[A-Za-z0-9]*_ASAP7} [[$inst getMaster] getName]]} {
      set port [scan_out_behind [[$inst findITerm Y] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}
