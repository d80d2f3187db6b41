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
