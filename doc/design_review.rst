Brisling-RXIC design review
===========================

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. The clock gating that was added after RTL freeze
was reviewed the same way, from the specification and the change alone. Each
row is a failing case that the review showed, the fix now in the
specification and the RTL, and the test or run that covers it. Severity is
*function* (wrong results), *target* (a limit missed as measured, or a closure
round lost) or *minor*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames decided three cycles before the pop claimed one sample twice, so a
       lane with one sample gave two frames and the read pointer passed the
       write pointer.
     - function
     - Fixed 8-cycle beat, one pop per beat, valid bit stored with each entry,
       invalid frames give nothing.
     - bench runs ``gaps``, ``drift``, ``resets``
   * - R2
     - Taps and NCOs stepped per frame while the history stepped per beat, so one
       gap left the references off for good.
     - function
     - Taps, NCOs and history advance on the beat, FIFOs write every cycle.
     - bench runs ``gaps``, ``resets`` (tones away from 0 Hz)
   * - R3
     - Frames on any cycle read and wrote one weight address in one cycle.
     - function
     - Frames on the beat grid. 19 is not a multiple of 8.
     - weight macro model assertion, every run
   * - R4
     - Forwarding by address undid APB weight loads and lost updates across
       gain changes.
     - function
     - Eight entries per slice with gain state and age, cleared on disable and
       reset. A gain state is held for three frames.
     - bench runs ``gain``, ``load``
   * - R5
     - Unwritten history and TX pauses fed unknown or stale words into the
       weights, and the weight banks were unset at power-up.
     - function
     - Zero TX entries, fill counter, bank clear after the core reset.
     - bench runs ``delays``, ``gaps``, ``resetmin``; four-state reset check
       (``make check-reset``)
   * - R6
     - The gain state crossed from ``pclk`` unsynchronized and an APB reset
       moved it.
     - function
     - Handshake into one ``core_clk`` register, reset by the core reset only.
     - bench runs ``gain``, ``resets``; crossings check
   * - R7
     - Direct weight windows did not fit the 12-bit map and 32-bit writes
       clobbered half a weight.
     - function
     - Indirect access, the upper half commits, partial strobes fail.
     - bench runs ``load``, ``registers``
   * - R8
     - ``weight_loop_cycles`` measured frame spacing and failed a correct
       design after any gap.
     - target
     - Write edge minus read edge plus one, at each write.
     - partition assertion on every write, bench figure
   * - R9
     - The partition outline was sized before scan and repair.
     - target
     - Outline from the scan-inserted placement with allowance, 58% routed.
     - floorplan check in CI; utilization check (``make check-utilization``)
   * - R10
     - The history SRAM did not fit the band upright.
     - target
     - Superseded by S5: the SRAM stands upright in the west column.
     - floorplan check in CI
   * - R11
     - M7 runs north-south in ASAP7.
     - target
     - Trunk and buses on M6, M7 for drops and straps.
     - top routing; clock check (``make check-clock``)
   * - R12
     - Shift-mode hold behind clock gates was not repaired.
     - target
     - The flow repairs shift with ``scan_en`` free.
     - shift-mode timing at FF in sign-off; flat timing check with
       ``scan_en`` free
   * - R13
     - Latency, free slots, tone reads, term definitions and the FIFO drift
       rule were misstated.
     - minor
     - Corrected in the specification.
     - bench figures; runs ``drift``, ``saturate``
   * - R14
     - Proposed locking ``cells`` at the estimates and skew as sign-off goals.
     - none
     - Not adopted: ``cells`` is a ceiling and clock figures need the
       project's own script at every corner.
     - clock check (``make check-clock``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sign-off holds ``scan_en`` at 1 in shift, so ICGs pass no edge and scan
       flops behind them get no hold check. A late ECO could break a chain at FF
       unseen.
     - target
     - The project's flat timing also runs shift with ``scan_en`` free and
       ``scan_mode`` at 1 on final parasitics at every corner, and fails on an
       unclocked scan flop.
     - flat timing check (``make check-flat-timing``), seen to fail on a
       scan flop with its clock tied off
   * - S2
     - A reset synchronizer's output falls at any time on assertion and reaches
       running synchronous logic (FIFO pointers, valid bits) inside its setup
       window.
     - function
     - Two plain stages after every reset synchronizer, so assertion is
       synchronous too. The minimum reset lengths count them.
     - bench runs ``resets``, ``resetmin``; crossings check
   * - S3
     - The FIFO rules conflicted (no residual against repeat), and a stopped TX
       stream repeated its last sample for every beat.
     - function
     - Empty gives zero TX samples or invalid RX frames until four entries are
       held, full discards down to four, after every reset too.
     - bench runs ``drift``, ``gaps``, ``resets``
   * - S4
     - An APB reset alone left the ``pclk`` copy of a setting at zero while the
       core ran on, and a weight access then hung. A core reset alone gave the
       reverse.
     - function
     - Every setting lives only in its ``core_clk`` register, reads and the
       enabled check go through the handshake.
     - bench runs ``resets``, ``registers``
   * - S5
     - Macros turned by 90 degrees cannot be made in a FinFET process.
     - target
     - Legal orientations only, with the history SRAM in the west column and a
       band of 30 um.
       As built, the partition core is 120.6 x 65.07 um and the block
       571.5 x 97.7 um (run record *Closing the sign-off items of both
       levels*, partition run five and top run two).
     - floorplan check in CI
   * - S6
     - After a core reset the top clears every weight macro, writing zero to
       its 64 words in turn. An APB weight write in the first cycles after the
       reset could reach the weight port while the clear runs and be lost to
       it.
     - function
     - An access that starts while the ``pclk`` domain still sees the core in
       reset ends at once with ``apb_pslverr`` and changes nothing. The
       register block accepts no request until 72 edges after the core leaves
       reset, when the clear has ended, so an earlier weight write waits and
       then lands.
     - bench run ``resets``: a ``WDATA1`` write in the first ``pclk`` cycle
       after ``core_rst_n`` rises ends with an error, the next one starts on
       the first cycle that the slave accepts, reaches the core during the
       clear, completes after it in exactly 8 cycles and is read back

Clock gating change
-------------------

The copies of the RTL named below were built and run on the bench by hand
against the cases in ``tests/cases``, and were not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A FIFO entry loads while its write side is out of reset and doesn't
       see the FIFO full. The full flag is logic behind the read pointer's
       synchronizer in the same cycle, so as an enable it would put that
       logic in front of the ICG latch. Registered a cycle ahead, it would
       let one write through in the first cycle the FIFO is seen full, into
       an entry that may not have been read.
     - function
     - The gate opens on the entry's bit of a one-hot write pointer, which is
       a superset of the load, and the entry keeps its own write condition
       behind the gated clock.
     - Every bench run with lane or TX traffic, since the gate alone selects
       the entry. Nothing covers the write condition, and no sequence at the
       ports can: a write side sees the FIFO full only in the ``scan`` run,
       and the entry at its stopped pointer is never popped before the write
       side writes it again. Copies without ``!full`` and without the whole
       condition pass all 11 runs. Listed as a weakness of the bench, with
       the reason, in the verification plan.
   * - G2
     - An enable taken from a synchronizer's first stage (to win a cycle on
       the full flag or the APB request) can be metastable at the ICG latch
       and resolve one way there and the other way in the second stage. The
       register block then enters EXEC with the settings word's gate shut,
       and the chain gets the previous word with a new write bit.
     - function
     - Every enable comes from the last synchronizer stage or later, or is a
       superset that does not depend on it (G1).
     - Sign-off crossings check, whose synchronizer scheme lets a stage other
       than the last feed only the next flop. It passes on the gated netlists
       of both levels (run record *Release 1.0*). No simulation can show it.
   * - G3
     - If the one-hot write pointer kept its value through a write-side reset
       while the binary pointer went back to 0, the first write after a lane
       reset in traffic would land in the entry after the last one written,
       and the read side would pop stale entries from index 0 on.
     - function
     - The one-hot pointer resets to entry 0 together with the binary
       pointer.
     - Bench runs ``resets`` (each lane reset alone in traffic),
       ``workload`` and ``gaps``. A copy that resets it to entry 1 fails all
       three at chain 0's first enabled residual.
   * - G4
     - The history read register of chain c loads in slot 2+c. An enable
       decoded from the slot counter in that cycle is a compare in front of
       the ICG, whose clock pin sees the edge 85 to 130 ps before the flops
       at SS, so the decode has that much less time than the paths around
       it.
     - target
     - The load is decoded in slot 1+c into a one-hot register
       (``read_select``) that drives the gate.
     - Sign-off timing at SS, which passes on the gated layouts (run
       record *Release 1.0*).
   * - G5
     - The beat group (beat count, fill count, delays in effect) loads on the
       slot 7 strobe, which is held low in reset. With the strobe alone as
       its enable, a core reset in traffic leaves the fill count at 256, and
       for d_c beats after the reset chain c gets words from before the
       reset instead of zero words. The sample valid bit is cleared at the
       frame shift but loads at the pop, when the frame contexts' gate is
       shut, so it can't join their group.
     - function
     - Every gated group with a synchronous reset has the reset in its enable
       (``enable || !rst_n``). A group that also loads at another time stays
       on the free clock.
     - Bench run ``resets`` fails when the reset term is missing at the NCO
       phases, the frame contexts or the chain's frequency settings, and
       every run fails with the valid bit on the gated clock. The resets
       run now enables chain 3 within its delay of a core reset, which
       catches a missing term at the beat count, and the registers run reads
       every ``FCW`` register before its first write (see the Mutants section
       of the verification plan). The resets run also leaves ``WADDR``, the
       staged ``WDATA0`` and every ``DELAY`` non-zero at its core reset, then
       reads ``WADDR``, the low half that the next ``WDATA1`` write commits
       and the delays of chains 0 to 2 before any of them is written again.
       A copy without the term at any one of the three gates fails it at
       that read. The tap line and
       the NCO's frequency words in effect reload before an enabled frame can
       use them, so their reset term shows at no port.
   * - G6
     - The specification said that no port and no chain register sees the
       bus stages hold their words. The configuration bus used to pass on the
       settings word of every EXEC, reads included. After a ``STATUS`` read
       it now still carries the last ``FCW`` or ``CTRL`` word, which the
       partition's ``cfg_addr`` and ``cfg_wdata`` ports and input registers
       show.
     - minor
     - Corrected in the specification. Every reader takes a bus word only
       with its write or valid bit, so no setting and no block port changes.
     - bench runs ``workload`` and ``registers`` (settings writes between
       other accesses)
   * - G7
     - The interface description said that every partition port on
       ``core_clk`` is registered inside the partition. ``txh_valid`` also
       drives the history word's clock gate, whose clock pin is up to 130 ps
       early, so the pin's budget at that gate is shorter than at a flop.
     - minor
     - The interface description names ``txh_valid`` as the exception.
     - Partition sign-off timing, which checks the gate's enable against the
       same 150 ps input budget, which passes on the gated layout (run
       record *Release 1.0*).

Spare cells and the TX I/Q swap ECO
-----------------------------------

The spare-cell plan, the ``TX_SWAP`` change and the method of the metal-only
ECO were reviewed the same way, from the requirements, the specification, the
interface, the integration notes and the change alone, while the ECO scripts
were being written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``TX_SWAP`` sits in ``u_regs`` at the east end of the band and drives
       64 selects beside ``u_termgen`` at the west end, about 420 um away in
       one core cycle. Placed on the nearest spares with no repeater, the
       first ECO layouts missed setup by 1,131 and then 406 ps at SS, and the
       stretched base nets of the ``GAIN`` decode broke ``u_regs.gain`` too.
     - target
     - The new register sits with its data cone, long new nets get repeaters
       on spare buffers every 80 um with the first beside the driver, wide
       inverters get twins, and a base pin pulls a new cell four times as
       hard as another new cell (integration notes, Metal-only ECO).
     - Sign-off of the changed top, ``slack`` and ``electrical`` (run record
       *Release 1.2*)
   * - E2
     - The new register's clock leaf is taken from the nearest register that
       is clocked alike, whatever its arrival; on the first good layout that
       leaf launched the selects 75.6 ps after the second-stage registers'
       leaf, which set the ECO's margin.
     - minor
     - Kept, since the path meets setup with the leaf it has; the run record
       gives the skew.
     - Sign-off of the changed top, ``slack`` (run record *TX I/Q swap ECO*)
   * - E3
     - Copies of the RTL that clear ``TX_SWAP`` on a TX reset alone or on an
       APB reset alone passed every bench run, since only the core reset was
       applied with the field set.
     - function
     - The ``txswap`` run applies ``tx_rst_n`` alone and ``apb_presetn`` alone
       at their minimum lengths in traffic with the field set, and reads it
       back.
     - bench run ``txswap`` of the changed design
   * - E4
     - A gain routine written for release 1.1 writes ``GAIN`` with the upper
       bits zero and so clears ``TX_SWAP`` on a 1.2 block without a trace.
     - minor
     - Kept in ``GAIN``, which leaves the decoder and the error rules as they
       are; the interface now says that software which sets the field owns
       every ``GAIN`` write, and ``ID`` tells the blocks apart.
     - interface description, Registers
   * - E5
     - One write that changes the gain state and ``TX_SWAP`` does not apply
       them together: chain c sees the exchanged terms ``d_c + 1`` beats
       after the first exchanged sample, and the gain after its three-frame
       dwell.
     - minor
     - The interface states both times and recommends changing the field with
       the chains disabled or without a gain change in the same write.
     - interface description, Registers; bench run ``txswap`` (both in one
       write at beat 400)
   * - E6
     - The own checks told spares from design cells by name, so a spare that
       the ECO had put to use (the ``TX_SWAP`` register among them) stayed
       out of the clock, scan and area figures.
     - minor
     - The ECO writes the spares that it used, and the checks of the changed
       top count those as design cells.
     - Own checks of the changed top (run record *Release 1.2*)
   * - E7
     - The ECO's register is on no scan chain and its reset is held off in
       scan mode, so in capture it is unknown and its 64 selects are not
       tested by scan.
     - minor
     - Not fixed in metal: a scan-safe select would add logic that the
       patched RTL lacks. Written down in the integration notes.
     - integration notes, Metal-only ECO
   * - E8
     - The notes said that every placed cell had a spare cluster within
       reach, but 224 cells of the top in the channels and the strip over the
       partitions lie up to 75.7 um from one, left out by the check.
     - minor
     - The notes now say which cells the reach leaves out and why.
     - integration notes, Spare cells

Review of the derivative for a taller row
-----------------------------------------

The derivative for a taller row (release 1.4) was reviewed the same way, from
the requirements, the plan's section on the derivative, the derivative's
locked limits and the released integration notes and scripts. Its outline and
the figures behind it are in the integration notes, Derivative for a taller
row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first example outline of the partition, 1,498 sites by 364 rows,
       has a core of 80.892 x 98.28 um. With the 0.27 um margin its die is
       8,047 um2 against the goal of 7,951 um2.
     - target
     - Core 1,479 sites by 364 rows (7,849.2 um2) and die 80.406 x 98.82 um
       (7,945.7 um2), since 1,480 sites already give 7,951.06 um2. The block
       is 408.942 x 136.08 um.
     - Sign-off goals of ``brx_chain_tall`` (die area) and
       ``brisling_rxic_tall`` (die height and width); floorplan check,
       ``outline`` and ``outline_goals``
   * - D2
     - The partition's 350 ps is not the insertion budget that binds. Release
       1.3 spent about 372 ps in the top and 173 ps in the partition
       (544.8 ps flat), so a partition tree that grew toward 350 ps would give
       about 720 ps against 595 ps. The far partition pin was also taken as
       160 um nearer the block pin, where it is about 130 um nearer.
     - target
     - The partition's tree is held near 173 ps, at most about 200 ps at SS,
       until the derivative's trunk is measured. The plan's distances are
       corrected.
     - Clock check on the derivative (``make checks`` in ``make signoff``),
       partition and flat ``core_clk`` insertion at SS, TT and FF against
       350 and 595 ps
   * - D3
     - The IR risk was judged in the partition, whose own sign-off feeds its
       M5 pins over their whole length. The top's sign-off feeds each pin at
       its middle, and the top's M6 offset (2.998 um) was set for the
       released partition's middle row. For the taller partition at
       y = 36.18 um the nearest strap misses that row by about 1 um, which
       puts about 0.8% of the top's 1.0% on the partition pins, and a miss of
       about 1.3 um passes 1.0%. Each M5 pin also carries about 1.5 times its
       released current.
     - target
     - The power-grid stage derives the M6 offset from the partitions'
       placement and LEF, and fails if the nearest VDD strap misses their
       middle row by more than 5 nm. The risk is judged at the top.
     - The top's power-grid stage; sign-off ``ir`` of ``brisling_rxic_tall``
       against 1.0%
   * - D4
     - A second settings file alone does not build a derivative. The level
       scripts read only the released settings file, the stage stamps hashed
       only that file, and the top read the partition's LEF, Liberty and GDS
       from the released folders. The tall top would read the released LEF
       and get a core 571.482 um wide against the 420 um slot, and a change
       to the new settings would rebuild nothing.
     - target
     - A level tag per variant selects the settings file, build folder,
       partition views, sign-off configuration and hand-off folder. A
       derivative's settings file and the released one that it reads are
       both in every stage's stamp.
     - Floorplan check, ``partition_slot`` and ``outline_goals``;
       ``make check-floorplan-fault``, in which the derivative top's check
       fails on the released top's placement
   * - D5
     - CI ran the lock check and the early sign-off on the released levels
       only, although every level needs them, and CI has about a minute to
       spare.
     - minor
     - CI runs lock and ``--early`` of ``brx_chain_tall`` and
       ``brisling_rxic_tall`` on their synthesized netlists (the released
       partition netlist and the delivered function's top). The derivative
       partition's placed floorplan check runs in ``make signoff``.
     - CI step ``ci-early-tall``
   * - D6
     - The top's clock script wrote the channel index into the setting
       ``channel`` (10.044 um) while it placed the lane clock muxes, and
       ``partition_x`` then read it as the channel width. The ``rx_clk1`` mux
       was first placed at x = 275.9 um, inside ``u_chain1``, and by the same
       arithmetic the ``rx_clk2`` and ``rx_clk3`` muxes at x = 400.6 um,
       inside ``u_chain2``. Legalization moved them, and the released top has
       the placement that it gave.
     - minor
     - The index has a name of its own, and the muxes are placed ahead of
       the detailed placement, so the floorplan check judges them where the
       tree starts. The released top and its ECO are laid out and signed off
       again in release 1.4, with the muxes in their channels.
     - Floorplan check, ``clock_mux_channel`` (seen to fail on the fault
       ``mux`` of ``make check-floorplan-fault``); sign-off of the released
       configurations in release 1.4

Review of the speed grade at 1,228.8 MHz
----------------------------------------

The speed grade (release 1.5) was reviewed from the requirements, the plan's
section on the grade, the grade's locked limits, the released RTL and the
first trial layouts of the delivered function at the grade's clock. Its
figures are in the integration notes, Speed grade at 1,228.8 MHz, and in the
run record *Speed grade at 1,228.8 MHz*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Flat ``core_clk`` insertion passes 595 ps at the grade's width. With
       partitions 10% to 15% wider the block is 620 to 650 um wide, and at
       the released trunk speed and partition tree the far partition's
       registers come to 595 to 610 ps. The first trial tree of the grade's
       top put its own registers at up to 593 ps at SS.
     - target
     - A flat budget at the grade's width: at most about 420 ps in the top
       to the far partition's pin and about 165 ps in the partition at SS,
       with the trunk's drivers and wires sized for it and the partition's
       gated subtrees kept shallow.
     - Clock check on the grade (``make signoff``), partition and flat
       ``core_clk`` insertion at SS, TT and FF against 350 and 595 ps
   * - S2
     - The stage budget of about 700 ps was 55 to 70 ps too generous: the
       required arrival at SS is 813.8 - 24.4 - 42 (scan flop setup)
       = 747 ps, and less about 100 ps of clock to output and 15 ps of skew a
       stage holds about 630 ps.
     - target
     - Stages sized to about 630 ps of derated logic and wire before the
       edge table was frozen: four multiply stages, carry-save accumulation
       with a resolve stage, two stages each for the residual and the LMS
       step (22 edges in the loop), and the top's term generator, history
       address, weight port select and register read split without moving
       an event.
     - Placed setup at SS of both grade levels before the first full pass;
       sign-off timing of ``brx_chain_fast`` and ``brisling_rxic_fast``
   * - S3
     - The TX history no longer holds 2.08 us: 256 words are 1.67 us at
       153.6 Msps, so a chain whose leakage path is 1.9 us would need a
       delay of about 291 samples.
     - function
     - The grade keeps the 256x64 macro and states its range as 256
       samples (1.67 us) in the specification, the integration notes and the
       README. 2.08 us at 153.6 Msps needs 320 words, a memory derivative and
       not this grade.
     - The grade's cases use delays up to 255, and the interface gives the
       range. No test can show 2.08 us, and none claims it.
   * - S4
     - A check that the grade's RX, TX and APB streams equal the released
       cases cannot pass: APB accesses are placed in nanoseconds on
       ``pclk``, which does not scale, and RX data built from the references
       in effect differ by design. The model also read exactly one bench
       timing contract.
     - minor
     - The comparison takes only what does not depend on the clocks: the TX
       samples, the RX valid pattern by edge and the APB operation, address,
       write data and order. The grade's offsets have a section of their
       own, and the released cases come from the released table. In the
       ``load`` and ``resetmin`` runs the lanes start and stop at set times,
       so there only the order of valid and idle stretches is compared.
     - ``make compare-cases`` in CI, seen to fail on seven damaged copies
       (``make compare-cases-fault``); the released cases unchanged under the
       lock
   * - S5
     - The scan ports change: the edge table adds about 890 flops to a
       partition, 247 a chain with 31 chains, past the plan's own 240.
     - target
     - ``KP`` = 35 and ``KT`` = 29 in the grade, so ``NS`` = 169. The
       widened scan ports are the grade's only port change.
     - Our scan check (at most 250 flops, inside one level) and the scan
       shift simulation on the grade's top

Review of the derivative with 16 PA gain states
-----------------------------------------------

The derivative with 16 PA gain states (release 1.6) was reviewed from the
requirements, the plan's section on the derivative, its locked limits and the
kit's views of the weight macros, with cases worked through against the
released plan and budgets. Its figures are in the integration notes,
Derivative with 16 PA gain states, and in the verification plan's section of
the same name.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The longer bank clear moves the released scenarios. Clearing 128
       words takes ``bank_clear`` from 72 to 136 core edges, so an access
       that reaches the core in edges 72 to 135 after a reset completes
       later than on the delivered block, and a comparison of the
       derivative's cases with the delivered ones that allowed only the
       ``ID``, ``GAIN[3]`` and ``WADDR[6]`` to differ would fail on a correct
       derivative. The plan gave no outcome for an access during the clear.
     - function
     - An access during the clear completes when the clear ends, with
       ``apb_pready`` low until then, as released. ``bank_clear`` = 136 is a
       row of the derivative's own timing table beside the released one, the
       comparison reads each case's clear from its own contract and allows
       the longer access and what a held setting write changes, and the
       integration notes give the wait of up to about 65 ns.
     - The derivative's resets run (the ``WDATA1`` write held by the clear,
       the ``CTRL`` write that reaches the core at edge 136, words 64 to 127
       read after the reset), ``make compare-cases-gain16`` in CI and its
       fault test (eight damaged copies, each failed)
   * - W2
     - The SRAM power of the IR analysis ignored the access rate. A 64x64
       bank read and written every cycle at 2.0 mW is about 1.0 pJ an
       access, the history at 3.0 mW for five accesses in eight cycles about
       4.9 pJ. Twice the bits then cost about 2.2 times the energy, about
       4.4 mW per 128x64 bank, so the band draws about 39 mW, and the top's
       released worst drop (set by the SRAM pins) scales to about 1.5%.
     - target
     - 4.5 mW per ``fakeregfile_128x64`` and 3.0 mW for the history in the
       locked limits, the 3% shared as 1.0% in the partition and 2.0% in
       the top, and the band's grid strengthened if the first full pass
       needs it.
     - Sign-off ir of ``brx_chain_gain16`` and ``brisling_rxic_gain16``
   * - W3
     - No planned case told word w from word w+64 on the APB path. With
       ``WADDR[6]`` dropped on the APB side of a bank, a write of word 100
       lands in word 36 and reads back from there, the read of words 64 to
       127 after a reset returns the zeros of words 0 to 63, and the
       adapting cases go through the partition's ports, so software that
       loads state 12 would overwrite state 4 unseen.
     - function
     - Distinct words written over APB to all 128 words of one bank and to
       addresses 0, 1, 2, 4, 8, 16, 32, 64 and 127 of every other bank
       before any read-back, and every chain adapting in states 8 to 15
       from loaded weights that differ from those of the state eight below.
     - The derivative's registers and gain runs, and the mutant draws on the
       derivative's RTL
