Release 1.2
===========

Release 1.2 is commit ac3f64d: both levels laid out again with spare cells,
the top's global route redone whole after repair, and the TX I/Q swap made as
a metal-only ECO on the routed top. We cloned that commit into a folder beside
the project's checkout, linked its ``build/`` to an empty cache folder and ran
``make signoff SIGNOFF_FLAGS=--release`` on 2026-12-24. It took 48 minutes.

Sign-off
--------

Every configuration passed with the release bars, the lock judged::

    SIGNOFF PASS brx_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brisling_rxic_eco: 31 passed; not applicable: antenna, rebuilt, faults

From the changed top's run::

    PASS  frozen       8 of 8 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  slack        48 of 48 items passed, 77 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

==============================  ===========  ===========  ============  ==================
Figure                          Partition    Base top     Changed top   Limit or goal
==============================  ===========  ===========  ============  ==================
setup, worst (SS)               +39.2 ps     +60.0 ps     +59.0 ps      >= 0
hold, worst                     +12.2 ps     +14.9 ps     +14.9 ps      >= 0
                                (shift FF)   (func FF)    (func FF)
static IR drop                  0.23%        0.72%        0.72%         2.0%, 1.0%
power at TT                     15.10 mW     135.75 mW    135.76 mW
synthesized cells               22,305       15,476       15,682
lines, branches covered         100%, 100%   98.8%,       98.8%,        90%
                                             98.7%        98.7%
mutants, all and control        100%, 90%    93.3%, 95%   93.3%, 95%    85%, 70%
cells added, removed, moved                               0, 0, 0       0
nets rerouted                                             351           at most 400
==============================  ===========  ===========  ============  ==================

The figures equal those of the working build's runs to the last digit
(*TX I/Q swap ECO*), so the record check passed against ``runs/signoff.csv``.

Views and own checks
--------------------

``make handoff`` wrote 36 views: the partition's from its own run, the
block's from the changed top and its sign-off parasitics, and every read-back
passed, as did the partition views' parasitics against its sign-off run.
``make checks`` passed on the base top and on the changed top:

======================================  ===================  ===================
Own check                               Base top             Changed top
======================================  ===================  ===================
flat func, setup SS / hold FF           +37.5 / +13.7 ps     +37.5 / +13.7 ps
flat shift, setup SS / hold FF          +224.6 / +11.7 ps    +224.6 / +11.7 ps
``core_clk`` insertion, skew (SS)       560.2, 78.9 ps       560.2, 78.8 ps
partition insertion, skew (SS)          169.4 to 172.2 ps,   same
                                        20.1 ps
hold buffers                            4.02%, 3.80%         4.02%, 3.80%
SLVT                                    5.12%, 3.39%         5.12%, 3.38%
partition utilization                   56.73% of design     same
                                        cells
scan chains                             151, longest 219,    the same, and the
                                        all shift            ECO's register on
                                                             none
four-state reset                        PASS                 PASS
======================================  ===================  ===================

The top's global route ended 19 tracks over the derated capacity, the aim of
this release, and flat ``core_clk`` insertion at SS is 560.2 ps (limit 595,
580.2 in release 1.1, 536.2 in 1.0). The latest ``core_clk`` sinks are the
weight ports' write-data registers under the east partitions, about a dozen buffer
levels below the test clock mux, so the depth of the tree along the 571 um
band sets it. Taking ``BUFx4`` out of the tree's buffers, which gave 537.2 ps
in release 1.1, gave 569.8 ps here by the flow's report and took 3,318 hold
buffers against 1,723, so the tree was left as it is.

CI (``.ci/run`` on a clean clone of ac3f64d with an empty ``HOME``) ran
beside the release run: 9 passed, 0 failed, in 15 minutes.

Not run: the TT corner in the layout timer's own trace, and scan of the ECO's
register, which is on no chain (integration notes, Metal-only ECO).
