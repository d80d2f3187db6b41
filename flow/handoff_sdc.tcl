# Hand-off constraints of one mode, written from the final layout with every
# port budget resolved
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(SIGNOFF_MODE)

# The budgets count from the register nearest the mean clock arrival. With
# all three corners loaded, that register is chosen for every corner at once.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [liberty_files $corner] [partition_liberty $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db [handoff_input HANDOFF_DB]
foreach corner $corners {
  read_spef -corner $corner [string map [list % $corner] $::env(HANDOFF_SPEF)]
}

# A pattern that matches nothing would drop its constraint from the written
# file without a trace.
set ::clock_tree_built 1
set unmatched [read_sdc_counted $::env(SDC_FILE)]
if {[llength $unmatched] > 0} {
  error "$mode constraints match nothing: [lrange $unmatched 0 9]"
}

set output $::env(HANDOFF_OUTPUT)
file mkdir [file dirname $output]
write_sdc -digits 4 $output.tmp

# With several corners loaded the writer names the slow corner's library in
# each set_driving_cell, which a session of another corner cannot find. The
# cell name alone serves every corner.
set lines {}
foreach line [split [read_file $output.tmp] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
set channel [open $output.tmp w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $output.tmp $output
