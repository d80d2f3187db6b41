# Brisling-RXIC chain partition (brx_chain) of the speed grade at 1,228.8 MHz:
# the RTL with the patches in eco/ and fast/ applied to a copy

include = ["signoff/brx_chain_fast.limits.toml", "signoff/brx_chain_fast_views.toml", "signoff/brx_chain_shared.toml"]
design = "build/fast/brx_chain.json"

[files]
synth = "build/fast/synth_chain/brx_chain.v"
def = "build/chain_fast/final.def"
gds = "build/chain_fast/final.gds"
