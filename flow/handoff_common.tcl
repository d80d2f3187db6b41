# Set-up shared by the hand-off checks

proc handoff_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set value $::env($name)
  if {![file readable $value]} {
    error "$name names $value, which cannot be read"
  }
  return $value
}

# The commands of an SDC file, continued lines joined
proc sdc_commands {path} {
  set commands {}
  set pending ""
  foreach line [split [read_file $path] \n] {
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend commands [string map [list \\\n " "] [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "$path ends inside a command"
  }
  return $commands
}

# A constraint file read with its queries counted, so that a pattern which
# matches nothing is caught and not only warned of
proc read_sdc_counted {path} {
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [sdc_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $path} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename sdc_$command $command
  }
  if {$status} {
    error "read_sdc $path: $message"
  }
  return $::unmatched
}

# A level and its timing view are compared on the functional constraints
# with the budgets counted from the clock edge at the block pin, because the
# view has no inner register to refer them to. The view was written without
# input drivers, so both sides drop them. Its arcs carry no derate, so both
# sides keep the constraints' derates, as the top does with the partition's.
# In shift mode the ports named by HANDOFF_FREE_PORTS lose their case
# analysis on both sides, so that their own arcs are compared.
proc port_check_commands {path side} {
  set free {}
  if {[info exists ::env(HANDOFF_FREE_PORTS)]} {
    set free $::env(HANDOFF_FREE_PORTS)
  }
  set kept {}
  foreach command [sdc_commands $path] {
    regexp {^(\S+)} $command -> name
    if {$name in {current_design set_driving_cell}} {
      continue
    }
    if {$name eq "set_case_analysis" && [regexp {get_ports\s+\{?([^\}\]]+)\}?\]} $command -> port]
        && [string trim $port] in $free} {
      continue
    }
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
    if {$side eq "view" && [regexp {get_(pins|cells|nets|lib_cells)} $command]} {
      continue
    }
    lappend kept $command
  }
  return $kept
}

# worst setup and hold slack at each data port, in ps, INF where unconstrained
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Ports whose paths only a set_max_delay -ignore_clock_latency bounds (the
# raw resets). A timing view holds such a bound as a setup check against the
# clock pin, so it counts the block's own clock latency where the bound
# ignores it, and the two cannot be compared.
proc latency_free_ports {path} {
  set ports {}
  foreach command [sdc_commands $path] {
    if {[string match set_max_delay* $command] && [string first -ignore_clock_latency $command] >= 0
        && [regexp -- {-from\s+(.*)$} $command -> from]} {
      foreach {match name} [regexp -all -inline {get_ports\s+\{([^\}]*)\}} $from] {
        lappend ports {*}$name
      }
    }
  }
  return [lsort -unique $ports]
}

