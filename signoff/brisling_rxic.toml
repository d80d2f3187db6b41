# Brisling-RXIC top level (brisling_rxic), as built

include = ["signoff/brisling_rxic.limits.toml", "signoff/brisling_rxic_views.toml", "signoff/brisling_rxic_shared.toml"]
design = "design.json"
# The top's drc and lvs read the partitions' layout too, so its tools get twice the time.
patience = 2

[files]
synth = "build/synth_top/brisling_rxic.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The hardened partition, placed four times, with its hand-off views: each
# Liberty view holds the arcs of both modes, on sign-off's parasitics.
[[macro]]
name = "brx_chain"
lef = "build/handoff/brx_chain/brx_chain.lef"
gds = "build/chain/final.gds"
lib = { slow = "build/handoff/brx_chain/brx_chain_SS.lib", typical = "build/handoff/brx_chain/brx_chain_TT.lib", fast = "build/handoff/brx_chain/brx_chain_FF.lib" }

# power recovery of release 1.3: own cells at TT on the workload, at most
# the plan's figure (integration notes, Power recovery)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 9.45
