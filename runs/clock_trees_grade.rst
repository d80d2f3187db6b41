Clock trees of the speed grade
==============================

The speed grade keeps the SoC's clock budgets in picoseconds, so the flat
``core_clk`` insertion must stay under 595 ps at SS on a block that is wider
than the released one (*Brisling-RXIC specification*, Targets). We aimed at
about 410 ps in the top to the far partition's clock pin and about 160 ps
inside the partition. Every run below lays out the trial netlists of the
grade (the delivered function synthesized at 1,228.8 MHz without the grade's
pipeline patch) in the trial outline, a block 592.2 um wide with partitions
126.36 um wide. They were built with ``make chain_fast-final
chain_fast-abstract top_fast-final`` at eight threads. The insertion figures
come from our clock check (``make check-clock`` pointed at the grade's
netlists and at sign-off's parasitics of both levels, extracted by
``signoff run --only parasitics`` for each layout), the rest from the flow's
own reports. The check reads the released top's constraints, as its make
rule names them, and the level tables below come from a timer session on the
same parasitics with the grade's constraints, which reads the pins up to
4 ps earlier.

Where the time went
-------------------

With the released clock settings the first tree reached the far partition
(``u_chain0``, 495 um west of the ``core_clk`` pin) at 390 ps at SS. The top
registers, which the tree builder balances against the partition's own
latency from its timing view, came out at up to 571 ps, and the partition
added 166.5 ps behind its pin. The path to the far pin, routed and extracted,
was (SS, late derate, ps):

=====  ========================  ===================  =====  =====  =====
Level  Cell                      Place                In     Cell   Wire
=====  ========================  ===================  =====  =====  =====
0      root buffer on port net   ``BUFx16f`` LVT      5.6    22.0   0.2
1      port buffer               ``BUFx4`` LVT        27.8   25.5   0.1
2      test clock mux            ``OA222x2`` SLVT     53.4   39.2   0.2
3      tree root                 ``BUFx16f`` LVT      92.8   26.0   19.1
4      trunk, x = 492 um         ``BUFx12f`` LVT      137.9  31.5   17.2
5      trunk, x = 379 um         ``BUFx12f`` LVT      186.5  30.0   10.3
6      trunk, x = 305 um         ``BUFx12f`` LVT      226.8  32.5   11.6
7      trunk, x = 223 um         ``BUFx12f`` LVT      270.9  27.7   4.3
8      trunk, x = 186 um         ``BUFx12f`` LVT      303.0  27.6   13.6
9      leaf at the pin           ``BUFx4`` LVT        344.1  41.5   0.7
\      ``u_chain0/core_clk``                          386.3
=====  ========================  ===================  =====  =====  =====

Three things stand out. The tree builder starts at the port and gives the
port's own net a root buffer of its own, which drives nothing but the port
buffer and costs 22 ps. The trunk is the root and five LVT ``BUFx12f`` over
494 um, at about 30 ps of cell delay and 4 to 19 ps of wire each. The leaf
that drives the partition pin is a ``BUFx4`` at 41.5 ps. Inside the
partition the deepest register sat six cells below the pin (root, two
levels, a leaf, the clock gate and a buffer under the gate), 177.7 ps after
the edge at its pin in the partition's own extraction.

What we tried
-------------

Each idea was built at the clock tree stage on the same placement and judged
on the tree's own estimates first (SS, late derate, ps). The top's trials
used the partition views of the released clock settings.

=================================================  =============  =============
Top, at the clock tree stage                       Partition      Top
                                                   pins           registers
=================================================  =============  =============
released settings                                  378.4 - 390.1  530.4 - 573.3
``BUFx24`` added, ``BUFx24`` root                  366.8 - 396.9  530.0 - 583.4
non-default rule on every level                    378.4 - 390.1  530.4 - 573.3
clock wires priced as M6                           378.4 - 390.1  530.4 - 573.3
buffers at most 150 um apart                       366.8 - 386.2  532.2 - 548.9
SLVT clock cells                                   311.6 - 332.9  469.9 - 500.7
SLVT, buffers at most 100 um apart                 333.5 - 345.0  484.5 - 527.7
SLVT, ``BUFx24`` added                             319.2 - 344.1  478.0 - 523.8
SLVT, own feed of three ``BUFx24`` SLVT 120 um     319.4 - 339.3  469.2 - 503.0
apart on M6 and M7 to the middle, tree below it
SLVT, clock layers M6 and M7                       291.3 - 302.6  461.1 - 484.9
=================================================  =============  =============

SLVT cells gave the only large step, about 6 ps a level. Neither stronger
buffers nor other spacings helped, because a stage of wire and buffer costs
about the same whichever way the trunk is cut. The feed line that we built
by hand shows this best: a ``BUFx24`` SLVT with 120 um of M6 took 42 to 50
ps a stage in the estimates, close to the tree builder's own levels, so a
hand-built trunk would not buy back the balancing that the tree builder does
for the gated branches and the partitions' latency. The price of the clock
wires did not move the tree, since the tree builder prices its upper levels
by the layers on which they will be routed.

=================================================  =============
Partition, at the clock tree stage                 Registers
                                                   from the pin
=================================================  =============
released settings                                  171.9 - 190.5
SLVT clock cells                                   163.7 - 172.9
SLVT, leaf clusters of up to 32                    152.6 - 163.6
SLVT, leaf clusters of up to 40                    149.3 - 163.3
SLVT, clusters of up to 40 within 30 um            156.3 - 168.4
SLVT, ``BUFx16f`` leaves                           154.1 - 164.8
SLVT, clusters of up to 64 on ``BUFx16f``          150.2 - 161.8
SLVT, ``BUFx8`` to ``BUFx16f``, ``BUFx24`` root    155.2 - 166.8
=================================================  =============

Clusters of up to 64 registers on ``BUFx16f`` leaves take one level off the
deepest branch, and need 170 clock buffers instead of 243.

Two ideas reached routing beside the grade's settings, as the runs clock 2
and clock 3 in the table of *Runs*. A non-default rule of double width and
spacing on every clock net above the leaves made the estimates about 25 ps
faster, but the router writes every wide rule on M4 to M7 as default-width
wire in this kit, because the layers' width tables hold no double width, and
it then drops the rule's spacing too. The released trunk's own rule on its
first four nets ends the same way. Clock layers of M6 and M7 at the top made
the estimates faster, and routed they brought the partition pins 14 ps
earlier but not the flat insertion, because the released tree already ran
about 1,800 of its 2,800 um of upper-level wire on M6. They also raised the
skew and the global-route overflow, so both ideas were dropped. Every row
but the first also holds the partition's settings below:

=====================================  ========  =======  ========  =========  ========  ==========
Routed, clock check at SS              Flat      Flat     Latest    Partition  Overflow  Hold
                                       (ps)      skew     pin       (ps)       at GR     buffers
=====================================  ========  =======  ========  =========  ========  ==========
clock 1, released settings             570.7     45.5     390.1     166.5      222       1,507
clock 2, SLVT, M6 and M7, wide rule    472.8     53.7     321.3     145.2      169       1,334
clock 3, SLVT, M6 and M7               480.9     69.9     302.1     145.1      395       1,425
clock 4, grade settings                475.5     38.5     316.0     147.9      313       1,291
=====================================  ========  =======  ========  =========  ========  ==========

The hold buffers are the top's. The partition had 2,076 to 2,087 in every
run.

What the grade keeps
--------------------

The grade's settings (``flow/chain/settings_fast.tcl`` and
``flow/top/settings_fast.tcl``) build every clock tree of both levels from
SLVT buffers, take the tree builder's root buffer off the ``core_clk`` port
net again (``unbuffered_clock_ports``), and build the partition's leaf
clusters of up to 64 registers on ``BUFx16f`` (``clock_cluster_size``). The
clock scripts read the two new settings only where a settings file sets
them, so the released design and the derivative run the same commands as
before. The path to the far pin is now:

=====  ========================  ===================  =====  =====  =====
Level  Cell                      Place                In     Cell   Wire
=====  ========================  ===================  =====  =====  =====
0      port buffer               ``BUFx4`` LVT        2.2    27.5   0.1
1      test clock mux            ``OA222x2`` SLVT     29.8   39.5   0.2
2      tree root                 ``BUFx16f`` SLVT     69.5   21.9   18.2
3      trunk, x = 503 um         ``BUFx12f`` SLVT     109.5  23.8   16.7
4      trunk, x = 398 um         ``BUFx12f`` SLVT     149.9  23.5   13.7
5      trunk, x = 300 um         ``BUFx12f`` SLVT     187.2  24.7   3.9
6      trunk, x = 266 um         ``BUFx12f`` SLVT     215.8  19.6   9.8
7      trunk, x = 193 um         ``BUFx12f`` SLVT     245.1  24.4   10.4
8      leaf at the pin           ``BUFx4`` SLVT       279.9  33.8   1.6
\      ``u_chain0/core_clk``                          315.4
=====  ========================  ===================  =====  =====  =====

Inside the partition the deepest register is five cells below the pin
(root, two levels, the clock gate of the NCO's low accumulators and the leaf
under it), 152.6 ps after the edge at the pin, against six cells and
177.7 ps before. Routed and extracted, before (clock 1) and after (clock 4):

===============================  ======================  ======================
Clock check, SS (TT, FF)         Clock 1, released       Clock 4, grade
===============================  ======================  ======================
flat insertion (ps)              570.7 (432.8, 358.5)    475.5 (376.8, 324.1)
flat skew (ps)                   45.5 (31.7, 28.1)       38.5 (31.4, 28.3)
partition pins (ps)              376.9 - 390.1           304.3 - 316.0
top registers (ps)               527.1 - 570.7           442.2 - 475.5
weight banks' clock pins (ps)    385.6 - 500.8           315.7 - 407.8
history SRAM's clock pin (ps)    408.2 - 473.3           382.6 - 442.8
partition insertion (ps)         166.5 (124.8, 101.5)    147.9 (114.4, 98.9)
partition skew (ps)              17.2 (13.3, 12.1)       13.2 (10.5, 12.0)
===============================  ======================  ======================

The SRAM clock pins still hang four levels above their registers' leaf. The
levels are faster now, so the weight banks lead their registers by 51 to
91 ps at the clock tree stage instead of 60 to 99 ps, and the top's hold
repair put a buffer at 33 macro pins instead of 16.

===================================  ===================  ===================
Layout, flow's reports               Clock 1, released    Clock 4, grade
===================================  ===================  ===================
top setup at global route            -109.6 ps, TNS -340  -123.1 ps, TNS -136
top setup, final                     +4.5 ps              -35.9 ps, TNS -317
top overflow at global route         222                  313
top hold buffers, area               1,507, 3.24%         1,291, 2.83%
partition setup at global route      +14.6 ps             +12.5 ps
partition setup, final               +26.1 ps             +25.7 ps
partition hold buffers, area         2,076, 3.79%         2,085, 3.88%
SLVT share, top and partition        7.82%, 8.07%         9.45%, 8.22%
flat timing, func SS setup           +4.5 ps              -35.9 ps
flat timing, hold FF func and shift  +13.6 ps             +13.0 ps
===================================  ===================  ===================

The flat timing ran with the grade's constraints on the same parasitics. The
worst setup path at global route is in both layouts the weight read data of
``u_wport3`` into ``u_chain3``, which later repair clears. The final miss of
the grade's layout is the TX FIFO's read side (``u_tx.u_fifo``, from the
synchronized write pointer to ``rdata``), which the repair of shift-mode hold
padded with four hold buffers on the data pin, against three in the released
settings. In shift mode the FIFO's entries hang on the ``tx_clk`` tree and
its read registers on the ``core_clk`` tree. The balance of ``scan_clk`` at
the test clock muxes is struck at SS, where the read registers see the edge
2 ps after the entries on average (13 ps before them with the released
settings). At FF they see it 19 ps after the entries (8 ps after), and with
the derates on the two unshared trees the worst pair is 81 ps apart (69 ps). The group is the top's slowest with the released
settings too, so the grade's pipeline work on the top has to leave it room
for these buffers, or the shift-mode balance has to hold at FF as well. The
higher overflow lies in the same east part of the band (x from 400 to
590 um) as before, and detailed routing closed with no violation in every
run.

Margin and what is open
-----------------------

The routed trunk costs about 0.39 ps a micron from the root to the far leaf.
A block 620 to 650 um wide puts the far pin 30 to 60 um farther out, which
would add about 12 to 23 ps to the pins and, through the balance, to the top
registers. We checked this with the run clock 5, the grade's settings on a
partition outline of 2,610 sites (141.48 um, 12% wider, the same cells) and
a block 652.7 um wide:

===============================  ======================  ======================
Clock check, SS                  Clock 4, 592.2 um       Clock 5, 652.7 um
===============================  ======================  ======================
flat insertion (ps)              475.5                   483.5
flat skew (ps)                   38.5                    57.7
partition pins (ps)              304.3 - 316.0           293.6 - 332.0
partition insertion (ps)         147.9                   145.4
top overflow at global route     313                     6
top hold buffers, area           1,291, 2.83%            1,685, 3.60%
===============================  ======================  ======================

The far partition gained little, but the tree builder balanced the four pins
less evenly (38 ps apart, against 12 ps), which took the flat skew to
57.7 ps. The grade's extra flops (about 890 a partition) were in none of
these runs. They may add a level to the partition's tree, about 25 ps, which
the check has to show on the first full pass. No cap on the partition's
growth follows from the trunk.

These figures rest on the trial netlists and outline. The grade's pipeline
patch adds flops and width, so the check must run again on the grade's
first full pass. Sign-off was run for parasitics only. The released design
and the derivative were not rebuilt here. Their stage stamps take in the
changed clock scripts, so their tree stages run again once. We ran the tree
stage of each of their four levels with the changed scripts in a scratch
folder, on copies of their placed databases, and each wrote a database equal
byte for byte to its own. Left open:

- The test clock mux (an ``OA222x2`` from synthesis, 39.5 ps) and the LVT
  port buffer (27.5 ps) are now a fifth of the way to the far pin.
- The released trunk rule still covers the first four nets behind the
  ``core_clk`` port, where the router writes it as default-width wire and
  the nets lose the double spacing that the tree builder would give them.
- The shift-mode skew across the TX FIFO, described above (settled in the
  grade's closure, run record *Speed grade at 1,228.8 MHz*, runs 6 to 8:
  the balance counts the registers behind clock gates and launches the TX
  tree late).
- The weight banks' clock lead fell to 51 ps at its least, near their 50 ps
  hold requirement.
