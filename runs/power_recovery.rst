Power recovery
==============

Release 1.3 takes power out of both levels' implementation on release 1.2's
RTL, bench, workload, periods, port budgets, spares and outline. The plan and
its goals are in the integration notes (*Power recovery*), the breakdown it
started from in *Power breakdown of release 1.2* and the one it ended with in
*Power breakdown of release 1.3*. Figures here are sign-off's, from the
working build's runs with ``--record`` (partition sign-off 14, top sign-off 11,
ECO 4), recorded in commit 68570bf; the clean release run of that commit
repeats them (*Release 1.3*).

What was taken
--------------

Three levers of the plan went in, and one change to the ECO's spare choice
that the new base needed:

- The partition is synthesized with a price on switching power (weight 1 of
  power against area). Synthesis keeps every register, so it infers no clock
  gates; it picks fewer SLVT cells (0.3% against 4.9%) and slightly more
  cells (22,679 against 22,305).
- The top bars ``SDFHx3`` and ``SDFHx4``. Release 1.2's placement repair had
  sized 1,624 of the top's flops up to ``SDFHx4`` for the long wires into the
  partitions and the weight banks. Repair now drives those wires with buffers
  behind ``SDFHx1`` and ``SDFHx2`` flops, whose clock pins load the tree less.
- The top's hold margin fell from 10 to 5 ps. The top ends with 1,361 hold
  buffers, 3.03% of its cell area, against 1,723 and 3.80% in release 1.2.
- The ECO takes at most 12 cells from one spare cluster (see *TX I/Q swap
  ECO*).

Breakdown before and after
--------------------------

Sign-off's power at TT on the workload (64,373 ns window), in mW:

=========================  ==========  ==========  ======  =============  =============  ======
Class                      Partition   Partition   Change  Changed top,   Changed top,   Change
                           1.2         1.3                 own cells 1.2  own cells 1.3
=========================  ==========  ==========  ======  =============  =============  ======
clock                      2.649       2.533       -0.116  3.299          2.615          -0.684
sequential                 8.245       8.204       -0.041  4.821          4.531          -0.290
combinational              4.203       3.980       -0.223  1.999          2.060          +0.061
total (own cells)          15.097      14.717      -0.380  10.119         9.207          -0.912
=========================  ==========  ==========  ======  =============  =============  ======

The partition fell by 2.5%, the changed top's own cells by 9.0%, and the base
top's by the same 0.91 mW (10.11 to 9.20 mW). The block's figure fell from
135.76 to 133.33 mW, four partitions' 1.52 mW and the top's 0.91 mW. Both
goals are met (partition at most 14.80 mW, tops at most 9.45 mW).

By cell class (the breakdown's per-instance table):

=======================  =========  =========  ==========  ==========
Cell class               Partition  Partition  Changed     Changed
                         1.2        1.3        top 1.2     top 1.3
=======================  =========  =========  ==========  ==========
clock tree buffers       2.583      2.467      3.169       2.506
ICGs                     0.066      0.065      0.105       0.084
flops and latches        8.245      8.204      4.820       4.530
hold buffers             0.227      0.167      0.088       0.040
repair and port buffers  0.568      0.507      1.111       1.236
logic made by repair     0.130      0.160      0.003       0.005
synthesized logic        3.278      3.146      0.821       0.802
=======================  =========  =========  ==========  ==========

At the top the tree lost half its buffers (551 to 280) once no flop was larger
than ``SDFHx2``, and the flops lost 0.29 mW. Repair buffers took 0.13 mW of
that back, since 173 more of them now drive the long wires. In the partition
the saving is spread over the logic, its repair and hold buffers and the
clock tree, and the flops stay as they were. The unit tables are in *Power
breakdown of release 1.3*: ``u_wport*`` gave 0.51 mW of the top's saving.

Estimate against measured
-------------------------

=======================================  =========  ========================  ======================
Lever                                    Level      Estimate (plan)           Measured at sign-off
=======================================  =========  ========================  ======================
synthesis prices switching power         partition  0.38 mW (2.5%), sign-off  0.38 mW (2.5%)
                                                    trial
no ``SDFHx3`` or ``SDFHx4`` at the top   top        0.75 mW (7.2%) at global  0.91 mW (9.0%),
and its hold margin at 5 ps                         route, under 0.05 mW for  both together
                                                    the margin
=======================================  =========  ========================  ======================

The partition's trial was the same layout as the release's, since the flow
repeats exactly, so its figures agree. The top's two levers came out 0.16 mW
better at sign-off than their trial, which was judged at global route with
release 1.2's activity, where sign-off judges the routed layout with the
activity of its own netlist.

Timing, clock and hold buffers
------------------------------

Sign-off's figures, and the own checks of the changed block:

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
setup, SS, partition                        +39.2 ps                +43.8 ps
setup, SS, base top                         +60.0 ps                +65.3 ps
setup, SS, changed top                      +59.0 ps                +41.5 ps
setup, SS, flat                             +37.5 ps                +40.3 ps
hold, partition                             +12.2 ps (shift FF)     +9.8 ps (shift FF)
hold, changed top                           +14.9 ps (FF)           +13.6 ps (FF)
hold, flat func / shift, FF                 +13.7 / +11.7 ps        +12.8 / +11.0 ps
``core_clk`` insertion, SS, flat            560.2 ps                544.8 ps
``core_clk`` skew, SS, flat                 78.8 ps                 63.9 ps
``core_clk`` insertion, SS, partition       172.2 ps                173.1 ps
``core_clk`` skew, SS, partition            20.1 ps                 15.4 ps
hold buffers, partition                     2,102, 4.02%            1,919, 3.65%
hold buffers, top                           1,723, 3.80%            1,361, 3.03%
SLVT, partition / top                       5.12% / 3.38%           2.88% / 3.85%
partition utilization                       56.73%                  57.12%
top global-route overflow                   19 tracks               34 tracks
ECO nets routed again                       351                     382
IR drop, partition / top                    0.23% / 0.72%           0.28% / 0.72%
==========================================  ======================  ======================

The setup margin that the changed top gave up (+59.0 to +41.5 ps) is on the
ECO's own path: the ``TX_SWAP`` register to the ``xi_2`` and ``xq_2`` selects,
which now lie in more clusters. The base top gained 5.3 ps, and every level
and the flat block keep more than +20 ps. The partition's hold fell 2.4 ps
and the flat hold at FF 0.9 ps; the partition's insertion rose 0.9 ps,
inside a flat tree that is 15.4 ps shorter and 14.9 ps less skewed. The top's
global route ends 34 tracks over its derated capacity where release 1.2
ended 19, from the 173 repair buffers more in the band; the router
finished with no violation.

What failed on the way
----------------------

Every trial started from a database of release 1.2 or of this release's
working build, with four threads, and was judged by the stage power estimate
(``flow/power_estimate.tcl``) at global route unless sign-off's power check
is named.

Partition:

=============================================  ==================================  ===========================
Trial                                          Result                              Decision
=============================================  ==================================  ===========================
leaf clusters on ``BUFx4``                     clock -0.21 mW at the tree, total   not taken
(``-sink_clustering_buffer``)                  -0.1 mW at global route; insertion
                                               +19 ps and skew +6 ps at the tree
leaf clusters on ``BUFx8``                     clock -0.29 mW, total -0.23 mW at   not taken
                                               global route; in a whole layout
                                               with the synthesis lever, sign-off
                                               read 14.87 mW against 14.72 mW
                                               without it
largest leaf cluster 15, 20, 30 and 40 um      clock 2.66, 2.75, 2.41 and 2.79 mW  not taken: no trend to
                                               against 2.78 mW                     follow
power recovery after repair (sizing and Vt     total unchanged at 15.3 mW: logic   not taken
swaps into the slack)                          went to RVT, some flops to
                                               ``SDFHx4``
synthesis power weight 3 and 10                sign-off 15.13 and 14.91 mW,        weight 1 kept; about
                                               against 14.72 mW at weight 1        ±0.2 mW is the spread
                                                                                   between layouts
slack given to area and power in placement     +0.3 mW, setup -4 ps                not taken
and repair
hold margin 5 ps                               hold buffers 2,098 to 1,538, hold   not taken: the partition's
                                               slack +13.7 to +6.8 ps, power       hold buffers are within
                                               unchanged                           budget
clock nets without the non-default rule        no change                           not taken
=============================================  ==================================  ===========================

Top (trials after the first one have ``SDFHx3`` and ``SDFHx4`` barred):

=============================================  ==================================  ===========================
Trial                                          Result                              Decision
=============================================  ==================================  ===========================
``SDFHx3`` and ``SDFHx4`` barred               own cells 10.37 to 9.62 mW, hold    taken
                                               buffers 975 to 1,361, setup +46.9
                                               to +59.9 ps
``SDFHx2`` barred as well                      9.73 mW, 1,664 hold buffers         not taken
leaf clusters on ``BUFx4``, before the bar     clock 3.43 to 3.00 mW at the tree;  not taken
                                               setup slack +8.5 ps and 2,117
                                               hold buffers at global route
leaf clusters on ``BUFx6f``, before the bar    clock 3.17 mW, insertion +11 ps     not taken
leaf clusters on ``BUFx8``                     clock 2.87 against 2.89 mW,         not taken
                                               insertion +46 ps at the tree
largest leaf cluster 30, 60 and 100 um         clock 2.94, 3.49 and 3.42 mW        not taken
                                               against 2.89 mW
slack given to area and power                  setup slack -10.7 ps, clock         not taken
                                               +0.26 mW
=============================================  ==================================  ===========================

The ECO on the new base (sign-off's count of nets routed again, goal 400):

=============================================  ==================================  ===========================
Trial                                          Result                              Decision
=============================================  ==================================  ===========================
nearest spares, as in release 1.2              449 nets, the router moved 304      failed the goal in the
                                               neighbours, 196 of them within      working sign-off (ECO 3)
                                               5 um of a used spare
ECO nets held to M4 to M7                      346 neighbours moved                not taken
at most 8 cells a cluster                      370 nets, setup +16.6 ps: a         not taken
                                               repeater drove 35 spread loads
as 8, the last repeater split by 12 loads      471 nets, setup -9.2 ps             not taken
at most 12 cells a cluster                     382 nets, setup +41.5 ps            taken
=============================================  ==================================  ===========================

What was not checked
--------------------

The power estimate of the trials sets the sign-off activity of an earlier
netlist on the pins that a trial still has, and lets the timer propagate
activity into new cells. It read the release 1.2 partition exactly (15.10 mW
against 15.10 mW), its placed and routed stages within 2% of the final
figure, and the base top's global route 0.25 mW above sign-off. Trials whose
netlist changed (synthesis) were judged by sign-off alone.
