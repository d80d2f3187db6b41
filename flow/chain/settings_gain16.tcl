# brx_chain layout settings of the derivative with 16 PA gain states
# The released settings, with the outline that the taller weight banks leave
# the partition row (integration notes, Derivative with 16 PA gain states).
source [file join [file dirname [info script]] settings.tcl]

set config brx_chain_gain16

# scan chains of the derivative's package
set derivative_package [read_file $repo_dir/build/gain16/src/rtl/common/brx_pkg.sv]
if {![regexp {localparam\s+int\s+KP\s*=\s*(\d+)\s*;} $derivative_package -> scan_chain_count]} {
  error "the derivative's brx_pkg has no constant KP"
}

# floorplan
# The band under the partitions grows to 133 rows for the 33.6 um banks, and
# the partition row keeps the released 1.89 um above it, so the die is
# 222 rows (59.94 um) and the core 220 rows (59.4 um). The width came from
# the derivative's first scan-inserted placement: on a trial core of 2,448
# sites the placed cells and taps took 4,257.1 um2 (54.2%, spares apart), and
# the released partition's cells grew by 5.8% from placement to routing in
# the same flow (4,237.4 to 4,483.1 um2). 4,257.1 x 1.058 / 0.58 / 59.4 um
# gives 130.73 um of core, 2,421 sites, so the die is 131.274 x 59.94 um.
set core_rows 220
set core_sites 2421
set growth_allowance 1.058

# clock tree
# The tree builder's own leaf buffer, with which this derivative's partition
# meets its power aim (15.2 mW).
set clock_leaf_buffer {}
# and the tree builder's own filling of the leaf clusters
unset -nocomplain clock_cluster_size
