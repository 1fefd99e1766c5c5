.. ==========================================================================
.. top_route.rst  Top global routing trial
.. ==========================================================================

==========================
Top global routing trial
==========================

1 Global route (run 14)
=======================

The top of trial J (runs/top_clock.rst) was taken on to global routing with
flow/scripts/groute.tcl, at most 30 rounds for each route. The first route
left no overflow on any layer, with usage between 7% (M7) and 30% (M4):

=====  ==========  ==========  ========
Layer  Resource    Demand      Usage
=====  ==========  ==========  ========
M2     1,748,615   459,113     26.26%
M3     2,220,538   528,111     23.78%
M4     1,736,212   518,891     29.89%
M5     1,839,921   361,771     19.66%
M6     2,368,822   407,593     17.21%
M7     3,858,790   266,785     6.91%
=====  ==========  ==========  ========

On the global-route parasitics, setup missed by 574.5 ps and hold by
351.2 ps at SS before repair. Design repair fixed 1,269 slew violations with
660 resized cells and 599 buffers, and the legalization after it moved cells
by up to 20.2 um. The parasitics of the moved cells' nets could then not be
restored from the route (GRT-0304 on over 1,000 nets), and timing repair
stopped at once with a segmentation fault (signal 11). The stage wrote no
database.

2 Repair on placement parasitics
================================

A copy of the stage in which timing repair reads placement parasitics in
place of the global route's ran through repair. It left setup at
-242.3 ps (TNS -1,528.7 ps at the registers and -6,134.1 ps at the ports,
worst at ``scan_out[62]``), and repaired hold at 4,366 endpoints, worst
-73.9 ps, with 3,711 buffers. Its second global route had not ended when
this record was written. The stage in flow/scripts is unchanged, because the
tile's global route, which works, reads the same script.

3 Routed tile views (run 16)
============================

The top was rebuilt from floorplan with the views of the routed tile (run
13's database, before its ECO), the hand-built trunk of
runs/top_clock.rst (trial M4's settings) and a global-route stage that
repairs on placement parasitics (flow/scripts/groute_top.tcl, which runs
the tile's stage with that one change). Stages ran at six threads, the
detailed route at seven.

Both global routes ended with no overflow, after all 30 extra rounds each
(33 minutes a route). Usage was 7% on M7 to 30% on M4. On the global-route
parasitics the stage reports:

=======================  ============  ============  ============
Figure at SS and FF      Tree stage    Before        After repair
                         (placement)   repair        and reroute
=======================  ============  ============  ============
Setup                    -103.2 ps     -437.4 ps     -540.7 ps
TNS                      -2,768.7 ps                 -64,960.6 ps
Hold                     +4.8 ps       -322.0 ps     -352.2 ps
=======================  ============  ============  ============

4 Clock wires at global route
=============================

The worst hold path, from ``s_axis_tdata[14]`` into
``u_tensor_input.store_data[14]`` at FF, shows the cause. Its capture clock
arrives 490 ps after its launch clock, and most of that is in the trunk's
wires:

=========================  ======================  ================
Stage output               Delay at FF (ps)        Global route
=========================  ======================  ================
clkbuf_trunk_l2_1          185.3 (l2_0: 46.9)      460.6 um
clkbuf_trunk_l4_4          77.7                    266.8 um
clkbuf_trunk_l5_8          93.9
u_data_gate ICG            197.4
=========================  ======================  ================

The global route of ``clkbuf_trunk_l4_4_out`` is 266.8 um long for pins
44 um apart, and the centre buffer's net runs 460.6 um for pins 273 um
apart. Legalization put the trunk buffers in the narrow channels between
the SRAMs, whose obstructions cover M1 to M4, and the routes detour to get
out. Placement parasitics do not see this, so the tree and repair were
judged on figures that the route does not keep. A trial of the trunk on the
band's lowest row, with the clock routed from M5 up, is in progress.

5 Detailed route
================

The detailed route of run 16 ran at seven threads, outside make because a
tile stage had renewed the tile's views under it, and ended after its 29
iterations in 2 h 32 min (11 h 24 min of CPU, 18.9 GB at peak). It left one
violation, no antenna violation and no unrouted net. The counts after each
iteration were 32,128, 7,115, 5,605, 1,119, 759, 556, 493, 465, 397, 357,
265, 165, 108, 76, 30, 30, 4, 4, 4, 3, 3 and then 1 for the last eight.
The ECO, fill and GDS stages of the top were not run in that session.

6 Extracted timing of the routed top
====================================

Run 16's detailed route was extracted (flow/scripts/extract.tcl) and timed
with the SPEF at both corners. It misses setup by 350.8 ps (TNS -35.8 ns)
and hold by 242.0 ps (TNS -59.1 ns) in func, and hold by 225.9 ps in shift.
The worst setup endpoints are scan ports and a tile's scan input
(``scan_out[30]`` -350.8 ps, ``u_tile_6/scan_in[0]`` -341.8 ps), then an
SRAM's write data (-308.7 ps) and a tile's data input (-303.3 ps). The
worst hold endpoints are the write data pins of ``u_tensor_store_1``, whose
clock arrives at 637.7 ps at FF against 329 ps at the flops that launch
its data.

Most of that is in single clock wires. The wire delay of a clock net, its
latest sink's arrival less its driver's output arrival at SS, was largest
on these nets:

===============================================  ==========  =====  ============
Clock net                                        Wire (ps)   Sinks  Slew (ps)
===============================================  ==========  =====  ============
leaf of ``u_tensor_output.g_entry[3]``'s gate    152.5       7      457.4
leaf of tap ``clkbuf_trunk_l5_8`` (with an SRAM)  139.8       19     419.6
``clkbuf_trunk_l1_0_out`` (centre to l2_1)       123.6       2      369.4
leaf of ``u_tensor_output.g_entry[0]``'s gate    105.5       7      317.1
leaf of ``u_tensor_output.output_clk``           82.2        7      247.3
``clkbuf_trunk_l4_4_out``                        73.8        2      222.6
``clkbuf_tiles_column2_out`` (to tile 6)         52.4        2      160.5
===============================================  ==========  =====  ============

The trunk's spans between buffers are up to 139 um (a quarter of the band)
and its routes detour, and the gated leaves of the output block serve
flops strung along the output edge. An SRAM hung on the nearest leaf of
the register tree got its clock through a long wire into the macro's edge
(117 ps at FF for ``u_tensor_store_1``).

7 Global route with trunk repeaters (run 19)
============================================

Run 19 took the tree stage of runs/top_clock.rst, section 4 (trunk
repeaters, SRAM and tile buffers, slow clock nets split) through the
global-route stage, in a build folder of its own. Both routes ended with no
overflow after their 30 rounds. On global-route parasitics:

======================  ==============  ==============
Figure at SS / FF       Run 16          Run 19
======================  ==============  ==============
setup before repair     -437.4 ps       -566.6 ps
hold before repair      -322.0 ps       -204.4 ps
setup after repair      -540.7 ps       -457.7 ps
TNS after repair        -64,961 ps      -24,731.6 ps
hold after repair       -352.2 ps       -187.5 ps
hold buffers (stage)    1,418           702
======================  ==============  ==============

Hold improved by 165 ps and the setup TNS fell to 38%, but neither level
of miss is near closure. Its detailed route was started from this stage at
six threads; after its first iteration (31,987 violations, against 32,128
in run 16) the kernel ended it for want of memory (18.4 GB resident), as
the sign-off runs of both levels ran beside it. So run 19 has no routed
database.

8 GDS and sign-off of run 16's route (run 18)
=============================================

The committed ECO stage (flow/scripts/eco.tcl, with the clock nets split
first, ECO_CLOCK_WIRE_DELAY = 40) was tried on run 16's extracted route:
the split added 20 buffers on 17 nets and moved the estimate from setup
-350.8 / hold -242.0 ps to -399.5 / -201.8 ps; design repair then resized
865 cells and added 60 buffers, and repair_timing stopped at once with
GRT-0703 (no routing segment at a pin) on the incremental global route.
That is not solved, so run 18 took run 16's route as it stands (built
with the tree stage of commit 644ab1c, before section 7's changes): fill,
GDS (with the tile of run 17) and the whole sign-off run, in a build
folder of its own (``signoff run signoff/mpt_top.toml -D flow=...
--record``, 57 min at eight cores). The top's ECO, closing ECO and swap
stages did not run on it.

Sign-off: 20 groups pass, among them bench, equiv, rtl, gatesim,
crossings, coverage, mutants, grid, placement, parasitics, macros, sdc,
exceptions and power (128.4 mW). These fail, each with a row in
signoff/pending:

==============  ===========================================================
Check           Result
==============  ===========================================================
slack           setup -376.2 ps at SS (427 endpoints, TNS -31.0 ns), worst
                scan_in[48] into tile 6; output setup -316.4 ps at
                scan_out[30]; hold -156.0 ps at SS, -242.0 ps at FF (747
                endpoints); pulse width -22.0 ps at one flop
electrical      slew, 1,794 pins at SS, worst 12.6 ns on the D pins that
                the only TIEHI cell drives across the band; capacitance,
                238 pins, worst an INVx1 with 95.2 fF into a tile
clocks          slew 452.6 ps (limit 60) at the output block's leaves;
                port skew 307.4 ps (limit 50)
ir              3.34% on VDD, 2.77% on VSS (limit 2.5%)
drc             662 M6.W.2 markers (M6 pads of the M5 to M8 via stacks,
                1.574 um tall against 640 nm), 325 of 1,624 windows
routing, lvs    the one M2 short of the detailed route (net13091, net9017)
levels          the tile's own run had said FAIL on this GDS
goals           bench_edge_cycles 6.05, open as before
==============  ===========================================================

The project's checks on the same layouts (make's final-checks steps run
one by one, with the top's files given):

- flat timing in sta over both netlists and each instance's SPEF: setup
  -1,013.3 ps at SS (``u_column_2.south_sum[43]`` into tile 6, through the
  INVx1 ``_47717_`` whose 91 fF net reaches the tile pin with a 1,487 ps
  slew, so that the tile's input hold buffer takes 1,521 ps; the tile's
  Liberty view hides this from sign-off), -558.5 ps at FF; hold -156.0 ps
  at SS and -242.0 ps at FF; insertion 426.1 to 871.2 ps at SS, skew
  445.1 ps, against 595 and 100 ps: FAIL;
- power at idle, quarter rate and full load: 14.1% and 35.6% of 157.1 mW
  (limits 15% and 40%): PASS;
- gated flops and SLVT share on the final netlists: top 95.9% and 16.4%,
  tile 97.1% and 11.1%: PASS;
- scan shift through all 73 chains of the top and the 8 of the tile on
  their final databases: PASS; tile utilization 61.3%: PASS.

The flat check first failed on 65 drivers without parasitics: nets with
no load (an empty trunk tap, unread SRAM outputs), which the extractor
writes no net for. It now skips drivers whose nets have no load, as it
already skipped outputs without a net.

9 Grid steps, tie cells and a new placement (run 20)
===================================================

Run 18's IR drop and M6.W.2 markers both came from the top's grid
(flow/scripts/pdn_top.tcl): the M8 straps reached the band's M5 mesh and
the tiles' M5 supply pins only through stacked vias straight from M5 to M8,
whose M6 pads were as tall as the 1.6 um M8 strap (M6's maximum is
640 nm). Signoff's IR map of run 18 put the worst points in the band's
middle row, beside the SRAMs (u_column_0.u_bank_1 at 3.2%) and at the
row ends next to them, where half of the top's power is drawn. The grid
of run 20:

- M7 straps (0.544 um, 10.8 um pitch) over the whole core, and each layer
  joined to the next: M5-M6, M6-M7 (cut pitch 0.078 um), M7-M8, M8-M9
  (0.114 um). No stack skips a layer, so no pad is left on M6.
- The tiles' M5 pins meet the core's M6 straps, which pass over the tiles
  (the tile's abstract obstructs M1 to M5 only): 720 M5-M6 vias over
  tile 0, against stacks at the M8 crossings before.
- Over the SRAMs, M5 straps at 2.7 um (TOP_SRAM_M5_PITCH), twice the
  band's density, with M5-M6 vias onto the core's M6.

On the grid alone (run 20's global-route database, filled and streamed by
a copy of final.tcl's stream step, `signoff run --only drc` on 325 of the
1,624 windows, 78 min at four cores), drc found no marker outside the
rules that stock blocks break; its only failure was the pending row for
M6.W.2, which has nothing left to cover.

The floorplan stage now also gives each load of a tie cell a tie cell of
its own (repair_tie_fanout, floorplan_top.tcl): synthesis had left one
TIEHI for 770 loads and one TIELO for 65, whose nets crossed the band
(run 18: 12.6 ns of slew). The rest of the flow is that of run 19 (trunk
repeaters, SRAM and tile clock buffers).

==========================  ==============  ==============
Figure (SS)                 Run 19          Run 20
==========================  ==============  ==============
tree stage, setup           -108.0 ps       -115.6 ps
tree stage, TNS             -2.06 ns        -2.31 ns
tree stage, hold buffers    4,250           4,287
global route, first route   31 min          11 min
global route, setup         -457.7 ps       -206.4 ps
global route, TNS           -24.73 ns       -4.42 ns
global route, hold          -187.5 ps       -14.9 ps
global route, wire          1,588,558 um    1,424,277 um
detailed route              killed          0 violations
                                            in 1 h 24 min
                                            (17 rounds,
                                            18.0 GB peak)
extracted, setup            --              -185.1 ps
extracted, TNS              --              -4.16 ns
extracted, hold             --              -25.2 ps (func),
                                            -101.6 ps with
                                            scan_en free
==========================  ==============  ==============

The global route's demand fell from 2,501,215 to 2,245,934 (M7 usage
6.6% to 2.9%), and the detailed route (eight threads, alone on the
machine) started from 27,430 violations and had none after its 17th
round, against run 16's 2 h 30 min with one short left.

10 ECO, GDS and sign-off (runs 20 and 20a)
==========================================

Run 20 is the detailed route of section 9 taken to GDS without an ECO
(fill and final.tcl in a build folder of its own); run 20a is the same
route after the committed ECO stage (flow/scripts/eco.tcl on the SPEF of
5_route, written in a session of its own), then fill and GDS. The ECO's
timing repair now leaves out buffer removal at the top
(ECO_SKIP_BUFFER_REMOVAL): on run 16's route, removing a buffer had
stopped the incremental route at once with GRT-0703; without it, the same
ECO (clock split, design repair, timing and hold repair) got through on
run 16 (setup -350.8 to -178.5 ps on its estimates, hold -242.0 to
+2.9 ps), and then on run 20:

========================================  ============  ============
Figure (SS)                               Run 20        Run 20a
========================================  ============  ============
ECO estimate before (extracted)           --            -185.1 ps
ECO estimate after repair                 --            -115.1 ps,
                                                        hold -7.8 ps
cells resized / buffers / hold buffers    --            609+114 /
                                                        14 / 156
nets rerouted, route violations           --            1,789, 0
                                                        (38.5 min,
                                                        21.0 GB)
final.tcl, extracted setup                -185.1 ps     -188.1 ps
final.tcl, extracted TNS                  -4.16 ns      -3.80 ns
final.tcl, hold (func / scan_en free)     -25.2 /       -25.6 /
                                          -101.6 ps     -101.6 ps
========================================  ============  ============

The clock split found no clock net over 40 ps of wire. The ECO's repair
works on placement estimates for the nets it changes, and its gains mostly
did not survive extraction: the worst paths (scan ports into the east
tiles, below) were left as they were.

Both GDS were signed off whole (``signoff run signoff/mpt_top.toml -D
flow=... --record``, six cores, 65 and 74 min; run 20a's record is the
one in runs/signoff.csv). Both say SIGNOFF FAIL with 20 groups passing;
drc, routing and lvs found nothing, and failed only on the pending rows
for run 18's markers, which had nothing left under them. Run 20a:

==============  ===========================================================
Check           Result (run 20a; run 20 where it differs)
==============  ===========================================================
slack           setup -191.5 ps at SS (44 of 27,626 endpoints, TNS
                -3.06 ns; run 20: -188.6 ps, 59, -2.99 ns), worst
                scan_in[59] into u_tile_7; output setup -127.5 ps
                (scan_out[57]; run 20: -103.8 ps); hold -2.6 ps at SS,
                -25.6 ps at FF (20 endpoints; run 20: -15.4 and -25.0 ps,
                55 endpoints); pulse width passes (run 18: -22 ps)
electrical      slew 396 pins at SS, worst 389 ps (run 20: 1,077 pins,
                636 ps), 1 pin at TT and FF; capacitance passes (run 18:
                238 pins)
clocks          slew 164.2 ps at TT (33 pins, limit 60; none at SS and
                FF); port skew 68.2 ps at SS (limit 50; run 18: 307.4)
ir              2.88% VDD, 2.69% VSS (limit 2.5%) at 200.1 mW, the
                worst at the SRAMs' nodes; every other node at most 2.0%
drc             no marker outside the rules that stock blocks break (325
                of 1,624 windows); run 18's M6.W.2 is gone
routing, lvs    pass: no marker, no short (run 18: one M2 short)
levels          open: the tile's run 17 is SIGNOFF OPEN
power           200.2 mW (run 20: 200.1 mW), now with each tile counted at the 8.967 mW of
                its own run (run 18's 128.4 mW left the tiles out)
==============  ===========================================================

The fixed rows of signoff/pending were removed (capacitance, pulse width,
routing and lvs shorts, M6.W.2) and the rest rewritten with run 20a's
figures.

The project's checks on run 20a's final databases (the tile of run 17):

- flat timing over both netlists and each instance's SPEF: setup
  -406.5 ps at SS (scan_in[49] into tile 6, where the tile's own input
  hold buffer hold4738 takes 578 ps), hold -25.6 ps at FF, insertion
  483.1 to 674.4 ps at SS (latest at u_tile_6), skew 191.3 ps (151.4 ps
  at FF), against 595 and 100 ps: FAIL (run 18: -1,013.3 ps, 871.2 ps,
  445.1 ps);
- gated flops 95.9%, SLVT 16.6% of the top's cells: PASS;
- scan shift through all 73 chains of the top: PASS.

Power at idle and quarter rate was not run again on run 20a.

The top's launch clock for every port is the registers' mean arrival
(552 ps at SS), and from the corner pin to the band's taps and the tile
pins the tree has 14 or 15 BUFx16f in series, about 30 ps each; the tile
adds up to 225 ps from its pin (runs/tile_route.rst, run 15b). Insertion and skew, and the scan ports' func budgets, now turn on that
trunk: fewer, longer spans on M7 are the next change of the tree stage.

Run 20b is the closing ECO (flow/scripts/eco_close.tcl) on run 20a's
extracted ECO route, in a build folder of its own: 798 drivers sized up
for slew (no net needed a split), timing and hold repair, 1,710 nets
rerouted to no violation in 47 min at eight threads (21.7 GB peak).
Extracted: setup -194.1 ps, hold -10.4 ps (func) and +6.6 ps (shift). The
swap stage (eco_swap.tcl) made 13 threshold swaps and then stopped, as it
is written to, on hold below zero (-10.4 ps), so run 20b was filled and
streamed from 5_close. ``signoff run ... --only slack,electrical,clocks``
(SIGNOFF PARTIAL, not a sign-off run): setup -197.3 ps at SS (49
endpoints, TNS -3.31 ns, worst again scan_in[59] into u_tile_7), output
setup -132.8 ps (11 endpoints), hold -2.3 ps at SS and -10.2 ps at FF (4
endpoints, all s_axis_tdata inputs), slew 26 pins at SS (worst 360 ps),
15 at TT and 21 at FF; clocks as run 20a. Hold at FF and the slew count
improved, setup did not.

11 Open
=======

- Setup (-191.5 ps) and output setup (-127.5 ps) miss at the scan ports of
  the east tiles in func mode, whose budget the limit sets for every port
  (pending rows setup and output_setup); the tile's own input hold buffers
  on its scan inputs take up to 578 ps of that path.
- The tree: 14 or 15 buffers in series give insertion up to 674.4 ps flat
  (595 ps allowed), skew 191.3 ps (100 allowed) and port skew 68.2 ps
  (50 allowed). A trunk of fewer, longer spans on M7 is the next change,
  and needs the top again from its tree stage (about three hours to GDS).
- Hold at FF and slew: run 20b (below) is the closing ECO on run 20a and
  has only a partial sign-off run; the committed swap stage refuses it
  (hold below zero), so `make top-final` stops at top-swap. Its first
  start stopped on a tile pin in the slew report (u_tile_0/nu_atom[2]):
  the database escapes the brackets of instance names only, and the
  lookup now escapes the instance part alone.
- IR drop 2.88% at the SRAMs' nodes: denser M5 straps or wider V4 arrays
  over the SRAMs' supply bars are the next step.
- In the route picture (runs/images/mpt_top_route.png, run 20a) the top's
  M6 and M7 wires still cross the tiles of the third column to the die's
  edges; not looked into.
