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
Test names are the testbench's runs (``+test=NAME``).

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
     - The request level is never cleared by ``cfg_rst_n`` alone, the
       ``clk`` side takes the request level as handled during ``rst_n``,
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
     - Top IR analysis (not yet run)
