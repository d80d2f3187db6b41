Release 1.6
===========

Release 1.6 adds the derivative with 16 PA gain states (``brx_chain_gain16``,
``brisling_rxic_gain16``; integration notes, *Derivative with 16 PA gain
states*) to the released design, the derivative for a taller row and the
speed grade, nine configurations in all.

The run
-------

We cloned commit 72f05fa into a folder beside the project's checkout, linked
its ``build/`` to an empty cache folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` on 2026-12-25 (08:26 to 08:58 UTC, 32 minutes,
exit 2). It was not one uninterrupted run; it went in three parts on the
same build folder:

1. ``make signoff`` of commit 72f05fa built and signed off the partition and
   the base top, and then stopped at the changed top's GDS: the GDS merge
   takes the SRAM masters from the settings since the derivative's commits,
   and the ECO's GDS rule did not pass them (``KeyError: 'SRAM_MASTERS'``).
   The working build had that GDS from release 1.5's run and never made it
   again, which hid the fault. Commit 37f19f5 passes them; it changes
   ``flow/eco.mk`` alone.
2. We pulled commit 37f19f5 into the clone and ran the rest of ``make
   signoff`` from the changed top's GDS on, step by step as the Makefile
   lists them, with the release bars (09:25 to 11:38 UTC): the ECO, the
   changed top's sign-off, the hand-off views and own checks of the released
   design, then ``make signoff-tall``, ``make signoff-fast`` and ``make
   signoff-gain16``. Every configuration passed up to the derivative's
   partition, whose sign-off failed gatesim alone: one gate-level run of the
   final netlist (``test=drift``, the derivative's cases, seeds 2 and 3 and
   all ones) gave no verdict within sign-off's 20 minutes. A CI run of the
   project (``.ci/run`` in another clone) shared the machine's 15 cores with
   it for those minutes: we had started it beside the release run, and the
   machine was oversubscribed. In the working build's recorded sign-off,
   with nothing beside it, the same check passed 24 of 24 runs in 1,227 s,
   the drift runs among them, each within the 20 minutes.
3. We ran ``make signoff-gain16 SIGNOFF_FLAGS=--release`` again in the same
   clone at commit 37f19f5, with nothing else on the machine (11:44 to
   12:26 UTC, exit 0). Its partition's gatesim passed 24 of 24 runs in
   1,056 s.

So the released design's partition and base top were signed off at commit
72f05fa and everything else at commit 37f19f5, which differ in
``flow/eco.mk`` alone, and the layouts were built once, in parts 1 and 2.
No single ``make signoff`` ran from an empty folder to its end.

Sign-off
~~~~~~~~

Every configuration passed with the release bars, the lock judged::

    SIGNOFF PASS brx_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brisling_rxic_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brx_chain_tall: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brx_chain_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brx_chain_gain16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic_gain16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check passed against ``runs/signoff.csv``. The seven released
configurations give every figure of release 1.5's run of record (run record
*Release 1.5*, second run) to the last digit printed, and the derivative's
two give those of its recorded working-build runs (run record *Derivative
with 16 PA gain states*):

=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                 Partition   Base top    Changed     Derivative  Derivative  Grade       Grade       16 states   16 states
                                               top         partition   top         partition   top         partition   top
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
setup, worst (SS)      +43.8 ps    +59.7 ps    +59.3 ps    +31.5 ps    +66.8 ps    +49.0 ps    +44.1 ps    +47.0 ps    +52.3 ps
hold, worst            +9.8 ps     +11.9 ps    +11.9 ps    +8.9 ps     +11.7 ps    +11.1 ps    +14.4 ps    +11.7 ps    +6.3 ps
static IR drop         0.28%       0.72%       0.72%       0.21%       0.75%       0.41%       0.85%       0.25%       0.61%
own-cell power, TT     14.72 mW    9.43 mW     9.44 mW     14.67 mW    9.24 mW     21.70 mW    12.42 mW    14.92 mW    9.78 mW
power, TT              14.72 mW    133.60 mW   133.61 mW   14.67 mW    133.18 mW   21.70 mW    180.46 mW   14.92 mW    154.73 mW
mutants, all, control  100%, 90%   93.3%, 95%  93.3%, 95%  100%, 90%   93.3%, 95%  100%, 85%   93.3%, 95%  100%, 90%   93.3%, 95%
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Coverage of lines and branches is 100% and 100% in every partition and 98.8%
and 98.7% at every top.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

In the same runs, ``make checks`` with each variant's files passed every
check, and the floorplan check failed at the expected verdict on each
damaged input of the derivative for a taller row, the grade and the
derivative with 16 PA gain states. ``make handoff``, ``handoff_tall``,
``handoff_fast`` and ``handoff_gain16`` wrote their views, and every
read-back passed: 36 view and constraint read-backs a variant, and each
partition's view parasitics against its sign-off run at SS, TT and FF.

=========================================  ===================  ===================  ===================  ===================
Own check                                  Delivered block      Derivative           Speed grade          16 gain states
=========================================  ===================  ===================  ===================  ===================
flat func setup SS / hold FF               +32.5 / +11.9 ps     +31.1 / +8.9 ps      +44.0 / +12.5 ps     +46.9 / +11.7 ps
flat shift setup SS / hold FF              +252.2 / +11.9 ps    +505.3 / +8.9 ps     +247.2 / +12.5 ps    +308.3 / +2.5 ps
``core_clk`` skew, partition / flat SS     15.4 / 63.1 ps       29.2 / 35.7 ps       18.9 / 70.0 ps       21.8 / 52.9 ps
``core_clk`` insertion, partition / flat   173.3 / 554.4 ps     199.2 / 466.9 ps     141.7 / 493.6 ps     174.8 / 484.6 ps
hold buffers, partition / top              3.65% / 3.84%        3.32% / 3.16%        3.72% / 3.57%        3.65% / 4.47%
SLVT, partition / top                      2.88% / 3.21%        4.27% / 2.84%        6.01% / 9.07%        2.37% / 4.32%
partition utilization, channels            57.12%, 10.044 um    56.94%, 10.062 um    56.51%, 10.044 um    57.79%, 10.098 um
scan chains, longest                       151, 219             151, 227             169, 226             151, 226
=========================================  ===================  ===================  ===================  ===================

Aims
~~~~

The derivative with 16 PA gain states meets its partition's power aim
(15.2 mW) and its top's overflow aim (19 tracks, 11 in its working build's
global route), and misses its top's power aim of 9.7 mW by 0.08 mW (run
record *Derivative with 16 PA gain states*, Power against release 1.5). The
grade's partition misses its power aim by 1.50 mW, as in release 1.5.

CI
~~

``.ci/run`` on a clean clone of commit 1ddb6e2 with an empty HOME passed
24 of 24 steps in 21.8 minutes while the release run's derivative part
shared the machine (``24 passed, 0 failed``).
