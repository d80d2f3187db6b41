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
=========  ==============================================  ==================================================

The power weight of the partition's synthesis had inferred four clock gates
for the read data once its load condition became ``pop_req`` alone, and
sign-off passed both levels of the taller row on that netlist: only the own
scan shift check saw the broken chains.

The run
-------

The layouts and sign-off runs went on two clones of the project on
2026-12-25 and 26, each with its build folder under ``/var/cache`` and
empty at the start: one for the delivered block and the 16-state
derivative, one for the taller row and the speed grade. Each design's part
ran as ``make signoff-<design> SIGNOFF_FLAGS=--record``, one whole sign-off
at a time, with layouts of the next design built beside it. The sign-off
command refuses ``--release`` together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), and
``--only`` runs with ``--record`` recorded a top's power without its
partitions (75.05 mW against about 134 mW) and left ``own_power_mw`` as it
was. So the figures were recorded by whole runs, whose record check is
N/A, and no run with the release bars was made.

Whole sign-off runs, in order (the commit is that of the clone):

==========  =======  =============================  =============================================
Start       Commit   Part                           Outcome
==========  =======  =============================  =============================================
21:08       af33e05  delivered block                ``brx_chain`` fails electrical (``rx_rst_n``
                                                    unbuffered); stopped
21:51       311f5b9  delivered block                ``brx_chain`` FAIL, goals alone (15.05 mW)
22:19       311f5b9  taller row                     both levels PASS; own scan check fails two
                                                    chains (inferred gates)
22:52       85c76a4  delivered block                stopped once the scan fault was found
23:10       eec1e49  delivered block                ``brx_chain`` FAIL, goals alone (14.806 mW)
23:24       a2bb960  taller row                     stopped for the gated read data
23:58       2741d1b  delivered block                ``brx_chain`` FAIL, goals alone (14.951 mW)
00:13       91495e7  taller row                     ``brx_chain_tall`` PASS;
                                                    ``brisling_rxic_tall`` FAIL, electrical alone
00:44       c8a6403  delivered block                ``brx_chain`` OPEN (goals pending);
                                                    ``brisling_rxic`` FAIL (electrical, goals;
                                                    levels open); stopped there
==========  =======  =============================  =============================================

The speed grade and the 16-state derivative were laid out on the final RTL
(grade: +24.7 ps partition, +42.1 ps top in the layout's timing at SS) but
not signed off. The changed top's ECO with commit 7c66963 did not run.

Results
-------

Sign-off's figures of the last whole run of each level on the final
layouts (``build/signoff/NAME/report.json``):

==================  =======  =========  =========  ==========  ======  ==============  ===========
Level               Verdict  Setup SS   Hold       Own power   IR      Mutants, ctrl   Coverage
==================  =======  =========  =========  ==========  ======  ==============  ===========
``brx_chain``       OPEN     +44.0 ps   +13.6 ps   14.95 mW    0.23%   100%, 85%       100, 100
``brisling_rxic``   FAIL     +39.7 ps   +14.0 ps   10.01 mW    0.72%   93.3%, 95%      98.8, 98.7
``brx_chain_tall``  PASS     +40.2 ps   +6.4 ps    14.70 mW    0.24%   100%, 85%       100, 100
``..._rxic_tall``   FAIL     +61.8 ps   +12.8 ps   8.93 mW     0.76%   93.3%, 95%      98.8, 98.7
==================  =======  =========  =========  ==========  ======  ==============  ===========

Release 1.6 gave 14.72 and 9.43 mW for the partition and the base top of
the delivered block, so both own-cell figures rose, the top's by 0.58 mW.
Where that went was not analysed in this release's runs. The failing items
of the base top::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew12035/A 0.3846 ns (at most 0.32)
    FAIL  goals        own_power_mw 10.01 (at most 9.45)
    SIGNOFF FAIL brisling_rxic (not signed off): 26 passed; failed: electrical, goals; open: levels

and of the taller row's top::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[2], apb_paddr[8]

``runs/signoff.csv`` holds the taller row's partition as this run recorded
it; the other rows stay release 1.6's, since their levels are not signed off
on the final layouts (the delivered partition's recorded row was lost with
a clone's working tree). CI (``.ci/run`` with an empty HOME on a clean clone
of commit 2741d1b): 25 passed, 0 failed in 12.1 min.

The pictures ``brx_chain_routed.png``, ``brisling_rxic_routed.png`` and
``brx_chain_tall_routed.png`` are of the final layouts; the other pictures
stay release 1.6's.

What was not run or stays open
------------------------------

- The partition's own-cell power goal of 14.80 mW is missed: 14.95 mW at
  TT after the repair (release 1.6: 14.72 mW), in `signoff/pending`. Three
  attempts on the repaired RTL missed it: BUFx4 leaf clusters (kept), the RX
  read data behind its own clock gate (kept) and a hold margin of 5 ps (a
  trial, 14.86 mW). Layouts of the same function differ by about 0.3 mW in
  the clock tree and the hold buffers, more than the goal's margin. With the
  partition open, sign-off leaves both tops of the delivered block open as
  well (check levels).
- The derivative for a taller row: its partition gives SIGNOFF PASS; its top
  failed sign-off on electrical alone (`apb_paddr[2]` and `apb_paddr[8]`
  meeting the APB decode with no buffer). Its settings now hold the input
  ports' nets during repair (commit d66ebe5), but that layout and its
  sign-off did not run in this session.
- The speed grade (laid out, layout timing +24.7 ps partition and +42.1 ps
  top at SS) and the derivative with 16 PA gain states (laid out) have not
  been signed off on the repaired RTL. Their figures in the tables below are
  release 1.6's, on the RTL before the repair.
- The sign-off runs of this release wrote the record (`--record`), since the
  sign-off command refuses `--release` with `--record`, and `--only` runs
  record a top's power without its partitions. So the record check is
  N/A in them and no run with the release bars was made.
- No bench run of the delivered function makes an overflow discard that
  changes more than one bit of the old pointer, so the one-bit pointer check
  is seen to fail only on the scan run of a damaged copy.
- The clock gating check passes a synthesized netlist, whose hierarchy it
  does not enter, with no gate and no flop found; it is meaningful on the
  final netlists, where `make checks` runs it.
- `make cases` (every run) reports the first access of the delays run 1.00
  core cycle from the bank clear, under the generator's margin of 2.0, and
  ends FAILED; it did so at release 1.6 too, and the locked delays case
  stands.
