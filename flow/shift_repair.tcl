# Shift-mode repair: scan_clk balance, slew and hold, with scan_mode and scan_en
# at 1 as sign-off has them
source [file join [file dirname [info script]] common.tcl]

# scan_en is held at 1 here, not left free. Freeing it only matters behind a
# clock gate whose test enable would stop the clock in the timer, and neither
# netlist holds a clock gate. Left free, it also times every functional path
# under scan_clk, crossings between the functional clocks included, and at the
# top that asked for 6,600 hold buffers on paths that never toggle in shift.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_stage_corners 10_repair
estimate_parasitics -placement

# scan_clk is no clock in functional mode, so the tree stage leaves its way
# from the port to the test clock muxes unbuffered.
repair_clock_nets
estimate_parasitics -placement
if {[file exists $flow_dir/$level/shift_clocks.tcl]} {
  set scan_balance_stage placement
  source $flow_dir/$level/shift_clocks.tcl
  detailed_placement
  estimate_parasitics -placement
}

foreach inst [[block] getInsts] {
  set before([$inst getName]) 1
}

# Nets that only shift mode drives, such as the scan inputs into the
# partitions, are constant under functional case analysis, so functional
# repair never sees their slew.
repair_design -slew_margin $shift_slew_margin

# A level that balances scan_clk again on the routed layout repairs shift
# hold there alone, because the skews between its trees are still estimates
# here.
if {![info exists shift_hold_routed_only] || !$shift_hold_routed_only} {
  if {![info exists shift_hold_margin]} {
    set shift_hold_margin $hold_margin
  }
  repair_hold $shift_hold_margin
}
detailed_placement

# Functional-mode repair holds scan_en at 0 and sees no path through these
# buffers, so later stages would take them out again.
set kept 0
foreach inst [[block] getInsts] {
  if {![info exists before([$inst getName])]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "shift repair: $kept new cells kept"
check_placement

estimate_parasitics -placement
report_timing_summary $build_dir/reports/shift_repair
report_scan_enable_tree $build_dir/reports/scan_enable.rpt
save_stage 11_shift_repair
