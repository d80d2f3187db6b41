# Brisling-RXIC top level (brisling_rxic) of the derivative with 16 PA gain
# states.
# Limits from the specification.

kind = "block"
kit = "asap7"

# planned size of the top's own logic 16,000 cells; ceiling set at twice that
cells = 32000

[timing]
# one core_clk period for any crossing or asynchronous input
max_delay_ns = 1.01725

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.03052]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.24414]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.24414]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# north: RX lanes arrive with their rx_clk
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.0, 3.3]
against = "pin"

# south: residuals to the demodulator
[[timing.port]]
name = ["res_data*", "res_valid*"]
modes = ["func"]
output_ns = [0.0, 0.46]

# west: TX samples arrive with tx_clk
[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
input_ns = [0.0, 4.1]
against = "pin"

# east: APB4
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift: every port against scan_clk, as the APB on the same edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% per rail in total, 2.0% of it in the top in this derivative, where the
# deeper weight banks draw about twice the released SRAM current
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 128x64 bank: the energy per access fitted between the specification's two
# estimates (1.0 pJ for the 64x64 bank, 4.9 pJ for the 256x64 history) grows
# about 2.2 times for twice the bits, 4.4 mW at two accesses a cycle; rounded up
macro_mw = { fakeregfile_128x64 = 4.5, fakeram_256x64 = 3.0 }

# one residual per chain every 8 core cycles, from a lane with a valid
# sample every rx_clk cycle
[[goal]]
figure = "bench_max_cycles_per_residual"
max = 8

# a weight read for sample n is rewritten before its read for sample n+3,
# 24 cycles later; the figure is write edge - read edge + 1 at each write
[[goal]]
figure = "bench_max_weight_loop_cycles"
max = 24

# from the RX FIFO pop edge to the edge at which the residual is valid at its port
[[goal]]
figure = "bench_max_rx_to_residual_cycles"
max = 20

# outline: the released baseband row, 97.74 um tall
[[goal]]
figure = "die_height_um"
min = 97.735
max = 97.745
