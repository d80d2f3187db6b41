# gatesyn script for one level of Brisling-RXIC, run by tools/tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# standard cells, slow corner
# The first file sets the units, so RVT comes first. LVT and SLVT follow as
# the plan allows, and the SLVT share is checked after mapping.
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $view
}

# cells the flow can't use
# Plain flops are swapped for SDFH scan flops after the floorplan, so every
# flop that synthesis picks must have that twin. DFFHQx4 has none, falling-edge
# and latch cells have no place in this design, and scan flops and clock gates
# come only from the RTL and the flow. The async-reset DFFASRHQNx1 stays usable
# for the reset synchronizers, which are kept off the chains.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4_ASAP7* DFFL* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# sources
read_rtl -top $top -unit_per_file $::env(SYNTH_FILES)
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}

# resets and registers
set_reset_inputs $::env(SYNTH_RESETS)
# registers keep their RTL names, one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy is kept for the unit counts and optimised across
set_keep_hierarchy -all -across

# constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A power weight prices the switching of the logic. It also turns on clock
# gate inference, whose gates would tie their test enable low and stop the
# scan chains through them in shift mode, so inference is off: every clock
# gate comes from the RTL's wrapper.
set_clock_gating -off
set power_weight {}
if {$::env(SYNTH_POWER) ne ""} {
  set power_weight [list -power $::env(SYNTH_POWER)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$power_weight -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt
report_memories > $out_dir/memories.rpt

# netlist
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# summary: cells and flops by level and by unit, Vt shares and slack
proc unit_of {name} {
  set parts [split $name ./]
  set unit [lindex $parts 0]
  if {[string match g_* $unit]} {
    set unit $unit.[lindex $parts 1]
  }
  if {[string match u_* [lindex [split $unit .] end]]} {
    return $unit
  }
  return (top)
}

set total 0
set flops 0
array set unit_cells {}
array set unit_flops {}
array set vt_cells {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
    continue
  }
  set unit [unit_of [get_full_name $cell]]
  incr total
  incr vt_cells($vt)
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
  }
  incr unit_cells($unit)
  if {[regexp {^(DFF|SDF)} $ref]} {
    incr flops
    incr unit_flops($unit)
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary "level $top"
puts $summary "cells $total"
puts $summary "flops $flops"
foreach vt {R L SL} {
  puts $summary [format "vt_%s %d %.1f%%" $vt $vt_cells($vt) [expr {$total ? 100.0 * $vt_cells($vt) / $total : 0.0}]]
}
puts $summary "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
foreach unit [lsort [array names unit_cells]] {
  puts $summary "unit $unit cells $unit_cells($unit) flops $unit_flops($unit)"
}
close $summary
