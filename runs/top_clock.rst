.. ==========================================================================
.. top_clock.rst  Top clock tree trials
.. ==========================================================================

=====================
Top clock tree trials
=====================

1 Trials (run 12)
=================

The top's tree was tried on a top placed with tile views written from the
tile's clock-tree database (4_cts), before the routed tile existed. The
views of the placed tile could not serve. Their clock pin drives every
flop of the tile directly, so they give it 291 fF and a clock-tree path of
985 ps, and the tree builder delayed the whole top by that much. The views
from the tree database give 11 fF and 143 to 221 ps.

The tree stage (flow/scripts/cts_top.tcl) takes the 29 SRAM clock pins and
the eight tile clock pins off the clock net before the tree is built. The
SRAMs are hung afterwards on the nearest leaf net of ungated flops, and the
tiles get a balanced tree of seven buffers of their own from the clock
port. A second run of the tree builder for the tiles alone stopped in its
characterization (CTS-0065), so that tree is built by hand.

Each trial below was judged at the tree stage, with placement parasitics
at SS. Arrivals are the spread over the top's own registers and SRAM clock
pins.

=====  ==============================================  ============  =========  ==========  =============
Trial  Tree builder settings                           Arrivals      Setup      TNS         Hold buffers
                                                       (ps)          (ps)       (ns)
=====  ==============================================  ============  =========  ==========  =============
A      tiles on the tree, gates clustered 30 in 40 um  384 - 875     -925.5     not run     not run
E      tiles and SRAMs off, defaults                   307 - 750     -236.9     -92.4       53 (-110.3 left)
H      as E, without insertion delays                  237 - 659     -242.9     -11.8       4,091
J      as H, registers clustered 16 in 30 um           243 - 646     -227.7     -5.7        6,222
K      as E, with a four-buffer trunk to the band's    276 - 740     -675.7     not run     not run
       centre ahead of the tree builder
=====  ==============================================  ============  =========  ==========  =============

Setup in trials A and K is before repair. The flow takes trial J. Moving
the tree's root to the band's centre (trial K) did not narrow the spread,
so the distance from the corner pin is not its cause.

2 Cause
=======

The tree builder treats the 400 clock gates (142 gates and their 258
local copies) as macro sinks and gives them a tree of their own. With
insertion delays counted, it then delays the register tree by a chain of up
to 20 buffers (330 ps) to match the gates' subtrees. Without them, the
gated flops at the east end of the band are clocked up to 420 ps after the
ungated flops at the west end, because the clock enters at the southwest
corner and the gates' leaf nets carry up to 37 gates and 220 fF.

The worst paths after repair are SRAM writes in column 3, whose write
clock hangs on such a leaf, the tiles' scan outputs, and the sequencer's
cycle counter. The tree must be rebuilt as a trunk from the corner pin to
the band's centre and a balanced distribution from there, with the gates
placed on its taps, before the top can meet setup.

3 Hand-built trunk (run 16)
===========================

The tree stage now builds the trunk itself. A buffer on the band's lowest
row near the corner pin feeds one a quarter of the way along the band, then
one at its centre, and a balanced binary split ends in CTS_TOP_TAPS taps
spread evenly along the band. Each tap takes the clock sinks (ungated
flops and clock gates) within its share of the band, and the tree builder
builds only the local trees below the taps, the gates and ``cfg_clk``'s
port (``clock_tree_synthesis -clk_nets``). The tile columns leave the
trunk at level CTS_TOP_TILE_LEVEL through one buffer each.

The trials below ran on trial J's placement, with the tile views of its
tree database, at the tree stage with placement parasitics at SS:

=====  ===================================  =============  ==========  ========  ==========
Trial  Setting                              Registers      Setup       TNS       Hold
                                            (ps)           (ps)        (ns)      (ps)
=====  ===================================  =============  ==========  ========  ==========
J      tree builder from the port           243 - 646      -227.7      -5.7      +9.2
M1     16 taps, tiles at level 3            306 - 663      -207.5      -5.0      +9.0
M2     8 taps, tiles at level 2                            -185.9      -7.7      +4.3
M3     as M1, entry buffer on the band's    287 - 641      -207.5      -5.0      +9.0
       lowest row
M4     as M3, tiles at level 2              289 - 644      -183.0      -4.3      +9.0
M8     as M4, whole trunk on the lowest     288 - 638      -182.0                +8.6
       row
=====  ===================================  =============  ==========  ========  ==========

The flow takes M4. Gate clustering settings (-macro_clustering_size 4 and
8) and register clusters of 8 in 15 um left every figure of M4 unchanged.
In every trial the worst setup paths are the scan ports of the far tiles
in func mode (``scan_out[62]`` and ``scan_out[30]``), which the limits give
500 ps like every other port in that mode.

On the placed top of run 16, with the views of the routed tile, the stage
gave registers 286 to 652 ps, setup -103.2 ps (``scan_in[31]`` into tile 3),
TNS -2,768.7 ps and hold +4.8 ps, with 4,651 hold buffers, 238 slew
buffers and 378 resized cells.

The spread is not closed. The latest registers sit behind clock gates on
tap leaves of 19 sinks and 81 fF, where the wire to the gate alone takes
about 90 ps, and the trunk itself is nine buffers (about 360 ps from the
port to a tap at SS). Buffers placed on the band's centre line land on
SRAMs and are moved up to 62 um by legalization (``clkbuf_trunk_l5_8``
stands at x = 356 um against 294 um planned), which trial M8 avoids with no
gain at placement. Section 4 of runs/top_route.rst gives the larger cause
seen at global route.

4 Trunk repeaters, SRAM and tile buffers (run 19)
=================================================

The extracted route of run 16 showed single clock wires of up to 150 ps
(runs/top_route.rst, section 6). The tree stage was changed in three ways,
and run 19 (build folder of its own, run 16's placement and tile views)
tried them:

- every feed of the hand-built trunk that is longer than
  CTS_TOP_TRUNK_SPAN (60 um) gets repeaters at equal steps, so that no
  trunk wire spans more than 60 um; siblings lie at equal distances from
  their parent, so every path to a tap gets the same repeaters;
- each SRAM clock pin gets a buffer of its own beside the pin, fed from
  the tap whose share of the band holds it, in place of a long wire from
  the nearest leaf of the register tree;
- each tile clock pin gets a buffer beside it, fed from its column's
  buffer in the band's middle;
- after the tree, clock nets whose wire takes more than
  CTS_TOP_SPLIT_DELAY (25 ps) on the placement estimate are split by
  flow/scripts/clock_split.tcl (10 buffers on 10 nets).

On placement parasitics the stage gave setup -108.0 ps, TNS -2,055.7 ps
and hold +7.8 ps with 4,250 hold buffers, against -103.2 ps, -2,768.7 ps,
+4.8 ps and 4,651 in run 16: the placement estimate does not see the
routed wires that the change is for, so it has to be judged at global
route (runs/top_route.rst, section 7).

5 Trunk of long spans (run 23)
==============================

Run 20a's tree put 14 or 15 BUFx16f in series between the corner pin and
the taps: a repeater every 60 um, a buffer a quarter of the way along the
band, and a binary split to 16 taps. With about 30 ps in each buffer, the
registers' mean arrival was 552 ps at SS and the latest tile register 674
ps after the pin (flat timing, runs/top_route.rst, section 10). The tree
stage (flow/scripts/cts_top.tcl) now builds a shorter trunk:

- from the entry buffer straight to the band's centre, with a repeater for
  every CTS_TOP_TRUNK_SPAN (140 um, was 60), then one level for each entry
  of CTS_TOP_FANOUTS (2 4: two nodes, then eight taps); siblings at
  different distances from their parent get the same number of repeaters;
- the tile pins on a branch of their own from the centre, in
  CTS_TOP_TILE_GROUPS (2) groups, each group's buffer driving the buffers
  beside its four tile pins;
- in the trials 23b and 23c, the trunk's nets under a non-default rule of
  twice the width and spacing on M4 to M7, kept through the global route
  by flow/scripts/groute_top.tcl (flow/scripts/groute.tcl takes every
  other rule off); section 6 shows why the committed flow has no rule;
- as in the tile (runs/tile_route.rst, section 13), no tree below the clock
  gates, which drive their registers directly: gates cloned to at most 20
  registers and sized ICGx5, grouped 10 at a time within 30 um, split in
  two where their registers see more than 55 ps of slew at SS, and a BUFx2
  in front of each leaf driver whose registers average more than 24 ps
  ahead of the latest (745 of 770 drivers in run 23c).

Run 23 took the top from a new floorplan to global route on this machine,
with the tile views of run 21's tree stage (runs/tile_route.rst, section
12), once with the tree stage of run 20a (23o) and with three steps of the
change (23a: long spans and eight taps, tile columns on the second level,
without the rule at global route; 23b: the tiles' own branch in two
groups, with the rule kept; 23c: the whole change). Arrivals are late
rise at SS, from the corner pin:

======================  ============  ============  ============  ============
Figure (SS)             23o           23a           23b           23c
======================  ============  ============  ============  ============
tree stage, setup       -178.3 ps     -221.5 ps     -211.6 ps     -224.7 ps
tree stage, TNS         -4.29 ns      -5.10 ns      -4.72 ns      -5.04 ns
tree stage, hold        +6.5 ps       +9.0 ps       +9.6 ps       +4.0 ps
hold buffers            3,659         3,837         3,898         3,901
global route, first     18.0 min      13.6 min      23.8 min      12.2 min
global route, setup     -266.3 ps     -389.5 ps     -477.0 ps     -267.0 ps
global route, TNS       -10.64 ns     -15.01 ns     -19.92 ns     -9.55 ns
global route, hold      -14.0 ps      -26.1 ps      -38.8 ps      -25.2 ps
tile pins               483 - 510     408 - 471     339 - 358     343 - 363
registers, mean         643           549           492           482
registers, latest       727           644           575           542
SRAM clock pins         534 - 554     414 - 461     364 - 378     364 - 382
======================  ============  ============  ============  ============

The arrivals at global route are on its own parasitics. With the tile's
new tree (171.7 to 205.4 ps from its pin on the same estimate), 23c puts
the tile registers at about 515 to 568 ps and the band's latest at 542 ps,
under the 595 ps that flat timing allows; run 20a's tree gave 674 ps.

Setup in every trial is set by the scan ports in func mode (the pending
rows setup and output_setup) and by the enables of the output block's
clock gates (``u_tensor_output.u_output_gate``), which take
``m_axis_tready`` from the east edge through long wires, and whose gates
are clocked about 30 ps before their registers. The port budgets count
from the registers' mean arrival, which moved 160 ps earlier, so the
scan outputs of the far tiles lost what the tiles' earlier clock did not
give back. Trial 23b also shows the cost of the rule on the 39 short nets
into the macros' clock pins, which 23c leaves at the default rule: its
first global route took twice as long. The detailed route and extraction
of 23c are in section 6.

6 Detailed route of 23c and the trunk's rule (runs 23c to 23e)
==============================================================

Trial 23c was routed in detail (seven threads, 1 h 43 min, 20.7 GB peak)
and ended after 29 rounds with 129 markers, every one a Rect Only marker
on M4 or M5 of a trunk net. A width of 0.048 um is not in those layers'
width tables (0.024, then 0.12 um and up), so twice the width is not a
legal rule there, and M6's table (0.032, then 0.16 um) has no room for it
either. Its global-route arrivals, which counted the wider wires, were
therefore too optimistic. The tree stage now writes the rule with spacing
alone, and the settings leave it empty. Two more trials of the whole tree
stage on the same placement, at global route:

======================  ============  ============  ============
Figure (SS)             23c           23d           23e
                        (2W, 2S)      (2S only)     (no rule)
======================  ============  ============  ============
global route, first     12.2 min      21.3 min      8.8 min
global route, setup     -267.0 ps     -270.5 ps     -372.6 ps
global route, TNS       -9.55 ns      -9.53 ns      -8.15 ns
global route, hold      -25.2 ps      -25.2 ps      -64.6 ps
tile pins               343 - 363     413 - 451     396 - 415
registers, mean         482           547           545
registers, latest       542           606           622
SRAM clock pins         364 - 382     434 - 461     419 - 506
======================  ============  ============  ============

Twice the spacing gained nothing over no rule and more than doubled the
first global route, so the flow takes 23e. Against the tree of run 20a
(23o), 23e still moves the registers' mean arrival from 643 to 545 ps and
the tile pins from 483-510 to 396-415 ps. Its setup at global route is
set by the same scan ports and clock gate enables as before, and its
hold (-64.6 ps) is left to the ECO stages, which were not run on it.

Flat timing (scripts/flat_timing.sh) ran on 23c's routed and extracted
top, before any ECO and with its illegal trunk wires, and on the tile of
run 22 (runs/tile_route.rst, section 14). Its clock figures are the
first flat ones of the new trees; its slacks are not judged, since the
top had no ECO:

===========================  =====================  =====================
Figure (SS, func)            Run 20a, tile 17       23c, tile 22
===========================  =====================  =====================
insertion                    483.1 - 674.4 ps       348.5 - 545.4 ps
skew                         191.3 ps               196.9 ps
registers behind gates       --                     416.9 - 545.4 ps
registers without a gate     --                     348.5 - 530.3 ps
===========================  =====================  =====================

Insertion is now inside the 595 ps limit, but the skew is not: the
earliest registers are ungated ones, 68 ps ahead of the earliest gated
ones, and were not traced one by one. At FF the skew is 146.8 ps and at
TT 163.2 ps. None of 23c to 23e has been taken to GDS or signed off.

7 Pads to a reference and padded SRAM clock pins (runs 24 and 25)
==================================================================

Section 6 left the flat skew at 196.9 ps. Its sinks sorted by group
(23c routed, SS, func) show where the spread comes from:

======================  =======  ================  ==========
Sinks                   Count    Arrival (ps)      Median
======================  =======  ================  ==========
SRAM clock pins         33       348.5 - 457.2     363.6
top, behind gates       9,004    416.9 - 528.8     468.1
top, without a gate     384      357.2 - 477.2     432.2
tile registers          44,944   471.7 - 545.4     495.5
======================  =======  ================  ==========

The earliest sinks are the SRAMs' clock pins, each on a buffer of its own
off a trunk tap, which the leaf pads leave out. And the pads themselves
(pad_early_drivers, one BUFx2 in front of each leaf driver whose
registers average more than 24 ps ahead of the latest register) took 712
of 764 leaf drivers in run 24's tree stage: measured against a single
latest register, nearly every driver counts as early, and one pad moves
nearly all of them together.

Run 24 is the top rebuilt from floorplan with the flow of d8d9eca and
the tile views of run 22 (6_final, one corner a session): floorplan
and scan insertion at eight threads, the later stages at twelve. Its global route
(23 min) had no overflow, setup -180.6 ps, TNS -7.26 ns and hold
-39.3 ps after repair. Trial 25 built its tree and global route on run 24's placement (three
threads), with
two changes in flow/scripts/clock_leaves.tcl:

- The pads aim at a reference taken once, before any pad: at the top the
  registers' 90th percentile (CTS_PAD_REFERENCE = 0.9), in up to three
  rounds (CTS_PAD_ROUNDS), where drivers still short of it are padded
  again. A first trial that took the reference again each round saw it
  move from 519.4 to 542.7 ps over three rounds, since the pads load the
  tree above them; with it fixed, the rounds padded 319, 220 and 42
  drivers.
- pad_macro_clocks pads each SRAM clock pin more than CTS_PAD_MARGIN
  (24 ps) ahead of the registers' mean: one BUFx2 in front of its pin
  buffer, then as many as that one's delay says are missing, then one
  more where still short (163 buffers on 29 pins; the pins moved from
  398.4-433.8 ps to 495.4-519.7 ps against a mean of 518.8 ps, placement
  estimate).

The tree stage of the committed scripts on run 24's placement wrote a
database identical byte for byte to trial 25's. Arrivals at SS by group
(flow's estimates, after repair):

=========================  ===============  ===============  ===============  ===============
Figure (SS)                Run 24, tree     Run 25, tree     Run 24, GR       Run 25, GR
=========================  ===============  ===============  ===============  ===============
registers without a gate   446.9 - 507.6    477.7 - 511.8    473.4 - 568.1    517.6 - 604.9
registers behind gates     474.8 - 554.2    491.3 - 557.9    502.0 - 618.1    518.2 - 643.9
SRAM clock pins            400.0 - 436.6    497.3 - 541.2    423.4 - 479.8    526.7 - 600.4
tile clock pins            393.7 - 396.0    393.7 - 396.0    394.2 - 434.4    401.2 - 438.7
spread over top sinks      154.2            80.6             194.7            126.3
setup                      -98.8            -83.6            -180.6           -183.2
TNS (ns)                   -2.24            -2.24            -7.26            -5.60
hold                       -4.1             -19.2            -39.3            -38.3
hold buffers (GR repair)   --               --               858              943
=========================  ===============  ===============  ===============  ===============

The tile's registers come on average 161.9 ps after its clock pin at SS
(run 22's sign-off), so on run 25's global route they would average
about 563 to 601 ps, inside the top's own spread; flat timing on the
routed run is in runs/top_route.rst. Setup and hold at
global route are equal within 3 ps, TNS is better by 1.7 ns, and the
later SRAM clocks cost 85 more hold buffers. Run 24 was stopped in its
detailed route, and run 25 carries on from its global route
(runs/top_route.rst, section 12).
