# brisling_rxic power grid
source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The grid's definition; the offset of the core's M6 straps is derived below.
proc define_grid {m6_offset} {
  global supply_pin_layer rail_width m5_strap m6_strap m7_strap m8_strap m9_strap
  global sram_m5_strap sram_m6_strap sram_m7_strap m6_m7_cut_pitch m8_m9_cut_pitch
  global partition_master macro_masters
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
  add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap] -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap]
  add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
  add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
  # The rails on M1 and M2 are joined along their length, as in the kit's own
  # grid. Vias straight from M1 to M5 leave V1 cuts without an M2 end cap,
  # closer together than the deck allows at their corners.
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The default via arrays between these layers break the deck's cut spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # partitions: their M5 supply pins meet the top's M6 straps
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M5 M6}

  # SRAMs: a grid of their own from M5, onto the macros' M4 supply pins, up to
  # the core's M8. With the core's M5 straps alone, one pair crossed each weight
  # bank, and its current met M6 through six vias. The macro grid's M6 and M7
  # take the place of the core's over the macro, so that its M6 pitch is set
  # for the SRAM's current alone. The grid has no halo, so that the core's M5
  # straps come up to the macro's edges: with a halo of 1 um, the row between a
  # weight bank and its partition lost its nearest straps, and the SRAM clock
  # buffer there dropped 1.15%.
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters \
    -halo {0 0 0 0}
  add_pdn_stripe -grid srams -layer M5 {*}[strap_options $sram_m5_strap]
  add_pdn_stripe -grid srams -layer M6 {*}[strap_options $sram_m6_strap]
  add_pdn_stripe -grid srams -layer M7 {*}[strap_options $sram_m7_strap]
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
  add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid srams -layers {M7 M8}
}

# Sign-off feeds each partition's current in at the middle of each of its M5
# supply pins, so the core's M6 VDD strap is centred on that row. The row
# follows from the partitions' placement and their LEF, so the offset is
# derived from them, and the built grid is measured against that row.
proc partition_pin_middle {} {
  global partition_master
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne "VDD"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            if {[$inst getOrient] ne "R0"} {
              error "pdn: [$inst getName] is placed [$inst getOrient], not R0"
            }
            return [microns [expr {[lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
  }
  error "pdn: no M5 VDD pin on a placed $partition_master"
}

# centres of the core's VDD straps on M6 that cross the first partition
proc m6_strap_centres {} {
  global partition_master
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      break
    }
  }
  set centres {}
  foreach swire [[[block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6" &&
          [$wire xMin] < [$box xMin] && [$wire xMax] > [$box xMax]} {
        lappend centres [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  if {[llength $centres] == 0} {
    error "pdn: no core M6 VDD strap crosses the partitions"
  }
  return $centres
}

proc nearest_miss {centres target} {
  set miss {}
  foreach centre $centres {
    if {$miss eq "" || abs($centre - $target) < abs($miss)} {
      set miss [expr {$centre - $target}]
    }
  }
  return $miss
}

# With no offset the grid tool centres the grid's first strap, VSS, on the
# core's lower edge, and VDD follows one width and spacing higher.
set pitch [dict get $m6_strap pitch]
set target [partition_pin_middle]
set first_vdd [expr {[microns [[[block] getCoreArea] yMin]] + [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set m6_offset [format %.3f [expr {fmod(fmod($target - $first_vdd, $pitch) + $pitch, $pitch)}]]
define_grid $m6_offset
pdngen
set miss [nearest_miss [m6_strap_centres] $target]
puts [format "pdn: partitions' M5 pins centred at y = %.3f um; M6 offset %.3f um, nearest VDD strap %+.3f um off" $target $m6_offset $miss]
if {abs($miss) > 0.005} {
  error "pdn: the M6 VDD strap misses the partitions' middle row by $miss um"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
