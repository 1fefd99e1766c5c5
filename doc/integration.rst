.. ==========================================================================
.. integration.rst  Coppermine-MPT integration notes for the chip
.. ==========================================================================

===================================
Coppermine-MPT integration notes
===================================

1 Design
========

Coppermine-MPT (``mpt_top``) is the Cartesian-tensor message-passing engine
of the accelerator. The chip places 16 copies, one for each spatial domain.
Each copy is a hard block in ASAP7 at 1.0 GHz with eight tiles
(``mpt_tile``, ``u_tile_0`` to ``u_tile_7``) and 17 SRAM macros, one supply
pair (VDD, VSS) and two clocks, ``clk`` at 1.0 GHz and ``cfg_clk`` at
100 MHz, asynchronous to each other. Its function, ports and registers are
given in the *Coppermine-MPT specification* and the *Coppermine-MPT
interface*.

The block is not signed off. The figures in these notes come from the runs
listed below. Neither top layout holds the stream register slices or the
tile clock gates (*Coppermine-MPT specification*, sections 5.4 and 8), which
were added to the RTL after its freeze. The ports are the same, but timing,
power, IR drop and chain lengths of the current RTL have not been measured
on a layout.

=====  =========  ======  ===================================================
Run    Commit     Level   Contents
=====  =========  ======  ===================================================
22     98f2509    tile    the tile of record, SIGNOFF PASS
30     b1bee58    top     routed, with a whole sign-off run (SIGNOFF OPEN),
                          on the former outline of 159,350 um2
31     c7e3749    top     the top of record: the committed outline, routed
                          to GDS, with a whole sign-off run (SIGNOFF FAIL,
                          24 groups passing, on three stale pending rows),
                          flat timing, scan shift and power reports
=====  =========  ======  ===================================================

Timing figures rest on the SRAMs' typical-only views under a 10% derate, and
the IR drop on the estimated SRAM powers of section 3, so both are
estimates where SRAM paths and currents take part.

2 Outline and pins
==================

2.1 Outline
-----------

The die is 554.688 x 295.920 um (164,143 um2). The tiles stand in two rows
of four, north row in R0 and south row in MX, with the band of SRAMs and
logic between them (*Coppermine-MPT specification*, section 7). The routed
top of run 31 has this die area, its north tiles at y = 203.040 um and its
south tiles at y = 4.320 um, each 130.032 x 87.210 um. The top routes
signals on M1 to M7 and the tiles on M1 to M5. M8 and M9 carry the supply
meshes over the whole die.

2.2 Signal pins
---------------

All signal pins lie on the west and east edges, in the stretch between the
two tile rows, on the horizontal pin layers M4 and M6, at least five tracks
apart (0.24 um on M4 and 0.32 um on M6 in run 31). The north and south
edges have no pins. ``clk`` is fixed on M6 at the southwest corner, below
the south tile row, where the chip's clock spine ends. The floorplan fixes the side and
layers of each group, and the pin placer chooses the order within the
stretch to shorten the wires, so bits are not in order along the edge. A
new layout can place them in another order, and the chip must take the
order from the released layout.

The pins of the routed top of run 31 are listed below. Positions are the
pin centres, with y measured from the die's south edge.

==================  ============  =====  ======  ===================  ===============
Interface           Ports         Pins   Side    y (um)               Layers
==================  ============  =====  ======  ===================  ===============
Core clock          ``clk``       1      west    2.192                M6
Core reset          ``rst_n``     1      west    164.496              M6
Edge stream         ``edge_*``    66     west    150.736 to 192.976   M6 56, M4 10
Register port       ``cfg_*``     81     west    149.136 to 193.296   M6 76, M4 5
Scan                ``scan_*``    147    west    91.692 to 202.812    M4 135, M6 12
Tensor input        ``s_axis_*``  131    east    158.172 to 198.732   M4 90, M6 41
Tensor output       ``m_axis_*``  131    east    108.496 to 165.612   M6 99, M4 32
==================  ============  =====  ======  ===================  ===============

The west edge holds 296 pins and the east edge 262. The register port's
group includes ``cfg_clk`` and ``cfg_rst_n``. The routed top of run 31
agrees with the flow's settings and the specification on every side and
layer.

3 Supply and IR drop
====================

The supply pins are the M9 straps of VDD and VSS, which run north to south
over the core's height. Below them the top has an M8 mesh, M7 and M6 straps
over the whole core and an M5 mesh in the band, and the tiles' M5 straps
meet the top's M6 straps (*Coppermine-MPT specification*, section 8). The
M9 straps are listed below.

=====  ======  =======  =======  ============  ======================  ===========
Net    Layer   Width    Pitch    First centre  Extent in y             Straps
=====  ======  =======  =======  ============  ======================  ===========
VDD    M9      1.6 um   10.8 um  11.72 um      4.311 to 291.609 um     50 (run 31)
VSS    M9      1.6 um   10.8 um  9.72 um       4.311 to 291.609 um     51 (run 31)
=====  ======  =======  =======  ============  ======================  ===========

The static IR analysis feeds each rail at the chip's bump points below, each
moved across to the centre of the nearest M9 strap of its net. The figures
of this section hold for a feed at these points.

=====  ================================  =============================  ======
Net    Bump points before the move (um)  Indices                        Points
=====  ================================  =============================  ======
VDD    (25 + 50 i, 25 + 50 j)            i of 0 to 10, j of 0 to 5      66
VSS    (50 + 50 i, 50 + 50 j)            i of 0 to 10, j of 0 to 4      55
=====  ================================  =============================  ======

The static IR limit is 3% on each rail. The block spends all of it, 2.5% in
the top from the bump points on M9 down to the tiles' pins and the band's
cells, and 0.5% inside a tile, so the chip must deliver the nominal supply
at the bump points. In the top's analysis each tile draws its own measured
full-load power at its M5 pins, and the SRAMs draw the estimates of 5 mW
(256x256), 3 mW (256x128), 2.5 mW (64x256) and 1.5 mW (128x64). The
measured drops are listed below.

=========  =======  ================================  =======
Level      Limit    Static IR drop                    Run
=========  =======  ================================  =======
Top        2.5%     2.381% VDD, 2.420% VSS at         31
                    190.4 mW
Tile       0.5%     0.294%                            22
=========  =======  ================================  =======

Run 30, on the former outline, dropped 2.304% and 2.417% at 190.5 mW.

4 Clocks
========

``clk`` enters at the southwest corner pin. The top's tree runs a trunk to
the middle of the band and a balanced distribution to the eight tile clock
pins and the band's sinks, and each tile's tree has 200 ps from its pin at
SS. The limits are 595 ps of insertion delay and 100 ps of skew from the
corner pin, flat over both levels at every corner. The constraints drive
every input, ``clk`` included, with a ``BUFx4_ASAP7_75t_R``.

The insertion delay and skew that the chip sees are listed below, from the
flat timing of run 31 (functional mode, extracted parasitics of both levels,
54,365 clock sinks, 52,667 of them behind 3,626 clock gates).

=======  ===================  ==========  ============================
Corner   Insertion delay      Skew        Against the limits
=======  ===================  ==========  ============================
SS       446.2 to 588.2 ps    142.0 ps    insertion within, skew over
TT       362.8 to 491.6 ps    128.8 ps    insertion within, skew over
FF       319.9 to 442.6 ps    122.8 ps    insertion within, skew over
=======  ===================  ==========  ============================

``cfg_clk`` enters on the west edge and clocks only the register port's
front end (50 flops). It has no insertion or skew limit.

5 Port budgets
==============

Every port except the clocks is registered inside the block. Each budget is
the part of the clock period that the chip takes outside the pin, counted
from the mean clock arrival at the block's port registers, and the minimum
is 0 in every case. The mean arrival was 454.7 ps at SS on run 31. Every
input is driven by a ``BUFx4_ASAP7_75t_R``. Clock uncertainty is 30 ps for
setup and 10 ps for hold on ``clk``, 300 ps and 10 ps on ``cfg_clk``, under
5% OCV.

5.1 Functional mode
-------------------

In ``func`` ``clk`` has a period of 1.0 ns, ``cfg_clk`` 10 ns and
``scan_en`` is held at 0. The budgets are listed below.

==================  ============================================  =========  ===========  ===========  =========
Interface           Ports                                         Clock      Input max    Output max   Load
==================  ============================================  =========  ===========  ===========  =========
Edge stream         ``edge_valid``, ``edge_data``,                clk        400 ps       400 ps       4 fF
                    ``edge_ready``
Tensor streams      ``s_axis_*``, ``m_axis_*``                    clk        500 ps       500 ps       10 fF
Core reset          ``rst_n``                                     clk        500 ps
Register port       ``cfg_req``, ``cfg_write``, ``cfg_addr``,     cfg_clk    4.5 ns       4.5 ns       10 fF
                    ``cfg_wdata``, ``cfg_rst_n``, ``cfg_ack``,
                    ``cfg_rdata``
Scan, clk chains    ``scan_en``, ``scan_in[71:0]``,               clk        1 ps         1 ps         10 fF
                    ``scan_out[71:0]``
Scan, cfg_clk       ``scan_in[72]``, ``scan_out[72]``             cfg_clk    1 ps         1 ps         10 fF
==================  ============================================  =========  ===========  ===========  =========

The scan ports are static in ``func`` and have no outside delay in the
limits. The constraints give them 1 ps, because sign-off reads a written
0 a fraction of a picosecond under its limit. ``cfg_rdata`` is
driven from a held register and is checked over three ``cfg_clk`` periods,
because the master samples it only after it has seen ``cfg_ack`` toggle.

5.2 Shift mode
--------------

In ``shift`` both clocks have a period of 10 ns and ``scan_en`` is held
at 1. Every port has 40% of the period, 4.0 ns, for input and output, with
a ``BUFx4_ASAP7_75t_R`` on each input and 10 fF on each output,
``edge_ready`` included. The constraints hold ``scan_en`` static in each
mode, so no timing check covers its change between the modes.

6 Resets
========

Both resets are synchronous to their own clocks and active low, so both
clocks must run while a reset is asserted. The power-up sequence is as
follows:

1. Start ``clk`` and ``cfg_clk``, with ``cfg_req`` at 0.
2. Assert ``rst_n`` and ``cfg_rst_n`` together for at least four
   ``cfg_clk`` cycles. Both sides of the register port then start with
   their request and acknowledge levels at 0.
3. Release both. The banks are cleared by a sweep of 128 ``clk`` cycles,
   during which STATUS bit 6 (SWEEP) is set. A command written during the
   sweep is held and starts when the sweep ends.
4. The register port takes no transfer until it sees the core out of
   reset, about three ``cfg_clk`` cycles after the release. A request
   toggled earlier waits and is not lost.

Each reset can also be asserted alone, for at least four ``cfg_clk``
cycles. The outcomes that matter to the chip are listed below, and the full
rules are in the *Coppermine-MPT specification*, section 6.

===================  ==========================================================
Reset alone          Outcome
===================  ==========================================================
``rst_n``            Every pass stops. ``edge_ready``, ``s_axis_tready`` and
                     ``m_axis_tvalid`` are low from the first cycle of the
                     reset and stay low until a pass asks for them. Both
                     weight sets, WEIGHTS_READY, the radial table's staging
                     registers, STATUS, EDGE_COUNT and PASS_CYCLES are
                     cleared. The edge buffer, radial table and tensor store
                     keep their contents, and the banks are swept after the
                     release. A register transfer in flight is acknowledged
                     without its access.
``cfg_rst_n``        No transfer is taken, and the block keeps its request
                     level. A changed ``cfg_req`` level is taken as a new
                     request after the reset. A transfer already handed to the
                     core is completed and acknowledged, and every pass runs
                     on.
===================  ==========================================================

The master keeps its ``cfg_req`` level through either reset alone and
through any overlap of the two, and changes it only to request a transfer.
The block then performs no transfer that the master did not request. While
both resets are asserted the block takes the level of ``cfg_req`` as its
own. The master must have no transfer outstanding while the two resets
overlap, and a ``cfg_rst_n`` asserted within three ``cfg_clk`` cycles after
the release of ``rst_n`` counts as overlapping it.

After ``rst_n`` alone the host must write the weights again and set
WEIGHTS_READY before the next message pass.

7 Register programming
======================

The register port uses a two-phase request and acknowledge on ``cfg_clk``.
The master toggles ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` valid, and holds them until ``cfg_ack`` equals ``cfg_req``.
The acknowledge comes three ``cfg_clk`` cycles after the block takes the
request, so a transfer can start every four cycles (40 ns). Read data are
valid from the toggle of ``cfg_ack`` until the master toggles ``cfg_req``
again. The
protocol and register map are in the *Coppermine-MPT interface*, section 3.

7.1 Radial table
----------------

The radial table holds 64 entries of eight basis values and slopes. It is
loaded with 512 writes while no message pass (2, 3 or 4) runs:

1. For each entry ``idx`` of 0 to 63, write words ``b`` of 0 to 6 at
   ``0x200 + 8*idx + b``, with ``value_b`` in bits 15:0 and ``slope_b`` in
   bits 31:16.
2. Write word 7 last. It commits the whole entry from the staging registers.

A table write during a message pass is dropped and sets TABLE_ERROR. The
table keeps its contents through ``rst_n``, but the staging registers do
not, so an entry that was being written must be written again in full.

7.2 Weights
-----------

Each tile holds two weight sets, and writes always go to the inactive one,
so the next channel group's weights can be loaded while a pass runs:

1. For each channel ``c`` of 0 to 7 and word ``w`` of 0 to 11, write
   ``0x400 + 12*c + w`` with ``W[2w]`` in bits 15:0 and ``W[2w+1]`` in bits
   31:16 (96 writes, under 4 us).
2. Write 0x100 to CONTROL to set WEIGHTS_READY.

The next message pass waits for WEIGHTS_READY, swaps the sets in its first
cycle and clears the flag.

7.3 Pass
--------

A pass runs as follows:

1. Read STATUS until BUSY (bit 0) is 0.
2. Write CONTROL with the pass code in bits 2:0 (*Coppermine-MPT
   specification*, section 3.1). A message pass also needs WEIGHTS_READY
   (section 7.2).
3. Serve the pass's stream. Pass 1 takes 576 beats on ``s_axis`` with
   ``s_axis_tlast`` on beat 575, pass 2 takes edge records until one with
   bit 60 set, and pass 7 sends 576 beats on ``m_axis``.
4. Read STATUS until BUSY is 0. Pass 7 ends only when beat 575 has been
   taken at the port.
5. Read EDGE_COUNT after pass 2 and PASS_CYCLES after a message pass if
   wanted, check the sticky bits 2 to 5 of STATUS, and clear them by
   writing 1.

A CONTROL write with a pass code while a pass runs is ignored and sets
CMD_ERROR. A time step runs passes 2, 5 and 7 for the first channel group,
3, 5 and 7 for the other groups of the first layer, and 1, 4, 6 and 7 for
every group of a later layer.

8 Scan
======

Every flop is a scan flop, and the chains are stitched by location after
global placement, one set for each clock. The 73 chains come out on the
west edge as listed below.

=========  =========  ===========================  =======================================
Chains     Clock      Source                       Flops
=========  =========  ===========================  =======================================
0 to 63    clk        chain ``k`` of ``u_tile_t``  702, or 703 for ``k`` of 3 and 7
                      is chain ``8t + k``
64 to 71   clk        the top's own flops          1,174 each on run 31, about 1,260 each
                                                   on the current RTL (not yet measured)
72         cfg_clk    the register port            50 (run 31)
=========  =========  ===========================  =======================================

Tile chains 3 and 7 each hold one inversion (run 31), so chains ``8t + 3``
and ``8t + 7`` shift out the inverse of what was shifted in. The current
RTL adds the stream slices and the tile gates' 40 enable and counter flops
to chains 64 to 71, and the flow allows up to 1,300 flops a chain. No chain
ends on the first stage of a synchronizer.

In ``shift`` every clock gate, the tile gates included, passes the clock
through its test enable, which ``scan_en`` drives, so all 73 chains shift at
10 ns. Chain 72 shifts on ``cfg_clk``, so the tester must run both clocks.
The scan shift check passed through all 73 chains of the top and all eight
chains of the tile on run 31, as on run 30.

9 Power
=======

Standard-cell power is measured on the routed netlists with the testbench's
activity, at TT with extracted parasitics. It covers the cells of both
levels and leaves out the 17 SRAMs. Full load is the workload's full-rate
embedding stream, and the interaction pass is not measured. The figures
are listed below, as power and as a share of full load.

=============  =======================  =======================  =======
Mode           Run 30                   Run 31                   Limit
=============  =======================  =======================  =======
Full load      136.0 mW                 136.1 mW
Quarter rate   37.2% (mW not recorded)  50.8 mW, 37.4%           40%
Idle           22.0 mW, 16.2%           22.3 mW, 16.4%           15%
=============  =======================  =======================  =======

Quarter rate passes and idle fails in both runs. Of the idle power, 19.0 mW
(run 30) and 19.3 mW (run 31) is clock power above the clock gates. The
tile clock gates of the current RTL are meant to stop the tiles' trees at
idle, and their effect has not been measured on a layout.

For the supply, the top's sign-off on run 31 gave 190.4 mW on the workload,
with each tile drawing its own 7.634 mW (run 22) and the SRAMs at the
estimates of section 3. This is the power at which its IR drop was judged.

10 Views
========

``make views`` writes the hand-off set of the top from its final database:
the GDS, with the tile's GDS merged in, a LEF abstract with the supply pins
on M9, Liberty timing models at SS, TT and FF, the netlists and SPEF of both
levels, and one SDC for ``func`` and one for ``shift``. The kit's SRAMs are
abstracts with no layout, so their cells are empty in the GDS. On run 31
the Liberty views agree with flat timing within 1 ps on the top's own
paths, and miss it on paths through a tile, whose views were then timed
without wire delay (*Coppermine-MPT runs*, views record).

11 Open items
=============

Each item that the block still misses is listed below with its figure,
from run 31 at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 18 70 8

   * - Item
     - Figure
     - Run
   * - Setup
     - -39.5 ps at SS (8 of 27,948 endpoints), all from ``m_axis_tready``
       into the tensor output's clock-gate enables; TT and FF pass
     - 31
   * - Hold
     - -32.4 ps at SS, -28.9 ps at TT, -33.6 ps at FF (3 endpoints each),
       ``s_axis_tdata`` into ``u_tensor_input.store_data``
     - 31
   * - Slew
     - 10 pins over 320 ps at SS, 3 at TT and FF, worst 381.3 ps
     - 31
   * - Port-register skew
     - 95.2 ps at SS against 50 ps (9 of 388 port registers over),
       79.3 ps at TT, 70.4 ps at FF
     - 31
   * - Flat clock tree
     - Insertion within 595 ps, skew 142.0, 128.8 and 122.8 ps at SS, TT
       and FF (section 4). Setup -92.9 ps at SS (-1,019.2 ps in all),
       +19.8 ps at TT, +65.5 ps at FF. Hold -3.7 ps at SS, +0.1 ps at TT
       and -13.9 ps at FF in ``func``, and -12.1, -6.7 and -13.9 ps in
       ``shift`` at SS, TT and FF.
     - 31
   * - Idle power
     - 16.4% of full load against 15% (section 9)
     - 31
   * - Views
     - the top's Liberty against flat timing: 14 of 102 figures off, all
       on paths through a tile
     - 31

The flat timing of run 31 read the functional constraints with the scan
ports' budget of 1 ps. The layout of the current RTL, with its stream
slices and tile gates, has not been built, so none of these figures has
been measured on it.
