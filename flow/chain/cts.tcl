# brx_chain clock trees: core_clk from its pin in the middle of the south
# edge, and a small tree for rx_clk
source [file join [file dirname [info script]] .. common.tcl]

open_stage 8_detail_place
estimate_parasitics -placement

set leaf_options [expr {$clock_leaf_buffer eq "" ? {} : [list -sink_clustering_buffer $clock_leaf_buffer]}]
if {[info exists clock_cluster_size]} {
  lappend leaf_options -sink_clustering_size $clock_cluster_size
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$leaf_options
hook post_clock_tree

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree_figures $build_dir/reports/cts
save_stage 9_cts
