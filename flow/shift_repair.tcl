# Shift-mode repair: scan_clk balance, slew and hold, with scan_mode at 1 and
# scan_en free
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] shift_scan_inputs.tcl]

# scan_en is left free, so that registers behind a clock gate are clocked in
# the timer and the scan_en paths themselves are timed. It also times the
# functional paths under scan_clk. At the top that asked for 6,600 hold
# buffers at placement, where the trees were not yet balanced, so the top
# repairs shift hold on the routed layout alone.
set ::env(SIGNOFF_MODE) shift
set ::env(SCAN_EN_FREE) 1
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
  repair_shift_hold $shift_hold_margin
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
