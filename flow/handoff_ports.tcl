# Port timing of a routed level on its own netlist and parasitics, for the
# read-back of its timing view
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
read_corner_liberty $corner
read_db [handoff_input HANDOFF_DB]
foreach command [port_check_commands [handoff_input HANDOFF_SDC] own] {
  eval $command
}
read_spef [handoff_input HANDOFF_SPEF]

set output $::env(HANDOFF_PORTS)
file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel "# port, worst setup and hold slack (ps) at $corner"
dict for {name slacks} [port_slacks] {
  puts $channel "$name [join $slacks { }]"
}
close $channel
file rename -force $output.tmp $output
