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
path with the model on their own.

2 Testbench runs
================

The runs and what each covers are listed below.

==============  ==================================================================  =============
Run             Covers                                                              Review item
==============  ==================================================================  =============
workload        1,024-edge domain, passes 2, 5, 7, 1, 4, 6 and 7, FIGURE            R1, R5
                edge_cycles, full-load activity
quarter         embedding pass at one edge every 20 cycles, quarter-rate activity
idle            idle between layers, idle activity
framing         empty domain, 1,024 edges closed by a no-edge end record, 1,030     R3, N1
                edges with OVERFLOW, zero-length edge, edge beyond the table,
                unsorted list
node_large      node update with large and saturated sums, X = 0.5 I and            R2, N4
                M = 8.0 I
groups          two channel groups with the weight swap, WEIGHTS_READY set late     R5, N3
                on a 100-edge domain
runs            runs of one edge, FIGURE edge_cycles                                R7
streams         starvation on ``s_axis``, back-pressure on ``m_axis``, tlast out
                of place
regport         back-to-back transfers with changing data, writes during a pass,    R4
                CMD_ERROR, TABLE_ERROR, write-1-to-clear
reset_core      ``rst_n`` alone in mid-traffic and mid-transfer, an access in the   R4, N2
                first cycle after it, then a full small domain
reset_cfg       ``cfg_rst_n`` alone after an odd number of transfers and in         R4, N2
                mid-transfer, an access in the first cycle after it
basis_limits    table entries whose slopes carry both basis values past full scale,
                high and low, so that the basis saturation is exercised
==============  ==================================================================  =============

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
flop's scan input in chain 3 low and fails there. It is still to be run on
the final netlists.

5 Checks still to run
=====================

The checks below need the routed design and are not run yet.

* Flat clock insertion delay and skew from the corner pin to every register
  and macro clock pin, at every corner, against 595 ps and 100 ps (R6).
* The top's IR analysis with each tile drawing its measured full-load power,
  failing if any tile draws no current (N5).
* Standard-cell power at idle, quarter rate and full load from the runs
  above, the share of gated flops and the SLVT share.
