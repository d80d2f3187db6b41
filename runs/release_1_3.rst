Release 1.3
===========

Release 1.3 is commit 68570bf: both levels' power recovered in the
implementation on release 1.2's RTL (*Power recovery*), and the TX I/Q swap
ECO made again on the new routed top. We cloned that commit into a folder
beside the project's checkout, linked its ``build/`` to an empty cache folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` on 2026-12-24. It took
59 minutes.

Sign-off
--------

Every configuration passed with the release bars, the lock judged::

    SIGNOFF PASS brx_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brisling_rxic_eco: 31 passed; not applicable: antenna, rebuilt, faults

From the changed top's run::

    PASS  frozen       8 of 8 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        48 of 48 items passed, 97 s
    PASS  power        9 of 9 items passed, 347 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

==============================  ===========  ===========  ============  ==================
Figure                          Partition    Base top     Changed top   Limit or goal
==============================  ===========  ===========  ============  ==================
setup, worst (SS)               +43.8 ps     +65.3 ps     +41.5 ps      >= 0
hold, worst                     +9.8 ps      +13.6 ps     +13.6 ps      >= 0
                                (shift FF)   (func FF)    (func FF)
static IR drop                  0.28%        0.72%        0.72%         2.0%, 1.0%
power at TT                     14.72 mW     133.32 mW    133.33 mW
own-cell power at TT            14.72 mW     9.20 mW      9.21 mW       14.80, 9.45 mW
synthesized cells               22,679       15,476       15,682
lines, branches covered         100%, 100%   98.8%,       98.8%,        90%
                                             98.7%        98.7%
mutants, all and control        100%, 90%    93.3%, 95%   93.3%, 95%    85%, 70%
cells added, removed, moved                               0, 0, 0       0
nets rerouted                                             382           at most 400
==============================  ===========  ===========  ============  ==================

The figures equal those of the working build's runs with ``--record``
(partition sign-off 14, top 11, ECO 4) to the last digit, so the record check
passed against ``runs/signoff.csv``.

Views and own checks
--------------------

``make handoff`` wrote 36 views: the partition's from its own run, the
block's from the changed top and its sign-off parasitics, and every read-back
passed, as did the partition views' parasitics against its sign-off run.
``make checks`` passed on the base top and on the changed top:

======================================  ===================  ===================
Own check                               Base top             Changed top
======================================  ===================  ===================
flat func, setup SS / hold FF           +40.3 / +12.8 ps     +40.3 / +12.8 ps
flat shift, setup SS / hold FF          +194.4 / +10.9 ps    +194.4 / +11.0 ps
``core_clk`` insertion, skew (SS)       544.6, 63.8 ps       544.8, 63.9 ps
partition insertion, skew (SS)          170.5 to 173.1 ps,   same
                                        15.4 ps
hold buffers                            3.65%, 3.04%         3.65%, 3.03%
SLVT                                    2.88%, 3.86%         2.88%, 3.85%
partition utilization                   57.12% of design     same
                                        cells
scan chains                             151, longest 219,    the same, and the
                                        all shift            ECO's register on
                                                             none
four-state reset                        PASS                 PASS
======================================  ===================  ===================

Power by class, unit and cell class, against release 1.2, is in *Power
breakdown of release 1.3*, written by ``make power-breakdown`` from this
run's folders with release 1.2's figures beside them.

CI (``.ci/run`` on a clean clone of 68570bf with an empty ``HOME``) ran
beside the release run: 9 passed, 0 failed, in 19 minutes.

Open: the aim of 10% less power at each level (2.5% in the partition, 9.0%
at the top), and the top's global route, which ends 34 tracks over its
derated capacity against release 1.2's 19 (*Power recovery*). Not run: scan
of the ECO's register, which is on no chain (integration notes, Metal-only
ECO).
