# brisling_rxic ECO on the routed top: functional hold on extracted wires
# The top's hold came out up to 25 ps worse on extracted wires than on the
# global routes. The misses are repaired here and routed again in place.
# Incremental routing hands the timer the global routes again, so the
# extraction comes after it.
remove_fillers
global_route -start_incremental
time_extracted_wires eco_before
report_timing_summary $build_dir/reports/eco_before
repair_hold $eco_hold_margin

detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
