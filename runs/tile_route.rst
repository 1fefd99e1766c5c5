.. ==========================================================================
.. tile_route.rst  Tile clock tree and routing trials
.. ==========================================================================

=========================
Tile clock tree and route
=========================

1 Routing trial (run 9)
=======================

The tile was taken from placement through the clock tree, global and
detailed routing and GDS with the stages in flow/scripts (cts, groute,
droute, fill, final), on the RTL of 72ea829, with the pins five tracks
apart. It did not close. Figures from that run, at SS with 5% OCV:

==========================  ===================================
Step                        Result
==========================  ===================================
After the tree              setup +2.9 ps, hold +17.3 ps (FF +8.0)
Insertion delay             105.8 to 267.4 ps, skew 161.5 ps
Global route                363 overflow, WNS -152.6 ps
Detailed route              15,294 violations after 4 iterations
signoff routing             15,204 markers, 3,867 shorts
signoff slack               SS -159 ps, FF hold -20.2 ps
signoff electrical          43 slew pins
signoff power, ir           8.09 mW, 0.17% (both pass)
==========================  ===================================

The cause is density at the pin edge. All 1,170 pins lie on the bottom
edge. At a placement density of 0.68 the placer packed the cells towards
them and left the far 15% of the core empty, and after the tree the bottom
10 um of the core were 95% full. Most of the 3,177 hold buffers went there,
because the input registers are clocked late. They sit behind the widest
clock gates (287 and 330 flops), whose own trees add two or three buffer
levels.

2 Fixes in the flow
===================

The following changes went into the flow after that trial:

* Pins are placed five tracks apart (place_level_pins). At two tracks the
  global route after the tree had 30,778 overflow, at five 638.
* The placement density is 0.60, just above the placed fill of 54%.
* Clock gates with more than 32 sinks are split into local copies before
  the tree (clone_gates.tcl). 37 gates gave 145 copies.
* Hold is repaired with scan_en held at 0 and then at 1, not with it free.

3 Clock tree with the fixes (run 10)
====================================

The tree stage on the RTL of 920de38 gave:

==========================  ==============  ==============
Figure                      Run 9           Run 10
==========================  ==============  ==============
Insertion delay (ps)        105.8 - 267.4   103.6 - 219.4
Skew (ps)                   161.5           115.8
Hold buffers                3,177           3,260
Setup WNS after repair      +2.9            +0.3
Hold WNS after repair       +17.3           +9.1
Bottom 10 um fill           95%             91%
Utilization                 60%             61%
==========================  ==============  ==============

The gate copies cut the latest arrival by 48 ps, but the number of hold
buffers did not fall. Before repair, 3,376 endpoints missed hold by up to
27.7 ps, and the shift-mode pass found none, so they are functional paths
from the input ports (a_tensor_a and a_tensor_b first). The inputs' minimum
delay counts from the registers' mean arrival, and the input registers are
still clocked after it. 1,509 of the hold buffers lie in the bottom 10 um.

4 Global route with the fixes (run 11)
======================================

Global routing of run 10's tree (make tile-groute) left no overflow on any
layer, against 363 in run 9, and its repair closed most of the setup miss:

==========================  ==============  ==============
Figure                      Run 9           Run 11
==========================  ==============  ==============
Overflow                    363             0
WNS after repair (ps)       -152.6          -6.2
TNS after repair (ps)       -7,355.5        -6.2
Hold WNS (ps)               -20.3           +7.9
Usage M2 / M3 / M4 / M5     not kept        59 / 44 / 32 / 9%
==========================  ==============  ==============

5 Detailed route to the end (run 13)
====================================

Run 11 was repeated from the same commit on a new build folder, and the
tree and global route came out exactly as before (setup +0.3 ps and hold
+9.1 ps after the tree, 3,260 hold buffers, -6.2 ps and +7.9 ps after global
route). Its detailed route went on past run 11's record. After the count
of 744 the router reported these violation counts, in order: 700, 443, 324,
205, 153, 125, 120, 119, 119, 69, 52, 46, 46, 49, 19, 16, 16, 16, 11, 9, 9,
9 and 17, then 7 for several iterations, and 6.

The counts down to the first 9 took about two hours at eight threads. With
six violations left, each iteration took 13 minutes, so the run was stopped
in its forties, which also lost its database. The router now stops after
29 iterations (DROUTE_END_ITERATION), where 9 were left, and the ECO stage
(flow/scripts/eco.tcl) routes once more, repairs any setup or hold miss on
the extracted layout and reroutes the nets of the changed cells.

6 Route at 29 iterations
========================

With the cap, the same run was repeated from the global route (make
tile-droute, 7,707 s at eight threads on a loaded machine). The router left
9 violations after 29 iterations, as before, and no antenna violation or
unrouted net:

==================  ====  ====  ====
Violation           M2    M3    M4
==================  ====  ====  ====
Metal spacing       0     5     0
Short               2     0     2
==================  ====  ====  ====

On the extracted layout, setup at SS missed by 20.6 ps at 68 endpoints
(TNS -1,454.7 ps at registers and -355.5 ps at ports, worst at
``filter_c[2][16]``), against -6.2 ps at global route. Hold was met in both
modes (+7.1 ps in func, +10.6 ps in shift). The first ECO stage stopped at
once, because timing repair built its buffer trees from the routes and
failed on a clock gate's enable net (RSZ-0074). It now builds them from
placement parasitics. On those, the repair found no setup miss and added
102 hold buffers, and 317 nets lost their wires to be routed again. The
detailed router then stopped with a connectivity error on ``res_atom[0]``
(checkConnectivity break) and a segmentation fault, so there is still no
tile GDS. The ECO's route is the next step to mend.

7 ECO on the extracted route (run 15)
=====================================

The ECO stage (flow/scripts/eco.tcl) was mended in three steps on the
routed database of run 13, all at eight threads.

The SPEF is now written by a session of its own (flow/scripts/extract.tcl),
and the ECO reads it into a fresh one. Extraction in the same session had
dropped the router's patches, which is the likely cause of the lost wires in
run 13. Timing repair on those parasitics still failed in two ways, and
neither depends on the repair's move list:

========================================  =====================================
Setting                                   Result
========================================  =====================================
Incremental global route open             RSZ-0074 on ``u_gate_filter_c.enable``
No global route open                      signal 11 in ``GlobalRouter::addDirtyNet``
Incremental route, placement estimate     setup -20.6 ps seen, repair ran
first, SPEF read after it
========================================  =====================================

The first working version (run 15a) repaired setup only by swapping cells
on failing paths to a lower threshold, which keeps placement and wires. 53
swaps took setup from -20.6 ps to -4.4 ps, and the rest were clock gate
enables behind ``op_valid`` with no cell left to swap. Its whole sign-off run
failed on setup (-1.4 ps at SS, one endpoint), on slew at the clock gates'
enables (25 pins at SS, up to 383 ps against 320 ps), on routing and drc (two
M3 and M4 spacing markers at the pin edge) and on one unread input, the
reserved ``op_kind[1]``, which is now listed under ``[[allow]]``.

The second version (run 15b) opens the incremental route, estimates from
placement, reads the SPEF over it and runs design, setup and hold repair.
A net whose route is broken (RSZ-0074) is set dont_touch and repair runs
again, but on this database no repair stopped. Repair added 4 slew buffers,
resized 2 cells and added 22 hold buffers, and 57 nets were routed again:

==============================  ============  ============  ============
Figure at SS, extracted         Run 13        Run 15a       Run 15b
==============================  ============  ============  ============
Setup (flow)                    -20.6 ps      -4.4 ps       -8.3 ps
Setup (sign-off)                              -1.4 ps       -8.3 ps
Hold, func and shift            +7.1, +10.6   +7.1, +10.6   +10.0, +10.6
Slew pins over (sign-off, SS)                 25            9
Router markers                  9             2             2
==============================  ============  ============  ============

The rerouted nets cost one path 14 ps (``u_node.column[1]`` to a lane's
``b_reg[20]``), and the nine slew pins left are scan flops' SE pins on
``scan_en``'s tree (325 ps at SS, 343 ps at FF). Run 15b's sign-off also
found one short on M2 between a clock leaf and ``net5304`` at (38.38, 2.21)
um, next to the M3 spacing marker that has stood since run 13 at
(32.39, 5.40) um. All markers of runs 13 to 15 lie between x = 30 and 39 um
in the bottom 7 um of the tile, at its pin edge.

8 Route of the markers' nets afresh (run 15c)
=============================================

A third round repaired with 15 ps of extra setup margin and a slew margin
of 15%, and also destroyed the wires of every net at the main route's last
markers, so that the router would route them afresh. Repair reached
+21.9 ps of setup (extracted and placement parasitics mixed) with 15 slew
buffers, 16 resized cells and 22 hold buffers, and 128 nets lost their
wires. The detailed route then went from 626 violations to 50 by its 21st
iteration, and its iterations grew to ten minutes each, so it was stopped
at the 22nd. The markers' nets had been routed once by the main route in
two hours, and routing them again from nothing cost more than it mended.
The ECO stage is back to run 15b's form, and the tile's final database is
run 15b's.

9 Sign-off of run 15b
=====================

The whole sign-off run of the tile (``signoff run signoff/mpt_tile.toml
--record``, func and shift at SS, TT and FF) on run 15b's GDS failed on four
checks and passed 22. The pending rows for these items were written after
the run had started, so its verdict reads FAIL.

==============  =======================================================
Check           Result
==============  =======================================================
slack           setup -8.3 ps at SS, one endpoint; hold +10.0 ps
electrical      slew, 9 SE pins at SS and TT, 19 at FF, up to 343 ps
routing         M3 spacing to VSS at (32.39, 5.40) um, M2 short at
                (38.38, 2.21) um
lvs             the same M2 short
drc             pass (the deck ran on 36 of the die's 126 windows)
power, ir       8.97 mW; 0.265% (VDD) and 0.220% (VSS) against 0.5%
==============  =======================================================

On the same layout the project's checks passed: scan shift through all
eight chains (702 and 703 flops), 97.1% of flops behind clock gates, 11.1%
SLVT cells and 61.3% utilization. From its clock pin the tile's registers
are clocked 99.0 to 225.1 ps later at SS, a skew of 126.1 ps.

10 Closing ECO and threshold swaps (run 17)
===========================================

Two stages were added after the ECO (make tile-close, tile-swap). The
closing ECO (flow/scripts/eco_close.tcl) reads the extracted 5_eco:

- slew 5% under the 320 ps limit: the scan-enable net with 72 loads, whose
  driver is already a BUFx24, handed its far half to a new buffer, and
  three drivers were sized up (the 19 slew misses of run 15b, 0 after);
- setup to +10 ps by size and threshold only: 4 cells sized up, -8.3 to
  +10.0 ps on the extracted and estimated parasitics;
- hold by mode to +5 ps: nothing to do;
- the signal nets at the ECO route's two markers lose their wires.

It rerouted 23 nets in 42 min at eight threads; the violations went 454,
77, 38, 37, 37, 4 and then 2 for the last 16 iterations. The two markers
stay where run 15b had them: the M3 spacing between ``_06424_`` and VSS at
(32.39, 5.40) um, and an M2 short at (38.41, 2.28) um, now between
``op_tensor_b[81]`` and ``net5304``. No antenna violation.

A first run (17a) also moved the cells with pins within 0.3 um of a marker
(a flop and a hold buffer, which legalization put about 10 um away, as the
pin edge is full); its route went 1,211, 747, 613, 521 and was stopped.
CLOSE_MARKER_RADIUS is therefore 0.

On the extracted route the closing ECO's repair had lost its margin:
setup -12.8 ps (TNS -28.7 ps), on a path through ``place1804`` (BUFx5,
141.6 ps into a rerouted net). The swap stage (flow/scripts/eco_swap.tcl)
reads the extracted 5_close and swaps cells on paths under +10 ps to a
faster threshold, which changes no wire: 19 swaps gave setup +1.1 ps, TNS
0, and hold +10.0 ps (func) and +10.7 ps (shift), with the extracted
parasitics still valid. Fill, GDS and the views followed.

11 Sign-off of run 17
=====================

``signoff run signoff/mpt_tile.toml --record`` on run 17's GDS, with the
pending rows updated: SIGNOFF OPEN, 24 groups pass (setup +1.07 ps, hold
+10.0 ps, electrical with no slew miss, drc on 36 of 126 windows, power
8.97 mW, IR and the rest), and routing and lvs stay open on the two
markers of section 10. The run before it, on the same GDS, had failed
slack and electrical only because their pending rows had nothing left to
hold; those rows were removed. On the same layout the project's checks
pass: scan shift through the eight chains, 97.1% gated flops, 11.1% SLVT
cells, 61.3% utilization.

12 Rebuild on a new machine (run 21)
====================================

The build folder was lost with the machine, so the tile was built again
from a clean folder with ``make tile-views THREADS=8`` at commit f06e964.
Every stage so far came out as in runs 11 and 13: synthesis in 95 s, the
tree stage with setup +0.3 ps, hold +9.1 ps and 3,260 hold buffers, the
global route with -6.2 ps and +7.9 ps, and the detailed route with the
same violation counts round by round, ending with 9 after 29 rounds in
1 h 45 min. The make run was stopped there, before the ECO stages, since
the tree stage is being replaced (section 13).

13 Clock gates driving their registers (run 22)
===============================================

The tile's tree report (``report_clock_latency`` with both corners
loaded) takes its earliest arrival at FF and its latest at SS, so the
figure of 103.6 to 219.4 ps quoted since run 10 is not a spread. Measured
one corner at a time, at every register clock pin, the tree of run 21
clocks the registers 192.2 to 219.4 ps after the tile pin at SS (27.2 ps
apart) and 119.4 to 144.5 ps at FF. The spread was small, and the miss is
the latency itself: each clock gate had a tree of its own, two BUFx16f
deep (about 40 ps at SS), in front of 17 to 32 registers, and the 161
ungated registers were delayed through seven buffers to match.

The tree stage (flow/scripts/cts.tcl with flow/scripts/clock_leaves.tcl)
now builds no tree below the clock gates, so that each gate drives its
registers directly:

- gates are cloned to at most 20 registers (CTS_GATE_MAX_SINKS, was 32)
  and sized ICGx5 (was ICGx4), and the tree builder groups them 10 at a
  time within 30 um, which takes a level out of the tree above them;
- a gate whose registers see more than 55 ps of clock slew at SS on the
  placement estimate is split in two (without this, the widest gate nets
  reached 78 ps at SS and 68 ps at TT on global-route parasitics, over
  the 60 ps allowed at TT);
- a gate with a register later than 196 ps at SS takes ICGx8DC;
- a leaf driver whose registers average more than 24 ps ahead of the
  latest gets a BUFx2 in front of its clock pin.

The trials ran on run 21's placement (tree stage only where no repair
figures are given), with arrivals as late rise at SS:

=====================================  =============  ======  ========  =========  ============
Tree                                   Arrival (ps)   Mean    Setup     Hold       Hold
                                                      (ps)    (ps)      (ps)       buffers
=====================================  =============  ======  ========  =========  ============
run 21 (committed before)              192.2 - 219.4  209.3   +0.3      +9.1       3,260
no tree below the gates                168.0 - 212.0  188.2
as above, 20 registers, ICGx5,         160.1 - 205.4  180.5
gates grouped by 10 in 30 um
as above, late gates upsized, early    165.2 - 195.4  180.7   +6.5      +9.0       2,847
leaves padded
as above, slow gates split (run 22)    see below              +0.4      +9.0
=====================================  =============  ======  ========  =========  ============

The clock cells went from 1,034 buffers and 250 gates to about 80 buffers
and 360 gates. On global-route parasitics:

==========================  ====================  ====================
Figure                      Run 21                Run 22
==========================  ====================  ====================
registers at SS             195.4 - 235.9 ps      171.7 - 205.4 ps
mean at SS                  222.0 ps              188.2 ps
clock slew at TT, worst     41.9 ps               53.6 ps
setup / TNS                 -6.2 / -6.2 ps        +2.5 ps / 0
hold                        +7.9 ps               +6.9 ps
==========================  ====================  ====================

The latest register is still 5 ps over the tile's 200 ps budget on the
global-route estimate. The detailed route of run 22 is in section 14.

14 Route, ECO and GDS of the new tree (run 22)
==============================================

Run 22 took the tree stage of section 13 through the committed stages to
GDS and views, by hand in a build folder of its own at eight threads. The
tree freed the pin edge of about 950 clock buffers, and the router left no
marker for the first time:

=============================  ======================  ======================
Figure                         Run 21 (and run 17)     Run 22
=============================  ======================  ======================
detailed route                 9 violations after 29   0 after its last
                               rounds, 1 h 45 min      round, 49 min
                               (run 21)
extracted, before the ECO      -20.6 ps (run 13)       -5.7 ps, 41 slew pins
ECO                            (run 17: 75 min)        4 buffers, 2 swaps,
                                                       71 hold buffers, 155
                                                       nets rerouted to 0
                                                       violations, 18.5 min
closing ECO                    (run 17: 2 markers)     1 net split, 3 swaps,
                                                       2 nets rerouted to 0
                                                       violations, 15 min
extracted, final               +1.1 ps (run 17)        +11.5 ps, TNS 0
hold, func and shift           +10.0, +10.7 ps         +10.0, +10.1 ps
cell area                      6,623 um2 (run 17)      6,364 um2
=============================  ======================  ======================

The swap stage found nothing under its 10 ps margin. On the final layout
the project's checks pass: scan shift through the eight chains (702 and
703 flops), 97.1% of flops gated, 9.2% SLVT cells (run 17: 11.1%), and
58.5% utilization. The tile's rows for routing and lvs were taken out of
signoff/pending before its sign-off run (section 15).

15 Sign-off of run 22
=====================

``signoff run signoff/mpt_tile.toml -D flow=build/tnew2 -j 6 --record``
on run 22's GDS took 16 min and gave SIGNOFF PASS, the tile's first: all
26 groups pass, and frozen, macros, antenna, rebuilt, levels, goals,
faults and record had nothing to judge. Its figures, against run 17's:

===================  ===================  ===================
Figure               Run 17               Run 22
===================  ===================  ===================
setup at SS          +1.07 ps             +11.84 ps
hold at FF           +10.0 ps             +9.96 ps
clock skew           --                   31.8 ps
clock slew at TT     --                   48.4 ps
port skew            --                   18.8 ps
power                8.97 mW              7.63 mW (clock
                                          2.21 mW)
IR drop              0.265% (run 15b)     0.294%
cell area            6,623 um2            6,322 um2
routing, lvs         open, two markers    pass
===================  ===================  ===================

The run was made on the build folder of run 22, whose stages ran by hand
with the scripts of commit 98f2509 before three comment edits; the
first version of flow/scripts/clock_leaves.tcl that it ran did not yet
leave macros out of the leaf padding, which the tile does not have.
runs/signoff.csv now holds this record.

16 Open
=======

The tile is signed off. Its latest register is clocked 205.4 ps after
the pin at SS on the global-route estimate of run 22 (the tile's budget
is 200 ps), and sign-off's mean arrival is 161.9 ps. `make tile-views`
has not yet rebuilt run 22 from a clean folder: its stages ran by hand
with the committed scripts (section 15).
