# brisling_rxic layout settings of the derivative for a taller row
# The released settings, with the outline and what follows from it
# (integration notes, Derivative for a taller row).
source [file join [file dirname [info script]] settings.tcl]

set config brisling_rxic_tall

# floorplan: 502 rows (135.54 um), 0.27 um to the die edge, so the die is
# the row's 136.08 um
# The width is the west column (32.076 um from the die edge), four
# partitions of 80.406 um (the derivative partition's LEF), three channels and
# an east column: a core of 7,563 sites (408.402 um) and a die 408.942 um
# wide. The macro placer puts a partition's pins on the 36 nm track grid, and
# with the released channel of 10.044 um the partition pitch (90.45 um) is off
# that grid, so every other partition was moved 18 nm east. Channels of
# 10.062 um give a pitch of 90.468 um on the grid, and the east column is
# 25.056 um to the die edge.
set channel 10.062
# The partitions stand on the band, 36.18 um (134 rows of the die) above the
# die's lower edge, and leave three rows free over them.
set core_rows 502
set core_sites 7563
set band_height 36.18
set partition_row_y $band_height

# The M6 straps' offset follows from the partitions' row and the middle of
# their M5 supply pins (flow/top/pdn.tcl); the M9 supply pins keep their
# pitch of 10.8 um over the new width.

# The row pieces between the history SRAM's halo and the core's west edge
# (0.86 um) are dropped. With the band 36 um tall, no spare cluster lies
# within the reach of 30 um of them, and a repair buffer that the placer put
# there came out 34.4 um from the nearest. Dropped in the released top as
# well, they gave its core_clk tree 292 buffers instead of 231.
set row_min_width $spare_cluster_width

# repair after the tree
# On the layout of the FIFO repair, repair moved the APB decode's OR4 from
# the input buffers of apb_paddr[2] and apb_paddr[8] onto the ports' own
# nets, which sign-off fails, so the input ports' nets are held while repair
# runs, as in the grade's top.
set keep_input_port_buffers 1
