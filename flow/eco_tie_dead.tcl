# Logic that an ECO leaves without a load, tied off on the spares' tie nets
source $flow_dir/spare_plan.tcl

proc net_loaded {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Combinational cells of the design with a connected input and no loaded
# output. Tie cells, fill and taps are of other types than CORE.
proc unloaded_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[spare_instance $inst] || [$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set inputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
      } elseif {[$iterm isOutputSignal] && [net_loaded [$iterm getNet]]} {
        set loaded 1
        break
      }
    }
    if {$inputs > 0 && !$loaded} {
      lappend cells $inst
    }
  }
  return $cells
}

# Moves every input of a cell to the tie net and opens its outputs. The
# marks of the cell and of the nets are lifted for the change and set again.
proc tie_cell {inst tie} {
  global touched
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} {
      continue
    }
    set net_mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $net_mark
    dict set touched [$net getName] $net
    if {[$iterm isInputSignal]} {
      $tie setDoNotTouch 0
      $iterm connect $tie
      $tie setDoNotTouch 1
    }
  }
  $inst setDoNotTouch $inst_mark
  dict set touched [$tie getName] $tie
}
