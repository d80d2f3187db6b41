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
`brisling_rxic_fast`.

![brisling_rxic routed, after its ECO](runs/brisling_rxic_eco_routed.png)

![brisling_rxic_tall routed, the derivative for a taller row](runs/brisling_rxic_tall_routed.png)

![brisling_rxic_fast routed, the speed grade at 1,228.8 MHz](runs/brisling_rxic_fast_routed.png)

The design is described in `doc/`: the specification (*Brisling-RXIC
specification*), the ports and registers (*Brisling-RXIC interface*), the
integration notes, the verification plan and the design review table. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in `tools/README.rst`.

## Status

**Release 1.5 in work: the speed grade at 1,228.8 MHz is built to GDS at
both levels and not yet signed off.** In the working build with `--record`
(2026-12-24), `brx_chain_fast` gives SIGNOFF PASS, and `brisling_rxic_fast`
fails only `slack`, by 1.3 ps of setup at SS at one endpoint (listed in
`signoff/pending`). Every own check of the grade passes but flat functional
setup at SS (-2.1 ps on the same path), and the grade's views are handed off
and read back in `build/handoff_fast` (run record *Speed grade at
1,228.8 MHz*, `runs/speed_grade.rst`). The
release run from a clean clone (`make signoff SIGNOFF_FLAGS=--release` over
the released design, the derivative and the grade) has not been made yet, so
release 1.4 below is the last release. Open for the grade:

- Setup at SS of the top and flat: -1.3 ps (sign-off) and -2.1 ps (flat),
  against at least 0 and the +16 ps that the grade keeps; the partition has
  +49.0 ps. The path is the top's TX FIFO read data (`u_tx.u_fifo.rdata[15]`),
  behind three hold buffers that the shift-mode ECO adds for the skew between
  the `tx_clk` and `core_clk` trees under `scan_clk` at FF, after the
  functional repair of the routed top has run. One attempt was made (shift
  hold kept off the shifting flops' own inputs, which took the first full
  pass from -82.7 to +3.8 ps flat; the next layout read -2.1 ps). The next
  work is a functional setup repair after the shift ECO, or a shift-mode
  scan clock balance that holds at FF.
- Own-cell power at TT: the partition draws 21.70 mW against the aim of
  20.2 mW (its clock tree 3.82 mW, with SLVT buffers and larger leaf clusters
  for the insertion budget); the top's own cells 12.49 mW against 13.0 mW.
- The top's global-route overflow is 192 tracks against an aim of 19,
  mostly on M6 over the weight banks in the east half of the band, where the
  grade's wider scan ports (169) run to the partitions; detailed routing
  finished clean.
- The mutant survivors of the grade's RTL and the reasons are listed in the
  verification plan, *The speed grade at 1,228.8 MHz*; two (the sticky bits
  of the LMS step) would need a case longer than the bench's time budget.

Changed since release 1.4:

- The speed grade: specification section and the grade's own bench timing
  table (*Brisling-RXIC specification*, Speed grade at 1,228.8 MHz), the
  model writing the grade's cases into `tests/cases/fast/` from the same
  scenarios and seeds, a CI comparison of the clock-independent streams with
  the released cases, the grade's RTL patch (weight loop of 22 edges, so
  `weight_loop_cycles` 23 against 24), constraints, configurations, level
  tags `chain_fast` and `top_fast`, and its clock trees (SLVT clock cells,
  larger leaf clusters in the partition; run record *Clock trees of the speed
  grade*). Differences for a user: integration notes, *Speed grade at
  1,228.8 MHz*.
- The changed top's `TX_SWAP` select: the ECO's register drives only its near
  loads and a split inverter moves to the middle of its loads, which took the
  select path from +19.1 to +167.0 ps and the changed top's worst setup at SS
  to +59.3 ps, with 271 nets routed again (run record *TX I/Q swap ECO*,
  Release 1.5; recorded with `--only timing,frozen --record`).
- The released scripts gained grade-only settings (clock cluster size, the
  port-net root buffer, shift hold kept off shifting flops' inputs, held input
  port nets during setup repair). The released design and the derivative do
  not set them. Their tree stage was rerun with the changed clock scripts and
  wrote the same databases byte for byte; their other stages have not been
  rebuilt with the changed scripts yet, which the release run will do.

**Release 1.4, signed off.** The released design (partition, base top and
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

Open or weaker:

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
build; the derivative is `brisling_rxic_tall` with `brx_chain_tall`. Every
figure is from the release run of commit 6dd0a0f. Sign-off's figures are
from its runs of each level, the own checks from `make checks` on the
parasitics of those runs, and the bench figures from the sign-off bench of
the delivered function (run record *Release 1.4*).

| Target | Limit | Delivered block | Derivative | Run |
|---|---|---|---|---|
| throughput, `cycles_per_residual` | at most 8 | 8 | 8 | bench, run workload |
| weight loop, `weight_loop_cycles` | at most 24 | 20 | 20 | bench, every run |
| RX to residual, `rx_to_residual_cycles` | at most 20 | 6 | 6 | bench, every run |
| setup, both modes, SS/TT/FF, per level | slack >= 0 (+20 ps kept at SS) | partition +43.8 ps, top +19.1 ps, under the +20 ps kept (base top +59.7) | partition +31.5 ps, top +66.8 ps | sign-off slack |
| hold, both modes, SS/TT/FF, per level | slack >= 0 | partition +9.8 ps (shift FF), top +11.9 ps (func FF) | partition +8.9 ps, top +11.7 ps (func FF) | sign-off slack |
| setup and hold, flat, func | slack >= 0 (+20 ps kept at SS) | setup +18.5 ps (SS, under the +20 ps kept), hold +11.9 ps (FF) | setup +31.1 ps (SS), hold +8.9 ps (FF) | flat timing check |
| setup and hold, flat, shift | slack >= 0 | setup +252.2 ps (SS), hold +11.9 ps (FF) | setup +505.3 ps (SS), hold +8.9 ps (FF) | flat timing check |
| hold buffers | under 8% | partition 3.65%, top 3.84% | partition 3.32%, top 3.16% | hold-buffer check |
| `core_clk` skew | 80 ps partition, 100 ps flat | 15.4 ps, 63.1 ps (SS) | 29.2 ps, 35.7 ps (SS) | clock check |
| `core_clk` insertion | 350 ps partition, 595 ps flat | 173.3 ps, 554.5 ps (SS) | 199.2 ps, 466.9 ps (SS) | clock check |
| SLVT | at most 25% | partition 2.88%, top 3.21% | partition 4.27%, top 2.84% | SLVT check |
| partition utilization | 58% routed | 57.12% of design cells (accepted 54 to 62%) | 56.94% | utilization check |
| channels | at most 12 um | 10.044 um | 10.062 um | utilization check |
| layers | M1-M5, M1-M7, M8-M9 power | met | met | sign-off routing |
| static IR drop | 2.0% partition, 1.0% top | 0.28%, 0.72% | 0.21%, 0.75% | sign-off ir |
| scan chains | at most 250, inside one level | 219 longest, 151 chains | 227 longest, 151 chains | scan check |
| slew, capacitance, fanout | Liberty and SDC | met at both levels | met at both levels | sign-off electrical |
| DRC, LVS | clean | clean at both levels | clean at both levels | sign-off drc, lvs |
| coverage, lines and branches | 90% | partition 100%, 100%; top 98.8%, 98.7% | the same RTL and bench | sign-off coverage |
| mutants (all, control) | 85%, 70% | partition 100%, 90%; top 93.3%, 95% | the same RTL and bench | sign-off mutants |
| outline (goal) | 7,951 um2, 55,857 um2; derivative 136.08 um tall, 420 um wide | 7,950.4 um2, 55,857 um2 | 7,945.7 um2; 408.942 x 136.08 um | sign-off goals |
| ECO: cells added, moved, removed (goal) | 0 | 0, 0, 0 | no ECO | sign-off frozen, goals |
| ECO: nets routed again (goal) | at most 400 | 369 | no ECO | sign-off frozen, goals |
| own-cell power at TT (goal) | 14.80 mW partition, 9.45 mW top | 14.72 mW, 9.44 mW (changed top; base 9.43) | 14.67 mW, 9.24 mW | sign-off power, goals |
| top global-route overflow (aim) | 0 to 19 tracks | 18 | 4 | layout flow |

The speed grade's figures, from its sign-off runs with `--record` in the
working build (2026-12-24) and our checks on their parasitics (run record
*Speed grade at 1,228.8 MHz*); the limits are the grade's, at its clocks:

| Target | Limit | Speed grade (`brx_chain_fast`, `brisling_rxic_fast`) | Run |
|---|---|---|---|
| throughput, weight loop, RX to residual | 8, 24, 20 cycles | 8, 23, 6 | bench, every run |
| setup, both modes, SS/TT/FF, per level | slack >= 0 (+16 ps kept at SS) | partition +49.0 ps; top -1.3 ps (func SS, one endpoint, pending) | sign-off slack |
| hold, both modes, per level | slack >= 0 | partition +11.1 ps, top +13.6 ps (FF) | sign-off slack |
| setup and hold, flat, func | slack >= 0 (+16 ps kept at SS) | setup -2.1 ps (SS, pending), hold +12.5 ps (FF) | flat timing check |
| setup and hold, flat, shift | slack >= 0 | setup +186.1 ps (SS), hold +12.5 ps (FF) | flat timing check |
| hold buffers | under 8% | partition 3.72%, top 3.49% | hold-buffer check |
| `core_clk` skew | 80 ps partition, 100 ps flat | 18.9 ps, 68.3 ps (SS) | clock check |
| `core_clk` insertion | 350 ps partition, 595 ps flat | 141.9 ps, 496.2 ps (SS) | clock check |
| SLVT | at most 25% | partition 6.01%, top 12.63% | SLVT check |
| partition utilization, channels | 58% routed, at most 12 um | 56.51%, 10.044 um | utilization check |
| static IR drop | 1.0% partition, 2.0% top | 0.41%, 0.85% | sign-off ir |
| scan chains | at most 250, inside one level | 226 longest, 169 chains | scan check |
| DRC, LVS, electrical | clean | clean at both levels | sign-off drc, lvs, electrical |
| coverage, lines and branches | 90% | partition 100%, 100%; top 98.8%, 98.7% | sign-off coverage |
| mutants (all, control) | 85%, 70% | partition 93.3%, 85%; top 93.3%, 95% | sign-off mutants |
| outline (goal) | 97.74 um tall; 9,248 and 63,584 um2 at RTL freeze | 140.94 x 65.61 um (9,247.1 um2); 650.538 x 97.74 um (63,583.6 um2) | sign-off goals |
| own-cell power at TT (aim) | 20.2 mW partition, 13.0 mW top | 21.70 mW (over), 12.49 mW | sign-off power |
| top global-route overflow (aim) | 0 to 19 tracks | 192 | layout flow |

The block is 571.482 x 97.74 um (5.85:1) and the derivative 408.942 x
136.08 um (3.0:1). Figures that rest on the SRAMs' typical-only views or on
their assumed power are estimates.

## Power

Sign-off's power at TT on the workload run of the delivered function (run
records *Release 1.4* and, before, *Release 1.3*):

| Part | Release 1.3 | Release 1.4 | Derivative | Source |
|---|---|---|---|---|
| `brx_chain`, one partition | 14.72 mW | 14.72 mW | 14.67 mW | partition sign-off |
| `brisling_rxic`, own cells | 9.21 mW | 9.44 mW | 9.24 mW | changed top's (derivative top's) sign-off, total less macros |
| SRAMs at the specification's estimates (8 x 2.0 + 3.0 mW) | 19.0 mW | 19.0 mW | 19.0 mW | specification, Targets |
| block, sum at those estimates (4 partitions + own cells + SRAMs) | 87.1 mW | 87.3 mW | 86.9 mW | |
| block, sign-off's figure | 133.33 mW | 133.61 mW | 133.18 mW | top's sign-off |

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

Counts are from `make synth-chain synth-top` (summary.txt of each level). The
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
    make cases       # regenerates tests/cases/ from the reference model

`make signoff` rebuilds both levels to GDS, applies the top's ECO (the
patches in `eco/` on a copy of the sources, mapped onto the routed base's
spares), runs the sign-off command on the partition, the base top and the
changed top, builds the hand-off views of the partition and of the changed
top, and runs the own checks on both tops (`make signoff-released`); then it
does the same for the derivative's partition and top, with the floorplan
checks and their fault target (`make signoff-tall`); then the same for the
speed grade (`make signoff-fast`). The partition's views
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
sign-off of both levels on their synthesized netlists. The steps run in five
lanes side by side, each with its own log in `build/ci/`.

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
| `tools/` | everything that names a particular tool |
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | specification, interface, integration notes, verification plan, design review |
