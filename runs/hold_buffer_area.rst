Hold-buffer area
================

``make handoff`` writes a report for each level with
``scripts/hold_buffer_area.py`` (``build/handoff/<level>/<level>_hold_buffers.rst``),
from the final layout and the stage databases before it. These are the
reports of the release 1.1 run (*Release 1.1*, commit 811c2be), copied
here table by table. Standard-cell area counts every placed standard cell
with the taps, and no fill or decap cells. Hold buffers are the instances
whose names match ``^hold[0-9]+$``.

=========  ============  ======================  ========================  =====  ========  ======
Level      Hold buffers  Hold-buffer area (um2)  Standard-cell area (um2)  Share  Budget    Result
=========  ============  ======================  ========================  =====  ========  ======
brx_chain  2153          182.41                  4464.37                   4.09%  under 8%  PASS
=========  ============  ======================  ========================  =====  ========  ======

=============  ============  ======================  ========================  =====  ========  ======
Level          Hold buffers  Hold-buffer area (um2)  Standard-cell area (um2)  Share  Budget    Result
=============  ============  ======================  ========================  =====  ========  ======
brisling_rxic  2145          186.17                  4032.84                   4.62%  under 8%  PASS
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
10_repair        1247          99.33       2.23%
11_shift_repair  906           83.08       1.86%
===============  ============  ==========  ==================

=====================================  =========  ============  ==========  ===============
Endpoint group                         Endpoints  Hold buffers  Area (um2)  Mostly from
=====================================  =========  ============  ==========  ===============
``u_rx_fifo.entry (D)``                264        434           38.99       11_shift_repair
``weight_read (D)``                    128        298           25.34       10_repair
``u_rx_fifo.rdata (D)``                33         242           19.10       11_shift_repair
``g_slice.u_slice.weight_delay (SI)``  167        206           16.80       10_repair
``history_word (D)``                   64         185           15.41       10_repair
``g_slice.u_slice.term_delay (SI)``    108        131           10.34       10_repair
``cfg_wdata_q (D)``                    24         64            5.80        10_repair
``weight_read (SI)``                   41         56            4.69        10_repair
70 other groups                        461        537           45.94
=====================================  =========  ============  ==========  ===============

The RX FIFO's entries and read register take 676 of the partition's
buffers, nearly all from the shift repair. In shift mode the lane pin's clock
may arrive up to 210 ps after ``core_clk`` (the window in the partition's
constraints), so the lane inputs into those registers need that much more
delay for hold. The weight read register (``weight_read``) delays the weight
words that the top's band registers launch into the partition.

brisling_rxic
-------------

===============  ============  ==========  ==================
Stage            Hold buffers  Area (um2)  Share of cell area
===============  ============  ==========  ==================
10_repair        1025          88.63       2.20%
12_global_route  382           34.35       0.85%
15_shift_eco     738           63.19       1.57%
===============  ============  ==========  ==================

==============================  =========  ============  ==========  ===============
Endpoint group                  Endpoints  Hold buffers  Area (um2)  Mostly from
==============================  =========  ============  ==========  ===============
``u_tx.u_fifo.entry (D)``       248        326           31.90       10_repair
``u_regs.acc_wdata (D)``        32         152           12.89       15_shift_eco
``u_apb.req_wdata (D)``         32         145           11.62       15_shift_eco
``u_link0.txh_stage_data (D)``  64         127           10.07       10_repair
``u_link2.txh_stage_data (D)``  64         128           9.48        10_repair
``u_link3.txh_stage_data (D)``  62         107           8.30        12_global_route
``u_wport3.read_data (SI)``     32         88            7.99        15_shift_eco
``u_link3.res_data (SI)``       11         73            7.07        15_shift_eco
109 other groups                692        999           86.85
==============================  =========  ============  ==========  ===============

The TX FIFO entries and the lane stage registers (``txh_stage_data``) take
their buffers in the functional repair after the tree and at global route.
The APB request and the register block's write data (``u_apb.req_wdata``,
``u_regs.acc_wdata``) and the scan inputs of the weight read registers take
theirs in the routed shift ECO.

Against release 1.0 (commit 25ef35a), the partition is unchanged (2,153
buffers, 4.09%), and the top has 67 more buffers (2,145 against 2,078) and a
share of 4.62% against 4.53%. Its shift ECO now also repairs the scan paths
into and out of the partitions, which the views of both modes time.
