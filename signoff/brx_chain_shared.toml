# Macros, scan, crossings and allowances of the chain partition, shared by
# the released layout, the derivative's and the speed grade's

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
