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

The top of record is run 30: the top as `make signoff` builds it from a
clean checkout (the committed grid with bump feed, the trunk's upper nets
on M6 and M7, the global-route repair's clock estimate at M5, the ECO
stages with the DRT-1231 retry), streamed and signed off under `make
signoff` with the own checks (runs/top_route.rst, sections 19 and 20).
The tile's sign-off passed again (25 groups, run 22's figures). The top's
is SIGNOFF OPEN with 24 groups passing, not signed off: setup -475.4 ps at SS (44
endpoints: 32 scan ports in func, whose budget the limit misstates; 8
from m_axis_tready into clock-gate enables, -182.9 ps; 4 behind one net
that the ECO stages left routed 731.9 um long for pins 100 um apart),
output setup -258.3 ps (scan ports), hold -25.6 ps at FF (11
endpoints), 154 slew and 18 capacitance misses at SS, port skew 84.2 ps,
all under pending rows; routing, drc, lvs, grid, levels and IR pass
(2.30% on VDD and 2.42% on VSS at 190.5 mW, fed from the plan's bumps).
The first `make signoff` on that layout gave SIGNOFF FAIL (22 groups):
its check 'levels' failed because the top's sign-off started while the
tile's was still running, and ir on a pending row that no longer
matched; scripts/signoff_all.sh now waits for the tile's sign-off and
counts a sign-off step as passed only on SIGNOFF PASS. The
own checks: scan shift on every chain, gated flops, SLVT share and tile
utilization pass; flat timing fails (insertion 456.5-595.5 ps, skew
139.1 ps at SS, hold -7.2 ps in shift at FF) and so does idle power
(16.2% of full load). The committed top flow has since changed: the band
is 8.64 um taller with a strip without rows along each tile row, and the
tree splits clock gates at 45 ps (runs/top_route.rst, section 22). `make
signoff` now builds that top, which has been taken through its ECO
only on a probe with the tile's placement views (1 detoured net after
the ECO against run 30's 62) and, as run 31, through global route on
the rebuilt tile (setup -94.6 ps against run 30's -222.4 ps there), so
run 30 (built at b1bee58) stays the top of record until it is rebuilt
and signed off. Run 25f, the earlier top of record (setup
-160.3 ps at sign-off, IR 6.16% from bumps on its older grid), can no
longer be built from the committed files; its figures stay in
runs/top_route.rst, section 14. Targets against measured results:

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
| Scan chains | about 1,000 flops, every chain shifts | tile 702-703, top 1,174 and 50; all shift, on both final layouts (tile run 22, top run 30) | `scripts/scan_shift.sh` on each level's 6_final, `make signoff` (run 30) |
| Clock insertion and skew | 595 ps, 100 ps | flat at SS on run 30: 456.5-595.5 ps, skew 139.1 ps (FAIL; 115.7 ps at TT, 107.0 ps at FF; run 25f 466.2-636.2 ps, 170.0 ps); tile alone 171.7-205.4 ps from its pin in run 22 on global-route parasitics (tile budget 200 ps) | `scripts/flat_timing.sh` under `make signoff`, runs 22 and 30; runs/tile_route.rst, section 13 |
| Flat setup and hold over both levels | 0 | run 30: setup -475.4 ps (SS, func), hold -3.4 ps (FF, func), -7.2 ps (FF, shift): FAIL | `scripts/flat_timing.sh` under `make signoff`, runs 22 and 30 |
| Idle and quarter-rate power | 15%, 40% of full load | 16.2% (FAIL) and 37.2% of 136.0 mW on runs 22 and 30 (idle 22.0 mW, of it 19.0 mW clock; the same figures on run 25f) | `scripts/power_modes.sh` under `make signoff`, runs 22 and 30 |
| Tile utilization | 60% +- 5 | 58.5% on the final layout | `scripts/check_utilization.py`, run 22 |
| Gated flops | at least 90% | 97.1% tile (run 22), 95.9% top (run 30), final netlists | `scripts/check_cells.py` under `make signoff`, runs 22 and 30 |
| SLVT share | at most 25% | 9.2% tile (run 22), 16.2% top (run 30), final netlists | `scripts/check_cells.py` under `make signoff`, runs 22 and 30 |
| Static IR drop | 3% (2.5% top, 0.5% tile) | tile 0.294% (run 22); top 2.304% VDD, 2.417% VSS at 190.5 mW fed from the plan's bumps (run 30, PASS); run 25f's older grid read 6.161% and 6.371% so fed | `signoff run` under `make signoff`, runs 22 and 30; runs/top_route.rst, sections 16 and 20 |
| Tile sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | PASS: 26 groups (setup +11.8 ps, hold +10.0 ps, power 7.63 mW); the same figures on run 29 (tile rebuilt by `make signoff` on a new machine) | `signoff run signoff/mpt_tile.toml --record`, run 22, commit 98f2509; run 29, commit 038f94c |
| Top sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | OPEN on run 30, 24 groups pass (power 190.5 mW): open slack, clocks, electrical, goals under pending rows; the first run at 99b9ba1 FAIL, 22 groups (levels by run order, ir on a stale pending row; both since fixed) | `signoff run signoff/mpt_top.toml --record` under `make signoff`, run 30, commit b1bee58 |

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
| `make power-reports` | the power reports of the top database at idle, quarter rate and full load in `build/power_reports` (groups, tile instances and band, annotated pins, shares of full load, clock power by tree level), on the power modes' simulation; `TILE_FLOW` and `TOP_FLOW` name other flow folders, `POWER_JOBS` the loads run at once (2) |
| `make cases` | regenerate `tests/cases` from the model |
| `python3 scripts/bump_sources.py` | regenerate `signoff/mpt_top.bumps.toml`, the top's supply feed points for the IR analysis (the plan's bumps, a point on M9 every 50 um for each rail), from the M9 pitch in `flow/top/stages.mk` |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-cts`, `tile-groute`, `tile-droute`, `tile-eco`, `tile-close`, `tile-swap`, `tile-final`, `tile-views` | the tile's clock tree, routing, repair on the routed layout (`tile-eco`), the closing ECO on what that leaves (`tile-close`: slew, a few setup paths, the router's last markers), threshold swaps on its extracted result that change no wire (`tile-swap`), GDS and views from the routed database |
| `make top-cts` to `top-final` | the same stages at the top, which merges the tile's GDS |
| `make signoff` | both levels rebuilt to GDS, the whole `signoff` run of each (recorded in runs/signoff.csv), and the own checks on the final layouts (`scripts/signoff_all.sh`: the tile's sign-off runs beside the top's flow, the top's sign-off starts once the tile's has ended, and the own checks run beside it, at `SIDE_JOBS` jobs, 3 by default; a sign-off step passes only on `SIGNOFF PASS`; neither `THREADS` nor `SIDE_JOBS` makes a flow stage run again) |

Only a `SIGNOFF PASS` verdict of the `signoff` command counts as signed off.

Build results go to `build/`, which is best made a link to a scratch folder.
