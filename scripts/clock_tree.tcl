# Clock insertion from the block pins, and core_clk skew and insertion against their limits
source [file join [file dirname [info script]] flat_design.tcl]

set result_file [require_input RESULT_FILE]
set clock_names [require_input CLOCK_NAMES]
if {"core_clk" in $clock_names} {
  set partition_skew_limit [require_input PARTITION_SKEW_PS]
  set partition_insertion_limit [require_input PARTITION_INSERTION_PS]
  set flat_skew_limit [require_input FLAT_SKEW_PS]
  set flat_insertion_limit [require_input FLAT_INSERTION_PS]
}

set failures {}
set lines {}

# Every figure is a rise arrival at a clock pin, counted from the clock's
# edge at its port. The latest arrival and the spread take the late derate,
# and the earliest arrival the early derate. The spread is that of the late
# arrivals, which is how the skew limit of core_clk is read.
proc clock_pin_groups {clock} {
  set latches [lmap pin [all_registers -clock $clock -clock_pins -level_sensitive] {get_full_name $pin}]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master]} {
      set group "macros $master"
    } elseif {$name in $latches} {
      set group latches
    } else {
      set group registers
    }
    dict set groups $group $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $groups
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# earliest early, latest late and earliest late arrival of a group of pins,
# or an empty list where a pin has no arrival
proc arrival_range {arrivals} {
  set late {}
  set early {}
  dict for {pin pair} $arrivals {
    lassign $pair max min
    if {![finite $max] || ![finite $min]} {
      return {}
    }
    lappend late $max
    lappend early $min
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late]]
}

# arrival at the first cells behind a partition's pin, on one clock
proc pin_arrival {partition port clock} {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
    if {[string match $partition/* [get_full_name $pin]] && [get_property $pin direction] eq "input"
        && $clock in [lmap c [get_property $pin clocks] {get_full_name $c}]} {
      lappend entry [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $entry] == 0} {
    return {}
  }
  return [tcl::mathfunc::min {*}$entry]
}

set partition_ports {}
foreach pin [get_pins [lindex $partitions 0]/*] {
  if {[get_property $pin direction] eq "input"} {
    lappend partition_ports [get_property $pin name]
  }
}

# Spare flops and clock gates have their clock pins tied until an ECO uses
# them, so they are counted apart.
set unclocked {}
# Spares that an ECO has put to use are the design's registers.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  set used_spares [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
}
set spare_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set owner [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
  if {[string match spare_* [lindex [split $owner /] end]] && $owner ni $used_spares} {
    incr spare_clock_pins
    continue
  }
  dict set unclocked [get_full_name $pin] 1
}
set register_count [dict size $unclocked]
set checked_clocks {}

foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    lappend failures "$clock_name is no clock in $mode mode"
    lappend lines "FAIL clock $clock_name $corner is no clock in $mode mode"
    continue
  }
  set port [lindex [get_property $clock sources] 0]
  set port_name [get_full_name $port]
  set port_late [get_property $port arrival_max_rise]
  lappend checked_clocks $clock_name
  set groups [clock_pin_groups $clock_name]
  dict for {group arrivals} $groups {
    set unclocked [dict remove $unclocked {*}[dict keys $arrivals]]
  }
  if {![dict exists $groups registers]} {
    lappend failures "$clock_name reaches no register"
    lappend lines "FAIL clock $clock_name $corner reaches no register from port $port_name"
    continue
  }
  set sinks [dict get $groups registers]

  # from the block pin
  set range [arrival_range $sinks]
  if {[llength $range] == 0} {
    lappend failures "$clock_name has registers without an arrival"
    lappend lines "FAIL clock $clock_name $corner has registers without an arrival"
    continue
  }
  lassign $range earliest latest latest_low
  set flat_insertion [expr {$latest - $port_late}]
  set flat_spread [expr {$latest - $latest_low}]
  lappend lines [format "PASS clock %-8s %-2s sinks %6d earliest %7.1f ps latest %7.1f ps insertion %7.1f ps spread %7.1f ps from port %s" \
    $clock_name $corner [dict size $sinks] $earliest $latest $flat_insertion $flat_spread $port_name]

  # macros and lockup latches, outside the sinks
  dict for {group arrivals} [dict remove $groups registers] {
    set range [arrival_range $arrivals]
    if {[llength $range] == 0} {
      lappend failures "$clock_name $group without an arrival"
      lappend lines "FAIL clock $clock_name $corner $group without an arrival"
      continue
    }
    lassign $range earliest latest
    lappend lines [format "PASS clock %-8s %-2s %-24s %6d earliest %7.1f ps latest %7.1f ps, not among the sinks" \
      $clock_name $corner $group [dict size $arrivals] $earliest $latest]
  }

  # into each partition copy that the clock enters
  foreach partition $partitions {
    set inside [dict filter $sinks key $partition/*]
    set entries {}
    foreach partition_port $partition_ports {
      set arrival [pin_arrival $partition $partition_port $clock_name]
      if {$arrival ne ""} {
        dict set entries $partition_port $arrival
      }
    }
    if {[dict size $entries] == 0 && [dict size $inside] == 0} {
      continue
    }
    if {[dict size $entries] == 0 || [dict size $inside] == 0} {
      lappend failures "$clock_name enters $partition at [dict size $entries] pins and reaches [dict size $inside] registers there"
      lappend lines "FAIL clock $clock_name $corner enters $partition at [dict size $entries] pins and reaches [dict size $inside] registers there"
      continue
    }
    set pin_late [tcl::mathfunc::min {*}[dict values $entries]]
    lassign [arrival_range $inside] earliest latest latest_low
    set skew [expr {$latest - $latest_low}]
    set insertion [expr {$latest - $pin_late}]
    if {$clock_name eq "core_clk"} {
      set verdict PASS
      if {$skew > $partition_skew_limit || $insertion > $partition_insertion_limit} {
        set verdict FAIL
        lappend failures "$partition skew or insertion"
      }
      lappend lines [format "%s clock %-8s %-2s registers %6d skew %7.1f ps (limit %s) insertion %7.1f ps (limit %s) pin arrival %7.1f ps" \
        $verdict $partition $corner [dict size $inside] $skew $partition_skew_limit $insertion $partition_insertion_limit $pin_late]
    } else {
      set pins [join [lmap {partition_port arrival} $entries {format "%s at %.1f ps" $partition_port $arrival}] {, }]
      lappend lines [format "PASS clock %-8s %-2s in %s sinks %6d spread %7.1f ps insertion %7.1f ps from %s %s" \
        $clock_name $corner $partition [dict size $inside] $skew $insertion [expr {[dict size $entries] == 1 ? "pin" : "pins"}] $pins]
    }
  }

  # flat limits
  if {$clock_name eq "core_clk"} {
    set verdict PASS
    if {$flat_spread > $flat_skew_limit || $flat_insertion > $flat_insertion_limit} {
      set verdict FAIL
      lappend failures "flat skew or insertion"
    }
    lappend lines [format "%s clock %-8s %-2s registers %6d skew %7.1f ps (limit %s) insertion %7.1f ps (limit %s)" \
      $verdict flat $corner [dict size $sinks] $flat_spread $flat_skew_limit $flat_insertion $flat_insertion_limit]
  }
}

# registers and macros that no clock of the list reaches
if {[dict size $unclocked] > 0} {
  lappend failures "[dict size $unclocked] register clock pins without a clock of the list"
  lappend lines "FAIL clock $corner [dict size $unclocked] of $register_count register clock pins reached by none of $checked_clocks, such as [lindex [dict keys $unclocked] 0]"
} else {
  lappend lines "PASS clock $corner every one of $register_count register clock pins, macros and latches included, is reached by $checked_clocks ($spare_clock_pins spare clock pins apart)"
}

# parasitics on the clock networks
# A driver without parasitics is timed as if its net had no wire, so one on a
# clock network fails the check. Others are counted only, because a pin
# that drives nothing has no net in the SPEF.
set annotation_file [file rootname $result_file]_unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set report [split [read $channel] \n]
close $channel
set sections 0
set unannotated 0
set clock_drivers {}
foreach line $report {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
    continue
  }
  set driver [get_pins -quiet $line]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $line]
  }
  if {[llength $driver] != 1} {
    lappend failures "unread line in $annotation_file: $line"
    continue
  }
  incr unannotated
  if {[llength [get_property $driver clocks]] > 0} {
    lappend clock_drivers $line
  }
}
if {$sections != 2} {
  lappend failures "the parasitics report $annotation_file has $sections of its 2 sections"
} elseif {[llength $clock_drivers] > 0} {
  lappend failures "[llength $clock_drivers] clock-network drivers without parasitics"
  lappend lines "FAIL clock $corner parasitics missing on the clock network at [join $clock_drivers {, }]"
} else {
  lappend lines "PASS clock $corner parasitics on every clock-network driver, $unannotated other drivers without them"
}

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
lappend lines "$verdict clock $corner $mode [join $failures {, }]"
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
