# Port budgets of the top, shared by the base layout, the ECO's changed
# layout, the derivative for a taller row and the derivative with 16 PA gain
# states

# In functional mode the scan outputs only have to settle 100 ps before the
# end of the core_clk period, since the test controller reads them in shift
# mode alone.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
