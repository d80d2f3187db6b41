# Modes, port budgets, macros, scan, crossings and allowances of the chain
# partition, shared by the released layout and the derivative's

[[mode]]
name = "func"
sdc = ["constraints/brx_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chain.sdc"]

# Port budgets, derived from the top's. Every core_clk port is registered
# here and by a top register placed next to the pin. That register takes at
# most 115 ps from its clock to the pin (DFFHQNx1 at SS into about 6 fF, with
# the 5% derate), and the wire and its buffer add 35 ps. An input therefore
# arrives 150 ps after the mean clock edge, and the partition keeps 867 ps of
# the 1017.25 ps period. On the way out the same 150 ps covers the wire, the
# top register's setup and the hold buffers that the top may add there.
[[timing.port]]
name = ["txh_data*", "txh_valid", "cfg_we", "cfg_addr*", "cfg_wdata*", "gain*", "wrd_data*"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["res_data*", "res_valid", "sts_*", "wrd_addr*", "wrd_en*", "wwr_addr*", "wwr_en*", "wwr_data*"]
modes = ["func"]
output_ns = [0.0, 0.15]

# The lane arrives unregistered from the top's north port with its rx_clk,
# so it keeps the top's 3.3 ns against the clock pin.
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.0, 3.3]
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

# In functional mode the scan outputs only have to settle 100 ps before the
# end of the core_clk period, since the test controller reads them in shift
# mode alone.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The bench runs the whole block, so its memories need our models here too.
# The kit's fakeregfile model has the wrong ports and its fakeram model ORs
# writes.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# Lockup latches join a chain's rx_clk flops to its core_clk flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to the next"

# The chain keeps 24 bits of the configuration word, the widest setting (an
# NCO frequency word); the top drives all 32.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus is 32 bits wide and the chain's settings use its lower 24"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray*", "u_rx_fifo.read_gray*", "u_rx_fifo.write_in_reset"]
reason = "RX FIFO Gray pointers into the other side, and the write side's reset into the read side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry*"]
reason = "RX FIFO entries, read only under the synchronized write pointer once they are written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each into its own synchronizer in every domain it clears"
