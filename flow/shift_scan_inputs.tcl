# Shift hold repair that keeps its buffers off the functional inputs of the
# flops that shift, where the level's settings ask for it
#
# With scan_en free the timer times each shifting flop's functional input
# under scan_clk as well, and sign-off does too. A hold buffer right at that
# input also delays the functional path into it, which cost the grade's
# functional setup up to 83 ps flat at SS. The nets into those inputs are
# held first, so the repair buffers the violating branch further up, and a
# second repair, with the nets free, takes what is left.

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

proc repair_shift_hold {margin} {
  if {!([info exists ::shift_hold_scan_inputs_only] && $::shift_hold_scan_inputs_only)} {
    repair_hold $margin
    return
  }
  set held {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set data [$inst findITerm D]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set net [$data getNet]
    if {![$net isDoNotTouch] && [scan_en_driven [$enable getNet]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "shift hold: [llength $held] nets into the functional inputs of shifting flops held"
  repair_hold $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  repair_hold $margin
}
