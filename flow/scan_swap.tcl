# Scan flop swap: every plain flop becomes its scan twin, enable on scan_en
source [file join [file dirname [info script]] common.tcl]

open_stage 4_pdn

# The kit's scan_replace fails on this library, and swapMaster refuses a
# master with more pins, so each flop is rebuilt under its own name with its
# nets. SI stays open until the chains are stitched by location.
set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set flops {}
foreach inst [[block] getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster [format $scan_master_format $drive $vt]]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops left without a scan twin must be the asynchronous-reset synchronizer
# stages, which stay off the chains.
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$inst findITerm SE] eq "NULL" && [$inst findITerm RESETN] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin and no asynchronous reset"
  }
}

save_stage 5_scan_swap
