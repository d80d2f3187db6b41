# Faster clock networks of the speed grade, applied after the tree is built

# port nets
# The tree builder starts at the clock port and gives the port's own net a
# root buffer, ahead of the port buffer that the flow placed there. That
# buffer drives only the port buffer and added about 20 ps at SS, so it is
# taken out again.
foreach port $unbuffered_clock_ports {
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      puts "clock speed: root buffer [$inst getName] taken off port $port"
      remove_buffers [$inst getName]
    }
  }
}

# wide clock wires
# Every clock net that reaches no register, macro or partition clock pin runs
# on the clock layers at double width and spacing. The long nets between the
# tree's levels then have about half the resistance that the tree was built
# for, and the nets at the sinks keep the signal layers and their width.
create_ndr -name clock_wide -width [list $clock_wide_layers *2] -spacing [list $clock_wide_layers *2]
set wide_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([$master isSequential] || [$master isBlock])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide_nets
  }
}
puts "clock speed: $wide_nets clock nets at double width and spacing on $clock_wide_layers"
