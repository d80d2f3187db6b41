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

**Release 1.6, signed off.** The released design (partition, base top and
changed top), the derivative for a taller row, the speed grade and the
derivative with 16 PA gain states (`brx_chain_gain16`,
`brisling_rxic_gain16`) give SIGNOFF PASS in all nine configurations with
the sign-off command's release bars, the lock and record checks included,
and every own check, floorplan fault check and hand-off read-back passes on
the same layouts (run record *Release 1.6*, `runs/release_1_6.rst`). The
release run started as one `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of commit 72f05fa with an empty build folder (2026-12-25), but
went in three parts: it stopped at the changed top's GDS, whose rule did not
pass the SRAM masters (fixed in commit 37f19f5, `flow/eco.mk` alone); the
rest ran from there at 37f19f5; and the derivative's part ran once more
because one gate-level simulation of its partition had timed out while a CI
run oversubscribed the machine. No single `make signoff` ran from an empty
folder to its end for this release. The seven released configurations give
every figure of release 1.5. `signoff/pending` is empty.

Changed since release 1.5 (integration notes, *Derivative with 16 PA gain
states*):

- The derivative: weight banks of 128 words (`fakeregfile_128x64`), the gain
  state of 4 bits wherever it is held and the weight address `{gain state,
  k}` of 7 bits (`WADDR[6:3]` for the state), a bank clear of 128 core
  cycles after the core reset, and `ID` 32'h4252_5833 (*Brisling-RXIC
  specification* and *Brisling-RXIC interface*, each in its section
  *Derivative with 16 PA gain states*). Its RTL is the delivered RTL with the
  patch in `gain16/` applied after the ECO's, and its cases in
  `tests/cases/gain16/` come from the twelve scenarios of the delivered
  function with the same seeds, extended after their released part for what
  those never reach (verification plan, *The derivative with 16 PA gain
  states*). A CI check compares the released part of every derivative case
  with the delivered function's case.
- The derivative's RTL froze at commit d823fa7 (the patch in `gain16/`) with
  its first full pass, which set its outline goals (7,869 and 59,821 um2).
- The kit's view of `fakeregfile_128x64` starts its M4 supply rails 24 nm
  from the signal pins, under M4's spacing rules, and the router left 1,552
  markers at the banks' pin edges on it. The layout, the GDS merge and
  sign-off of the derivative's top read a run-time copy of that view with
  the M4 rails held 96 nm from the pin edge, as in the kit's 64x64 view
  (`flow/macro_lef.py`, written into `build/macros_gain16`; nothing of the
  kit is committed). Pins, sizes, obstructions and timing are the kit's.
  This is a workaround of the kit's view, not a change to the macro, and a
  user of the derivative needs a bank view with the same rail offset.
- The port budgets of both levels moved into files of their own that the
  views files include, so every configuration reads the same budgets as
  before; the scripts and hand-off rules take the weight macro from the
  settings.
- The released trunk's double-width rule is described as built: the router
  writes its 4.1 um of M6 and 0.3 um of M7 as default-width taper, and the
  rule is kept (integration notes, Clock insertion). This closes the open
  item of release 1.5.

Open or weaker:

- Own-cell power of the derivative's top: 9.78 mW against the aim of
  9.7 mW. Its clock tree spans the wider block on SLVT buffers (+0.21 mW
  against release 1.5's changed top) and its repair and hold buffers drive
  the longer band (+0.14 mW). The partition draws 14.92 mW against its aim
  of 15.2 mW (run record *Derivative with 16 PA gain states*, Power against
  release 1.5).
- The derivative top's hold slack in shift mode at FF is +6.3 ps by
  sign-off and +2.5 ps flat (our flat timing check), met but thin.
- The grade's open items below stand as in release 1.5.

**Release 1.5, signed off** (the previous release). The released design (partition, base top and
changed top), the derivative for a taller row and the speed grade at
1,228.8 MHz give SIGNOFF PASS in all seven configurations with the sign-off
command's release bars, the lock check included, and every own check and
every hand-off read-back passes on the same layouts (run record *Release
1.5*, `runs/release_1_5.rst`, second run). That run was one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit dcb839f beside the
project's checkout with an empty build folder (2026-12-25, 144 minutes).
The first release run, of commit 5bdf7b3, stopped at the grade's partition
because `signoff-fast` did not yet write the grade's design descriptions,
and its grade part ran after the Makefile fix (commit 3afb33c). Between the
two runs the grade's saturate case changed so that its chains adapt, which
took the grade partition's mutant draw from 28 to 30 of 30; every other
figure is the same in both runs.

Changed since release 1.4:

- The speed grade (`brx_chain_fast`, `brisling_rxic_fast`): specification
  section and the grade's own bench timing table (*Brisling-RXIC
  specification*, Speed grade at 1,228.8 MHz), the model writing the grade's
  cases into `tests/cases/fast/` from the same scenarios and seeds, a CI
  comparison of the clock-independent streams with the released cases, the
  grade's RTL patch (`fast/pipeline.patch`: weight loop of 22 edges, so
  `weight_loop_cycles` 23 against 24), constraints, configurations, level
  tags `chain_fast` and `top_fast`, and its clock trees (SLVT clock cells,
  larger leaf clusters in the partition; run record *Clock trees of the
  speed grade*). In shift mode the grade's top counts the registers behind
  clock gates in its scan clock balance and launches the TX tree about
  110 ps late, so that the TX FIFO's shift-mode hold costs the core's read
  data nothing (run record *Speed grade at 1,228.8 MHz*, runs 6 to 8). The
  grade's RTL froze at commit 31a6726 with its first full pass, which set
  its outline goals (9,248 and 63,584 um2).
- The changed top's `TX_SWAP` select: the ECO's register drives only its near
  loads and a split inverter moves to the middle of its loads, which took the
  select path from +19.1 to +167.0 ps and the changed top's worst setup at SS
  to +59.3 ps (flat +32.5 ps), with 271 nets routed again (run record *TX
  I/Q swap ECO*, Release 1.5).
- The grade's saturate case (after the first release run, commit dcb839f):
  at the grade's clocks its lanes stopped before the writes that enable its
  chains, so no chain adapted in it and mutants 13 and 14 of the grade's
  partition draw (the LMS step's sticky bit) survived. Its programming
  accesses now follow each other at 100 ns, the chains adapt for 912 to 993
  frames, and both mutants are caught (verification plan, *The speed grade
  at 1,228.8 MHz*). The released cases are unchanged.
- The released scripts gained settings that only the grade sets (clock
  cluster size, the port-net root buffer, shift hold kept off shifting flops'
  inputs, held input port nets during setup repair, the scan clock balance
  through clock gates and with a per-tree offset, more shift ECO rounds).
  Placement now legalizes logic cells out of the partition channels again
  where any land there; the released and derivative tops have none. Their
  layouts and every sign-off figure are as in release 1.4.

Open or weaker:

- Own-cell power of the grade's partition: 21.70 mW against the aim of
  20.2 mW (its clock tree 3.82 mW, with SLVT buffers and larger leaf clusters
  for the insertion budget; the flat insertion has 101 ps to spare, which a
  later layout could give back for power). The grade's top draws 12.42 mW
  against 13.0 mW.
- Top global-route overflow against the aim of 19 tracks: the grade 150
  tracks (M6 over the weight banks in the east half of the band, where its
  169 scan ports run to the partitions), the base top 20 (this release's run;
  18 was given for release 1.4 on the same layout). Detailed routing finished
  clean on every level.
- The mutant survivors of the grade's RTL (three in the partition's draw,
  three in the top's) and the reasons are listed in the verification plan,
  *The speed grade at 1,228.8 MHz*. Five are as in the release, and one is
  unobservable at the ports.
- The released trunk's double-width rule is written by the router as
  default-width wire, so the released docs' double-width trunk was never
  built (closed in release 1.6: described as built).

**Release 1.4** (the previous release). The released design (partition, base top and
changed top) and the derivative for a taller row (partition and top) give
SIGNOFF PASS with the sign-off command's release bars, the lock check
included, in one `make signoff SIGNOFF_FLAGS=--release` from a clean clone of
commit 6dd0a0f beside the project's checkout, and every own check and every
hand-off read-back passes on the same layouts (run record *Release 1.4*,
`runs/release_1_4.rst`). `signoff/pending` is empty.

Changed since release 1.3 (run record *Derivative for a taller row*):

- The derivative: the released partition netlist in a core of 1,479 sites by
  364 rows (die 80.406 x 98.82 um, 7,945.7 um2 against 7,951), and the
  delivered function (`TX_SWAP` as ordinary, scanned logic) in a top of
  408.942 x 136.08 um. One level tag per variant selects settings, build
  folders, partition views, sign-off configuration and hand-off folder, and
  `make signoff` builds both designs (integration notes, *Derivative for a
  taller row*).
- The top's power grid derives its M6 strap offset from the partitions' row
  and pins, and its lane test clock muxes stand in their channels: the clock
  script no longer overwrites the channel width with an index, and the muxes
  are placed ahead of the detailed placement. The released top and its ECO
  were therefore laid out and signed off again.
- The floorplan check judges each level against its own settings and locked
  outline goals (partition slots, lane muxes in channels), and fails on four
  damaged derivative inputs (`make check-floorplan-fault`). CI runs the lock
  and early sign-off of both derivative configurations.
- The shift-mode ECO routes again every net within 5% of the slew limit.

Open or weaker at release 1.4 (the first item was fixed in release 1.5):

- The changed top's worst setup slack at SS is +19.1 ps (flat +18.5 ps) on
  the ECO's `TX_SWAP` select (a spare flop, four spare repeaters and an inverter with
  11 loads), under the +20 ps margin kept since release 1.3 (+41.5 ps
  there); sign-off passes. The re-laid base top also drew more own-cell power
  (9.43 mW against 9.20 mW, goal 9.45 mW) with 1,839 hold buffers against
  1,361.
- The derivative partition's power goal is met with 0.13 mW to spare, within
  the spread between layouts (about 0.2 mW).

## Targets and measured results

The delivered block is the top after its ECO, with the partition of the same
build; the derivative is `brisling_rxic_tall` with `brx_chain_tall`; the
speed grade is `brisling_rxic_fast` with `brx_chain_fast`, held to the same
targets at its own clocks; 16 gain states is `brisling_rxic_gain16` with
`brx_chain_gain16`. Every figure is from the release 1.6 run (run record
*Release 1.6*); the first three equal those of release 1.5, and those of
16 gain states those of its recorded working-build runs (run record
*Derivative with 16 PA gain states*). Sign-off's figures are from its runs of each level,
the own checks from `make checks` on the parasitics of those runs, and the
bench figures from the sign-off bench of each function.

| Target | Limit | Delivered block | Derivative | Speed grade | 16 gain states | Run |
|---|---|---|---|---|---|---|
| throughput, `cycles_per_residual` | at most 8 | 8 | 8 | 8 | 8 | bench, run workload |
| weight loop, `weight_loop_cycles` | at most 24 | 20 | 20 | 23 | 20 | bench, every run |
| RX to residual, `rx_to_residual_cycles` | at most 20 | 6 | 6 | 6 | 6 | bench, every run |
| setup, both modes, SS/TT/FF, per level | slack >= 0 (kept at SS: +20 ps, grade +16 ps) | partition +43.8 ps, top +59.3 ps (base top +59.7) | partition +31.5 ps, top +66.8 ps | partition +49.0 ps, top +44.1 ps | partition +47.0 ps, top +52.3 ps | sign-off slack |
| hold, both modes, SS/TT/FF, per level | slack >= 0 | partition +9.8 ps, top +11.9 ps | partition +8.9 ps, top +11.7 ps | partition +11.1 ps, top +14.4 ps | partition +11.7 ps, top +6.3 ps | sign-off slack |
| setup and hold, flat, func | slack >= 0 (kept as above) | setup +32.5 ps (SS), hold +11.9 ps (FF) | setup +31.1 ps, hold +8.9 ps | setup +44.0 ps, hold +12.5 ps | setup +46.9 ps, hold +11.7 ps | flat timing check |
| setup and hold, flat, shift | slack >= 0 | setup +252.2 ps (SS), hold +11.9 ps (FF) | setup +505.3 ps, hold +8.9 ps | setup +247.2 ps, hold +12.5 ps | setup +308.3 ps, hold +2.5 ps | flat timing check |
| hold buffers | under 8% | partition 3.65%, top 3.84% | partition 3.32%, top 3.16% | partition 3.72%, top 3.57% | partition 3.65%, top 4.47% | hold-buffer check |
| `core_clk` skew | 80 ps partition, 100 ps flat | 15.4 ps, 63.1 ps (SS) | 29.2 ps, 35.7 ps | 18.9 ps, 70.0 ps | 21.8 ps, 52.9 ps | clock check |
| `core_clk` insertion | 350 ps partition, 595 ps flat | 173.3 ps, 554.4 ps (SS) | 199.2 ps, 466.9 ps | 141.7 ps, 493.6 ps | 174.8 ps, 484.6 ps | clock check |
| SLVT | at most 25% | partition 2.88%, top 3.21% | partition 4.27%, top 2.84% | partition 6.01%, top 9.07% | partition 2.37%, top 4.32% | SLVT check |
| partition utilization | 58% routed | 57.12% of design cells (accepted 54 to 62%) | 56.94% | 56.51% | 57.79% | utilization check |
| channels | at most 12 um | 10.044 um | 10.062 um | 10.044 um | 10.098 um | utilization check |
| layers | M1-M5, M1-M7, M8-M9 power | met | met | met | met | sign-off routing |
| static IR drop | 2.0% partition, 1.0% top; 16 gain states 1.0% and 2.0% | 0.28%, 0.72% | 0.21%, 0.75% | 0.41%, 0.85% | 0.25%, 0.61% | sign-off ir |
| scan chains | at most 250, inside one level | 219 longest, 151 chains | 227 longest, 151 chains | 226 longest, 169 chains | 226 longest, 151 chains | scan check |
| slew, capacitance, fanout | Liberty and SDC | met at both levels | met at both levels | met at both levels | met at both levels | sign-off electrical |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels | clean at both levels | sign-off drc, lvs |
| coverage, lines and branches | 90% | partition 100%, 100%; top 98.8%, 98.7% | the same RTL and bench | partition 100%, 100%; top 98.8%, 98.7% | partition 100%, 100%; top 98.8%, 98.7% | sign-off coverage |
| mutants (all, control) | 85%, 70% | partition 100%, 90%; top 93.3%, 95% | the same RTL and bench | partition 100%, 85%; top 93.3%, 95% | partition 100%, 90%; top 93.3%, 95% | sign-off mutants |
| outline (goal) | 7,951 um2, 55,857 um2; derivative 136.08 um tall, 420 um wide; grade 97.74 um tall, 9,248 and 63,584 um2; 16 gain states 97.74 um tall, 7,869 and 59,821 um2 | 7,950.4 um2, 55,857 um2 | 7,945.7 um2; 408.942 x 136.08 um | 140.94 x 65.61 um (9,247.1 um2); 650.538 x 97.74 um (63,583.6 um2) | 131.274 x 59.94 um (7,868.6 um2); 612.036 x 97.74 um (59,820.4 um2) | sign-off goals |
| ECO: cells added, moved, removed (goal) | 0 | 0, 0, 0 | no ECO | no ECO | no ECO | sign-off frozen, goals |
| ECO: nets routed again (goal) | at most 400 | 271 | no ECO | no ECO | no ECO | sign-off frozen, goals |
| own-cell power at TT (goal; grade and 16 gain states: aim) | 14.80 mW partition, 9.45 mW top; grade 20.2 and 13.0 mW; 16 gain states 15.2 and 9.7 mW | 14.72 mW, 9.44 mW (changed top; base 9.43) | 14.67 mW, 9.24 mW | 21.70 mW (aim missed), 12.42 mW | 14.92 mW, 9.78 mW (aim missed) | sign-off power, goals |
| top global-route overflow (aim) | 0 to 19 tracks | 20 (base top) | 4 | 150 | 11 | layout flow |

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

Sign-off's power at TT on the workload run of each function (run records
*Release 1.5*, *Release 1.4* and, before, *Release 1.3*; release 1.5 equals
release 1.4 for the delivered block; 16 gain states from the run record
*Derivative with 16 PA gain states*):

| Part | Release 1.3 | Release 1.4 | Derivative | Speed grade | 16 gain states | Source |
|---|---|---|---|---|---|---|
| `brx_chain`, one partition | 14.72 mW | 14.72 mW | 14.67 mW | 21.70 mW | 14.92 mW | partition sign-off |
| `brisling_rxic`, own cells | 9.21 mW | 9.44 mW | 9.24 mW | 12.42 mW | 9.78 mW | changed top's (derivative's, grade's top) sign-off, total less macros |
| SRAMs at the specification's estimates (8 x 2.0 + 3.0 mW) | 19.0 mW | 19.0 mW | 19.0 mW | 19.0 mW | 39.0 mW (8 x 4.5 + 3.0) | specification, Targets |
| block, sum at those estimates (4 partitions + own cells + SRAMs) | 87.1 mW | 87.3 mW | 86.9 mW | 118.2 mW | 108.5 mW | |
| block, sign-off's figure | 133.33 mW | 133.61 mW | 133.18 mW | 180.46 mW | 154.73 mW | top's sign-off |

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
figures and the partition misses its aim by 1.50 mW (7%).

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
repair and hold buffers of the longer band.

Sign-off's block figure counts each partition at its own run's power and each
SRAM at the specification's estimate plus the power that its Liberty view
states (46.26 mW in all), so it is higher than the sum. Before the clock
gates (commit 279870d) the partition drew 17.53 mW, the top's own cells
13.05 mW and the block 148.43 mW by sign-off's figure (*Clock gating*). Where
the power goes, by class, unit and cell class, is in the run records *Power
breakdown of release 1.2* and *of release 1.3*.

## Size

The first synthesis set `N_SLICE` (MAC slices per chain) to **2**. The block
then has 106,192 synthesized cells (4 x 22,679 + 15,476) and 128,979 placed cells
on the final layouts (4 x 26,362 + 23,531, with the clock trees and repair),
against the planned 116,000. The clock gates took out the load muxes of the
gated registers: before them the block had about 119,000 synthesized cells.
One slice would give about 72,000 synthesized cells and three about 138,000,
so two is the nearest.

| Unit | Cells | Flops |
|---|---|---|
| `brx_chain` (one partition) | 22,679 | 6,770 |
| MAC slice (each of two) | 8,311 to 8,440 | 2,487 |
| NCO | 2,247 | 485 |
| RX FIFO | 1,248 | 345 |
| tap line | 676 | 288 |
| frame control | 440 | 282 |
| residual | 525 | 96 |
| `brisling_rxic` (top logic) | 15,476 | 5,808 |
| registers and APB core side | 2,430 | 1,155 |
| term generator | 1,825 | 192 |
| TX intake | 1,214 | 335 |
| history | 954 | 393 |
| weight port (each of four) | 907 to 985 | 435 |
| chain link (each of four) | 827 | 437 |
| spare cells of `brx_chain`, apart from the above | 864 | 48 |
| spare cells of `brisling_rxic`, apart from the above | 1,440 | 80 |

Counts are from `make synth-chain synth-top` (summary.txt of each level).
The derivative with 16 PA gain states synthesizes to 22,635 cells and 6,797
flops in the partition and 15,537 cells and 5,849 flops at the top (`make
gain16-synth-chain gain16-synth-top`), the added flops being the widened gain
and weight-address registers (run record *Derivative with 16 PA gain
states*, Trial netlist). The
spare cells for metal-only ECOs are added by the layout flow from release 1.2
on and counted apart from the design's cells in every figure: 24 clusters and
103.9 um2 in each partition, 40 clusters and 173.2 um2 at the top
(integration notes, *Spare cells*, and run record *Spare cells*). The
ECO of the top put 62 of its spares to use (36 AO22, 7 INV, 6 NAND2, 8 NOR2,
4 BUFx4 and a flop); the patched top synthesizes to 15,682 cells and 5,809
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
their synthesized netlists. The steps run in lanes side by side, each with
its own log in `build/ci/` (18 minutes on this machine's 15 cores alone,
local run of `.ci/run` with an empty HOME on 2026-12-25).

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
