# Brisling-RXIC top level (brisling_rxic) of the speed grade at 1,228.8 MHz:
# the RTL with the patches in eco/ and fast/ applied to a copy

include = ["signoff/brisling_rxic_fast.limits.toml", "signoff/brisling_rxic_fast_views.toml", "signoff/brisling_rxic_shared.toml"]
design = "build/fast/design.json"
# The top's drc and lvs read the partitions' layout too, so its tools get twice the time.
patience = 2

[files]
synth = "build/fast/synth_top/brisling_rxic.v"
def = "build/top_fast/final.def"
gds = "build/top_fast/final.gds"

# The hardened partition, placed four times, with its hand-off views: each
# Liberty view holds the arcs of both modes, on sign-off's parasitics.
[[macro]]
name = "brx_chain"
lef = "build/handoff_fast/brx_chain/brx_chain.lef"
gds = "build/chain_fast/final.gds"
lib = { slow = "build/handoff_fast/brx_chain/brx_chain_SS.lib", typical = "build/handoff_fast/brx_chain/brx_chain_TT.lib", fast = "build/handoff_fast/brx_chain/brx_chain_FF.lib" }

# outline at the grade's RTL freeze: four partitions of 140.94 um at 58%
# utilization with three 10.044 um channels, the band, the west and east
# columns (650.538 x 97.74 um)
[[goal]]
figure = "die_area_um2"
max = 63584
