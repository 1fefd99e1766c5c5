.. ==========================================================================
.. README.rst  Table of runs
.. ==========================================================================

===================
Coppermine-MPT runs
===================

1 Table
=======

Each implementation run that decided something is listed below, newest last.
Slacks are at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty,
with ideal clocks before the clock tree. Overflow and DRC counts are blank
for runs that stopped before routing. Run 13's slacks are from the
extracted route before the ECO, and its DRC count is the detailed router's.
Run 14's slacks are before repair, where the stage failed. Runs 15a and
15b are sign-off's figures on the GDS, run 15c's are the repair's before
its route was stopped, and run 16's slacks are on global-route parasitics
after repair, with the detailed router's count. Run 17a's count is its
route's when it was stopped. Runs 17 and 18 are sign-off's figures on the
GDS (run 18 is run 16's route without an ECO), and run 19's are on
global-route parasitics after repair. Runs 20 and 20a (the same route
without and with the ECO stage) are sign-off's figures on the GDS, and
run 20b's (the closing ECO on run 20a) are from a partial sign-off run
(slack, electrical and clocks only); its DRC count is the router's. Run 21 is
the tile rebuilt on a new machine with the flow of run 17, stopped after
its detailed route (slacks at global route, as run 11). Run 22 is the
tile with its new clock tree, with sign-off's figures on its GDS. Runs 23o to 23e are trials of the top's clock tree on one
placement, on global-route parasitics after repair; run 23c's DRC count
is its detailed router's. Runs 24 and 25 are the top rebuilt with the
tile of run 22 before and after the tree's pad changes, on global-route
parasitics after repair. Run 25r is run 25's detailed route without an ECO,
with sign-off's figures on its GDS (hold at FF) and the router's count. Run
26 is a trial of an H-tree trunk on run 25's placement, at global route.
Runs 25e and 25f are the ECO stage on run 25's route, with and without its
clock split, with the flow's figures on the extracted ECO route (hold at
FF) and the router's count. Run 25f's second row is its closing ECO,
streamed, with sign-off's figures on its GDS (hold at FF) and the
router's count. Run 27 is the top from the tree stage on run 25's
placement with the trunk on M6 and M7, on global-route parasitics after
repair. Run 28 is the top built by make from a clean clone with the new
grid, on global-route parasitics after repair. Run 29 is `make signoff`
from a clean clone on a new machine: the tile with sign-off's figures on
its GDS, the top on global-route parasitics after repair (its detailed
route was stopped at one marker). Run 29p is the top's global-route stage
on run 29's tree stage with the repair's clock estimate at M5, the
committed change. Run 30 is `make signoff` resumed from that stage in
run 29's clean clone: its detailed route with the ECO stage's figures on
the extracted route before repair and the router's count, its ECO
with the closing ECO's figures on the extracted ECO route and the
router's count, and its closing ECO, swaps and GDS with the flow's
figures on the extracted closing route after swaps, hold at the worst corner (runs/top_route.rst, section 19). Run 30's
sign-off row is sign-off's figures on that GDS under `make signoff`
(hold at FF; runs/top_route.rst, section 20). Run 31p is a probe of the
taller band with route strips, on the tile's views from its placement
(runs/top_route.rst, section 22): its global route with the stage's own
figures after repair, and its detailed route with the ECO stage's
figures on the extracted route before repair and the router's count;
its hold figures come from tile pins whose views carry no clock tree.
Its ECO row is the closing ECO's figures on the extracted ECO route
and the router's count. Run 31 is the committed flow of the taller band
on the rebuilt tile: its global route on its own parasitics after
repair, its detailed route with the ECO stage's figures on the extracted
route before repair, its ECO with the closing ECO's figures on the
extracted ECO route, its close with the swap stage's figures on the
extracted closing route after swaps (hold at the worst corner), and
sign-off's figures on its GDS (hold at FF), with the tile's sign-off
of the same tile (runs/top_route.rst, section 25). Run 32 is the RTL
with the stream slices and tile gates: its global route on its own
parasitics after repair, its detailed route with the ECO stage's figures
on the extracted route before repair (section 26). Run 33 is ``make
signoff`` on a new machine from an empty build folder, with the register
port, feeder and tile gate changes of eebff11: the tile with sign-off's
figures on its GDS, the top's global route on its own parasitics after
repair, its detailed route with the ECO stage's figures on the extracted
route before repair and the router's count, its ECO with the closing
ECO's figures on the extracted ECO route and the router's count, and its
close with the swap stage's figures on the extracted closing route after
swaps, hold at the worst corner, and sign-off's figures on its GDS (hold
at FF) under ``make signoff`` (section 27).

=====  =========  ============  ============  ===========  ===========  ==========  ========  =====  ====================  ============
Run    RTL        Level         Stage         WNS (ps)     TNS (ps)     Hold (ps)   Overflow  DRC    Area (um2)            Record
=====  =========  ============  ============  ===========  ===========  ==========  ========  =====  ====================  ============
1      ed02bfe    tile x 4      synthesis                                                            5,400 to 6,300        lanes.rst
2      ed02bfe    top           synthesis                                                            22,500 (with macros)  lanes.rst
3      24c9463    tile          placement     +11.3        0            +1.9                         11,340 die            placement.rst
4      24c9463    top           placement     -311.0       -27,475      -13.6                        159,350 die           placement.rst
5      de6ded4    tile          placement     +26.3        0            +2.4                         11,340 die            placement.rst
6      de6ded4    top           placement     -87.3        -235.5       -14.2                        159,350 die           placement.rst
7      4268f42    top           placement     -145.3       -880.0       -13.9                        159,350 die           placement.rst
8      72ea829    top           placement     +15.0        0            -14.2                        159,350 die           placement.rst
9      72ea829    tile          route         -159.0       -14,519      -20.2       363       15.2k  11,340 die            tile_route.rst
10     920de38    tile          clock tree    +0.3         0            +9.1                         11,340 die            tile_route.rst
11     920de38    tile          gl. route     -6.2         -6.2         +7.9        0                11,340 die            tile_route.rst
12     72ea829    top           clock tree    -227.7       -5,665       +9.2                         159,350 die           top_clock.rst
13     72ea829    tile          det. route    -20.6        -1,810       +7.1        0         9      11,340 die            tile_route.rst
14     72ea829    top           gl. route     -574.5       not kept     -351.2      0                159,350 die           top_route.rst
15a    72ea829    tile          ECO, GDS      -1.4         -1.4         +7.1        0         2      11,340 die            tile_route.rst
15b    72ea829    tile          ECO, GDS      -8.3         -8.3         +10.0       0         2      11,340 die            tile_route.rst
15c    72ea829    tile          ECO route     +21.9                     +10.0       0         50     11,340 die            tile_route.rst
16     72ea829    top           det. route    -540.7       -64,961      -352.2      0         1      159,350 die           top_route.rst
17a    72ea829    tile          closing ECO                                         0         521    11,340 die            tile_route.rst
17     72ea829    tile          ECO, GDS      +1.1         0            +10.0       0         2      11,340 die            tile_route.rst
18     72ea829    top           GDS           -376.2       -30,980      -242.0      0         1      159,350 die           top_route.rst
19     72ea829    top           gl. route     -457.7       -24,732      -187.5      0                159,350 die           top_route.rst
20     72ea829    top           GDS           -188.6       -2,988       -25.0       0         0      159,350 die           top_route.rst
20a    72ea829    top           ECO, GDS      -191.5       -3,056       -25.6       0         0      159,350 die           top_route.rst
20b    72ea829    top           close, GDS    -197.3       -3,313       -10.2       0         0      159,350 die           top_route.rst
21     72ea829    tile          det. route    -6.2         -6.2         +7.9        0         9      11,340 die            tile_route.rst
22     72ea829    tile          ECO, GDS      +11.8        0            +10.0       0         0      11,340 die            tile_route.rst
23o    72ea829    top           gl. route     -266.3       -10,637      -14.0       0                159,350 die           top_clock.rst
23a    72ea829    top           gl. route     -389.5       -15,012      -26.1       0                159,350 die           top_clock.rst
23b    72ea829    top           gl. route     -477.0       -19,915      -38.8       0                159,350 die           top_clock.rst
23c    72ea829    top           gl. route     -267.0       -9,552       -25.2       0         129    159,350 die           top_clock.rst
23d    72ea829    top           gl. route     -270.5       -9,527       -25.2       0                159,350 die           top_clock.rst
23e    72ea829    top           gl. route     -372.6       -8,152       -64.6       0                159,350 die           top_clock.rst
24     72ea829    top           gl. route     -180.6       -7,261       -39.3       0                159,350 die           top_clock.rst
25     72ea829    top           gl. route     -183.2       -5,600       -38.3       0                159,350 die           top_clock.rst
25r    72ea829    top           GDS           -200.3       -4,228       -57.7       0         1      159,350 die           top_route.rst
26     72ea829    top           gl. route     -223.0       -6,366       -24.9       0                159,350 die           top_route.rst
25e    72ea829    top           ECO route     -208.8       not kept     -155.6      0         0      159,350 die           top_route.rst
25f    72ea829    top           ECO route     -249.3       not kept     -8.5        0         0      159,350 die           top_route.rst
25f    72ea829    top           close, GDS    -160.3       -2,705       -9.1        0         0      159,350 die           top_route.rst
27     72ea829    top           gl. route     -237.1       -7,756       -7.3        0                159,350 die           top_route.rst
28     72ea829    top           gl. route     -342.3       -10,335      -15.8       0                159,350 die           top_route.rst
29     72ea829    tile          GDS           +11.8        0            +10.0       0         0      11,340 die            top_route.rst
29     72ea829    top           gl. route     -342.3       -10,335      -15.8       0                159,350 die           top_route.rst
29p    72ea829    top           gl. route     -222.4       -5,727       -17.2       0                159,350 die           top_route.rst
30     72ea829    top           gl. route     -222.4       -5,727       -17.2       0                159,350 die           top_route.rst
30     72ea829    top           det. route    -189.7                    -21.4       0         2      159,350 die           top_route.rst
30     72ea829    top           ECO route     -628.4                    -11.9       0         0      159,350 die           top_route.rst
30     72ea829    top           close, GDS    -475.4                    -13.7       0         0      159,350 die           top_route.rst
30     72ea829    top           sign-off      -475.4       -5,491       -25.6       0         0      159,350 die           top_route.rst
31p    72ea829    top           gl. route     -249.3       -2,249       -64.0       0                164,143 die           top_route.rst
31p    72ea829    top           det. route    -206.3                    -53.2       0         0      164,143 die           top_route.rst
31p    72ea829    top           ECO route     -217.4                    -54.9       0         0      164,143 die           top_route.rst
31     72ea829    top           gl. route     -94.6        -1,027       -37.5       0                164,143 die           top_route.rst
31     72ea829    top           det. route    -110.1                    -40.0       0         0      164,143 die           top_route.rst
31     72ea829    top           ECO route     -107.5                    -37.7       0         0      164,143 die           top_route.rst
31     72ea829    top           close, GDS    -108.4                    -53.6       0         0      164,143 die           top_route.rst
31     72ea829    top           sign-off      -39.5        -213         -33.6       0         0      164,143 die           top_route.rst
31     72ea829    tile          sign-off      +11.8        0            +10.0       0         0      11,340 die            top_route.rst
32     1e44e48    top           gl. route     -72.2        -1,194       -18.3       0                164,143 die           top_route.rst
32     1e44e48    top           det. route    -38.7                     -24.2       0         0      164,143 die           top_route.rst
33     eebff11    tile          sign-off      +11.8        0            +10.0       0         0      11,340 die            top_route.rst
33     eebff11    top           gl. route     -15.3        -15          -17.2       0                164,143 die           top_route.rst
33     eebff11    top           det. route    -6.2                      -19.1       0         0      164,143 die           top_route.rst
33     eebff11    top           ECO route     +17.9                     +1.2        0         0      164,143 die           top_route.rst
33     eebff11    top           close, GDS    +17.9                     +5.0        0         0      164,143 die           top_route.rst
33     eebff11    top           sign-off      +17.9        0            +6.2        0         0      164,143 die           top_route.rst
=====  =========  ============  ============  ===========  ===========  ==========  ========  =====  ====================  ============
