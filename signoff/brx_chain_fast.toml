# Brisling-RXIC chain partition (brx_chain) of the speed grade at 1,228.8 MHz:
# the RTL with the patches in eco/ and fast/ applied to a copy

include = ["signoff/brx_chain_fast.limits.toml", "signoff/brx_chain_fast_views.toml", "signoff/brx_chain_shared.toml"]
design = "build/fast/brx_chain.json"

[files]
synth = "build/fast/synth_chain/brx_chain.v"
def = "build/chain_fast/final.def"
gds = "build/chain_fast/final.gds"

# outline at the grade's RTL freeze: the core that holds the routed cells and
# taps at 58% utilization (140.4 x 65.07 um) with its 0.27 um margin
# (integration notes, Speed grade at 1,228.8 MHz)
[[goal]]
figure = "die_area_um2"
max = 9248
