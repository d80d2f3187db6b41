# Layout picture of a level from its DEF
source [file join [file dirname [info script]] common.tcl]

foreach file $lef_files {
  read_lef $file
}
foreach file [partition_lef] {
  read_lef $file
}
set stage $::env(PICTURE_STAGE)
read_def $build_dir/$stage.def

# cells and macros only: the grid's straps and the wires would hide them
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set picture_resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $picture_resolution \
  -display_option {Layers/* 0} -display_option {Instances/Physical/* 0} $build_dir/$stage.png
