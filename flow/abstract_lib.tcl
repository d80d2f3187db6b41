# Partition timing view for one corner, in a session with that corner alone,
# on the routed partition's extracted parasitics
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_corner_liberty $corner
read_db $build_dir/final.odb

# The timing-model writer counts an input's driving cell into every arc of the
# view, the clock port's too, so the constraints leave the drivers out here.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints
set_wire_values
time_extracted_wires abstract_$corner

file mkdir $::env(CHAIN_ABSTRACT)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(CHAIN_ABSTRACT)/${design}_$corner.lib
