# Flat setup and hold across the hierarchy, one mode and corner a session
source [file join [file dirname [info script]] flat_design.tcl]

set result_file [require_input RESULT_FILE]
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
set view $mode[expr {$scan_en_free ? "_scan_en_free" : ""}]

report_parasitic_annotation

# slack in ps, the units of the kit's Liberty
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}

# Shift with scan_en free must clock every scan flop and lockup latch,
# since a flop behind a clock gate that passes no edge is never timed. With
# scan_en held the count is only printed.
set unclocked {}
set scan_cells [get_cells -hierarchical -filter {ref_name =~ SDFH* || ref_name =~ DLL*}]
if {$mode eq "shift"} {
  foreach cell $scan_cells {
    set clock_pin [get_pins -of_objects $cell -filter {direction == input && is_clock == 1}]
    if {[llength $clock_pin] == 0 || [llength [get_property [lindex $clock_pin 0] clocks]] == 0} {
      lappend unclocked [get_full_name $cell]
    }
  }
  if {[llength $scan_cells] == 0} {
    lappend failures "no scan cells found"
  }
  if {$scan_en_free && [llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] scan cells unclocked"
  }
}
set unclocked_count [expr {$mode eq "shift" ? [llength $unclocked] : "-"}]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
foreach cell [lrange $unclocked 0 19] {
  puts "unclocked $cell"
}

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set line [format "%s flat %-18s %-2s setup WNS %9.1f TNS %12.1f hold WNS %9.1f TNS %12.1f scan cells %6d unclocked %6s %s" \
  $verdict $view $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $scan_cells] $unclocked_count [join $failures ", "]]
set channel [open $result_file w]
puts $channel $line
close $channel
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
