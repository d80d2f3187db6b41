Brisling-RXIC integration notes
===============================

Brisling-RXIC is a strip of 571.482 x 97.74 um that sits in the modem's
baseband row between the RX DFE to the north and the demodulator to the south.
It holds one top level (``brisling_rxic``) with nine SRAM macros and four
copies of the hardened chain partition (``brx_chain``). We hand over views of
both levels; the top's are those of the changed top, after the metal-only ECO
that added ``TX_SWAP`` (see Metal-only ECO). The ports and registers are described in *Brisling-RXIC
interface*, and the timing on the beat grid in *Brisling-RXIC specification*.

Every measured figure here comes from the release 1.3 run (run record
*Release 1.3*), which rebuilt both levels and the ECO from a clean checkout,
unless a section names another run. The partition, the base top and the
changed top are signed off there, and every own check passes.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, from the final layout and the parasitics that
sign-off extracted, and reads each one back before it lists them with their
checksums in ``build/handoff/views.sha256``. The block's views come from the
changed top (``build/top_eco``) and the parasitics of its own sign-off run. The partition's views are made
first, from a sign-off parasitics run on the routed partition, and the top's
layout starts only once they have been read back. The top is laid out and
signed off against them.

=================================  ===============================================================
File                               Contents
=================================  ===============================================================
``<level>.gds``                    the merged layout; the block's holds the four partitions
``<level>.lef``                    abstract: pins, obstructions on every layer, supply pins
``<level>_SS_func.lib`` (TT, FF)   timing view of ``func``, written with only that corner loaded
``<level>_SS_shift.lib`` (TT, FF)  timing view of ``shift``, with ``scan_en`` and ``scan_mode`` free
``<level>_SS.lib`` (TT, FF)        timing view of both modes, for tools that take one view
``<level>.v``                      final netlist
``<level>_SS.spef`` (TT, FF)       sign-off's parasitics of the level's own nets
``<level>_func.sdc``               constraints of the functional mode
``<level>_shift.sdc``              constraints of scan shift
``<level>_hold_buffers.rst``       hold-buffer area against the 8% budget, by stage and endpoint
=================================  ===============================================================

Each mode's view holds the arcs that the level's own timing in that mode
gives, and is read back against it at every port within 2 ps. The shift view
is written with ``scan_en`` and ``scan_mode`` free, so both have setup and
hold arcs like any input, although the constraints hold them constant. Its
arcs count from the pins that carry ``scan_clk`` in shift:

=================  =====================================================================
Level              Scan arcs against
=================  =====================================================================
``brx_chain``      ``rx_clk`` for ``scan_in[0]`` and ``scan_in[1]``, whose chains start
                   on the lane's flops; ``core_clk`` for the other ``scan_in`` bits
                   and every ``scan_out``; both pins for ``scan_en`` and ``scan_mode``
``brisling_rxic``  ``scan_clk`` for every port
=================  =====================================================================

The view of both modes is the functional view with every shift arc added that
it lacks. At the block every shift arc counts from ``scan_clk``, which no
functional arc does, so that view is exact in both modes. In the partition
both modes clock a data port from the same pin, and the view keeps the
functional arc there, which can differ from the shift one by a few ps (up to 8.4 ps
of setup at ``wrd_data[100]`` at SS, where the scan flop's setup depends on
``scan_en``). Its read-back in shift therefore compares the scan ports alone.
Use the mode's own view where a tool can take one per mode.

The constraints stand alone. They were written from a timing session on the
final layout, so a budget that counts from the mean clock arrival appears as
a plain ``set_input_delay`` or ``set_output_delay`` that refers to one named
register (see Port budgets). They source no script and name no path on our
machines.

The kit has no layout for the SRAM macros (``fakeram_256x64``,
``fakeregfile_64x64``), so their cells in the GDS are empty and are judged
at their pins.

Outline and pins
----------------

The block is 571.482 x 97.74 um and the partition 121.176 x 65.61 um. Both
LEFs obstruct every layer that their level uses over the whole outline, so
nothing may be routed across either of them. The derivative's outline is
given in Derivative for a taller row.

================  ============================================================  ========
Edge              Block ports                                                   Layers
================  ============================================================  ========
north             ``rx_data<c>``, ``rx_valid<c>``, ``rx_clk<c>``,               M5, M7
                  ``rx_rst_n<c>``, each group over its chain
south             ``res_data<c>``, ``res_valid<c>``, each group under its        M5, M7
                  chain
west              ``tx_data``, ``tx_valid``, ``tx_clk``, ``tx_rst_n``           M4, M6
east              APB, ``pclk``, ``core_clk``, ``core_rst_n``, scan             M4, M6
================  ============================================================  ========

The partition has its lane (``rx_*``) on the north edge and every other pin
on the south edge, all on M3.

The partitions stand in a row above a band of top logic, with 10.044 um
channels between them. Each is placed unrotated (R0) at these origins:

==============  ==============  ================
Instance        x (um)          y (um)
==============  ==============  ================
``u_chain0``    32.076          30.24
``u_chain1``    163.296         30.24
``u_chain2``    294.516         30.24
``u_chain3``    425.736         30.24
==============  ==============  ================

Power
-----

The block's supply pins are straps on M9 over its full height, 1.6 um wide,
53 for each net at a pitch of 10.8 um. Their left edges are at
x = 4.67 + 10.8 n um for ``VDD`` and x = 1.47 + 10.8 n um for ``VSS``
(n = 0 to 52). M8 and M9 inside the block carry power only. The partition's
supply pins are M5 straps, 0.12 um wide at a pitch of 5.4 um, which the
block's M6 straps meet.

The static IR-drop limit is 3% per rail, split between the levels because
their drops add: 2.0% inside a partition and 1.0% in the top. Sign-off read
0.28% in the partition and 0.72% in the changed top (*Release 1.3*). The drop from
the bumps to the block's M9 pins is the integrator's and comes on top of the
3%. Each 64x64 SRAM was taken at 2.0 mW and the 256x64 at 3.0 mW, which are
estimates.

Power recovery
--------------

Release 1.3 takes power out of the implementation at the same RTL, bench,
workload, periods, port budgets, spares and outline. Sign-off's figure is at
TT on the workload run; own-cell power is the total less the macros, which at
the top are the SRAMs and the four partitions. Release 1.2 read 15.10 mW in the
partition and 10.12 mW of own cells in the changed top (run record *Power
breakdown of release 1.2*).

The breakdown decides what is worth taking. In the partition the flops draw
8.25 mW (55%), almost all of it the internal power of the scan flops' clock
pins and of their outputs. Every flop outside the gated groups loads in every
cycle (specification, *Clock gating*), and the kit has no cheaper scan flop,
so the layout cannot move that share. The clock tree takes 2.58 mW, of which
about 1.1 mW is the flops' own pin load, and the logic, repair and hold
buffers take 4.27 mW. At the top the flops take 4.82 mW and the clock tree
3.17 mW. Placement repair sizes 1,624 of the top's flops up to ``SDFHx4``
for the long wires into the partitions and the weight banks, and after the
tree 544 are still ``SDFHx3`` or ``SDFHx4``. A large flop costs clock energy
in every cycle, and its clock pin load also calls for larger clock buffers.

Trials on the release 1.2 databases, four threads each, judged by the power
estimate of ``flow/power_estimate.tcl`` at global route (the sign-off
activity of release 1.2 on the trial's pins) or by sign-off's power check:

==============================================  ==========  ================  ======================================
Lever                                           Level       Estimated saving  Risk seen in the trial
==============================================  ==========  ================  ======================================
synthesis prices switching power                partition   0.38 mW (2.5%),   1.7% more cells; setup +23.7 ps at
(``-power 1``, register policy kept, so no                  sign-off check    global route against +17.2
inferred gates)
no ``SDFHx3`` or ``SDFHx4`` at the top; repair  top         0.75 mW (7.2%)    hold buffers 975 to 1,361 at global
buffers drive the long wires instead                                          route; setup +59.9 ps against +46.9
hold margin of the top's repair 10 to 5 ps      top         under 0.05 mW;    in a partition trial hold buffers
                                                            keeps the hold    fell from 2,098 to 1,538 and hold
                                                            buffers' area     slack from +13.7 to +6.8 ps
smaller cells at the tree's leaves (``BUFx4``)  partition   0.10 mW (0.7%)    insertion +19 ps, skew +6 ps: not
                                                                              taken, flat insertion would rise
smaller cells at the tree's leaves (``BUFx4``)  top         0.37 mW (3.6%)    setup +8.5 ps, 2,117 hold buffers:
                                                                              not taken
power recovery after repair (sizing and Vt      partition   none              flops sized up as much as logic
swaps into slack)                                                             sized down: not taken
==============================================  ==========  ================  ======================================

Leakage is 0.02 mW of the partition's 15.10 mW at TT (0.14%), so swapping
cells to a higher threshold after routing saves almost nothing at the corner
that sets the figure; the recovery after repair was tried for its sizing
and is in the table. The partition cannot give 10% by the implementation alone: the levers that
it leaves reach about 0.4 mW of the 4.3 mW that is not flops or their clock
pins. Its goal is 14.80 mW, 2.0% below release 1.2. The top's goal is 9.45 mW
of own cells for the base top and the changed top, 6.6% below release 1.2,
the trial's saving with a small reserve for the spread between layouts. Both
goals stand in each level's sign-off configuration (``own_power_mw``). The
margins kept are those of the job: setup at SS of at least +20 ps at each
level and flat, hold met with no more hold-buffer area than release 1.2
(4.02% in the partition, 3.80% at the top), utilization in its window, and
every target of the specification as before.

Release 1.3 met both goals: the partition draws 14.72 mW (2.5% below release
1.2) and the changed top's own cells 9.21 mW (9.0%), the base top's 9.20 mW.
The measured savings, the timing and clock figures before and after and the
trials that were not taken are in the run record *Power recovery*, and the
breakdown of the result in *Power breakdown of release 1.3*.

The first layouts of release 1.7's FIFO repair drew 14.95 mW in the
partition and 10.01 mW in the base top, both over their goals, and in both
the clock tree held the difference. The tree builder had filled most of the
partition's leaf clusters with only 5 to 20 registers (518 ``core_clk``
buffers), and at the top it had put ``BUFx12f`` on 232 leaves. The partition
now fills its leaf clusters up to 32 registers, and the top builds its
leaves on ``BUFx4`` and gives the slack beyond its repair target to area and
power, since it met setup by about 60 ps. Sign-off then read 14.48 mW and
9.12 mW, with the partition's tree at 2.03 mW against 2.49 mW and the top's
at 2.36 mW against 3.15 mW (run record *Release 1.7*, Power). Larger
clusters at the top spread its clock by 409 ps and doubled its hold
buffers, so the top keeps the builder's cluster size.

Derivative for a taller row
---------------------------

A second SoC places the same block in a baseband row that is 136.08 um tall
(504 rows of 0.27 um), in a slot at most 420 um wide. Its neighbours are as
before, with the RX DFE to the north, the demodulator to the south, the
transmit DFE to the west and the APB fabric to the east. The derivative keeps
the function, clocks, modes, ports, budgets and targets of the release, and
only the outline and what follows from it change. Its partition lays out the
released partition netlist. Its top lays out the delivered function (the RTL
with the ECO's patch applied to a copy, synthesized as for the ECO), so
``TX_SWAP`` and its selects are ordinary logic there and not an ECO.

Partition outline
~~~~~~~~~~~~~~~~~

The partition keeps its cells and its 58% utilization, so it keeps the area of
the released core (2,234 sites by 241 rows, 120.636 x 65.07 um, 7,849.8 um2)
and only its shape follows the row. We take 364 rows (98.28 um) and the widest
core whose die, with 0.27 um on each side, stays within the goal of 7,951 um2:

================  ================  ==========  ================  ==========
Core              Core (um)         Core (um2)  Die (um)          Die (um2)
================  ================  ==========  ================  ==========
1,479 x 364 rows  79.866 x 98.28    7,849.2     80.406 x 98.82    7,945.7
1,480 x 364 rows  79.920 x 98.28    7,854.5     80.460 x 98.82    7,951.06
================  ================  ==========  ================  ==========

One more site column already fails the goal, so the partition has 1,479
sites. It holds the same cells at the same utilization as the released one.

Block outline
~~~~~~~~~~~~~

The block's width is built up as released, from the die's west edge:

=====================================================  ==========
Part                                                   Width (um)
=====================================================  ==========
west column (history SRAM, TX intake, term generator)  32.076
four partitions of 80.406 um                           321.624
three channels of 10.062 um                            30.186
east column (APB, clocks, resets, scan)                25.056
die                                                    408.942
=====================================================  ==========

The core is the die less 0.27 um on each side, 408.402 um or 7,563 sites, by
502 rows (135.54 um), so the die is 408.942 x 136.08 um, about 3.0:1 and
55,649 um2. The east column comes out at 25.056 um to the die edge, about
0.5 um wider than the released 24.57 um, because the core is set at 7,563
sites.

The channels are 18 nm wider than the released 10.044 um. The macro placer
puts a partition's pins on the 36 nm track grid of M3, and a partition pitch
of 80.406 + 10.044 = 90.45 um is not a multiple of 36 nm, so in the first
floorplan it moved every other partition 18 nm east and the floorplan check
failed their slots. With channels of 10.062 um the pitch is 90.468 um, on the
grid, and every partition stands where the settings put it. The channels stay
well within the 12 um limit.

The partitions stand above the band at y = 36.18 um, so their top edge is at
135.00 um and three rows of the core (0.81 um) stay free above them. The band
under them is about 36 um tall instead of about 30 um. Each chain's share of
the band is 90.47 um wide instead of 131.22 um,
so the band under a chain loses about 17% of its area. The weight banks stay
under their chain with their pin edges facing each other.

Each partition is placed unrotated (R0) at x = 32.076 + 90.468 n um, where
90.468 um is a partition and a channel:

==============  ==============  ================
Instance        x (um)          y (um)
==============  ==============  ================
``u_chain0``    32.076          36.18
``u_chain1``    122.544         36.18
``u_chain2``    213.012         36.18
``u_chain3``    303.480         36.18
==============  ==============  ================

Pins
~~~~

The block keeps the pin sides, layers and groups of Outline and pins. Each
lane group stands over its chain and each residual group under it, so the
groups of neighbouring chains are 90.5 um apart instead of 131.2 um.

The partition keeps its lane on the north edge and its other 491 signal pins
on the south edge, with ``core_clk`` in the middle of that edge, all on M3.
At two tracks a pin (0.072 um) the south edge has 1,116 slots, and the
south pins take about 44% of them. The weight-port group (``wrd_*`` and
``wwr_*``, 284 pins) has the middle 36% of the edge, over the gap between the
weight banks, and takes 71% of its share.

Power grid
~~~~~~~~~~

The block's M9 supply pins keep their width and their pitch of 10.8 um, so
the narrower block has 38 of them a net, placed as in Power with n = 0 to
37. The partition's M5 supply pins keep their pitch of 5.4 um, which
gives 15 a net instead of 22. The partition draws the same current, so each
pin carries about 1.5 times its released current.

The partition's own sign-off feeds its current in over the whole length of
its M5 pins, but the top's sign-off feeds it in at the middle of each pin. The
top's M6 VDD strap is therefore centred on the partitions' middle row of M5
pins. In release 1.3 the strap's offset was a setting. The power-grid stage
now derives it from the partitions' placement and their LEF. With no offset
the grid tool centres the first M6 strap (VSS) on the core's lower edge, and
the first VDD strap lies one width and one spacing higher, so::

   offset = (middle - core_y - width - spacing) mod pitch

with a strap width of 0.288 um, a spacing of 0.096 um and a pitch of 5.4 um.
For example, the released partition's M5 VDD pins run from 0.261 to
65.363 um in its LEF, so their middle is 32.812 um above its origin and
63.052 um above the block's. With the core's lower edge at 0.27 um,
(63.052 - 0.27 - 0.288 - 0.096) mod 5.4 = 2.998 um, the released setting
exactly. After building the grid the stage measures the VDD straps that
cross the partitions and fails if the nearest one misses the middle row by
more than 5 nm. The released offset would miss the derivative's middle row
by about 1 um, which by estimate puts about 0.8% of the top's 1.0% on the
partition pins.

Clock
~~~~~

``core_clk`` enters at the middle of the east edge and runs west on the M6
trunk as released, to each partition's clock pin in the middle of its south
edge. The far pin (``u_chain0``) is about 368 um from the block pin, against
497 um in the release. In release 1.3 the top took about 372 ps of the
595 ps to the partition pins at SS and the partition 173 ps, so the flat
budget binds before the partition's own 350 ps. A partition tree that grew
toward 350 ps would take the flat insertion to about 720 ps. The partition's
tree, now taller and narrower, is therefore held near its released 173 ps
and at most about 200 ps at SS until the derivative's trunk is measured. The
clock check (Clock insertion) runs on the derivative in ``make signoff`` and
judges the partition and flat insertion at SS, TT and FF against 350 and
595 ps.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan keeps ``KP`` and ``KT``, so the block has 151 chains as released, of at
most 250 flops each. The chains are stitched by placement again on the new
outline, and the ``TX_SWAP`` register joins one of the top's chains. The
spare cells keep their mix and their tile plan (Spare cells), spread over the
new outline.

In the derivative's top the band is 36 um tall, so its tiles come out in two
rows, and the strip of rows between the history SRAM's halo and the core's
west edge (0.86 um wide) lay 34.4 um from the nearest cluster, beyond the
reach of 30 um, once a repair buffer was placed there. The derivative drops
row pieces narrower than a cluster (4.32 um) when the rows are cut around the
macros, so nothing is placed in that strip. The released top keeps its rows:
dropping them there as well gave its ``core_clk`` tree 292 buffers instead of
231 and about 0.5 mW more clock power by the stage estimate, for no gain.

Test clock muxes
~~~~~~~~~~~~~~~~

The top's lane test clock muxes stand in the channels, each beside the
partition whose lane clock it selects, with the last lane's mux in the
channel west of its partition. Release 1.3's clock script wrote the channel's
index into the setting that holds the channel's width, so the ``rx_clk1`` mux
was first placed inside ``u_chain1`` and only legalization moved it. The
index now has a name of its own, and the muxes are placed ahead of the
detailed placement, 2 um under the partitions' top edge, so that the
floorplan check sees them where the tree builder starts. This moves the
released top's muxes as well, so release 1.4 lays out and signs off the
released top and its ECO again.

Partition power
~~~~~~~~~~~~~~~

With the released settings the derivative's partition drew 14.92 mW at TT,
against the goal of 14.80 mW that it shares with the released partition. The
taller core lengthens the wires to the south pins (sign-off read 119,176 um
of wire against 115,058 um), and the repair and port buffers, the hold
buffers and the logic all drew a little more. Its top takes about 100 ps less
than the released one to the partition pins, so its partition can give up a
little insertion. The derivative builds its leaf clusters on ``BUFx4`` and
keeps a hold margin of 5 ps as the top does, which brought it to 14.67 mW at
a mean ``core_clk`` arrival of 172.5 ps at SS, with hold at +8.9 ps. A hold
margin of 5 ps alone gave 14.83 mW.

Building a variant
~~~~~~~~~~~~~~~~~~

The build selects a variant by a level tag, ``chain`` and ``top`` for the
released design and ``chain_tall`` and ``top_tall`` for the derivative (for
example ``make chain_tall-place`` or ``make top_tall-final``), and
``chain_fast`` and ``top_fast`` for the speed grade. The tag selects
everything that differs, the netlist and constraints included:

==============  ================================  ====================  ==================================  ======================
Tag             Settings                          Build folder          Partition views that the top reads  Sign-off configuration
==============  ================================  ====================  ==================================  ======================
``chain``       ``flow/chain/settings.tcl``       ``build/chain``                                           ``brx_chain``
``top``         ``flow/top/settings.tcl``         ``build/top``         ``build/handoff/brx_chain``         ``brisling_rxic``
``chain_tall``  ``flow/chain/settings_tall.tcl``  ``build/chain_tall``                                      ``brx_chain_tall``
``top_tall``    ``flow/top/settings_tall.tcl``    ``build/top_tall``    ``build/handoff_tall/brx_chain``    ``brisling_rxic_tall``
``chain_fast``  ``flow/chain/settings_fast.tcl``  ``build/chain_fast``                                      ``brx_chain_fast``
``top_fast``    ``flow/top/settings_fast.tcl``    ``build/top_fast``    ``build/handoff_fast/brx_chain``    ``brisling_rxic_fast``
==============  ================================  ====================  ==================================  ======================

The released views are handed off in ``build/handoff`` and the derivative's
in ``build/handoff_tall``. A derivative's settings file reads the released one
and overrides the outline, and every stage's stamp holds both, so a change to
either rebuilds that stage. One ``make signoff`` builds and signs off the
released design and then the derivative. The module, the partition's LEF
macro and its Liberty cell keep the name ``brx_chain`` in both, because the
top netlist instantiates that name, so only the folder tells the two
partitions' views apart.

Measured figures of the derivative are in the run record *Derivative for a
taller row*.

Speed grade at 1,228.8 MHz
--------------------------

A faster modem runs its lanes at 153.6 Msps and its sample-rate PLL at
1,228.8 MHz, and places the block in the released row (97.74 um tall) with
the same neighbours on the same sides. The speed grade is the delivered
function (the RTL with the ECO's patch) pipelined deeper by one more patch,
``fast/pipeline.patch``, which make applies to a copy after the ECO's. Its
clocks, port budgets and event offsets are in *Brisling-RXIC
specification*, Speed grade at 1,228.8 MHz, and its ports in *Brisling-RXIC
interface*. The function, the memories and every target of the release
stay as they are. The differences a user of the block sees are these:

====================================  ==============================  ==============================
Item                                  Released                        Speed grade
====================================  ==============================  ==============================
``core_clk``                          983.04 MHz (1.01725 ns)         1,228.8 MHz (0.813802 ns)
``rx_clk<c>``, ``tx_clk``             122.88 MHz (8.138 ns)           153.6 MHz (6.510417 ns)
RX input budget                       3.3 ns                          2.7 ns
residual output budget                460 ps                          370 ps
TX input budget                       4.1 ns                          3.3 ns
``weight_loop_cycles``                20                              23 (limit 24)
``rx_to_residual_cycles``             6                               6 (limit 20)
history range                         256 samples, 2.08 us            256 samples, 1.67 us
``scan_in``, ``scan_out``             151 bits                        169 bits
block outline                         571.482 x 97.74 um              650.538 x 97.74 um
partition outline                     121.176 x 65.61 um              140.94 x 65.61 um
====================================  ==============================  ==============================

An SoC that needs 2.08 us of alignment between a chain's RX sample and the
TX sample at 153.6 Msps needs 320 words of history, which this grade does
not have.

Partition outline
~~~~~~~~~~~~~~~~~

The grade's partition holds 7,890 flip-flops against 6,770 and 26,494 cells
against 22,679 at synthesis, 11% more area than the delivered function
synthesized at the same clock (4,167.6 against 3,747.6 um2). It keeps the
released height (241 rows, 65.61 um die) and its 58% routed utilization.
On a trial core of 2,600 sites its stitched and repaired placement took
4,995.3 um2 (54.7%). On the trial layout of the delivered function at the
grade's clock the cells grew by 5.8% from placement to routing, so the core
needs 4,995.3 x 1.058 / 0.58 / 65.07 = 140.0 um and keeps 2,600 sites
(140.4 um). The die is 140.94 x 65.61 um (9,247 um2). After the first full
pass the routed cells and taps took 56.51% of it, within the accepted 54 to
62%, so the width stands and is the grade's outline goal (at most 9,248 um2,
and 63,584 um2 for the block).

Block outline
~~~~~~~~~~~~~

The block keeps its height, its columns, its band and the weight banks under
their chain, and its width follows the partitions:

=====================================================  ==========
Part                                                   Width (um)
=====================================================  ==========
west column (history SRAM, TX intake, term generator)  32.076
four partitions of 140.94 um                           563.760
three channels of 10.044 um                            30.132
east column (APB, clocks, resets, scan)                24.570
die                                                    650.538
=====================================================  ==========

The macro placer puts a partition's pins on the 36 nm grid of M3 and the
core's sites are 54 nm wide, so the partition pitch must be a multiple of
108 nm. The settings take the smallest channel above 10 um that gives one
(10.044 um, a pitch of 150.984 um), and with the released partition the same
rule gives the released channel and core exactly. The core is 12,037 sites by
360 rows, so the die is 650.538 x 97.74 um. The partitions stand at
x = 32.076, 183.060, 334.044 and 485.028 um, y = 30.24 um. The block is
about 5 um wider than the plan's 645 um, since the partition holds about 230
more flip-flops than planned (mostly the multiply's nibble-product stage);
the clock budget below holds at this width, so the partition was not capped.

Pins, power and scan
~~~~~~~~~~~~~~~~~~~~

Pins keep their sides, layers and groups; each lane and residual group
follows its chain. The block's M9 supply straps keep their width and pitch of 10.8 um, and the M6 offset is derived from the partitions' row as in
Derivative for a taller row, which gives the released 2.998 um since the
partitions keep their height and row. The static IR drop shares 1.0% in the
partition and 2.0% in the top in this grade, with each 64x64 SRAM taken at
2.5 mW and the 256x64 at 3.75 mW (the estimates scaled by the access rate).
Sign-off read 0.41% in the partition and 0.85% in the top (run record
*Speed grade at 1,228.8 MHz*), so the grid stays as released.

Scan has ``KP`` = 35 and ``KT`` = 29, 169 chains of at most 226 flops,
stitched by placement inside each level. The spare cells keep their mix and
tile plan. In functional mode the block's scan outputs must settle 100 ps
before the end of the period. The top carries the west partition's scan
outputs about 600 um to the east edge, about 330 ps of repeated wire, so the
grade's partition keeps its own scan outputs to 450 ps before the end of the
period instead of 100 ps.

Clock
~~~~~

``core_clk`` enters at the middle of the east edge as released, and the far
partition's pin is about 550 um from it. At the released trunk speed and
partition tree the flat insertion would come to 595 to 610 ps, so the grade
budgets about 420 ps in the top to the far partition's pin and about 165 ps
in the partition at SS. Three changes, each a setting of the grade only, bring
it well under that:

- SLVT clock buffers in both levels, about 5 to 6 ps faster a level. They
  are a few hundred cells against the SLVT limit of 25% of each level's cells.
- In the partition, leaf clusters of up to 64 registers on ``BUFx16f``, which
  take one level off the deepest branch.
- In the top, the tree builder's root buffer on the ``core_clk`` port net,
  ahead of the port buffer and the test clock mux, is taken out again (about
  20 ps).

Our clock check on the grade's final layouts (sign-off's parasitics of both
levels, SS; run record *Speed grade at 1,228.8 MHz*, final figures) reads:

============================================  ==============  ==============
Figure                                        Released, 1.4   Grade
============================================  ==============  ==============
latest partition pin (``u_chain3`` here)      about 381 ps    325.0 ps
insertion in a partition                      173.3 ps        141.7 ps
flat insertion                                554.5 ps        493.6 ps
skew in a partition                           15.4 ps         18.9 ps
flat skew                                     63.1 ps         70.0 ps
============================================  ==============  ==============

The flat skew is nearer its limit of 100 ps than in the released block,
because the wider block spreads the top's own registers (362 to 494 ps).

In shift mode every tree hangs below ``scan_clk`` through its test clock
mux, and the top delays ``scan_clk`` on its way to the smaller trees' muxes
until their registers meet the core's (*Clock insertion*). The grade counts
the registers behind clock gates in that balance, not the gates, and
launches the ``tx_clk`` tree's registers about 110 ps (three delay buffers)
after the core's at SS. The TX tree and the core tree share only the
``scan_clk`` port, so the 5% derates set their registers about 60 ps apart
at FF even with equal mean arrivals; launched late, the TX FIFO's entries
need no hold buffer on the core's read data, whose functional path has
44 ps to spare at SS, and the hold buffers go to the core-to-TX crossings,
which are asynchronous in functional mode. The test controller sees no
difference: the shift procedure and the ``scan_clk`` rate are as released.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade's level tags are ``chain_fast`` and ``top_fast`` (for example
``make chain_fast-place`` or ``make top_fast-final``), with settings in
``flow/<level>/settings_fast.tcl``, build folders ``build/chain_fast`` and
``build/top_fast``, views in ``build/handoff_fast`` and the configurations
``brx_chain_fast`` and ``brisling_rxic_fast``. The patched copy is made in
``build/fast/src`` (``make fast-src``) and synthesized into
``build/fast/synth_chain`` and ``build/fast/synth_top``. Its constraints are
``constraints/brx_chain_fast.sdc`` and ``constraints/brisling_rxic_fast.sdc``.
``make signoff`` builds and signs off the released design, the derivative and
the grade in turn.


Derivative with 16 PA gain states
---------------------------------

A handset with a finer PA gain ladder needs weights for 16 PA gain states
instead of 8. The derivative is the delivered block with weight banks of 128
words (``fakeregfile_128x64``, 8.36 x 33.6 um) and a 4-bit gain state, at the
released clocks, in the released row (97.74 um tall) and with the same
neighbours on the same sides. Its function, registers and bank clear are
given in *Brisling-RXIC specification* and its ports in *Brisling-RXIC
interface*, each in its section of the same name. Note that the bank clear
takes 128 core cycles, so a register access that software times to the end of
the released clear completes about 65 ns later than on the delivered block,
and one issued 80 ns after the core reset about 40 ns later.

Outline
~~~~~~~

The banks stand at y = 1.08 um, upright under their chain with their pin
edges facing each other, and the register row above them is kept as
released. The band therefore grows from 112 to 133 rows (35.91 um), and with
the released 1.89 um above the partitions the partition's die is 222 rows
(59.94 um) and its core 220 rows (59.4 um), against 243 and 241 rows
released. The partition holds 6,797 flip-flops against 6,770, so it keeps
about the released area and grows wider.

The width came from the first scan-inserted placement of the derivative's
netlist on a trial core of 2,448 sites, where the placed cells and taps took
4,257.1 um2 (54.2%, spares apart). The released partition's cells grew by
5.8% from placement to routing in this flow (4,237.4 to 4,483.1 um2), so the
core needs 4,257.1 x 1.058 / 0.58 / 59.4 = 130.73 um, 2,421 sites
(130.734 um). After the first full pass the routed cells and taps took
4,487.7 um2, 57.79% of the core, within the accepted 54 to 62%, so the width
stands. It is also the outline goal of both levels at the RTL freeze:

=====================================================  ==========
Part                                                   Width (um)
=====================================================  ==========
west column (history SRAM, TX intake, term generator)  32.076
four partitions of 131.274 um                          525.096
three channels of 10.098 um                            30.294
east column (APB, clocks, resets, scan)                24.570
die                                                    612.036
=====================================================  ==========

The partition's die is 131.274 x 59.94 um (7,868.6 um2, goal at most
7,869 um2) and the block's 612.036 x 97.74 um (59,820.4 um2, goal at most
59,821 um2), on a core of 11,324 sites by 360 rows. The channel is the
smallest above 10 um that puts the partition pitch on the 108 nm grid (Speed
grade at 1,228.8 MHz), which gives 141.372 um. The partitions stand
unrotated at x = 32.076, 173.448, 314.820 and 456.192 um, y = 35.91 um.

Pins, power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins keep their sides, layers and groups. The lane pins stand north over
their chain, the other partition pins south on M3 with ``core_clk`` in the
middle of the south edge, which is 10 um longer than released. The
partition's M5 VDD pins run from 0.261 to 59.679 um in its LEF, so their
middle row is 29.97 um above its origin and 65.88 um above the block's. As in
Derivative for a taller row, the top's M6 offset is then
(65.88 - 0.27 - 0.288 - 0.096) mod 5.4 = 0.426 um, and the power-grid stage
measured its nearest VDD strap on that row.

The kit's view of ``fakeregfile_128x64`` starts its M4 supply rails 48 nm
from the macro's edge, 24 nm from the signal pins on that edge, where the
64x64 view keeps 96 nm. That is closer than M4's end-to-end spacing (40 nm)
and its spacing to wide metal (72 nm), so no wire can land on a pin that
faces a rail. On the kit's view the router left 1,552 markers at the banks'
pin edges, among them 183 shorts to the rails, and sign-off's LVS found
three groups of nets shorted to ``VDD`` or ``VSS``. The layout therefore
reads a copy of the view with every M4 rail held to x = 0.096 to 8.264 um,
as in the 64x64 view (``flow/macro_lef.py``, written into
``build/macros_gain16``). The kit has no layout for the macro, so the GDS
merge and sign-off read the same copy. The pins, sizes, obstructions and
timing are the kit's. On the copy the router ends with no marker.

The static IR drop is shared as 1.0% in the partition and 2.0% in the top,
with each 128x64 bank taken at 4.5 mW and the history at 3.0 mW (the band
draws 39 mW of SRAM power instead of 19 mW). The figures below are from
sign-off's power and ir checks on the final layouts of the first full pass,
with the derivative's workload case (run record *Derivative with 16 PA gain
states*, IR map):

==========  ======  =====  ==================================================
Level       Drop    Limit  Worst place
==========  ======  =====  ==================================================
partition   0.25%   1.0%   a clock leaf buffer mid-core (x = 95.3 um,
                           y = 26.5 um)
top         0.61%   2.0%   ``VDD`` pins of bank ``u_wport2.g_slice[1]``
                           (x = 399.6 um, y = 18.0 um)
==========  ======  =====  ==================================================

As in release 1.5 the banks' supply pins set the top's worst drop, and the
deeper banks' current leaves it well inside the top's 2.0% (``VSS`` reads
0.55% at bank ``u_wport0.g_slice[1]``). The band's grid therefore stays as
released, with each SRAM's own M6 straps at 4.5 um over the taller macros.
Both figures were read first on a workload case that the derivative's model
wrote for the pass, and again by each level's whole sign-off on the
derivative's cases, with the same result.

Clock
~~~~~

The far partition pin is about 40 um further from the block pin than
released. The top takes the grade's trunk settings (SLVT clock buffers, no
root buffer on the ``core_clk`` port net) and the partition keeps the
released tree settings. The budget at SS is about 400 ps from the block pin
to the latest partition pin and about 175 ps in the partition, at least
20 ps under 595 ps flat:

=================================  ==========  ========  ======
Figure at SS                       First tree  Final     Budget
=================================  ==========  ========  ======
latest partition pin (u_chain0)    300.5 ps    287.5 ps  400 ps
insertion in a partition           190.3 ps    174.8 ps  175 ps
flat insertion                     about 491   484.6 ps  575 ps
skew in a partition                            21.8 ps   80 ps
flat skew                                      52.9 ps   100 ps
=================================  ==========  ========  ======

The first tree's figures come from the clock tree stage of each level, on
placement parasitics, so its flat figure is their sum. The final ones are our
clock check's on sign-off's parasitics of both levels. The partition's tree
reads about 15 ps more on placement parasitics than once routed and
extracted, and ends at the budget of 175 ps. At TT the flat insertion is
379.0 ps and at FF 324.9 ps.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan keeps ``KP`` = 31 and ``KT`` = 27, so the block has 151 chains, stitched
by placement inside each level. The partition's chains hold 191 to 220 flops
and the block's 191 to 226, against the limit of 250. The spare cells keep
their mix and tile plan over the new outline:

=================  =====================  ========  ======  ==========  ===========
Level              Tiles with a cluster   Clusters  Cells   Area (um2)  Reach (um)
=================  =====================  ========  ======  ==========  ===========
``brx_chain``      21                     24        864     103.9       13.6 of 20
``brisling_rxic``  28                     40        1,440   173.2       25.2 of 30
=================  =====================  ========  ======  ==========  ===========

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The level tags are ``chain_gain16`` and ``top_gain16``, with settings in
``flow/<level>/settings_gain16.tcl``, build folders ``build/chain_gain16`` and
``build/top_gain16``, views in ``build/handoff_gain16`` and the
configurations ``brx_chain_gain16`` and ``brisling_rxic_gain16``. The patched
copy is made in ``build/gain16/src`` (``make gain16-src``) and synthesized
into ``build/gain16/synth_chain`` and ``build/gain16/synth_top``. ``make
signoff`` builds and signs off the derivative after the grade.

Clocks
------

All functional clocks are asynchronous to each other. Setup uncertainty is 3%
of each period and hold uncertainty 8 ps.

==============  ================================  ==========  =================================================
Clock           Source, pin                       Period      Measured in the release run
==============  ================================  ==========  =================================================
``core_clk``    sample-rate PLL, east             1.01725 ns  insertion from the block pin 544.8 ps at SS
                                                              (418.6 at TT, 348.4 at FF), skew 63.9 ps over
                                                              the block; inside a partition 170.5 to
                                                              173.1 ps of insertion and 15.4 ps of skew
``rx_clk<c>``   lane receiver c, north            8.138 ns    see Clock insertion
``tx_clk``      transmit DFE, west                8.138 ns    see Clock insertion
``pclk``        APB fabric, east                  10 ns       see Clock insertion
``scan_clk``    test controller, east             10 ns       see Clock insertion
==============  ================================  ==========  =================================================

The ``core_clk`` figures are from the clock check of the release run, against limits of 595 ps of insertion and 100 ps of skew from the
block pin, and 350 ps and 80 ps inside a partition. Skew there is the spread
of the late clock arrivals over the ``core_clk`` registers. The weight macros'
clock pins are left out, because they are taken about 60 ps early on purpose.

The lane clocks ``rx_clk<c>`` and the TX clock ``tx_clk`` are nominally
``core_clk / 8``, and each must stay within 3% of ``core_clk / 8``. At that
offset every FIFO holds 8 entries or fewer, and its write side never sees the
11 entries at which it would stop. A lane that runs fast makes its FIFO
discard entries (``rx_over``), and one that runs slow makes it refill with
invalid frames (``rx_under``). Each sets a sticky status bit, and no sample is
repeated.

Modes
-----

The block has two modes, and a constraint file for each:

- ``func``: ``scan_mode``, ``scan_en``, ``scan_clk`` and every ``scan_in``
  bit must be held at 0. The constraints assume this by case analysis.
- ``shift``: ``scan_mode`` and ``scan_en`` are 1. A test clock mux at each
  clock's entry in the top passes ``scan_clk`` in place of every functional
  clock, and every synchronized reset is held inactive. The functional clock
  ports are not timed in this mode, and ``scan_mode`` is static.

No capture mode is constrained or signed off.

Clock insertion
---------------

Each clock reaches its registers through its own tree from its block pin, and
in ``shift`` every tree hangs below ``scan_clk``. Our clock check
(``make check-clock``) times the block flat, with both netlists and each
partition copy's parasitics, once for each mode at SS, TT and FF. In
``shift`` it holds ``scan_en`` at 1, as sign-off does.

The sinks of a clock are the clock pins of the flip-flops that it reaches.
Macro clock pins and lockup latches are counted apart. All figures are
arrivals of the rising edge at the clock pins. The earliest arrival takes the
early derate (0.95), and the latest arrival and the spread take the late
derate (1.05). Insertion is the latest arrival less the arrival at the block
pin, which is 0 here because the constraints give no clock a source latency.
The spread is the range of the late arrivals over the sinks. For
``core_clk`` this is the skew that *Brisling-RXIC specification*, Targets
limits to 100 ps, with 595 ps of insertion. The other clocks have no limit,
and their spread is given for information.

The figures come from the clock check of the changed top in the release 1.3
run, on sign-off's parasitics of the partition and of the changed top. The
ECO's register is one more ``core_clk`` sink than the base has. The
check fails on the ``core_clk`` limits, and also where a clock reaches no
flip-flop, a register is reached by none of the mode's clocks, a driver on a
clock network has no parasitics, or an input is missing.

Functional mode:

============  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
\                            Earliest (ps)        Insertion (ps)       Spread (ps)
---------------------------  -------------------  -------------------  -------------------
Clock         Pin    Sinks   SS     TT     FF     SS     TT     FF     SS     TT     FF
============  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
``core_clk``  east   31,340  407.8  312.6  258.9  544.8  418.6  348.4  63.9   51.3   46.3
``rx_clk0``   north  293     230.4  176.6  146.5  282.2  215.9  178.9  6.6    6.0    6.2
``rx_clk1``   north  293     249.1  188.9  155.3  302.7  229.4  188.6  6.6    6.0    6.2
``rx_clk2``   north  293     282.5  218.1  181.5  339.9  262.0  217.9  6.6    6.0    6.3
``rx_clk3``   north  293     192.1  143.8  117.2  238.8  179.0  145.9  6.6    6.1    6.3
``tx_clk``    west   285     206.7  153.8  124.8  290.0  224.3  187.1  36.6   36.7   36.2
``pclk``      east   92      170.4  130.5  108.0  209.8  160.6  133.4  5.0    4.8    4.7
============  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

Inside a partition, ``core_clk`` reaches 6,477 flip-flops with 170.5 to
173.1 ps of insertion from the partition's pin at SS (128.0 to 130.0 ps at
TT, 104.0 to 105.8 ps at FF), against 350 ps. Its skew there is 15.4, 11.9
and 11.2 ps, against 80 ps.

Each lane clock ``rx_clk<c>`` reaches the 293 flip-flops of ``u_chain<c>``
and none in the top. Of its insertion, 104.4 to 105.4 ps at SS (78.8 to
79.9 ps at TT, 64.5 to 65.4 ps at FF) lies inside the partition behind its
``rx_clk`` pin. The rest is the top's test mux and wire from the north pin,
which bring the edge to the partition's pin at 133.5 to 234.7 ps at SS,
depending on the chain.

Shift mode:

============  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
\                            Earliest (ps)        Insertion (ps)       Spread (ps)
---------------------------  -------------------  -------------------  -------------------
Clock         Pin    Sinks   SS     TT     FF     SS     TT     FF     SS     TT     FF
============  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
``scan_clk``  east   32,889  681.0  490.4  374.9  881.7  655.5  523.7  82.8   84.3   89.1
============  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

``scan_clk`` reaches every register of the block, through the test mux of
each functional clock, and enters each partition at both of its clock pins.
Its spread comes from the functional trees below it. Sign-off's timing of
the changed top gives 780.8 ps for ``scan_clk`` at SS, a statistic of its own that
lies between our earliest and latest arrival.

The macros' clock pins arrive as below (earliest to latest). The weight
banks are taken early on purpose, so the ``core_clk`` skew leaves out every
macro pin. The figures stop at the pin and leave out the macros' internal
clock delay.

=====================================  ============  =====  ===============  ===============  ===============
Macros                                 Clock         Count  SS (ps)          TT (ps)          FF (ps)
=====================================  ============  =====  ===============  ===============  ===============
weight banks (``fakeregfile_64x64``)   ``core_clk``  8      371.4 to 449.9   284.2 to 349.5   234.9 to 292.9
TX history (``fakeram_256x64``)        ``core_clk``  1      385.6 to 447.9   302.1 to 350.2   254.8 to 295.0
weight banks                           ``scan_clk``  8      644.7 to 768.0   463.9 to 560.0   362.5 to 443.1
TX history                             ``scan_clk``  1      658.9 to 766.0   481.9 to 560.7   382.4 to 445.2
=====================================  ============  =====  ===============  ===============  ===============

The lockup latches (4 on ``core_clk``, 2 on each lane clock, 3 on ``tx_clk``,
1 on ``pclk`` and 16 on ``scan_clk``) never arrive after the latest sink of
their clock, and at most 2.5 ps before its earliest.

The ``core_clk`` tree below the test clock mux is the tree builder's own, and
its upper nets carry the builder's rule of default width (32 nm on M6 and M7)
and double spacing (64 nm). The four nets ahead of the tree's first buffer
(the port net, the outputs of the root buffer and of the port buffer, and the
mux output) are kept to M6 and M7 under a rule of double width and spacing
instead. The width tables of M6 and M7 go from 32 nm straight to 160 nm, so
the router writes every M6 and M7 piece of these four nets as taper, at
default width and spacing. In the routed top of the release 1.5 run of record
(run record *Release 1.5*, second run) the four nets hold 4.1 um of M6 and 0.3
um of M7 beside the east pin, all of it taper, and the 58 nets below the mux
that carry the builder's rule hold 2,234 um of M6 and 516 um of M7 at its
spacing. The changed top and the top for the taller row have the same four
nets. The grade's top takes the port net's root buffer out, so there the
fourth net is the first of the tree's own, and its routed layout was not read
for this. We keep the rule, because taking it off would give these 4 um the
builder's spacing and change the layouts that were signed off.

Port budgets
------------

Minimum input and output delays are 0 throughout. Every input is
characterized with a ``BUFx4_ASAP7_75t_R`` driver and every output with a
5 fF load.

=========================  =====================================  ==============  =======================  ====================
Interface                  Ports                                  Clock           Budget                   Counted from
=========================  =====================================  ==============  =======================  ====================
RX lane c, north           ``rx_data<c>``, ``rx_valid<c>``        ``rx_clk<c>``   input 3.3 ns             the clock pin
TX, west                   ``tx_data``, ``tx_valid``              ``tx_clk``      input 4.1 ns             the clock pin
residual c, south          ``res_data<c>``, ``res_valid<c>``      ``core_clk``    output 460 ps            mean clock arrival
APB, east                  ``apb_*``, ``apb_presetn`` included    ``pclk``        input and output 5.0 ns  mean clock arrival
scan outputs in ``func``   ``scan_out``                           ``core_clk``    output 100 ps            mean clock arrival
every port in ``shift``    all but the clock ports                ``scan_clk``    input and output 5.0 ns  mean clock arrival
=========================  =====================================  ==============  =======================  ====================

The lanes and the TX interface bring their clock with their data, so their
budgets count from the clock pin. The other budgets count from the mean
clock arrival at the block's registers. In the hand-off constraints this is
written as ``-reference_pin`` on the clock pin of the register nearest that
mean at SS, TT and FF together. In the release run these registers are
``u_wport2.read_data[0][58]$_DFF_P_/CLK`` (``core_clk``),
``u_core_up.stage1$_DFF_PN0_/CLK`` (``pclk``) and
``u_wport2.read_data[0][55]$_DFF_P_/CLK`` (``scan_clk``).

The raw resets ``core_rst_n``, ``rx_rst_n<c>`` and ``tx_rst_n`` only clear
the first two stages of their synchronizers. Their delay from the port is
bounded to one ``core_clk`` period and has no hold check. ``apb_presetn`` is
timed as an APB input.

The partition's budgets follow from the top's. Every partition port on
``core_clk`` is registered on both sides, with the top's register next to the
pin, so the outside takes 150 ps of the period on inputs and on outputs.
``txh_valid`` also drives the history word's clock gate inside the partition,
and meets the same budget there. The
lane keeps the top's 3.3 ns against ``rx_clk``. In ``shift`` the outside
takes 6.0 ns at every port, the top's 5.0 ns and 1.0 ns for the wiring
across the band.

Resets
------

Each clock domain has its own active-low reset. It is asserted
asynchronously and released through a synchronizer in every domain that it
clears (*Brisling-RXIC specification*, Resets). A reset must be held low for
at least:

=================  ==========  ===================================
Reset              Minimum     Clears
=================  ==========  ===================================
``core_rst_n``     5 ns        all core logic and the weight banks
``rx_rst_n<c>``    33 ns       both sides of chain c's RX FIFO
``tx_rst_n``       33 ns       both sides of the TX FIFO
``apb_presetn``    40 ns       the APB slave
=================  ==========  ===================================

The resets may be released in any order. After ``core_rst_n`` is released,
the top clears every weight bank, and no register access completes before
that is done, at the 77th ``core_clk`` edge after the release (the first edge
out of reset is the 5th, and the clear of 64 writes ends 72 edges later). An APB
access still waiting for its acknowledge when the core enters reset ends with
``apb_pslverr`` (*Brisling-RXIC specification*, Resets). A typical start-up
is therefore:

1. release all resets, ``core_rst_n`` no later than the first APB access,
2. write ``DELAY`` of each chain with the TX-to-RX delay of its path,
3. write the eight ``FCW`` words of each chain (``FCW = f / 122.88 MHz * 2^24``),
4. write ``GAIN`` with the PA gain state,
5. write ``CTRL`` of each chain with ``mu`` and the enable bit.

Scan
----

The block has 151 chains (``NS = 4 KP + KT`` with ``KP = 31`` and
``KT = 27``). The figures below are from the scan check of the release run,
which traced every chain in the netlists and shifted all of them in
simulation.

===================  ===============================  =======  =========  ================================
Chains               Ports                            Flops    Lockups    Output against input
===================  ===============================  =======  =========  ================================
partition c, 0-30    ``scan_in[31c + k]`` to          194-219  one each   inverted, except same polarity
                     ``scan_out[31c + k]``                     in k = 0   on k = 30
                                                               and 1
top, 27 chains       ``scan_in[124]`` to ``[150]``,   214-215  two each   inverted on 124 to 143, same on
                     same index out                            in 124     144 to 150
                                                               to 127
===================  ===============================  =======  =========  ================================

The scan flops have only an inverted output, so the polarity of a chain
depends on its length and the cells between them. A lockup latch
(``DLLx1``) joins two clock trees wherever a chain passes from one to the
next. The two stages of each reset synchronizer that have an asynchronous
reset are on no chain.

The test controller shifts as follows:

1. set ``scan_mode`` to 1 while ``scan_clk`` is low, and keep it there for
   the whole test,
2. set ``scan_en`` to 1,
3. clock ``scan_clk`` at up to 100 MHz, with ``scan_in`` and ``scan_out``
   timed as in Port budgets,
4. after 219 rising edges every chain holds a new pattern and has shifted
   out its old one.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. The layout flow places
them in clusters right after the first global placement, so every later stage
legalizes, routes and fills around them like any other cell. Each input of a
spare is tied low by its cluster's own ``TIELOx1`` on the net
``spare_tie_c<k>``, and every output is open. The cells are named
``spare_c<k>_<type>_<n>`` (for example ``spare_c12_ao22_3``), so an ECO script
finds them by pattern. A cluster holds:

=========  ============  =====  ================================================
Type       Cell (RVT)    Count  Use
=========  ============  =====  ================================================
``ao22``   ``AO22x1``    16     a select on one 16-bit field (ASAP7 has no MUX2)
``inv``    ``INVx1``     4      the select's complement, polarity
``nand2``  ``NAND2x1``   3      control terms
``nor2``   ``NOR2x1``    3      control terms
``xor2``   ``XOR2x1``    2      a compare, a parity or a sign
``buf2``   ``BUFx2``     2      hold padding, as the hold repair uses
``buf4``   ``BUFx4``     1      slew on a long net
``dff``    ``DFFHQNx1``  2      a state bit or a pipeline stage
``icg``    ``ICGx1``     1      the clock gate of a new register group
``tielo``  ``TIELOx1``   1      drives the cluster's tie net
``tiehi``  ``TIEHIx1``   1      a constant 1 for the ECO
=========  ============  =====  ================================================

That is 36 cells and 4.33 um2, laid out in four or five rows of 4.3 um.

The mix comes from the data the design carries. Nearly every datapath field
is a 16-bit half of a complex value (the TX sample, the t2 and t3 terms, the RX
sample, the residual), and the weight halves and the APB data are two such
fields. A fix that selects or exchanges one field takes 16 AO22 gates and an
inverter for the select, so a cluster holds one field's worth. The NAND, NOR
and XOR gates cover a changed decode or compare, the buffers the hold and slew
repair that follows a change, and the flops a new state bit. The flops are
``DFFHQNx1``, the cell that synthesis maps our registers to, and not scan
flops, so a register that an ECO adds is on no chain. Both levels gate register
groups of 8 flops or more (*Brisling-RXIC specification*, Clock gating), so a
cluster also holds an ``ICGx1``. The spares are RVT, the flavour of most of the
design's cells, which leaks least while they wait for an ECO.

The clusters are spread by a plan that the flow works out from the level's
placement. The standard-cell area is cut into tiles of about 20 um in the
partition and 24 um at the top. Every tile with room for a cluster (a quarter
of it free of macros and blockages) gets one, so no logic is far from a spare,
and the rest go to the tiles in proportion to the logic placed in them. In
its tile a cluster stands at the middle of its share of the logic, where it
fits whole, clear of the macros. At the top the regions are the band under the
partitions and the columns at either end. The channels between partitions get
none, since they stay plain, and neither does the strip of 1.6 um over the
partitions, which holds only the lanes' port buffers. The counts and
distances below are from the run record *Spare cells*.

=================  ======================================  ========  ======  ==========  ===========
Level              Tiles that get a cluster                Clusters  Cells   Area (um2)  Reach (um)
=================  ======================================  ========  ======  ==========  ===========
``brx_chain``      18, 6 x 3 of 20.1 x 21.7 um             24        864     103.9       20
``brisling_rxic``  29, band 23 of 23.8 x 30.0 um, columns  40        1,440   173.2       30
                   3 each of about 22 um
=================  ======================================  ========  ======  ==========  ===========

In the partition six clusters go by logic, a quarter of the total, which
gives the densest tiles a second field's worth and leaves about 1,100 placed
cells to a cluster. At the top the band's first tile lies almost all under
the history SRAM and gets no cluster of its own, and eleven go by logic, so
the west column, with the term generator, holds five and every cluster serves
about 640 placed cells. The spares take 1.32% of the partition's core and
0.82% of the top's free core. Reach is the distance within which every placed
cell of the design's regions must have a cluster. Its farthest cell was
15.1 um away in the partition and 23.7 um at the top. The check leaves out
the cells in the channels and in the strip over the partitions (224 at the
top, lane and clock buffers and the test muxes of the clock paths), which lie
up to 75.7 um from a cluster, since those areas stay plain.

The first ECO of the top, the TX I/Q swap (*Brisling-RXIC specification*,
TX path), needed 32 AO22 gates beside the term generator's second-stage
registers (``u_termgen.xi_2`` and ``xq_2``), a flop and a few gates beside the
``GAIN`` register in ``u_regs`` at the other end of the band, and a few gates
at the APB slave's read data for the new ``ID``. Two clusters lay within
17.1 um of all 32 second-stage registers. The path that decided the change's
timing was not one of those short ones but the new register's output, which
crosses about 320 um of the band to the 64 select pins (see Metal-only ECO).

Spares serve ECOs alone, so every figure of the design counts them apart. The
floorplan check's utilization window, the utilization check, the hold-buffer
and SLVT shares, the clock and clock gating checks and the scan check all
judge the design's own cells and report the spares beside. In the partition
the design's cells route at 57.12% of the core with 1.32% of spares beside
them.

The gates, the tie cells and the tie nets are marked ``dont_touch``, so no
repair step sizes, buffers or removes them. The flops and clock gates stay
unmarked, with their clock pins tied, so they are no clock sinks and the tree
passes them by. To use a spare, an ECO lifts the mark from the cell and from
its tie net, takes the inputs off the tie net, connects its own nets and marks
the tie net again for the spares still on it.

The floorplan check holds the spares to this plan at both levels after
detailed placement, and in CI on the stitched partition. It fails when a type
or a cluster is short, an input is off its cluster's tie net, an output drives
anything, a mark is missing or misplaced, a spare is on a scan chain or off
the row and site grid, a cluster is spread over more than 6 um, a tile of the
plan holds no cluster or a placed cell is out of reach. ``make
check-spares-fault`` shows it failing on copies of the placed partition with
one input untied, one spare removed and one cluster moved.

Metal-only ECO
--------------

The block that we deliver is the top after a functional ECO made in metal on
its routed base. The RTL stays frozen: the change's RTL, model, bench and
cases are a patch in ``eco/`` that make applies to a copy of the sources
(``build/eco/src``), and the changed top has its own sign-off configuration,
``signoff/brisling_rxic_eco.toml``, with the same limits. One ``make
signoff`` builds both levels' bases, applies the ECO and signs off all three.

The ECO takes these steps, each a make target of ``flow/eco.mk``:

#. Synthesis of the patched top, with the same script and settings as the
   base.
#. ``scripts/eco_map.py`` simulates the routed base netlist and the patched
   one on the same random values of every register, input port and macro
   output, plus solver patterns for the nets that random values leave
   constant (an address decode, say). An endpoint (register data, clock gate
   enable, macro input or output port) is changed when its value differs or
   its cone reads a register that the base lacks. Its cone in the patched
   netlist is walked back to nets that the base already has, in either
   polarity, each proved equal by z3, and the gates passed on the way are the
   new logic. No tool computes this patch; the equivalence check of the
   changed layout proves it.
#. Synthesis maps that logic onto the spare masters alone (AO22, INV, NAND2,
   NOR2, XOR2 and the buffers).
#. ``scripts/eco_spares.py`` places each mapped cell on the nearest free spare
   of its master, from where it would sit between its fixed pins (a pin in
   the base counts four times as much as another new cell). A new register
   sits with its data cone. At most 12 cells come from one cluster, because
   a cluster whose spares are all taken crowds the router at its pins and
   makes it move many neighbouring wires. An inverter or buffer with more
   than 12 loads,
   or with loads in two places far apart, gets twins; a new net that reaches
   past 80 um gets repeaters on spare ``BUFx4`` cells, the first beside its
   driver. A new register takes its clock from the leaf net of the nearest
   register that the patched netlist clocks alike.
#. ``flow/patch_eco.tcl`` makes the edits on the routed base: it lifts the
   marks of the spares it uses, takes their inputs off the tie nets, connects
   them, moves the changed registers' data pins to the new nets, destroys the
   wires of every net that it touched and routes those again. The base's
   other wires are fixed while it routes, because the band's M6 over the
   weight banks has little room and the router otherwise moves base nets out
   of the way (280 of them on release 1.7's base). Where that first pass
   leaves violations, a second pass with every wire free mends them. No cell
   is added, removed or moved, and fill stays as it was. A cell that the edits
   leave without a load (a hold buffer on a moved endpoint's old net, say),
   and then each cell that drove only such cells, gets its inputs on the
   nearest cluster's tie net within the spares' reach and its outputs opened,
   so that it neither loads its nets nor switches.
#. The final stage, GDS merge and extraction, as for any level.

The sign-off configuration of the changed top holds it to its base with a
``[frozen]`` table against the base's routed DEF (base layers, placement,
ports, pins, pin order, outline and clock tree, the spares excepted since the
ECO connects them) and goals of no cell added, moved or removed and at most
400 nets routed again. Its equivalence check compares the changed layout with
the resynthesized patched RTL.

A register that an ECO adds on a spare flop is on no scan chain, and its reset
is the functional one, which scan mode holds off. In scan capture it holds an
unknown value, and the logic that it drives is not tested by scan. For the TX
I/Q swap that is ``TX_SWAP`` and the 64 selects of the second-stage muxes.
The run record of the ECO (*TX I/Q swap ECO*) gives the logic, the spares and
the figures.

What the views assume
---------------------

- The SRAM macros have typical timing views only. The constraints derate them
  by 10% at every corner, and every figure that rests on them, including the
  block's timing views, is an estimate.
- The timing views are of the ``func`` mode. They have no arcs for
  ``scan_in``, ``scan_en`` or ``scan_mode``, which that mode holds at 0, so
  shift mode must be timed on the netlist and parasitics with the ``shift``
  constraints.
- The views were written without input drivers, and their arcs carry no
  derate. Timed with the constraints' 5% derates, each view came within
  1.2 ps of its own level at every port and corner (*Hand-off views*).
- A view states the reset bounds as setup checks against its clock pin, where
  the constraints ignore the clock latency. Through the view the raw resets
  look up to 207 ps better than they are (``tx_rst_n`` at SS, *Hand-off
  views*). They keep over 200 ps of slack either way.
- The partition's own views, with which the top was laid out and signed off,
  were written on the layout flow's extraction. Against sign-off's parasitics
  they put the partition's outputs up to 10.0 ps late at SS and 4.5 ps at FF,
  so the top's hold on paths from those outputs looked up to 9.8 ps (SS) and
  4.1 ps (FF) better than it is (*Hand-off views*). The hand-off views of the
  partition are written on sign-off's parasitics.
- In shift mode both clock pins of a partition see ``scan_clk`` through
  different test muxes. A timing view cannot tie the two together, so only
  the flat timing of both netlists shows the paths between them.

Open items
----------

The derivative with 16 PA gain states (Derivative with 16 PA gain states)
meets every target at both levels and flat; one aim is missed. Its top's own
cells draw 9.78 mW against the aim of 9.7 mW, in the clock tree of the wider
block on SLVT buffers and the repair and hold buffers of the longer band
(run record *Derivative with 16 PA gain states*, Power against release 1.5).
Its top's hold slack in shift mode at FF is +6.3 ps by sign-off and +2.5 ps
flat, met but thin. Its banks are laid out on a copy of the kit's
``fakeregfile_128x64`` view with the M4 rails moved off the pin edge (Pins,
power grid and IR drop), so a user of the derivative needs a bank view with
the same rail offset.

The speed grade (Speed grade at 1,228.8 MHz) meets every target at both
levels and flat; two aims are missed. Its partition draws 21.70 mW against
the aim of 20.2 mW, and the top's global route overflows by 150 tracks
against an aim of 19 (detailed routing is clean).

Release 1.4 laid the
released top out again with its lane test clock muxes in their channels, and its ECO
made again on that base gives the changed top a worst setup slack of
+19.1 ps at SS (+18.5 ps flat), on the ``TX_SWAP`` select that runs from a spare flop
through four spare repeaters to an inverter with 11 loads. That is under the
+20 ps kept since release 1.3 (+41.5 ps there). Release 1.5 fixed it in
the ECO's scripts, at +167.0 ps on the select and +59.3 ps worst (run record
*TX I/Q swap ECO*). The new
base top also carries 1,839 hold buffers against 1,361 and draws 9.43 mW of
own cells (9.44 mW after the ECO) against the goal of 9.45 mW. Both come
from where the placement put the cells this time: with the same scripts,
trial layouts of the released top gave 1,615 to 2,014 hold buffers. The
partition's power fell 2.5% and the top's own cells 9.0% in release 1.3,
against an aim of 10% at each level. The derivative's partition meets its
power goal with 0.13 mW to spare, within the spread between layouts. The
ECO's register and its 64 selects are not tested by scan in the delivered
block (Metal-only ECO); in the derivative they are ordinary, scanned logic.
The cells that the ECO leaves without a load stay in place, since a
metal-only change can't remove them, but they are tied off (*TX I/Q swap
ECO*).
