# brisling_rxic macros: partitions in a row over the band, weight banks under
# their chain, history SRAM in the west column; then keep-outs and taps
source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_pins

set core [[block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# The placer moves each macro the least it can to bring its pins onto the
# routing tracks of their layers.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set partitions 0
set banks 0
set histories 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [microns [$master getWidth]]

  if {[$master getName] eq $partition_master} {
    if {![regexp {chain([0-9]+)} $name -> chain]} {
      error "partition $name has no chain index in its name"
    }
    place_fixed $inst [partition_x $chain] $partition_row_y R0
    incr partitions
  } elseif {[regexp $weight_bank_pattern $name -> chain slice]} {
    # Slice 0 is turned over (MY) so that its pins face east, towards the
    # registers between the two banks; slice 1 keeps its pins on the west.
    set centre [expr {[partition_x $chain] + [partition_width] / 2.0}]
    if {$slice == 0} {
      place_fixed $inst [expr {$centre - $weight_bank_gap / 2.0 - $width}] $macro_row_y MY
    } else {
      place_fixed $inst [expr {$centre + $weight_bank_gap / 2.0}] $macro_row_y R0
    }
    incr banks
  } elseif {[regexp $history_pattern $name]} {
    place_fixed $inst {*}$history_location MY
    incr histories
  } else {
    error "no place planned for macro $name ([$master getName])"
  }
}
puts "macros: $partitions partitions, $banks weight banks, $histories history SRAM"

# Keep-outs: a hard halo around every macro, and a soft blockage over each
# channel so that only repair buffers land between partitions.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
for {set chain 0} {$chain < [package_constant N_CHAIN] - 1} {incr chain} {
  set left [expr {[partition_x $chain] + [partition_width]}]
  set channel_box [odb::dbBlockage_create [block] [dbu [expr {$left + $macro_halo}]] [dbu $partition_row_y] \
    [dbu [expr {$left + $channel - $macro_halo}]] [$core yMax]]
  $channel_box setSoft
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 3_macros
