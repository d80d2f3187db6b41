# brx_chain holds no macros: check that, then place the well taps
source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_pins

set blocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
if {[llength $blocks] > 0} {
  error "brx_chain should hold no macros, found: $blocks"
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 3_macros
