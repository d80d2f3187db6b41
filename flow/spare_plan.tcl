# Spare-cell plan shared by the insertion and the floorplan check

set spare_name_pattern {^spare_c([0-9]+)_([a-z0-9]+)_([0-9]+)$}

proc spare_instance {inst} {
  return [string match spare_* [$inst getName]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inst_centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# The hardened partitions of a level: block instances that are not SRAMs
proc partition_boxes {} {
  global macro_masters
  set boxes {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  return $boxes
}

# Standard-cell regions. A level without partitions is one region, its core.
# Around a row of partitions there are the band under them, the strip over
# them and a column at either end. The channels between partitions belong to
# no region, since they stay plain.
proc spare_regions {} {
  lassign [box_microns [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set partitions [partition_boxes]
  if {[llength $partitions] == 0} {
    return [list core [list $core_x0 $core_y0 $core_x1 $core_y1]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
  return [list \
    south [list $core_x0 $core_y0 $core_x1 $y0] \
    north [list $core_x0 $y1 $core_x1 $core_y1] \
    west [list $core_x0 $y0 $x0 $y1] \
    east [list $x1 $y0 $core_x1 $y1]]
}

# Where no cell may go: blocks, and every placement blockage, hard (the
# macro halos) or soft (the channels)
proc blocked_boxes {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  foreach blockage [[block] getBlockages] {
    lappend boxes [box_microns [$blockage getBBox]]
  }
  return $boxes
}

# The regions at least spare_min_region across. A thinner one, such as the
# strip over the partitions, holds only port buffers.
proc spare_tiled_regions {} {
  global spare_min_region
  set regions {}
  foreach {region box} [spare_regions] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $spare_min_region && $y1 - $y0 >= $spare_min_region} {
      lappend regions $region $box
    }
  }
  return $regions
}

# Tiles of about spare_tile microns over those regions: {name box}
proc spare_tiles {} {
  global spare_tile
  set tiles {}
  foreach {region box} [spare_tiled_regions] {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, round($width / $spare_tile))}]
    set rows [expr {max(1, round($height / $spare_tile))}]
    set step_x [expr {$width / $columns}]
    set step_y [expr {$height / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend tiles ${region}_${column}_$row [list \
          [expr {$x0 + $column * $step_x}] [expr {$y0 + $row * $step_y}] \
          [expr {$x0 + ($column + 1) * $step_x}] [expr {$y0 + ($row + 1) * $step_y}]]
      }
    }
  }
  return $tiles
}

# Points of a box where a cell may stand: every row_step-th row's middle,
# every x_step microns, inside a row and outside blocked_boxes
proc free_points {box x_step row_step blocked} {
  lassign $box x0 y0 x1 y1
  set core_y0 [microns [[[block] getCoreArea] yMin]]
  set points {}
  foreach row [[block] getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    set y [expr {($row_y0 + $row_y1) / 2.0}]
    set index [expr {round(($row_y0 - $core_y0) / ($row_y1 - $row_y0))}]
    if {$y < $y0 || $y >= $y1 || $index % $row_step != 0} {
      continue
    }
    for {set x [expr {max($x0, $row_x0) + $x_step / 2.0}]} {$x < min($x1, $row_x1)} {set x [expr {$x + $x_step}]} {
      set free 1
      foreach blocked_box $blocked {
        if {[inside $x $y $blocked_box]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# The share of a box that free points one micron apart along every row cover
proc room {points box} {
  lassign $box x0 y0 x1 y1
  set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
  return [expr {[llength $points] * $row_height / (($x1 - $x0) * ($y1 - $y0))}]
}

# Spare instances by cluster index: {cluster {inst ...}}
proc spare_clusters_found {} {
  global spare_name_pattern
  set clusters [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp $spare_name_pattern [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  return $clusters
}

proc spare_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[spare_instance $inst]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}
