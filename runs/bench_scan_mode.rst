Bench runs for scan mode and the weight write after a core reset
================================================================

Top mutant 15 survived every mutant check so far, because no bench run
entered scan mode. The coverage check listed the same gap, the ``scan_clk``
side of the test clock mux::

    survivor 15 (all): rtl/common/brx_clkmux.sv:9: u_core_clk_mux.clk_test inverted in
        'scan_mode ? clk_test : clk_func', in the logic of u_chain0.u_rx_fifo.u_read_ptr_sync.clk
    rtl/common/brx_clkmux.sv:9  brx_clkmux  cond_then  assign clk = scan_mode ? clk_test : clk_func;

The report names the core mux's instance, but in the mutated netlist the
inverter sits on the ``scan_clk`` input of the ``rx_clk0`` mux, so lane 0's
write side takes the falling edges of ``scan_clk``.

Scan run
--------

The new run ``scan`` stops every functional clock after its falling edge,
raises ``scan_mode`` with every clock low, gives 11 edges of ``scan_clk`` and
returns to functional mode, with ``scan_en`` low throughout. The verification
plan (*Brisling-RXIC verification plan*, Scan run) gives the window and its
decisions. In short, a read of ``DELAY`` must complete in exactly 9
``scan_clk`` cycles, and every lane and the TX FIFO make one decision in the
window on a record written on ``scan_clk``, at seven or eight entries seen, so
that one write more or less changes the record popped or trips the FIFO's
occupancy assertion. The lane and TX resets then clear the overfilled FIFOs.

To find out whether the run sees each mux, the RTL of commit 4c5f502 was
copied 21 times, each copy with the ``scan_clk`` input of one of the seven
muxes inverted, replaced by the functional clock or tied low, and the scan run
was built and run on each (Verilator, by hand, not kept). All 21 fail, for
example::

    u_rx_clk_mux0 invert: ERROR run scan time 11576.686 ns chain 0 record 1394 expected 0651f845 seen f9f10dd4
    u_pclk_mux invert: ERROR run scan time 11544.635 ns chain - APB record 40 (op 2 at 144) expected an access phase of 9 cycles seen 7
    u_tx_clk_mux invert: [11555.000 ns] %Error: brx_afifo.sv:174: ... brx_afifo: occupancy 9 above 8
    u_tx_clk_mux func: ERROR run scan time 11708.896 ns chain 2 record 1395 expected 0372022f seen 034103ba

The bench's new checks were each seen to fail once on a broken case: a
``scan_mode`` change moved into the high phase of ``scan_clk``, and a clock
stop moved into the high phase of ``core_clk``. The model's new FIFO checks
fire on a FIFO whose write side runs eight times faster than its decisions,
driven directly in ``timing.py`` (decisions that see 9 to 11 entries, and pops
of replaced entries), and without the lane resets after the window the scan
case fails on lane 0's next decision, which would see 9 entries.

Weight write after a core reset
-------------------------------

The resets run now writes ``WDATA1`` in the first ``pclk`` cycle after
``core_rst_n`` rises. The slave still sees the core in reset, so the access
ends with ``apb_pslverr``. A second ``WDATA1`` write starts on the first cycle
that the slave accepts, reaches the core 17 edges before the bank clear ends,
waits for it and completes in exactly 8 cycles. Reads of ``WDATA0`` and
``WDATA1`` then return its word. A copy of the RTL whose register block
accepts requests during the clear hangs on that access::

    ERROR run resets time 22473.300 ns chain - APB record 42 (op 1 at 018) expected apb_pready within 200 cycles seen none

Pipeline table
--------------

The model's table of pipeline constants moved into the specification
(*Brisling-RXIC specification*, Bench timing contract), and ``timing.py`` now
reads it from there. All cases written with the table read from the
specification are byte-identical to those written with the old table in the
model. With the ``pop`` row deleted from a copy of the specification the
generator stops::

    timing.PipelineTableError: .../doc/specification.rst, table in 'Bench timing contract': missing rows: pop

Against the cases of commit 4c5f502, every run's ``params.hex`` gains word 23
(the number of clock changes, zero) and a ``clocks.hex`` with no record, the
resets run changes its APB records and chain 0's residuals, and the scan run
is new.

Figures
-------

All from ``signoff run ... -j 4`` on the RTL of commit 4c5f502, with the bench,
model and cases of this change. The figures before are from commit 918e9a8,
whose RTL, bench and cases 4c5f502 keeps.

====================  ==================  ==================  ==================  ==================
Figure                Top, before         Top, after          Partition, before   Partition, after
====================  ==================  ==================  ==================  ==================
mutants, all          27 of 30            28 of 30            30 of 30            30 of 30
mutants, control      19 of 20            19 of 20            16 of 20            16 of 20
survivors             14, 15, 16, 99      14, 16, 99          98, 101, 105, 109   98, 101, 105, 109
lines                 951 of 964          951 of 964          626 of 626          626 of 626
branches              516 of 525          518 of 525          381 of 382          382 of 382
====================  ==================  ==================  ==================  ==================

The runs are ``build/signoff/h_mut_top_before``, ``h_mut_chain_before``,
``h_mut_top`` and ``h_mut_chain`` (``--only coverage,mutants``), and
``h_bench_top`` and ``h_bench_chain`` (``--only lock,design,bench``), where all
11 runs pass in 14.0 s together at the top level::

    15,all,caught,test=scan,"rtl/common/brx_clkmux.sv:9: u_core_clk_mux.clk_test inverted in ..."
    PASS  bench        21 of 21 items passed, 25 s
    clock/scan_clk pass period_ns is 10.0; the runs applied 10.0 ns

The top's gate-level check (``--only gatesim``, ``build/signoff/h_gatesim_top``)
passes every run on the synthesized netlist and the final layout's netlist
(``build/synth_top``, ``build/top``), the scan run and the changed resets run
included::

    PASS  gatesim      22 of 22 items passed, 290 s
    final/test=scan pass passes from seed1, seed2, seed3, ones

Not run or not checked
----------------------

- The layout, early, equivalence and layout-check steps of ``make test`` were
  not run, since this change touches none of their inputs.
- Shift itself (``scan_en`` high) and a reset that changes while ``scan_mode``
  is high are not simulated.
- The specification names only functional and shift modes. The run rests on
  the interface description for ``scan_mode`` with ``scan_en`` low, and on the
  logic keeping its state when ``scan_mode`` changes with every clock low.
