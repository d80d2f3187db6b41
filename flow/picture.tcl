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

# The spare cells' picture needs the GUI, offscreen, because only the GUI
# can highlight.
if {[info exists ::env(PICTURE_SPARES)]} {
  select -type Inst -name spare_* -highlight 0
  set die [[ord::get_db_block] getDieArea]
  save_image -resolution $picture_resolution -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] \
    -display_option {Layers/* 0} -display_option {Instances/Physical/* 0} $build_dir/${stage}_spares.png
  exit
}
save_image -resolution $picture_resolution \
  -display_option {Layers/* 0} -display_option {Instances/Physical/* 0} $build_dir/$stage.png
