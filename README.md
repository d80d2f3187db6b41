# Brisling-RXIC

Brisling-RXIC is the receive interference canceller of a handset modem. For
each of four receive chains it builds sixteen complex reference signals (two
transmit terms over four taps, and eight tones), weights them with adaptive
complex weights, subtracts the sum from the received sample and trains the
weights by sign-error LMS on the residual. It is built in ASAP7 at
983.04 MHz as one top level (`brisling_rxic`) and one hardened chain
partition (`brx_chain`) placed four times, with nine SRAM macros. Most
registers that load once a beat or less run behind ICG clock gates. Both
levels carry spare cells, and the delivered top adds the `TX_SWAP` control
(I and Q of the TX samples exchanged) as a metal-only ECO on its routed base.
A derivative of the block for a second SoC's taller row (136.08 um tall, at
most 420 um wide) lays the delivered function out afresh in that outline, as
`brx_chain_tall` and `brisling_rxic_tall`. A speed grade at 1,228.8 MHz
(lanes at 153.6 Msps) closes the delivered function, pipelined deeper by the
patch in `fast/`, in the released row as `brx_chain_fast` and
`brisling_rxic_fast`. A derivative with 16 PA gain states (weight banks of
128 words, `fakeregfile_128x64`, and a 4-bit gain state) lays out the
delivered function with the patch in `gain16/`, at the released clocks in
the released row, as `brx_chain_gain16` and `brisling_rxic_gain16`.

![brisling_rxic routed, after its ECO](runs/brisling_rxic_eco_routed.png)

![brisling_rxic_tall routed, the derivative for a taller row](runs/brisling_rxic_tall_routed.png)

![brisling_rxic_fast routed, the speed grade at 1,228.8 MHz](runs/brisling_rxic_fast_routed.png)

![brisling_rxic_gain16 routed, the derivative with 16 PA gain states](runs/brisling_rxic_gain16_routed.png)

The design is described in `doc/`: the specification (*Brisling-RXIC
specification*), the ports and registers (*Brisling-RXIC interface*), the
integration notes, the verification plan and the design review table. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in `tools/README.rst`.

## Status

**Release 1.7: every level of the nine configurations gives SIGNOFF PASS.** This release repairs three faults of the
FIFO and the frame-grid check that every configuration shares (run record
*Release 1.7*) and lays every level of the nine configurations out again.
Whole sign-off runs with `--record` on the final layouts give SIGNOFF PASS
for `brx_chain`, `brisling_rxic`, `brisling_rxic_eco`, `brx_chain_tall`,
`brisling_rxic_tall`, `brx_chain_fast`, `brisling_rxic_fast`,
`brx_chain_gain16` and `brisling_rxic_gain16`, and the own checks of each
design pass (run record *Release 1.7*, Results). A second run of the
delivered block's three levels with the release bars (`--release`, which
compares the figures with the record) gave SIGNOFF PASS at each.

Changed since release 1.6:

- The FIFO (`brx_afifo`, every chain's RX FIFO and the TX FIFO) changes its
  read data only at a decision edge, so a pop decided at the 1st or 2nd core
  edge after a lane or TX reset falls delivers its own sample, and the Gray
  read pointer that its write side synchronizes moves one code per core
  edge, also through an overflow discard (*Brisling-RXIC specification*, TX
  path and Resets). The RX FIFO's read data is a clock-gated group on its
  request. The frame-grid property of the partition is back in its full
  form. The speed grade's and the derivative's patches carry the same RTL.
- The bench has a twelfth run, `resetpop`, with eleven FIFO decisions placed
  against lane and TX resets. In the delivered function `txswap` replays
  those resets after its own part, since sign-off takes twelve runs at
  most. `make fault-assertions` shows the pointer check, the frame-grid
  property and the new run each failing on a damaged copy of the RTL, and
  CI runs it (verification plan).
- The documents close thirteen open or false statements: the `STATUS` clear
  against a new event, the edge of `apb_ready`, the history word of beat 0,
  a refused weight access, a core reset or an APB reset during an access, an
  access while the APB slave leaves reset, the held `WDATA1` half,
  forwarding, the 3% bound on the lane and TX clocks, the minimum reset
  lengths, what a drifting lane does, and the derivative's bank clear
  (E(141)).
- Layout: the partition holds its input ports' nets during repair and builds
  its clock tree on BUFx4 leaf clusters of up to 32 registers; the top
  builds its leaves on BUFx4 and spends the slack beyond its repair target
  on area and power (integration notes, *Power recovery*); synthesis infers
  no clock gates (the inferred ones tied their test enable low and broke two
  scan chains); the ECO keeps the loads of a new net from pulling each
  other, taps a repair buffer's copy of a base net where one is near, and
  routes its nets with the base's wires fixed.

Open or weaker:

- The sign-off command refuses `--release` together with `--record`, so
  the figures were recorded by whole runs, whose record check is N/A. Only
  the delivered block's three levels were then run with the release bars;
  the taller row, the speed grade and the 16-state derivative were not.
- The top's global route ends 46 tracks over its derated capacity, against
  an aim of 0 to 19 (release 1.6: 20); detailed routing is clean. With the
  tree builder's own leaves the same top overflowed by 229 tracks.
- The flat `core_clk` insertion is 582.9 ps at SS against the limit of
  595 ps (release 1.6: 554.4 ps), a margin of 12 ps. The cause of the rise
  was not analysed; the top's tree now has BUFx4 leaves.
- The power goals are met by 0.32 mW (partition) and 0.33 mW (top), and
  layouts of one setting differ by about 0.3 mW, so a new layout of either
  level can miss its goal again.
- The speed grade's partition misses its power aim (21.52 mW against
  20.2 mW) and the 16-state derivative's top its aim (9.80 mW against
  9.7 mW), as in earlier releases.
- No bench run of the delivered function makes an overflow discard that
  changes more than one bit of the old pointer, so the one-bit pointer check
  is seen to fail only on the scan run of a damaged copy.
- `make cases` (every run) reports the first access of the delays run 1.00
  core cycle from the bank clear, under the generator's margin of 2.0, and
  ends FAILED; it did so at release 1.6 too, and the locked delays case
  stands.

Release 1.6 (the previous release) signed off all nine configurations with
the release bars on the RTL before this repair (run record *Release 1.6*).
What each earlier release changed is in its run record (*Release 1.0* to
*Release 1.6*) and, for the derivatives, in *Derivative for a taller row*,
*Speed grade at 1,228.8 MHz* and *Derivative with 16 PA gain states*.

## Targets and measured results

The delivered block is the top after its ECO, with the partition of the same
build; the derivative is `brisling_rxic_tall` with `brx_chain_tall`; the
speed grade is `brisling_rxic_fast` with `brx_chain_fast`, held to the same
targets at its own clocks; 16 gain states is `brisling_rxic_gain16` with
`brx_chain_gain16`. Every figure is from the whole sign-off runs of release
1.7 and the own checks that followed each (run record *Release 1.7*).
Sign-off's figures are from its runs of each level, the own checks from
`make checks` on the parasitics of those runs, and the bench figures from
the sign-off bench of each function.

| Target | Limit | Delivered block | Derivative | Speed grade | 16 gain states | Run |
|---|---|---|---|---|---|---|
| throughput, `cycles_per_residual` | at most 8 | 8 | 8 | 8 | 8 | bench, run workload |
| weight loop, `weight_loop_cycles` | at most 24 | 20 | 20 | 23 | 20 | bench, every run |
| RX to residual, `rx_to_residual_cycles` | at most 20 | 6 | 6 | 6 | 6 | bench, every run |
| setup, both modes, SS/TT/FF, per level | slack >= 0 (kept at SS: +20 ps, grade +16 ps) | partition +51.3 ps, top +35.2 ps (base top +35.8) | partition +40.2 ps, top +35.7 ps | partition +24.7 ps, top +46.4 ps | partition +29.2 ps, top +66.2 ps | sign-off slack |
| hold, both modes, SS/TT/FF, per level | slack >= 0 | partition +10.1 ps, top +15.4 ps | partition +6.4 ps, top +14.1 ps | partition +10.2 ps, top +12.6 ps | partition +9.5 ps, top +12.0 ps | sign-off slack |
| setup and hold, flat, func | slack >= 0 (kept as above) | setup +33.5 ps (SS), hold +13.4 ps (FF) | setup +33.2 ps, hold +7.6 ps | setup +24.7 ps, hold +12.6 ps | setup +29.1 ps, hold +10.8 ps | flat timing check |
| setup and hold, flat, shift | slack >= 0 | setup +273.0 ps (SS), hold +13.4 ps (FF) | setup +420.0 ps, hold +7.6 ps | setup +240.6 ps, hold +6.6 ps | setup +393.2 ps, hold +7.8 ps | flat timing check |
| hold buffers | under 8% | partition 4.18%, top 3.81% | partition 3.27%, top 4.43% | partition 4.00%, top 2.90% | partition 3.88%, top 5.29% | hold-buffer check |
| `core_clk` skew | 80 ps partition, 100 ps flat | 18.3 ps, 56.4 ps (SS) | 27.7 ps, 67.4 ps | 15.1 ps, 46.9 ps | 10.6 ps, 56.8 ps | clock check |
| `core_clk` insertion | 350 ps partition, 595 ps flat | 170.1 ps, 582.9 ps (SS) | 185.6 ps, 513.0 ps | 137.3 ps, 470.9 ps | 171.0 ps, 482.2 ps | clock check |
| SLVT | at most 25% | partition 4.74%, top 4.21% | partition 4.00%, top 2.29% | partition 6.03%, top 8.27% | partition 4.83%, top 4.94% | SLVT check |
| partition utilization | 58% routed | 57.19% of design cells (accepted 54 to 62%) | 57.10% | 56.61% | 58.01% | utilization check |
| channels | at most 12 um | 10.044 um | 10.062 um | 10.044 um | 10.098 um | utilization check |
| layers | M1-M5, M1-M7, M8-M9 power | met | met | met | met | sign-off routing |
| static IR drop | 2.0% partition, 1.0% top; 16 gain states 1.0% and 2.0% | 0.20%, 0.72% | 0.24%, 0.76% | 0.41%, 0.85% | 0.25%, 0.61% | sign-off ir |
| scan chains | at most 250, inside one level | 225 longest, 151 chains | 229 longest, 151 chains | 226 longest, 169 chains | 228 longest, 151 chains | scan check |
| slew, capacitance, fanout | Liberty and SDC | met at both levels | met at both levels | met at both levels | met at both levels | sign-off electrical |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels | clean at both levels | sign-off drc, lvs |
| coverage, lines and branches | 90% | partition 100%, 100%; top 98.8%, 98.7% | the same RTL and bench | partition 100%, 100%; top 98.8%, 98.7% | partition 100%, 100%; top 98.8%, 98.7% | sign-off coverage |
| mutants (all, control) | 85%, 70% | partition 100%, 85%; top 93.3%, 95% | the same RTL and bench | partition 100%, 85%; top 93.3%, 95% | partition 100%, 85%; top 93.3%, 95% | sign-off mutants |
| outline (goal) | 7,951 um2, 55,857 um2; derivative 136.08 um tall, 420 um wide; grade 97.74 um tall, 9,248 and 63,584 um2; 16 gain states 97.74 um tall, 7,869 and 59,821 um2 | 7,950.4 um2, 55,857 um2 | 7,945.7 um2; 408.942 x 136.08 um | 140.94 x 65.61 um (9,247.1 um2); 650.538 x 97.74 um (63,583.6 um2) | 131.274 x 59.94 um (7,868.6 um2); 612.036 x 97.74 um (59,820.4 um2) | sign-off goals |
| ECO: cells added, moved, removed (goal) | 0 | 0, 0, 0 | no ECO | no ECO | no ECO | sign-off frozen, goals |
| ECO: nets routed again (goal) | at most 400 | 167 | no ECO | no ECO | no ECO | sign-off frozen, goals |
| own-cell power at TT (goal; grade and 16 gain states: aim) | 14.80 mW partition, 9.45 mW top; grade 20.2 and 13.0 mW; 16 gain states 15.2 and 9.7 mW | 14.48 mW, 9.12 mW (changed top; base 9.12) | 14.70 mW, 8.86 mW | 21.52 mW (aim missed), 12.12 mW | 15.16 mW, 9.80 mW (aim missed) | sign-off power, goals |
| top global-route overflow (aim) | 0 to 19 tracks | 46 (aim missed; detailed route clean) | 4 | 182 | 10 | layout flow |

The speed grade differs from the delivered block for a user as follows
(integration notes, *Speed grade at 1,228.8 MHz*):

| Item | Delivered block | Speed grade |
|---|---|---|
| `core_clk` | 983.04 MHz (1.01725 ns) | 1,228.8 MHz (0.813802 ns) |
| `rx_clk<c>`, `tx_clk` | 122.88 MHz (8.138 ns) | 153.6 MHz (6.510417 ns) |
| RX input budget | 3.3 ns | 2.7 ns |
| residual output budget | 460 ps | 370 ps |
| TX input budget | 4.1 ns | 3.3 ns |
| `weight_loop_cycles` | 20 | 23 (limit 24) |
| `rx_to_residual_cycles` | 6 | 6 (limit 20) |
| history range | 256 samples, 2.08 us | 256 samples, 1.67 us |
| `scan_in`, `scan_out` | 151 bits | 169 bits |
| block outline | 571.482 x 97.74 um | 650.538 x 97.74 um |

The derivative with 16 PA gain states differs from the delivered block for a
user as follows (integration notes and interface, each in its section
*Derivative with 16 PA gain states*); its clocks, budgets, scan widths and
every other register are the delivered block's:

| Item | Delivered block | 16 gain states |
|---|---|---|
| weight banks (eight) | `fakeregfile_64x64`, 64 words | `fakeregfile_128x64`, 128 words (8.36 x 33.6 um) |
| gain state, `GAIN` field | 3 bits, `GAIN[2:0]` | 4 bits, `GAIN[3:0]` |
| weight address, `WADDR` | 6 bits, `WADDR[5:0]` | 7 bits, `WADDR[6:0]`, state in 6:3 |
| partition ports `gain`, `wrd_addr`, `wwr_addr` | 3, 6 and 6 bits a slice | 4, 7 and 7 bits a slice |
| `ID` | 32'h4252_5832 | 32'h4252_5833 ("BRX3") |
| bank clear after the core reset | 64 core cycles (`bank_clear` 72) | 128 core cycles (`bank_clear` 136); an access timed to the released clear completes about 65 ns later |
| SRAM power for the IR analysis | 2.0 mW a bank, 3.0 mW the history | 4.5 mW a bank, 3.0 mW the history |
| IR drop shares of the 3% | 2.0% partition, 1.0% top | 1.0% partition, 2.0% top |
| partition outline | 121.176 x 65.61 um | 131.274 x 59.94 um |
| block outline | 571.482 x 97.74 um | 612.036 x 97.74 um |

The block is 571.482 x 97.74 um (5.85:1) and the derivative 408.942 x
136.08 um (3.0:1). Figures that rest on the SRAMs' typical-only views or on
their assumed power are estimates.

## Power

Sign-off's power at TT on the workload run of each function (run record
*Release 1.7*):

| Part | Delivered block | Derivative | Speed grade | 16 gain states | Source |
|---|---|---|---|---|---|
| `brx_chain`, one partition | 14.48 mW | 14.70 mW | 21.52 mW | 15.16 mW | partition sign-off |
| `brisling_rxic`, own cells | 9.12 mW | 8.86 mW | 12.12 mW | 9.80 mW | changed top's (derivative's, grade's top) sign-off, total less macros |
| SRAMs at the specification's estimates (8 x 2.0 + 3.0 mW) | 19.0 mW | 19.0 mW | 19.0 mW | 39.0 mW (8 x 4.5 + 3.0) | specification, Targets |
| block, sum at those estimates (4 partitions + own cells + SRAMs) | 86.0 mW | 86.7 mW | 117.2 mW | 109.4 mW | |
| block, sign-off's figure | 132.30 mW | 132.92 mW | 179.44 mW | 155.67 mW | top's sign-off |

Against release 1.6 (14.72 and 9.44 mW) the delivered partition draws 0.24
mW less and the changed top's own cells 0.32 mW less. The FIFO repair added
a little logic and hold buffers, and the clock trees took more than that out
(run record *Release 1.7*, Power).

The speed grade against release 1.4 by cell class (sign-off's power at TT,
release 1.5 run):

| Class | Partition, 1.4 | Partition, grade | Ratio | Top own, 1.4 | Top own, grade | Ratio |
|---|---|---|---|---|---|---|
| clock network | 2.53 mW | 3.82 mW | 1.51 | 2.62 mW | 3.67 mW | 1.40 |
| sequential | 8.20 mW | 12.38 mW | 1.51 | 4.60 mW | 5.78 mW | 1.26 |
| combinational | 3.98 mW | 5.50 mW | 1.38 | 2.23 mW | 2.98 mW | 1.34 |
| total | 14.72 mW | 21.70 mW | 1.47 | 9.44 mW | 12.42 mW | 1.32 |

The aims (20.2 and 13.0 mW) are the released figures times 1.25 for the
clock and 1.1 for the new flops. The grade's partition has 7,890 flops
against 6,770 (1.17 times), more than the 1.1 allowed, and its clock tree
uses SLVT buffers and 64-register leaf clusters on `BUFx16f` for the
insertion budget, so its flops and clock draw 1.51 times the released
figures. The partition missed its aim by 1.50 mW (7%) in release 1.5 and by
1.32 mW (6.5%) in release 1.7 (21.52 mW).

The derivative with 16 PA gain states against release 1.5's partition and
changed top, by cell class (`scripts/power_breakdown.py` on the power checks
of both, at TT on the workload; run record *Derivative with 16 PA gain
states*, Power against release 1.5):

| Own cells | Partition, 1.5 | Partition, 16 states | Top, 1.5 | Top, 16 states |
|---|---|---|---|---|
| clock tree buffers | 2.467 mW | 2.568 mW | 2.512 mW | 2.717 mW |
| flops and latches | 8.204 mW | 8.274 mW | 4.596 mW | 4.637 mW |
| hold buffers | 0.167 mW | 0.172 mW | 0.125 mW | 0.157 mW |
| repair and port buffers | 0.507 mW | 0.577 mW | 1.302 mW | 1.413 mW |
| synthesized and repair logic | 3.306 mW | 3.263 mW | 0.821 mW | 0.770 mW |
| ICGs | 0.065 mW | 0.065 mW | 0.082 mW | 0.086 mW |
| total | 14.717 mW | 14.918 mW | 9.441 mW | 9.781 mW |

The partition meets its aim of 15.2 mW; the top misses its aim of 9.7 mW by
0.08 mW, in the clock tree of the wider block on SLVT buffers and in the
repair and hold buffers of the longer band. In release 1.7 the figures are
15.16 and 9.80 mW, so the top misses its aim by 0.10 mW. This derivative
keeps its own trees, and the released top's BUFx4 leaves and spent slack
were not tried on it.

Sign-off's block figure counts each partition at its own run's power and each
SRAM at the specification's estimate plus the power that its Liberty view
states (46.26 mW in all), so it is higher than the sum. Before the clock
gates (commit 279870d) the partition drew 17.53 mW, the top's own cells
13.05 mW and the block 148.43 mW by sign-off's figure (*Clock gating*). Where
the power goes, by class, unit and cell class, is in the run records *Power
breakdown of release 1.2* and *of release 1.3*.

## Size

The first synthesis set `N_SLICE` (MAC slices per chain) to **2**. The block
then has 105,972 synthesized cells (4 x 22,617 + 15,504), and had 128,979 placed cells
on release 1.6's final layouts (4 x 26,362 + 23,531, with the clock trees and repair),
against the planned 116,000. The clock gates took out the load muxes of the
gated registers: before them the block had about 119,000 synthesized cells.
One slice would give about 72,000 synthesized cells and three about 138,000,
so two is the nearest.

| Unit | Cells | Flops |
|---|---|---|
| `brx_chain` (one partition) | 22,617 | 6,774 |
| MAC slice (each of two) | 8,350 to 8,363 | 2,487 |
| NCO | 2,247 | 485 |
| RX FIFO | 1,219 | 349 |
| tap line | 676 | 288 |
| frame control | 442 | 282 |
| residual | 526 | 96 |
| `brisling_rxic` (top logic) | 15,504 | 5,812 |
| registers and APB core side | 2,458 | 1,155 |
| term generator | 1,826 | 192 |
| TX intake | 1,215 | 339 |
| history | 953 | 393 |
| weight port (each of four) | 908 to 985 | 435 |
| chain link (each of four) | 827 | 437 |
| spare cells of `brx_chain`, apart from the above | 864 | 48 |
| spare cells of `brisling_rxic`, apart from the above | 1,440 | 80 |

Counts are from `make synth-chain synth-top` (summary.txt of each level).
The derivative with 16 PA gain states synthesizes to 22,607 cells and 6,801
flops in the partition and 15,505 cells and 5,853 flops at the top (`make
gain16-synth-chain gain16-synth-top`), the added flops being the widened gain
and weight-address registers (run record *Derivative with 16 PA gain
states*, Trial netlist). The
spare cells for metal-only ECOs are added by the layout flow from release 1.2
on and counted apart from the design's cells in every figure: 24 clusters and
103.9 um2 in each partition, 40 clusters and 173.2 um2 at the top
(integration notes, *Spare cells*, and run record *Spare cells*). The
ECO of release 1.7's top puts 66 of its spares to use (36 AO22, 8 INV, 9 NAND2, 7 NOR2,
5 BUFx4 and a flop); the patched top synthesizes to 15,491 cells and 5,813
flops, which the changed layout carries on its base's cells and those spares
(*TX I/Q swap ECO*).

## Building and testing

    make test        # the CI checks; closes with "N passed, N failed"
    make synth       # both levels
    make chain-place chain-abstract top-place layout-checks   # chain-abstract: the partition's views, read back
    make signoff     # both levels to GDS, sign-off of each, hand-off views, own checks
    make checks      # the project's own checks of the final layouts
    make handoff     # GDS, LEF, Liberty of both modes, netlist, SPEF and SDC of both levels
    make check-readback-fault   # the views' read-back fails on a view without one scan arc
    make check-spares-fault     # the spare check fails on a placed partition with a spare untied, removed or moved
    make eco-final   # the ECO on the routed top: build/top_eco
    make chain_tall-final top_tall-final   # the derivative for a taller row: build/chain_tall, build/top_tall
    make handoff_tall                      # the derivative's views in build/handoff_tall
    make check-floorplan-fault             # the floorplan check fails on four damaged derivative inputs
    make bench-eco   # the changed design's lock, design and bench checks
    make fast-src fast-synth-chain fast-synth-top   # the speed grade's patched copy and its synthesis
    make chain_fast-final top_fast-final            # the speed grade's layouts: build/chain_fast, build/top_fast
    make signoff-fast                               # the speed grade alone, as the last part of make signoff
    make cases-fast compare-cases compare-cases-fault   # the grade's cases, their comparison, and its fault test
    make gain16-src gain16-synth-chain gain16-synth-top   # the 16-state derivative's patched copy and its synthesis
    make chain_gain16-final top_gain16-final              # its layouts: build/chain_gain16, build/top_gain16
    make signoff-gain16                                   # the 16-state derivative alone, as the last part of make signoff
    make cases-gain16 compare-cases-gain16 compare-cases-gain16-fault   # its cases, their comparison, and its fault test
    make fault-assertions   # the FIFO's pointer check, the frame-grid property and resetpop fail on damaged RTL copies
    make cases       # regenerates tests/cases/ from the reference model

`make signoff` rebuilds both levels to GDS, applies the top's ECO (the
patches in `eco/` on a copy of the sources, mapped onto the routed base's
spares), runs the sign-off command on the partition, the base top and the
changed top, builds the hand-off views of the partition and of the changed
top, and runs the own checks on both tops (`make signoff-released`); then it
does the same for the derivative's partition and top, with the floorplan
checks and their fault target (`make signoff-tall`); then the same for the
speed grade (`make signoff-fast`), and last for the derivative with 16 PA
gain states (`make signoff-gain16`), nine configurations in all. The partition's views
are written on a sign-off parasitics run of the routed partition and read
back before the top's layout starts. `make signoff SIGNOFF_FLAGS=--release`
asks the sign-off command for its release bars as well.

`make test` runs, at both levels, the sign-off command's lock, design and
bench checks, the same for the changed design (the patches in `eco/` applied
to a copy), then coverage and mutants; the partition's flow through scan
stitching with its gate (unconstrained endpoints, constraints that match
nothing, macros, supplies); the floorplan checks of both placed levels; early
sign-off of both levels on their stitched placements, the top's after the
partition's views have been written and read back; the lock and early
sign-off of both derivative configurations on their synthesized netlists;
equivalence of the stitched partition netlist with its RTL; and for the speed
grade the comparison of its cases with the released ones (and its fault
test), lock, design, bench, coverage and mutants at both levels, and early
sign-off of both levels on their synthesized netlists; and for the
derivative with 16 PA gain states the same: the comparison of its cases with
the delivered function's (and its fault test), lock, design, bench,
coverage and mutants at both levels, and early sign-off of both levels on
their synthesized netlists; and the fault tests of the bench's checks
(`make fault-assertions`). The steps run in lanes side by side, each with
its own log in `build/ci/` (15 minutes on this machine's 15 cores, local
run of `.ci/run` with an empty HOME on a clean clone of commit 2ce0091,
2026-12-26, 25 passed and 0 failed).

The project needs the machine's `signoff` command (its sign-off), the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3, `patch`, and
z3 for the ECO's proofs. `build/`
holds every result and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `chain/`, `top/`, `macros/` (SRAM models) |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results of each run |
| `constraints/` | SDC of both levels and modes |
| `flow/` | layout stages and settings, hand-off views |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `eco/` | the patch of the top's ECO (RTL, model, bench and cases) |
| `fast/` | the speed grade's RTL patch, applied after the ECO's |
| `gain16/` | the RTL patch of the derivative with 16 PA gain states, applied after the ECO's |
| `tools/` | everything that names a particular tool |
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | specification, interface, integration notes, verification plan, design review |
