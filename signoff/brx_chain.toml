# Brisling-RXIC chain partition (brx_chain), as built

include = ["signoff/brx_chain.limits.toml", "signoff/brx_chain_views.toml", "signoff/brx_chain_shared.toml"]
design = "designs/brx_chain.json"

[files]
synth = "build/synth_chain/brx_chain.v"
def = "build/chain/final.def"
gds = "build/chain/final.gds"

# power recovery of release 1.3: own cells at TT on the workload, at most
# the plan's figure (integration notes, Power recovery)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 14.80
