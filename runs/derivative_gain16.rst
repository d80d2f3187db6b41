Derivative with 16 PA gain states
=================================

The derivative lays out the delivered function with 128-word weight banks
and a 4-bit gain state at the released clocks, in the released row
(integration notes, *Derivative with 16 PA gain states*). Every run below
used the working build at eight threads, with the level tags
``chain_gain16`` and ``top_gain16``. Slacks are at SS and are the flow's own
unless a line names sign-off or our flat timing check.

Trial netlist
-------------

=======================  ==================  ==================
Synthesis                Partition           Top
=======================  ==================  ==================
cells, flip-flops        22,635, 6,797       15,537, 5,849
released / delivered     22,679, 6,770       15,682, 5,809
=======================  ==================  ==================

The added flip-flops are the widened gain and weight-address registers. Both
levels were placed on their first floorplans with scan flops, clock gates,
OCV and uncertainty in (ideal clocks):

=========  ===========  ==========  ================================================
Level      Placed       Hold        Worst setup path
           setup
=========  ===========  ==========  ================================================
partition  +21.8 ps     +8.7 ps     ``weight_read[122]`` to
                                    ``g_slice[1].u_slice.u_cmul.ii_low[26]``,
                                    922.3 ps of 944.1 (trial core of 2,448 sites)
top        +47.0 ps     +40.3 ps    TX FIFO read data (``u_tx.u_fifo.rdata[16]``)
                                    to ``u_termgen.square_i[30]``
=========  ===========  ==========  ================================================

Both were well inside the 5% of the period that a placed trial may miss, so
no RTL change was made for timing.

Floorplan and first clock tree
------------------------------

The partition's core is 2,421 sites by 220 rows (130.734 x 59.4 um, die
131.274 x 59.94 um), from the trial's 4,257.1 um2 of placed cells and taps
with the released growth of 5.8% at 58%. The block is 612.036 x 97.74 um,
with channels of 10.098 um and an M6 strap offset of 0.426 um, which the
power-grid stage measured on the partitions' middle row (``pdn: nearest VDD
strap +0.000 um off``). On the placed partition the floorplan check's
routed estimate was 57.9%; routed, it took 57.79%.

The first clock tree against the budget, at SS (clock tree stage of each
level on placement parasitics, and our clock check on sign-off's parasitics
of the final layouts):

==================================  ======  ==========  ========
Figure                              Budget  First tree  Final
==================================  ======  ==========  ========
block pin to the far partition pin  400 ps  300.5 ps    287.5 ps
partition insertion                 175 ps  190.3 ps    174.8 ps
flat insertion                      575 ps  about 491   484.6 ps
skew in a partition                 80 ps               21.8 ps
flat skew                           100 ps              52.9 ps
==================================  ======  ==========  ========

The pins of the four partitions came at 285.3 to 300.5 ps on the first tree
and 279.6 to 287.5 ps at the end. The partition keeps the released tree
settings, and on placement parasitics its tree reads about 15 ps over the
budget, which the routed and extracted layout does not.

First full pass
---------------

The partition's whole sign-off (``signoff run
signoff/brx_chain_gain16.toml``, out folder ``build/signoff/brx_chain_gain16``)
passed every layout check: slack (+47.0 ps setup at SS, +11.7 ps hold at
FF), drc, lvs, routing, electrical, clocks, corners and sdc.

The top's first layout read the kit's view of ``fakeregfile_128x64``. Its
router ended with markers at every bank's pin edge, and sign-off failed lvs
and routing there:

.. code-block:: text

   [WARNING DRT-9910] 1552 violations are left after 7 rounds; this layout does not close.
   FAIL  lvs          6 of 7 items passed
           fail shorts: 3 shorts: VDD to net4834 to net4842 to net4847, VSS to _0207_ ...
   FAIL  routing      4 of 19 items passed

The kit's view starts the bank's M4 supply rails 48 nm from its edge, 24 nm
from the signal pins, where the 64x64 view keeps 96 nm. M4's end-to-end
spacing is 40 nm and its spacing to wide metal 72 nm, so a wire that lands
on a pin beside a rail breaks a rule, and the router ran some of them into
the rails. The layout, the GDS merge and sign-off now read a copy with every
M4 rail held to x = 0.096 to 8.264 um (``flow/macro_lef.py``), and the top
was laid out again from its floorplan. The change to the layout scripts left
the partition byte for byte as before (same DEF and GDS checksums).

=================================  ===================  ====================
Top                                Kit's bank view      Copy of the view
=================================  ===================  ====================
router markers (shorts)            1,552 (183)          0
sign-off lvs, routing              3 shorts, 15 rules   PASS, PASS
final setup, hold (flow)           +51.3, +14.8 ps      +51.8, +13.6 ps
hold buffers                       2,182                2,208
flat func setup at SS              +46.9 ps             +46.9 ps
flat insertion, skew at SS         474.4, 53.4 ps       484.6, 52.9 ps
=================================  ===================  ====================

RTL freeze
~~~~~~~~~~

The derivative's RTL froze with this first full pass at commit d823fa7, the
patch in ``gain16/`` as applied after ``eco/``; the patch has not changed
since, and the outline goals of both levels (7,869 and 59,821 um2) were set
from this pass.

IR map
------

The cases of the derivative (``tests/cases/gain16``) were not yet written
when this pass was signed off, so the whole sign-off runs could not simulate
the workload and their power and ir checks stopped. The figures below come
from ``signoff run --only power,ir`` on the final layouts (out folders
``build/signoff/gain16_layout_chain_ir_provisional`` and
``build/signoff/gain16_layout_top_ir_provisional``), with a workload case that
the derivative's model wrote into ``build/top_gain16/provisional``. The
recorded whole sign-offs of both levels (below) ran on the committed cases
and read the same 0.25% and 0.61% (4.29 mV at the same bank pin), and the
same 14.92 and 9.78 mW.

==========  ======  =====  ===============================================
Level       Drop    Limit  Worst node
==========  ======  =====  ===============================================
partition   0.25%   1.0%   ``clkbuf_leaf_75_core_clk`` (95.3, 26.5 um),
                           1.78 mV on ``VSS`` and 1.63 mV on ``VDD``
top         0.61%   2.0%   ``VDD`` pin of ``u_wport2.g_slice[1]``
                           (399.6, 18.0 um), 4.29 mV; ``VSS`` 3.85 mV at
                           ``u_wport0.g_slice[1]``
==========  ======  =====  ===============================================

The banks' pins set the top's drop as in release 1.5, and at 4.5 mW a bank
it stays under a third of the top's share, so the band's grid was not
strengthened.

Closure by class
----------------

No scripted ECO was needed beyond the flow's own routed repair stages
(``14_eco`` and ``15_shift_eco``).

- Setup: +47.0 ps in the partition and +52.3 ps in the top at sign-off's SS,
  +46.9 ps flat, against the +20 ps kept.
- Hold: +11.7 ps in the partition (func FF), +6.3 ps in the top (shift FF),
  flat +11.7 ps in func and +2.5 ps in shift at FF. The flat shift figure is
  thin but met.
- Routing: the bank view above; the partition and the top end with no router
  marker, 3 and 11 tracks of global-route overflow.
- IR: no change.

Final figures
-------------

==========================================  ======================  ==========================
Figure                                      ``brx_chain_gain16``    ``brisling_rxic_gain16``
==========================================  ======================  ==========================
setup at SS, sign-off                       +47.0 ps                +52.3 ps
hold, sign-off                              +11.7 ps (func FF)      +6.3 ps (shift FF)
flat setup at SS, our check                                         +46.9 ps (func)
flat hold at FF, our check                                          +11.7 ps func, +2.5 shift
insertion at SS, our check                  174.8 ps                484.6 ps flat
skew at SS, our check                       21.8 ps                 52.9 ps flat
hold buffers                                1,888 (3.65%)           2,208 (4.47%)
SLVT                                        2.37%                   4.32%
utilization, channels                       57.79%                  10.098 um
scan chains, longest                        31, 220 flops           151, 226 flops
IR drop                                     0.25%                   0.61%
global-route overflow                       3 tracks                11 tracks (aim 19)
own-cell power at TT                        14.92 mW (aim 15.2)     9.78 mW (aim 9.7)
die                                         7,868.6 um2             59,820.4 um2
==========================================  ======================  ==========================

Our own checks (``make -k checks`` with the derivative's settings) passed:
flat timing in 9 sessions, clock insertion and skew at SS, TT and FF, clock
gating, hold-buffer area, SLVT, utilization and channels, scan chains and
scan shift (31 of 31 and 151 of 151 chains), and the four-state reset on the
RTL and on the netlists. The floorplan check of each level passed, and
``make check-floorplan-fault`` saw it fail on the slot, pin, mux and size
faults of the derivative's top. ``make handoff_gain16`` wrote both levels'
views and read all 40 back.

Power against release 1.5
-------------------------

``scripts/power_breakdown.py`` on the power checks above, against release
1.5's partition and changed top (``build/signoff/brx_chain`` and
``build/signoff/brisling_rxic_eco``), at TT on the workload:

=============================  =========  =======  =========  =======
Own cells (mW)                 Partition  1.5      Top        1.5
=============================  =========  =======  =========  =======
clock tree buffers             2.568      2.467    2.717      2.512
flops and latches              8.274      8.204    4.637      4.596
hold buffers                   0.172      0.167    0.157      0.125
repair and port buffers        0.577      0.507    1.413      1.302
synthesized and repair logic   3.263      3.306    0.770      0.821
ICGs                           0.065      0.065    0.086      0.082
total                          14.918     14.717   9.781      9.441
=============================  =========  =======  =========  =======

The partition meets its aim of 15.2 mW. The top misses its aim of 9.7 mW by
0.08 mW: its clock tree spans the wider block on SLVT buffers (+0.21 mW) and
its repair and hold buffers drive the longer band (+0.14 mW).

Sign-off with the cases
-----------------------

Once the derivative's cases had been written into the working tree, the
partition's whole sign-off ran again on the same layout (sign-off 2): 27
checks passed and only record failed, since ``runs/signoff.csv`` held no row
for the configuration yet.

With the cases committed (commit dfaec28) we ran ``make signoff-gain16
SIGNOFF_FLAGS=--record`` in the working build from an empty build folder on
2026-12-25 (07:25 to 08:12 UTC, 46 minutes, exit 0): both derivative levels
laid out again from synthesis, each signed off whole with ``--record``, the
partition's views written and read back, the floorplan fault check, the
hand-off views and our own checks. Every layout figure is the same as in the
first full pass above, to the last digit printed::

    SIGNOFF PASS brx_chain_gain16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS brisling_rxic_gain16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record is not applicable in a run that writes the record. The rows written
into ``runs/signoff.csv`` (16 for the partition, 16 for the top) are the
ones that a later run is held to within 2%. Both levels read setup +47.0 and
+52.3 ps at SS, hold +11.7 ps (func FF) and +6.3 ps (shift FF), power
14.92 mW and 154.73 mW (own cells 9.78 mW), IR 0.25% and 0.61%, bench 8, 20
and 6. The partition's mutant draw caught 30 of 30 and 18 of 20, the top's
28 of 30 and 19 of 20, with lines and branches at 100% and 98.8%/98.7%. The
floorplan check failed on each of the slot, pin, mux and size faults of the
derivative's top, and the hand-off read 36 views and constraints back with
the 4 hold-buffer lines. Our own checks passed as listed under Final
figures.

Not done or not passed
----------------------

- The first whole sign-offs of both levels failed design, bench, coverage,
  mutants, gatesim, power and ir, because ``tests/cases/gain16`` did not
  exist yet; the top also failed levels and goals for that reason.
- The cases of the second runs were not committed, so no run was recorded
  then, and record failed at both levels; the recorded run above followed.
- The released top's SRAM clock report prints ``registers 0.0 lead -424.1``
  for the history SRAM in this top as in the released one. The report
  (``report_sram_clocks`` in ``flow/common.tcl``) looks for flip-flops on the
  macro's own nets, and every pin of the history SRAM meets logic or a buffer
  first, so it finds none and prints 0.0 instead of saying so. The figure
  means nothing; the script is the released one and was left as it is.
