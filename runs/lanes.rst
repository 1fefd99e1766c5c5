.. ==========================================================================
.. lanes.rst  Run record: tile size and lanes
.. ==========================================================================

=========================
Tile size and lanes
=========================

1 Runs
======

The tile was synthesized with the flow's synthesis settings
(``flow/tile/config.mk``, SS corner, flat, no scan) once for each value of
``LANES`` on the RTL of commit ed02bfe, in copies of ``rtl/`` that differed
only in ``rtl/mpt_config.vh``. The top was synthesized once with the tile as
a black box. The counts are Yosys's ``stat`` lines from the synthesis
report.

==========  ========  ===========  ======  ==================  ======================
Level       LANES     Cells        Flops   Buffers and ties    Cell area (um2)
==========  ========  ===========  ======  ==================  ======================
mpt_tile    6         40,578       6,007   3,349               5,400
mpt_tile    7         42,366       6,146   3,522               5,620
mpt_tile    8         44,379       6,285   3,767               5,870
mpt_tile    9         47,599       6,613   4,003               6,300
mpt_top     8         74,843       n/a     4,357               22,500 (macros incl.)
==========  ========  ===========  ======  ==================  ======================

Two variants of the synthesis script were also tried at six lanes: Yosys's
Booth mapping in place of the flow's Kogge-Stone adders gave 41,070 cells,
and that with ABC's area script gave 39,558 cells with 1,911 buffers. Neither
was adopted, since they move the count by under 3%.

2 Decision
==========

Every count is above the planned 26,000 cells, so the smallest, six lanes,
comes nearest and is used. Per lane the tile grows by about 2,000 cells. The
top's own logic, about 70,500 cells without buffers and ties, is above the
1.5 times 36,000 that the size check allows, mainly through the fully
pipelined geometry unit (about 17,000 cells) and the four column paths
(about 4,600 each).

3 Consequences
==============

At six lanes the interaction pass takes six cycles an edge. The testbench's
workload run measured ``bench_edge_cycles`` = 6.06 at six lanes and 5.06 at
eight (``signoff run signoff/mpt_top.toml --only bench``). The goal of 5.1 is
listed as pending, because the requirements accept six cycles an edge at six
lanes.
