# Brisling-RXIC top level (brisling_rxic) of the derivative for a taller
# row: the delivered function, the RTL with the patches in eco/ applied to a
# copy and synthesized as for the ECO, laid out in the derivative's outline

include = ["signoff/brisling_rxic_tall.limits.toml", "signoff/brisling_rxic_views.toml", "signoff/brisling_rxic_shared.toml"]
design = "build/eco/src/design.json"
# The top's drc and lvs read the partitions' layout too, so its tools get twice the time.
patience = 2

[files]
synth = "build/eco/synth/brisling_rxic.v"
def = "build/top_tall/final.def"
gds = "build/top_tall/final.gds"

# The hardened partition, placed four times, with its hand-off views: each
# Liberty view holds the arcs of both modes, on sign-off's parasitics.
[[macro]]
name = "brx_chain"
lef = "build/handoff_tall/brx_chain/brx_chain.lef"
gds = "build/chain_tall/final.gds"
lib = { slow = "build/handoff_tall/brx_chain/brx_chain_SS.lib", typical = "build/handoff_tall/brx_chain/brx_chain_TT.lib", fast = "build/handoff_tall/brx_chain/brx_chain_FF.lib" }

# own cells at TT on the workload, at most release 1.3's goal for the
# released top (integration notes, Power recovery)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 9.45
