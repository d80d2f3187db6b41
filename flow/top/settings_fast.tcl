# brisling_rxic layout settings of the speed grade at 1,228.8 MHz
# The released settings, with the outline and what follows from the grade's
# clock and partition (integration notes, Speed grade at 1,228.8 MHz).
source [file join [file dirname [info script]] settings.tcl]
# This variant keeps the tree builder's own leaf buffer and the slack that
# repair leaves.
unset -nocomplain clock_leaf_buffer
set spend_slack 0

set config brisling_rxic_fast

# scan chains of the grade's package
set grade_package [read_file $repo_dir/build/fast/src/rtl/common/brx_pkg.sv]
if {![regexp {localparam\s+int\s+KT\s*=\s*(\d+)\s*;} $grade_package -> scan_chain_count]} {
  error "the grade's brx_pkg has no constant KT"
}

# floorplan
# The released height (360 rows, 97.74 um die), column, channel and band
# plan; the width follows the partition's LEF. The macro placer puts a
# partition's pins on a 36 nm grid, and the core's sites are 54 nm, so the
# partition pitch is a multiple of 108 nm and the channel the smallest
# above 10 um that gives one. The east column keeps 24.57 um to the die edge.
# For the released partition (121.176 um) this gives the released 10.044 um
# channel and 10,573 sites.
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_file $::env(CHAIN_ABSTRACT)/brx_chain.lef] -> grade_partition_width]} {
  error "no SIZE in $::env(CHAIN_ABSTRACT)/brx_chain.lef"
}
set partition_pitch_grid 0.108
set channel [expr {ceil(($grade_partition_width + 10.0) / $partition_pitch_grid - 1e-6) * $partition_pitch_grid - $grade_partition_width}]
set east_column 24.57
set core_sites [expr {round(($west_column + 4 * $grade_partition_width + 3 * $channel + $east_column - 2 * $core_margin) / 0.054)}]

# clock tree
# The flat insertion of core_clk must stay under 595 ps on the grade's wider
# block, which leaves the top about 410 ps to the far partition pin at SS.
# SLVT buffers take about 6 ps off each level of the trunk there, and the
# tree's root buffer on the core_clk port net, ahead of the port buffer,
# about 20 ps more. The buffers are a few hundred cells against the SLVT
# limit of 25% of the level's cells.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set unbuffered_clock_ports {core_clk}

# shift repair
# Shift hold buffers stay off the functional inputs of the flops that shift
# where they can: at the inputs themselves they cost the grade's functional
# setup (the register block's write data lost 56 ps flat at SS, and the RX
# FIFO's read data 83 ps, in the first full pass).
set shift_hold_scan_inputs_only 1
# scan_clk balance counts the registers behind clock gates, not the gates:
# the TX FIFO's entry registers, behind eight gates, are most of the TX tree
# and talk to the core tree's read data (integration notes, Speed grade at
# 1,228.8 MHz).
set scan_balance_through_gates 1
# The TX tree and the core tree share only the scan_clk port in shift mode,
# so the 5% derates split their registers by about 60 ps at FF even when
# their mean arrivals meet, and the hold of the entries into the core's read
# data then took five buffers on the read data's functional path (86 ps at
# SS). The TX registers are launched about three delay buffers later
# instead: the hold need moves to the core-to-TX crossings, which are
# asynchronous in functional mode, into the TX tree's 6.5 ns period.
set scan_balance_offsets {tx_clk 110}

# repair after the tree
# In the grade's first full pass, setup repair moved the APB decode's loads
# from four input buffers onto the ports' own nets, which sign-off fails
# (a port meeting logic with no buffer), so the input ports' nets are held.
set keep_input_port_buffers 1

# repair after the tree
# The grade keeps +16 ps of setup at SS (2% of its period). With the
# released 5 ps the term generator's cube products came out at +16.0 ps in
# the flow's last report and +16.1 ps at sign-off once the TX FIFO's read
# data were clear, so repair aims at the kept margin and a little more.
set setup_margin 25

# shift ECO
# The scan inputs cross the band under the east banks, where the router
# took two rerouted repeater nets of the fourth round 239 um round for 19 um
# (sign-off read 0.328 ns against 0.32): two more rounds let the nets that
# end within 5% of the limit be sized and routed again.
set shift_eco_rounds 6
