Runs
====

Every layout run that decided something, newest last. Timing is the worst
slack over the modes and corners named, in ps; hold is the worst hold slack.
Overflow is the global route's total, DRC the router's markers and then the
deck's markers beyond those that stock blocks have. Area is standard-cell area
without fill (the top's own cells, partitions as abstracts).

===============================  =============  ========  =======  ===============  ========  =======  ========
Run                              Stage reached  WNS       TNS      Hold             Overflow  DRC      Area um2
===============================  =============  ========  =======  ===============  ========  =======  ========
``brx_chain`` placement          detail place   +22.0 SS  0        +8.7             0         n/a      4,473
``brisling_rxic`` placement      detail place   +69.8 SS  0        +26.0            0         n/a      4,031
``brx_chain`` sign-off 1         GDS, judged    met       0        -6.8 shift SS    0         0 / 55   n/a
``brx_chain`` sign-off 2         GDS, judged    +44.7     0        +0.7 shift FF    0         0 / 0    4,575
``brisling_rxic`` layout 1       routed         -1,242    -46,885  -3.5             1,582     0 / n/a  5,638
``brisling_rxic`` check 3        GDS, partial   +38.2     0        -65.8 shift SS   0         0 / n/a  5,008
``brisling_rxic`` layout, final  GDS            +147.0    0        -12.5 func FF    0         0 / n/a  4,410
``brx_chain`` sign-off 3         GDS, judged    +33.7     0        -0.5 shift FF    0         0 / 0    4,553
``brisling_rxic`` sign-off 1     GDS, judged    +95.2     0        -121.2 shift SS  0         0 / 0    4,241
``brx_chain`` sign-off 4         GDS, judged    +51.5     0        +9.8 func FF     not kept  0 / 0    4,574
``brx_chain`` sign-off 5         GDS, judged    +48.2     0        +8.5 shift FF    1         0 / 0    4,585
``brisling_rxic`` sign-off 2     GDS, judged    +56.0     0        +9.6 shift FF    3,615     0 / 0    3,961
``brx_chain`` sign-off 6         GDS, judged    +29.6     0        +10.0 shift FF   1         0 / 0    4,436
``brisling_rxic`` sign-off 3     GDS, judged    +56.9     0        +10.8 shift FF   20        0 / 0    3,882
``brx_chain`` sign-off 7         GDS, recorded  +29.6     0        +10.0 shift FF   1         0 / 0    4,436
``brisling_rxic`` sign-off 4     GDS, recorded  +60.2     0        +14.2 shift FF   19        0 / 0    3,881
``brx_chain`` sign-off 8         GDS, released  +29.6     0        +10.0 shift FF   1         0 / 0    4,436
``brisling_rxic`` sign-off 5     GDS, released  +60.2     0        +14.1 shift FF   19        0 / 0    3,881
``brx_chain`` sign-off 9         GDS, judged    +29.6     0        +10.0 shift FF   1         0 / 0    4,436
``brisling_rxic`` sign-off 6     GDS, judged    +56.8     0        +16.1 func FF    67        0 / 0    3,865
``brx_chain`` sign-off 10        GDS, released  +29.6     0        +10.0 shift FF   1         0 / 0    4,436
``brisling_rxic`` sign-off 7     GDS, released  +56.8     0        +16.1 func FF    67        0 / 0    3,865
``brx_chain`` spares             GDS            +37.5     0        +13.7            1         0 / n/a  4,453
``brisling_rxic`` spares, trial  GDS            +74.1     0        +13.5            86        0 / n/a  4,112
``brx_chain`` sign-off 11        GDS, recorded  +39.2     0        +12.2 shift FF   1         0 / 0    4,529
``brisling_rxic`` sign-off 8     GDS, recorded  +60.0     0        +14.9 func FF    19        0 / 0    3,980
``brisling_rxic`` ECO 1          GDS, judged    +59.0     0        +14.9 func FF    19        0 / 0    3,980
``brx_chain`` sign-off 12        GDS, released  +39.2     0        +12.2 shift FF   1         0 / 0    4,529
``brisling_rxic`` sign-off 9     GDS, released  +60.0     0        +14.9 func FF    19        0 / 0    3,980
``brisling_rxic`` ECO 2          GDS, released  +59.0     0        +14.9 func FF    19        0 / 0    3,980
``brx_chain`` sign-off 13        GDS, judged    +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 10    GDS, judged    +65.3     0        +13.6 func FF    34        0 / 0    3,890
``brisling_rxic`` ECO 3          GDS, judged    +53.7     0        +13.6 func FF    34        0 / 0    3,890
``brx_chain`` sign-off 14        GDS, recorded  +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 11    GDS, recorded  +65.3     0        +13.6 func FF    34        0 / 0    3,890
``brisling_rxic`` ECO 4          GDS, recorded  +41.5     0        +13.6 func FF    34        0 / 0    3,890
``brx_chain`` sign-off 15        GDS, released  +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 12    GDS, released  +65.3     0        +13.6 func FF    34        0 / 0    3,890
``brisling_rxic`` ECO 5          GDS, released  +41.5     0        +13.6 func FF    34        0 / 0    3,890
``brx_chain_tall`` placement     detail place   +28.9 SS  0        +8.7             0         n/a      4,343
``brx_chain_tall`` sign-off 1    GDS, judged    +51.6     0        +10.8            not kept  0 / 0    4,579
``brisling_rxic_tall`` layout 1  GDS            +33.3     0        +13.1            6         0 / n/a  4,047
``brisling_rxic_tall`` run 1     GDS, judged    +72.9     0        +12.0 func FF    3         0 / 0    3,724
``brx_chain_tall`` sign-off 2    GDS, recorded  +31.5     0        +8.9 func FF     0         0 / 0    4,536
``brisling_rxic_tall`` run 2     GDS, recorded  +66.8     0        +11.7 func FF    4         0 / 0    3,726
``brisling_rxic`` sign-off 13    GDS, recorded  +59.7     0        +11.9 func FF    18        0 / 0    4,130
``brisling_rxic`` ECO 6          GDS, recorded  +19.1     0        +11.9 func FF    18        0 / 0    4,130
``brx_chain`` sign-off 16        GDS, released  +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 14    GDS, released  +59.7     0        +11.9 func FF    18        0 / 0    4,130
``brisling_rxic`` ECO 7          GDS, released  +19.1     0        +11.9 func FF    18        0 / 0    4,130
``brx_chain_tall`` sign-off 3    GDS, released  +31.5     0        +8.9 func FF     0         0 / 0    4,536
``brisling_rxic_tall`` run 3     GDS, released  +66.8     0        +11.7 func FF    4         0 / 0    3,726
``brx_chain_fast`` clock 1       GDS            +26.1     0        +13.7            1         0 / n/a  4,761
``brisling_rxic_fast`` clock 1   GDS            +4.5      0        +14.9            222       0 / n/a  4,173
``brx_chain_fast`` clock 2       GDS            +23.2     0        +14.0            not kept  0 / n/a  4,749
``brisling_rxic_fast`` clock 2   GDS            -84.6     -1,487   +11.8            169       0 / n/a  4,220
``brx_chain_fast`` clock 3       GDS            +25.7     0        +14.0            1         0 / n/a  4,749
``brisling_rxic_fast`` clock 3   GDS            -28.1     -128     +11.9            395       0 / n/a  4,221
``brx_chain_fast`` clock 4       GDS            +25.7     0        +14.0            1         0 / n/a  4,749
``brisling_rxic_fast`` clock 4   GDS            -35.9     -317     +13.0            313       0 / n/a  4,121
``brx_chain_fast`` clock 5       GDS            +18.3     0        +13.5            3         0 / n/a  4,737
``brisling_rxic_fast`` clock 5   GDS            -18.1     -18      +14.5            6         0 / n/a  4,216
``brx_chain_fast`` sign-off 1    GDS, recorded  +49.0     0        +11.1            0         0 / 0    5,234
``brisling_rxic_fast`` sign-off  GDS, recorded  -1.3      -1.3     +13.6 func FF    192       0 / 0    4,300
``brisling_rxic_fast`` run 8     GDS, recorded  +44.1     0        +14.4 func FF    150       0 / 0    4,219
``brx_chain`` sign-off 17        GDS, released  +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 15    GDS, released  +59.7     0        +11.9 func FF    20        0 / 0    4,130
``brisling_rxic`` ECO 8          GDS, released  +59.3     0        +11.9 func FF    20        0 / 0    4,130
``brx_chain_gain16`` placement   detail place   +21.8 SS  0        +8.7             n/a       n/a      4,361
``brisling_rxic_gain16`` trial   detail place   +47.0 SS  0        +40.3            n/a       n/a      4,175
``brx_chain_gain16`` sign-off 1  GDS, judged    +47.0     0        +11.7 func FF    3         0 / 0    4,563
``brisling_rxic_gain16`` run 1   GDS            +51.3     0        +14.8            not kept  1,552    4,397
``brisling_rxic_gain16`` run 2   GDS, judged    +52.3     0        +6.3 shift FF    11        0 / 0    4,216
``brx_chain_gain16`` sign-off 2  GDS, judged    +47.0     0        +11.7 func FF    3         0 / 0    4,563
``brx_chain_gain16`` sign-off 3  GDS, recorded  +47.0     0        +11.7 func FF    3         0 / 0    4,563
``brisling_rxic_gain16`` run 3   GDS, recorded  +52.3     0        +6.3 shift FF    11        0 / 0    4,216
``brx_chain_tall`` sign-off 4    GDS, released  +31.5     0        +8.9 func FF     0         0 / 0    4,536
``brisling_rxic_tall`` run 4     GDS, released  +66.8     0        +11.7 func FF    4         0 / 0    3,726
``brx_chain_fast`` sign-off 2    GDS, released  +49.0     0        +11.1 shift FF   0         0 / 0    5,234
``brisling_rxic_fast`` run 9     GDS, released  +44.1     0        +14.4 func FF    150       0 / 0    4,219
``brx_chain`` sign-off 18        GDS, released  +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 16    GDS, released  +59.7     0        +11.9 func FF    20        0 / 0    4,130
``brisling_rxic`` ECO 9          GDS, released  +59.3     0        +11.9 func FF    20        0 / 0    4,130
``brx_chain_tall`` sign-off 5    GDS, released  +31.5     0        +8.9 func FF     0         0 / 0    4,536
``brisling_rxic_tall`` run 5     GDS, released  +66.8     0        +11.7 func FF    4         0 / 0    3,726
``brx_chain_fast`` sign-off 3    GDS, released  +49.0     0        +11.1 shift FF   0         0 / 0    5,234
``brisling_rxic_fast`` run 10    GDS, released  +44.1     0        +14.4 func FF    150       0 / 0    4,219
``brx_chain`` sign-off 19        GDS, released  +43.8     0        +9.8 shift FF    1         0 / 0    4,559
``brisling_rxic`` sign-off 17    GDS, released  +59.7     0        +11.9 func FF    20        0 / 0    4,130
``brisling_rxic`` ECO 10         GDS, released  +59.3     0        +11.9 func FF    20        0 / 0    4,130
``brx_chain_tall`` sign-off 6    GDS, released  +31.5     0        +8.9 func FF     2         0 / 0    4,536
``brisling_rxic_tall`` run 6     GDS, released  +66.8     0        +11.7 func FF    4         0 / 0    3,726
``brx_chain_fast`` sign-off 4    GDS, released  +49.0     0        +11.1 shift FF   2         0 / 0    5,234
``brisling_rxic_fast`` run 11    GDS, released  +44.1     0        +14.4 func FF    150       0 / 0    4,219
``brx_chain_gain16`` sign-off 4  GDS, released  +47.0     0        +11.7 func FF    3         0 / 0    4,563
``brisling_rxic_gain16`` run 4   GDS, released  +52.3     0        +6.3 shift FF    11        0 / 0    4,216
``brx_chain`` 1.7 sign-off       GDS, recorded  +51.3     0        +10.1 shift FF   1         0 / 0    4,565
``brisling_rxic`` 1.7 sign-off   GDS, recorded  +35.8     0        +15.4 func FF    46        0 / 0    3,950
``brisling_rxic`` 1.7 ECO, 1st   GDS, judged    +35.6     0        +15.4 func FF    46        0 / 0    3,950
``brisling_rxic`` 1.7 ECO        GDS, recorded  +35.2     0        +15.4 func FF    46        0 / 0    3,950
``brx_chain_tall`` 1.7           GDS, recorded  +40.2     0        +6.4 func FF     1         0 / 0    4,548
``brisling_rxic_tall`` 1.7       GDS, recorded  +35.7     0        +14.1 func FF    4         0 / 0    3,771
``brx_chain_fast`` 1.7           GDS, recorded  +24.7     0        +10.2 shift FF   1         0 / 0    5,244
``brisling_rxic_fast`` 1.7       GDS, recorded  +46.4     0        +12.6 func FF    182       0 / 0    4,094
``brx_chain_gain16`` 1.7         GDS, recorded  +29.2     0        +9.5 func FF     1         0 / 0    4,580
``brisling_rxic_gain16`` 1.7     GDS, recorded  +66.2     0        +12.0 shift FF   10        0 / 0    4,107
===============================  =============  ========  =======  ===============  ========  =======  ========

The sign-off rows give sign-off's figures, the other rows the flow's own on
extracted or estimated wires. Records:

- *First placement of both levels* (``placement.rst``)
- *Partition sign-off, first two whole runs* (``brx_chain_signoff.rst``)
- *Top layout, from placement to GDS* (``brisling_rxic_layout.rst``)
- *Sign-off of both levels on the final layouts* (``signoff_final.rst``)
- *Closing the sign-off items of both levels* (``closing.rst``)
- *Bench runs for scan mode and the weight write after a core reset* (``bench_scan_mode.rst``)
- *Hand-off views* (``handoff.rst``) and *Hold-buffer area* (``hold_buffer_area.rst``)
- *Top global-route overflow* (``top_overflow.rst``)
- *Clock gating* (``clock_gating.rst``)
- *Release 1.0* (``release.rst``): the gated layouts, sign-off runs 6 to 8
  of the partition and 3 to 5 of the top
- *Layout timer against sign-off* (``timer_correlation.rst``)
- *Release 1.1* (``release_1_1.rst``): views of both modes on sign-off's
  parasitics, sign-off runs 9 and 10 of the partition and 6 and 7 of the top
- *Spare cells* (``spare_cells.rst``): both levels with spare cells, the top
  as a trial from a copy of its base placement. Their area leaves the spares
  out.
- *TX I/Q swap ECO* (``eco_tx_swap.rst``): the spare-cell bases signed off
  (sign-off 11 of the partition, 8 of the top) and the ECO on the top's
  routed base, whose first whole run (ECO 1) failed only its record check,
  since the changed top had no row in ``runs/signoff.csv`` yet. From these
  rows on, the area counts the spares.
- *Release 1.2* (``release_1_2.rst``): the clean release run of commit
  ac3f64d, sign-off 12 of the partition, 9 of the top and ECO 2.
- *Power breakdown of release 1.2* (``power_breakdown_1_2.rst``) and *Power
  recovery* (``power_recovery.rst``): the power-recovered layouts of release
  1.3. Sign-off 13 of the partition failed only its record check, and sign-off
  10 of the top only levels (the partition's verdict) and record. ECO 3, the
  spares chosen as in release 1.2, failed its goal of 400 nets routed again
  (449) besides levels and record; ECO 4 takes at most 12 spares a cluster.
- *Release 1.3* (``release_1_3.rst``): the clean release run of commit
  68570bf, sign-off 15 of the partition, 12 of the top and ECO 5, with *Power
  breakdown of release 1.3* (``power_breakdown_1_3.rst``) from its folders.
- *Release 1.4* (``release_1_4.rst``): the clean release run of commit
  6dd0a0f, sign-off 16 of the partition, 14 of the top, ECO 7, sign-off 3 of
  the derivative partition and run 3 of the derivative top
- *Derivative for a taller row* (``derivative_tall.rst``): the derivative's
  first placement, first full pass, closure by class and final figures, with
  its partition's power trials
- *Release 1.5* (``release_1_5.rst``): the release runs over the released
  design, the derivative and the speed grade (seven configurations SIGNOFF
  PASS in each): the second, of record, one run of commit dcb839f from an
  empty build folder (rows ``brx_chain`` sign-off 18 to
  ``brisling_rxic_fast`` run 10); the first, of commit 5bdf7b3 with the
  grade's part from commit 3afb33c (sign-off 17 to run 9)
- *Release 1.6* (``release_1_6.rst``): the release run over all nine
  configurations (every one SIGNOFF PASS), of commits 72f05fa and 37f19f5
  in three parts on one build folder (rows ``brx_chain`` sign-off 19 to
  ``brisling_rxic_gain16`` run 4). Its overflow column is the last global
  route figure of each level's log in that run; the partitions of the
  derivative for a taller row and the grade read 2 tracks there, where
  their earlier rows give 0 on the same layouts
- *Release 1.7* (``release_1_7.rst``): the FIFO repair, the layouts and
  whole sign-off runs of the repaired RTL, each fault that a layout or a
  check showed and its mend, the clock-tree power levers and the ECO's
  fixed base wires (rows ``brx_chain`` 1.7 sign-off to
  ``brisling_rxic_gain16`` 1.7, every level SIGNOFF PASS with ``--record``
  but the changed top's first run, which failed its nets-rerouted goal
  with 420). The overflow column is the last global route figure of each
  level's log
- *Speed grade at 1,228.8 MHz* (``speed_grade.rst``): the grade's trial
  netlists, its floorplan and first clock tree, the first full pass and its
  closure runs (runs 6 to 8 on the TX FIFO path), and the final figures of
  the working build's ``brx_chain_fast`` and ``brisling_rxic_fast``
  sign-off with ``--record`` (both SIGNOFF PASS)
- *Clock trees of the speed grade* (``clock_trees_grade.rst``): the grade's
  trial netlists laid out with the released clock settings (clock 1), with
  SLVT clock cells, clock layers of M6 and M7 and a double-width rule
  (clock 2), without the rule (clock 3) and with the grade's settings
  (clock 4), and the grade's settings on a partition 12% wider (clock 5).
  Their final setup misses are the TX FIFO's read side.

The overflow is the global route's figure against the capacity less the
layer adjustment. In sign-off 2 of the top every such edge still had free
tracks, and the router finished with no violation. From sign-off 3 of the
top and 6 of the partition on, the layouts are of the gated RTL. Sign-off 6
of the partition failed only its record check (the figures had moved with
the clock gates); sign-off 3 of the top failed gatesim, clocks, electrical,
levels and record (see *Clock gating* and *Release 1.0*). From sign-off 9 of
the partition and 6 of the top on, the top reads the partition's views of
both modes, written on sign-off's parasitics, and the routed stages are
extracted as sign-off extracts.

The derivative with 16 PA gain states is in its own record (*Derivative
with 16 PA gain states*). Run 1 of its top read the kit's view of the 128x64
bank and ended with 1,552 router markers, and run 2 the copy of that view.
The first sign-off runs judged the layout only, since the derivative's cases
were not yet written; sign-off 2 of the partition ran on them and failed only
its record, and sign-off 3 and run 3 are the recorded runs of ``make
signoff-gain16`` from an empty build folder. Its pictures are ``brx_chain_gain16_routed.png``
and ``brisling_rxic_gain16_routed.png``.

Pictures of the routed levels: ``brx_chain_routed.png`` and
``brisling_rxic_routed.png`` (``make run-pictures``). Both are drawn from the
routed DEF with the cells only, wires and straps hidden.
