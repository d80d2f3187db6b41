Hand-off views
==============

``make handoff`` built the views of both levels from the layouts of commit
279870d (partition sign-off run five, top sign-off run two) and the
parasitics that those sign-off runs extracted, at 4 threads. From empty
folders it took 72 s, and a second call with nothing changed 5 s. The
constraints read were those of the commit. The run was made in a build folder
of its own, with copies of the synthesized netlists and of the commit's
constraint files, because the working tree's partition constraints were being
changed for shift mode at the time.

What was built
--------------

For each level, in ``build/handoff/<level>/``: the GDS, netlist and sign-off
SPEF of each corner as copies, the LEF abstract, a timing view for SS, TT and
FF each in a session with that corner alone, the constraints of ``func`` and
``shift``, and the hold-buffer report. The block's LEF and timing views are
new. They are written by the partition's own scripts, which now also take a
database, an output folder and a SPEF, and the partition's hand-off views are
written the same way. Its views for the top's layout are made as before: the
LEF and all three timing views came out byte for byte the same.

The constraints are written by ``write_sdc`` from a session on the final
database with the three corners loaded, after the source constraints have
been read with the budget helper. Each budget that counts from the mean clock
arrival comes out as a ``-reference_pin`` on the register nearest that mean
at all three corners. With several corners loaded the writer names the slow
library in ``set_driving_cell``, and that name is taken out, since a session
of another corner cannot find it.

How each view was read back
---------------------------

The LEF and the timing view of each level go into a wrapper that holds the
level as one macro, in a die 10 um larger on every side. The check fails
unless every port bit of the final netlist is a pin of both views with the
same direction, the LEF has no other signal pin, the supply pins lie on the
level's supply layer alone (M5 and M9), every routing layer up to that one is
obstructed and the outline equals the routed die. The macro is then placed
and the wrapper timed through the view, on the functional constraints with
the budgets counted from the clock pin. The same constraints time the level's
own layout and parasitics, and every port's setup and hold slack must agree
within 2 ps::

    port bits 704, LEF signal pins 704, supply layer M9, obstructions LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 ...
    outline 571.482 x 97.74 um, placed at 9.984 9.984 581.466 107.724, pins without shape 0
    port slacks compared 1066, largest difference -1.2 ps (hold at scan_out[60]), tolerance 2 ps
    PASS brisling_rxic views at SS

========  ==================  ============================  ============================
Corner    Port slacks         Largest difference,           Largest difference,
          (partition, block)  partition                     block
========  ==================  ============================  ============================
SS        964, 1066           +0.7 ps (``scan_out[14]``)    -1.2 ps (``scan_out[60]``)
TT        964, 1066           -0.3 ps (``res_data[26]``)    -0.8 ps (``scan_out[33]``)
FF        964, 1066           -0.2 ps (``wwr_data[62]``)    -1.0 ps (``scan_out[38]``)
========  ==================  ============================  ============================

The raw resets are not compared. Their only bound is a ``set_max_delay
-ignore_clock_latency``, which a view holds as a setup check against its
clock pin, so the view counts the level's own clock latency there. Through
the views they read up to 206.7 ps better than in the level (``tx_rst_n`` at
SS: 616.8 ps in the level, 823.5 ps through the view). Each report lists them.

Each mode's constraints are read into a session of each corner on the final
netlist and the hand-off SPEF, with the partition's views at the top. The
check fails on a query that matches nothing, on a line that is not a plain
constraint (a ``source``, a variable, a path on our machines), on a driver
with loads but no parasitics, and on an unconstrained endpoint. The timer
also lists inputs that drive nothing (``cfg_wdata[31:24]`` of the partition,
``apb_penable`` and ``apb_pprot`` of the block) and, at the top, the
partitions' raw reset pins, which a ``set_max_delay`` alone bounds. Each such
item is accepted only once it is seen to be one of these, and the source
constraints give the same list. Read into the layout tool's timer on the same
layout, the hand-off constraints gave the same worst slacks as the source
constraints to 0.1 ps (top, ``func`` at SS and FF, ``shift`` at SS).

============  =========  ==========================  ==========================
Level, mode   Corner     Hand-off constraints        Sign-off, same layout
============  =========  ==========================  ==========================
partition     SS         setup +47.6, hold +33.9     setup +48.2, hold +33.9
``func``      FF         setup +466.5, hold +13.1    setup +467.0, hold +13.1
partition     FF         hold +8.4                   hold +8.5
``shift``
block         SS         setup +55.1, hold +34.6     setup +56.0, hold +34.6
``func``      FF         setup +373.8, hold +13.8    setup +424.6, hold +15.7
block         SS         hold +16.9                  hold +25.7
``shift``     FF         hold +4.7                   hold +9.6
============  =========  ==========================  ==========================

The partition agrees with sign-off to 0.6 ps. The block does not, by up to
50.8 ps of setup at FF and 8.8 ps of hold in shift at SS, but the source
constraints give the same figures as the hand-off ones in that timer, so the
gap lies between the layout tool's timer and sign-off's and not in the
constraints. Which of the two is right at the top was not looked into.

The hold-buffer report counts the buffers of the final database against the
standard-cell area of its DEF (the two must hold the same buffers), finds the
first stage database that holds each buffer, and groups the buffers by the
endpoints nearest their outputs. It is quoted in *Hold-buffer area*.

Partition views written on the flow's extraction
------------------------------------------------

The partition's views in ``build/chain/abstract``, with which the top was
laid out and signed off, are written before sign-off on the layout flow's own
extraction. Read back against the partition's timing on sign-off's parasitics,
they fail the 2 ps tolerance at 419 of 964 port slacks at SS. The same layout
with its views written on sign-off's parasitics passes:

========  =====================================  =====================================
Corner    Flow's extraction (setup, hold)        Sign-off's parasitics (setup, hold)
========  =====================================  =====================================
SS        -10.0 to +1.4 ps, -1.3 to +9.8 ps      within 0.7 ps
TT        -6.6 to +0.9 ps, -0.9 to +6.0 ps       within 0.3 ps
FF        -4.5 to +0.6 ps, -0.6 to +4.1 ps       within 0.2 ps
========  =====================================  =====================================

The largest differences are at the partition's outputs, whose arcs come out
later on the flow's extraction. The top's timing through those views is
therefore pessimistic for setup and optimistic for hold at paths that start
at a partition output, by up to 9.8 ps of hold at SS and 4.1 ps at FF. Among
these are the weight write data into the band registers, which took 124 hold
buffers at the first weight port (*Hold-buffer area*). The flat timing check
reads the partition's netlist and is not affected.

Bad inputs
----------

Each check was run once on a spoiled copy of a good input, by hand with the
scripts and variables that make passes:

=====================================================  ======  ======================================
Spoiled input                                          Check   Result
=====================================================  ======  ======================================
partition LEF without pin ``txh_data[5]``              views   FAIL, ``LEF: no pin txh_data[5]``
partition Liberty without pin ``res_valid``            views   FAIL, ``Liberty: no pin res_valid``
partition Liberty, a setup table 10 ps later           views   FAIL, ``txh_valid`` 4.5 ps worse
block LEF without ``VSS``                              views   FAIL, ``LEF: no GROUND pin VSS``
partition views on the flow's extraction               views   FAIL, 419 faults
block constraints, a load on ``res_data7[0]``          SDC     FAIL, matches nothing
block constraints, no output delay at one port         SDC     FAIL, ``not constrained: res_data2[5]``
block constraints, ``source`` of the budget helper     SDC     FAIL, line 1 does not stand alone
partition SPEF without the net of ``cfg_addr[0]``      SDC     FAIL, driver without parasitics
block hold buffers against the partition's list        report  FAIL, the hold buffers differ
block with six stage databases left out                report  FAIL, 1547 buffers in no stage
block against a budget of 5%                           report  FAIL, 6.06% (budget under 5%)
=====================================================  ======  ======================================

Not checked
-----------

- The GDS is a copy of the file that sign-off judged (DRC and LVS) and is
  not read back here.
- The timing views are of ``func`` alone. They hold no arc for ``scan_in``,
  ``scan_en`` or ``scan_mode``, so the top's sign-off in ``shift`` does not
  time the scan paths into the partitions. Nothing here times shift mode
  through a view.
- The views' ``minimum_period`` and the clock tree delays that they state are
  not compared with the levels'.
- The timing-model writer warns that it leaves out exceptions with ``-to``,
  which here are the clock crossings. Their paths are inside the levels, and
  no port slack showed a difference from them.
- In ``shift`` at the top the layout tool warns that a model cannot know that
  the partition's two clock pins switch together. The flat timing check
  covers those paths.
- The gap between the layout tool's timer and sign-off at the top was not
  traced.
- The test placement places the macro alone. No route was made to its pins.
