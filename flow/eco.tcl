# ECO on the routed database: the last timing misses, repaired on
# extracted parasitics and routed again in place
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners 13_detail_route

source $flow_dir/$level/eco_edits.tcl

save_stage 14_eco
