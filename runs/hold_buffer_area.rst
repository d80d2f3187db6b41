Hold-buffer area
================

``make handoff`` writes a report for each level with
``scripts/hold_buffer_area.py`` (``build/handoff/<level>/<level>_hold_buffers.rst``),
from the final layout and the stage databases before it. The tables below are
copied from the two reports of the run in *Hand-off views*, on the layouts of
commit 279870d. Standard-cell area counts every placed standard cell with the
taps, and no fill or decap cells. Hold buffers are the instances whose names
match ``^hold[0-9]+$``.

=============  ============  ======================  ========================  =====  ========  ======
Level          Hold buffers  Hold-buffer area (um2)  Standard-cell area (um2)  Share  Budget    Result
=============  ============  ======================  ========================  =====  ========  ======
brx_chain      1135          90.79                   4613.04                   1.97%  under 8%  PASS
brisling_rxic  2877          250.09                  4128.59                   6.06%  under 8%  PASS
=============  ============  ======================  ========================  =====  ========  ======

A buffer counts at the first stage database that holds it, and in the group
of the endpoints nearest its output, found through buffers and logic. A group
is the endpoint's instance name without bit indexes or cell suffix, with its
pin. Each report lists its eight largest groups by area.

brx_chain
---------

===============  ============  ==========  ==================
Stage            Hold buffers  Area (um2)  Share of cell area
===============  ============  ==========  ==================
10_repair        965           76.44       1.66%
11_shift_repair  170           14.35       0.31%
===============  ============  ==========  ==================

=====================================  =========  ============  ==========  ===============
Endpoint group                         Endpoints  Hold buffers  Area (um2)  Mostly from
=====================================  =========  ============  ==========  ===============
``weight_read (D)``                    128        293           23.46       10_repair
``history_word (D)``                   64         134           11.34       10_repair
``g_slice.u_slice.weight_delay (SI)``  134        140           10.24       10_repair
``u_rx_fifo.entry (D)``                264        99            8.30        10_repair
``u_rx_fifo.rdata (D)``                33         75            6.93        11_shift_repair
``cfg_wdata_q (D)``                    24         56            5.10        10_repair
``g_slice.u_slice.term_delay (SI)``    59         59            4.36        10_repair
``g_slice.u_slice.entry_value (SI)``   50         54            4.08        10_repair
52 other groups                        198        225           16.99
=====================================  =========  ============  ==========  ===============

brisling_rxic
-------------

===============  ============  ==========  ==================
Stage            Hold buffers  Area (um2)  Share of cell area
===============  ============  ==========  ==================
10_repair        1330          116.70      2.83%
12_global_route  990           86.58       2.10%
15_shift_eco     557           46.82       1.13%
===============  ============  ==========  ==================

====================================  =========  ============  ==========  ===============
Endpoint group                        Endpoints  Hold buffers  Area (um2)  Mostly from
====================================  =========  ============  ==========  ===============
``u_tx.u_fifo.entry (D)``             256        347           33.34       10_repair
``u_chain1 (rx_data)``                32         195           16.66       10_repair
``u_chain2 (rx_data)``                32         187           15.85       10_repair
``u_chain0 (rx_data)``                32         147           12.03       10_repair
``u_wport0.g_slice.ram_wr_data (D)``  63         124           10.85       12_global_route
``u_apb.req_wdata (D)``               32         127           10.51       15_shift_eco
``u_wport2.g_slice.ram_wr_data (D)``  55         107           9.67        12_global_route
``u_regs.acc_wdata (D)``              32         110           9.21        15_shift_eco
128 other groups                      973        1533          131.96
====================================  =========  ============  ==========  ===============
