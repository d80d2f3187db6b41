Release 1.4
===========

Release 1.4 is commit 6dd0a0f: the derivative of the block for a taller row
(*Derivative for a taller row*), and the released top and its TX I/Q swap
ECO laid out again with their lane test clock muxes in the channels. We
cloned that commit into a folder beside the project's checkout, linked its
``build/`` to an empty cache folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` on 2026-12-24. It took 91 minutes, 63 of them for
the released design.

Sign-off
--------

Every configuration passed with the release bars, the lock judged::

    SIGNOFF PASS brx_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brisling_rxic_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brx_chain_tall: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the derivative top's run::

    PASS  equiv        6 of 6 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 276 s
    PASS  ir           2 of 2 items passed, 433 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

==========================  ============  ============  ============  ============  ============  ==================
Figure                      Partition     Base top      Changed top   Derivative    Derivative    Limit or goal
                                                                      partition     top
==========================  ============  ============  ============  ============  ============  ==================
setup, worst (SS)           +43.8 ps      +59.7 ps      +19.1 ps      +31.5 ps      +66.8 ps      >= 0 (+20 kept)
hold, worst                 +9.8 ps       +11.9 ps      +11.9 ps      +8.9 ps       +11.7 ps      >= 0
static IR drop              0.28%         0.72%         0.72%         0.21%         0.75%         2.0%, 1.0%
own-cell power at TT        14.72 mW      9.43 mW       9.44 mW       14.67 mW      9.24 mW       14.80, 9.45 mW
power at TT                 14.72 mW      133.60 mW     133.61 mW     14.67 mW      133.18 mW
lines, branches covered     100%, 100%    98.8%, 98.7%  98.8%, 98.7%  100%, 100%    98.8%, 98.7%  90%
mutants, all and control    100%, 90%     93.3%, 95%    93.3%, 95%    100%, 90%     93.3%, 95%    85%, 70%
nets rerouted                                           369                                       at most 400
==========================  ============  ============  ============  ============  ============  ==================

The changed top's cells added, removed, moved and resized are all 0. Its
worst setup slack, on the ``TX_SWAP`` select that the ECO built from a spare
flop, four spare repeaters and an inverter with 11 loads, is under the
+20 ps kept since release 1.3. Every figure equals that of the working
build's runs with ``--record`` to the last digit, so the record check passed
against ``runs/signoff.csv``.

Views and own checks
--------------------

``make handoff`` and ``make handoff_tall`` wrote 36 views each, and every
read-back passed (72 view and constraint read-backs), as did each partition's
view parasitics against its sign-off run. The derivative's floorplan checks
passed, and the check failed at the expected verdict on each of its four
damaged inputs::

    PASS floorplan check fails on the fault slot
    PASS floorplan check fails on the fault pin
    PASS floorplan check fails on the fault mux
    PASS floorplan check fails on the fault size

``make checks`` passed on the base top, the changed top and the derivative:

======================================  ===================  ===================  ===================
Own check                               Base top             Changed top          Derivative
======================================  ===================  ===================  ===================
flat func, setup SS / hold FF           +32.5 / +11.9 ps     +18.5 / +11.9 ps     +31.1 / +8.9 ps
flat shift, setup SS / hold FF          +252.2 / +11.9 ps    +252.2 / +11.9 ps    +505.3 / +8.9 ps
``core_clk`` insertion, skew (SS)       554.4, 63.0 ps       554.5, 63.1 ps       466.9, 35.7 ps
partition insertion, skew (SS)          173.3, 15.4 ps       same                 199.2, 29.2 ps
hold buffers, partition and top         3.65%, 3.85%         3.65%, 3.84%         3.32%, 3.16%
SLVT, partition and top                 2.88%, 3.22%         2.88%, 3.21%         4.27%, 2.84%
partition utilization                   57.12%               same                 56.94%
scan chains                             151, longest 219     the same, the ECO's  151, longest 227,
                                                             register on none     every scan flop
                                                                                  (``TX_SWAP`` too) on
                                                                                  a chain
four-state reset                        PASS                 PASS                 PASS
======================================  ===================  ===================  ===================

The flat ``core_clk`` insertion of the derivative (466.9 ps) is below release
1.3's 544.8 ps, as the plan expected from its shorter trunk, and the
derivative's top global route ends 4 tracks over its derated capacity
(aim 19; the released top 18). The changed top's flat setup (+18.5 ps) is
under the +20 ps kept, on the same ECO path.

CI
--

``.ci/run`` on a clean clone of 6dd0a0f with an empty ``HOME``, beside the
release run: 10 passed, 0 failed, 18 minutes.
