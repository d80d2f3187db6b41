# Placement picture from the placed DEF
source [file join [file dirname [info script]] common.tcl]

foreach file $lef_files {
  read_lef $file
}
foreach file [partition_lef] {
  read_lef $file
}
read_def $build_dir/8_detail_place.def

# cells and macros only: the grid's straps would hide them
save_image -resolution $picture_resolution \
  -display_option {Layers/* 0} -display_option {Instances/Physical/* 0} $build_dir/placement.png
