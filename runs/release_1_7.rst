Release 1.7
===========

Release 1.7 repairs three faults in the RTL that every configuration shares
and lays every level of the nine configurations out again. The FIFO read
data now changes only at a decision edge, the Gray read pointer that the
write side synchronizes moves one code per core edge, and the frame-grid
property is back in its full form (*Brisling-RXIC specification*, TX path,
RX path, Resets). The documents also close thirteen gaps and false
statements of the specification, interface and integration notes.

The faults
----------

A lane or TX reset that reached the FIFO read side just after a pop zeroed
the popped sample. ``brx_afifo`` cleared ``rdata`` at every edge with the
read side held, and after a decision at the 1st or 2nd core edge after the
fall the hold rose at the 3rd edge, while the chain's subtract (three edges
after the pop) or the term generator (the whole beat) still used the entry.
``rdata`` now loads only at an edge with ``pop_req`` high: the popped entry,
or zero for a request in reset or one that takes nothing.

An overflow discard moved ``read_gray`` by three or four codes at one edge,
so the write side's plain synchronizer could capture a torn pointer, see 11
or more entries and drop a sample with no status bit. The published read
position now sits in a register of its own (``publish_bin``) and steps once
at each pop and then once per edge until it reaches ``read_bin`` (at most
four edges, inside the beat). ``read_gray`` takes its Gray code at the same
edge and drives the synchronizer alone. An immediate assertion checks that
it changes by at most one bit per edge out of reset.

The frame-grid check in ``brx_chain`` had been eased to "no strobe within 7
edges of the last", which passes a strobe 9 edges after the last. It is back
as "once locked, a history strobe lands on ``SLOT_TAKE_UP``", on the frame
sequencer's ``slot`` and ``locked``, with the raw core reset in its
``disable iff``.

The speed grade's and the derivative's patches carry the same modules and
were rebased onto the mended files (commits 14b8fdb and 00609c8).

Tests
-----

The new bench run ``resetpop`` (verification plan, *Runs*) places eleven
FIFO decisions against a lane or TX reset: every lane with its pop at the
1st and at the 2nd edge after the fall, chains 1 and 3 disabled, chain 0
showing its history word, and three TX resets whose 1st edge after the fall
is slot 7, 0 and 1. Sign-off takes at most twelve bench runs, so in the
delivered function (and with it the taller row, the grade and the 16-state
derivative) ``txswap`` replays the same resets after its own part. On the
RTL of commit 0158ce3 the run failed with 462 mismatches, the first of each
reset being::

    chain 0 record 395 expected f282de32 seen f306decb   (lane 0, 1st edge)
    chain 1 record 435 expected 0088ff5b seen 00000000   (lane 1, 1st edge)
    chain 0 record 544 expected edd80bb5 seen ee7a0b09   (lane 0, 2nd edge)
    chain 0 record 694 expected f2c9f18b seen ff5dff71   (TX, slot 7)
    chain 0 record 734 expected fb68fc26 seen ff6900b2   (TX, slot 0)
    chain 0 record 774 expected 06750413 seen ff4800aa   (TX, slot 1)

and ``txswap`` failed with 238 (delivered function), 229 (grade) and 238
(16-state derivative) mismatches. Every run passes on the mended RTL.

``make fault-assertions`` damages copies of the RTL and expects each to fail
for its own reason: the pointer jumping at the decision fails scan on
"read pointer changes by 2 bits in one edge", a history strobe one core
cycle late fails resetpop on "history strobe off the frame grid", and the
old ``rdata`` clear fails resetpop on its first residual. The intact copy
passes both runs. CI runs it.

Layouts
-------

Each layout of the mended RTL showed one more fault, and each was mended
before the next (layout timing at SS unless sign-off is named):

=========  ==============================================  ==================================================
Commit     What the layout or sign-off showed              Mend
=========  ==============================================  ==================================================
14b8fdb    grade top -0.8 ps, ``read_gray[2]`` to          ``publish_bin`` holds the published position and
           ``read_gray[0]`` through seven shift-mode hold  ``read_gray`` only feeds the synchronizer
           buffers on ``read_gray``'s output               (00609c8): grade top +36.6 ps
00609c8    changed top -274.2 ps on the ``GAIN[24]``       loads of a new net pull only its driver, with 1/m
           read-back, whose NAND the ECO put at x = 271    (b555cd6): changed top +68.8 ps
           um among the select's loads
b555cd6    partition sign-off fails electrical alone:      input ports' nets held during repair (311f5b9)
           ``rx_rst_n`` meets the FIFO reset gate with no
           buffer
311f5b9    partition sign-off fails its power goal alone:  BUFx4 leaf clusters, as the taller row sets
           15.05 mW, the tree builder's BUFx12f on 221 of  (85c76a4): 14.69 mW in a trial sign-off
           273 leaves (clock 2.74 mW)
85c76a4    own scan check of the taller row's partition:   inferred clock gates off in synthesis (eec1e49)
           two chains through ``u_rx_fifo.rdata`` do not
           shift, behind four inferred ICGs whose test
           enable synthesis tied low
eec1e49    grade partition -3.2 ps, ``read_bin`` to        the grade's RX read data behind a clock gate on
           ``rdata`` with the request's load mux behind    ``pop_req`` (a2bb960)
           seven shift-mode hold buffers
a2bb960    partition sign-off fails its power goal alone:  the same gate in every design's RX FIFO
           14.806 mW (clock 2.457 mW)                      (``GATE_READ``, 0566362)
c8a6403    partition 14.95 mW against 14.80 mW; base top   leaf clusters of up to 32 registers in the
           10.01 mW against 9.45 mW and one repeater net   partition (43a4b4e); ``BUFx4`` leaves and the
           0.385 ns against the 0.32 ns slew limit         slack beyond the target spent for power at the
                                                           top (08159d4): 14.48 and 9.12 mW, no net over
                                                           the slew limit (see Power)
08159d4    changed top: 420 nets routed again against      the base's wires fixed while the patch routes
           the goal of 400, 280 of them base nets that     (a3f2b98): 169 nets, see The ECO
           the router moved out of the patch's way
=========  ==============================================  ==================================================

The power weight of the partition's synthesis had inferred four clock gates
for the read data once its load condition became ``pop_req`` alone, and
sign-off passed both levels of the taller row on that netlist: only the own
scan shift check saw the broken chains.

Power
-----

Sign-off on the first layouts of the repaired RTL read 14.95 mW for the
partition and 10.01 mW for the base top, against goals of 14.80 and 9.45 mW
(release 1.6: 14.72 and 9.43 mW). The breakdown of both runs
(``scripts/power_breakdown.py``) put the top's whole rise in its clock tree,
3.15 mW against 2.51 mW in release 1.5's changed top. The tree builder had
put ``BUFx12f`` on 232 of the top's leaves. In the partition the tree
builder filled most leaf clusters with only 5 to 20 registers, so its 518
``core_clk`` buffers spent a third of the tree's power in their own
internal power.

We judged the levers on routed layouts with the stage power estimate
(``flow/power_estimate.tcl``) on the flow's own extraction and sign-off's
activity of those first runs. On the first layouts it gives sign-off's
figures to the digit (14.9 and 10.0 mW). Own cells at TT, in mW:

===========================================  =========  =====================================
Trial                                        Estimate   Seen besides
===========================================  =========  =====================================
partition as first laid out                  14.95      setup +44.0 ps (sign-off)
partition, power priced in placement and     14.87      clock -0.21 mW, logic +0.15 mW
repair
partition, leaf clusters of up to 32         14.52      setup +50.9 ps, hold +13.4 ps (flow)
partition, leaf clusters of up to 48         14.47      setup +35.8 ps (flow)
top as first laid out                        10.00
top, ``BUFx4`` leaves                        9.49
top, ``BUFx8`` leaves                        9.52
top, ``BUFx4`` leaves, clusters of 32        9.60       latency spread 409 ps, 4,488 hold
                                                        buffers
top, ``BUFx4`` leaves, slack spent           9.46       setup +24.9 ps (flow), 809 clock
                                                        buffers
top, ``BUFx8`` leaves, slack spent           9.72
top on the new partition's views             10.04      229 tracks of global-route overflow
top on those views, ``BUFx4``, slack spent   9.15       setup +34.7 ps, hold +15.4 ps, 46
                                                        tracks
top on those views, ``BUFx8``, power priced  9.44
===========================================  =========  =====================================

The partition takes clusters of 32, which keep the setup margin. The top
takes ``BUFx4`` leaves with the slack beyond its target spent for area and
power. The same settings gave 9.46 mW on the old views and 9.15 mW on the
new ones, so layouts of one setting still differ by about 0.3 mW. The
speed grade and the 16-state derivative set their own trees and keep them
(their layouts were rebuilt with the new settings and came out identical).

By cell class (the breakdown's per-instance table, sign-off at TT):

=======================  ==========  ==========  ==========  ==========
Cell class               Partition,  Partition,  Base top,   Base top,
                         first       final       first       final
=======================  ==========  ==========  ==========  ==========
clock tree buffers       2.487       2.032       3.147       2.359
ICGs                     0.076       0.076       0.102       0.109
flops and latches        8.248       8.235       4.603       4.541
hold buffers             0.245       0.234       0.080       0.112
repair and port buffers  0.529       0.566       1.273       1.155
synthesized and repair   3.367       3.340       0.806       0.839
logic
total                    14.951      14.483      10.012      9.115
=======================  ==========  ==========  ==========  ==========

The repeater net that failed the slew limit on the first base top
(``load_slew12035/A``, 0.385 ns) was a 25 um connection that the router
had taken 260 um round the band, and the shift-mode ECO's four rounds left
it over the limit. The new layout has no net over the limit (worst
0.285 ns at SS).

The ECO
-------

On the new base the changed top's first sign-off failed one goal::

    fail nets_rerouted  420 (at most 400)

The patch step routes 143 nets again (the 66 new nets, the base nets whose
pins changed and the used clusters' tie nets). The other 277 were base nets
that the router moved out of the way, most of them within x = 440 to 520 um
in the band, where the register block's new decode logic lies and M6 is the
only east-west layer over the weight banks. The first detailed route there
began with 101 violations, 59 of them shorts on M6. Three changes did not
help: a larger global-route reserve on M6 and M7 for the new nets (421 and
422 nets), tapping the buffered copy with the fewest loads (426) and at most
8 cells from one spare cluster (457).

The patch step now fixes every base wire while it routes, so that the
touched nets are fitted round them, and then routes once more with every
wire free only if violations are left. On the new base the first pass left
3 (end-of-line spacing on M2 between a term generator net and the
``TX_SWAP`` repeater net), and the second pass mended them while moving 26
base nets. 169 nets then differ from the base, and the changed top's
setup is +33.5 ps and hold +15.4 ps on the flow's extraction.

The run
-------

The layouts and sign-off runs of this session went on clones of the project
with build folders under ``/var/cache``: one for the delivered block, one
for the taller row, and the earlier session's clone for the speed grade and
the 16-state derivative, whose layouts it rebuilt where their stamps had
changed. Each part ran as ``make signoff-<design> SIGNOFF_FLAGS=--record``,
one whole sign-off at a time, with layouts and trials beside it. The
sign-off command refuses ``--release`` together with ``--record``, so every
figure was recorded by whole runs, whose record check is N/A. On the same
build the delivered block's three levels were then run once more with
``--release``, which compares their figures with the record; the other
configurations had no run with the release bars.

Whole sign-off runs of 2026-12-26 (times UTC, commit of the clone):

==========  =======  =======================  =============================================
Start       Commit   Part                     Outcome
==========  =======  =======================  =============================================
01:53       ed11356  speed grade              both levels PASS; own checks PASS
02:40       ed11356  16-state derivative      both levels PASS; own checks PASS
03:27       787fca4  delivered block          ``brx_chain`` PASS, ``brisling_rxic`` PASS,
                                              ``brisling_rxic_eco`` FAIL (nets rerouted,
                                              420)
04:10       787fca4  taller row               both levels PASS
04:49       a3f2b98  changed top              ``brisling_rxic_eco`` PASS (167 nets routed
                                              again); own checks of both tops PASS
05:16       a3f2b98  delivered block,         ``brx_chain``, ``brisling_rxic`` and
                     ``--release``            ``brisling_rxic_eco`` PASS, record check
                                              19 of 19 at each
==========  =======  =======================  =============================================

Rebuilt at commit 787fca4 from copies of those build folders, the speed
grade's and the 16-state derivative's layouts came out identical to the
ones signed off (the DEFs compared), and so did the taller row's partition.

Results
-------

Sign-off's figures of the last whole run of each level
(``build/signoff/NAME/report.json``); own power is the total less the
macros:

=========================  =======  =========  =========  ==========  ======  ==============  ==========
Level                      Verdict  Setup SS   Hold       Own power   IR      Mutants, ctrl   Coverage
=========================  =======  =========  =========  ==========  ======  ==============  ==========
``brx_chain``              PASS     +51.3 ps   +10.1 ps   14.48 mW    0.20%   100%, 85%       100, 100
``brisling_rxic``          PASS     +35.8 ps   +15.4 ps   9.12 mW     0.72%   93.3%, 95%      98.8, 98.7
``brisling_rxic_eco``      PASS     +35.2 ps   +15.4 ps   9.12 mW     0.72%   93.3%, 95%      98.8, 98.7
``brx_chain_tall``         PASS     +40.2 ps   +6.4 ps    14.70 mW    0.24%   100%, 85%       100, 100
``brisling_rxic_tall``     PASS     +35.7 ps   +14.1 ps   8.86 mW     0.76%   93.3%, 95%      98.8, 98.7
``brx_chain_fast``         PASS     +24.7 ps   +10.2 ps   21.52 mW    0.41%   100%, 85%       100, 100
``brisling_rxic_fast``     PASS     +46.4 ps   +12.6 ps   12.12 mW    0.85%   93.3%, 95%      98.8, 98.7
``brx_chain_gain16``       PASS     +29.2 ps   +9.5 ps    15.16 mW    0.25%   100%, 85%       100, 100
``brisling_rxic_gain16``   PASS     +66.2 ps   +12.0 ps   9.80 mW     0.61%   93.3%, 95%      98.8, 98.7
=========================  =======  =========  =========  ==========  ======  ==============  ==========

The own checks (``make checks`` on the parasitics of those runs, the
changed top's with its ECO) all pass, the floorplan fault targets fail on
their damaged inputs as they must, and the hand-off views read back. The
main figures:

==================================  ===================  ==================  ==================  ==================
Check                               Delivered block      Taller row          Speed grade         16 gain states
==================================  ===================  ==================  ==================  ==================
flat func, setup SS / hold FF       +33.5 / +13.4 ps     +33.2 / +7.6 ps     +24.7 / +12.6 ps    +29.1 / +10.8 ps
flat shift, setup SS / hold         +273.0 / +13.4 ps    +420.0 / +7.6 ps    +240.6 / +6.6 ps    +393.2 / +7.8 ps
``core_clk`` flat, insertion        582.9 ps, 56.4 ps    513.0 ps, 67.4 ps   470.9 ps, 46.9 ps   482.2 ps, 56.8 ps
and spread (SS)
``core_clk`` in a partition,        170.1 ps, 18.3 ps    185.6 ps, 27.7 ps   137.3 ps, 15.1 ps   171.0 ps, 10.6 ps
insertion and skew (SS)
hold buffers, partition / top       4.18% / 3.81%        3.27% / 4.43%       4.00% / 2.90%       3.88% / 5.29%
SLVT, partition / top               4.74% / 4.21%        4.00% / 2.29%       6.03% / 8.27%       4.83% / 4.94%
partition utilization               57.19%               57.10%              56.61%              58.01%
scan chains, longest                151, 225             151, 229            169, 226            151, 228
==================================  ===================  ==================  ==================  ==================

``runs/signoff.csv`` holds the figures of these runs, and the layout
pictures in ``runs/`` are of these layouts. CI (``.ci/run`` with an empty
HOME on a clean clone of commit 2ce0091): 25 passed, 0 failed in 15.3 min.

What was not run or stays open
------------------------------

- Release bars: only the delivered block's three levels were run with
  them (PASS). The taller row, the speed grade and the 16-state derivative
  were recorded by whole runs but not run with the release bars.
- The top's global route ends 46 tracks over its derated capacity, against
  an aim of 0 to 19; detailed routing is clean.
- The flat ``core_clk`` insertion is 582.9 ps at SS against the limit of
  595 ps (release 1.6: 554.4 ps). Its rise was not analysed.
- The power goals are met by 0.32 and 0.33 mW, about the spread between
  layouts of one setting (0.31 mW between the two top trials with the final
  settings).
- The speed grade's partition misses its power aim (21.52 against 20.2 mW)
  and the 16-state derivative's top its aim (9.80 against 9.7 mW). The
  released top's tree settings were not tried on either.
- No bench run of the delivered function makes an overflow discard that
  changes more than one bit of the old pointer, so the one-bit pointer check
  is seen to fail only on the scan run of a damaged copy.
- ``make cases`` reports the first access of the delays run 1.00 core cycle
  from the bank clear, under the generator's margin of 2.0, and ends
  FAILED, as at release 1.6; the locked delays case stands. It was not run
  again in this session.
- The earlier record listed the clock gating check as passing a
  synthesized netlist with no gate found. That was a misreading of its
  line for the spares: on the synthesized netlists it finds 41 gates over
  2,402 of 6,774 flops in the partition and 88 gates over 2,903 of 5,812 at
  the top, as on the final ones.
