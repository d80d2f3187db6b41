# Brisling-RXIC top level after the TX I/Q swap ECO, made in metal on the
# routed base top (signoff/brisling_rxic.toml) with the patches in eco/

include = ["signoff/brisling_rxic.limits.toml", "signoff/brisling_rxic_views.toml", "signoff/brisling_rxic_shared.toml"]
name = "brisling_rxic_eco"
design = "build/eco/src/design.json"
patience = 2

[files]
synth = "build/eco/synth/brisling_rxic.v"
def = "build/top_eco/final.def"
gds = "build/top_eco/final.gds"

# The hardened partition, placed four times, with its hand-off views: each
# Liberty view holds the arcs of both modes, on sign-off's parasitics.
[[macro]]
name = "brx_chain"
lef = "build/handoff/brx_chain/brx_chain.lef"
gds = "build/chain/final.gds"
lib = { slow = "build/handoff/brx_chain/brx_chain_SS.lib", typical = "build/handoff/brx_chain/brx_chain_TT.lib", fast = "build/handoff/brx_chain/brx_chain_FF.lib" }

[frozen]
start = "build/top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "spare cells are the ECO's to connect: their pins leave the tie nets, and a spare flop joins a leaf of the core_clk tree as a new sink"

# a metal-only change: no cell added or moved, and few nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# power recovery of release 1.3: own cells at TT on the workload, at most
# the plan's figure (integration notes, Power recovery)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 9.45
