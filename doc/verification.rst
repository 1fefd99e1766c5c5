.. ==========================================================================
.. verification.rst  Test plan and its state
.. ==========================================================================

===============================
Coppermine-MPT verification
===============================

1 Approach
==========

The reference model (``model/mpt_model.py``) was written from the
specification before the RTL and is bit-exact to it. Its generator
(``model/gen_cases.py``) writes each case of the top-level testbench into
``tests/cases``: host operations, edge records, input tensors and the
expected output beats. The testbench (``tb/mpt_top_tb.sv``) was written from
the specification and the interface, not from the RTL. It interprets the
cases, drives all four interfaces, checks the protocol rules as assertions,
and ends each run with BENCH PASS or BENCH FAIL under a watchdog. The tile is
tested where it stands, in all eight instances, by the same testbench. Unit
tests in ``tests/unit`` compare the tile, the geometry unit and the column
path with the model on their own. A unit bench of the top
(``tests/unit/top/tb_tile_gates.v``) checks the tile clock gates against the
cycle relations of the specification (section 8) and asserts in every cycle
that no tile is offered an input behind a closed gate.

2 Testbench runs
================

The runs and what each covers are listed below.

==============  ====================================================================  =============
Run             Covers                                                                Review item
==============  ====================================================================  =============
workload        1,024-edge domain, passes 2, 5, 7, 1, 4, 6 and 7, FIGURE              R1, R5
                edge_cycles, full-load activity
quarter         embedding pass at one edge every 20 cycles, quarter-rate activity
idle            idle between layers, idle activity
framing         empty domain, 1,024 edges closed by a no-edge end record, 1,030       R3, N1
                edges with OVERFLOW, zero-length edge, edge beyond the table,
                unsorted list
node_large      node update with large and saturated sums, X = 0.5 I and              R2, N4
                M = 8.0 I
groups          two channel groups with the weight swap, WEIGHTS_READY set late       R5, N3
                on a 100-edge domain
runs            runs of one edge, FIGURE edge_cycles                                  R7
slices          the streams case (starvation on ``s_axis``, back-pressure on
                ``m_axis``, tlast out of place), then the register slices with
                ``edge_valid`` toggled every cycle, ``m_axis_tready`` on
                alternate cycles for a whole pass 7, ``s_axis_tvalid`` on
                alternate cycles, and loads and stores at full rate, which must
                move one beat a cycle, on edges whose order shows in the sums
regport         back-to-back transfers with changing data, writes during a pass,      R4
                CMD_ERROR, TABLE_ERROR, write-1-to-clear
reset_core      ``rst_n`` alone in mid-traffic and mid-transfer, an access in the     R4, N2
                first cycle after it, then a full small domain
reset_cfg       ``cfg_rst_n`` alone after an odd number of transfers and in           R4, N2
                mid-transfer, an access in the first cycle after it, then a
                request held across ``rst_n`` and ``cfg_rst_n`` (section 2.2)
basis_limits    table entries whose slopes carry both basis values past full scale,  
                high and low, so that the basis saturation is exercised
==============  ====================================================================  =============

Sign-off allows a testbench twelve runs, so the streams case runs at the
start of the slices run. A beat that a slice loses or repeats shifts every
later beat, which the comparison with the model's beats finds, and a lost or
repeated edge changes EDGE_COUNT and the sums. The run checks no latency,
because the specification gives none for a whole stream path, and it passes
on the RTL of commit 72ea829, which has no slices yet.

2.1 Tile clock gates
--------------------

The tile gates of the specification (section 8) are checked by
``tests/unit/tile_gate``, which CI runs with the unit tests. Its bench
instantiates the top-level testbench, probes ``u_tile_gate_0`` to
``u_tile_gate_7``, ``tile_clock_on`` and the tile ports by hierarchical
name, and repeats every run of the table above. The testbench itself never
reaches inside the design, as sign-off requires, so that it runs unchanged
on netlists, where synthesis has flattened and renamed these nets. A tile's
gate counts as open at an edge when the tile's clock pin is high an eighth
of a period after the edge. A fault counts in the testbench's errors. The
checks are listed below.

============  ==============================================================  ==============
Check         Condition                                                       Runs
============  ==============================================================  ==============
Transfers     The gate passes every edge at which the tile samples            all
              ``op_valid``, ``nu_valid``, ``wt_write``, ``wt_swap``,
              ``res_valid`` or ``busy`` high, a completed ``upd_valid`` and
              ``upd_ready`` handshake, or a change of ``rst_n`` or
              ``scan_en`` in the cycle before. Data inputs and
              ``upd_ready`` may change while the gate is closed, since
              the tile samples them only with a valid or in a
              handshake.
Wiring        Each gate's enable equals its bit of ``tile_clock_on`` (one     all
              bit for all tiles, or one each), its test enable is
              ``scan_en``, and its output is the tile's clock pin.
Closing       In every stretch of 1,000 or more quiet cycles (no pass, no     all, reported
              register transfer and no stream offered), each gate is          in idle and
              closed for more than half the cycles. The idle run must         quarter
              hold such a stretch, and every gate must close in it.
Opening       Every tile receives operands and is busy, so that the           quarter,
              transfer check had something to check.                          workload
============  ==============================================================  ==============

The idle and quarter runs print ``FIGURE tile_gate_closed_N``, the share of
cycles in which gate ``N`` was closed, and ``FIGURE tile_gate_idle_closed_N``
over the idle stretches where there are any. On the RTL of commit 72ea829,
which has no tile gates, the bench stops at its build on the missing names,
so the check fails. With the gates, every run passes, and in idle each gate
is closed in 51.8% of the run's cycles and in all of its idle stretches.

2.2 Request held across both resets
-----------------------------------

The reset_cfg run ends with steps whose last transfer is a write to CONTROL
with a pass code, which leaves ``cfg_req`` and ``cfg_ack`` at 1. The master
then keeps every line through both resets (*Coppermine-MPT specification*,
section 6). The steps are listed below.

===============  ==============================================================
Step             Sequence
===============  ==============================================================
Spacing, pass 7  Pass 7 runs to its end. ``rst_n`` is asserted alone for 200
                 cycles and released just after a falling ``cfg_clk`` edge.
                 ``cfg_rst_n`` is then asserted alone for four ``cfg_clk``
                 cycles, 0 to 8 ``cfg_clk`` cycles after the release (0 when
                 the first ``cfg_clk`` edge after the release samples it low).
Spacing, pass 1  Pass 1 waits for beats. ``rst_n`` is asserted alone for 41
                 cycles and released just before a rising ``cfg_clk`` edge,
                 so the port sees the release one cycle later. ``cfg_rst_n``
                 follows at the same nine spacings.
Overlap          ``cfg_rst_n`` is asserted, and ``rst_n`` two ``cfg_clk``
                 cycles later for 200 cycles. ``rst_n`` is released first
                 after pass 7 and ``cfg_rst_n`` first after pass 1.
===============  ==============================================================

In every step ``cfg_ack`` must equal ``cfg_req`` at every ``cfg_clk`` sample,
and the acknowledges must equal the requests. For 328 cycles from the release
of ``rst_n``, ``s_axis_tready``, ``m_axis_tvalid`` and ``edge_ready`` must
stay low with ``m_axis_tready`` high, and STATUS must then read 0. On the
register port before commit 2cb31b3 the spacings 0 and 1 (0 to 2 after the
late release) and both overlap steps fail, because the clk side performs the
held write again and takes it once more after ``cfg_rst_n``. The steps take
16,570 of the run's 31,948 cycles.

2.3 Other lane counts
---------------------

``tests/unit/lanes`` copies the RTL to ``build/lanes`` with ``LANES`` set to
9, builds the testbench on it and runs the ``nine_lanes`` case, and CI runs
it with the unit tests. From seven to nine lanes the feeder launches
interaction edges five cycles apart, so an edge that keeps its first atom
is due in the cycle of the previous edge's last neighbour read, which never
happens at six lanes. The case's runs of up to 12 edges on one first atom
fail pass 4 on the feeder before commit fc5e12a and pass on the current RTL
at eight and nine lanes.

3 Coverage
==========

The sign-off coverage check measures the testbench's line and branch
coverage of the RTL at each level. With the runs above it gave the figures
below (``signoff run ... --only coverage`` on the RTL of commit 72ea829
and this testbench), against 90% for both.

=======  ========================  ====================
Level    Lines                     Branches
=======  ========================  ====================
top      99.30% (1,409 of 1,419)   98.31% (583 of 593)
tile     98.91% (543 of 549)       96.75% (238 of 246)
=======  ========================  ====================

What stays uncovered cannot be reached from the ports. It is the default
arms of three state machines whose unused codes are never assigned, two
arms in the tile that need an edge to pass two stages before its filters
finish (edges are launched at least five cycles apart), two in the node
path that need an atom to wait for the sequencer (the next atom is
presented only after the last one's results are written), and the
saturation of ``saturate_16`` in the node path, whose result is at most
0.5 in magnitude. No exclusion is listed for them. Both checks run in CI.

4 Own checks
============

``scripts/reset_x_check.sh`` runs a four-state simulation (Icarus) of the
top's RTL from an unknown start through both resets, and fails unless every
control output is 0 or 1 from the first cycle after both resets end, for 1,000
cycles that include a register transfer and a store. With ``--fault`` it
runs on a copy of the RTL without the reset of ``m_axis_tvalid``, and fails
there (162 unknown samples). Each message pass in the cases is followed by a
CYCLES operation that bounds PASS_CYCLES from the pass's edge count and
interval.

``scripts/check_cells.py`` reads a flat netlist and reports the share of
flops whose clock comes from a clock gate through buffers and inverters (at
least 90%) and the share of SLVT cells (at most 25%). On the synthesized
netlists of commit 72ea829 it gives 97.1% and 15.6% for the tile and 95.9%
and 19.4% for the top. It fails on ``tests/cases/cells_bad``. On the final
netlist it is still to be run.

``scripts/scan_shift.sh`` writes a level's netlist from its database, traces
every chain from ``scan_in`` to ``scan_out``, and shifts a pseudo-random
pattern through all chains at once in Icarus with the kit's cell models. It
fails on a chain of the wrong length, a wrong or unknown bit, or a tool
error. On the placed databases of commit 72ea829 every chain of the tile
(eight of 702 or 703 flops) and of the top (eight of 1,174, one of 50, and
chains 0 to 63 through the tiles' pins) passes. With ``--fault`` it ties one
flop's scan input in chain 3 low and fails there. On the final databases
(runs 17 and 18) all 8 tile chains and all 73 top chains shift.

``scripts/flat_timing.sh`` times both levels flat in OpenSTA. The top's
final netlist is linked with the tile's, so that all eight tile instances
are expanded, and the tile's SPEF is read under each instance beside the
top's. Each mode is timed at SS, FF and TT in a session of its own, with its
SDC as sign-off reads it and clocks propagated. In ``shift`` the clock gates'
test enables are held at 0 for timing, because with them at 1 the kit's
gate model passes no rising edge in sta, although the cell passes the
clock. A session fails on negative setup or hold slack, on a net left
without parasitics (a net with no load, such as an unread SRAM output or an
empty trunk tap, has none to leave out, since the extractor writes no net
without wires), on a black box with connections, on a message from the
SDC, on a finding of ``check_setup`` other than unconstrained endpoints and
on any error of the tool. The same session measures the arrival of the
rising ``clk`` edge at the clock pin of every register and SRAM macro of
both levels. Insertion delay (the latest arrival) must be at most 595 ps and
skew (latest less earliest) at most 100 ps at every corner. The check fails
on ``tests/cases/flat_bad`` (setup -2,000 ps, skew 708 ps), also after the
rule on nets without load was added. On the final databases of runs 17 and
18 it failed: setup -1,013.3 ps, hold -242.0 ps, insertion up to 871.2 ps
and skew 445.1 ps at SS; on runs 17 and 20a it fails with setup -406.5 ps,
hold -25.6 ps, insertion up to 674.4 ps and skew 191.3 ps.

``scripts/check_utilization.py`` divides the area of a level's standard
cells, fill left out, by its core area less macros, their halos and
placement blockages, and fails more than 5 points from the tile's 60%
target. The tile gives 61.2% after global route (run 13). It fails on
``tests/cases/utilization_bad`` (67.5%).

``scripts/power_modes.sh`` measures standard-cell power at idle, quarter
rate and full load. Verilator runs the testbench on the netlists of both
levels, written from the stage's databases, with cell models written from
the kit's typical Liberty functions, because the kit's Verilog models clock
their flops through timing-check signals that Verilator leaves undriven. A
VCD covers one window of each run: 2,500 cycles from 200 cycles after the
ports fall quiet in the idle run, 4,000 cycles from the 20th record of the
quarter run, and 4,000 cycles from the 100th record of the workload's
full-rate embedding stream. OpenSTA reads the typical Liberty, the
functional SDC and each level's SPEF. Standard-cell power is the
sequential, combinational and clock groups, so the 17 SRAMs are left out.
The check fails if idle exceeds 15% or quarter rate 40% of full load, if a
window is empty or its edge rate is wrong, if fewer than 95% of pins get
activity, or if a file or tool fails. It fails on ``tests/cases/power_bad``,
where an embedding replay runs behind quiet ports (50.3%). Before routing it
gave the figures below, without parasitics and without the top's clock
tree.

=============================  ========  =========  =========  ===========  =============
Netlists                       Idle      Quarter    Full       Idle share   Quarter share
=============================  ========  =========  =========  ===========  =============
tile and top placed            3.32 mW   25.48 mW   92.01 mW   3.6%         27.7%
tile after global route        16.63 mW  43.56 mW   124.23 mW  13.4%        35.1%
=============================  ========  =========  =========  ===========  =============

In the second row 13.7 mW of the idle power is the tiles' clock trees, which
switch above the closed clock gates. Full load is the embedding stream,
and the interaction pass is not measured.

``scripts/power_reports.sh`` writes the power reports of the top database.
It runs ``scripts/power_modes.sh`` with ``--reports``, so the reports rest
on the same simulation, activity and sta session of each load, which then
also writes a breakdown of every instance's power. Each load's report
gives the groups (clock tree, registers, combinational logic), each tile
instance and the band (the top's own cells) apart, the share of pins that
the simulation annotates, and at idle and quarter rate the share of full
load against its limit. The SRAMs' Liberty views carry no power, so every
SRAM is counted at the power that the IR analysis gives it (section 8 of
the specification, ``[power.macro_mw]`` of the top's limits), the same at
every load. The shares are of standard-cell power alone, as the targets
state them.

The clock group is split by level of the tree. The levels are the top's
trunk (``clkbuf_trunk_*``), the tile branch (``clkbuf_tiles_group*``,
``clkbuf_tile_*`` and the tile gates ``u_tile_gate_*``), the top's local
trees (the tree builder's buffers and dummy loads, ``clkbuf_sram_*``,
split and pad buffers), the tree of ``cfg_clk``, the top's leaf gates, the
tiles' trees and the tiles' leaf gates. A cell's power holds the switching
of the net that it drives, so a gate's row includes its registers' clock
pins. A clock cell that no rule places gets a row of its own. report_power
keeps a register's clock pin power inside the register's internal power.
It is measured last, with every other register pin held at its duty and
without toggles, and given beside the levels, not added to them. Each
report lists the cell names of every level as found in the netlists.

The reports fail when a file, a partition, a level or a register clock
figure is missing, when the partitions or the levels differ from
report_power's groups by more than 0.1%, when a partition has no annotated
pin, and on every fault that fails the power modes except the two limits,
which the power modes judge. ``make power-reports`` then runs the idle load
again with the activity read under a scope that holds no instance, which
must fail.

5 Checks on the final layouts
=============================

Runs 17 (tile) and 18 (top, run 16's route without an ECO) gave: flat
timing, insertion delay and skew FAIL (above); power at idle and quarter
rate 14.1% and 35.6% of 157.1 mW, PASS; tile utilization 61.3%, PASS; scan
shift on both final databases, PASS; gated flops 97.1% (tile) and 95.9%
(top), SLVT 11.1% and 16.4%, PASS.

Runs 17 and 20a (the top with its new grid, tie cells and ECO) gave: flat
timing FAIL (above); scan shift through all 73 chains of the top, PASS;
gated flops 95.9% and SLVT 16.6% of the top, PASS. Power at idle and
quarter rate was not run again on run 20a. Sign-off's IR analysis of run
20a counts each tile at the 8.967 mW of its own run (2.88% VDD, 2.69%
VSS, FAIL against 2.5%).
