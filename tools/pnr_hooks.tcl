# laypnr additions to the layout stages, called by name from flow/ (hook NAME)

# The trunk nets keep to the layers given them, with their non-default rule.
proc hook_clock_trunk {} {
  set_net_routing -layers $::clock_trunk_layers $::clock_trunk_nets
}

# Repair on global routes would otherwise buffer every net into or over a
# hardened block for sharper edges, which no sign-off limit asks for: at the
# top that was 9,000 buffers, a fifth of its cell area, and the faster edges
# then took 4,000 hold buffers more.
proc hook_quiet_block_nets {} {
  set_signoff_parts -noise_cures 0
}

# Aimed at zero or more, hold repair also pads every endpoint that meets hold
# narrowly, against coupling and variation, by up to 3% of the cell area a
# call where the tree skews on purpose. Sign-off's hold already carries the
# constraints' uncertainty and derates, and the flow adds its margins to that
# uncertainty, so the repair aims just under zero, which leaves the padding
# out. At the top the padding had taken over half of the hold buffers.
proc hook_hold_aim {} {
  return -0.01
}

# Where a level's settings ask for it, timing-driven placement and setup
# repair give the slack beyond their target for area and power (spend_slack),
# and power is priced at power_price percent of area for 1% (with registers'
# clock pins priced by their clocks).
proc hook_optimization_settings {} {
  if {[info exists ::spend_slack] && $::spend_slack} {
    set_opt_config -spend_slack 1
  }
  if {[info exists ::power_price]} {
    set_opt_config -area_per_power $::power_price
  }
}
