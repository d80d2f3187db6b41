# Brisling-RXIC chain partition (brx_chain) of the derivative with 16 PA gain
# states: the RTL with the patches in eco/ and gain16/ applied to a copy

include = ["signoff/brx_chain_gain16.limits.toml", "signoff/brx_chain_ports.toml", "signoff/brx_chain_shared.toml"]
design = "build/gain16/brx_chain.json"

[files]
synth = "build/gain16/synth_chain/brx_chain.v"
def = "build/chain_gain16/final.def"
gds = "build/chain_gain16/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_chain_gain16.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chain_gain16.sdc"]

# The bench runs the whole block, whose weight banks are the deeper macro.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/gain16/src/rtl/macros/fakeregfile_128x64.sv"]

# outline at the derivative's RTL freeze: the core of 2,421 sites by 220 rows
# (130.734 x 59.4 um) that 58% of the placed cells and taps gives with the
# released growth to routing, with its 0.27 um margin (131.274 x 59.94 um,
# 7,868.6 um2); the first full pass routed at 57.79% of it
# (integration notes, Derivative with 16 PA gain states)
[[goal]]
figure = "die_area_um2"
max = 7869
