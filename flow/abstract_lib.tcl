# Timing view of a routed level for one mode and corner, in a session with
# that corner alone, on sign-off's parasitics
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
read_corner_liberty $corner
read_db $::env(ABSTRACT_DB)

# The timing-model writer counts an input's driving cell into every arc of the
# view, the clock port's too, so the constraints leave the drivers out here.
set ::env(SDC_NO_DRIVERS) 1
set ::env(SIGNOFF_MODE) $mode
if {$mode eq "shift"} {
  set ::env(SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
read_constraints
set_wire_values

# The shift view also states scan_en and scan_mode, which the constraints
# hold by case analysis, so that integration can time their settling too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}
read_spef $::env(ABSTRACT_SPEF)

set output $::env(ABSTRACT_LIB)
file mkdir [file dirname $output]
write_timing_model -library_name ${design}_${corner}_$mode -cell_name $design $output.tmp
file rename -force $output.tmp $output
