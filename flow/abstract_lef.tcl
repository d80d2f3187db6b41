# Partition LEF abstract from the routed partition
source [file join [file dirname [info script]] common.tcl]

open_stage final

file mkdir $::env(CHAIN_ABSTRACT)
write_abstract_lef -bloat_occupied_layers $::env(CHAIN_ABSTRACT)/$design.lef
