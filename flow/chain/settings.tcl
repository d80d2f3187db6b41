# brx_chain layout settings

set design brx_chain
# the sign-off configuration whose locked limits the floorplan check reads
set config brx_chain
set macro_masters {}

proc partition_lef {} {
  return {}
}

proc partition_liberty {corner} {
  return {}
}

# floorplan
# The first outline (136.0 x 65.07 um) came from the scan-inserted global
# placement with 16% for the tree and repair. Routed, the cells and taps took
# 4,552.7 um2 of it, 51.8%. The outline is now set from that figure at the 58%
# target with the height kept: 4,552.7 / 0.58 / 65.07 = 120.6 um of core
# width, 2,234 sites.
set site asap7sc7p5t
set core_rows 241
set core_sites 2234
set core_margin 0.27
set utilization_target 58.0
# The floorplan check projects the routed utilization from the placed cells.
# On the first outline the cells grew from 4,425.6 um2 at the stitched
# placement to 4,552.7 um2 routed, by 3%, and not by the 16% planned.
set growth_allowance 1.03

# routing layers
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5
set supply_pin_layer M5

# pins, by edge, over shares of the edge's length
set pin_layers_vertical {M3}
set pin_layers_horizontal {M4}
proc pin_groups {} {
  return {
    north 0.02 0.98 {rx_data* rx_valid rx_clk rx_rst_n}
    south 0.02 0.32 {txh_data* txh_valid cfg_* gain*}
    south 0.32 0.68 {wrd_* wwr_*}
    south 0.68 0.98 {res_data* res_valid sts_* core_rst_n scan_*}
  }
}
set centred_pins {core_clk south}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.62
set picture_resolution 0.06
set placed_setup_margin 0.0

# spare cells, inserted after the first global placement
# A cluster holds the selects for one 16-bit field, gates, buffers, two flops
# and a clock gate, with its own tie cells. Every tile of the core (6 x 3 of
# about 20 um) gets one, and six more go by placed logic.
set spare_mix {
  ao22  AO22x1_ASAP7_75t_R   16
  inv   INVx1_ASAP7_75t_R    4
  nand2 NAND2x1_ASAP7_75t_R  3
  nor2  NOR2x1_ASAP7_75t_R   3
  xor2  XOR2x1_ASAP7_75t_R   2
  buf2  BUFx2_ASAP7_75t_R    2
  buf4  BUFx4_ASAP7_75t_R    1
  dff   DFFHQNx1_ASAP7_75t_R 2
  icg   ICGx1_ASAP7_75t_R    1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_clusters 24
set spare_tile 20.0
set spare_min_region 10.0
set spare_min_free 0.25
set spare_cluster_width 4.32
set spare_reach 20.0
set spare_cluster_radius 6.0

# scan
set scan_chain_count [package_constant KP]
set scan_chain_limit 250
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_master_format {SDFHx%s_ASAP7_75t_%s}
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set clock_pass_cells {
  {^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} A
  {^ICGx[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} CLK
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# floorplan check
set expected_macros 0
set utilization_window [list [expr {$utilization_target - 4.0}] [expr {$utilization_target + 4.0}]]
set channel_cells {}
set channel_instances {}
proc channel_areas {} {
  return {}
}

# clock tree
# LVT buffers keep the insertion of a 6,700-flop tree near 145 ps at SS, and
# the skew bound leaves a reserve for routing inside the 80 ps limit.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 50
# BUFx4 leaf clusters, as in the derivative for a taller row. Left to its own
# choice, the tree builder put BUFx12f on 221 of 273 leaves on the layout of
# the FIFO repair, and the tree drew 2.74 mW, which took the partition to
# 15.05 mW against its goal of 14.80 mW. With BUFx4 leaves it drew 2.39 mW
# and core_clk arrives at 162 ps (mean, SS).
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# Leaf clusters of up to 32 registers. With the tree builder's own filling
# most leaves drove 5 to 20 pins (518 core_clk buffers on the FIFO repair's
# layout), and the buffers' own internal power was a third of the tree's. At
# 32 the tree has 371 buffers, core_clk arrives between 79 and 177 ps at SS as
# before, and the stage power estimate on the routed layout fell from 14.95 to
# 14.52 mW, the clock from 2.56 to 2.11 mW.
set clock_cluster_size 32

# repair after the tree
set setup_margin 5
# On the layout of the FIFO repair, repair left the FIFO reset gate on the
# rx_rst_n port's own net, with no input buffer, which sign-off fails, so
# the input ports' nets are held while repair runs.
set keep_input_port_buffers 1
set hold_margin 10
set shift_slew_margin 10

# The shift-mode ECO repairs hold on extracted wires, so it aims only a little
# past zero.
set shift_eco_hold_margin 5

# routing
set layer_adjustments {M2-M5 0.25}
# Fill must match the threshold implant of its neighbours, so every flavour is offered.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
