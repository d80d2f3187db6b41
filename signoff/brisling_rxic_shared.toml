# Macros, scan, crossings and allowances of the top, shared by the base
# layout, the ECO's changed layout, the derivative's and the speed grade's

# The kit's fakeregfile model has the wrong ports and its fakeram model ORs
# writes, so both use our own.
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
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties the top's scan_out low"

# Lockup latches join a chain's TX or APB flops to its core_clk flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "the APB slave starts each access on apb_psel in its setup phase, so the enable that follows is not needed, and it decodes no protection attributes"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx.u_fifo.write_gray*", "u_tx.u_fifo.read_gray*", "u_tx.u_fifo.write_in_reset"]
reason = "TX FIFO Gray pointers into the other side, and the write side's reset into the read side"

[[crossing]]
scheme = "qualified"
from = ["u_tx.u_fifo.entry*"]
reason = "TX FIFO entries, read only under the synchronized write pointer once they are written"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr*", "u_apb.req_wdata*", "u_apb.req_write", "u_regs.ack_rdata*", "u_regs.ack_err"]
reason = "handshake words, held by their side until the other side has seen the request or the acknowledge through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "APB request and acknowledge levels of the handshake between pclk and core_clk"

# The raw core and lane resets also go into each partition, which holds its
# own synchronizers for them. Those are judged in the partition's own run.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_chain*"]
modes = ["func"]
reason = "each partition synchronizes core_rst_n and its lane reset itself, in the synchronizers that its own run checks"

# The lane resets go only into the partitions, so they are listed above alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each into its own synchronizer in every domain it clears"
