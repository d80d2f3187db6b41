# core_clk skew and insertion delay, inside each partition copy and flat
source [file join [file dirname [info script]] flat_design.tcl]

set result_file [require_input RESULT_FILE]
set partition_skew_limit [require_input PARTITION_SKEW_PS]
set partition_insertion_limit [require_input PARTITION_INSERTION_PS]
set flat_skew_limit [require_input FLAT_SKEW_PS]
set flat_insertion_limit [require_input FLAT_INSERTION_PS]

# Skew is the spread of late clock arrivals over the registers, and insertion
# the latest of them, both with the late derate. Macro clock pins are left
# out, because the weight banks are clocked early on purpose.
proc late_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

set sinks [late_arrivals [all_registers -clock core_clk -clock_pins -edge_triggered]]
if {[dict size $sinks] == 0} {
  puts "FAIL: no core_clk registers found"
  exit 1
}

set failures {}
set lines {}

# per partition copy, from the first cells behind its core_clk pin
foreach partition $partitions {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $partition/core_clk]] {
    if {[string match $partition/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend entry [get_property $pin arrival_max_rise]
    }
  }
  set inside [dict filter $sinks key $partition/*]
  if {[llength $entry] == 0 || [dict size $inside] == 0} {
    lappend failures "$partition: core_clk reaches [llength $entry] cells and [dict size $inside] registers"
    continue
  }
  set pin_arrival [tcl::mathfunc::min {*}$entry]
  set latest [tcl::mathfunc::max {*}[dict values $inside]]
  set earliest [tcl::mathfunc::min {*}[dict values $inside]]
  set skew [expr {$latest - $earliest}]
  set insertion [expr {$latest - $pin_arrival}]
  set verdict PASS
  if {$skew > $partition_skew_limit || $insertion > $partition_insertion_limit} {
    set verdict FAIL
    lappend failures "$partition skew or insertion"
  }
  lappend lines [format "%s clock %-8s %-2s registers %6d skew %7.1f ps (limit %s) insertion %7.1f ps (limit %s) pin arrival %7.1f ps" \
    $verdict $partition $corner [dict size $inside] $skew $partition_skew_limit $insertion $partition_insertion_limit $pin_arrival]
}

# flat, from the block pin
set port_arrival [get_property [get_ports core_clk] arrival_max_rise]
set latest [tcl::mathfunc::max {*}[dict values $sinks]]
set earliest [tcl::mathfunc::min {*}[dict values $sinks]]
set skew [expr {$latest - $earliest}]
set insertion [expr {$latest - $port_arrival}]
set verdict PASS
if {$skew > $flat_skew_limit || $insertion > $flat_insertion_limit} {
  set verdict FAIL
  lappend failures "flat skew or insertion"
}
lappend lines [format "%s clock %-8s %-2s registers %6d skew %7.1f ps (limit %s) insertion %7.1f ps (limit %s)" \
  $verdict flat $corner [dict size $sinks] $skew $flat_skew_limit $insertion $flat_insertion_limit]

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
lappend lines "$verdict clock $corner [join $failures {, }]"
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
