Release 1.5
===========

The run of record is the second release run below: one ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder, on commit dcb839f.
The first run, on commit 5bdf7b3, follows it.

Second run (commit dcb839f)
---------------------------

Commit dcb839f changed the grade's saturate case after the first run: its
programming accesses follow each other at 100 ns, so that its chains adapt
(912 to 993 frames a chain, none before), which took the grade partition's
mutant draw from 28 to 30 of 30 (verification plan, *The speed grade at
1,228.8 MHz*). It changed no RTL, constraint, setting or released case. We
cloned commit dcb839f into a folder beside the project's checkout, linked
its ``build/`` to an empty cache folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` on 2026-12-25 (02:11 to 04:35 UTC, 144 minutes,
exit 0). It built and signed off every level of the released design, the
derivative and the grade in turn, with their own checks, floorplan fault
checks and hand-off views::

    SIGNOFF PASS brx_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brisling_rxic_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brx_chain_tall: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brx_chain_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brisling_rxic_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check passed against ``runs/signoff.csv``, and every figure of
the tables below is the same in both runs, to the last digit printed, but
one: the grade partition's mutant draw caught 30 of 30 (100%) of all
mutants, against 28 of 30 (93.3%) in the first run, and 17 of 20 (85%) of
control mutants in both. Its gate-level simulation ran the changed saturate
case on the synthesized and the final netlist with the other eleven runs (24
items). The own checks gave the figures of the second table, and the global
routes of the tops overflowed by 20 (base), 4 (derivative) and 150 (grade)
tracks, as in the first run.

First run (commit 5bdf7b3)
--------------------------

Release 1.5 adds the speed grade at 1,228.8 MHz (*Speed grade at
1,228.8 MHz*) to the released design and the derivative for a taller row,
and fixes the changed top's ``TX_SWAP`` select in the ECO's scripts (*TX I/Q
swap ECO*, Release 1.5). We cloned commit 5bdf7b3 into a folder beside the
project's checkout, linked its ``build/`` to an empty cache folder and ran
``make signoff SIGNOFF_FLAGS=--release`` on 2026-12-24 (22:17 to 00:01 UTC).

That run signed off the released design and the derivative, with their own
checks and hand-off read-backs, and then stopped at the grade's partition:
``make signoff-fast`` did not write the grade's design descriptions
(``build/fast/brx_chain.json``, ``build/fast/design.json``) before its first
sign-off, so every check of ``brx_chain_fast`` that reads them failed as
unable to run. The working build had those files from earlier runs, which
hid the missing step. Commit 3afb33c makes ``signoff-fast`` write them
first; it changes the Makefile alone, and no input of the released design
or the derivative. We pulled it into the same clone and ran ``make
signoff-fast SIGNOFF_FLAGS=--release`` there (00:14 to 01:01 UTC, 47
minutes), on the build folder as the first run left it: the grade's
partition layout was already built and was not built again. So the first
run is not one uninterrupted ``make signoff`` from an empty folder; it is
that run up to the grade, and the grade's part of it from the fixed commit.
The second run above is one such run.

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

Every figure of every configuration equals that of the working build's runs
with ``--record`` to the last digit, so each record check passed against
``runs/signoff.csv``.

=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                 Partition   Base top    Changed     Derivative  Derivative  Grade       Grade
                                               top         partition   top         partition   top
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
setup, worst (SS)      +43.8 ps    +59.7 ps    +59.3 ps    +31.5 ps    +66.8 ps    +49.0 ps    +44.1 ps
hold, worst            +9.8 ps     +11.9 ps    +11.9 ps    +8.9 ps     +11.7 ps    +11.1 ps    +14.4 ps
static IR drop         0.28%       0.72%       0.72%       0.21%       0.75%       0.41%       0.85%
own-cell power, TT     14.72 mW    9.43 mW     9.44 mW     14.67 mW    9.24 mW     21.70 mW    12.42 mW
power, TT              14.72 mW    133.60 mW   133.61 mW   14.67 mW    133.18 mW   21.70 mW    180.46 mW
mutants, all, control  100%, 90%   93.3%, 95%  93.3%, 95%  100%, 90%   93.3%, 95%  93.3%, 85%  93.3%, 95%
mutants, second run    100%, 90%   93.3%, 95%  93.3%, 95%  100%, 90%   93.3%, 95%  100%, 85%   93.3%, 95%
wire                   115,058 um  444,504 um  446,553 um  120,217 um  315,856 um  126,859 um  504,792 um
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Coverage of lines and branches is 100% and 100% in every partition and 98.8%
and 98.7% at every top. The grade's limits are its own: +16 ps of setup kept
at SS, and aims of 20.2 mW (partition) and 13.0 mW (top) of own-cell power.
The grade's partition misses its power aim by 1.50 mW (7%); the top meets
its aim.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

In the same runs, ``make checks`` with each variant's files passed every
check, and the floorplan check failed at the expected verdict on each of the
four damaged inputs of the derivative and of the grade. ``make handoff``,
``handoff_tall`` and ``handoff_fast`` wrote their views, and every read-back
passed: 36 view and constraint read-backs a variant, and each partition's
view parasitics against its sign-off run at SS, TT and FF.

=========================================  ===================  ===================  ===================
Own check                                  Delivered block      Derivative           Speed grade
=========================================  ===================  ===================  ===================
flat func setup SS / hold FF               +32.5 / +11.9 ps     +31.1 / +8.9 ps      +44.0 / +12.5 ps
flat shift setup SS / hold FF              +252.2 / +11.9 ps    +505.3 / +8.9 ps     +247.2 / +12.5 ps
``core_clk`` skew, partition / flat SS     15.4 / 63.1 ps       29.2 / 35.7 ps       18.9 / 70.0 ps
``core_clk`` insertion, partition / flat   173.3 / 554.4 ps     199.2 / 466.9 ps     141.7 / 493.6 ps
hold buffers, partition / top              3.65% / 3.84%        3.32% / 3.16%        3.72% / 3.57%
SLVT, partition / top                      2.88% / 3.21%        4.27% / 2.84%        6.01% / 9.07%
partition utilization, channels            57.12%, 10.044 um    56.94%, 10.062 um    56.51%, 10.044 um
scan chains, longest                       151, 219             151, 227             169, 226
top global-route overflow (aim 19)         20 tracks            4 tracks             150 tracks
=========================================  ===================  ===================  ===================

The delivered block's figures are the changed top's, with its partition; its
flat functional setup rose from +18.5 ps (release 1.4) to +32.5 ps with the
fixed ``TX_SWAP`` select. The base top's global route overflows by 20 tracks
in this run, on the same layout as release 1.4 (every sign-off figure
equal), where the README gave 18 tracks; the README now gives this run's 20,
one over the aim of 19. Detailed routing finished without a violation on every
level.
