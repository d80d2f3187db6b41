Clock gating
============

The RTL gates the groups of the specification's *Clock gating* section
behind the ICG wrapper, with the test enable on ``scan_en``. This record
gives what that did to both levels, from the ungated layouts of commit
279870d (partition sign-off 5, top sign-off 2, own checks in ``checks.rst``)
to the gated ones signed off in *Release 1.0* (``release.rst``).

Gates and gated flops
---------------------

From ``make check-clock-gating`` on the final netlists:

=============  =====  ===========  ============  ======
Level          Gates  Gated flops  Flops         Share
=============  =====  ===========  ============  ======
brx_chain      40     2,369        6,770         35.0%
brisling_rxic  88     2,903        5,808         50.0%
=============  =====  ===========  ============  ======

The block has 4 x 40 + 88 = 248 gates over 12,379 of its 32,888 flops
(37.6%). Groups left on the free clock, with their reasons, are listed in the
specification.

Three layout problems
---------------------

The first layouts of the gated RTL had three faults that the ungated ones
did not.

*Hold buffers.* The functional hold repair after the tree inserted 3,410
buffers at the top and 1,762 in the partition, against 1,330 and 965 before.
Most went on scan hops (``SI`` pins), for example 994 on the top's frequency
settings (``u_regs.fcw``). Scan stitching dealt flops to chains one at a
time in order of x, so neighbours in a chain were often behind different
gates, and a hop between two gated branches is timed across most of the
tree. Stitching now keeps each gate's flops together in one chain
(``flow/scan_stitch.tcl``). The same repair then inserted 1,472 and 1,247
buffers.

*Clock slew.* Sign-off's clock check failed at the top with 172 register
clock pins over 60 ps at TT, worst 176 ps at ``u_txh.read_data[60]``. The
top's trees were built from the test mux outputs as listed nets, and the
tree builder then leaves every net behind a gate as synthesis made it: one
gate (upsized to ICGx8) drove 64 flops spread over 100 um. Built from the
clock ports through the muxes, the trees have a balanced subtree below every
gate, and the worst register slew of the placed tree fell to 29 ps at TT.

*Flat skew.* The own clock check read 108.6 ps of flat skew at SS against
the 100 ps limit. The earliest registers were the history's beat and fill
counts (414 ps) and the latest the delays in effect (520 ps), all behind the
same gate, whose flops the placer spread along the band. They now have a
gate each (the counts, and each chain's delay), and the partitions' clock
pins, which the listed-net trees had spread over 48 ps, came within 10 ps.

Figures
-------

Power is sign-off's figure at TT on the workload run, over the same window.
The top's figure counts each partition at its own run's power and the SRAMs
at the specification's estimates.

================================  ===========================  ===========================
Figure                            Ungated (commit 279870d)     Gated (sign-off runs below)
================================  ===========================  ===========================
partition power, TT               17.53 mW                     15.11 mW (-13.8%)
top's own cells, TT               13.05 mW                     10.46 mW (-19.8%)
partition hold buffers            1.97% of cell area           4.09%
top hold buffers                  6.06%                        4.53%
partition skew, SS                7.0 to 9.1 ps                16.5 ps
partition insertion, SS           142.0 ps                     173.1 ps
flat skew, SS                     66.0 ps                      32.0 ps
flat insertion, SS                547.7 ps                     536.2 ps
================================  ===========================  ===========================

The gated figures are from the partition's sign-off with ``--record`` (27
checks passed) and the top's that followed it, on the layouts of commit
c868f60, with the own checks (``make checks``) on their parasitics. The
block's own power without the partitions and SRAMs is the sign-off total
less the macro figure (136.16 - 125.70 mW).

The partition's insertion grew by 31 ps, because every gated group now has a
gate and a subtree below its branch of the tree. The flat insertion is
11.5 ps lower with the top's trees built from the ports. Hold buffers grew in the partition, mostly in shift mode: its
lane clock is now timed across a window of -60 to +210 ps against core_clk
(the flat shift hold row of *What changed on the way* in *Release 1.0*,
``release.rst``), and the shift repair added
906 buffers against 170 before.
