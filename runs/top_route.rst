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

2 Open
======

A copy of the stage that repairs timing on placement parasitics instead is
being tried. The top's detailed route, GDS and sign-off are still to come.
