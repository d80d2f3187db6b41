# Brisling-RXIC

Brisling-RXIC is the receive interference canceller of a handset modem. For
each of four receive chains it builds sixteen complex reference signals (two
transmit terms over four taps, and eight tones), weights them with adaptive
complex weights, subtracts the sum from the received sample and trains the
weights by sign-error LMS on the residual. It is built in ASAP7 at
983.04 MHz as one top level (`brisling_rxic`) and one hardened chain
partition (`brx_chain`) placed four times, with nine SRAM macros.

![brisling_rxic routed](runs/brisling_rxic_routed.png)

The design is described in `doc/`: the specification (*Brisling-RXIC
specification*), the ports and registers (*Brisling-RXIC interface*), the
integration notes, the verification plan and the design review table.

## Status

The partition `brx_chain` is **signed off** (SIGNOFF PASS, 26 checks, run 5
in `runs/closing.rst`, commit 279870d). The block `brisling_rxic` is **not
signed off**: its last whole run is SIGNOFF OPEN with 28 checks passed and one
item open, a slew of 0.339 ns against 0.32 ns on one scan-input repeater. The
project's flat timing check also fails in shift mode (hold -43.4 ps at FF)
on the partitions' lane-to-core synchronizers. Both items stand in
`signoff/pending`.

The RTL is frozen at commit 2a2262d. After it, an RTL change needs a reason
from a sign-off report, a review row or a failing test.

## Targets and measured results

Sign-off figures are from the last whole runs (partition run 5, top run 2,
commit 279870d, `runs/closing.rst`); the own checks are from `make checks` on
the same layouts (`runs/checks.rst`); bench figures are from the sign-off
bench at both levels (commit 66ee556 onwards).

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, `cycles_per_residual` | at most 8 | 8 | bench, run workload |
| weight loop, `weight_loop_cycles` | at most 24 | 20 | bench, every run |
| RX to residual, `rx_to_residual_cycles` | at most 20 | 6 | bench, every run |
| setup, both modes, SS/TT/FF, per level | slack >= 0 | partition +48.2 ps, top +56.0 ps | sign-off slack |
| hold, both modes, SS/TT/FF, per level | slack >= 0 | partition +8.5 ps, top +9.6 ps (shift, FF) | sign-off slack |
| setup and hold, flat, func | slack >= 0 | setup +47.6 ps (SS), hold +13.1 ps (FF) | flat timing check |
| setup and hold, flat, shift | slack >= 0 | **hold -43.4 ps (FF)**, open | flat timing check |
| hold buffers | under 8% | partition 1.97%, top 6.06% | `runs/hold_buffer_area.rst` |
| `core_clk` skew | 80 ps partition, 100 ps flat | 9.1 ps, 66.0 ps | clock check |
| `core_clk` insertion | 350 ps partition, 595 ps flat | 142.0 ps, 547.7 ps (SS) | clock check |
| SLVT | at most 25% | partition 4.30%, top 4.21% | SLVT check |
| partition utilization | 58% routed | 58.77% | utilization check |
| channels | at most 12 um | 10.044 um | utilization check |
| layers | M1-M5, M1-M7, M8-M9 power | met | sign-off routing |
| static IR drop | 2.0% partition, 1.0% top | 0.25%, 0.80% | sign-off ir |
| scan chains | at most 250, inside one level | 218 longest, 151 chains | scan check |
| slew, capacitance, fanout | Liberty and SDC | **top: 1 pin at 0.339 ns**, open | sign-off electrical |
| DRC, LVS, antennas | clean | clean at both levels | sign-off drc, lvs |
| coverage, lines and branches | 90% | partition 100% and 99.7%; top passes | sign-off coverage |
| mutants (all, control) | 85%, 70% | partition 100%, 80%; top 90%, 95% | sign-off mutants |

The block is 571.5 x 97.7 um (5.85:1) and draws 148.4 mW on the workload at TT,
of which 135.4 mW is the SRAMs' estimated power. Figures that rest on the
SRAMs' typical-only views or their assumed power are estimates.

Open besides the two items above: the design has no clock gates yet (so
shift-mode repair holds `scan_en` at 1, as sign-off does); no bench run enters
shift mode, so one top mutant in a test clock mux survives; the top's global
route reports 3,615 tracks over the derated capacity, with a clean detailed
route.

## Size

The first synthesis set `N_SLICE` (MAC slices per chain) to **2**. The block
then has about 119,000 synthesized cells (4 x 25,500 + 17,031) and 140,739
placed cells on the final layouts (4 x 28,451 + 26,935, with the clock trees
and repair), against the planned 116,000. One slice would give about 82,000
synthesized cells and three about 155,000, so two is the nearest.

| Unit | Cells | Flops |
|---|---|---|
| `brx_chain` (one partition) | 25,500 | 6,740 |
| MAC slice (each of two) | 9,250 | 2,487 |
| NCO | 2,562 | 485 |
| RX FIFO | 1,202 | 337 |
| tap line | 932 | 288 |
| frame control | 665 | 268 |
| residual | 622 | 96 |
| `brisling_rxic` (top logic) | 17,031 | 5,756 |
| registers and APB core side | 4,089 | 1,116 |
| term generator | 1,809 | 192 |
| TX intake | 1,171 | 327 |
| history | 975 | 388 |
| weight port (each of four) | 908 | 435 |
| chain link (each of four) | 747 | 437 |

Counts are from `make synth-chain synth-top` (summary.txt of each level).

## Building and testing

    make test        # the CI checks; closes with "N passed, N failed"
    make synth       # both levels
    make chain-place chain-abstract top-place layout-checks
    make signoff     # both levels to GDS, sign-off of each, own checks
    make checks      # the project's own checks of the final layouts
    make cases       # regenerates tests/cases/ from the reference model

`make signoff` rebuilds both levels to GDS and runs the sign-off command and the own checks on them (about 45 minutes).

`make test` runs, at both levels, the sign-off command's lock, design and
bench checks, then coverage and mutants; the partition's flow through scan
stitching with its gate (unconstrained endpoints, constraints that match
nothing, macros, supplies); the floorplan checks of both placed levels; early
sign-off of both levels on their stitched placements; and equivalence of the
stitched partition netlist with its RTL.

The project needs the machine's `signoff` command (its sign-off), the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD for pictures, Verilator and Python 3. `build/`
holds every result and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `chain/`, `top/`, `macros/` (SRAM models) |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results of each run |
| `constraints/` | SDC of both levels and modes |
| `flow/` | layout stages and settings |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `tools/` | everything that names a particular tool |
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | specification, interface, verification plan, design review |
