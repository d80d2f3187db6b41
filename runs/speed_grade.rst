Speed grade at 1,228.8 MHz
==========================

The speed grade closes the delivered function at a ``core_clk`` of 813.8 ps
(integration notes, *Speed grade at 1,228.8 MHz*). Every run below used the
working build at eight threads for the flow, with the level tags
``chain_fast`` and ``top_fast``. Placed and routed slacks are the flow's
own at SS unless a line names sign-off or our flat timing check. The clock
trees have a record of their own (*Clock trees of the speed grade*).

Trial netlists
--------------

Trial 0 is the delivered function without the grade's patch, synthesized at
the grade's clock: what the released pipeline gives at 813.8 ps. Trial 1 is
the first netlist with the patch. Synthesis fills each stage up to its own
estimate, so at 814 ps the figures of both look alike; synthesized against a
500 ps clock, every stage of the patched partition meets it (the longest,
the nibble products, at 509 ps), while the released one misses it by 204 ps
(the multiply at 769 ps).

==================================  =====================  =====================
Synthesis at 814 ps                 Trial 0 (released)     Trial 1 (patched)
==================================  =====================  =====================
partition cells, flip-flops         24,328, 6,770          26,494, 7,890
partition area                      3,747.6 um2            4,167.6 um2
top cells, flip-flops               15,598, 5,809          15,985, 5,956
top area                            5,037.1 um2            5,106.5 um2
==================================  =====================  =====================

The partition holds about 230 flip-flops a chain more than the plan's 7,660
in all, mostly the multiply's nibble-product stage, and the top 147 more
(term generator 104, history 32, weight ports and register block the rest).

Placed, before the first full pass (SS, ideal clocks, scan flops, clock
gates, OCV and uncertainty in):

===========================  ================================  ================================
Placed setup, worst          Trial 0                           Trial 1
===========================  ================================  ================================
partition                    +16.1 ps (``weight_read`` to the  +15.8 ps (nibble products to
                             multiply, 731.9 ps)               the byte sums)
top                          -0.3 ps (TX FIFO read data to     -9.7 ps (a partition's
                             the term generator's squares)     ``scan_out`` to the block's,
                                                               functional mode)
===========================  ================================  ================================

Both were within the 5% of the period (about -40 ps) that the plan asks of
a placed trial, so no further RTL change was made. Trial 0's partition
routed to +26.3 ps at sign-off's SS, and its top to +23.0 ps in the flow's
extraction, with 222 tracks of global-route overflow. The top's miss in
trial 1 is the functional budget of the scan outputs: the block is 58 um
wider, and the partition drove its scan outputs as late as its 100 ps budget
allowed (389 ps behind its clock pin). The grade's partition keeps them to
450 ps before the end of the period instead (integration notes, Pins, power
and scan).

First full pass and closure
---------------------------

The partition's outline came from trial 1's placement (2,600 sites, die
140.94 x 65.61 um), and the block followed it (650.538 x 97.74 um). The
first full pass met the partition and the top alone, but our flat timing
check failed functional setup at SS:

===  ==========================================================  =================
Run  What changed                                                Flat func setup,
                                                                 SS
===  ==========================================================  =================
1    first full pass, once the top's ``scan_clk`` trace          -56.3 ps
     followed the inverter pairs that repair had put on it
     (the shift ECO stopped on them at first)
2    shift hold leaves the shifting flops' functional inputs     -82.7 ps
     out, in the partition's placed repair only (the routed
     round did not see the setting)
3    the same in every shift hold repair                         +24.4 ps, flat
                                                                 shift hold -100.0
4    shift hold first holds the nets into those inputs, then     +3.8 ps, shift
     repairs what is left                                        hold met
===  ==========================================================  =================

In run 1 the register block's write data (``u_regs.acc_wdata``) missed by
56.3 ps, behind eight hold buffers at its D pin; in run 2 each partition's RX
FIFO read data missed by 82.7 ps behind four. The shift-mode hold repair adds
these. It runs with ``scan_en`` free, so it also times each scan flop's
functional input under ``scan_clk``, where the crossings of the FIFOs and the
APB handshake see the skew between the trees that ``scan_clk`` drives. A
buffer right at the D pin also delays the functional path into it, and the
functional repair ran before the shift repair. Run 3 left those inputs out
of the shift repair, which cleared functional setup but failed flat shift
hold by 100 ps: the timer times D in shift mode even with ``scan_en`` held at
1, as sign-off does. Run 4 holds the nets into those inputs while the shift
repair first runs, so it buffers the violating branch further up, and a
second repair takes what is left. The partition then carries 2,231 hold
buffers (3.72% of its area) and the top 2,155 (4.39%).

Run 4's worst flat functional path is the top's TX FIFO read data
(``u_tx.u_fifo.rdata[15]``) at +3.8 ps, with two hold buffers one gate ahead
of the D pin, under the +16 ps of setup margin that the grade keeps at SS.
Its cause is the shift-mode skew between the ``tx_clk`` and ``core_clk``
trees under ``scan_clk`` at FF, which the scan clock balance sets at SS
(*Clock trees of the speed grade*). It is listed as open.

A last change before the sign-off runs: in run 4 setup repair moved the APB
decode's loads from four input buffers onto the ports' own nets (sign-off's
``port_buffers`` failed on ``apb_paddr[2]``, ``[3]``, ``[5]`` and
``apb_pwdata[24]``). The grade's top now holds the input ports' nets while
setup repair runs at placement, after the tree and at global route (run 5).
That layout is the one signed off below; its flat functional setup at SS
moved from +3.8 to -2.1 ps on the same TX FIFO path.

Floorplan and first clock tree
------------------------------

The partition's width came from trial 1's scan-inserted placement on a core
of 2,600 sites: 4,995.3 um2 of placed cells and taps (54.7%), grown by the
5.8% that trial 0 grew from placement to routing, at 58% gives 140.0 um of
core, so the core kept 2,600 sites (die 140.94 x 65.61 um). Routed, the
cells and taps took 56.51% of it. The block followed at 650.538 x 97.74 um
with 10.044 um channels. The first clock tree of the grade on this outline,
with the settings of *Clock trees of the speed grade*, met the plan's budget
with room to spare (our clock check on sign-off's parasitics, SS):

=====================================  ===========  ==============
Figure                                 Plan         Run 5
=====================================  ===========  ==============
top, block pin to the partition pins   <= 420 ps    305.7 to 325.4
partition, pin to its registers        <= 165 ps    140.6 to 141.9
flat insertion                         < 595 ps     496.2
flat skew                              <= 100 ps    68.3
skew in a partition                    <= 80 ps     18.9
=====================================  ===========  ==============

So the partition's growth needed no cap.

RTL freeze
----------

The grade's RTL froze with the first full pass, at commit 31a6726
(``fast/pipeline.patch`` as it stands since), and both grade configurations
took their ``die_area_um2`` goals from the outlines that 58% gave then
(9,248 um2 for the partition, 63,584 um2 for the top). The closure below
changed the layout scripts and settings only.

Second attempt at the TX FIFO path
----------------------------------

We timed the top of run 5 again in shift mode at FF, on the flow's
extraction, and read the hold path into ``u_tx.u_fifo.rdata[15]`` before the
shift ECO: the entries (``u_tx.u_fifo.entry[*]``, on the ``tx_clk`` tree,
behind eight clock gates) launched at 457 ps and the read data (on the
``core_clk`` tree) captured at 597 ps, -94.6 ps of hold. The routed scan
clock balance had added five delay buffers to the ``tx_clk`` mux, yet the
entries stayed 59 ps ahead of the read data. Two causes:

- The balance counted a clock gate as one register at its own clock pin, so
  the mean of the ``tx_clk`` tree came from its 33 ungated registers and the
  gates, not from the 256 entries behind the gates.
- The two trees share only the ``scan_clk`` port in shift mode. With the 5%
  derates a hold check sets the entries' early arrival against the read
  data's late one over about 600 ps of separate clock path each, so equal
  mean arrivals still leave the entries about 60 ps early at FF.

The hold repair then buffered the read data's cone one gate ahead of the D
pin, on the functional path from the read pointer. Each run below is one
layout of the top, from the floorplan, with the partition of run 5:

===  ==========================================================  ==================  ============
Run  What changed                                                Flow's last         Sign-off
                                                                 report, setup SS    setup SS
===  ==========================================================  ==================  ============
6    the balance counts the registers behind clock gates         -86.3 ps (five      \
     (``scan_balance_through_gates``)                            hold buffers on
                                                                 the read data)
7    the ``tx_clk`` registers are launched 110 ps later than     +16.0 ps            +16.1 ps
     the core's at SS (``scan_balance_offsets``, three delay                         (timing only)
     buffers); logic cells legalized out of the channels
8    setup repair aims at 25 ps; up to six shift ECO rounds      +44.0 ps            +44.1 ps
===  ==========================================================  ==================  ============

Run 6 balanced the means (entries 605 ps, read data 602 ps, at FF) and made
the path worse, which showed the derates as the cause. In run 7 the entries'
hold into the read data needs no buffer, and the hold need moves to the
core-to-TX crossings, which are asynchronous in functional mode and land in
the ``tx_clk`` tree's 6.5 ns period. Its worst path was then the term
generator's cube products (``u_termgen.cube_q_upper[15]``), at +16.1 ps at
sign-off, on the edge of the +16 ps kept: the released top's repair margin
of 5 ps was too small for the grade, and run 8 aims at 25 ps. Run 7 also
failed sign-off's slew check on two repeater nets of the fourth shift ECO
round (0.328 ns against 0.32), which the router had taken 239 um round for
19 um under the east banks; run 8 allows two more rounds, and the fifth ended
with no net within 5% of the limit.

Runs 6 and 7 failed our floorplan check: a resized ``AND2x4`` and the tie
cell of the TX write reset synchronizer came to rest in a channel at
placement (run 5's layout had them too; its floorplan report was older than
the layout). The channels carry a soft blockage, which legalization does not
keep. Placement now legalizes such cells again with the channels
hard-blocked and the cells that may stay there held (repair buffers and the
lane test clock muxes); the released and derivative tops have none, so
nothing changes for them.

Final figures
-------------

Sign-off runs of 2026-12-24 with ``--record`` in the working build:
``brx_chain_fast`` on run 5's partition and ``brisling_rxic_fast`` on run 8's
top, both SIGNOFF PASS, and our checks (``make checks`` with the grade's
files) on their parasitics:

==========================================  ======================  ======================
Figure                                      ``brx_chain_fast``      ``brisling_rxic_fast``
==========================================  ======================  ======================
setup, worst, SS (sign-off)                 +49.0 ps                +44.1 ps
hold, worst (sign-off)                      +11.1 ps                +14.4 ps (FF)
flat func setup SS / hold FF                \                       +44.0 / +12.5 ps
flat shift setup SS / hold FF               \                       +247.2 / +12.5 ps
synthesized cells, flip-flops               26,494, 7,890           15,972, 5,956
placed cells                                31,089                  28,186
utilization                                 56.51% (check)          \
hold buffers                                2,231, 3.72%            1,735, 3.57%
SLVT                                        6.01%                   9.07%
static IR drop                              0.41% of 1.0%           0.85% of 2.0%
own-cell power at TT                        21.70 mW (aim 20.2)     12.42 mW (aim 13.0)
clock power at TT                           3.82 mW                 \
wire                                        126,859 um              504,792 um
global-route overflow                       0                       150 tracks
coverage, lines / branches                  100% / 100%             98.8% / 98.7%
mutants, all / control                      100% / 85% (1)          93.3% / 95%
scan chains, longest                        35, 226                 169, 226
==========================================  ======================  ======================

(1) With the grade's saturate case changed so that its chains adapt
(commit dcb839f, run record *Release 1.5*, second run); 93.3% / 85% before.

The partition's power is 7% over the grade's aim. Its clock tree draws
3.82 mW, with SLVT buffers and 64-register leaf clusters on ``BUFx16f`` for
the insertion budget, and the flat insertion came out at 493.6 ps against
595 ps, so the next layout can give some of that speed back for power. The
top's overflow of 150 tracks lies mostly on M6 over the weight banks in the
east half of the band, where the scan ports (169 at the block, 35 a
partition) run east and west; detailed routing finished without a
violation.

The hand-off views of both grade levels are in ``build/handoff_fast``
(``make handoff_fast``): 36 view and constraint read-backs and the
partition's view parasitics at three corners, all PASS, in the release run
(for run 8's top; the working build's read-backs were of run 5's). The floorplan check passes on both placed
levels and fails on the four damaged inputs of ``make
check-floorplan-fault`` with the grade's level (slot, pin, mux, and the
released top checked with the grade's settings).

The release run (run record *Release 1.5*) rebuilt both grade levels from an
empty build folder and gave every figure above again, to the last digit.
