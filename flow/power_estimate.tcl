# Power estimate of a layout stage at the typical corner, for judging power
# levers before routing. It is no sign-off figure: the activity is that of a
# sign-off workload run on an earlier netlist (POWER_ACTIVITY, one line
# 'set "NAME(INSTANCE.PIN)" {DENSITY DUTY}' a pin, in transitions a second),
# set on the pins that this stage still has; cells that the stage added take
# the activity that the timer propagates to them. Wires are estimated from
# the placement, or from the global routes once they exist, or read from
# POWER_SPEF.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(POWER_STAGE)
set ::clock_tree_built [expr {[regexp {^([0-9]+)_} $stage -> index] && $index >= 9 || $stage eq "final"}]
read_corner_liberty TT
read_db $build_dir/$stage.odb
read_constraints
set_wire_values
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::clock_tree_built && [file exists $build_dir/$stage.guide]} {
  read_guides $build_dir/$stage.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The core_clk period in seconds turns densities into transitions a period.
set period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
set annotated 0
set missing 0
set lines 0
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  incr lines
  # The activity lines come first; the file's own code that follows them is not read.
  if {![string match {set "*} $line]} {
    puts "power_estimate: read $lines lines of activity, stopped at: [string range $line 0 60]"
    break
  }
  if {![regexp {^set "[^(]*\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    error "power_estimate: cannot read line $lines of $::env(POWER_ACTIVITY): $line"
  }
  set name [subst -nocommands -novariables $name]
  set dot [string last . $name]
  set inst [string range $name 0 [expr {$dot - 1}]]
  set pin_name [string range $name [expr {$dot + 1}] end]
  if {$dot < 0} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$port ne ""} {
      set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty
      incr annotated
    }
    continue
  }
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$pin_name"]
  if {$pin eq ""} {
    incr missing
    continue
  }
  set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
  incr annotated
}
close $file
if {$annotated == 0} {
  error "power_estimate: no pin of $::env(POWER_ACTIVITY) is in stage $stage"
}
puts "power_estimate: $annotated pins annotated, $missing of the activity file's pins not in this stage"

set report $::env(POWER_REPORT)
file mkdir [file dirname $report]
report_power > $report
puts [read_file $report]
