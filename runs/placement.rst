First placement of both levels
==============================

Run at commit 8410d73 (scan chain counts KP = 31 and KT = 27, partition core
136 x 65 um), with ``make chain-place chain-abstract top-place layout-checks``
at 8 threads. Timing is at SS with ideal clocks, 5% derates, 3% setup
uncertainty and 8 ps hold uncertainty, with scan flops stitched.

======================  ======  =====  ======  ========  ===========  ======  =======
Level                   WNS ps  TNS    Hold    Overflow  Cell area    Util.   Cells
======================  ======  =====  ======  ========  ===========  ======  =======
``brx_chain``           +22.0   0      +8.7    0         4,473 um2    50.5%   27,074
``brisling_rxic``       +69.8   0      +26.0   0         4,031 um2    n/a     25,276
======================  ======  =====  ======  ========  ===========  ======  =======

The top's figures are its own cells, with the four partitions as abstracts
written from the placed partition. The partition's utilization is over its
core; 50.5% placed is projected to 58.6% routed with the 16% allowance.

The partition's worst path is the 18-bit accumulation in a MAC slice::

    Startpoint: g_slice[1].u_slice.term_delay[321]$_DFF_P_
    Endpoint:   g_slice[1].u_slice.term_sum[15]$_DFF_P_
    ... 14 full adders (FAx1) in a carry chain ...
                             944.6   data required time
                            -922.6   data arrival time
                              22.0   slack (MET)

Two faults of the first top placement were found and fixed before this run:

- A scan chain passed from the TX domain to the APB domain through a lockup
  latch, and the constraints had no bound for that pair of clocks, so the hop
  was timed on their common period (-546 ps). The top's constraints now bound
  it like the other crossings.
- The floorplan check counted the rx_clk test muxes in the channels as logic,
  because synthesis flattens them, and lost three chains whose last hop went
  through repair's inverters. It now knows the muxes by their inputs and
  follows inverters.

Pictures: ``brx_chain_placed.png`` and ``brisling_rxic_placed.png``.
