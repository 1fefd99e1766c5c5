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

3 Open
======

The top's detailed route, GDS and sign-off are still to come. Setup at the
top is bound by the clock tree (runs/top_clock.rst).
