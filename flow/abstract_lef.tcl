# LEF abstract of a routed level: the partition's for the top's layout, or
# either level's for the hand-off
source [file join [file dirname [info script]] common.tcl]

set layout_db $build_dir/final.odb
if {[info exists ::env(ABSTRACT_DB)]} {
  set layout_db $::env(ABSTRACT_DB)
}
read_db $layout_db

set abstract_dir $::env(CHAIN_ABSTRACT)
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef.tmp
file rename -force $abstract_dir/$design.lef.tmp $abstract_dir/$design.lef
