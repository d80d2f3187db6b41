Closing the sign-off items of both levels
=========================================

Both levels were rebuilt from the floorplan on a narrower partition, with a
shift-mode ECO stage on the routed database, a new grid at the top and hold
repair without padding. The partition was then judged whole twice (runs four
and five, the second with ``--record``) and the top once. Each layout pass is
``make chain-final chain-abstract`` or ``make top-final``, two to four minutes
at 8 threads.

Partition outline
-----------------

Run three routed 4,552.7 um2 of cells and taps in a core of 136.0 x 65.07 um,
51.8%. At the 58% target with the height kept, the core is
4,552.7 / 0.58 / 65.07 = 120.6 um wide, 2,234 sites. The top follows the
partition's LEF: its core shrinks from 11,713 to 10,573 sites, with the
channels and both columns unchanged.

The floorplan check then failed::

    FAIL utilization placed 57.1%, routed estimate 66.2% (x1.16), window 54.0 to 62.0%

Its projection still used the 16% growth planned before the first pass. On
run three the cells grew by 3% from the stitched placement to the routed
layout, and with that figure the check passes (``placed 57.1%, routed
estimate 58.8% (x1.03)``). Run five reads 58.77% routed.

Extraction that never reached the timer
---------------------------------------

The layout tool hands extracted parasitics to the timer only through a SPEF
(its message is quoted in ``tools/logs/layout_excerpts.txt``). The top's functional ECO, the final reports and the
partition's timing views had therefore all been timed on placement
estimates. That is why the last top record had a functional hold miss of
-12.5 ps in the flow's report that neither the ECO's repair nor sign-off
saw. Every extraction now goes through ``time_extracted_wires``,
which writes and reads the SPEF. On the partition the flow's final hold at
FF then read +9.9 ps against sign-off's +9.8 ps on the same layout (run four).

Shift-mode hold
---------------

A new stage, ``15_shift_eco``, works on the routed database with
``scan_mode`` and ``scan_en`` at 1 and both corners loaded. At the top it
first balances scan_clk again at the test clock muxes, on extracted wires,
against the core_clk tree, adding or removing delay buffers at each mux. It
then repairs slew and hold, routes the changes and extracts again, for up to
four rounds. On the final top the TX tree's registers saw scan_clk at 644 ps
against 872 ps for core_clk, and the stage added seven delay buffers at the
TX mux (875 ps). The worst shift-mode hold went from -254 ps before the
balance to +11.3 ps.

Shift-mode hold repair at placement is no longer run at the top. It had
bought about 2,400 hold buffers against skews between the trees that were
estimates there and that the routed balance removed.

Slew on the partition scan inputs
---------------------------------

The scan inputs are held by case analysis in functional mode, so their nets
carry no slew in the functional repair. The shift repair now runs
``repair_design`` in shift mode (126 slew misses found at the top), with a
slew margin of 40% at placement. Rerouted repeater nets in the band still
came out up to a third slower than estimated, so the shift ECO repairs slew
again on extracted wires. Each of its four rounds left one net over the
limit, and the last, ``load_slew11783/A`` at 0.339 ns, stands in
``signoff/pending``.

Hold-buffer area
----------------

The hold buffers of the run-one top were traced back to the stage that
inserted them and to the endpoint they delay:

==================================  ===========  =========  =================================================
Stage                               Buffers      Area um2   Largest group of endpoints
==================================  ===========  =========  =================================================
repair after the tree (functional)  1,112        97.0       ``u_wport0.op_wdata`` (SI)       
shift repair at placement           1,316        106.1      ``u_apb.req_wdata``, ``u_regs.acc_wdata`` (D)
repair at global route              3,170        250.2      ``u_tx.u_fifo.entry`` (D), 490 buffers
==================================  ===========  =========  =================================================

Most of them were padding. Whenever hold repair aims at zero or more, the
router's repair also pads every endpoint that meets hold narrowly, by up to 3%
of the cell area a call where the tree skews on purpose. The repair's own
messages for this are kept with the tool layer's log excerpts.

Sign-off's hold already holds the constraints' 8 ps of hold uncertainty and
the 5% derates, so the flow now carries its margins as extra hold
uncertainty and aims the repair just under zero, which leaves the padding
out. With nothing else changed, the top's hold buffers fell from 17.8% of its
cell area to 6.8%. Together with the shift-mode change above, the final top
has 2,877 hold buffers, 250.1 um2 or 6.06% of its 4,128.6 um2, and the
partition has 1,135, 90.8 um2 or 1.97%. These are the flow's counts of the
``hold*`` cells over the cell area without fill. No script of the project
checks the 8% budget.

Top IR drop
-----------

The drop map of run one showed each weight bank's current leaving through
the one pair of the core's M5 straps that crossed the bank and six vias to
M6 (2.3 mA through one via). Each change below was judged by sign-off's IR
check alone (``--only ir``) on a rebuilt top:

=========================================================  =========  =========  ========================================
Change                                                     VDD        VSS        Worst point
=========================================================  =========  =========  ========================================
run one                                                    3.12%      3.09%      weight bank ``u_wport2.g_slice[0]``
M5 straps of an SRAM grid at 1.08 um, M6 offset            1.72%      1.54%      weight bank ``u_wport2.g_slice[1]``
M8 pitch 21.6 to 10.8 um                                   1.39%      1.27%      same bank
M7 pitch 10.8 to 5.4 um                                    1.15%      0.94%      SRAM clock buffer of ``u_wport2.g_slice[0]``
no halo around the SRAM grid                               1.12%      1.04%      same buffer
M6 pitch 5.4 to 2.7 um                                     1.01%      0.83%      same buffer
SRAM clock buffers beside their clock pins                 0.80%      0.73%      ``hold12098`` beside that bank
=========================================================  =========  =========  ========================================

Sign-off feeds each partition's current in at the middle of each of its M5
supply pins. With the first M6 offset that current ran up to 2.7 um along the
pins to the next M6 strap, which put the partitions at 1.5%. The M6 straps
are now offset to cross the partitions' middle row, and the partitions read
0.01%. This matches the checker's model rather than a physical need, since
any offset is the same to the real partition.

The remaining drop sat in the band's top row, under the partitions, where an
SRAM clock buffer (``BUFx16f``) placed over its bank had been pushed to the
end of a short row, fed by the rails from one side. The buffers now stand
beside their macros' clock pins.

Sign-off
--------

Partition run four (the new outline, hold repair still padded) passed, 26
checks, in 14 min 56 s with 4.9 GB at its peak. Run five, on the final
partition with ``--record``, passed the same 26 checks in 16 min 5 s with
4.9 GB::

    SIGNOFF PASS brx_chain: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
                 goals, faults, record

==========================  ===============  ===============
Figure                      Run three        Run five
==========================  ===============  ===============
core                        136.0 x 65.07    120.6 x 65.07
utilization                 51.8%            58.8%
setup slack, func SS        +33.7 ps         +48.2 ps
hold slack, func FF         +9.5 ps          +13.1 ps
hold slack, shift FF        -0.5 ps          +8.5 ps
cell area                   4,553 um2        4,585 um2
clock skew (sign-off)       80.1 ps          78.6 ps
IR drop                     0.21%            0.25%
power                       17.5 mW          17.5 mW
==========================  ===============  ===============

The top's whole run, with ``--record``, took 15 min 38 s with 6.4 GB at its
peak. It passed 28 checks and left one item open, the slew pin listed in
``signoff/pending``::

    OPEN  electrical   11 of 13 items passed, 81 s
            fail slew/func/SS: 1 pins over; worst load_slew11783/A 0.3393 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew11783/A 0.3393 ns (at most 0.32)
    SIGNOFF OPEN brisling_rxic (not signed off): 28 passed; open: electrical; not applicable:
                 frozen, antenna, rebuilt, faults, record

Slack, IR, gate-level simulation (fixed in the RTL earlier), DRC, LVS and the
partition's level all passed. An earlier whole run of this top, before the
slew repair in the shift ECO, was stopped after five minutes when its
electrical check failed on four repeater pins (worst 0.420 ns).

==========================  ===============  ===============
Figure                      Run one          Run two
==========================  ===============  ===============
die width                   633.0 um         571.5 um
setup slack, func SS        +95.2 ps         +56.0 ps
hold slack, func FF         +9.8 ps          +15.7 ps
hold slack, shift SS        -121.2 ps        +25.7 ps
hold slack, shift FF        -80.4 ps         +9.6 ps
slew, worst at SS           0.413 ns         0.339 ns
IR drop                     3.12%            0.80%
hold buffers (flow count)   10.3%            6.06%
cell area (sign-off)        4,241 um2        3,961 um2
utilization                 69.7%            69.4%
clock skew (sign-off)       408 ps           140 ps
power                       148.7 mW         148.4 mW
==========================  ===============  ===============

The top's global route now ends 3,615 tracks over the capacity less the
layer adjustment (it was 0), on 3,061 edges that all keep free tracks. That
comes from the denser M6 and M7 straps, and the router still finished
clean.

Not checked
-----------

- The IR trials were judged by the IR check alone on layouts rebuilt between
  them, and only the last layout was judged whole.
- The partition's hold-buffer area before this work was not counted.
- The hold repair now aims at -0.01 ps, so the flow accepts a miss of that
  size. Sign-off confirmed hold on both final layouts.
- One slew pin of the top stays over the limit (0.339 ns against 0.32 ns),
  after four rounds of repair in the shift ECO. A fix is still needed, for
  example routing the scan inputs through the band on M6 and M7.
- The slew repair of the shift ECO runs at the top only. The partition's
  shift-mode slew passed sign-off without it.
- The floorplan check's growth factor comes from one routed pass of the
  partition.
- Partition stages 11 and 15 were rerun after run five, when the top's
  changes touched their scripts, and wrote the same DEF, GDS and views byte
  for byte (MD5 compared).
