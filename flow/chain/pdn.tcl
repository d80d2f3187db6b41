# brx_chain power grid: M1 and M2 rails and M5 straps, supply pins on M5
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
# The rails on M1 and M2 are joined along their length, as in the kit's own
# grid. Vias straight from M1 to M5 leave V1 cuts without an M2 end cap,
# closer together than the deck allows at their corners.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
