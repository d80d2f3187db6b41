TX I/Q swap ECO
===============

The ``TX_SWAP`` field (*Brisling-RXIC specification*, TX path) went into the
routed top as a metal-only ECO on the base that carries the spare cells. The
figures below are from the working build of 2026-12-24 on the commits of this
release; the clean release run repeats them (*Release 1.2*). The method is in
the integration notes (Metal-only ECO).

The logic it needed
-------------------

Synthesis of the patched top gave 15,682 cells against the base's 15,476,
with one register more, since the whole design is synthesized again. The map
step simulated the routed base netlist and the patched one on 2,048 random
values and 1,391 solver patterns, and found 36 endpoints changed: the 32
second-stage registers ``u_termgen.xi_2`` and ``xq_2``, the new register
``u_regs.tx_swap``, the read data bit ``u_regs.ack_rdata[24]`` and the APB read
data bits ``u_apb.prdata[0]`` and ``[1]`` (the new ``ID``). Walking their cones
back to nets that the base already has took 42 gates of the patched netlist
(32 OAI22, the rest AO32, AO332, OA332, AO21, OR4, OR5 and two inverters, and
the flop) and stopped at 56 base nets, each proved equal by the solver, 49 of
them in both polarities.

Mapped onto the spare masters, the logic is 55 cells: 36 AO22, 5 inverters,
6 NAND2 and 8 NOR2, and the flop. The second-stage registers read the first
stage through the base's own inverters (the old data nets of ``xi_2`` and
``xq_2``), so each of their selects is one AO22 with no inverter. One more
inverter was left out because the base had its complement. Placing added three
twins of the select inverter and four ``BUFx4`` repeaters, so the ECO took 62
spares from 13 clusters.

Where the spares lie
--------------------

From ``make eco-report`` (``build/top_eco/reports/spares_placed.tsv``),
Manhattan distances from each spare to the farthest load of its output:

=====================================  ======  ========================  ===================
Logic                                  Spares  Clusters                  Farthest load (um)
=====================================  ======  ========================  ===================
second-stage selects (``xi_2``,        32      c1, c32, c33              median 14.0, up to
``xq_2``)                                                                22.1
select inverters and twins             4       c1, c33                   up to 18.5
``TX_SWAP`` register and its input     3       c22                       3.4 to 51.1
repeaters of ``TX_SWAP``               4       c22, c16, c10, c5         96.3 to 137.5
``ack_rdata[24]``, ``ID`` and the      19      c19, c21, c24, c25, c27,  up to 64.6
``GAIN`` decode terms                                                    c29
=====================================  ======  ========================  ===================

The register sits beside its data cone in ``u_regs`` at x = 416.5 um and its
output crosses the band to the selects at x = 15 to 55 um. The repeaters stand
at the driver and every 80 um after it; the last one drives the select
inverters from x = 128.6 um. The register's clock comes from
``clknet_leaf_128``, the leaf of the register nearest to it that the patched
netlist clocks alike.

Nets, and the frozen check
--------------------------

The edits touched 137 nets: 62 new ones, 61 base nets that gained or lost a
pin, 13 tie nets whose spares left them, and one clock leaf with the new
register. Those lost their wires and were routed again, with no router
violation and no antenna fault. Sign-off of the changed top counts 351 nets
rerouted, since the router also moved neighbours to fit them, against the
goal of 400.

==================  ========  ========================================================
Frozen item         Result    Note
==================  ========  ========================================================
base_layers         0 changes the same cells in the same places, fill included
placement           0 changes
ports, pins,        0 changes
pin_order, outline
clock_tree          0 changes one change allowed by the exception (the spare flop's sink)
cells added,        0, 0,     goals at 0
removed, moved,     0, 0
resized
nets rerouted       351       goal at most 400
==================  ========  ========================================================

Cells left without a load
-------------------------

Moving the data pins of ``u_apb.prdata[0]``, ``[1]`` and
``u_regs.ack_rdata[24]`` to their new nets left eight base cells driving
nothing. Each ``prdata`` bit had two hold buffers in series on its old net,
fed by an AO332 or AO32 gate that drove nothing else, and the old
``ack_rdata[24]`` term ended in an OA332 gate and an inverter. In the release
they stayed connected, so their inputs still loaded their nets and switched
with them. The patch step now ties such cells off after connecting the spares
(integration notes, Metal-only ECO). All eight went onto ``spare_tie_c27``,
and the eight nets that joined them to each other and to their old endpoints
were left empty and removed (``reports/tied_cells.tsv``, printed by ``make
eco-report``):

=================  ===============  ======================
Cell               Master           From its tie cell (um)
=================  ===============  ======================
``hold11980``      ``BUFx2``        7.1
``hold11981``      ``BUFx2``        6.8
``hold11994``      ``BUFx2``        8.9
``hold11995``      ``BUFx2``        9.1
``u_apb._243_``    ``AO332x1``      7.6
``u_apb._245_``    ``AO32x1``       8.7
``u_regs._3125_``  ``OA332x1``      7.1
``u_regs._3126_``  ``INVx1``        6.6
=================  ===============  ======================

The figures below are from the tie-off trial on the release 1.2 base: ``make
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

The other worst slacks of the table below moved by 0.3 ps at most. The hold
of ``prdata[1]`` fell because its new logic starts at the inverter
``u_apb._244_``, whose other load was ``u_apb._245_``. With that gate tied
off, the inverter drives 1.81 fF in place of 2.77 fF and the path is 9.1 ps
faster at SS. It still meets hold at every corner, but it is now the worst
shift-mode hold at SS and TT. The rest of sign-off (DRC, LVS, antennas,
power, IR drop, structure, gate simulation and the other checks) was not run
on this layout.

Timing before and after
-----------------------

Sign-off's worst slack of the base top (``build/signoff/brisling_rxic``) and
of the changed top (``build/signoff/brisling_rxic_eco``), in ps:

=====  =====  ============  ============  =============  =============================================
Mode   Corner Setup before  Setup after   Hold before    Hold after, its worst path if it moved
=====  =====  ============  ============  =============  =============================================
func   SS     +60.0         +59.0         +44.4          +44.4
func   TT     +321.1        +320.9        +28.2          +28.2
func   FF     +426.2        +426.1        +14.9          +14.9
shift  SS     +301.1        +301.1        +37.1          +26.4, ``ack_rdata[1]`` to ``prdata[1]``
shift  TT     +534.9        +534.9        +28.2          +28.2
shift  FF     +665.6        +665.6        +14.9          +14.9
=====  =====  ============  ============  =============  =============================================

The worst setup path of both stays inside the term generator's cubic stage
(``power`` to ``cube_i``). The new paths are not the worst: by the flow's
report on extracted wires, the ``TX_SWAP`` register to the ``xq_2`` selects
has 57.6 ps at SS, through the four repeaters and a select inverter. Every
other sign-off check of the changed top passes, the equivalence with the
resynthesized patched RTL included.

The own checks of the changed block, on sign-off's parasitics of the
partition and of the changed top (``make checks`` into ``build/checks_eco``,
with the spares that the ECO used counted as design cells):

======================================  ===================  ===================
Check                                   Base top             Changed top
======================================  ===================  ===================
flat func, setup SS / hold FF           +37.5 / +13.7 ps     +37.5 / +13.7 ps
flat shift, setup SS / hold FF          +224.6 / +11.7 ps    +224.6 / +11.7 ps
flat shift, hold SS                     +30.2 ps             +20.1 ps
``core_clk`` sinks                      31,339               31,340
``core_clk`` insertion, SS / TT / FF    560.2 / 426.7 /      560.2 / 426.7 /
                                        351.2 ps             351.2 ps
``core_clk`` skew over the block, SS    78.9 ps              78.8 ps
hold buffers, top                       1,723, 3.80%         1,723, 3.80%
scan chains                             151, all shift       151, all shift;
                                                             the ECO's register
                                                             on none
four-state reset check                  PASS (ID 4252_5831)  PASS (ID 4252_5832)
======================================  ===================  ===================

The first run of these checks on the changed top failed twice, and both were
faults of the checks. The four-state reset check expected the base's ``ID``
and read 42525832; it now expects the ``ID`` that the RTL under check
declares. The clock check counted the four partitions' own
``spare_c22_dff_1`` as the ECO's register, since it matched used spares by
cell name alone, and found their tied clock pins unclocked; used spares are
now named with their level.

What failed on the way
----------------------

Each row is the flow's own worst setup slack at SS on extracted wires after
the edits, on the same base.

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
