TX I/Q swap ECO
===============

The ``TX_SWAP`` field (*Brisling-RXIC specification*, TX path) goes into the
routed top as a metal-only ECO on the base that carries the spare cells. It
was first made on release 1.2's base; release 1.3 makes it again, with the
same scripts, on the power-recovered base. The figures below are from the
release 1.3 record run (ECO 4, on the commits of that release), and the clean
release run repeats them (*Release 1.3*). Release 1.2's figures stand beside
them where they differ. The method is in the integration notes (Metal-only
ECO).

The logic it needed
-------------------

Synthesis of the patched top gives 15,682 cells against the base's 15,476,
with one register more, since the whole design is synthesized again. The map
step simulated the routed base netlist and the patched one on 2,048 random
values and 1,380 solver patterns (1,391 on release 1.2's base), and found 36
endpoints changed: the 32 second-stage registers ``u_termgen.xi_2`` and
``xq_2``, the new register ``u_regs.tx_swap``, the read data bit
``u_regs.ack_rdata[24]`` and the APB read data bits ``u_apb.prdata[0]`` and
``[1]`` (the new ``ID``). Walking their cones back to nets that the base
already has took 42 gates of the patched netlist (32 OAI22, the rest AO32,
AO332, OA332, AO21, OR4, OR5 and two inverters, and the flop) and stopped at
56 base nets, each proved equal by the solver. This is the same on both bases.

Mapped onto the spare masters, the logic is 55 cells: 36 AO22, 5 inverters,
6 NAND2 and 8 NOR2, and the flop. The second-stage registers read the first
stage through the base's own inverters (the old data nets of ``xi_2`` and
``xq_2``), so each of their selects is one AO22 with no inverter. One more
inverter was left out because the base had its complement. Placing added three
twins of the select inverter and four ``BUFx4`` repeaters, so the ECO takes 62
spares, from 15 clusters (13 on release 1.2's base). At most 12 come from one
cluster, which holds 16 AO22, for the reason given with the frozen check
below.

Where the spares lie
--------------------

From ``make eco-report`` (``build/top_eco/reports/spares_placed.tsv``),
Manhattan distances from each spare to the farthest load of its output:

=====================================  ======  ========================  ===================
Logic                                  Spares  Clusters                  Farthest load (um)
=====================================  ======  ========================  ===================
second-stage selects (``xi_2``,        32      c1, c32, c33              median 16.8, up to
``xq_2``)                                                                28.7
select inverters and twins             4       c1, c2, c33               up to 63.9
``TX_SWAP`` register and its input     3       c22                       3.3 to 51.5
repeaters of ``TX_SWAP``               4       c22, c15, c10, c5         96.1 to 140.6
``ack_rdata[24]``, ``ID`` and the      19      c19, c21, c23, c24, c25,  up to 66.2
``GAIN`` decode terms                                                    c27, c29
=====================================  ======  ========================  ===================

The register sits beside its data cone in ``u_regs`` and its output crosses
the band to the selects at x = 15 to 55 um. The repeaters stand at the driver
and every 80 um after it; the last one drives the select inverters and the
selects' other input, 35 loads. The register's clock comes from the leaf of
the register nearest to it that the patched netlist clocks alike.

Nets, and the frozen check
--------------------------

The edits touched 142 nets: 62 new ones, 64 base nets that gained or lost a
pin, 15 tie nets whose spares left them, and one clock leaf with the new
register (137 on release 1.2's base). Those lost their wires and were routed
again, with no router violation and no antenna fault. Sign-off of the changed
top counts 382 nets rerouted (351 on release 1.2's base), since the router
also moves neighbours to fit them, against the goal of 400.

On the new base the nearest-spare choice of release 1.2 took 17 and 16 cells
from two clusters, and sign-off counted 449 nets rerouted: 196 of the 304
neighbours that the router moved lay within 5 um of a used spare, where the
cluster's pins crowd it. At most 12 cells from one cluster gave 382 and kept
setup at +41.5 ps; at most 8 gave 370 but put the selects so far apart that
setup fell to +16.6 ps (run record *Power recovery*, What failed on the way).

==================  ==========  ========================================================
Frozen item         Result      Note
==================  ==========  ========================================================
base_layers         0 changes   the same cells in the same places, fill included
placement           0 changes
ports, pins,        0 changes
pin_order, outline
clock_tree          0 changes   one change allowed by the exception (the spare flop's sink)
cells added,        0, 0,       goals at 0
removed, moved,     0, 0
resized
nets rerouted       382         goal at most 400
==================  ==========  ========================================================

Cells left without a load
-------------------------

Moving the data pins of ``u_apb.prdata[0]``, ``[1]`` and
``u_regs.ack_rdata[24]`` to their new nets leaves base cells driving nothing:
the AO332 and AO32 gates that fed the old ``prdata`` bits, and the OA332 gate
and inverter that ended the old ``ack_rdata[24]`` term. On release 1.2's base
each ``prdata`` bit also had two hold buffers in series on its old net. In the
release 1.2 ECO they all stayed connected, so their inputs still loaded their
nets and switched with them. The patch step now ties such cells off after
connecting the spares (integration notes, Metal-only ECO): every input goes
onto the nearest cluster's tie net, the outputs are left open, and nets left
with no pin are removed (``reports/tied_cells.tsv``, printed by ``make
eco-report``).

On the release 1.3 base the old ``prdata`` nets have no hold buffers, so the
step tied four cells, all onto ``spare_tie_c27``, and removed four nets:

=================  ===============  ======================
Cell               Master           From its tie cell (um)
=================  ===============  ======================
``u_apb._243_``    ``AO332x1``      8.7
``u_apb._245_``    ``AO32x1``       10.8
``u_regs._3125_``  ``OA332x1``      5.3
``u_regs._3126_``  ``INVx1``        5.3
=================  ===============  ======================

On release 1.2's base the same step tied eight cells, the four hold buffers
``hold11980``, ``hold11981``, ``hold11994`` and ``hold11995`` among them, 6.6
to 9.1 um from their tie cell. The figures below are from that trial: ``make
eco-final`` and ``make eco-report``, a sign-off run of the changed top with
frozen, equiv, routing, slack and electrical only, and the own checks of the
changed top on that run's parasitics.

========================================  ==================  ===================================
Item                                      Release 1.2         With the tie-off
========================================  ==================  ===================================
nets routed again by the patch step       137                 141
nets rerouted (sign-off, goal 400)        351                 367
cells added, moved, removed               0, 0, 0             0, 0, 0
equivalence, routing                      pass                pass, no open, short or violation
hold, shift SS (sign-off)                 +26.4 ps            +17.1 ps
hold, shift TT (sign-off)                 +28.2 ps            +22.8 ps, ``ack_rdata[1]`` to
                                                              ``prdata[1]``
flat shift hold, SS / FF                  +20.1 / +11.7 ps    +10.8 / +10.7 ps
hold buffers, top                         1,723, 3.80%        1,719, 3.79%, and 4 tied off apart
========================================  ==================  ===================================

In that trial the other worst slacks moved by 0.3 ps at most. The hold
of ``prdata[1]`` fell because its new logic starts at the inverter
``u_apb._244_``, whose other load was ``u_apb._245_``. With that gate tied
off, the inverter drives 1.81 fF in place of 2.77 fF and the path is 9.1 ps
faster at SS. It still met hold at every corner, but it became the worst
shift-mode hold at SS and TT of that layout. The rest of sign-off (DRC, LVS, antennas,
power, IR drop, structure, gate simulation and the other checks) was not run
on this layout.

Timing before and after
-----------------------

Sign-off's worst slack of the base top (``build/signoff/brisling_rxic``) and
of the changed top (``build/signoff/brisling_rxic_eco``) in the release 1.3
record run, in ps:

=====  ======  ============  ============  =============  =============================================
Mode   Corner  Setup before  Setup after   Hold before    Hold after
=====  ======  ============  ============  =============  =============================================
func   SS      +65.3         +41.5         +37.2          +37.3
func   TT      +322.8        +322.6        +25.5          +25.8
func   FF      +395.6        +395.1        +13.6          +13.6
shift  SS      +279.0        +279.0        +24.7          +25.3
shift  TT      +516.2        +516.2        +23.4          +23.9
shift  FF      +650.3        +650.3        +13.6          +13.6
=====  ======  ============  ============  =============  =============================================

The changed top's worst setup path is now the ECO's own: the ``TX_SWAP``
register through its four repeaters, the last of which drives 35 loads, and
a select inverter with 11 loads to ``u_termgen.xi_2[5]``, at +41.5 ps. On
release 1.2's base the selects lay in fewer clusters and this path had
+57.6 ps by the flow's report, below the term generator's cubic stage
(+59.0 ps). Every other sign-off check of the changed top passes, the
equivalence with the resynthesized patched RTL included.

The own checks of the changed block, on sign-off's parasitics of the
partition and of the changed top (``make checks`` into ``build/checks_eco``,
with the spares that the ECO used counted as design cells), release 1.3
record run:

======================================  ===================  ===================
Check                                   Base top             Changed top
======================================  ===================  ===================
flat func, setup SS / hold FF           +40.3 / +12.8 ps     +40.3 / +12.8 ps
flat shift, setup SS / hold FF          +194.4 / +10.9 ps    +194.4 / +11.0 ps
flat shift, hold SS                     +18.0 ps             +18.6 ps
``core_clk`` sinks                      31,339               31,340
``core_clk`` insertion, SS / TT / FF    544.6 / 418.5 /      544.8 / 418.6 /
                                        348.3 ps             348.4 ps
``core_clk`` skew over the block, SS    63.8 ps              63.9 ps
hold buffers, top                       1,361, 3.04%         1,361, 3.03%
scan chains                             151, all shift       151, all shift;
                                                             the ECO's register
                                                             on none
four-state reset check                  PASS (ID 4252_5831)  PASS (ID 4252_5832)
======================================  ===================  ===================

On release 1.2's base the flat checks of the changed top read +37.5 / +13.7 ps
(func), +224.6 / +11.7 ps (shift) and 560.2 ps of insertion with 78.8 ps of
skew. The first run of these checks on the changed top, in release 1.2,
failed twice, and both were faults of the checks. The four-state reset check expected the base's ``ID``
and read 42525832; it now expects the ``ID`` that the RTL under check
declares. The clock check counted the four partitions' own
``spare_c22_dff_1`` as the ECO's register, since it matched used spares by
cell name alone, and found their tied clock pins unclocked; used spares are
now named with their level.

What failed on the way
----------------------

Each row is the flow's own worst setup slack at SS on extracted wires after
the edits, on release 1.2's base. The trials of the spare choice on the
release 1.3 base are in *Power recovery*.

===  ======================================================  ==========
Run  What the placement did                                  Setup (ps)
===  ======================================================  ==========
1    new register beside the selects, nearest spares, no     -1,131.0
     repeater: the ``GAIN`` decode nets stretched 400 um
     west from cells of drive 1
2    as 1 with repeaters on new nets every 80 um             -1,099.7
3    cells placed by weighted averaging, the register with   -405.9
     its data cone
4    the register linked to its data side alone              -87.1
5    base pins pulling four times as hard as new cells       -2.8
6    twins for an inverter with more than 12 loads, the      +44.4
     first repeater beside its driver
7    as 6, on the base with the whole global route after     +57.6
     repair (the release)
8    as 7 with a fifth repeater among the loads              +33.1, not
                                                             taken
===  ======================================================  ==========

The map step also went through three versions. Random values alone missed
``ack_rdata[24]``, whose change shows only when the ``GAIN`` decode is true,
so a cone that reads a register the base lacks now counts as changed. Proving
every endpoint equal with the solver was dropped after ten minutes on the
multipliers' outputs; the equivalence check of the changed layout proves them
instead. The first mapping took 37 inverters, one after each select, until the
cuts on register outputs took the base's own inverted nets.

Not checked: the ECO's register and its selects are on no scan chain, so scan
does not test them (integration notes, Metal-only ECO).

Release 1.5: the TX_SWAP select
-------------------------------

Release 1.4 laid the base top out again, and the ECO made on it with the same
scripts left the changed top at +19.1 ps of setup slack at SS (+18.5 ps flat),
under the +20 ps that we keep. The worst path was the ECO's own select, from
the ``TX_SWAP`` register (``spare_c22_dff_1``, beside its data cone in
``u_regs``) through the four ``BUFx4`` repeaters across the band and the
select inverter ``spare_c2_inv_2`` to ``u_termgen.xq_2[4]``. Two choices of
the placement step (``scripts/eco_spares.py``) made it slow, and neither of
them was in the repeaters.

The register drove more than its first repeater. Only loads past 80 um went
onto the repeaters, so the NOR2 of the ``ack_rdata[24]`` read-back, 51.5 um
west of the register, stayed on its output. The ``DFFHQNx1`` drove 12.7 fF
with a 158 ps slew, and the first repeater then took that slow edge. Now
only the loads within 10 um stay on the driver of a repeated net, and the
rest hang on the first repeater, which stands beside it.

The select inverter that kept the first share of the 32 selects also kept
the spare that averaging had found for all of them, at x = 52.7 um. Its 11
selects lie at x = 12.6 to 25.8 um, so it drove 12.2 fF, while its three
twins stood at the middle of their own shares. The split now moves that
inverter as well, to the free spare nearest the middle of the loads that it
keeps (``spare_c32_inv_1``, 3.0 um from it).

Nothing else changed. The register, its clock leaf, the repeaters and their
spacing, the twins and the split of the loads are as they were, so the ECO
still takes 62 spares and makes 62 new nets, now from 12 clusters since c2
gives none. The patch step routed 139 nets again (140 before). The path's
stages at SS, from the flow's final timing on its own extraction of each
layout:

=====================================  =========================  =========================
Stage                                  Release 1.4 (ps)           Release 1.5 (ps)
=====================================  =========================  =========================
register, clock to output              162.2 (12.7 fF)            98.1 (1.8 fF)
repeater in c22, beside the register   110.6                      75.9
repeater in c15                        120.8                      112.2
repeater in c10                        99.9                       98.1
repeater in c5, 35 loads               108.0                      108.1
select inverter, 11 loads              172.5 (c2, 12.2 fF)        157.4 (c32, 7.0 fF)
select ``AO22``                        105.4                      84.1
slack at ``u_termgen.xq_2[4]``         +18.5                      +166.4
=====================================  =========================  =========================

The select no longer limits the changed top. Its worst path is now the base's
own cubic stage, which the base top has at +59.7 ps. The table gives
sign-off of the changed top before (the record run of release 1.4,
``build/signoff/brisling_rxic_eco``, which the clean release run repeats)
and after (``build/signoff/h4_eco_full``, with the timing alone first in
``build/signoff/h4_eco_timing``). The flat figures and the hold buffers are
the own checks on each run's parasitics (*Release 1.4* before,
``build/checks_eco_h4`` after).

========================================  ==========================  ===================================  ==============
Figure                                    Release 1.4                 Release 1.5                          Goal
========================================  ==========================  ===================================  ==============
setup, worst (SS)                         +19.1 ps, the select        +59.3 ps, ``u_termgen.power[2]``     >= 0, +20 kept
                                                                      to ``cube_i[29]``
setup of the select (SS)                  +19.1 ps                    +167.0 ps
flat func, setup SS / hold FF             +18.5 / +11.9 ps            +32.5 / +11.9 ps
hold, worst                               +11.9 ps                    +11.9 ps                             >= 0
hold of the register's own loop (FF)      +72.4 ps                    +41.0 ps
nets rerouted                             369                         271                                  at most 400
cells added, moved, removed, resized      0, 0, 0, 0                  0, 0, 0, 0                           0
own-cell power at TT                      9.44 mW                     9.44 mW                              at most 9.45
hold buffers, top                         3.84%                       3.84%                                under 8%
========================================  ==========================  ===================================  ==============

Every check of the whole run passed but ``record``, which compares the run
with ``runs/signoff.csv`` and still holds release 1.4's worst setup slack::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.059341, recorded as 0.019123 (within 0.0203)

The figures of this layout still have to be recorded there. Every own check
of the changed top passed. The hold of the register's loop through its
enable select fell by 31 ps, because the lighter output is faster, and it is
still well above the worst hold of the block. We made one trial of these two
changes and tried nothing else, so smaller shares for the select inverters
and the register's clock leaf stay untried. By the flow's timing that leaf
arrives 82 ps later than the selects' (530.8 against 448.5 ps at SS), which
the path no longer needs to win back. Why the nets rerouted fell from 369 to
271 was not looked into.
