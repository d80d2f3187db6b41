# Setup and hold repair on the built trees, slow and fast corners together
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners 9_cts
estimate_parasitics -placement

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary $build_dir/reports/repair
save_stage 10_repair
