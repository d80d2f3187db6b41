# Test clock muxes of the top
# Each clock port feeds one test clock mux, and the tree starts behind it. The
# muxes stand next to their ports (the lane muxes in the channel beside their
# chain), so that the way from the pin to the tree is short. They are placed
# ahead of the detailed placement, which makes them legal, so that the
# floorplan check sees them where the tree builder starts.

proc mux_of {port} {
  set net [[[block] findBTerm $port] getNet]
  set insts [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $insts] != 1} {
    error "clock muxes: $port feeds [llength $insts] cells, not one test clock mux"
  }
  return [lindex $insts 0]
}

proc place_clock_muxes {} {
  global clock_ports channel partition_row_y partition_master
  set core [[block] getCoreArea]
  foreach port $clock_ports {
    set mux [mux_of $port]
    set pin [lindex [[[block] findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [dbu 2.0], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [dbu 2.0], ([$box yMin] + [$box yMax]) / 2))}]
    # The last lane's mux shares the channel west of its chain. The channel's
    # index has a name of its own: the setting channel is the channel's
    # width, which partition_x reads.
    # Its top stays 2 um below the partitions' top edge, so that legalizing
    # keeps it inside the channel.
    if {[regexp {^rx_clk([0-9]+)$} $port -> chain]} {
      set gap [expr {min($chain, [package_constant N_CHAIN] - 2)}]
      set x [dbu [expr {[partition_x $gap] + [partition_width] + $channel / 2.0}]]
      set channel_top [dbu [expr {$partition_row_y + [microns [[[ord::get_db] findMaster $partition_master] getHeight]] - 2.0}]]
      set y [expr {min($y, $channel_top - [[$mux getMaster] getHeight])}]
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
  }
}
