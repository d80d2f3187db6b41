# The functional inputs of the scan flops that shift, left out of shift hold
# repair where the level's settings ask for it
#
# With scan_en free the timer also times each shifting flop's functional
# input under scan_clk, which shifting never uses and sign-off, holding
# scan_en at 1, does not time. Hold buffers there lengthen functional paths.
# Scan flops off the chains (a synchronizer's first stage, say) keep their
# test enable tied low and capture their functional input in shift too, so
# only flops whose test enable comes from the scan_en port are left out.
# whether a net carries scan_en through buffers and pairs of inverters
proc scan_en_driven {net} {
  set port [[block] findBTerm scan_en]
  set inverted 0
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    if {$port ne "NULL" && [$port getNet] eq $net} {
      return [expr {!$inverted}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[regexp {^INV} [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc free_shifting_data_inputs {} {
  if {!([info exists ::shift_hold_scan_inputs_only] && $::shift_hold_scan_inputs_only)} {
    return
  }
  set pins {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [scan_en_driven [$enable getNet]]} {
      lappend pins [get_pins [$inst getName]/D]
    }
  }
  puts "shift hold: [llength $pins] functional inputs of shifting flops left out"
  if {[llength $pins] > 0} {
    set_false_path -hold -to $pins
  }
}
