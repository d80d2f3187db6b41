# Timing view of a routed level for one corner, in a session with that corner
# alone, on extracted parasitics
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_corner_liberty $corner

set layout_db $build_dir/final.odb
if {[info exists ::env(ABSTRACT_DB)]} {
  set layout_db $::env(ABSTRACT_DB)
}
read_db $layout_db

# The timing-model writer counts an input's driving cell into every arc of the
# view, the clock port's too, so the constraints leave the drivers out here.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints
set_wire_values

# The hand-off reads sign-off's parasitics of the corner; the partition's view
# for the top's layout is made before sign-off, on its own extraction.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  time_extracted_wires abstract_$corner
}

set abstract_dir $::env(CHAIN_ABSTRACT)
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib.tmp
file rename -force $abstract_dir/${design}_$corner.lib.tmp $abstract_dir/${design}_$corner.lib
