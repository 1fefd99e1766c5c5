# Coppermine-MPT

Coppermine-MPT is the Cartesian-tensor message-passing engine of a
molecular-dynamics accelerator. One block serves a spatial domain of up to 64
atoms and 1,024 edges: it streams in sorted edge records, forms radial
filters and messages for eight channels at a time, accumulates them per atom
in saturating banks, updates each atom's rank-2 tensor, and exchanges tensors
with the chip's matrix engine over AXI4-Stream. It is built in ASAP7 at
1.0 GHz as eight hardened tiles (`mpt_tile`, one channel each) and a top level
(`mpt_top`) with 17 SRAM macros.

![Routed top level (run 31): eight tiles in two rows around the SRAM band](runs/images/mpt_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst), and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/README.rst).

## Status

The design is not signed off. The tile is (SIGNOFF PASS). Run 33 is the
top of record: `make signoff` rebuilt both levels from an empty build
folder on the RTL of eebff11, which adds the stream slices, the tile
clock gates, and the register-port and feeder changes listed in the
specification's section 10 to the frozen RTL. Its whole sign-off gave
SIGNOFF FAIL with 25 groups passing. Slack, clocks and goals failed only
because four pending rows of run 31 (setup, hold, port skew and the
edge-cycle goal) matched nothing any more, and electrical stayed open on
four slew pins. With those rows removed (`signoff/pending`), slew is the
top's one open sign-off item. The table holds each target against run 33
unless it names another run.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Testbench runs | all pass | 12 of 12 at each level, the tile gate bench on every run, and `nine_lanes` at nine and eight lanes | `make bench`, `make unit-test`, 34072e7 |
| Coverage, lines and branches | 90% | top 99.32% and 98.37%, tile 98.91% and 96.75% | `signoff --only coverage`, 34072e7; tile sign-off, run 33 |
| Interaction pass, cycles an edge | 6.1 (goal) | 6.05 at six lanes | `make bench`, 34072e7 |
| Mutants caught | 85% and 70% | top 28 of 30 (93.3%) and 19 of 20 control (95%); tile 96.7% and 95% | `signoff --only mutants`, 34072e7; tile sign-off, run 33 |
| Tile size | 26,000 cells planned | 40,578 at six lanes | runs/lanes.rst, ed02bfe |
| Top size, own logic | 18,000 cells planned | 46,025 after the cut of 298aafa; 50,677 in sign-off's count with the slices and tile gates | runs/placement.rst, 298aafa; run 33 |
| Die area | 165,400 um2 (goal) | 164,143 um2 (554.688 x 295.920 um) | run 33 |
| Tile sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | PASS, 26 groups: setup +11.8 ps, hold +10.0 ps, 7.09 mW, IR 0.22% | run 33 |
| Top sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | FAIL, 25 groups pass (four stale pending rows); open: slew, 4 pins | run 33 |
| Top setup and hold at SS, TT and FF | 0 ps | pass at every corner in both modes: setup +17.9 ps (SS), hold +6.2 ps (FF) | run 33 |
| Slew and capacitance | none over | 4 slew pins over at SS (worst 386.1 ps against 320 ps), 1 at TT and FF; capacitance passes | run 33 |
| Port-register skew | 50 ps | 33.8 ps | run 33 |
| Static IR drop | 2.5% top, 0.5% tile | 2.36% VDD, 2.41% VSS at 187.2 mW; tile 0.22% | run 33 |
| Flat clock insertion and skew | 595 ps, 100 ps | 451.1-548.5 ps, skew 97.4 ps at SS, 85.6 ps at TT, 82.6 ps at FF | run 33, `scripts/flat_timing.sh` |
| Flat setup and hold | 0 ps | setup +10.5 ps (SS), hold +1.8 ps in func and 0.0 ps in shift (FF) | run 33, `scripts/flat_timing.sh` |
| Idle and quarter-rate power | 15%, 40% of full load | not measured on run 33 (the check was still running when the session ended); run 31: 16.4% (FAIL), 37.4% of 136.09 mW | run 31, `make power-reports` |
| Scan chains | every chain shifts | 8 chains in the tile (64 in the eight tiles), 73 top chains | run 33, `scripts/scan_shift.sh` |
| Gated flops and SLVT share | 90% and 25% | tile 97.1% and 9.2%, top 94.4% and 14.8% | run 33, `scripts/check_cells.py` |
| Tile utilization | 60% +- 5 | 58.5% | run 33, `scripts/check_utilization.py` |

The planned sizes (26,000 cells a tile, 18,000 for the top's own logic)
were corrected at first synthesis (run record *Tile size and lanes*). The
size rule of the specification sets the fewest lanes that reach the
throughput, six, and every lane count gave a tile above 26,000 cells. The
top's own logic came to about 70,500 cells, mainly the fully pipelined
geometry unit and the four column paths, and was cut to 46,025 cells by
commit 298aafa.

Closed on run 33: the tile's sign-off, the top's setup, hold, port skew,
IR drop, routing, DRC, LVS and power grid, flat timing and the clock
tree over both levels, scan shift, the cell shares and tile utilization.
Open, each with its figure and cause in `signoff/pending`: four slew
pins at the top, idle power, and the views' agreement with flat timing,
which has not been measured on run 33.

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
| `make views` | the hand-off views of the top in `build/views` from the final databases in `FLOW_BUILD`, which are only read: GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels, SDC of each mode, the tile's abstract and Liberty, checksums and a README; a check of the folder, which must fail on a LEF without VDD |
| `make views-timing` | the top's Liberty views against flat timing of both netlists with SPEF at each corner (`scripts/view_timing.sh`), and the fast view against the slow flat figures, which must fail |
| `make signoff` | both levels rebuilt to GDS, the whole `signoff` run of each (recorded in runs/signoff.csv), and the own checks on the final layouts (`scripts/signoff_all.sh`: the tile's sign-off runs beside the top's flow, the top's sign-off starts once the tile's has ended, and the own checks run beside it, at `SIDE_JOBS` jobs, 3 by default; a sign-off step passes only on `SIGNOFF PASS`; neither `THREADS` nor `SIDE_JOBS` makes a flow stage run again) |

Only a `SIGNOFF PASS` verdict of the `signoff` command counts as signed off.

Build results go to `build/`, which is best made a link to a scratch folder.
