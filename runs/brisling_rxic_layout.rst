Top layout, from placement to GDS
=================================

The top was built on the partition's views from its routed database (LEF,
and a timing view for SS, TT and FF, each written with that corner alone and
without the clock port's driving cell). Each round below is one pass of
``make top-final`` from the stage that changed, under two minutes at 8
threads. Figures are the flow's own, on extracted wires at SS and FF in
functional mode.

The first pass routed with 62 router violations and no GDS. The macros had
been placed with their exact positions, which left the partitions' pins
0.018 um off the M3 tracks for two of the four copies and the weight banks'
pins off the M4 tracks, so the router found no way into 2,675 block pins and
shorted wires at the partitions' south edges. Macros are now placed so that
their pins land on the tracks.

The core_clk pin stood on the west edge, not the east. The pin script always
put a centred pin at x = 0 for a left or right edge, and the floorplan check
compared only the position along the edge, so it passed. The script now uses
the die's far edge, and the check also asks that the pin lies on the edge it
is planned for; it failed on the old placement (``FAIL pin_centre/core_clk
0.006 from the right edge's middle, not on that edge``) before the fix.

Shift-mode hold repair with ``scan_en`` left free asked for 6,600 hold
buffers. With ``scan_en`` free every functional path is timed on scan_clk,
the crossings between the functional clocks included, and the trees behind
the test clock muxes differed by up to 680 ps in that mode. The hold buffers
then cost 1.4 ns of functional setup on the APB registers (``u_regs.acc_*``).
Neither netlist holds a clock gate, so nothing needs ``scan_en`` free, and
the shift repair now holds it at 1 as sign-off does. scan_clk is also delayed
on its way to each test clock mux (``flow/top/shift_clocks.tcl``) until every
tree's registers see it together, within 15 ps of their mean.

Chains that ended on a lane, TX or APB flop and chains that ended far from the
east edge both broke the scan outputs' functional budget (up to -407 ps). The
top's chains now run out west and back east across the whole level, every one
ending on a core_clk flop near the scan outputs, with the smaller trees'
flops in whole blocks (5 lockup latches in all).

Repair on global routes buffered 9,000 nets into or over the partitions for
sharper edges, which no sign-off limit asked for, and the faster edges then
took 4,000 more hold buffers. That repair is now turned off at the top.

==========================  ================  ================
Figure                      First full route  Final
==========================  ================  ================
setup WNS (func)            -1,242 ps         +147.0 ps
setup TNS                   -46.9 ns          0
hold WNS (func)             -3.5 ps           -12.5 ps (FF)
hold buffers                8,899             5,598 (453 um2)
cell area                   5,638 um2         4,410 um2
global route overflow       1,582             0
router violations           62, then 0        0
==========================  ================  ================

What is still open after the last pass:

- Functional hold misses by 12.5 ps at FF from the lane input ``rx_data0[31]``
  into ``u_chain0``, and earlier passes missed by up to 15 ps into the weight
  banks' data pins. Both endpoints are input pins of a block. The ECO stage
  repairs hold on extracted wires, but its repair reported no violation at
  them, and a loop of our own that buffered such pins found none either; the
  cause is not found. Sign-off's own timing of the same layout has
  functional hold met at FF (+9.8 ps), so this is the flow's figure alone.
- Hold buffers are 453 um2, 10.3% of the top's cell area, over the 8% budget.
  Most sit on paths from the partitions into the band registers, which the
  tree brings in about 25 ps later at FF than the partitions' own registers,
  and on shift-mode paths between the trees.
- The weight macros' clock pins hang four tree levels above their registers'
  leaf on a BUFx16f of their own. Three levels on a BUFx8 gave 37 to 74 ps of
  lead at SS but none at FF, where the macros' large clock pins slowed the
  buffer, and the bank with the least lead missed hold by 15 ps. Four levels
  on a BUFx16f give 79 to 130 ps at SS.
