# Modes and port budgets of the top in the speed grade at 1,228.8 MHz

[[mode]]
name = "func"
sdc = ["constraints/brisling_rxic_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brisling_rxic_fast.sdc"]

# In functional mode the scan outputs only have to settle 100 ps before the
# end of the core_clk period, since the test controller reads them in shift
# mode alone.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
