# Names of the hold buffers in one stage database of a level
read_db $::env(HANDOFF_DB)

set pattern $::env(HOLD_BUFFER_PATTERN)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    lappend names [$inst getName]
  }
}

set output $::env(HANDOFF_NAMES)
file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel "# $::env(HANDOFF_DB): [llength $names] hold buffers"
puts $channel [join [lsort -dictionary $names] \n]
close $channel
file rename -force $output.tmp $output
