Top global-route overflow
=========================

The top's global route had ended 3,615 tracks over the derated capacity on
the ungated design (sign-off 2, commit 279870d), and 5,768 to 6,632 on the
gated one with the same grid and reserves. This record follows the trial
builds that found the cause and the settings that replaced the old ones.
Every trial is a whole top layout from the floorplan, on the gated RTL with
scan stitched by clock gate, built beside the main build folder at 8 threads.

Where the overflow sat
----------------------

The congestion report, summed in columns 20 um wide and rows 5 um high
(horizontal overflow of trial 2 below, two of the band's six rows shown),
put every overflowing edge in the band and in eight columns, each 8.4 um
wide::

    H x:   200   220   240   320   340   360   440   460   480   500
      y 0   22    12    41    86     0    70     0   213     0   127
      y 25  38    24    29    84     0    83     0   143     0   105

These are the weight banks (``u_wport<c>.g_slice[s].u_wbank.u_ram`` at
x = 69, 108, 201, 239, 332, 370, 463 and 501 um). A bank is 8.36 x 28.0 um
and blocks M1 to M4 over 28 of the band's 30.24 um, so every east-west wire
in the band crosses it on M6, the only horizontal layer left there. The two
banks under ``u_chain3`` were the worst, since the register block's own nets
and its buses to the other chains cross them. The layer report agreed: of
the final overflow, M6 held 3,474 tracks and M7 1,540 (first gated build).

Trials
------

Overflow is the global route's final figure. IR drop is sign-off's ``ir``
check on the routed trial (``--only power,ir``); in these trials the
partitions had no sign-off run of their own on the same GDS, so the block's
power counted them as zero (74.9 mW in place of about 135 mW), and the drops
are those of the band's own current and the SRAMs' estimates.

=====  ==============================================  ==================  =================
Trial  Change                                          Overflow (tracks)   IR drop, VDD
=====  ==============================================  ==================  =================
1      grid of sign-off 2: M5 5.4, M6 2.7, M7 5.4,     5,768 (M6 3,474,    not run
       M8 10.8, M9 21.6 um; reserve 0.25 everywhere    M7 1,540)
2      M6 5.4, M7 10.8, M8 6.48, M9 10.8 um            2,989               1.19% at an SRAM
3      as 2, M7 5.4 um                                 3,096               not run
4      as 2, SRAM grid with M6 9.0 and M7 5.4 um       2,715               not run
5      as 4, register block fenced east of the banks   26,715              dropped
6      as 4, reserve 0.1 on M6 and M7                  140                 not run
7      as 6, reserve 0.2 on M2 to M5                   75                  not run
8      as 7, M5 2.7 and M7 5.4 um                      39                  1.12% at an SRAM
9      as 8, SRAM M6 at 4.5 um                         20                  0.72% at an SRAM
=====  ==============================================  ==================  =================

Two more changes were tried on trial 9 and dropped: 150 rounds of
congestion removal in place of 50 (19 tracks), and a soft keep-out of 3 um
on each bank's pin edge (273 tracks, since the cells it pushed away packed
the rows beside it). A hard keep-out there fails legalization, because the
end caps that the tap step puts beside each bank lie under it.

Fencing the register block into the free rows east of the last bank, so that
its own nets would not cross the banks, packed it too tightly: the overflow
rose to 26,715 tracks.

The worst drop of every trial sat on an SRAM (at its pins, fed through the
macro grid's M5 straps at 1.08 um and the nearest M6 strap). A sparser M6
over the banks frees the tracks that the band needs but lengthens that path,
so the SRAMs got M6 straps of their own at 4.5 um, between the core's 5.4 um
and the 9.0 um of trial 8.

Result
------

The settings of trial 9 are now the flow's (``flow/top/settings.tcl``,
``flow/top/pdn.tcl``, ``flow/global_route.tcl``). On the main build the global
route ends at 20 tracks over on 20 edges, two of them without a free track,
all at the pin edges of two weight banks (tightest gcell at 331.7, 22.8 um,
122% of what the detailed router can fill). That is short of the aim of no
overflow, and it stays open in ``signoff/pending`` with these attempts. The
detailed router's result and sign-off's drop with the partitions' power are
in the record of the release run.

Release 1.1
-----------

Laid out again against the partition's views of both modes, the top's
global route ends 67 tracks over on 67 edges, two of them without a free
track, still at the weight banks' pin edges (``build/top/reports/congestion.rpt``
of the release 1.1 run). The detailed router finishes with no violation and
sign-off's routing, DRC and LVS pass. No further attempt was made in this
release, so the aim stays open with the figure of *Release 1.1*.

Release 1.2
-----------

With the spare cells in the band, the top's first global route ended 31
tracks over and the incremental pass after repair 64 (``GRT-9010`` of
``build/top/logs/12_global_route.log``), again at the weight banks' pin edges
(x = 200, 332, 370, 378, 463, 470 and 501 um, most at the bottom rows of the
band). The incremental pass rips up only around the nets that repair changed,
and it left an overflow of 2,161 tracks to its own congestion rounds. Two
attempts on a copy of the repaired placement:

===============================================  ==================
Change after repair                              Overflow (tracks)
===============================================  ==================
none (incremental pass, 50 rounds)               64
incremental pass with 150 rounds, first route    79
also at 150
a whole new global route of the repaired         19
placement
===============================================  ==================

The flow now routes the top again from scratch after repair
(``route_again_after_repair`` in ``flow/top/settings.tcl``), which meets the
aim of 19 tracks set for this release. The partition keeps its incremental
pass; its layout is unchanged by this.
