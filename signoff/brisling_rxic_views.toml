# Modes of the top, shared by the base layout, the ECO's changed layout and
# the derivative for a taller row

include = ["signoff/brisling_rxic_ports.toml"]

[[mode]]
name = "func"
sdc = ["constraints/brisling_rxic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brisling_rxic.sdc"]
