# Coppermine-MPT

Coppermine-MPT is the Cartesian-tensor message-passing engine of a
molecular-dynamics accelerator. One block serves a spatial domain of up to 64
atoms and 1,024 edges: it streams in sorted edge records, forms radial
filters and messages for eight channels at a time, accumulates them per atom
in saturating banks, updates each atom's rank-2 tensor, and exchanges tensors
with the chip's matrix engine over AXI4-Stream. It is built in ASAP7 at
1.0 GHz as eight hardened tiles (`mpt_tile`, one channel each) and a top level
(`mpt_top`) with 17 SRAM macros.

![Placed top level: eight tiles in two rows around the SRAM band](runs/images/mpt_top_place.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off, and neither level has been through a whole
sign-off run yet. The RTL is frozen at 72ea829 (specification, section 10).
It has a bit-exact model, a passing self-checking testbench with 12 runs and
line and branch coverage above 96% at both levels, and both levels placed
with setup met at SS.

The tile's tree and global route are repeatable (runs 10, 11 and 13 agree)
and its global route has no overflow and misses setup by 6.2 ps at SS. Its
detailed route stops after 29 iterations with 9 violations, no antenna
violation and no unrouted net, and on the extracted layout it misses setup
by 20.6 ps at SS and meets hold (runs/tile_route.rst, run 13). The ECO stage,
which repairs timing on the routed layout and routes once more, stopped in
its detailed route with a connectivity error and a segmentation fault, so
there is no tile GDS yet. The top's clock tree is
built, but the gated flops at the band's east end are clocked up to 400 ps
after the ungated ones at its west end, and setup misses by 227.7 ps after
repair (runs/top_clock.rst, run 12). The top's first global route has no
overflow, but its timing repair stopped with a segmentation fault
(runs/top_route.rst, run 14), so the top is not routed. `make signoff` has not
yet been run from a clean checkout. Targets against measured results:

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Testbench runs | all pass | 12 of 12 at the top, 11 of 11 at the tile | `make bench`, 5467ee1 |
| Coverage, lines and branches | 90% | top 99.30% and 98.31%, tile 98.91% and 96.75% | `signoff --only coverage`, 5467ee1 |
| Interaction pass, cycles an edge | 5.1 (goal) | 6.05 at six lanes, pending (below) | `make bench`, 72ea829 |
| Mutants caught | 85% and 70% | 29 of 30, 19 of 20 | runs/mutants.rst, d99bf46 |
| Tile size | 26,000 cells planned | 40,578 at six lanes (first synthesis) | runs/lanes.rst, ed02bfe |
| Top size, own logic | 54,000 (1.5 x 36,000) | 46,025 | commit 298aafa |
| Setup at SS after placement, tile | WNS no worse than -50 ps | +26.3 ps, TNS 0 | runs/placement.rst, run 5 |
| Setup at SS after placement, top | WNS no worse than -50 ps | +15.0 ps, TNS 0 | runs/placement.rst, run 8 |
| Scan chains | about 1,000 flops, every chain shifts | tile 702-703, top 1,174 and 50; all shift | `make scan-shift` on the placed databases, 72ea829 |
| Clock insertion and skew | 595 ps, 100 ps | flat: not measured (`make flat-timing` needs the final layouts); tile alone 103.6-219.4 ps, skew 115.8 ps at SS (tile budget 200 ps); top registers 243-646 ps before routing | runs/tile_route.rst, run 10; runs/top_clock.rst, run 12 |
| Idle and quarter-rate power | 15%, 40% of full load | 13.4% and 35.1% (tile after global route, top placed, no parasitics); final layouts not measured | `make power-modes` at those stages, doc/verification.rst |
| Tile utilization | 60% +- 5 | 61.2% after global route | `make utilization` on 5_groute, run 13 |
| Gated flops | at least 90% | 97.1% tile, 95.9% top (synthesized netlists) | `make check-cells`, 72ea829 |
| SLVT share | at most 25% | 15.6% tile, 19.4% top (synthesized netlists) | `make check-cells`, 72ea829 |
| Static IR drop | 3% (2.5% top, 0.5% tile) | not measured | |

Open items are listed in `signoff/pending` with their figures and causes.
The interaction pass takes six cycles an edge because the size rule of the
specification sets six lanes (every lane count gave a tile above the planned
26,000 cells), and the requirements accept six cycles at six lanes; eight
lanes measured 5.06.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | top-level testbench and behavioural models of the SRAM macros |
| `tests/` | generated cases (`tests/cases`), unit tests (`tests/unit`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface and design review |

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case regeneration, unit tests, the four-state reset check, `signoff` design, bench, mutants and coverage at both levels, the tile flow through global placement with its floorplan check and scan shift, `signoff --early` at both levels |
| `make bench` | `signoff` lock, design and bench checks at both levels |
| `make reset-x`, `make check-cells`, `make scan-shift` | the project's own checks: four-state reset, gated-flop and SLVT shares, scan shift through every chain |
| `make flat-timing`, `make utilization`, `make power-modes` | the project's own checks on the final layouts: flat timing, insertion delay and skew over both levels in sta, tile utilization, standard-cell power at idle, quarter rate and full load |
| `make cases` | regenerate `tests/cases` from the model |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-cts`, `tile-groute`, `tile-droute`, `tile-eco`, `tile-final`, `tile-views` | the tile's clock tree, routing, repair on the routed layout, GDS and views from the routed database |
| `make top-cts` to `top-final` | the same stages at the top, which merges the tile's GDS |
| `make signoff` | both levels rebuilt to GDS, the whole `signoff` run of each, and the own checks on the final layouts (`scripts/signoff_all.sh`) |

Only a `SIGNOFF PASS` verdict of the `signoff` command counts as signed off.

Build results go to `build/`, which is best made a link to a scratch folder.
