Brisling-RXIC design review
===========================

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each row is a failing case that they showed, the fix
now in the specification, and the test or run that covers it. Severity is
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
     - Frames on the beat grid; 19 is not a multiple of 8.
     - weight macro model assertion, every run
   * - R4
     - Forwarding by address undid APB weight loads and lost updates across
       gain changes.
     - function
     - Eight entries per slice with gain state and age, cleared on disable and
       reset; gain held three frames.
     - bench runs ``gain``, ``load``
   * - R5
     - Unwritten history and TX pauses fed unknown or stale words into the
       weights; weight banks unset at power-up.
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
       flops behind them get no hold check; a late ECO could break a chain at FF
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
       synchronous too; minimum reset lengths count them.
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
       core ran on, and a weight access then hung; a core reset alone gave the
       reverse.
     - function
     - Every setting lives only in its ``core_clk`` register, reads and the
       enabled check go through the handshake.
     - bench runs ``resets``, ``registers``
   * - S5
     - Macros turned by 90 degrees cannot be made in a FinFET process.
     - target
     - Legal orientations only; history SRAM in the west column, band 30 um,
       partitions 126 x 58 um.
     - floorplan check in CI
