# brisling_rxic layout settings of the derivative with 16 PA gain states
# The released settings, with the weight banks, the outline and the clock
# trunk that follow from them (integration notes, Derivative with 16 PA gain
# states).
source [file join [file dirname [info script]] settings.tcl]
# This variant keeps the tree builder's own leaf buffer and the slack that
# repair leaves.
unset -nocomplain clock_leaf_buffer
set spend_slack 0

set config brisling_rxic_gain16

# weight banks of 128 words
# The banks' view is the copy with its M4 supply rails 96 nm clear of the
# pin edge, which flow/flow.mk writes from the kit's (the kit's rails stand
# 24 nm from the pins, closer than M4's spacing rules allow a landing wire).
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set macro_lef_copies [dict create fakeregfile_128x64 $repo_dir/build/macros_gain16/fakeregfile_128x64.lef]

# scan chains of the derivative's package
set derivative_package [read_file $repo_dir/build/gain16/src/rtl/common/brx_pkg.sv]
if {![regexp {localparam\s+int\s+KT\s*=\s*(\d+)\s*;} $derivative_package -> scan_chain_count]} {
  error "the derivative's brx_pkg has no constant KT"
}

# floorplan
# The banks stand at y = 1.08 um and are 33.6 um tall, with the register row
# above them as released (1.16 um to the partitions), so the band is 133 rows,
# 35.91 um, and the partitions stand on it. The block keeps its 360 rows and
# its 97.74 um die, with the released 1.89 um over the partitions.
set band_height 35.91
set partition_row_y $band_height

# The width follows the partition's LEF. The macro placer puts a partition's
# pins on a 36 nm grid, and the core's sites are 54 nm, so the partition
# pitch is a multiple of 108 nm and the channel the smallest above 10 um that
# gives one. The east column keeps 24.57 um to the die edge.
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_file $::env(CHAIN_ABSTRACT)/brx_chain.lef] -> derivative_partition_width]} {
  error "no SIZE in $::env(CHAIN_ABSTRACT)/brx_chain.lef"
}
set partition_pitch_grid 0.108
set channel [expr {ceil(($derivative_partition_width + 10.0) / $partition_pitch_grid - 1e-6) * $partition_pitch_grid - $derivative_partition_width}]
set east_column 24.57
set core_sites [expr {round(($west_column + 4 * $derivative_partition_width + 3 * $channel + $east_column - 2 * $core_margin) / 0.054)}]

# clock tree
# The far partition's clock pin is about 40 um further from the block pin
# than released, so the top takes the speed grade's trunk: SLVT buffers,
# about 6 ps faster a level, and no root buffer on the core_clk port net
# ahead of the port buffer (about 20 ps). The partition keeps the released
# tree.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set unbuffered_clock_ports {core_clk}
