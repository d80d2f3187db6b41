Sign-off of both levels on the final layouts
============================================

The partition was judged whole on its last layout (run three in *Partition
sign-off, three whole runs*), and the top whole on the layout built from that
partition's routed views. Neither level is signed off.

Partition
---------

The partition failed only one timing item and nothing else::

    FAIL  slack        fail hold/shift/FF: -0.000523 ns (at least 0), scan_in[25] to
                       g_slice[1].u_slice.term_delay[170]$_DFF_P_/SI; 1 of 13472 endpoints miss
    SIGNOFF FAIL brx_chain (not signed off): 24 passed; failed: gatesim, slack, record

The gatesim and record failures there were pending rows that no longer
failed, and those rows have been removed since.

Top
---

The top's whole run took 17 min 0 s wall at ``-j 8``, with 6.5 GB at its
peak::

    FAIL  electrical   fail slew/func/SS: 23 pins over; worst u_chain2/scan_in[18] 0.413 ns (at most 0.32)
    FAIL  slack        fail hold/shift/SS: -0.12119 ns (at least 0), u_tx.u_fifo.entry[2][20]$_DFFE_PP_/QN
                       to u_tx.u_fifo.rdata[20]$_DFFE_PP_/D; 37 of 13212 endpoints miss
    FAIL  exceptions   fail paths: 2 of 12 exceptions match no path in any mode
    FAIL  gatesim      fail synth/test=workload: fails from seed2, ones: ... history strobe off the frame grid
    FAIL  ir           fail drop/VDD: 3.1229 % (at most 1), 21.9 mV at u_wport2.g_slice[0].u_wbank.u_ram
    FAIL  levels       fail brx_chain: build/signoff/brx_chain/report.json says FAIL
    ERROR record       runs/signoff.csv has no row for brisling_rxic
    SIGNOFF FAIL brisling_rxic (not signed off): 23 passed; failed: gatesim, ir, slack, electrical,
                 exceptions, levels, record

DRC, LVS, routing, placement, macros, clocks, constrained, sdc, equivalence,
the bench, coverage, mutants, power and the goals passed. Functional timing
met at every corner (setup +95.2 ps at SS, hold +9.8 ps at FF).

The shift-mode hold misses come from the balance of scan_clk at the test
clock muxes. It was set on placement estimates, which put the TX tree's
registers at 914 ps. On the routed wires sign-off puts scan_clk at the TX mux
at 425 ps and its registers at 574 ps, while the core_clk registers beside
them are at 913 ps, so the TX FIFO's read registers see their data 340 ps
early. The balance has to be measured again on the routed layout, in an ECO
for shift mode that the flow does not have yet.

The drop peaks at a weight bank. The likely cause is the SRAMs' M4 supply
pins, which meet the grid only where the core's M5 straps cross them; a
macro grid with straps of its own over each SRAM was tried in the scripts but
not built or judged, and was taken back.

The exceptions that matched no path bounded scan hops between the TX and APB
domains, which the chain order no longer makes. They were taken out of the
top's constraints after this run. The top rebuilt on the new constraints gave
the same DEF and GDS byte for byte, and ``--only exceptions,constrained,sdc``
on it passed all three (its only failure was the pending row, now removed). The gate-level failures also appear on
the synthesized netlist, so they are not a layout fault.

====================  ===========  ===========
Figure                brx_chain    brisling_rxic
====================  ===========  ===========
setup slack (SS)      +33.7 ps     +95.2 ps
hold slack, func FF   +9.5 ps      +9.8 ps
hold slack, worst     -0.5 ps      -121.2 ps (shift SS)
cell area             4,553 um2    4,241 um2 (own cells)
placed cells          28,132       29,943 (own cells)
all levels' cells                  118,916
utilization           51.8%        69.7% (macros counted)
clock skew (sign-off) 80.1 ps      408 ps
clock latency         141 ps       842 ps
IR drop               0.21%        3.12%
power                 17.5 mW      148.7 mW
router violations     0            0
DRC beyond stock      0            0
wall time, peak RSS   15.3 min     17.0 min, 6.5 GB
====================  ===========  ===========

The top's skew and latency figures are sign-off's own, over both modes; the
408 ps and 842 ps include shift mode, where scan_clk reaches the trees through
the delay chains at the muxes. Neither is the project's measure of the
specification's clock limits, which no script of the project computes yet.

Not run or not covered: the DRC deck ran on 128 of the top's 640 windows and
36 of the partition's 98; no flat timing across the hierarchy was run; the
hold-buffer budget, skew and insertion limits have no project script yet
(the flow's own counts are in *Top layout, from placement to GDS*).
