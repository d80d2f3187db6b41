# Modes and port budgets of the chain partition in the speed grade at
# 1,228.8 MHz

[[mode]]
name = "func"
sdc = ["constraints/brx_chain_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chain_fast.sdc"]

# Port budgets, derived from the top's as released. Every core_clk port is
# registered here and by a top register placed next to the pin, which takes
# at most 115 ps from its clock to the pin; the wire and its buffer add
# 35 ps. An input arrives 150 ps after the mean clock edge, as in the
# released grade, and the partition keeps 664 ps of the 813.8 ps period.
[[timing.port]]
name = ["txh_data*", "txh_valid", "cfg_we", "cfg_addr*", "cfg_wdata*", "gain*", "wrd_data*"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["res_data*", "res_valid", "sts_*", "wrd_addr*", "wrd_en*", "wwr_addr*", "wwr_en*", "wwr_data*"]
modes = ["func"]
output_ns = [0.0, 0.15]

# The lane arrives unregistered from the top's north port with its rx_clk,
# so it keeps the top's 2.7 ns against the clock pin.
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.0, 2.7]
against = "pin"

# In shift mode the lane pin has a scan clock of its own, with the same edges
# as scan_clk and a source latency for the window in which the top delivers it.
[[timing.clock]]
name = ["scan_lane_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# In shift mode the scan inputs come straight from the block's ports, which
# are timed from the block's mean arrival, and may change 100 ps before ours.
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [-0.1, 6.0]

# In shift mode every port carries the top's 5.0 ns on scan_clk and 1.0 ns
# more for the top's wiring between the east edge and the far partition.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# In functional mode the block's scan outputs only have to settle 100 ps
# before the end of the core_clk period, since the test controller reads them
# in shift mode alone. The top's wire from the west partition to the east
# edge takes about 330 ps of that, so the partition's settle 450 ps before it.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
