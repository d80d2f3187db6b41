# Final database, DEF and netlist of the level, written before any
# extraction, then timed on extracted parasitics at both corners
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners 14_eco
global_connect

write_def $build_dir/final.def
write_verilog $build_dir/final.v
save_stage final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $build_dir/reports/final
report_clock_tree_figures $build_dir/reports/final
