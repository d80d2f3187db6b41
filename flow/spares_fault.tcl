# The floorplan check on a damaged copy of a placed level: one spare input
# untied, one spare removed or one cluster moved
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/spare_plan.tcl

set check_stage $::env(SPARE_FAULT_STAGE)
read_corner_liberty $::env(CORNER)
read_db $::env(SPARE_FAULT_DB)

set clusters [spare_clusters_found]
set gate [[block] findInst spare_c0_ao22_0]

switch $::env(SPARE_FAULT) {
  tie {
    # The marks are lifted for the edit, as an ECO lifts them, and set
    # again, so that only the tie is wrong.
    set net [[$gate findITerm A1] getNet]
    $gate setDoNotTouch 0
    $net setDoNotTouch 0
    [$gate findITerm A1] disconnect
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    puts "spare fault: [$gate getName]/A1 untied"
  }
  remove {
    set net [[$gate findITerm A1] getNet]
    $gate setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $gate
    $net setDoNotTouch 1
    puts "spare fault: spare_c0_ao22_0 removed"
  }
  move {
    # A cluster that is alone in its tile goes onto the cluster farthest
    # from it, by whole pairs of rows and by sites, so that it stays on the
    # grid and compact.
    set centres [dict create]
    dict for {cluster insts} $clusters {
      dict set centres $cluster [inst_centre [lindex $insts 0]]
    }
    set moved ""
    foreach {name box} [spare_tiles] {
      set held [lmap cluster [dict keys $centres] {expr {[inside {*}[dict get $centres $cluster] $box] ? $cluster : [continue]}}]
      if {[llength $held] == 1 && $moved eq ""} {
        set moved [lindex $held 0]
      }
    }
    lassign [dict get $centres $moved] x y
    set farthest 0.0
    dict for {cluster centre} $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set target $cluster
      }
    }
    set site [[lindex [[block] getRows] 0] getSite]
    lassign [[lindex [dict get $clusters $moved] 0] getLocation] from_x from_y
    lassign [[lindex [dict get $clusters $target] 0] getLocation] to_x to_y
    set pair [expr {2 * [$site getHeight]}]
    set shift_x [expr {round(double($to_x - $from_x) / [$site getWidth]) * [$site getWidth]}]
    set shift_y [expr {round(double($to_y - $from_y) / $pair) * $pair}]
    foreach inst [dict get $clusters $moved] {
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + $shift_x}] [expr {$inst_y + $shift_y}]
    }
    puts "spare fault: cluster $moved moved by ([microns $shift_x] [microns $shift_y]) um onto cluster $target"
  }
  default {
    error "unknown spare fault $::env(SPARE_FAULT)"
  }
}

source $flow_dir/check_floorplan.tcl
