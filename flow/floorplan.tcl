# Outline, rows and tracks
source [file join [file dirname [info script]] common.tcl]

open_netlist

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage 1_floorplan
