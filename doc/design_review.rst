.. ==========================================================================
.. design_review.rst  Review findings against the plan
.. ==========================================================================

===============================
Coppermine-MPT design review
===============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Rows R1 to R7 come
from the first review and rows N1 to N5 from a second review of the plan.
Rows G1 to G9 come from a review of the changed plan, which adds register
slices on the three streams and a gate at each tile's clock pin. Their fixes
are in sections 5.4 and 8 of the specification, except G3 and G4, which
change the top's tree stage and scan settings and stay open until the slices
and gates are in the RTL. Test names are the testbench's runs
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 24 filter products and 18 message products make 42 per edge. On the
       eight lanes alone that is 6 cycles an edge, 6,144 cycles for 1,024
       edges against 5,120.
     - Serious
     - Two filter multipliers beside the lanes, all ``LANES`` + 2 in one
       static schedule, giving 5 cycles at eight lanes.
     - ``workload``: FIGURE edge_cycles at most 5.1 (goal
       ``bench_edge_cycles``)
   * - R2
     - ``X = 0.5 I`` and ``M = 8.0 I``: ``M`` does not fit a 16-bit operand and
       ``|Y|^2 = 192`` saturates a 20-bit sum, so the result is 49% high.
     - Serious
     - Wide lane operands, ``Y`` in 32 bits, the squared norm unsaturated
       and normalized before the reciprocal, saturation only at the result.
     - ``node_large``
   * - R3
     - An empty domain hangs; the 1,025th record overwrites edges 0 to 3; a
       zero-length edge divides by zero; a distance of 13.9 wraps the
       interval index.
     - Serious
     - End record with bits 61 and 60; records past 1,024 dropped with
       OVERFLOW; zero unit vector at zero length; zero basis past the last
       interval.
     - ``framing``
   * - R4
     - With ``cfg_req`` fed straight into the core's synchronizer a write is
       taken during ``cfg_rst_n``; a core reset raises ``cfg_ack`` with
       cleared read data; sampling while the synchronized request is high
       takes the next transfer's bits.
     - Serious
     - Request register on ``cfg_clk``, one capture when the new level is
       first seen, acknowledge after the access, held read data without
       reset, each reset's outcome stated.
     - ``reset_core``, ``reset_cfg``, ``regport``; ``signoff`` crossings
   * - R5
     - 96 weight writes over a four-phase port take 5.8 to 7.7 us, longer
       than a 5.1 us pass, so one weight set stalls every group.
     - Serious
     - Two weight sets swapped at the start of a message pass, and a
       two-phase port that starts a transfer every four ``cfg_clk`` cycles.
     - ``groups``, ``workload``
   * - R6
     - A tile-wide gate ahead of each lane gate puts two gates on every lane
       flop, and the far tile reaches about 588 ps against 595 ps.
     - Moderate
     - The idle state is folded into each leaf gate's enable, one gate level
       a flop, 200 ps for the tile's tree.
     - Flat insertion-delay and skew measurement after the clock tree (not
       yet run)
   * - R7
     - A run of one edge needs the next first atom's nine reads beside the
       neighbour's nine, so it costs a cycle.
     - Moderate
     - The first atom's tensor is read only when the run changes, in the
       cycles between two edges' operands, which the six-cycle interaction
       interval at six lanes leaves free, so a run of one edge costs nothing.
     - ``runs``
   * - N1
     - 1,024 edges closed by a no-edge end record: the end record is the
       1,025th record, so it is dropped with its end mark and the pass
       never ends.
     - Serious
     - Only records that carry an edge count towards 1,024, bit 60 is
       always acted on, and replays end by the stored edge count.
     - ``framing``
   * - N2
     - A reset of one clock domain alone clears the request toggle or the
       acknowledge, which the other side takes as a new request or an
       unasked acknowledge.
     - Serious
     - The request level keeps its value under ``cfg_rst_n`` alone and
       takes the master's ``cfg_req`` while both resets are seen asserted,
       the ``clk`` side takes the request level as handled during ``rst_n``,
       and no transfer is taken until the core is seen out of reset.
     - ``reset_cfg``, ``reset_core``
   * - N3
     - On a domain of 100 edges the next group's weights are still loading
       when the next message pass starts, so the sets swap early and the
       pass uses stale weights.
     - Serious
     - A WEIGHTS_READY flag set by the host after its last weight write. A
       message pass waits for it, swaps the sets and clears it.
     - ``groups``
   * - N4
     - Node-update matrix elements are sums of stored values, so ``X`` needs
       18 bits and ``M`` 22 bits, which a 16 by 20 lane clips.
     - Serious
     - Lanes take 18 by 22 bit products, before ``LANES`` and the tile
       outline are fixed from the first synthesis.
     - ``node_large``
   * - N5
     - The top's IR analysis sees the SRAMs and its own 18,000 cells, but no
       current in the tiles, which hold nine tenths of the cells.
     - Serious
     - Each tile instance draws its measured full-load power at its M5
       supply pins in the top's analysis, and a run in which any tile draws
       no current fails.
     - Top IR analysis of run 30 (``signoff run`` under ``make
       signoff``): with each tile drawing its measured power the top drew
       190.5 mW, against 129.4 mW in a run that counted no tile current,
       and dropped 2.30% on VDD and 2.42% on VSS
   * - G1
     - A term taken from the tile's own input pulse opens the gate one edge
       late. A weight write whose request the synchronizer shows at edge S
       is in its access cycle S+1 and drives ``weight_write`` in cycle S+2.
       Taken from ``weight_write``, the term sets ``tile_clock_on`` at S+3
       and the tile's first edge is S+4, after the word gate's enable has
       fallen, so the write is lost and the next pass uses the old weight.
       The plan also held that the tile's gates take their enables from its
       flops, but ``u_gate_a`` takes ``op_valid`` and the weight-word gates
       take ``wt_write``, ``wt_index`` and ``wt_swap`` from the ports.
     - Serious
     - Every term is a ``clk`` register or a decode of one, one stage ahead
       of the tile input that it covers (WEIGHTS write in its access cycle,
       ``command_valid``, sequencer busy, tile busy, the three resets).
       Section 8 lists them and says why enables from the ports are safe
       behind a closed tile gate.
     - ``idle`` and ``groups``: weights written while the gates are closed,
       then a message pass checked against the model.
       ``tests/unit/top/tb_tile_gates.v``: the cycle relations of section 8,
       and an assertion that ``tile_clock_on[t]`` is high in every cycle in
       which tile ``t`` is offered ``op_valid``, ``nu_valid``, ``wt_write``,
       ``wt_swap`` or a low ``rst_n``. It fails on RTL whose WEIGHTS term is
       taken from ``weight_write``.
   * - G2
     - The tree stage swaps every clock gate to ``ICGx5_ASAP7_75t_SL``. On
       the tile pin's 6 fF that cell switches in 26.3 ps at SS against
       21.2 ps for the ``BUFx16f_ASAP7_75t_SL`` pin buffer, with 20.0 against
       12.4 ps of slew into the tile's root, so every tile register comes
       about 6 ps later. Run 30 already reaches 595.5 ps flat at SS against
       595 ps, with tile registers up to 590.0 ps (run 25r). The wrapper's
       ``ICGx1_ASAP7_75t_R``, if kept, takes 60.0 ps.
     - Serious
     - The tile gate is ``ICGx8DC_ASAP7_75t_SL`` (17.3, 13.1 and 10.6 ps at
       SS, TT and FF against 21.2, 16.9 and 14.2 ps). Its larger clock pin
       costs the group buffer 2 to 4 ps, so the tile pins keep their arrival
       within about 1 ps.
     - Flat insertion and skew at SS, TT and FF, with the tile clock pins
       no later than on run 30 (not yet run)
   * - G3
     - ``cts_top.tcl`` looks for the tile clock pins on net ``clk``. Behind
       the gates it finds none, so ``per_group`` is 0, the group position
       divides by zero and the tree stage stops. Had it gone on, the gates'
       clock pins would have joined the band's sinks on the trunk taps (328
       to 440 ps on runs 25 and 27, against tile pins at 359 to 413 ps) and
       a local tree below them, and the cell swap would have made them
       ``ICGx5``.
     - Serious
     - Open. The tree stage finds the gates by instance name
       (``u_tile_gate_*``), takes their clock pins off ``clk`` before it
       collects the band's sinks, places each at its tile's pin on the group
       buffer in place of ``clkbuf_tile_*``, and leaves them out of the
       swap, cloning, slew splitting and padding.
     - Top tree stage report: eight tile gates on the group buffers and the
       tile pins' arrival, then flat timing (not yet run)
   * - G4
     - The top's eight ``clk`` chains hold 9,392 flops (1,174 each). About
       650 slice flops and the enable flops make about 10,080, or 1,260 a
       chain, over the flow's ``SCAN_CHAIN_MAX`` of 1,200, so
       ``scan_stitch.tcl`` stops with an error.
     - Moderate
     - Open. The ports fix eight ``clk`` chains at the top, so
       ``SCAN_CHAIN_MAX`` becomes 1,300 and section 9 gives the new length,
       about 1,260 flops, when the slices are in the RTL.
     - ``scripts/scan_shift.sh`` through all 73 chains of the top
   * - G5
     - A slice whose ready means only that it has room takes traffic outside
       the pass. A master keeps ``s_axis_tvalid`` high into its next load.
       The unit takes beat 575 at edge K, but the slice still has room and
       the port takes beats 576 and 577 at K+1 and K+2. Cleared at the next
       start they are lost and the next load never ends. Kept, they break
       the rule that ``s_axis_tready`` is high only in pass 1. The record
       after the end record of pass 2 and two records offered after a reset
       are taken in the same way.
     - Serious
     - Each input slice has a window flop, opened by the unit's start and
       closed at the edge that takes the end record or the 576th beat
       counted at the port, whatever ``tlast`` holds. Ready is registered
       from window and room (section 5.4).
     - ``slices``, ``framing`` and ``streams`` with valid held high past the
       end. Assertions that no handshake falls outside the pass and that a
       load takes exactly 576 beats.
   * - G6
     - If the slice's ready and valid registers take only the registered
       core reset, a reset first sampled at edge P clears them at P+1. A
       record offered in cycle P is then taken at P+1 by a slice already in
       reset and is lost, and the matrix engine takes a beat at P+1 in the
       same way. Section 6 requires all three low from the first cycle of
       the reset.
     - Serious
     - The ready registers, the windows and ``m_axis_tvalid`` are also
       cleared by the ``rst_n`` pin, and stay low after the reset until a
       pass opens its window (section 5.4).
     - ``reset_core`` with each stream in mid-transfer and the other side
       held ready. An assertion that no handshake occurs at an edge after
       one that sampled ``rst_n`` low.
   * - G7
     - If pass 7 ends when the unit hands beat 575 to the output slice, BUSY
       falls with up to two beats still in the slice. A host that then
       asserts ``rst_n`` loses them, and with ``m_axis_tready`` held low
       ``m_axis_tvalid`` stays high after the pass.
     - Serious
     - Pass 7 ends on the port handshake of the beat with ``tlast``
       (section 5.4).
     - ``streams`` with ``m_axis_tready`` low over the last beats. An
       assertion that ``m_axis_tvalid`` is never high while BUSY is clear.
   * - G8
     - The plan said that every tile shifts with its gate closed. A closed
       gate stops the tile's clock, and chains 0 to 63 would not shift. With
       ``scan_en`` on the test enable the gate is in fact open in shift.
     - Moderate
     - In ``shift`` every tile gate passes the clock whatever
       ``tile_clock_on`` holds (section 8).
     - ``scripts/scan_shift.sh`` on the top with ``tile_clock_on`` shifted
       to 0 (not yet run). ``tests/unit/top/tb_tile_gates.v`` gives every
       tile an edge in each cycle of ``scan_en`` with the enables low.
   * - G9
     - With any register transfer as a term, a host that polls STATUS every
       four ``cfg_clk`` cycles while the block idles opens every tile gate
       for about 11 of each 40 cycles. The tiles' trees, which drew 13.7 mW
       of idle power when they ran free, then run about a quarter of the
       idle time. The power run's idle window has no port activity and does
       not see this.
     - Minor
     - Only WEIGHTS writes and CONTROL writes with a pass code open the
       gates (section 8).
     - ``tests/unit/top/tb_tile_gates.v``: no tile edge through reads,
       STATUS, RADIAL_TABLE and unlisted writes and a CONTROL write without
       a pass code on an idle block
