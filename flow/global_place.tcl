# First global placement, timing driven, before the chains are stitched
source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

source $flow_dir/spares.tcl

save_stage 6_global_place
