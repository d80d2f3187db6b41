# Spare cells against their plan, for the floorplan check: count by type,
# ties, marks, chains, placement and spread
source $flow_dir/spare_plan.tcl

set clusters [spare_clusters_found]
set planned [dict create tielo [list $spare_tie_low 1] tiehi [list $spare_tie_high 1]]
foreach {type master count} $spare_mix {
  dict set planned $type [list $master $count]
}

# count by type, and every cluster complete
set found [dict create]
set strays {}
foreach inst [[block] getInsts] {
  if {![spare_instance $inst]} {
    continue
  }
  if {![regexp $spare_name_pattern [$inst getName] -> cluster type] || ![dict exists $planned $type] ||
      [[$inst getMaster] getName] ne [lindex [dict get $planned $type] 0]} {
    lappend strays "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr found $type
  dict incr found $cluster/$type
}
set incomplete {}
dict for {cluster insts} $clusters {
  dict for {type entry} $planned {
    set count [expr {[dict exists $found $cluster/$type] ? [dict get $found $cluster/$type] : 0}]
    if {$count != [lindex $entry 1]} {
      lappend incomplete "c$cluster $type $count of [lindex $entry 1]"
    }
  }
}
verdict spare_clusters [expr {[dict size $clusters] == $spare_clusters && [llength $incomplete] == 0 && [llength $strays] == 0}] \
  "[dict size $clusters] clusters, $spare_clusters planned, incomplete: [lrange $incomplete 0 4], not in the plan: [lrange $strays 0 4]"
dict for {type entry} $planned {
  lassign $entry master count
  set count_found [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
  verdict spare_count/$type [expr {$count_found == $spare_clusters * $count}] \
    "$count_found $master, planned [expr {$spare_clusters * $count}]"
}

# Every input is on its own cluster's tie net, which a tie-low cell of that
# cluster drives and only spares of that cluster load, and every other
# output is open.
set tie_faults {}
set output_faults {}
set mark_faults {}
set spare_insts [concat {*}[dict values $clusters]]
foreach inst $spare_insts {
  regexp $spare_name_pattern [$inst getName] -> cluster type
  set tie_name spare_tie_c$cluster
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend tie_faults "$pin open"
      } elseif {[$net getName] ne $tie_name} {
        lappend tie_faults "$pin on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {$type eq "tielo" && [$net getName] eq $tie_name} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        lappend output_faults "$pin drives [$net getName]"
      }
    }
  }
  set sequential [[$inst getMaster] isSequential]
  if {$sequential && [$inst isDoNotTouch]} {
    lappend mark_faults "[$inst getName] marked"
  } elseif {!$sequential && ![$inst isDoNotTouch]} {
    lappend mark_faults "[$inst getName] unmarked"
  }
}
foreach net [[block] getNets] {
  if {![regexp {^spare_tie_c([0-9]+)$} [$net getName] -> cluster]} {
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend mark_faults "[$net getName] unmarked"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } elseif {![string match spare_c${cluster}_* $name]} {
      lappend tie_faults "[$net getName] reaches $name"
    }
  }
  if {$drivers ne [list spare_c${cluster}_tielo_0] || [llength [$net getBTerms]] > 0} {
    lappend tie_faults "[$net getName] driven by [list $drivers], [llength [$net getBTerms]] ports"
  }
}
verdict spare_ties [expr {[llength $tie_faults] == 0}] "[llength $tie_faults] faults [lrange $tie_faults 0 4]"
verdict spare_outputs [expr {[llength $output_faults] == 0}] "[llength $output_faults] loaded outputs [lrange $output_faults 0 4]"
verdict spare_marks [expr {[llength $mark_faults] == 0}] \
  "dont_touch on gates, tie cells and tie nets, none on flops and clock gates: [llength $mark_faults] faults [lrange $mark_faults 0 4]"

# off the scan chains, which take SDFH flops only
set spare_flops 0
set chained {}
foreach inst $spare_insts {
  if {[[$inst getMaster] isSequential]} {
    incr spare_flops
  }
  if {[dict exists $on_chain $inst] || [$inst findITerm SI] ne "NULL"} {
    lappend chained [$inst getName]
  }
}
verdict spare_scan [expr {[llength $chained] == 0}] \
  "$spare_flops spare flops and clock gates, none on a chain: [lrange $chained 0 4]"

# placed on a row and its site grid, clear of blocks and blockages
set blocked [blocked_boxes]
set rows {}
foreach row [[block] getRows] {
  lappend rows [list [$row getBBox] [[$row getSite] getWidth]]
}
set placement_faults {}
foreach inst $spare_insts {
  if {![$inst isPlaced]} {
    lappend placement_faults "[$inst getName] unplaced"
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set on_row 0
  foreach row $rows {
    lassign $row row_box site_width
    if {$y == [$row_box yMin] && $x >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
        ($x - [$row_box xMin]) % $site_width == 0} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    lappend placement_faults "[$inst getName] off the rows at ([microns $x] [microns $y])"
  }
  lassign [box_microns $box] x0 y0 x1 y1
  foreach blocked_box $blocked {
    lassign $blocked_box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      lappend placement_faults "[$inst getName] in a block or blockage"
      break
    }
  }
}
verdict spare_placement [expr {[llength $placement_faults] == 0}] \
  "[llength $placement_faults] faults [lrange $placement_faults 0 4]"

# Spread: each cluster compact, every tile that the plan gives a cluster
# holds one, and every placed cell of the design lies within reach of one.
set centres [dict create]
set loose {}
dict for {cluster insts} $clusters {
  set points [lmap inst $insts {inst_centre $inst}]
  set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $cluster [list $x $y]
  foreach point $points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $spare_cluster_radius} {
      lappend loose c$cluster
      break
    }
  }
}
verdict spare_compact [expr {[llength $loose] == 0}] \
  "clusters with a cell over $spare_cluster_radius um from their middle: [lrange $loose 0 9]"

set empty_tiles {}
set planned_tiles 0
foreach {name box} [spare_tiles] {
  if {[room [free_points $box 1.0 1 $blocked] $box] < $spare_min_free} {
    continue
  }
  incr planned_tiles
  set held 0
  dict for {cluster centre} $centres {
    if {[inside {*}$centre $box]} {
      set held 1
      break
    }
  }
  if {!$held} {
    lappend empty_tiles $name
  }
}
verdict spare_tiles [expr {$planned_tiles > 0 && [llength $empty_tiles] == 0}] \
  "[expr {$planned_tiles - [llength $empty_tiles]}] of $planned_tiles tiles hold a cluster, empty: [lrange $empty_tiles 0 4]"

# Cells in the channels and in too thin a strip are left out of the reach.
set regions [dict values [spare_tiled_regions]]
set farthest 0.0
set farthest_cell ""
set cells 0
set outside 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[spare_instance $inst] || [$master isBlock] || [$master isFiller] || ![$inst isPlaced] ||
      [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [inst_centre $inst] x y
  if {[llength [lmap box $regions {expr {[inside $x $y $box] ? 1 : [continue]}}]] == 0} {
    incr outside
    continue
  }
  incr cells
  set nearest Inf
  dict for {cluster centre} $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
verdict spare_reach [expr {[dict size $centres] > 0 && $cells > 0 && $farthest <= $spare_reach}] \
  [format "farthest of %d placed cells %.1f um from a cluster (%s), reach %.1f um, %d cells outside the regions" \
    $cells $farthest $farthest_cell $spare_reach $outside]
