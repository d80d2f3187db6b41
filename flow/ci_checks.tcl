# CI gate on the stitched global placement of the partition: every endpoint
# constrained, every constraint matched, legal macros, supplies connected, and
# the floorplan and scan targets
source [file join [file dirname [info script]] common.tcl]

# The shift session runs first and leaves its unconstrained endpoints for the
# functional session, which fails on those that neither mode constrains.
set mode $::env(SIGNOFF_MODE)

set check_stage 7_stitch
read_corner_liberty $::env(CORNER)
read_db $build_dir/$check_stage.odb

# Object queries are wrapped while the constraints are read, so that a
# pattern which matches nothing is caught here and not only warned of.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}
set_wire_values
estimate_parasitics -placement

set gate_failures {}
if {[llength $unmatched] > 0} {
  lappend gate_failures "constraints matching nothing: [lrange $unmatched 0 9]"
}

file mkdir $build_dir/reports
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/unconstrained_$mode.rpt
set endpoints {}
foreach line [split [read_file $build_dir/reports/unconstrained_$mode.rpt] \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend endpoints $endpoint
  }
}
if {$mode eq "shift"} {
  set list [open $build_dir/reports/unconstrained_shift.txt w]
  puts $list [join $endpoints \n]
  close $list
  if {[llength $unmatched] > 0} {
    error "shift mode constraints matching nothing: [lrange $unmatched 0 9]"
  }
  exit 0
}
set shift_endpoints [split [string trim [read_file $build_dir/reports/unconstrained_shift.txt]] \n]
set never [lmap endpoint $endpoints {expr {$endpoint in $shift_endpoints ? $endpoint : [continue]}}]
if {[llength $never] > 0} {
  lappend gate_failures "[llength $never] endpoints constrained in neither mode [lrange $never 0 9]"
}
puts "unconstrained endpoints: [llength $endpoints] in func, [llength $shift_endpoints] in shift, [llength $never] in both"

# every supply pin on its net, and each net in one piece
set open_supplies {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  lappend gate_failures "[llength $open_supplies] unconnected supply pins [lrange $open_supplies 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend gate_failures "power grid $net: $message"
  }
}

foreach failure $gate_failures {
  puts "FAIL $failure"
}

# floorplan and scan targets, then the verdict
catch {source $flow_dir/check_floorplan.tcl} floorplan_message
set gate [open $build_dir/ci_checks.rpt.tmp w]
foreach failure $gate_failures {
  puts $gate "FAIL $failure"
}
puts $gate "floorplan check: $floorplan_message"
close $gate
if {[llength $gate_failures] > 0 || $failures > 0} {
  error "ci_checks: [llength $gate_failures] gate failures, $failures floorplan failures"
}
file rename -force $build_dir/ci_checks.rpt.tmp $build_dir/ci_checks.rpt
