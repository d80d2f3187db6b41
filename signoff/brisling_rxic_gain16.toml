# Brisling-RXIC top level (brisling_rxic) of the derivative with 16 PA gain
# states: the RTL with the patches in eco/ and gain16/ applied to a copy

include = ["signoff/brisling_rxic_gain16.limits.toml", "signoff/brisling_rxic_ports.toml", "signoff/brisling_rxic_shared.toml"]
design = "build/gain16/design.json"
# The top's drc and lvs read the partitions' layout too, so its tools get twice the time.
patience = 2

[files]
synth = "build/gain16/synth_top/brisling_rxic.v"
def = "build/top_gain16/final.def"
gds = "build/top_gain16/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brisling_rxic_gain16.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brisling_rxic_gain16.sdc"]

# The weight banks are the deeper macro, with our own model like the
# released one, and the view of it that the layout read: the kit's, with its
# M4 supply rails held 96 nm from the pin edge as in the 64x64 view, because
# the kit's rails stand too close to the pins for a wire to land on them
# (integration notes, Derivative with 16 PA gain states).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros_gain16/fakeregfile_128x64.lef"
model = ["build/gain16/src/rtl/macros/fakeregfile_128x64.sv"]

# The hardened partition, placed four times, with its hand-off views: each
# Liberty view holds the arcs of both modes, on sign-off's parasitics.
[[macro]]
name = "brx_chain"
lef = "build/handoff_gain16/brx_chain/brx_chain.lef"
gds = "build/chain_gain16/final.gds"
lib = { slow = "build/handoff_gain16/brx_chain/brx_chain_SS.lib", typical = "build/handoff_gain16/brx_chain/brx_chain_TT.lib", fast = "build/handoff_gain16/brx_chain/brx_chain_FF.lib" }

# outline at the derivative's RTL freeze: four partitions of 131.274 um at
# 58% utilization with three 10.098 um channels, the band, the west and east
# columns (612.036 x 97.74 um, 59,820.4 um2)
[[goal]]
figure = "die_area_um2"
max = 59821
