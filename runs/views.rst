.. ==========================================================================
.. views.rst  Hand-off views of the top, run 31
.. ==========================================================================

=====================
Top hand-off views
=====================

1 Build
=======

The hand-off views of run 31's final top (built at c7e3749 on the tile of
the same run) were written by ``make views FLOW_BUILD=<run 31's flow
build> THREADS=3`` at 7f6f7a2, which only reads that build. The constraints
and top settings are those of 7f6f7a2. The steps and their times are
listed below (3 threads, one session at a time).

=========================================  ========
Step                                       Time (s)
=========================================  ========
LEF (abstract.tcl)                         15
Liberty at SS (views.tcl)                  60
Liberty at TT                              54
Liberty at FF                              62
SDC of func (views.tcl)                    75
SDC of shift                               75
Copies, checksums, folder check            5
``make views`` in all                      346
Flat session at SS (``views-timing``)      197
Flat session at TT                         203
Flat session at FF                         216
``make views-timing`` in all               617
=========================================  ========

A second build of the LEF, the SS view and the func SDC on run 31's
routed database gave the same files.

2 Views
=======

The folder holds the files below (build/views).

====================  ====================================================================
File                  Contents on run 31
====================  ====================================================================
mpt_top.gds           248 MB, the tiles' layout merged
mpt_top.lef           554.688 x 295.92 um, 558 signal pins (296 west, 150 on M4 and
                      146 on M6; 262 east, 122 on M4 and 140 on M6; clk on M6 at
                      2.176 um from the southwest corner), VDD on 50 and VSS on 51
                      M9 straps (1.6 um wide, y from 4.311 to 291.609 um),
                      obstructions from y 2.165 to 291.609 um on M1 to M9 and the
                      six threshold layers
mpt_top_slow.lib      560 pins (VDD and VSS as plain inputs, no pg_pin), 880 arcs;
mpt_top_typical.lib   the same pins and arcs at TT and FF
mpt_top_fast.lib
mpt_top.func.sdc      1,743 lines, port budgets against the clock pins of
                      u_cfg_port.held_data[17] (cfg_clk) and
                      u_feeder_column_2.g_slot[1].g_part[1].north_b[14] (clk)
mpt_top.shift.sdc     1,890 lines, against u_cfg_port.u_ready_sync.stage_2 and
                      u_feeder_column_3.north_pending
mpt_top.v,            final netlists of both levels
mpt_tile.v
mpt_top.spef          145 MB, one RC corner (below)
mpt_tile.spef         88 MB
mpt_tile.lef,         the tile views that the top's flow read (supply pins on M5)
mpt_tile_*.lib
====================  ====================================================================

The kit's extraction rules hold one process corner (DensityModel 0), so
each level has one SPEF, which serves SS, TT and FF. The corners differ in
their cell libraries only, and the SRAMs have one typical view.

write_abstract_lef gives the supply pins by itself, from the top's grid
(define_pdn_grid -pins M9), so none were added. Its obstruction on M9
covers the whole outline, the supply straps included.

The checksums of the GDS, netlists and SPEF are in runs/views_31.sha256,
which ``make views`` writes as build/views/mpt_top.sha256.

3 Liberty views against flat timing
===================================

Each figure below is the arc of the view and the same quantity timed flat
on both netlists with their SPEF (``make views-timing``), in ps, under the
clocks alone with 10 fF on every output: the setup or hold margin of an
input against the clock pin, or the latest clock to output. The view is
written with scan_en free, and the flat figures of the scan rows were the
same in func and in shift.

==========  ===============  ===============  =========================  =========================  =========================
Interface   Port             Figure           SS view / flat / diff      TT view / flat / diff      FF view / flat / diff
==========  ===============  ===============  =========================  =========================  =========================
edge        edge_data[0]     setup            -129.0 / -129.0 / 0.0      -152.2 / -152.2 / 0.0      -165.4 / -165.4 / 0.0
edge        edge_data[0]     hold             213.6 / 213.6 / 0.0        204.1 / 204.1 / 0.0        200.6 / 200.6 / 0.0
edge        edge_ready       clock to output  671.1 / 671.9 / -0.8       517.1 / 517.9 / -0.8       435.6 / 436.4 / -0.8
register    cfg_wdata[0]     setup            25.5 / 25.5 / 0.0          14.8 / 14.8 / 0.0          6.7 / 6.7 / 0.0
register    cfg_wdata[0]     hold             22.2 / 22.2 / 0.0          17.3 / 17.3 / 0.0          18.6 / 18.6 / 0.0
register    cfg_ack          clock to output  241.7 / 242.2 / -0.5       180.2 / 180.9 / -0.7       145.1 / 145.8 / -0.7
register    cfg_rdata[0]     clock to output  739.7 / 740.4 / -0.7       563.0 / 563.7 / -0.7       469.8 / 470.4 / -0.6
tensor in   s_axis_tdata[0]  setup            -140.2 / -140.2 / 0.0      -156.4 / -156.4 / 0.0      -167.1 / -167.1 / 0.0
tensor in   s_axis_tdata[0]  hold             187.9 / 187.9 / 0.0        192.2 / 192.2 / 0.0        197.3 / 197.3 / 0.0
tensor in   s_axis_tready    clock to output  813.1 / 814.0 / -0.9       642.7 / 643.5 / -0.8       546.3 / 547.1 / -0.8
tensor out  m_axis_tready    setup            -4.2 / -4.2 / 0.0          -3.4 / -3.4 / 0.0          -2.0 / -2.0 / 0.0
tensor out  m_axis_tready    hold             235.1 / 235.1 / 0.0        196.5 / 196.5 / 0.0        178.6 / 178.6 / 0.0
tensor out  m_axis_tdata[0]  clock to output  660.3 / 661.2 / -0.9       529.5 / 530.4 / -0.9       457.1 / 458.0 / -0.9
scan        scan_in[0]       setup            -182.9 / -168.1 / -14.8    -184.8 / -173.0 / -11.8    -186.2 / -177.6 / -8.6
scan        scan_in[0]       hold             245.9 / 217.8 / +28.1      225.3 / 210.4 / +14.9      215.6 / 212.0 / +3.6
scan        scan_in[64]      setup            -105.2 / -105.2 / 0.0      -137.7 / -137.7 / 0.0      -156.0 / -156.0 / 0.0
scan        scan_in[64]      hold             190.0 / 190.0 / 0.0        192.1 / 192.1 / 0.0        194.9 / 194.9 / 0.0
scan        scan_in[72]      setup            50.8 / 50.8 / 0.0          17.2 / 17.2 / 0.0          -1.1 / -1.1 / 0.0
scan        scan_in[72]      hold             -0.5 / -0.5 / 0.0          12.3 / 12.3 / 0.0          22.6 / 22.6 / 0.0
scan        scan_out[0]      clock to output  630.2 / 712.0 / -81.8      506.0 / 572.7 / -66.7      437.6 / 496.1 / -58.5
==========  ===============  ===============  =========================  =========================  =========================

Every path of the top's own logic agrees within 1 ps. The paths through a
tile (scan_in[0] into u_tile_0's chain, scan_out[0] out of it) miss the
check's limit of 5% or 10 ps at SS and TT, and scan_out[0] at FF too:
``VIEW_TIMING FAIL, 14 of 102 figures``. The fast view set against the
slow flat figures failed as it must.

The view holds the latest output alone, so it gives the earliest output
late: by 14.0 to 28.7 ps at SS for the top's own outputs (cfg_ack 241.4
against 227.4 ps, s_axis_tready 810.3 against 781.6 ps), 9.7 to 21.5 ps at
TT and 7.7 to 17.5 ps at FF. A hold check at the receiver must allow for
that.

Two traps of the tools were found on the way and are avoided in
flow/scripts/views.tcl. extract_parasitics leaves the timer without
parasitics, and a port load that the SDC sets after the SPEF is read stays
in the reduced parasitics after write_timing_model sets port loads aside;
written that way, the clock-to-output arcs lay 15 ps above flat timing
(cfg_ack 257.2 against 242.2 ps at SS on the routed database).

4 Tile views
============

The tile's views come from flow/scripts/abstract.tcl, which extracts
parasitics and then writes the view in the same session. The timer takes
none of them (45,155 of the tile's drivers unannotated after
extract_parasitics, 33 after reading the SPEF), so the views that the
top's flow and its sign-off read hold no wire delay. The table below gives
run 31's tile at SS: its view, a view from the same database written by
views.tcl on the final SPEF, and flat timing of the tile's netlist.

====================  ===============  =========  =========  =======
Port                  Figure           Flow view  SPEF view  Flat
====================  ===============  =========  =========  =======
op_valid              setup            203.0      265.5      265.5
op_valid              hold             40.7       62.7       62.7
res_valid             clock to output  231.0      374.4      375.7
scan_in[0]            hold             -4.6       4.8        4.8
scan_out[0]           clock to output  222.1      289.1      290.7
====================  ===============  =========  =========  =======

Over all 1,161 tile ports at SS, 1,688 of 1,970 setup, hold and
clock-to-output figures of the flow's view lie outside 5% or 10 ps of
flat timing. The worst are upd_sum[156]'s clock to output (322.1 against
519.3 ps), nu_embedding's setup (110.7 against 251.1 ps) and
op_tensor_a[67]'s hold (-10.1 against 44.7 ps, so the top sees 55 ps less
hold at that pin than the tile needs).

5 Open
======

- abstract.tcl must time the tile on its SPEF (read 6_final.spef, or
  write and read the SPEF after extract_parasitics, and drop the SDC's
  loads as views.tcl does). It does since commit 391b38c; the tile's
  abstract stage and the whole top then run again (run 32), and until a
  top is built on such views its sign-off times every path into and out
  of a tile on views without wires.
- The [[rebuilt]] entries are prepared, not applied: ``views/*.lef``,
  ``views/*.lib`` and ``views/*.sdc`` against build/views, which validate and
  passed (10 of 10) with a copy of these views; a changed SDC line and a
  Liberty value 2% off failed. ``make signoff`` does not yet run ``make
  views`` ahead of the top's sign-off, which the check needs.
- The SDC views name reference pins of this layout and are read with its
  netlist; the Liberty views carry no derate, uncertainty or port
  conditions, which the integrating SDC adds.
