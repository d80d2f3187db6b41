# Modes of the chain partition, shared by the released layout and the
# derivative for a taller row

include = ["signoff/brx_chain_ports.toml"]

[[mode]]
name = "func"
sdc = ["constraints/brx_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chain.sdc"]
