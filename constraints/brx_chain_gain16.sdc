# Brisling-RXIC chain partition (brx_chain) of the derivative with 16 PA
# gain states, in ps and fF

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "brx_chain_gain16.sdc: SIGNOFF_MODE is $mode, not func or shift"
}

set core_period 1017.25
set lane_period 8138.0
set scan_period 10000.0
set hold_uncertainty 8.0

set core_inputs {txh_data* txh_valid cfg_we cfg_addr* cfg_wdata* gain* wrd_data*}
set core_outputs {res_data* res_valid sts_under sts_over sts_enabled sts_drained wrd_addr* wrd_en* wwr_addr* wwr_en* wwr_data*}
set async_resets {core_rst_n rx_rst_n}

# Port budgets on core_clk, from the top. Every such port is registered here
# and by a top register placed next to the pin. That register takes at most
# 115 ps from its clock to the pin (DFFHQNx1 at SS into about 6 fF, with the
# 5% derate) and the wire and buffer add 35 ps, so an input arrives 150 ps
# after the mean clock edge and the partition keeps 867 ps of the period.
# On the way out the same 150 ps covers the wire, the top register's setup
# and the hold buffers that the top may add there.
set core_input_delay 150.0
set core_output_delay 150.0

# The lane comes straight from the top's north port with its rx_clk, so it
# carries the top's 3.3 ns budget against the clock pin.
set lane_input_delay 3300.0

# In shift mode the scan ports carry the top's 5.0 ns and 1.0 ns of top
# wiring between the east edge and the far partition.
set scan_delay 6000.0

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name rx_clk -period $lane_period [get_ports rx_clk]
  set_clock_uncertainty -setup 30.52 [get_clocks core_clk]
  set_clock_uncertainty -setup 244.14 [get_clocks rx_clk]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
} else {
  # The top's test muxes put scan_clk on both clock pins in shift mode. It
  # reaches them through different muxes, so the lane pin has a clock of its
  # own with the same edges, which the window below places.
  create_clock -name scan_clk -period $scan_period [get_ports core_clk]
  create_clock -name scan_lane_clk -period $scan_period [get_ports rx_clk]
  set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_lane_clk}]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks {scan_clk scan_lane_clk}]

  # rx_clk is timed anywhere in a window around core_clk, early for the
  # lane-to-core paths and late for the core-to-lane ones. The top delays the
  # lane mux until our lane registers see the edge with our core registers,
  # which puts rx_clk 77 ps after core_clk at SS (core tree 137 ps, lane tree
  # 60 ps), within its 15 ps tolerance. Its two paths split at the scan_clk
  # port and run about 700 ps each, and the 5% derates and the two arcs of
  # each test mux spread their arrivals by up to 113 ps either way. So rx_clk
  # comes 77 +/- 128 ps after core_clk, which we widen to -60 to +210 ps and
  # take at every corner, since all of these shrink towards FF.
  set_clock_latency -source -early -60.0 [get_clocks scan_lane_clk]
  set_clock_latency -source -late 210.0 [get_clocks scan_lane_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$mode eq "func"} {
  # In functional mode the reset bypass is off.
  set_case_analysis 0 [get_ports scan_mode]
  # In functional mode the test controller holds the scan inputs low.
  set_case_analysis 0 [get_ports scan_in*]
  # In functional mode the scan flops take their functional data.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In shift mode every synchronized reset is held inactive.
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

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {

  # RX lane, north, against rx_clk at the pin
  set ports [get_ports {rx_data* rx_valid}]
  set_input_delay -clock rx_clk -max $lane_input_delay $ports
  set_input_delay -clock rx_clk -min 0.0 $ports

  # core_clk ports to and from the band registers, south
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max $core_input_delay [get_ports $core_inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $core_inputs]
  set_output_delay {*}$outside -max $core_output_delay [get_ports $core_outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $core_outputs]

  # asynchronous resets
  # Each raw reset only clears the first two stages of its synchronizers, so
  # its delay is bounded to one core_clk period and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports $async_resets]
  # Asynchronous assertion has no hold relation to any clock.
  set_false_path -hold -from [get_ports $async_resets]

  # clock domain crossings
  # The RX FIFO passes Gray pointers each way and reads its entries under the
  # synchronized write pointer. Each path is bounded to one core_clk period,
  # so that a pointer or an entry settles before the synchronizer's second
  # stage samples it.
  foreach {from to} {rx_clk core_clk core_clk rx_clk} {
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
  set inputs [delete_from_list [all_inputs] [get_ports [concat core_clk rx_clk $async_resets]]]
  set_input_delay {*}$outside -max $scan_delay $inputs
  set_input_delay {*}$outside -min 0.0 $inputs

  # The scan inputs come straight from the top's ports, which the top times
  # from the mean arrival over the whole block, early-derated over about
  # 780 ps of its tree (39 ps at SS). The partition nearest the east edge also
  # sees scan_clk up to 45 ps after that mean, so the inputs can change up to
  # 85 ps before our own mean arrival, and 100 ps is allowed.
  set scan_inputs [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -min -100.0 $scan_inputs

  # asynchronous resets
  # As in functional mode, each raw reset only clears the first two stages of
  # its synchronizers, so its delay is bounded to one core_clk period.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports $async_resets]
  # Asynchronous assertion has no hold relation to scan_clk either.
  set_false_path -hold -from [get_ports $async_resets]

  set_output_delay {*}$outside -max $scan_delay [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]

}
