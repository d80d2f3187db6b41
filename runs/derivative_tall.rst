Derivative for a taller row
===========================

The derivative lays the released function out for a second SoC's baseband
row, 136.08 um tall, in a slot at most 420 um wide (integration notes,
*Derivative for a taller row*). Its partition ``brx_chain_tall`` is the
released partition netlist in a core of 1,479 sites by 364 rows, and its top
``brisling_rxic_tall`` is the delivered function (the RTL with the TX I/Q
swap patch applied and synthesized as for the ECO) in a core of 7,563 sites
by 502 rows. Every run below used the working build, eight threads for the
flow and four for trials; the figures of the release run are in *Release
1.4*.

First placement
---------------

The partition's first placement used the released settings with the new
outline. It holds the same cells as the released one, at the same placed
utilization, and its global route is a little longer, since the south pins
now lie up to 98 um from the cells that they feed instead of 65 um:

==========================  =====================  =====================
Placed, at SS               ``brx_chain``          ``brx_chain_tall``
==========================  =====================  =====================
utilization (design cells)  55.3%                  55.3%
setup, worst                +27.4 ps               +28.9 ps
hold, worst                 +8.7 ps                +8.7 ps
global-route usage          17.03%                 17.63%
global-route wire           157,961 um             162,245 um
tightest 2.3 um tile        100% of capacity       90% of capacity
==========================  =====================  =====================

No tile of either is over capacity. The top, placed against the derivative's
partition views, needs about 27% less wire than the released top, because
its partitions are 90 um apart instead of 131 um, and its band is no more
crowded (flow's placement report, final settings):

==========================  =====================  =====================
Placed, at SS               ``brisling_rxic``      ``brisling_rxic_tall``
==========================  =====================  =====================
setup, worst                +57.8 ps               +71.3 ps
hold, worst                 +37.1 ps               +7.0 ps
global-route wire           497,364 um             360,626 um
tightest 2.3 um tile        124%                   120%
die above 100%              2.3%                   2.2%
==========================  =====================  =====================

First full pass
---------------

The first pass to GDS with the released settings gave a partition that
passed every sign-off check but one: its own-cell power read 14.92 mW
against the goal of 14.80 mW (setup +51.6 ps, hold +10.8 ps, 2,064 hold
buffers, 342 clock-tree buffers against 259). The top routed with setup
+33.3 ps and 1,870 hold buffers by the flow's own figures, and its floorplan
check failed on three counts:

- ``u_chain1`` and ``u_chain3`` stood 18 nm east of their slots: the macro
  placer puts a partition's pins on the 36 nm track grid, and the partition
  pitch of 90.45 um is off that grid.
- A repair buffer in the 0.86 um strip of rows west of the history SRAM lay
  34.4 um from the nearest spare cluster, against the reach of 30 um.
- The lane test clock muxes were placed by the clock stage, after the
  detailed placement that the check reads, so the check judged positions
  that the tree stage then changed.

Closure by class
----------------

===================  ============================================  ==========================================
Class                Fix                                           Result
===================  ============================================  ==========================================
partition slots      channels of 10.062 um (pitch 90.468 um, on    every partition in its slot
                     the grid)
test clock muxes     placed ahead of the detailed placement, the   every lane mux in its channel at the
                     lane muxes 2 um under the partitions' top     check and in the final layout
spare reach          rows narrower than a cluster dropped at the   farthest cell 27.3 um from a cluster
                     derivative's top                              (reach 30 um)
partition power      ``BUFx4`` leaf clusters and a hold margin of  14.67 mW, setup +31.5 ps, hold +8.9 ps,
                     5 ps in the derivative's partition            mean ``core_clk`` arrival 172.5 ps (SS)
stage stamps         the top's stages hold the partition views in  a change of the partition's timing views
                     every stamp, not only the first               now lays the top out again
===================  ============================================  ==========================================

The partition's power was judged by sign-off's power check on trial layouts
(``--only power,slack`` of a scratch configuration on each trial's DEF):

========================================  ========  =========  ========  =================
Trial (derivative partition)              Power     Setup SS   Hold      Decision
========================================  ========  =========  ========  =================
released settings                         14.92 mW  +51.6 ps   +10.8 ps  goal missed
hold margin 5 ps                          14.83 mW  +38.3 ps   +8.6 ps   goal missed
hold margin 5 ps, ``BUFx4`` leaves        14.67 mW  +31.5 ps   +8.9 ps   taken
========================================  ========  =========  ========  =================

Placement densities of 0.60 to 0.70 were also placed and routed and judged by
the stage power estimate. They spread over 15.19 to 15.56 mW by the estimate
(15.39 mW at the released 0.62) with no trend, so density is no lever here
and none was taken. The leaf buffers cost the tree nothing that the
derivative can't spend: its top takes about 100 ps less to the partition
pins than the released top (sign-off's clock latency of the top, 676 ps
against 780 ps), and the partition's mean arrival stayed at 172.5 ps.

Dropping the narrow rows was tried on the released top too. Its ``core_clk``
tree then had 292 buffers instead of 231, and the stage estimate read
0.5 mW more clock power, so the released top keeps its rows. The released
top, laid out again with its muxes in their channels, also showed one
routed repeater net 0.7% over the slew limit at sign-off (322.4 ps against
320 ps, its wire taken 60 um round a weight bank and over a partition) after
the shift ECO's four rounds. The shift ECO now routes again from scratch
every net whose extracted slew comes within 5% of the limit, which cleared
it in the third round; the derivative's top had no such net.

The released top, laid out again, came out with more hold buffers than in
release 1.3 in every trial, by the flow's final count:

==============================================================  ============
Released top, trial                                             Hold buffers
==============================================================  ============
release 1.3                                                     1,361
channel index renamed, muxes still placed by the clock stage    1,358
muxes placed with the detailed placement, narrow rows dropped   2,014
muxes placed with the detailed placement, rows kept             1,698
muxes placed by the clock stage, narrow rows dropped            1,615
final: muxes with the detailed placement, 2 um under the        1,839
partitions' top, rows kept
==============================================================  ============

The spread follows where the placement put the cells, not a trend, so the
final scripts were kept. Sign-off of that layout read 9.43 mW of own cells
(goal 9.45 mW), and its ECO, made with the same scripts, +19.1 ps of setup
on the ``TX_SWAP`` select, under the +20 ps kept since release 1.3.

Final figures
-------------

Sign-off of the final layouts in the working build, each a whole run with
``--record`` (*Release 1.4* has the release run's, which equal them):

==============================  ================  ==================  ==================
Figure                          Partition         Top                 Limit or goal
==============================  ================  ==================  ==================
verdict                         SIGNOFF PASS, 27  SIGNOFF PASS, 29
die                             80.406 x 98.82    408.942 x 136.08    7,951 um2; 136.08
                                um, 7,945.7 um2   um                  um tall, 420 wide
setup, worst (SS)               +31.5 ps          +66.8 ps            >= +20 ps (margin)
hold, worst                     +8.9 ps           +11.7 ps            >= 0
static IR drop                  0.21%             0.75%               2.0%, 1.0%
own-cell power at TT            14.67 mW          9.24 mW             14.80, 9.45 mW
wire                            120,217 um        315,856 um
==============================  ================  ==================  ==================

The top's global route ends 4 tracks over its derated capacity (aim 19), the
router with no violation. The own checks on the derivative (flat timing,
clock insertion and skew, hold buffers, SLVT, utilization, scan and the
four-state reset) are in *Release 1.4*.

.. image:: brisling_rxic_tall_routed.png

.. image:: brx_chain_tall_routed.png

What was not done
-----------------

The partition's power goal is met with 0.13 mW to spare, which is within the
spread of about 0.2 mW between layouts that release 1.3 measured. The
partition's hold slack fell from +10.8 to +8.9 ps with the smaller margin.
