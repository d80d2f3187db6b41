# Final database, DEF and netlist of the level, written before any
# extraction, then timed on extracted parasitics at both corners
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "15_shift_eco"}]
global_connect

write_def $build_dir/final.def
write_verilog $build_dir/final.v
save_stage final

time_extracted_wires final
report_timing_summary $build_dir/reports/final
report_clock_tree_figures $build_dir/reports/final
