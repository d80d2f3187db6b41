# Read-back of a level's hand-off constraints for one mode and corner: the
# final netlist and sign-off's parasitics, with nothing else of the flow
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(SIGNOFF_MODE)
set sdc_file [handoff_input HANDOFF_SDC]
set report_path $::env(HANDOFF_REPORT)
set failures {}

# The file must stand alone: no script, variable or path of this machine.
set line_number 0
foreach line [split [read_file $sdc_file] \n] {
  incr line_number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  # Object names stand in braces and may hold a dollar sign of their own.
  regsub -all {\{[^\{\}]*\}} $line {} bare
  if {[regexp {^\s*(source|proc|if|foreach|set)\M|\$|/opt/|/work/|/home/|/var/|/tmp/} $bare]} {
    lappend failures "line $line_number does not stand alone: [string range [string trim $line] 0 100]"
  }
}

set corner $::env(CORNER)
read_corner_liberty $corner
read_verilog [handoff_input HANDOFF_NETLIST]
link_design $design

set unmatched {}
if {[catch {read_sdc_counted $sdc_file} unmatched]} {
  lappend failures $unmatched
  set unmatched {}
}
foreach query [lrange $unmatched 0 19] {
  lappend failures "matches nothing: $query"
}

# parasitics after the loads, which a later set_load would miss
read_spef [handoff_input HANDOFF_SPEF]

# Every driver with a load must have its parasitics. Inputs that drive
# nothing and unused cell outputs have no net to annotate.
set annotation_report $report_path.annotation
report_parasitic_annotation -report_unannotated > $annotation_report
set unannotated 0
foreach line [split [read_file $annotation_report] \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set driver [string map {\\ {}} $driver]
  set object [get_pins -quiet $driver]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $driver]
  }
  if {[llength $object] == 0} {
    lappend failures "parasitics: cannot find the unannotated driver $driver"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr unannotated
    lappend failures "parasitics: $driver drives [llength $loads] pins without parasitics"
  }
}

set setup_report $report_path.check_setup
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set unconstrained {}
set unclocked {}
set heading ""
set notes {}
foreach line [split [read_file $setup_report] \n] {
  if {[regexp {^Warning:} $line]} {
    set heading $line
    if {![string match "*unconstrained endpoints*" $line] && ![string match "*unclocked register/latch pins*" $line]} {
      lappend failures "check_setup: $line"
    }
  } elseif {[regexp {^\[WARNING} $line]} {
    # The timer's own warnings on the way are kept as notes.
    lappend notes $line
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && [string match "*unconstrained endpoints*" $heading]} {
    lappend unconstrained $item
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && [string match "*unclocked register/latch pins*" $heading]} {
    lappend unclocked $item
  }
}

# Spare flops and clock gates wait for an ECO with their clock pins on their
# cluster's tie net, so they are the only clock pins allowed without a clock.
set spare_clock_pins 0
foreach item $unclocked {
  set pin [get_pins -quiet $item]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : {}}]
  if {[llength $net] == 1 && [string match spare_tie_* [get_full_name $net]]} {
    incr spare_clock_pins
  } else {
    lappend failures "check_setup: register clock pin $item has no clock"
  }
}

# The timer also lists inputs that drive nothing, and endpoints that only a
# set_max_delay bounds (the raw resets into the partitions, whose hold is
# cut). Each is accepted only after it is seen to be such. The source
# constraints give the same list on the layouts of commit 279870d.
set unread {}
set bounded {}
foreach item $unconstrained {
  set port [get_ports -quiet $item]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    set loads [expr {[llength $net] == 0 ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0} {
      lappend unread $item
      continue
    }
  }
  set pin [get_pins -quiet $item]
  if {[llength $pin] == 1 && [get_property $pin slack_max] ne "INF" && [get_property $pin slack_min] eq "INF"} {
    lappend bounded $item
    continue
  }
  lappend failures "not constrained: $item"
}

set figures [format "setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set channel [open $report_path.tmp w]
puts $channel "# $design hand-off constraints, $mode at $corner: $sdc_file"
puts $channel "worst slack (ps): $figures"
puts $channel "queries matching nothing [llength $unmatched], unconstrained endpoints [llength $unconstrained], loaded drivers without parasitics $unannotated"
puts $channel "inputs that drive nothing: [llength $unread] [join $unread { }]"
puts $channel "endpoints bounded by set_max_delay alone: [llength $bounded] [join $bounded { }]"
puts $channel "spare clock pins on their tie nets, without a clock: $spare_clock_pins"
foreach note $notes {
  puts $channel "note: $note"
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel "$verdict $design $mode constraints at $corner"
close $channel
file rename -force $report_path.tmp $report_path
puts "$verdict $design $mode constraints at $corner: [llength $failures] faults; $figures"
foreach failure [lrange $failures 0 9] {
  puts "  $failure"
}
if {$verdict ne "PASS"} {
  exit 1
}
