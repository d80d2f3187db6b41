# brisling_rxic power grid
source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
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

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
