# Brisling-RXIC top level (brisling_rxic) of the derivative with 16 PA gain
# states, in ps and fF

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "brisling_rxic_gain16.sdc: SIGNOFF_MODE is $mode, not func or shift"
}

set core_period 1017.25
set lane_period 8138.0
set apb_period 10000.0
set scan_period 10000.0
set hold_uncertainty 8.0

set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set residuals {res_data* res_valid*}
set async_resets {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 tx_rst_n}

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  foreach lane $lane_clocks {
    create_clock -name $lane -period $lane_period [get_ports $lane]
  }
  create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
  create_clock -name pclk -period $apb_period [get_ports pclk]

  set_clock_uncertainty -setup 30.52 [get_clocks core_clk]
  set_clock_uncertainty -setup 244.14 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
  set_clock_uncertainty -setup 300.0 [get_clocks pclk]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$mode eq "func"} {
  # In functional mode the test clock muxes pass the functional clocks and
  # the reset bypass is off.
  set_case_analysis 0 [get_ports scan_mode]
  # In functional mode the test controller holds scan_clk and the scan inputs low.
  set_case_analysis 0 [get_ports {scan_clk scan_in*}]
  # In functional mode the scan flops take their functional data.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In shift mode every test clock mux passes scan_clk and every synchronized
  # reset is held inactive.
  set_case_analysis 1 [get_ports scan_mode]
  # In shift mode the scan flops shift. The flow sets SCAN_EN_FREE to repair
  # shift hold with scan_en free, because an ICG with its test enable held at
  # 1 passes no edge in the timer.
  if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))} {
    set_case_analysis 1 [get_ports scan_en]
  }
}

# drivers and loads
# Abstract views are written with SDC_NO_DRIVERS set, because the timing
# model would count the input driver into every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical timing view only, so they carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {

  # RX lanes, north, against their own clock pin
  for {set lane 0} {$lane < 4} {incr lane} {
    set ports [get_ports [list rx_data${lane}* rx_valid${lane}]]
    set_input_delay -clock rx_clk$lane -max 3300.0 $ports
    set_input_delay -clock rx_clk$lane -min 0.0 $ports
  }

  # residuals to the demodulator, south
  set outside [at_mean_arrival core_clk]
  set_output_delay {*}$outside -max 460.0 [get_ports $residuals]
  set_output_delay {*}$outside -min 0.0 [get_ports $residuals]

  # TX samples, west, against tx_clk at the pin
  set ports [get_ports {tx_data* tx_valid}]
  set_input_delay -clock tx_clk -max 4100.0 $ports
  set_input_delay -clock tx_clk -min 0.0 $ports

  # APB4, east
  # apb_presetn is timed as an APB input too. Its assertion is asynchronous to
  # the flops it clears, and its release passes the pclk reset synchronizer.
  set outside [at_mean_arrival pclk]
  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* apb_presetn}]
  set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_input_delay {*}$outside -max 5000.0 $apb_inputs
  set_input_delay {*}$outside -min 0.0 $apb_inputs
  set_output_delay {*}$outside -max 5000.0 $apb_outputs
  set_output_delay {*}$outside -min 0.0 $apb_outputs

  # asynchronous resets
  # Each raw reset only clears the first two stages of its synchronizers, so
  # its delay is bounded to one core_clk period and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports $async_resets]
  # Asynchronous assertion has no hold relation to any clock.
  set_false_path -hold -from [get_ports $async_resets]

  # clock domain crossings
  # The TX FIFO passes Gray pointers each way and reads its entries under the
  # synchronized write pointer, and the APB handshake holds its words while
  # the request and acknowledge levels cross. Each path is bounded to one
  # core_clk period, so that a pointer or a held word settles before the
  # synchronizer's second stage samples it.
  foreach {from to} {tx_clk core_clk core_clk tx_clk pclk core_clk core_clk pclk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Hold between asynchronous clocks has no meaning, and the bound above stays.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # scan outputs
  # Functional mode needs no more than a settled value at the scan outputs,
  # 100 ps before the end of the period. A chain that ends in another domain
  # is held to the crossing bounds above.
  set_output_delay {*}[at_mean_arrival core_clk] -max 100.0 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_out*]

} else {

  # every port against scan_clk
  set outside [at_mean_arrival scan_clk]
  # The functional clock ports only reach the test muxes here, and are timed
  # as inputs like the rest.
  set inputs [delete_from_list [all_inputs] [get_ports [concat scan_clk $async_resets]]]
  # The test controller times the inputs from the mean arrival over the whole
  # block, partitions included, and ours came out 12 to 26 ps later than
  # that. Inputs may therefore change 40 ps before our mean. Flat timing of
  # the block sets flat_block, since its mean is then the block's own.
  set block_mean_lead 40.0
  if {[info exists ::flat_block] && $::flat_block} {
    set block_mean_lead 0.0
  }
  set_input_delay {*}$outside -max 5000.0 $inputs
  set_input_delay {*}$outside -min [expr {-$block_mean_lead}] $inputs

  set_output_delay {*}$outside -max 5000.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]

  # asynchronous resets
  # As in functional mode, each raw reset only clears the first two stages of
  # its synchronizers, so its delay is bounded to one core_clk period.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports $async_resets]
  # Asynchronous assertion has no hold relation to scan_clk either.
  set_false_path -hold -from [get_ports $async_resets]

  # With scan_mode at 1 each test clock mux passes scan_clk alone, but the
  # timer still follows an arc from the functional clock through the mux's
  # redundant term and infers a clock gating check against scan_clk there.
  # The inputs that the functional clock ports drive (the mux, or the port
  # buffer ahead of it) are cut in this mode.
  # Each port's net keeps the port's name in the layout.
  set functional_clock_nets [get_nets {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk pclk}]
  set_disable_timing [get_pins -of_objects $functional_clock_nets -filter "direction == input"]

}
