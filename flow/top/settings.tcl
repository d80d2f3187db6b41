# brisling_rxic layout settings

set design brisling_rxic
# the sign-off configuration whose locked limits the floorplan check reads
set config brisling_rxic
set macro_masters {fakeregfile_64x64 fakeram_256x64}
set partition_master brx_chain

proc partition_lef {} {
  return [list $::env(CHAIN_ABSTRACT)/brx_chain.lef]
}

proc partition_liberty {corner} {
  return [list $::env(CHAIN_ABSTRACT)/brx_chain_$corner.lib]
}

# floorplan: 360 rows, 0.27 um to the die edge
# The width is the west column, four partitions with three channels between
# them, and the east column of 24.57 um. Each partition is 121.176 um wide
# (its LEF), so the core is 570.942 um, 10573 sites.
set site asap7sc7p5t
set core_margin 0.27
set core_rows 360
set core_sites 10573
set band_height 30.24
set west_column 32.076
set channel 10.044
set partition_row_y $band_height

# routing layers; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layer M9

proc partition_width {} {
  global partition_master
  return [microns [[[ord::get_db] findMaster $partition_master] getWidth]]
}

proc partition_x {index} {
  global west_column channel
  return [expr {$west_column + $index * ([partition_width] + $channel)}]
}

# pins: lanes over their chain, residuals under it, TX west, the rest east
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set centred_pins {core_clk east}

proc pin_groups {} {
  set die_width [microns [[[block] getDieArea] dx]]
  set groups {}
  for {set chain 0} {$chain < [package_constant N_CHAIN]} {incr chain} {
    set from [expr {[partition_x $chain] / $die_width}]
    set to [expr {([partition_x $chain] + [partition_width]) / $die_width}]
    lappend groups north $from $to [list rx_data$chain* rx_valid$chain rx_clk$chain rx_rst_n$chain]
    lappend groups south $from $to [list res_data$chain* res_valid$chain]
  }
  lappend groups west 0.05 0.95 {tx_*}
  lappend groups east 0.02 0.98 {apb_* pclk core_rst_n scan_*}
  return $groups
}

# macros: weight banks upright under their chain with their pin edges facing
# each other, the history SRAM upright in the west column facing east
set macro_row_y 1.08
set weight_bank_gap 30.0
set weight_bank_pattern {wport([0-9]+).*slice\\?\[([0-9]+)}
set history_pattern {txh_sram}
set history_location {2.16 1.08}
set macro_halo 1.0
# Row pieces narrower than this are dropped when the rows are cut around the
# macros.
set row_min_width 0.0

# power grid
# Sign-off feeds each partition's current in at the middle of each of its M5
# supply pins, so one M6 strap in every pitch crosses the partitions' middle
# row. The band's own current comes down from dense M8 and M9 straps, which
# carry no signals, through M7 and M6 to M5 straps every 2.7 um. Over a
# weight bank only M6 runs east and west, so the core's M6 straps keep a
# pitch of 5.4 um, and each SRAM gets M6 straps of its own at 4.5 um. At
# 9.0 um the SRAMs' pins dropped 1.12%, at 4.5 um 0.72%.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m7_strap {width 0.544 spacing 0.48 pitch 5.4 offset 1.0}
set m8_strap {width 1.6 spacing 1.6 pitch 6.48 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set sram_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set sram_m6_strap {width 0.288 spacing 0.096 pitch 4.5 offset 2.0}
set sram_m7_strap {width 0.544 spacing 0.48 pitch 5.4 offset 1.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.55
set picture_resolution 0.25
set placed_setup_margin 0.0

# spare cells, inserted after the first global placement
# The same clusters as in the partition. Tiles of about 24 um give 24 across
# the band, of which the one under the history SRAM has no room, and 3 in
# each column; eleven more go by placed logic.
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
set spare_clusters 40
set spare_tile 24.0
set spare_min_region 10.0
set spare_min_free 0.25
set spare_cluster_width 4.32
set spare_reach 30.0
set spare_cluster_radius 6.0

# scan
set scan_chain_count [package_constant KT]
set scan_chain_limit 250
set scan_chain_order across
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_master_format {SDFHx%s_ASAP7_75t_%s}
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set clock_pass_cells {
  {^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} A
  {^ICGx[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} CLK
}
# Placement repair sized 1,624 flops up to SDFHx4 for the long wires into the
# partitions and banks, and a large flop pays clock power in every cycle.
# Buffers after an SDFHx1 or SDFHx2 drive those wires instead.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFHx3* SDFHx4*}

# floorplan check
set expected_macros [expr {[package_constant N_CHAIN] * (1 + [package_constant N_SLICE]) + 1}]
set channel_cells {^(BUF|HB|INV|CKINV|TAPCELL)[A-Za-z0-9]*_ASAP7}
set channel_instances {clk_?mux}
proc channel_areas {} {
  global partition_row_y channel
  set top [expr {$partition_row_y + [microns [[[ord::get_db] findMaster brx_chain] getHeight]]}]
  set areas {}
  for {set chain 0} {$chain < [package_constant N_CHAIN] - 1} {incr chain} {
    set left [expr {[partition_x $chain] + [partition_width]}]
    lappend areas [list $left $partition_row_y [expr {$left + $channel}] $top]
  }
  return $areas
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
# BUFx4 leaf clusters. Left to its own choice on the FIFO repair's layout,
# the tree builder put BUFx12f on 232 leaves, and the tree drew 3.15 of the
# top's 10.01 mW (sign-off, TT). With BUFx4 leaves and the slack spent below,
# the stage power estimate on the routed layout gave 9.15 mW against 10.04 mW
# for the same partition views with the tree builder's choice.
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set sram_clock_pins {wclk rclk clk}
# The weight macros need 50 ps of hold on their inputs. Their clock pins hang
# this many levels above the leaf that clocks their own registers, about
# 60 ps earlier at SS, so that skew and not hold buffers pays for it.
set sram_clock_lead_levels 4
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk pclk}
set clock_port_buffer BUFx4_ASAP7_75t_L
# The core_clk port net and the nets this many cells below it keep to M6 and
# M7 under a rule of double width and spacing. The layers have no wire of
# double width, so the router writes these nets at default width and spacing
# (in the released top the four nets up to the tree's first buffer behind the
# test clock mux, 4 um of wire). The rule stays, because taking it off would
# give these nets the tree builder's double spacing and change the layouts
# that were signed off.
set trunk_levels 3
set trunk_layers M6-M7

# In shift mode scan_clk reaches the smaller trees' muxes through chains of
# these, until their registers are within the tolerance of core_clk's.
set scan_delay_buffer BUFx4_ASAP7_75t_R
set scan_balance_tolerance 15

# repair after the tree
# Sign-off read hold at +14.9 ps with a margin of 10 ps, and flat timing at
# +13.7 ps, so 5 ps is enough, and the hold buffers that the smaller flops
# call for stay within release 1.2's area.
set setup_margin 5
set hold_margin 5
# The top met setup by about 60 ps at sign-off, so placement and setup
# repair give the slack beyond their target for area and power: fewer and
# smaller repair buffers, and setup at +34.7 ps on the flow's extraction.
set spend_slack 1

# The scan inputs run from the east edge to the partitions through the band,
# where their routed repeater nets came out up to a third slower than the
# placement estimate (0.44 ns against the 0.32 ns limit at a margin of 10%).
set shift_slew_margin 40
set shift_eco_slew_margin 10
# A net whose extracted slew comes within this share (%) of the limit is
# routed again in the next round: sign-off read one routed repeater net at
# 322 ps against 320 ps after four rounds, its wire taken 60 um round a
# weight bank and over a partition.
set shift_eco_slew_check_margin 5

# Shift-mode hold is repaired on the routed layout alone, after scan_clk is
# balanced there again. At placement the scan_clk wires to the test clock
# muxes came out up to 310 ps slower than routed, and hold repair there
# bought about 2,400 hold buffers against skews that the routed balance then
# removed.
set shift_hold_routed_only 1
# Flat timing on sign-off's extraction read the top's own TX FIFO crossings
# about 5 ps worse than the top alone, and the flow's extraction a further
# 5 ps better, so the routed repair keeps 10 ps.
set shift_eco_hold_margin 10

# routing
# A weight bank blocks M1 to M4 over all but 2 um of the band's height, so
# the band's east-west wires cross the banks on M6 alone. M6 and M7 carry
# long straight wires and no cell pins, so they keep a smaller reserve for
# the detailed router than the layers below.
set layer_adjustments {M2-M5 0.2 M6-M7 0.1}
set route_repair_hooks {quiet_block_nets}
set route_again_after_repair 1
set eco_hold_margin 5
# Fill must match the threshold implant of its neighbours, so every flavour is offered.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
