# Brisling-RXIC chain partition (brx_chain) of the derivative with 16 PA
# gain states, placed four times.
# Limits from the specification; the partition's port budgets are derived
# from the top's and kept in the partition's own configuration.

kind = "block"
kit = "asap7"

# planned size 25,000 cells; ceiling set at twice that
cells = 50000

[timing]
# one core_clk period for any crossing or asynchronous input
max_delay_ns = 1.01725

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.03052]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.24414]

# scan shift: scan_clk reaches both clock pins through the top's test muxes
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
# 3% per rail in total, 1.0% of it inside the partition in this derivative
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
