# brx_chain layout settings of the derivative for a taller row
# The released settings, with the outline and what follows from it
# (integration notes, Derivative for a taller row).
source [file join [file dirname [info script]] settings.tcl]

set config brx_chain_tall

# floorplan
# The same cells at the same 58% utilization, so the core keeps the released
# area (7,847.4 um2) in the shape of the taller row: 364 rows of 0.27 um
# (98.28 um) by 1,479 sites of 0.054 um (79.866 um) is 7,849.2 um2, and the
# die with its 0.27 um margin 80.406 x 98.82 um = 7,945.7 um2, within the
# specification's 7,951 um2. One more site column gives 7,951.06 um2.
set core_rows 364
set core_sites 1479

# Pins keep their edges and shares: the lane on the north edge, the rest on
# the south edge in three groups, the clock pin in the middle of the south
# edge. The 491 south signal pins take 44% of the edge's slots at two tracks a
# pin, and the weight-port group (284 pins) 71% of its share.

# Spare cells keep their mix and their tile plan: tiles of about 20 um give
# 4 x 5 clusters over the narrower core, and the other four go by placed logic.

# Power: the taller core lengthens the wires to the south pins (sign-off
# 119,176 um against 115,058 um of wire), and with the released settings the
# partition drew 14.92 mW, over the goal of 14.80 mW. The derivative's trunk
# is about 130 um shorter and its top takes about 100 ps less to the
# partition pins, so the partition's tree can take smaller leaf buffers:
# BUFx4 leaf clusters kept core_clk at 172.5 ps (mean, SS) and saved the
# tree's power. Hold repair keeps 5 ps as the top does, which took 275 hold
# buffers out and left sign-off's hold at +8.9 ps (integration notes,
# Derivative for a taller row).
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# and the tree builder's own filling of the leaf clusters
unset -nocomplain clock_cluster_size
set hold_margin 5
