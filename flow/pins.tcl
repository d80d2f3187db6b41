# Pin placement by edge, from the level's pin groups
source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# A centred pin sits in the middle of its edge, on a track, where the parent's
# clock trunk drops onto it.
foreach {name edge} $centred_pins {
  lassign [edge_span $edge 0.5 0.5] side position
  set layer [expr {$side in {top bottom} ? [lindex $pin_layers_vertical 0] : [lindex $pin_layers_horizontal 0]}]
  set die [[block] getDieArea]
  set location [dict get [list bottom [list $position 0.0] top [list $position [microns [$die yMax]]] \
    left [list 0.0 $position] right [list [microns [$die xMax]] $position]] $side]
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

foreach {edge from to patterns} [pin_groups] {
  lassign [edge_span $edge $from $to] side begin end
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "%s:%.3f-%.3f" $side $begin $end]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0

save_stage 2_pins
