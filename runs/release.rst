Release 1.0
===========

Release 1.0 is commit 25ef35a. From a clean checkout of it, with an empty
``build/``, one command rebuilt both levels from the RTL to GDS, judged each
with the sign-off command and its release bars, wrote the hand-off views and
ran the own checks::

    make signoff SIGNOFF_FLAGS=--release

It took 51 min of wall time on this machine, with the layout at 8
threads. The checkout had no lock folder beside it, so both runs report the
lock check as not applicable there. The same commit's limits passed the lock
check in the runs of the working copy (partition sign-off 7, top sign-off 4).

Partition
---------

::

    PASS  bench        15 of 15 items passed, 171 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=4436.1 power_mw=15.114 period_ns=1.0172
             setup_slack_ns=0.02956 hold_slack_ns=0.010034 ...
    SIGNOFF PASS brx_chain: 27 passed; not applicable: lock, frozen, macros,
             antenna, rebuilt, levels, faults

Top
---

::

    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        48 of 48 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 492 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  gatesim      22 of 22 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 1102 s
    SIGNOFF PASS brisling_rxic: 29 passed; not applicable: lock, frozen,
             antenna, rebuilt, faults

Setup +60.2 ps (func, SS), hold +14.1 ps (shift, FF), IR drop 0.72%, power
136.16 mW at TT. The global route ended 19 tracks over on 18 edges, and the
detailed router and the shift ECO's reroute ended with no violation. The
surviving mutants are 102 and 108 (partition) and 4, 14 and 99 (top), whose
reasons are in the verification plan.

Own checks
----------

From ``make -k checks`` on the parasitics of the two runs above:

=====================================  ===========================================  ======
Check                                  Figure                                       Result
=====================================  ===========================================  ======
flat timing, func                      setup +29.5 ps (SS), hold +13.2 ps (FF)      PASS
flat timing, shift, ``scan_en`` held   setup +223.2 ps (SS), hold +12.6 ps (FF)     PASS
flat timing, shift, ``scan_en`` free   setup +223.2 ps (SS), hold +12.6 ps (FF)     PASS
unclocked scan cells, shift            0 of 32,870                                  PASS
``core_clk`` in a partition            skew 16.5 ps, insertion 173.1 ps (SS)        PASS
``core_clk`` flat from the block pin   skew 31.9 ps, insertion 536.2 ps (SS)        PASS
clock gating                           40 gates, 35.0%; 88 gates, 50.0%             PASS
hold buffers                           partition 4.09%, top 4.53% of cell area      PASS
SLVT                                   partition 3.30%, top 3.76% of cells          PASS
partition utilization                  56.87% routed                                PASS
channels                               10.044 um                                    PASS
scan chains                            151 chains, longest 219                      PASS
scan shift simulation                  151 of 151 chains shift their length         PASS
four-state reset, RTL and netlist      12,412 control output samples known          PASS
=====================================  ===========================================  ======

Hand-off views
--------------

``make handoff`` wrote the 24 views of both levels listed in
``build/handoff/views.sha256`` and read each back: the LEF and Liberty of
each level in a test placement timed against the level itself, and each
mode's constraints in a timing session, at SS, TT and FF (every read-back
line ``PASS``). The record *Hand-off views* says what those read-backs do not
cover.

What changed on the way
-----------------------

The runs before this one, on the gated RTL, found these faults. Each was
fixed at its cause, and the fix is in this commit.

=========================================  ====================================  ===========================================
Finding (run)                              Cause                                 Fix
=========================================  ====================================  ===========================================
top hold buffers 13.51% of cell area       scan hops between gated branches      stitch each gate's flops together
(first layout of the gated RTL)            timed across the whole tree           (*Clock gating*)
global route 5,768 tracks over             every east-west wire crosses the      M6 at 5.4 um with SRAM grids of their
                                           weight banks on M6                    own, dense M8 and M9, smaller reserve on
                                                                                 M6 and M7 (*Top global-route overflow*)
scan-input slew 0.339 ns (top sign-off 2)  repeater nets detoured through the    gone with the overflow: no scan input
                                           crowded band                          over the limit since top sign-off 3
flat shift hold -43.4 ps at FF             a partition's two clock pins get      lane clock window in the partition's
                                           scan_clk through different muxes      constraints, balance at the top counting
                                                                                 the partition's own tree
clock slew 176 ps at TT (top sign-off 3)   trees started at the mux outputs      trees built from the clock ports, with
                                           left gate nets unbuffered             a subtree below every gate
flat skew 108.6 ps at SS (own check)       one gate over registers spread        a gate for the counts and one for each
                                           along the band                        chain's delay (RTL)
gatesim on the final top netlist           the weight-bank model began its       the check starts after eight quiet
(top sign-off 3)                           collision check at the first quiet    edges
                                           edge of a random start
record, partition sign-off 6               figures moved with the clock gates    recorded again (partition sign-off 7,
                                                                                 top sign-off 4)
slew 0.349 ns at SS, 4 pins (top           the test clock muxes' select is       the routed slew repair frees scan_mode
sign-off 4)                                constant, so the repair skipped it
=========================================  ====================================  ===========================================

Not run, and open
-----------------

- The top's global route ends 19 tracks over the derated capacity, against
  the aim of none (*Top global-route overflow*). The detailed router
  finishes clean.
- The SRAM macros have typical views only, so every figure that rests on
  them is an estimate, and their power is the specification's estimate plus
  what their Liberty states.
- Bench weaknesses that no run covers are listed in the verification plan
  (*Known weaknesses*).
