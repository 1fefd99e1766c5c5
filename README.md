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

The routed tile (run 22) is shown in [runs/images/mpt_tile_route.png](runs/images/mpt_tile_route.png),
the routed top (run 30, built by make) in [runs/images/mpt_top_route.png](runs/images/mpt_top_route.png).

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at 72ea829 (specification,
section 10). It has a bit-exact model, a passing self-checking testbench
with 12 runs and line and branch coverage above 96% at both levels.

Both levels reach GDS and have a whole recorded `signoff` run
(runs/signoff.csv). The tile is signed off: run 22, whose clock gates
drive their registers with no tree below them, routes with no violation
and gives SIGNOFF PASS on all 26 groups (setup +11.8 ps, hold +10.0 ps,
power 7.63 mW, IR 0.29%; runs/tile_route.rst, sections 13 to 15). `make`
has since rebuilt it from a clean clone to the same final netlist and
sign-off figures (runs/top_route.rst, sections 13, 14 and 18).

The top of record is now run 25f: run 25's detailed route (the tile of
run 22, a trunk of long spans, clock gates driving their registers), its
ECO on the extracted route, its closing ECO (slew, clock pins over 55 ps,
hold), threshold swaps, fill and GDS, signed off whole: SIGNOFF FAIL with
22 groups passing (runs/top_route.rst, section 14). It misses setup by
-160.3 ps at SS (26 of 34 endpoints are scan ports in func mode, whose
budget the limit misstates; the other 8 run from m_axis_tready into
clock-gate enables, -51.1 ps), output setup -87.7 ps (scan ports), hold
-9.1 ps at FF (3 endpoints), 47 slew misses and one capacitance miss at
SS, port skew 96.9 ps and IR drop 2.878%; routing, lvs, drc and clock
slew pass, and the groups that failed did so only on four pending rows
that no longer matched (removed). Flat timing over both levels fails:
insertion 466.2-636.2 ps and skew 170.0 ps at SS, set by the trunk's
late east half. The configuration now feeds the IR analysis from the
plan's bump points on M9 every 50 um (signoff/mpt_top.bumps.toml,
written by scripts/bump_sources.py); so fed, run 25f's grid drops 6.16%,
and the denser grid now committed (M6 and M7 straps every 5.4 um, M8
and M9 every 10.8 um) dropped 2.30% on VDD and 2.45% on VSS when rebuilt
on run 25f's layout (runs/top_route.rst, section 16). The top's clock
nets that drive no register now route on M6 and M7, which on run 27's
extracted detailed route (before its ECO) took the trunk taps' spread
from 95 to 45 ps and the top's own clock sinks from 466.2-619.5 ps to
449.2-552.5 ps at SS (runs/top_route.rst, section 15); no layout with the new grid has been routed to GDS or signed off
yet. `make signoff` has not run whole from a clean checkout: on a new
machine (run 29, runs/top_route.rst, section 18) it rebuilt the tile from
its sources in 1 h 53 min, and the tile's sign-off gave SIGNOFF PASS with
run 22's figures to the last digit; the top reached global route as run
28 did (-342.3 ps on estimates) and its detailed route was stopped when a
probe found that the top's global-route repair estimated clock wires at
the platform's 51 ohm/um instead of M5's: with M5's (committed), hold
repair put 172 buffers instead of 943 and setup after repair went from
-342.3 to -222.4 ps. Resumed from that stage (run 30, section 19), the
tile's sign-off passed again with the same figures, the top's detailed
route ended with 2 markers, and the top's ECO stopped on DRT-1231 (a pin
without access) at registers it had not changed, one per run of the
stage; an ECO stage now runs again with such a register cleared
(flow/scripts/eco_retry.sh), the top's ECO clears the registers it has
stopped on before (flow/top/eco_clear.txt), and after one more such
stop it ran through with no marker. The closing ECO, swaps, fill and
GDS followed under make, so both levels now reach GDS from a clean clone;
that top layout misses setup by -475.4 ps on its extracted route (not yet
traced) and has not been signed off: both sign-off runs under make are
still to come. Targets against measured results:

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
| Scan chains | about 1,000 flops, every chain shifts | tile 702-703, top 1,174 and 50; all shift, on both final layouts (tile run 22, top run 25f) | `scripts/scan_shift.sh` on each level's 6_final |
| Clock insertion and skew | 595 ps, 100 ps | flat at SS: 466.2-636.2 ps, skew 170.0 ps (FAIL, runs 22 and 25f; run 25r: 466.2-619.5 ps, 153.3 ps); with the trunk on M6 and M7, run 27's extracted route before its ECO: 446.0-564.3 ps, skew 118.2 ps at SS and 99.9 ps at FF; tile alone 171.7-205.4 ps from its pin in run 22 on global-route parasitics (tile budget 200 ps) | `scripts/flat_timing.sh` on runs 22 and 25f; runs/tile_route.rst, section 13 |
| Flat setup and hold over both levels | 0 | run 25f: setup -449.9 ps (SS, scan ports in func), hold -9.1 ps (FF, func), -13.3 ps (FF, shift): FAIL | `scripts/flat_timing.sh`, runs 22 and 25f |
| Idle and quarter-rate power | 15%, 40% of full load | 16.2% (FAIL) and 37.2% of 136.0 mW on runs 22 and 25f (idle 22.0 mW, of it 19.0 mW clock) | `scripts/power_modes.sh`, runs 22 and 25f |
| Tile utilization | 60% +- 5 | 58.5% on the final layout | `scripts/check_utilization.py`, run 22 |
| Gated flops | at least 90% | 97.1% tile (run 22), 95.9% top (run 25f), final netlists | `scripts/check_cells.py`, runs 22 and 25f |
| SLVT share | at most 25% | 9.2% tile (run 22), 15.9% top (run 25f), final netlists | `scripts/check_cells.py`, runs 22 and 25f |
| Static IR drop | 3% (2.5% top, 0.5% tile) | tile 0.294% (run 22); top 2.878% VDD, 2.691% VSS at 190 mW fed over every M9 strap (run 25f); fed from the plan's bumps 6.161% and 6.371% on run 25f's grid, 2.299% and 2.452% on the committed grid rebuilt on that layout (FAIL until a layout with it is signed off) | `signoff run`, runs 22 and 25f; `signoff run --only power,ir`, runs/top_route.rst, section 16 |
| Tile sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | PASS: 26 groups (setup +11.8 ps, hold +10.0 ps, power 7.63 mW); the same figures on run 29 (tile rebuilt by `make signoff` on a new machine) | `signoff run signoff/mpt_tile.toml --record`, run 22, commit 98f2509; run 29, commit 038f94c |
| Top sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | FAIL on run 25f, 22 groups pass (power 190.5 mW): failed routing, lvs, clocks on pending rows that no longer matched; open ir, slack, electrical, goals | `signoff run signoff/mpt_top.toml --record`, run 25f |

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
| `python3 scripts/bump_sources.py` | regenerate `signoff/mpt_top.bumps.toml`, the top's supply feed points for the IR analysis (the plan's bumps, a point on M9 every 50 um for each rail), from the M9 pitch in `flow/top/stages.mk` |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-cts`, `tile-groute`, `tile-droute`, `tile-eco`, `tile-close`, `tile-swap`, `tile-final`, `tile-views` | the tile's clock tree, routing, repair on the routed layout (`tile-eco`), the closing ECO on what that leaves (`tile-close`: slew, a few setup paths, the router's last markers), threshold swaps on its extracted result that change no wire (`tile-swap`), GDS and views from the routed database |
| `make top-cts` to `top-final` | the same stages at the top, which merges the tile's GDS |
| `make signoff` | both levels rebuilt to GDS, the whole `signoff` run of each (recorded in runs/signoff.csv), and the own checks on the final layouts (`scripts/signoff_all.sh`: the tile's sign-off runs beside the top's flow and the own checks beside the top's sign-off, at `SIDE_JOBS` jobs, 3 by default) |

Only a `SIGNOFF PASS` verdict of the `signoff` command counts as signed off.

Build results go to `build/`, which is best made a link to a scratch folder.
