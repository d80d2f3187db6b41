Release 1.1
===========

Release 1.1 is commit 811c2be. It was made in a clean clone beside the
project's own checkout, so that the lock check is judged at both levels, with
an empty ``build/``, by one command::

    make signoff SIGNOFF_FLAGS=--release

It took 65 min of wall time on this machine, while a CI run of the same
commit went on beside it. The layout ran at 8 threads. A first start with ``--record``
as well stopped at once, because the sign-off command takes no record in a
release run, and the run was started again on an emptied build folder.

What changed since 1.0
----------------------

- Timing views of both modes at both levels (``<level>_<corner>_func``,
  ``_shift``, and a view of both modes), each read back against its level
  within 2 ps at SS, TT and FF (*Hand-off views*). ``scan_in``, ``scan_en``
  and ``scan_mode`` have setup and hold arcs and ``scan_out`` its
  clock-to-output arc in the shift views.
- The partition's views come from a sign-off parasitics run on the routed
  partition, and the top's layout waits on their read-back. The top is laid
  out and signed off against the views of both modes, so its shift sign-off
  now times the 124 scan paths into the partitions and the 124 out of them.
- The routed stages of both levels are timed on OpenROAD's extraction of their
  DEF, with the kit's via resistances, and read their constraints again after
  it (*Layout timer against sign-off*). The flow's worst slacks now equal
  sign-off's to 0.1 ps or lie below them.
- The bench's resets run shows the reset terms of the top's ``WADDR``,
  ``WDATA0`` and ``DELAY`` gates (design review row G5). Row G1 stays a listed
  weakness, with the reason that no sequence at the ports can show it.
- The own clock check reports every clock's insertion at SS, TT and FF in
  both modes.
- No RTL change.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 147 s
    PASS  electrical   13 of 13 items passed, 155 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=4436.1 power_mw=15.114 period_ns=1.0172
             setup_slack_ns=0.02956 hold_slack_ns=0.010034 ...
    SIGNOFF PASS brx_chain: 28 passed; not applicable: frozen, macros,
             antenna, rebuilt, levels, faults

The partition's layout came out the same as in release 1.0: cell area
4,436.1 um2, setup +29.6 ps, hold +10.0 ps, 2,153 hold buffers.

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  slack        48 of 48 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 610 s
    PASS  gatesim      22 of 22 items passed, 821 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 1174 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3865.2 power_mw=135.89 period_ns=1.0172
             setup_slack_ns=0.056836 hold_slack_ns=0.016089 ...
    SIGNOFF PASS brisling_rxic: 30 passed; not applicable: frozen, antenna,
             rebuilt, faults

Setup +56.8 ps (func, SS), hold +16.1 ps (func and shift, FF), IR drop 0.72%,
power 135.89 mW at TT. In ``shift`` the worst of the newly timed scan paths
into and out of the partitions are +3.1 ns of setup and +45.5 ps of hold.
The surviving mutants are 102 and 108 (partition) and 4, 14 and 99 (top).
The layouts of both levels are the same as those of the working-copy runs
that came before (partition sign-off 9, top sign-off 6), DEF for DEF, and
every sign-off figure of the two pairs of runs is equal.

Against release 1.0
-------------------

The top was laid out again against the new partition views, and its
placement and clock tree came out differently. Every figure stays within its
target, but several moved the wrong way:

=====================================  ===========  ===========  ==================================
Figure                                 1.0          1.1          Limit or aim
=====================================  ===========  ===========  ==================================
top setup (sign-off, func SS)          +60.2 ps     +56.8 ps     >= 0
top hold (sign-off)                    +14.1 ps     +16.1 ps     >= 0
flat ``core_clk`` insertion, SS        536.2 ps     580.2 ps     595 ps
flat ``core_clk`` skew, SS             31.9 ps      52.4 ps      100 ps
flat shift hold, FF (own check)        +12.6 ps     +3.0 ps      >= 0
top hold buffers                       4.53%        4.62%        under 8%
top SLVT                               3.76%        4.20%        25%
top global-route overflow              19 tracks    67 tracks    aim 0; detailed route clean
top power at TT (own cells)            10.46 mW     10.19 mW
=====================================  ===========  ===========  ==================================

The latest ``core_clk`` registers at SS are now the weight port's write data
registers (``u_wport2.g_slice[1].ram_wr_data``), behind a ``BUFx4`` in the
seventh level of the tree that drives 17 fF with a 62.8 ps slew. The same
top with ``BUFx4`` taken out of the tree's buffers reached 537.2 ps of
insertion in the flow's report, but took 2,680 hold buffers against 2,145,
so it was not taken. The flat shift hold at FF is at the ``apb_prdata``
outputs, whose budget counts from a reference register inside a partition;
the layout tool's timer takes that register's late arrival, and sign-off
gives the same port +16.1 ps. The overflow sits at the weight banks' pin
edges, as before (*Top global-route overflow*).

Own checks
----------

From ``make -k checks`` on the parasitics of the two runs above:

=====================================  ===========================================  ======
Check                                  Figure                                       Result
=====================================  ===========================================  ======
flat timing, func                      setup +29.5 ps (SS), hold +13.2 ps (FF)      PASS
flat timing, shift, ``scan_en`` held   setup +332.9 ps (SS), hold +3.0 ps (FF)      PASS
and free
clock, ``core_clk`` flat (SS)          insertion 580.2 ps, skew 52.4 ps             PASS
clock, ``core_clk`` per partition      insertion 174.4 to 176.0 ps, skew 16.5 ps    PASS
clock, every other clock               see the integration notes, Clock insertion   PASS
hold-buffer area                       partition 4.09%, top 4.62%                   PASS
SLVT share                             partition 3.30%, top 4.20%                   PASS
utilization, channels                  56.87%, 10.044 um                            PASS
scan chains and shift                  151 chains, longest 219, all shift           PASS
four-state reset, RTL and netlist      12,412 control output samples known          PASS
=====================================  ===========================================  ======

Hand-off
--------

``make handoff`` wrote and read back 36 views of both levels (three timing
views per corner and level), and every read-back passed (*Hand-off views*).
``make check-view-parasitics`` found the partition's view parasitics equal to
its sign-off run's at all three corners.

Not run, and open
-----------------

- The top's global route ends 67 tracks over the derated capacity, against
  the aim of none. The detailed router finishes clean.
- The SRAM macros have typical views only, so every figure that rests on them
  is an estimate.
- Bench weaknesses that no run covers are listed in the verification plan,
  row G1 among them.
- The layout tool's timer reads output ports whose budget counts from a
  reference register up to 119 ps worse for hold than sign-off does, which
  costs hold buffers that sign-off would not need (*Layout timer against
  sign-off*).
