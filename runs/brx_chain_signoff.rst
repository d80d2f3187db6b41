Partition sign-off, three whole runs
====================================

The partition was taken from its placed database through the clock tree,
repair at SS and FF, shift-mode hold repair, global and detailed routing, fill
and GDS (``make chain-final chain-abstract``, under two minutes at 8
threads), then judged by ``signoff run signoff/brx_chain.toml`` whole.

First whole run
---------------

The first run failed in six checks. Two were outside the layout: the bench and
everything that runs it (coverage, mutants, power, drop) stopped on the
``a_read_pins`` assertion of the weight ports, on the RTL as well. That was
mended outside this work before the second run. The rest were ours::

    FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_29_0
    FAIL  electrical   fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  slack        fail hold/shift/SS: -0.006842 ns (at least 0), scan_in[9] to ...ii_low[7]$_DFF_P_/SI
    FAIL  crossings    fail qualified/u_rx_fifo.entry*: scan_out[29] takes u_rx_fifo.entry with no select ...
    FAIL  drc          fail rule/V1.S.3: 55 of 'Min. corner-to-corner spacing between two V1 instances ...'

The V1 markers stood every 5.4 um in x, under the M5 straps: the grid joined
the M1 rails straight to M5, and those via stacks leave V1 cuts without an M2
end cap. The grid now has M2 rails over the M1 rails, joined along their
length, and goes from M2 to M5, as the kit's own grid does.

The chains that held the rx_clk flops ended on them, so a lane-domain FIFO
entry reached a scan output that functional mode times on core_clk. The
smaller trees' flops now open the first chains, and every chain ends on the
core_clk tree. The scan inputs had no buffer, because port buffering skips
inputs held by case analysis. The stitch now puts a buffer on each, and marks
the scan port buffers and the shift-mode hold buffers so that later
functional-mode repair, which sees no path through them, does not take them
out. The lockup latches and the eight unread bits of the configuration word
are listed in the configuration with their reasons.

Second whole run
----------------

The second run (15 min 19 s wall, 109 min CPU at ``-j 8``) passed 25 checks and
failed two::

    FAIL  gatesim      fail synth/test=saturate: fails from ones: ... a_no_collide:
                       read and write of address 63 on one edge
    ERROR record       runs/signoff.csv has no row for brx_chain: run once with --record

Both stand in ``signoff/pending``. The gate-level failures come only from the
all-ones start and appear on the synthesized netlist too, so they are not a
layout fault. Their cause is not found yet.

===========================  ======================  =================
Figure                       First run               Second run
===========================  ======================  =================
setup slack, worst           met                     +44.7 ps (func SS)
hold slack, worst            -6.8 ps (shift SS)      +0.7 ps (shift FF)
hold slack, func FF          met                     +7.7 ps
router violations            0                       0
DRC markers beyond stock     55 (V1.S.3)             0
cell area                    not kept                4,575 um2
utilization (sign-off)       not kept                52.1%
clock skew (sign-off figure) not kept                84 ps
IR drop                      not run, bench failed   0.21%
power                        not run, bench failed   17.6 mW
===========================  ======================  =================

The sign-off skew figure is 84 ps, against the 80 ps that the specification
allows inside a partition. Our own report of the routed tree at SS with
derates (``build/chain/reports/final.core_clk.skew.rpt``) gives 21 ps between
the registers of the worst setup pair, and the tree builder reported 1.8 ps
before derates, so the two measure different things. The project's own skew
script, which the specification calls for, does not exist yet, so the limit
is unchecked. The partition's routed utilization is 52.1% against the 58%
planned. The outline is the floorplan's and was not changed here.

Not run: the DRC deck covers 36 of the die's 98 windows, as sign-off draws
them.

Third whole run
---------------

Buffers were then added at placement on every input that port buffering had
skipped (inputs held by case analysis, such as ``scan_en`` and
``scan_mode``), and the partition was rebuilt. The third run (15 min 18 s
wall, 5.2 GB peak, ``--record``, which wrote the partition's row of
``runs/signoff.csv``) failed one timing item::

    FAIL  slack        fail hold/shift/FF: -0.000523 ns (at least 0), scan_in[25] to
                       g_slice[1].u_slice.term_delay[170]$_DFF_P_/SI; 1 of 13472 endpoints miss

The gate-level runs from all ones passed this time. The bench's cases changed
between the two runs, and the layout did not change the logic, so their
pending row went. The miss
stands in ``signoff/pending``. The shift-mode repair aims 10 ps past zero on
placement estimates, and the ECO stage repairs functional mode only.

======================  =================
Figure                  Third run
======================  =================
setup slack, func SS    +33.7 ps
hold slack, func FF     +9.5 ps
hold slack, shift FF    -0.5 ps
cell area               4,553 um2
utilization             51.8%
clock skew (sign-off)   80.1 ps
clock latency           141 ps
IR drop                 0.21%
power                   17.5 mW
======================  =================
