# Detailed route on the global routes of the previous stage
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 12_global_route
read_guides $build_dir/12_global_route.guide

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $build_dir/reports/antenna.rpt
save_stage 13_detail_route
