Spare cells
===========

Release 1.2 puts spare cells into both levels for metal-only ECOs
(*Brisling-RXIC integration notes*, Spare cells). This record gives what the
first layouts with them showed. The partition was laid out from its
synthesized netlist to GDS with ``make chain-final``, and its figures are set
against the base layout of the same commit without spares (commit 6ec338a,
built by the same flow). The top was not built by make, since its layout
reads the partition's views and those were not written again. Instead the
spares were inserted by ``flow/spares.tcl`` into a copy of the base top's
``6_global_place.odb`` in a scratch session, and the top's stages from the
stitch to the final database were run by hand on that copy, against the base
partition views, which have no spares. We call that the trial layout below.

Placement
---------

``flow/spares.tcl`` at the end of the global placement stage printed::

    spares: 24 clusters, 18 for reach and 6 by logic, 864 cells, 103.9 um2      (brx_chain)
    spares: 40 clusters, 29 for reach and 11 by logic, 1440 cells, 173.2 um2    (brisling_rxic)
    spares: clusters by region: south 32 west 5 east 3                         (brisling_rxic)

Legalization at detailed placement moved spares of the partition by at most
1.19 um (0.29 um on average). Later stages moved 259 of the 864 by at most
3.24 um in the partition and 64 of the 1,440 by at most 1.08 um at the top.
No spare changed its cell, lost a tie or gained a load at any stage.

``brx_chain_spares.png`` and ``brisling_rxic_spares.png`` show the placed
levels with the spares highlighted (``make runs/<level>_spares.png``, the top
from the trial layout).

Timing and area
---------------

Figures of the flow's own reports, in ps and um2. Cell area is every standard
cell with taps and without fill, spares included, and design area leaves the
spares out.

=================================  ===============  ===============
``brx_chain``                      without spares   with spares
=================================  ===============  ===============
placed setup WNS (SS)              +32.8            +34.0
placed hold WNS                    +19.9            +19.9
repair setup / hold WNS            +29.4 / +13.7    +32.3 / +13.6
global route setup / hold WNS      +17.5 / +13.2    +17.2 / +13.7
global route overflow (tracks)     1                1
final setup / hold WNS             +29.5 / +10.3    +37.5 / +13.7
final hold buffers                 2,153            2,102
final cell area                    4,464.4          4,556.8
final design area                  4,464.4          4,452.9
routed utilization, design         56.87%           56.73% (and 1.32% spares)
detailed route violations          0                0
=================================  ===============  ===============

=================================  ===============  ===============
``brisling_rxic``                  without spares   with spares (trial)
=================================  ===============  ===============
placed setup / hold WNS            +55.0 / +13.9    +51.9 / +29.3
placed design area                 3,887.8          3,972.6
global route setup / hold WNS      +43.4 / +16.1    +43.8 / -17.4
global route overflow (tracks)     67               86
final setup / hold WNS             +56.8 / +16.1    +74.1 / +13.5
final hold buffers                 2,145            1,912
final design area                  4,032.8          4,111.6
detailed route violations          0                0
=================================  ===============  ===============

In the partition the spares moved timing by a few ps either way, which is the
spread of the placer's and the repair's own choices. At the top the setup
repair at placement took another course, since its buffer-removal pass was
taken back where the base run kept it, and the design ended 78.8 um2 larger.
Its global route left hold misses up to 17.4 ps on the answer data of the
weight ports (``u_wport2.answer_data[16]`` to ``u_wport3.answer_data[16]``),
and the ECO stage on extracted wires repaired them, so the final hold is
+13.5 ps.

Checks
------

The floorplan check at the stitched placement (CI) and at detailed placement
of the partition passed every spare verdict, for example::

    PASS utilization placed 53.4%, routed estimate 55.0% (x1.03), window 54.0 to 62.0%, spares 103.9 um2 (1.32%) apart
    PASS spare_ties 0 faults
    PASS spare_marks dont_touch on gates, tie cells and tie nets, none on flops and clock gates: 0 faults
    PASS spare_scan 72 spare flops and clock gates, none on a chain:
    PASS spare_tiles 18 of 18 tiles hold a cluster, empty:
    PASS spare_reach farthest of 23762 placed cells 15.1 um from a cluster (input1228), reach 20.0 um, 0 cells outside the regions

At the top (trial) the same verdicts passed, with ``29 of 29 tiles`` and the
farthest of 22,838 placed cells 23.7 um from a cluster (154 cells in the
channels and the north strip left out). The 20 spare verdicts passed again
on every later stage database of both levels, up to the final one.

``make check-spares-fault`` failed the check as it should::

    spare fault: spare_c0_ao22_0/A1 untied
    FAIL spare_ties 1 faults {spare_c0_ao22_0/A1 open}
    spare fault: spare_c0_ao22_0 removed
    FAIL spare_count/ao22 383 AO22x1_ASAP7_75t_R, planned 384
    spare fault: cluster 0 moved by (95.634 39.42) um onto cluster 23
    FAIL spare_tiles 17 of 18 tiles hold a cluster, empty: core_0_0

The same check on the base top, which has no spares, failed its cluster,
count, tile and reach verdicts.

Other runs with spares, on the partition and on the trial top:

- CI's gate on the stitched placement passed, with no unconstrained
  endpoint in either mode.
- Equivalence of the stitched netlist with the RTL (``make ci-equiv``) was
  proved.
- Early sign-off on the stitched placement passed placement, constrained,
  exceptions and sdc at both levels.
- Sign-off with ``--only structure,equiv,rtl,placement,grid,routing,electrical,clocks,slack,constrained``
  on the final layout passed all ten (setup +39.2 ps, hold +12.2 ps).
- The own clock gating, scan, utilization, SLVT and hold-buffer scripts
  passed on the partition's final layout and the trial top, with 24 and 40
  spare clock gates and 272 spare flops counted apart. The clock check ran
  once (functional, SS) on the same pair and counted 272 spare clock pins
  apart. Its skew and insertion are not a measurement, because the trial
  top was balanced for the base partition.
- The scan check (``make check-scan``) shifted all 31 chains of the
  partition and all 151 of the block in simulation, and the reset check
  (``make check-reset``) found every control output known on the netlists,
  both with the final partition and the trial top.

Open
----

- Sign-off's record check will fail on the next whole run of each level,
  because its cell area now counts the spares (4,528.5 um2 in the partition
  against 4,436.14 in ``runs/signoff.csv``). The figures need a run with
  ``--record`` once the layouts with spares are signed off.
- The top has not been laid out by make with spares, nor against partition
  views with spares, and neither level has had a whole sign-off run with
  them. DRC, LVS, antenna, power, IR drop, gate-level simulation, crossings
  and the flat timing check were not run on layouts with spares.
- Every spare tie net carries 94 inputs. The layout tool's repair warns that
  these constants hold too many pins and leaves them, as the mark asks.
  Sign-off's electrical check sets no fanout limit and passed.
- At the routed top the floorplan check's channel rule fails on four cells
  (``_4464_``, ``_4690_``, ``_4916_``, ``_5142_``) from the shift repair on,
  in the base layout as in the trial one. The check runs at detailed
  placement, where it passes, so this is outside the spares.
