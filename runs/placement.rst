.. ==========================================================================
.. placement.rst  Run record: first placement of both levels
.. ==========================================================================

==============================
First placement of both levels
==============================

1 Runs
======

Both levels were taken through the project's own stages (floorplan, scan
swap, power grid, global and detailed placement) on the RTL of commit
24c9463 at six lanes, with 8 threads (``make tile-place``, then
``make top-place SCAN_CHAIN_MAX=2300``). The top used the tile's abstract and
timing views written from the tile's placed database.

==========================  =====================  =====================
Figure                      mpt_tile               mpt_top
==========================  =====================  =====================
Cells after synthesis       40,927                 62,849
Die (um)                    130.032 x 87.210       554.688 x 287.280
Utilization after placing   53.8%                  75% (tiles and SRAMs)
WNS, global placement       +15.2 ps               -309.3 ps
WNS, detailed placement     +11.3 ps               -311.0 ps
TNS, detailed placement     0                      -27,475 ps
Hold WNS                    +1.9 ps                -13.6 ps
SLVT share                  6.8%                   14.4%
Scan chains                 8 of 701 to 703 flops  8 of 2,233 to 2,234
                                                   (clk), 1 of 50 (cfg_clk)
==========================  =====================  =====================

2 Diagnosis
===========

Every failing endpoint of the top lies on ``rst_n``, which ran unregistered
from the west pin to all eight tiles and inside each tile to its flops. The
tile's timing view showed 394 ps of setup on its ``rst_n`` pin. With the
``rst_n`` paths set aside in a scratch session, the top's WNS was -28.2 ps
(TNS -49.1 ps), at ``u_tensor_input.atom[3]``. The top's chains were more
than twice the planned 1,000 flops because its own logic held 17,868 flops.

3 Fixes that followed
=====================

The top's own logic was cut from 59,489 to 46,025 cells and from 17,918 to
9,423 flops (commit 298aafa), which brings its eight ``clk`` chains to 1,174
flops each. The core reset was then registered near the west pin, once per
column and once at each tile's edge (commit de6ded4). Placed again, the tile
reached +26.3 ps and the top -87.3 ps, TNS -235.5 ps, with every failing
path now on the AXI4-Stream handshakes:

::

   500.0  500.0 ^ input external delay
     8.0  508.0 ^ s_axis_tvalid (in)
    ...
    92.5  754.5 ^ _40772_/Y (AND2x2_ASAP7_75t_R)
    55.4  828.2 v _66641_/Y (OR3x1_ASAP7_75t_R)
    56.4  884.6 v _66642_/Y (OR3x1_ASAP7_75t_R)
    56.5  941.1 v _66643_/Y (OR3x1_ASAP7_75t_R)
    56.5  997.6 v _66644_/Y (OR3x1_ASAP7_75t_R)
    ...
  -145.3   slack (VIOLATED)  u_tensor_input.final_beat

Holding the next beat position in registers alone (commit 4268f42) made it
worse, because synthesis folds an enable that selects between ``x + 1`` and
``x`` into the adder's carry input, so the late ``s_axis_tvalid`` ran down
the increment's carry chain. The beat position and the output queue's read
pointer were then put on clocks gated by the accept and the pop, and the
queue's fill became a thermometer code (commit 72ea829).

==========================  ============  ============  ============
Run                         5 (tile)      6 (top)       8 (top)
==========================  ============  ============  ============
WNS                         +26.3 ps      -87.3 ps      +15.0 ps
TNS                         0             -235.5 ps     0
Hold WNS (before the tree)  +2.4 ps       -14.2 ps      -14.2 ps
Utilization                 53.8%         73%           73%
Scan chains                 8 of 702-703  8 of 1,174    8 of 1,174
                                          and 1 of 50   and 1 of 50
==========================  ============  ============  ============

Both levels now meet setup at SS after placement with ideal clocks. Hold is
repaired after the clock tree.

4 Not checked
=============

The top's timing rests on the tile's placed, ideal-clock timing view. The
via cut pitches of the top's grid are not checked by DRC yet.
