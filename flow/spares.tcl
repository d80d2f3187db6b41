# Spare-cell clusters for metal-only ECOs, placed after the first global
# placement in proportion to the placed logic
source $flow_dir/spare_plan.tcl

set db [ord::get_db]
set blocked [blocked_boxes]

# placed logic: {x y area}
set logic {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend logic [list {*}[inst_centre $inst] [master_area $master]]
}

# Every tile with room for a cluster gets one, so that no part of the
# standard-cell area is far from a spare.
set tiles [spare_tiles]
set plan [dict create]
set base 0
set total_logic 0.0
foreach {name box} $tiles {
  set points [free_points $box 1.0 1 $blocked]
  set tile_logic [lmap cell $logic {expr {[inside {*}[lrange $cell 0 1] $box] ? $cell : [continue]}}]
  set area [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap cell $tile_logic {lindex $cell 2}]]]
  dict set plan $name [dict create box $box points $points cells $tile_logic area $area \
    clusters [expr {[room $points $box] >= $spare_min_free ? 1 : 0}]]
  incr base [dict get $plan $name clusters]
  set total_logic [expr {$total_logic + $area}]
}

# The rest go to the tiles by their share of the logic, largest remainders
# first.
set extra [expr {$spare_clusters - $base}]
if {$extra < 0 || $total_logic <= 0.0} {
  error "spares: $base tiles need a cluster each, $spare_clusters planned, [format %.1f $total_logic] um2 of logic placed"
}
set remainders {}
set given 0
foreach name [dict keys $plan] {
  set share [expr {$extra * [dict get $plan $name area] / $total_logic}]
  dict set plan $name clusters [expr {[dict get $plan $name clusters] + int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $name [expr {$share - int($share)}]]
}
foreach pair [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$extra - $given - 1}]] {
  dict set plan [lindex $pair 0] clusters [expr {[dict get $plan [lindex $pair 0] clusters] + 1}]
}

# Splits cells into count groups of equal area, across the wider spread
proc split_cells {cells count} {
  if {$count <= 1 || [llength $cells] <= 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $cells]
  set first [expr {$count / 2}]
  set total [::tcl::mathop::+ 0 {*}[lmap cell $cells {lindex $cell 2}]]
  set running 0.0
  set cut 0
  foreach cell $sorted {
    set running [expr {$running + [lindex $cell 2]}]
    incr cut
    if {$running >= $total * $first / $count} {
      break
    }
  }
  # each side keeps at least a cell for every cluster it gets
  set cut [expr {max($first, min([llength $cells] - ($count - $first), $cut))}]
  return [concat [split_cells [lrange $sorted 0 $cut-1] $first] \
    [split_cells [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Row levels by their lower edge, with their orientation, for the cluster
# layout. Rows may be cut around blocks, so a level can hold several.
set levels [dict create]
foreach row [[block] getRows] {
  lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  dict set levels $row_y0 [$row getOrient]
  set row_height [expr {$row_y1 - $row_y0}]
  set site_width [microns [[$row getSite] getWidth]]
}
set rows [lmap y [lsort -real [dict keys $levels]] {list $y [dict get $levels $y]}]
lassign [box_microns [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1

# cluster cells: the tie cells first, then the mix, in rows of at most
# spare_cluster_width microns
set members {}
lappend members [list tielo $spare_tie_low 1] [list tiehi $spare_tie_high 1]
foreach {type master count} $spare_mix {
  lappend members [list $type $master $count]
}
set cluster_width 0.0
foreach member $members {
  lassign $member type master count
  set width [microns [[$db findMaster $master] getWidth]]
  set cluster_width [expr {$cluster_width + $count * $width}]
}
set cluster_rows [expr {int(ceil($cluster_width / $spare_cluster_width)) + 1}]
set cluster_height [expr {$cluster_rows * $row_height}]

# Where a whole cluster fits, inside the core and clear of blocks and
# blockages, so that legalizing does not split it around a macro
proc cluster_fits {point} {
  global spare_cluster_width cluster_height blocked core_x0 core_y0 core_x1 core_y1
  lassign $point x y
  set x0 [expr {$x - $spare_cluster_width / 2.0}]
  set x1 [expr {$x + $spare_cluster_width / 2.0}]
  set y0 [expr {$y - $cluster_height / 2.0}]
  set y1 [expr {$y + $cluster_height / 2.0}]
  if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The candidate nearest the weighted middle of the points {x y weight}
proc middle_point {points candidates} {
  set weight 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y area
    set weight [expr {$weight + $area}]
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
  }
  set mean_x [expr {$sum_x / $weight}]
  set mean_y [expr {$sum_y / $weight}]
  set best {}
  set nearest Inf
  foreach point $candidates {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [lrange $point 0 1]
    }
  }
  return $best
}

# one site per cluster: the middle of its share of the tile's logic, or of
# the tile's free area where it holds no logic
set sites {}
dict for {name tile} $plan {
  set count [dict get $tile clusters]
  if {$count == 0} {
    continue
  }
  set candidates [lmap point [dict get $tile points] {expr {[cluster_fits $point] ? $point : [continue]}}]
  if {[llength $candidates] == 0} {
    error "spares: no room for a whole cluster in tile $name"
  }
  set weighted [dict get $tile cells]
  if {[llength $weighted] < $count} {
    set weighted [lmap point $candidates {list {*}$point 1.0}]
  }
  foreach group [split_cells $weighted $count] {
    lappend sites [list $name [middle_point $group $candidates]]
  }
}

set spare_cells {}
set tie_nets {}
for {set cluster 0} {$cluster < [llength $sites]} {incr cluster} {
  lassign [lindex $sites $cluster] tile site
  lassign $site x y
  set first_row [expr {int(ceil(($y - $cluster_height / 2.0 - $core_y0) / $row_height))}]
  set first_row [expr {max(0, min([llength $rows] - $cluster_rows, $first_row))}]
  set left [expr {$x - $spare_cluster_width / 2.0}]
  set left [expr {max($core_x0, min($core_x1 - $spare_cluster_width, $left))}]
  set left [expr {$core_x0 + round(($left - $core_x0) / $site_width) * $site_width}]

  set net [odb::dbNet_create [block] spare_tie_c$cluster]
  set row_index $first_row
  set offset 0.0
  foreach member $members {
    lassign $member type master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set width [microns [$master getWidth]]
      if {$offset + $width > $spare_cluster_width} {
        incr row_index
        set offset 0.0
      }
      lassign [lindex $rows $row_index] row_y orient
      set inst [odb::dbInst_create [block] $master spare_c${cluster}_${type}_$index]
      $inst setOrient $orient
      $inst setLocation [dbu [expr {$left + $offset}]] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + $width}]

      # inputs on the cluster's tie-low net, outputs open but the tie's
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($type eq "tielo" && [$iterm isOutputSignal])} {
          $iterm connect $net
        }
      }
      lappend spare_cells $inst
    }
  }
  lappend tie_nets $net
}

# Supplies first: global_connect passes over cells marked dont_touch.
global_connect

# The mark keeps repair and buffer removal away from the gates, the tie
# cells and their nets. The flops and clock gates stay unmarked, because a
# tree builder may stop on a marked register. Their clock pins are tied, so
# they are no clock sinks and the tree passes them by.
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set by_region [dict create]
foreach site $sites {
  dict incr by_region [lindex [split [lindex $site 0] _] 0]
}
puts "spares: [llength $sites] clusters, $base for reach and [expr {[llength $sites] - $base}] by logic, [llength $spare_cells] cells, [format %.1f [spare_cell_area]] um2"
puts "spares: clusters by region: $by_region"
