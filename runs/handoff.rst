Hand-off views
==============

The views of both levels are written by ``make handoff`` from the final
layouts and the parasitics that sign-off extracted, and each is read back
before it is listed with its checksum in ``build/handoff/views.sha256``. The
figures below are those of the release 1.1 run (*Release 1.1*, commit
811c2be), in which ``make signoff`` built them from an empty build folder.

Order of the build
------------------

The partition's views are made before the top's layout. Once the partition
is routed, a sign-off run of its own (``--only parasitics``, in
``build/signoff/brx_chain_views``) extracts it, the views are written on
that SPEF, and each is read back against the partition's own timing on the
same SPEF. The top's first stage depends on those read-back reports, so a
view that fails them stops ``make`` before the top's layout starts. After the
partition's whole sign-off run, ``make check-view-parasitics`` shows that the
two runs' SPEF files are the same at every corner, their date lines aside::

    PASS brx_chain SS parasitics of the views equal the sign-off run's
    PASS brx_chain TT parasitics of the views equal the sign-off run's
    PASS brx_chain FF parasitics of the views equal the sign-off run's

The top is then laid out and signed off against these views, and its own
views are written on the parasitics of its sign-off run.

In release 1.0 the top was laid out and signed off against partition views
written on the layout flow's own extraction. Read back against the
partition's timing on sign-off's parasitics, those failed the 2 ps tolerance
at 419 of 964 port slacks at SS (setup -10.0 to +1.4 ps, hold -1.3 to
+9.8 ps), hopeful for hold at paths that start at a partition output. The
cause of that extraction's difference is in *Layout timer against sign-off*.

What was built
--------------

For each level, in ``build/handoff/<level>/``: the GDS, netlist and sign-off
SPEF of each corner as copies, the LEF abstract, three timing views for each
of SS, TT and FF, the constraints of ``func`` and ``shift``, and the
hold-buffer report. Each timing view is written in a session with one mode
and one corner:

==========================  ==================================================================
View                        Written from
==========================  ==================================================================
``<level>_<corner>_func``   the functional constraints, scan ports held by case analysis
``<level>_<corner>_shift``  the shift constraints with ``scan_en`` and ``scan_mode`` free
``<level>_<corner>``        the functional view, with every arc of the shift view that it
                            lacks (``flow/merge_views.py``)
==========================  ==================================================================

The partition's view of both modes takes 70 arcs from its shift view, at 33
pins: setup and hold at each ``scan_in`` bit, ``scan_en`` and ``scan_mode``.
Its ``scan_out`` arcs are the same in both modes and come from the
functional view. The block's view of both modes takes every arc of its shift
view, because they all count from ``scan_clk``.

The constraints are written by ``write_sdc`` from a session on the final
database with the three corners loaded, after the source constraints have
been read with the budget helper. Each budget that counts from the mean clock
arrival comes out as a ``-reference_pin`` on the register nearest that mean
at all three corners. With several corners loaded the writer names the slow
library in ``set_driving_cell``, and that name is taken out, since a session
of another corner cannot find it.

How each view was read back
---------------------------

The LEF and each timing view go into a wrapper that holds the level as one
macro, in a die 10 um larger on every side. The check fails unless every
port bit of the final netlist is a pin of both views with the same
direction, the LEF has no other signal pin, the supply pins lie on the
level's supply layer alone (M5 and M9), every routing layer up to that one is
obstructed and the outline equals the routed die. The macro is then placed
and the wrapper timed through the view, on one mode's constraints with the
budgets counted from the clock pin. The same constraints time the level's
own layout and parasitics, and every port's setup and hold slack must agree
within 2 ps. In ``shift`` both sides leave ``scan_en`` and ``scan_mode``
free. The view of both modes is read back in ``func`` at every port, and in
``shift`` at the partition's scan ports (128 slacks) and at every port of the
block. The partition keeps its functional arcs at the data ports in that
view, which differ from its shift arcs by up to 8.4 ps (``wrd_data[100]``
setup at SS), so those ports are held to the shift view alone.

Largest difference between level and view:

==========  ======  ==============  ===========  ===========  =================  =================
Level       Corner  Port slacks     func view    shift view   both modes,        both modes,
                    (func, shift)                             in func            in shift
==========  ======  ==============  ===========  ===========  =================  =================
partition   SS      964, 1,030      -0.8 ps      -0.8 ps      -0.8 ps            +0.8 ps (128)
partition   TT      964, 1,030      -0.3 ps      -0.3 ps      -0.3 ps            -0.3 ps (128)
partition   FF      964, 1,030      +0.2 ps      +0.2 ps      +0.2 ps            +0.2 ps (128)
block       SS      1,066, 1,372    -1.2 ps      -1.4 ps      -1.2 ps            -1.4 ps
block       TT      1,066, 1,372    -1.3 ps      -1.0 ps      -1.3 ps            -1.0 ps
block       FF      1,066, 1,372    -1.0 ps      -0.9 ps      -1.0 ps            -0.9 ps
==========  ======  ==============  ===========  ===========  =================  =================

Every read-back passed. The partition's view of both modes is compared in
``shift`` at its 128 scan port slacks.

The raw resets are not compared. Their only bound is a ``set_max_delay
-ignore_clock_latency``, which a view holds as a setup check against its
clock pin, so the view counts the level's own clock latency there. Each
report lists them.

Each mode's constraints are read into a session of each corner on the final
netlist and the hand-off SPEF, with the partition's views at the top. The
check fails on a query that matches nothing, on a line that is not a plain
constraint (a ``source``, a variable, a path on our machines), on a driver
with loads but no parasitics, and on an unconstrained endpoint. The timer
also lists inputs that drive nothing (``cfg_wdata[31:24]`` of the partition,
``apb_penable`` and ``apb_pprot`` of the block) and, at the top, the
partitions' raw reset pins, which a ``set_max_delay`` alone bounds. Each such
item is accepted only once it is seen to be one of these, and the source
constraints give the same list.

The gap between the layout tool's timer and sign-off on the same top, which
release 1.0 left untraced, is traced in *Layout timer against sign-off*.

Scan paths at the top
---------------------

With the partition's scan arcs in its views, the top's sign-off in ``shift``
times 124 paths from the block's ``scan_in`` ports into the partitions and
124 from the partitions' ``scan_out`` pins, which release 1.0 left untimed.
The worst of them in the release 1.1 run are +3.1 ns of setup (at
``u_chain0/scan_in[1]``, SS) and +45.5 ps of hold (at ``u_chain3/scan_in[4]``,
FF). The top's shift repair and shift ECO now see them too.

The hold-buffer report counts the buffers of the final database against the
standard-cell area of its DEF (the two must hold the same buffers), finds the
first stage database that holds each buffer, and groups the buffers by the
endpoints nearest their outputs. It is quoted in *Hold-buffer area*.

Bad inputs
----------

Each check was run once on a spoiled copy of a good input. The first row is
``make check-readback-fault``, on the views of release 1.1. The others were
run by hand with the scripts and variables that make passes, on the views of
commit 279870d, and the checks that they exercise are unchanged since:

=====================================================  ======  ======================================
Spoiled input                                          Check   Result
=====================================================  ======  ======================================
partition view of both modes without the arcs of       views   FAIL, ``setup at scan_in[0] is``
``scan_in[0]`` (read back in ``shift`` at SS)                  ``2942.7 ps in the level and INF``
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
- In ``shift`` the partition's view of both modes is held to the level at
  its scan ports only, as above.
- The views' ``minimum_period`` and the clock tree delays that they state are
  not compared with the levels'.
- The timing-model writer warns that it leaves out exceptions with ``-to``,
  which here are the clock crossings. Their paths are inside the levels, and
  no port slack showed a difference from them.
- In ``shift`` at the top the layout tool warns that a model cannot know that
  the partition's two clock pins switch together. The flat timing check
  covers those paths.
- The test placement places the macro alone. No route was made to its pins.
