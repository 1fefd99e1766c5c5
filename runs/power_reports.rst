.. ==========================================================================
.. power_reports.rst  Run record: power reports of run 31
.. ==========================================================================

=========================
Power reports of run 31
=========================

1 Databases and commands
========================

The reports were made at commit 4bdf75f on run 31's final layouts, which
were built in a flow folder of their own. The top's ``6_final.odb`` and
``6_final.spef`` have SHA-256 digests beginning 498278c81cce and
1e6e5e4564e9, the tile's 95243dbd8172 and a12b1b633c40. The command was:

::

   make power-reports TILE_FLOW=/var/cache/coppermine-mpt/build/flow \
     TOP_FLOW=/var/cache/coppermine-mpt/r31build/flow POWER_STAGE=6_final

It runs ``scripts/power_reports.sh`` at two jobs into
``build/power_reports`` and then the idle load under an empty VCD scope
into ``build/power_reports_bad``. Every figure below is at the typical
corner, with both levels' SPEF and the activity of the testbench's idle,
quarter and workload runs (Coppermine-MPT verification, section 4). All 1,498,971 pins
were annotated from the simulation at every load.

2 Power at each load
====================

Standard-cell power by group is given below in mW. Idle is 16.4% of full
load against the limit of 15% and fails. Quarter rate is 37.4% against
40%. The 17 SRAMs are counted at the IR analysis's 34.5 mW at every load
and are left out of the shares. sta gives them 80.2 to 80.3 mW from their
Liberty views, which charge a fixed energy on every clock edge.

============  ========  =========  =============  ===========  ========
Load          Clock     Registers  Combinational  Cells        Share
============  ========  =========  =============  ===========  ========
Idle          19.28     2.29       0.69           22.25        16.4%
Quarter rate  21.15     9.87       19.83          50.84        37.4%
Full load     26.16     31.86      78.07          136.09       100%
============  ========  =========  =============  ===========  ========

The band (the top's own cells) and a tile instance take the power below in
mW. The eight tiles are within 0.01 mW of each other at idle and between
13.44 and 14.51 mW at full load.

============  ========  ===============  ===============
Load          Band      Each tile        All tiles
============  ========  ===============  ===============
Idle          6.73      1.94             15.53
Quarter rate  10.87     4.77 to 5.13     39.97
Full load     23.39     13.44 to 14.51   112.70
============  ========  ===============  ===============

3 Clock power by tree level
===========================

The clock group is split by level of the tree in the table below (mW). A
cell's power holds the switching of the net that it drives, so a gate's
row includes its registers' clock pins. The run 31 top has no tile gates,
and the closing ECO's 20 clock-pin buffers (``close_clock_*``) are counted
with the local trees. No clock cell fell outside the levels.

===============================  ======  ========  ========
Level                            Cells   Idle      Full load
===============================  ======  ========  ========
Top trunk                        14      0.286     0.286
Tile branch                      10      0.201     0.201
Top local trees                  1,240   5.201     5.209
Top tree of ``cfg_clk``          4       0.006     0.006
Top leaf gates                   722     0.366     1.638
Tile trees (8 tiles)             792     11.728    11.728
Tile leaf gates (8 tiles)        2,904   1.488     7.088
Clock group                      5,686   19.276    26.156
===============================  ======  ========  ========

The registers' own clock pin power, which report_power keeps inside the
registers' internal power, is given below in mW. It was measured with
every other register pin held at its duty without toggles.

==========================  ========  ========
Registers                   Idle      Full load
==========================  ========  ========
Top                         0.487     2.855
Tiles (8 tiles)             1.645     13.755
==========================  ========  ========

At idle, 17.42 mW of the 19.28 mW of clock power is in the trunk, the
tile branch, the local trees and the tiles' trees, which are not gated.
The tiles' trees alone take 11.73 mW and switch exactly as at full load.
The leaf gates' outputs do not switch at idle, and their clock pins take
1.85 mW. So the idle miss lies above the leaf gates, as the power modes'
pending row states, and the tile gates of the specification (section 8)
address the largest part of it.

4 Checks on bad inputs
======================

With the VCD read under ``power_modes_window/tb/absent``, sta annotated 0
of 1,498,971 pins and gave 746.6 mW at idle from its default activity. The
reports failed with ``no pin of band annotated from the simulation
(202043 pins)`` and the same line for every tile, wrote no report and
ended with ``POWER_REPORTS FAIL``. With a tile flow folder that holds
``6_final.odb`` without its SPEF, the power modes stopped with ``missing
file: .../tile/6_final.spef`` after 3 s, and the reports failed on every
missing part.

5 Run times
===========

The steps of the run took the times below at two jobs. The sta sessions
run two at a time on one thread each. Reading the design includes both
levels' SPEF, and reading the activity grows with the VCD.

======================================  ===========
Step                                    Seconds
======================================  ===========
Netlists, cell models, Verilator build  1,299
Idle: simulation, sta                   58, 392
Quarter rate: simulation, sta           69, 444
Full load: simulation, sta              93, 614
Idle sta: design, activity, power       102, 8, 144
Idle sta: breakdown, clock pins         53, 84
Power reports in all                    2,459
Bad input (idle again)                  476
``make power-reports``                  2,935
======================================  ===========

6 Open
======

- The interaction pass is not measured, since full load is the embedding
  stream.
- The SRAM figures are estimates, and the reports add no activity to them.
- Run 31's top was not signed off, so these figures are not those of a
  signed-off database.
