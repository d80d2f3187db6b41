# Endpoint slacks of a routed level in the layout timer, for one mode and
# corner, on a chosen extraction and partition views, to set beside sign-off
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set parasitics $::env(TRACE_SPEF)
set output $::env(TRACE_OUTPUT)

# The flow's repair and report stages load the slow and fast corners in one
# session. TRACE_CORNERS=both times that way; a single corner is loaded as
# sign-off does.
set ::clock_tree_built 1
if {$::env(TRACE_CORNERS) eq "both"} {
  define_corners {*}[dict keys $repair_corners]
  dict for {name tag} $repair_corners {
    foreach file [concat [liberty_files $tag] [partition_liberty $tag]] {
      read_liberty -corner $name $file
    }
  }
  set scene [lindex [dict keys [dict filter $repair_corners value $corner]] 0]
} else {
  read_corner_liberty $corner
  set scene {}
}
read_db $::env(TRACE_DB)
read_constraints
set_wire_values

if {$parasitics eq "flow"} {
  time_extracted_wires trace_${mode}_$corner
} else {
  read_spef $parasitics
}
if {[info exists ::env(TRACE_REREAD)] && $::env(TRACE_REREAD)} {
  read_constraints
}

set corner_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
file mkdir [file dirname $output]
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side {*}$corner_option -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 > $output.$name.txt
  report_checks -path_delay $side {*}$corner_option -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 > $output.$name.paths.rpt
}
