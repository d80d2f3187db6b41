Brisling-RXIC integration notes
===============================

These notes are for the team that places Brisling-RXIC in the modem's
baseband row. The ports and registers are in the interface description
(*Brisling-RXIC interface*), and the timing on the beat grid is in the
specification (*Brisling-RXIC specification*, Time base and Bench timing
contract).

Hand-off views
--------------

``make signoff`` builds every level from the repository and judges it. The
block is delivered as the views below. The block's own LEF and Liberty are not
built yet; the partition's are (``make chain-abstract``).

==================  =====================================================
View                Contents
==================  =====================================================
GDS                 the block, with the four partitions and nine macros
LEF                 the block's abstract, supply pins on M9
Liberty             SS, TT and FF, each written with only its corner loaded
netlist             the final Verilog netlist of each level
SPEF                parasitics of each level at each corner
SDC                 ``constraints/brisling_rxic.sdc`` (``func`` and ``shift``)
hold-buffer report  hold-buffer area against standard-cell area, per level
==================  =====================================================

The SRAM macros have typical timing views only, so every figure that rests on
them is an estimate, and the constraints derate them by 10% at every corner.

Placement in the row
--------------------

The block is a strip of 571.5 x 97.7 um. The RX lanes enter on the north edge,
each over its chain (chain 0 to the west), and the residuals leave on the south
edge under their chain. The TX interface enters on the west edge, and APB,
``core_clk``, the resets and the scan ports on the east edge. Routing inside the
block uses M1 to M7; M8 and M9 carry power, and the supply pins are on M9.

The static IR-drop limit of 3% per rail is shared out: 2.0% inside a
partition and 1.0% in the top. The drop from the bumps to the block's M9 pins
comes on top of this and is the integrator's.

Clocks
------

``core_clk`` must be 983.04 MHz, with 3% setup uncertainty. Its insertion
delay from the block pin is at most 595 ps. The lane clocks ``rx_clk0`` to
``rx_clk3`` and ``tx_clk`` are nominally ``core_clk / 8`` but asynchronous;
each lane may drift by tens of ppm, which the FIFOs absorb by dropping or
repeating a frame and setting a sticky status bit. ``pclk`` is 100 MHz and
asynchronous to the rest.

Port budgets
------------

===================  =============  ==========================================
Ports                Clock          Budget
===================  =============  ==========================================
``rx_*<c>``          ``rx_clk<c>``  input 3.3 ns after the clock pin
``tx_*``             ``tx_clk``     input 4.1 ns after the clock pin
``res_*<c>``         ``core_clk``   output 460 ps, from the mean clock arrival
``apb_*``            ``pclk``       input and output 5.0 ns
scan                 ``scan_clk``   input and output 5.0 ns in shift
===================  =============  ==========================================

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 5 fF load.

Reset and start-up
------------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer. Hold each reset for at least its minimum
length (specification, Resets). After ``core_rst_n`` is released, the block
clears all weight banks, which takes about 70 ``core_clk`` cycles; register
accesses wait during that time.

A typical start-up sequence over APB is:

1. release ``core_rst_n``, ``apb_presetn``, ``tx_rst_n`` and the lane resets,
2. write ``DELAY`` of each chain with the TX-to-RX delay of its path,
3. write the eight ``FCW`` words of each chain with the spur frequencies
   (``FCW = f / 122.88 MHz * 2^24``),
4. write ``GAIN`` with the PA gain state,
5. write ``CTRL`` of each chain with ``mu`` and the enable bit.

Weights can be loaded before the enable (``WADDR``, ``WDATA0``, ``WDATA1``)
and read back only while their chain is disabled. A change of PA gain state is
a single ``GAIN`` write: each chain takes it up at a frame start.

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) ``scan_clk`` replaces every
functional clock at the block's test muxes, and every synchronized reset is
held inactive. The block has ``NS`` = 151 chains of at most 218 flops:
``scan_in[31c + k]`` and ``scan_out[31c + k]`` for chain k of partition c, and
the last 27 for the top. Chains invert (the scan flops have only an inverted
output) and change clock tree only through a lockup latch.
