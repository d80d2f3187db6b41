Layout timer against sign-off
=============================

The layout flow repairs timing on its own figures, so a gap between its timer
and sign-off's is either margin given away or a miss that the next change can
expose. On the release 1.0 layouts the flow's final report differed from
sign-off by up to 20 ps of setup at FF and 10 ps of hold in shift at FF at the
top. We traced that gap endpoint by endpoint and fixed the flow where it was
more hopeful than sign-off.

How it was traced
-----------------

``flow/timer_trace.tcl`` times a routed level in the layout timer for one mode
and corner and writes every endpoint's worst slack. Three inputs can be
chosen: the parasitics (the flow's own extraction in the session, or a SPEF),
the partition views, and whether the slow and fast corners are loaded
together, as the flow's repair and report stages do, or one at a time, as
sign-off does. ``scripts/timer_compare.py`` sets the endpoint slacks beside
those of sign-off's timing report of the same layout and lists the largest
differences. Each variant changes one input:

==============  ==========================================================
Variant         Inputs
==============  ==========================================================
flow            both corners loaded, the flow's own extraction, as in the
                flow's last stages
one corner      one corner loaded, the flow's own extraction
sign-off SPEF   one corner loaded, sign-off's parasitics
==============  ==========================================================

The partition views are those that sign-off read in each case, so they are
not a cause here (their own read-back is in *Hand-off views*).

Causes
------

**Extraction.** With sign-off's SPEF in place of the flow's extraction, the
median difference went from -2.5 to 0.0 ps and the largest hopeful one from
+27.2 to +0.4 ps (top, hold, ``func`` at SS). The flow's extraction came from
the layout tool's own extractor, after the kit's wire settings. Extracting
the partition's routed database four ways showed why:

==============================================  ==================  ==================
Extraction of the release 1.0 partition         Resistance (total)  Capacitance (median
                                                                    net, to sign-off's)
==============================================  ==================  ==================
layout tool, after the kit's wire settings      2.91 Mohm           1.16
layout tool, from the saved database            6.85 Mohm           1.16
layout tool, LEF and DEF read afresh            6.85 Mohm           1.16
OpenROAD, LEF and DEF, the kit's vias           6.99 Mohm           1.00
==============================================  ==================  ==================

The kit's wire settings give the via resistance in kilohms, and in the
layout tool they left every via at 0.0172 ohm in place of 17.2. Apart from
that, the layout tool's extractor gives 16% more capacitance than OpenROAD's
on the same rules file and DEF. Sign-off extracts with OpenROAD from the DEF,
so the flow now does the same in its routed stages (``time_extracted_wires``
in ``flow/common.tcl``), and its SPEF equals sign-off's.

**Reference register of the port budgets.** With the same SPEF and one corner,
the partition's input-port hold still read up to 2.1 ps more hopeful at FF
and 3.9 ps at SS than sign-off (``weight_read[53]`` from ``wrd_data[53]``, for
example). A budget that counts from the mean clock arrival names the register
nearest that mean when the constraints are read, and the flow read them on
the placement's estimates, before the extraction. The routed stages now read
the constraints again once the SPEF is in. The same path then gives 25.7 ps in
both timers, and the largest hopeful difference fell to 0.1 ps at FF and
1.5 ps at SS.

**The two timers themselves.** With sign-off's SPEF and constraints read after
it, what is left is pessimistic in the layout timer, except for a few ps at
endpoints with over 140 ps of slack:

- Output hold with a reference register: the layout timer takes the late
  arrival at the reference register where sign-off takes the early one, so
  the APB outputs read up to 119 ps worse in shift at SS (``apb_prdata[26]``:
  159.2 ps against 278.2 ps). Their slack is ample in both, but the flow's
  hold repair sees less of it than there is.
- Lockup latch D pins read up to 67 ps worse for setup (``scan_lockup_1_2/D``
  at SS: 309.8 against 377.1 ps), from the latches' time borrowing.
- The APB read data registers read 7 ps worse for hold in shift at SS
  (``u_apb.prdata[24]/D``: 18.1 against 25.0 ps).

**Both corners in one session.** Loading the slow and fast corners together
changed the worst figures by 0.5 ps or less. On the new partition it leaves
40 endpoints up to 8.7 ps more hopeful for hold at FF (multiplier registers
such as ``g_slice[1].u_slice.u_cmul.qi_low[21]``), every one with over 93 ps
of slack. The flow keeps its two-corner repair.

Figures
-------

Worst slack in ps. *Hopeful* is the largest amount by which the layout timer
read an endpoint better than sign-off.

Release 1.0 layouts (commit 25ef35a), before the fix:

=================  =====  ======  ======  ========  ==============  =============
Level, check       Mode   Corner  Sign-   Flow      Flow, sign-off  Hopeful, flow
                                  off                SPEF
=================  =====  ======  ======  ========  ==============  =============
block setup        func   SS      60.2    50.2      55.8            +10.4
block hold         func   SS      41.5    42.3      41.6            +27.2
block setup        func   FF      408.8   388.8     390.7           +10.5
block hold         func   FF      16.0    16.5      16.0            +14.3
block setup        shift  SS      305.9   297.2     306.2           +16.7
block hold         shift  SS      25.0    15.2      18.1            +27.2
block setup        shift  FF      643.3   641.7     643.1           +15.7
block hold         shift  FF      14.1    4.1       6.5             +14.3
partition setup    func   SS      29.6    25.3      29.5            +3.5
partition hold     func   SS      32.7    33.0      32.7            +10.4
partition setup    func   FF      465.0   461.7     465.0           +7.4
partition hold     func   FF      10.4    9.9       12.4            +9.2
partition hold     shift  SS      32.7    33.0      32.7            +10.4
partition hold     shift  FF      10.0    9.6       12.0            +9.2
=================  =====  ======  ======  ========  ==============  =============

Layouts of this release, after the fix, on the sign-off runs of the working
copy that came before the release run:

==================  ======  =======  ========  =========  ==============
Level, check        Mode    Corner   Sign-off  Flow       Hopeful, flow 
==================  ======  =======  ========  =========  ==============
block setup         func    SS       56.8      56.8       +2.7
block hold          func    SS       45.3      45.3       +0.3
block setup         func    FF       392.6     370.4      +8.9
block hold          func    FF       16.1      16.1       +2.8
block setup         shift   SS       416.9     416.7      +2.6
block hold          shift   SS       29.3      22.3       +5.0
block setup         shift   FF       695.3     695.2      +8.9
block hold          shift   FF       16.1      11.8       +2.8
partition setup     func    SS       29.6      29.5       +1.7
partition hold      func    SS       32.7      32.7       +1.5
partition setup     func    FF       465.0     465.0      +10.2
partition hold      func    FF       10.4      10.3       +8.7
partition hold      shift   SS       32.7      32.7       +1.6
partition hold      shift   FF       10.0      9.9        +8.7
==================  ======  =======  ========  =========  ==============

The flow's worst figure now equals sign-off's or lies below it in every row.
The few ps by which single endpoints still read better are all far from the
worst: every top endpoint read more than 1 ps better lies at least 18 ps
above the worst of its mode and corner (shift hold at FF), and at least
50 ps above it everywhere else. The block's setup at FF reads 22 ps worse
than sign-off at the ``res_data3`` outputs, and its shift hold 4 to 7 ps
worse at the APB outputs and read data registers, all from the reference
register and the APB paths named above.

Not done
--------

- TT was not traced, since the flow repairs at SS and FF alone.
- The layout timer's pessimism at output ports with a reference register is
  left as it is. It costs hold buffers where sign-off sees ample slack, which
  the hold-buffer report does not separate out.
