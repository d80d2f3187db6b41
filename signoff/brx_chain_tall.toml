# Brisling-RXIC chain partition (brx_chain) of the derivative for a taller
# row: the released partition netlist in the derivative's outline

include = ["signoff/brx_chain_tall.limits.toml", "signoff/brx_chain_views.toml", "signoff/brx_chain_shared.toml"]
design = "designs/brx_chain.json"

[files]
synth = "build/synth_chain/brx_chain.v"
def = "build/chain_tall/final.def"
gds = "build/chain_tall/final.gds"

# own cells at TT on the workload, at most release 1.3's goal for the
# released partition (integration notes, Power recovery)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 14.80
