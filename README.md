# Brisling-RXIC

Brisling-RXIC is the receive interference canceller of a handset modem. For
each of four receive chains it builds sixteen complex reference signals (two
transmit terms over four taps, and eight tones), weights them with adaptive
complex weights, subtracts the sum from the received sample and trains the
weights by sign-error LMS on the residual. It is built in ASAP7 at
983.04 MHz as one top level (`brisling_rxic`) and one hardened chain
partition (`brx_chain`) placed four times, with nine SRAM macros.

![brisling_rxic placed](runs/brisling_rxic_placed.png)

The design is described in `doc/`: the specification (*Brisling-RXIC
specification*), the ports and registers (*Brisling-RXIC interface*), the
verification plan and the design review table.

## Status

The design is **not signed off**. Both levels pass their testbench, coverage
and mutant checks and are placed on their floorplans within the placed-timing
goal; the clock trees, routing, GDS and whole sign-off runs are in progress and
their misses are listed in `signoff/pending` as they are found.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput, `cycles_per_residual` | at most 8 | 8 | sign-off bench, run workload | 66ee556 |
| weight loop, `weight_loop_cycles` | at most 24 | 20 | sign-off bench, every run | 66ee556 |
| RX to residual, `rx_to_residual_cycles` | at most 20 | 6 | sign-off bench, every run | 66ee556 |
| line and branch coverage | 90% | partition 100% and 99.7%; top passes | sign-off coverage | 5966f82 |
| mutants caught | 85% (all), 70% (control) | partition 100% and 80%; top passes | sign-off mutants | 5966f82 |
| placed setup slack at SS | no worse than -51 ps | partition +22 ps, top +70 ps | `runs/placement.rst` | 8410d73 |
| SLVT share | at most 25% | partition 5.1%, top 5.4% (placed) | `runs/placement.rst` | 8410d73 |
| partition utilization | 58% routed | 50.5% placed, 58.6% projected | `runs/placement.rst` | 8410d73 |
| channels | at most 12 um | 10.04 um | floorplan check | 8410d73 |
| scan chains | at most 250 flops | 218 (partition), 213 (top) | floorplan check | 8410d73 |
| setup and hold, SS/TT/FF, both modes | slack >= 0 | open: no routed sign-off yet | | |
| hold buffers | under 8% | open | | |
| `core_clk` skew and insertion | 80/350 ps, 100/595 ps | open | | |
| static IR drop | 2.0% partition, 1.0% top | open | | |

## Size

The first synthesis set `N_SLICE` (MAC slices per chain) to **2**. The block
then has about 119,000 synthesized cells (4 x 25,500 + 17,031) and about
133,600 placed cells (4 x 27,074 + 25,276), against the planned 116,000; one
slice would give about 95,000 placed cells and three about 170,000.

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
    make checks      # the project's own checks of the final layouts
    make cases       # regenerates tests/cases/ from the reference model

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
