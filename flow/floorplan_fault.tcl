# The floorplan check on a damaged copy of a placed top: one partition out of
# its slot, one pin on the wrong edge, one lane clock mux out of the channels,
# or another variant's layout under this level's settings
source [file join [file dirname [info script]] common.tcl]

set check_stage $::env(FLOORPLAN_FAULT_STAGE)
read_corner_liberty $::env(CORNER)
read_db $::env(FLOORPLAN_FAULT_DB)

switch $::env(FLOORPLAN_FAULT) {
  slot {
    # The partition is fixed, so it is released for the move and fixed again.
    set inst [[block] findInst u_chain1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [dbu 2.16]}] $y
    $inst setPlacementStatus FIRM
    puts "floorplan fault: u_chain1 moved 2.16 um east"
  }
  pin {
    set bterm [[block] findBTerm {res_data1[0]}]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set depth [$box dy]
    set top [[[block] getDieArea] yMax]
    set left [$box xMin]
    set right [$box xMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $left [expr {$top - $depth}] $right $top
    $bpin setPlacementStatus PLACED
    puts "floorplan fault: res_data1\[0\] moved to the north edge at x = [microns [expr {($left + $right) / 2}]] um"
  }
  mux {
    set net [[[block] findBTerm rx_clk1] getNet]
    set mux [[lindex [$net getITerms] 0] getInst]
    set chain [[[block] findInst u_chain1] getBBox]
    set box [$mux getBBox]
    set x [expr {([$chain xMin] + [$chain xMax]) / 2 - [$box dx] / 2}]
    $mux setLocation $x [$box yMin]
    puts "floorplan fault: rx_clk1 mux [$mux getName] moved into u_chain1 at x = [microns $x] um"
  }
  size {
    puts "floorplan fault: $::env(FLOORPLAN_FAULT_DB) checked with $settings_file and the partition views in $::env(CHAIN_ABSTRACT)"
  }
  default {
    error "unknown floorplan fault $::env(FLOORPLAN_FAULT)"
  }
}

source $flow_dir/check_floorplan.tcl
