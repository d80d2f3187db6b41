Own checks on the final layouts
===============================

Run with ``make -k checks`` on the layouts of commit 279870d (partition
sign-off 5 and top sign-off 2), with the parasitics that those sign-off runs
extracted. Every check except flat timing in shift mode passes.

=====================================  ===========================================  ======
Check                                  Figure                                       Result
=====================================  ===========================================  ======
flat timing, func, SS                  setup +47.6 ps, hold +33.9 ps                PASS
flat timing, func, TT                  setup +280.8 ps, hold +21.8 ps               PASS
flat timing, func, FF                  setup +350.0 ps, hold +13.1 ps               PASS
flat timing, shift, ``scan_en`` held   hold -37.9 ps (SS), -30.7 (TT), -43.4 (FF)   FAIL
flat timing, shift, ``scan_en`` free   hold -49.5 ps (SS), -50.3 (TT), -43.4 (FF)   FAIL
unclocked scan cells, shift            0 of 32,698                                  PASS
``core_clk`` in a partition            skew 7.0 to 9.1 ps, insertion 142.0 ps (SS)  PASS
``core_clk`` flat from the block pin   skew 66.0 ps, insertion 547.7 ps (SS)        PASS
hold buffers                           partition 1.97%, top 6.06% of cell area      PASS
SLVT                                   partition 4.30%, top 4.21% of cells          PASS
partition utilization                  58.77% routed (cells and taps over core)     PASS
channels                               10.044 um                                    PASS
scan chains                            31 + 4 x 31 + 27 chains, longest 218         PASS
scan shift simulation                  151 of 151 chains shift their length         PASS
four-state reset, RTL and netlist      12,412 control output samples known          PASS
=====================================  ===========================================  ======

The clock figures are the same at TT and FF within the limits (flat
insertion 416.4 ps at TT and 342.8 ps at FF).

Flat shift-mode hold
--------------------

The misses are on the first stages of the lane-to-core synchronizers inside
the partitions, for example::

    u_chain3/u_rx_fifo.u_write_reset_sync.stage1$_DFF_P_/D  required 502.65  actual 459.30  slack -43.35 (FF)

In shift mode both clock pins of a partition get ``scan_clk``, through the
top's ``rx_clk<c>`` mux and through the ``core_clk`` mux. The partition's own
sign-off models shift with ``scan_clk`` on both pins at once, and the top's
sign-off sees the partition only as its timing view, so neither sees that the
two muxes deliver ``scan_clk`` to the partition's lane and core trees at
different times. The top's shift-mode balance at the muxes counts the top's
registers only. The fix is to balance ``scan_clk`` at the ``rx_clk<c>`` muxes
against each partition's internal core tree as well; it is listed in
``signoff/pending`` and not done yet.

The flat check was first run with the top's constraints alone, which have no
bound for the partitions' lane-to-core crossings, and showed -237.6 ps of
functional hold on a scan hop between asynchronous clocks. The flat session
now applies the partitions' own crossing bounds to each copy.
