.. ==========================================================================
.. specification.rst  Coppermine-MPT design specification
.. ==========================================================================

==========================================
Coppermine-MPT message-passing engine
==========================================

1 Design
========

Coppermine-MPT is the Cartesian-tensor message-passing engine of a
molecular-dynamics accelerator. One block serves one spatial domain of up to
64 atoms and 1,024 edges. For eight channels at a time it computes the
messages that each atom receives from its neighbours, updates each atom's
rank-2 tensor, and exchanges tensors with the chip's matrix engine, which
mixes channels between layers.

The block is built in ASAP7 at 1.0 GHz. It consists of eight hardened tiles
(``mpt_tile``, instances ``u_tile_0`` to ``u_tile_7``), one channel each, and a
top level (``mpt_top``) that holds the edge intake, the feeder, the
accumulator banks, the tensor store, both AXI4-Streams, the register port and
the sequencer, together with 17 SRAM macros. Ports and registers are
specified in the interface document (*Coppermine-MPT interface*).

1.1 Levels
----------

The levels are listed below.

================  ==========  =========================  ===============  ====================
Level             Module      Instances                  Planned cells    Routing layers
================  ==========  =========================  ===============  ====================
Tile              mpt_tile    u_tile_0 to u_tile_7       26,000 each      M1 to M5
Top               mpt_top     1                          18,000 own       M1 to M7, M8 and M9
                                                                          for supply only
================  ==========  =========================  ===============  ====================

1.2 Clocks and modes
--------------------

The block has two clocks and two sign-off modes. In ``shift`` both clocks
run at 10 ns and ``scan_en`` is held at 1. Each reset is synchronous to its
own clock and active low.

=========  =============  ==============  ===============  ==============  ==========
Clock      Port           ``func``        ``shift``        Uncertainty     Reset
                                                           (setup, hold)
=========  =============  ==============  ===============  ==============  ==========
clk        ``clk``        1.0 ns          10 ns            30 ps, 10 ps    rst_n
cfg_clk    ``cfg_clk``    10 ns, async    10 ns            300 ps, 10 ps   cfg_rst_n
=========  =============  ==============  ===============  ==============  ==========

Only the register port front end runs on ``cfg_clk``. Everything else,
including all eight tiles, runs on ``clk``.

2 Data formats and arithmetic
=============================

2.1 Number formats
------------------

All values are two's complement integers with 12 fraction bits. The formats
are listed below.

==================  ======  ===========  =========================================
Quantity            Bits    Format       Range
==================  ======  ===========  =========================================
Displacement        16      Q3.12        -8.0 to 7.99976
Tensor value        16      Q3.12        -8.0 to 7.99976
Basis value, slope  16      Q3.12        -8.0 to 7.99976
Filter weight       16      Q3.12        -8.0 to 7.99976
Filter value        20      Q7.12        -128.0 to 127.99976, saturating
Message, sum        20      Q7.12        -128.0 to 127.99976, saturating
Distance            16      unsigned     0 to 15.99976 (Q4.12)
Tensor element X    18      Q5.12        node update only
Sum element M       22      Q9.12        node update only
Product Y           32      Q19.12       node update only, never saturates
==================  ======  ===========  =========================================

2.2 Rounding and saturation
---------------------------

``rne(x, s)`` divides the integer ``x`` by ``2**s`` and rounds to the nearest
integer, ties to even. Every product is rounded with ``rne`` to 12 fraction
bits before it is added to anything. ``sat20(x)`` clamps ``x`` to
``[-2**19, 2**19 - 1]`` and ``sat16(x)`` to ``[-2**15, 2**15 - 1]``.
``negsat20(x)`` is ``sat20(-x)``. ``floor`` and ``>>`` on signed values round
towards minus infinity.

2.3 Tensor order
----------------

A rank-2 tensor is held as its nine independent values in the order below.
The zz element of the symmetric-traceless part is implied by its zero trace.
Index ``g(n)`` names the part that value ``n`` belongs to, and so the radial
filter that scales it.

=====  ========================  ======
n      Value                     g(n)
=====  ========================  ======
0      scalar part s             0
1      antisymmetric a_xy        1
2      antisymmetric a_xz        1
3      antisymmetric a_yz        1
4      symmetric-traceless xx    2
5      symmetric-traceless xy    2
6      symmetric-traceless xz    2
7      symmetric-traceless yy    2
8      symmetric-traceless yz    2
=====  ========================  ======

The full 3 x 3 matrix ``T`` of a tensor ``v`` is formed exactly, without
rounding, as follows.

===========================  ===========================  ===========================
``T_xx = v0 + v4``           ``T_xy = v5 + v1``           ``T_xz = v6 + v2``
``T_yx = v5 - v1``           ``T_yy = v0 + v7``           ``T_yz = v8 + v3``
``T_zx = v6 - v2``           ``T_zy = v8 - v3``           ``T_zz = v0 - v4 - v7``
===========================  ===========================  ===========================

A bus that carries a tensor holds value ``n`` in bits ``16n+15:16n`` (144 bits)
or, for sums, bits ``20n+19:20n`` (180 bits).

3 Operation
===========

3.1 Passes
----------

A domain is processed layer by layer. Each layer is a sequence of passes for
each group of eight channels, started one at a time by the host through the
CONTROL register. The block idles between passes and between layers while
the matrix engine mixes channels. The passes are listed below.

=====  ===================  =====================  =====================================================
Code   Pass                 Source                 Work
=====  ===================  =====================  =====================================================
1      Load                 tensor input           576 beats into the tensor store
2      Embedding, stream    edge stream            messages from the edge tensors; edges also written
                                                   to the edge buffer
3      Embedding, replay    edge buffer            messages from the edge tensors
4      Interaction          edge buffer            messages from the neighbour tensors
5      Update, embedding    banks                  normalize and split each atom's sums
6      Update, interaction  banks, tensor store    XM + MX, normalize, split, write back
7      Store                tensor store           576 beats to the tensor output
=====  ===================  =====================  =====================================================

A typical time step runs pass 2 for the first channel group, then 5 and 7.
Later groups of the first layer run 3, 5 and 7. Each later layer runs 1, 4, 6
and 7 for every group. A message pass (2, 3 or 4) adds to the sums in the
banks. The node update (5 or 6) reads every sum and clears it, so the banks
are zero again for the next message pass.

3.2 Edge records and framing
----------------------------

An edge record is a 64-bit word with the fields below.

=========  ==============================================================
Bits       Field
=========  ==============================================================
5:0        first atom i
11:6       second atom j
27:12      displacement x (Q3.12)
43:28      displacement y (Q3.12)
59:44      displacement z (Q3.12)
60         last record of the domain
61         record carries no edge
63:62      reserved, written as zero and ignored
=========  ==============================================================

During pass 2 the edge intake applies these rules to each accepted record,
in order:

1. A record with bit 61 clear carries an edge. While fewer than 1,024 edges
   are stored, the edge is written to the edge buffer at the next index and
   sent on to the feeder. Otherwise its edge is dropped and the sticky
   OVERFLOW status bit is set.
2. Whatever happened to its edge, a record with bit 60 set ends the domain.
   ``edge_ready`` stays low from then until the next pass 2.

Only records that carry an edge count towards the 1,024. A full domain of
1,024 edges closed by a record with bits 61 and 60 set therefore ends without
overflow, and an empty domain is a single such record. A domain whose end
record is itself dropped for overflow still ends. EDGE_COUNT holds the number
of stored edges, and passes 3 and 4 replay exactly that many. The edge list
is expected as a half list sorted by first atom, but any order gives a
defined result (section 3.5).

3.3 Edge geometry
-----------------

The feeder derives the geometry of each edge from its displacement
``d = (dx, dy, dz)`` (raw Q3.12 integers) with the integer steps below. Pass
3 and pass 4 repeat them on the stored record and get identical results.

1. ``n2 = dx*dx + dy*dy + dz*dz`` (exact, below ``2**32``, 24 fraction bits).
2. If ``n2`` is zero, the unit vector and the distance are zero and steps 3
   to 6 are skipped.
3. ``p = floor(log2(n2))``. The even shift is ``e2 = 2*ceil((30 - p)/2)``,
   so that ``a = n2 << e2`` lies in ``[2**30, 2**32)``.
4. Seed: ``i = a >> 26`` (16 to 63) and ``y = isqrt(floor(2**39 / (2i + 1)))``,
   where ``isqrt`` is the integer square root rounded down. ``y`` is the
   inverse square root of ``a / 2**32`` with 16 fraction bits.
5. Two Newton-Raphson steps, each in this order: ``x = a >> 16``,
   ``q = (y*y) >> 16``, ``t = (x*q) >> 16``, ``c = 3*2**16 - t``,
   ``y = (y*c) >> 17``.
6. Unit vector ``u_k = sat16(rne(d_k * y, 20 - e2/2))`` for each axis, and
   distance ``r = min(rne(n2 * y, 32 - e2/2), 65535)``.
7. Distance interval ``idx = r >> 9`` (intervals of 0.125) and
   ``frac = r & 511``. For ``idx`` of 64 or more, all eight basis values are
   zero. Otherwise, with the radial table entry ``idx`` holding ``value_b`` and
   ``slope_b``, basis value ``b`` is ``sat16(value_b + rne(slope_b * frac, 12))``.
8. Edge tensor ``E``, from ``sq_k = rne(u_k * u_k, 12)``,
   ``tr = sq_x + sq_y + sq_z`` and ``t3 = floor((2*tr + 3) / 6)`` (the nearest
   integer to ``tr/3``, which has no ties):
   ``E0 = 4096`` (1.0), ``E1 = -u_z``, ``E2 = u_y``, ``E3 = -u_x``,
   ``E4 = sq_x - t3``, ``E5 = rne(u_x*u_y, 12)``, ``E6 = rne(u_x*u_z, 12)``,
   ``E7 = sq_y - t3``, ``E8 = rne(u_y*u_z, 12)``.

A zero-length edge therefore has a zero unit vector, the basis values of the
first interval and ``E = (1.0, 0, ..., 0)``. An edge beyond the last interval
(8.0 or longer) has zero basis values, so all its messages are zero.

3.4 Filters and messages
------------------------

Tile ``t`` computes channel ``t``. It holds 24 filter weights ``W[8g + b]``
(filter ``g`` of 0 to 2, basis ``b`` of 0 to 7) in its active weight set. For
each edge it forms the three radial filters

``f_g = sat20(sum over b of rne(W[8g + b] * basis_b, 12))``

where the eight rounded products are added exactly before the one
saturation, so their order does not matter.

In the embedding passes (2 and 3) both atoms' messages come from the edge
tensor ``E``:

* first atom: ``m1[n] = sat20(rne(f_g(n) * E[n], 12))``
* second atom: ``m2[n] = negsat20(m1[n])`` for n of 1 to 3, else ``m1[n]``

In the interaction pass (4) each atom's message comes from the other atom's
tensor in this channel, ``X_i`` for the first atom and ``X_j`` for the
second:

* first atom: ``m1[n] = sat20(rne(f_g(n) * X_j[n], 12))``
* second atom: ``m2[n] = sat20(rne(f_g(n) * X_i[n], 12))``

3.5 Accumulation order
----------------------

Saturation makes addition order-dependent, so the order is fixed. Each tile
keeps a running sum ``R`` (nine 20-bit values) for the current first atom and
issues updates ``S[a] = sat20(S[a] + x)`` to its own words in the banks, one
per value ``n``. For the edges ``e = 0, 1, ...`` of a pass, in order:

1. If ``e > 0`` and ``i_e`` differs from ``i_(e-1)``, the tile issues the
   update of atom ``i_(e-1)`` by ``R``, then clears ``R``.
2. ``R[n] = sat20(R[n] + m1[n])``.
3. The tile issues the update of atom ``j_e`` by ``m2``.

After the last edge the tile issues the update of the last first atom by
``R`` and clears ``R``. Updates to one bank word are applied in the order in
which its one tile issued them. A pass with no edges issues no update.
Flushing on every change of first atom keeps the result defined for an
unsorted list, which only costs bank traffic.

3.6 Node update
---------------

For each atom ``a`` of 0 to 63 and each channel, the node update reads the
nine sums ``S[a]`` (and clears them) and, in pass 6, the atom's tensor ``v``
from the tensor store. It writes nine new values to the tensor store at the
same place. Pass 5 uses the sums alone. The steps are, in integers:

1. ``M`` is the matrix of ``S[a]`` (section 2.3, elements of 22 bits). In pass
   6 ``X`` is the matrix of ``v`` (18 bits) and, for every element,
   ``Y_pq = sum over k of (rne(X_pk * M_kq, 12) + rne(M_pk * X_kq, 12))``.
   In pass 5, ``Y = M``. ``Y`` is exact in 32 bits.
2. Split ``Y`` into nine values ``w``:
   ``w0 = floor((2*(Y_xx + Y_yy + Y_zz) + 3) / 6)``,
   ``w1 = rne(Y_xy - Y_yx, 1)``, ``w2 = rne(Y_xz - Y_zx, 1)``,
   ``w3 = rne(Y_yz - Y_zy, 1)``, ``w4 = Y_xx - w0``,
   ``w5 = rne(Y_xy + Y_yx, 1)``, ``w6 = rne(Y_xz + Y_zx, 1)``,
   ``w7 = Y_yy - w0``, ``w8 = rne(Y_yz + Y_zy, 1)``.
3. Block scale: ``k`` is the least integer of 0 or more for which every
   element ``Y_pq >> k`` lies in ``[-2**16, 2**16)``. ``Z_pq = Y_pq >> k`` and
   ``P`` is the exact sum of the nine ``Z_pq * Z_pq``.
4. ``D = 2**24 + (P << 2k)``, which is one plus the squared Frobenius norm of
   ``Y`` with 24 fraction bits. ``e = floor(log2(D))`` and
   ``m = D >> (e - 15)``, so ``m`` lies in ``[2**15, 2**16)``.
5. Seed ``y = floor((2**24 + 129 + 2i) / (2*(129 + 2i)))`` with
   ``i = (m >> 9) & 63``, the reciprocal of ``m / 2**15`` with 16 fraction
   bits. Two Newton-Raphson steps follow, each ``t = (m*y) >> 15``,
   ``c = 2**17 - t``, ``y = (y*c) >> 16``.
6. Result ``out_n = sat16(rne((w_n >> k) * y, e - 8 - k))`` for n of 0 to 8.

The operands of steps 3 to 6 fit an 18 by 22 bit signed multiplier: ``Z`` and
``w >> k`` need 17 and 18 bits, ``m`` 16 bits and ``y`` 17 bits. ``Y`` never
saturates, and ``D`` is never saturated, so large sums are normalized by the
true norm. For example, ``X = 0.5 I`` and ``M = 8.0 I`` give ``Y = 8.0 I``,
``D = 193`` and results of ``8/193`` on the diagonal.

4 Tile
======

4.1 Lanes and schedule
----------------------

A tile has ``LANES`` MAC lanes and two filter multipliers. ``LANES`` is set
in ``rtl/mpt_config.vh`` and is 6, the value whose first synthesis came
nearest the planned 26,000 cells (section 4.4). A filter multiplier forms a 16 by 16 bit
product. A lane forms an 18 by 22 bit signed product, which covers the 16 by
20 bit message products and every node-update product. Both are pipelined
over two stages, with rounding and a saturating add. One static schedule
shares each edge's products among all ``LANES + 2`` multipliers, and the
filters are formed one edge ahead of the messages that use them. The edge
interval follows from the product counts.

==========================================  =====  =====  =====  =====
``LANES``                                   6      7      8      9
==========================================  =====  =====  =====  =====
Embedding, 33 products (cycles an edge)     5      4      4      3
Interaction, 42 products (cycles an edge)   6      5      5      4
==========================================  =====  =====  =====  =====

The geometry unit takes at most one edge every five cycles (section 5.2), so
at seven to nine lanes the embedding pass would run at five cycles an edge.
At the six lanes in use both intervals are five cycles or more.

The top presents edge operands to all tiles in the same cycle and never more
often than the interval of the pass. The tiles run in lockstep. A filter
product is ready about four cycles after it is issued, so an edge's messages
run two intervals after its filters, with one waiting stage between them.
During a gap in the edges the pipeline holds, and after the last edge the
tile runs two more intervals to finish.

Each tile queues its bank updates in a FIFO of three entries (four when the
embedding interval is three cycles). An edge pushes at most two updates, 4
and ``I + 3`` cycles after its messages start, so no ``I`` consecutive cycles
hold more than two pushes, and with the pair's tiles granted alternately at
most three entries are ever held. Edges reach the tiles at least five
cycles apart (section 5.2), so at every ``LANES`` the queue keeps up and any
edge order works.

4.2 Filter weights
------------------

Each tile holds two weight sets of 24 values. The host writes the next
group's weights into the inactive set through the register port while the
current group runs, then sets the WEIGHTS_READY flag. A message pass starts
only when WEIGHTS_READY is set. It swaps the sets in its first cycle and
clears the flag. A swap exchanges the two sets, and each keeps its words
until they are written again. A pass started while the flag is clear waits,
with BUSY set, until the host sets it. Weights written after the flag is set still go to the
inactive set, which becomes active at the next swap.

4.3 Node update in the tile
---------------------------

The top presents an atom's nine sums and, in pass 6, its tensor value for
this channel. The tile computes section 3.6 on its lanes and returns the nine
results with the atom index. It accepts the next atom when ``nu_ready`` is
high.

4.4 Size
--------

The tile's cell count at its first synthesis (run record *Tile size and
lanes*) is given below for each value of ``LANES``. Every value lies above the planned 26,000 cells, mainly because
the lanes take 18 by 22 bit products and the node update holds its matrices
in registers, so the smallest, six lanes, is used. The interaction pass then
takes six cycles an edge and the embedding pass five, which the requirements
accept for six lanes.

==========  ============  ===================
``LANES``   Cells         Interaction interval
==========  ============  ===================
6           40,578        6
7           42,366        5
8           44,379        5
9           47,599        4
==========  ============  ===================

5 Top
=====

5.1 Memories
------------

The band between the two tile rows holds every SRAM and the top's logic. The
macros are listed below.

=================  =====  ======================  ============  =======================================================
Function           Count  ASAP7 macro             Size (um)     Organization
=================  =====  ======================  ============  =======================================================
Edge buffer        1      fakeram7_256x256        33.25 x 84.0  edge ``e`` in word ``e >> 2``, bits ``64(e & 3) + 63 : 64(e & 3)``
Radial table       1      fakeram7_64x256         33.25 x 46.8  entry ``idx``: ``value_b`` in bits ``32b+15:32b``, ``slope_b`` in ``32b+31:32b+16``
Tensor store       3      fakeram_256x128         16.72 x 84.0  SRAM ``k`` holds values ``3k`` to ``3k+2`` of atom ``a`` at address ``4a + n - 3k``; channel ``c`` in bits ``16c+15:16c``
Accumulator banks  12     fakeregfile_128x64      8.36 x 33.6   bank ``b`` of column ``c`` holds sums ``3b`` to ``3b+2`` at address ``{tile in pair, atom}``, sum ``3b+s`` in bits ``20s+19:20s``
=================  =====  ======================  ============  =======================================================

Column ``c`` (0 to 3) is the pair of tiles ``u_tile_c`` (north, tile in pair
0) and ``u_tile_(c+4)`` (south, tile in pair 1) and banks ``3c`` to ``3c+2``.
Address 3 of each atom in the tensor store is not used.

5.2 Feeder
----------

The feeder reads each edge, computes section 3.3 and, in pass 4, reads the
tensors of both atoms from the three tensor SRAMs, nine values over three
cycles for each atom. The first atom's tensor is read only when the first
atom changes, and the neighbour's for every edge. Both reads land in the
cycles between one edge's operands and the next, straight into the column
operand registers, so with the six-cycle interaction interval a run of one
edge costs no extra cycle. The geometry unit shares each multiplier over five
cycles, so edges are launched at the pass interval or five cycles apart,
whichever is longer. In pass 4 an edge that changes the first atom is
launched at least six cycles after the previous edge, for its six tensor
reads. The geometry unit's output registers are the feeder's
operand registers, and the operands are registered once more in each column
before the tile pins, so the broadcast net is cut into segments.

5.3 Accumulator banks and scatter path
--------------------------------------

Each column's scatter path takes the updates of its two tiles into one input
register each and grants them alternately, so a request waits at most two
cycles. An input register takes no new update in the cycle in which it is
granted, so one tile alone is served every other cycle. An update applies
``sat20`` to all nine sums of one atom, three in each of the column's banks,
as a read-modify-write in one cycle. When consecutive updates hit the same
word, the second takes the first's result by forwarding. After reset the
banks are cleared by a sweep of their write ports before the first pass.
The node update reads the sums through the same path and clears each word
after reading it. The read result is held in the tile's input register of the
column, and the atom's tensor and the tile's results are held in the column
operand register that drives ``op_tensor_b`` and ``nu_tensor``.

5.4 Tensor streams
------------------

Each stream port lands in a register or is driven from one. A register slice
of two entries sits between each stream and its unit. The edge stream and the
tensor input have an input slice (``u_edge_slice``, ``u_tensor_input_slice``),
and the tensor output has an output slice (``u_tensor_output_slice``). Each
slice adds one cycle of latency and keeps the stream's full rate of one beat a
cycle.

An input slice is a queue of two entries. An entry is written on a clock
whose gate is enabled by the slice's registered ready and its write pointer,
so the port's data go into the free entry in every cycle in which ready is
high, and the entry counts as held only when the port's valid was high. The
port's valid steers only flops without a clock gate, which are the write
pointer, the held flags, the ready register and the pass window. Ready is
high in a cycle only if the window is open and the slice has room after the
transfers of the cycle before. The window opens with the unit's start and
closes at the edge that takes a record with bit 60 set (edge stream) or the
576th beat of the load (tensor input), whatever ``s_axis_tlast`` holds, so no
record or beat of the next domain or load is taken. The tensor input slice
finds the 576th beat from the beats that it has passed on and those that it
holds, so that the port's valid enters no counter.

The output slice drives ``m_axis_tvalid``, ``m_axis_tdata`` and
``m_axis_tlast`` from an output register without a clock gate, and
``m_axis_tready`` only selects the next state of that register and of other
flops without a clock gate. Its second entry is written on a push from the
unit while the output register holds a beat. Pass 7 ends when the beat with
``tlast`` is taken at the port, so BUSY stays set while a beat waits in the
slice.

Both ready registers, both windows and ``m_axis_tvalid`` are cleared by the
``rst_n`` pin as well as by the registered core reset. They are therefore low
from the first cycle of a reset and stay low after it until a pass opens its
window (section 6). No stream port reaches a clock-gate enable, and every
port reaches a flop through at most a few gates.

Pass 1 takes 576 beats on the tensor input and pass 7 sends 576 beats on the
tensor output. Beat ``q`` carries value ``n = q mod 9`` of atom ``a = q / 9``
for all eight channels, channel ``c`` in bits ``16c+15:16c``. ``tlast`` is on
beat 575. An input beat with ``tlast`` on any other beat, or beat 575 without
it, sets the sticky TLAST_ERROR bit and the pass still takes exactly 576
beats.

5.5 Register port
-----------------

The register port's front end is the only logic on ``cfg_clk``. It follows a
two-phase protocol (*Coppermine-MPT interface*, section 3). A transfer is
taken on ``cfg_clk`` when ``cfg_req`` differs from ``cfg_ack``, no earlier
transfer is outstanding and the core is seen out of reset. Address, write
flag and data are captured into held registers, and the request level is
registered and crosses to ``clk`` through a two-stage synchronizer. The
``clk`` side performs the access once, in the cycle after it first sees the
new level, captures read data into a held register without reset, and then
takes the new level as its acknowledge level. That level returns through a
two-stage synchronizer on ``cfg_clk``, whose output is ``cfg_ack``. The
acknowledge therefore toggles three ``cfg_clk`` cycles after the cycle that
takes the request, and a master can start a transfer every four cycles.
``cfg_rdata`` is driven by the held read-data register, which is stable from
two ``cfg_clk`` cycles before ``cfg_ack`` toggles until the next access.

6 Resets
========

Each reset is synchronous to its own clock and active low. Each must be held
for at least four ``cfg_clk`` cycles, and at power-up both must be asserted
together for at least four ``cfg_clk`` cycles. The outcome of each reset
alone is listed below.

==============================  ======================================================================
Case                            Outcome
==============================  ======================================================================
``rst_n`` asserted              The sequencer, intake, feeder, tiles, banks' control and streams stop.
                                ``edge_ready``, ``s_axis_tready`` and ``m_axis_tvalid`` are low from
                                the first cycle of the reset. Status, EDGE_COUNT, PASS_CYCLES,
                                WEIGHTS_READY and the radial table's staging registers are cleared,
                                and both weight sets are cleared. SRAM contents are kept, except the
                                banks, which are cleared by the sweep after the reset. The ``clk``
                                side of the register port takes the current request level as its
                                acknowledge level, so a transfer in flight is acknowledged without
                                its access and a read returns the held read data unchanged. The
                                ``cfg_clk`` side takes no new transfer until it sees the core out of
                                reset, about three ``cfg_clk`` cycles after the release.
``rst_n`` released              The bank sweep runs for 128 cycles. A command written during the
                                sweep is held until it ends. ``edge_ready``, ``s_axis_tready`` and
                                ``m_axis_tvalid`` stay low until a pass asks for them, so no stream
                                transfer is taken in the first cycle after the reset.
``cfg_rst_n`` asserted          No transfer is taken. The request level keeps its value, so the
                                ``clk`` side sees no false request. A transfer already handed to the
                                ``clk`` side is still performed, and ``cfg_ack`` still toggles for
                                it. The ``clk`` side and every pass run on.
``cfg_rst_n`` released          A transfer whose request toggled during the reset, or toggles in the
                                first cycle after it, is taken in that first cycle.
==============================  ======================================================================

While the ``cfg_clk`` side sees both resets asserted, its request level
takes the level of ``cfg_req``, and the ``clk`` side takes the request level
as its acknowledge level, so both sides start in step with the master. The
master keeps its ``cfg_req`` level through either reset alone and through any
overlap of the two, and changes it only to request a transfer. At power-up
it holds ``cfg_req`` at 0. Under this rule the block performs no transfer
that the master did not request. A ``cfg_rst_n`` asserted within three
``cfg_clk`` cycles after the release of ``rst_n`` counts as overlapping it.
The master must have no transfer outstanding while the two resets overlap.

7 Floorplan
===========

The tile's outline follows from its first synthesis at six lanes: 40,927
cells of 5,367 um2 with scan flops, plus 12% for the clock tree and repair,
at 60% utilization, as a 3:2 rectangle of 130.032 x 87.210 um with its long
edge facing the band. All tile pins lie on that edge, on M3 and M5, with the
clock pin at its middle. North tiles are placed R0 and south tiles MX.

The die is four tiles wide with channels of 8.64 um between them and margins
of 4.32 um, 554.688 um in all. The band between the rows is 110.16 um high,
which clears the 84 um SRAMs by 12.96 um on each side, so the die is
554.688 x 295.920 um. The band's outer 4.32 um on each side has no rows: it
is kept for the wires between the tiles' pin edges and the band's logic. Macros are placed R0 or MY so that their pins, all on
one side on M4, face the logic that they serve. The edge stream, register
port and scan pins are on the west edge, the AXI4-Streams on the east edge,
and ``clk`` at the southwest corner. The columns are arranged as follows.

==========  ======================  ==============================================================
Column      Tiles                   Band contents
==========  ======================  ==============================================================
0 (west)    u_tile_0, u_tile_4      register port front end, edge intake, edge buffer, banks 0-2
1           u_tile_1, u_tile_5      radial table, feeder, banks 3-5
2           u_tile_2, u_tile_6      tensor store, node-update path, banks 6-8
3 (east)    u_tile_3, u_tile_7      AXI4-Stream input and output, banks 9-11
==========  ======================  ==============================================================

8 Clocking and power
====================

``clk`` enters at the southwest corner. The top's tree runs a trunk to the
middle of the band and a balanced distribution to the eight tile clock pins
and the band's sinks, allowing for the tiles' own insertion delay. Insertion
delay from the corner pin is at most 595 ps and skew at most 100 ps,
measured flat over both levels at every corner. The tile's budget is 200 ps
from its clock pin to its flops at SS, which leaves the top about 395 ps. On
the routed tile of run 31, with its extracted parasitics, the tree reaches
its registers 160.4 to 197.1 ps after the pin at SS, 122.5 to 150.9 ps at TT
and 101.9 to 127.8 ps at FF.

Clock gates are the kit's integrated gate behind a wrapper, with ``scan_en``
on the test enable. Each lane, register group, column port and bank adder
has its own gate, and a tile's idle state is folded into the enables of its
gates, and at least 90% of flops are gated. Lane, column-path and bank-adder
operands are held while idle.

Each tile's clock pin is driven by a tile gate of its own in the band
(``u_tile_gate_0`` to ``u_tile_gate_7``), so that the tile's tree stops while
the block idles between passes and layers. A tile's flops thus sit behind two
gates in series, the tile gate and their own gate in the tile.

The tile gate takes the place of the pin buffer of the tile branch and must
not make the tile pin later. The tree stage takes the gates' clock pins off
``clk`` before it hangs the band's sinks on the trunk, places each gate at its
tile's pin, feeds it from the group buffer and gives it the kit's
``ICGx8DC_ASAP7_75t_SL``. The leaf gates' cell swap, cloning, splitting and
padding leave the tile gates alone. On the pin's load of about 6 fF the
``ICGx8DC`` switches 3.6 to 3.9 ps sooner than the ``BUFx16f_ASAP7_75t_SL``
that it replaces at SS, TT and FF (17.3 against 21.2 ps at SS), and its larger
clock pin costs the group buffer 2 to 4 ps, so by estimate the tile pins keep
their arrival within about 1 ps and the top keeps its 395 ps. The leaf gates'
``ICGx5_ASAP7_75t_SL`` would add about 6 ps at SS and the wrapper's
``ICGx1_ASAP7_75t_R`` about 40 ps.

The enable of tile gate ``t`` is a flop at the top (``tile_clock_on[t]``),
placed beside the gate and clocked by ``clk`` without a gate. Nothing else
drives the gate's enable pin. The kit's flops have only an inverted output,
so synthesis puts one inverter between the flop and the pin. The flop's next
value is high while any of the following holds and for eight cycles after,
which a four-bit hold counter beside it counts:

* the registered core reset or the tile's column reset (column ``t mod 4``)
  is low;
* a write to WEIGHTS is in its access cycle, or ``weight_write[t]`` is high;
* a write to CONTROL with a pass code is in its access cycle, or
  ``command_valid`` is high;
* the sequencer is busy;
* the tile's ``busy`` output is high.

If edge L is the last edge that samples a term high, the enable falls at
L + 9, so L + 9 is the tile's last edge and L + 10 the first that it does not
see. Each copy of the flop and its counter is kept in synthesis, so that it
can be placed at its own gate.

Apart from the tile's ``busy``, every term is a ``clk``
register of the top or a decode of such registers, and no ``cfg_clk``
register reaches the enable. For each tile input the earliest term is one
stage ahead of that input. ``tile_clock_on`` is thus set at the edge that
first launches the input, and the tile's first edge after a closed period
samples it. A weight write, for example, is decoded in the cycle after the
synchronized request is first seen. The next edge sets ``tile_clock_on`` and
launches ``weight_write``, and the tile's first edge takes the write one
cycle later. A write to CONTROL with a pass code sets ``tile_clock_on`` at
the edge after its access cycle, together with ``command_valid``. Reads,
writes to STATUS or RADIAL_TABLE and writes to CONTROL without a pass code
reach no tile and leave the gates closed, so a host that polls STATUS does
not restart the tiles' trees.

The registered core reset sets the enable at the edge after the first that
samples the ``rst_n`` pin low, the edge at which the column reset falls, and
the tile's own reset register takes the low column reset at the next edge,
which the gate passes.
After a release first sampled at edge R, the column reset rises at R + 1 and
is the last term, so the gate stays open to R + 10, past the edge R + 2 at
which the tile's own reset register takes the release. Without that edge the
tile would stay in reset while its gate is closed and drop the first weight
write after it.

Some of the tile's own gates take their enables straight from its inputs
(``op_valid``, ``wt_write``, ``wt_index`` and ``wt_swap``), the others from
its flops. While the tile gate is closed its output is low, so every leaf
gate's latch is transparent and passes no edge. At the first edge after the
tile gate opens each leaf latch closes on the enable of that cycle, at the
edge at which the tile's flops sample their inputs, so the two gates in
series give no glitch and no stale enable. The tile's outputs hold while its
gate is closed. The gate closes only after ``busy`` has been low for eight
cycles, so ``upd_valid`` and ``res_valid`` are then low, and ``nu_ready`` is
read only in node-update passes, which keep the gate open.

The enable flop is clocked with the band's registers, 100 to 200 ps after the
gate's clock pin. The gate's setup check loses that much of the cycle and its
hold check gains it. The tile gates' test enable is ``scan_en``. In ``shift``
every tile gate passes the clock whatever ``tile_clock_on`` holds, so all 64
tile chains shift.

The block has one supply pair. A tile has M1 and M2 rails, M5 straps and a
ring on M4 and M5, with its supply pins on M5. M4 straps across the rows were
not used, because they block the vias from M2 to M5. The top has M8 and M9 meshes and M7 and M6 straps over the whole die,
an M5 mesh in the band, denser M5 straps over the SRAMs, and vias from each
layer to the next only; the core's M6 straps meet the tiles' M5 straps. The
3% static IR budget is shared as 2.5% at the top and 0.5% in a tile. In the
top's analysis each tile instance draws its own measured full-load power at
its M5 supply pins, beside the SRAMs' powers of 5 mW (256x256), 3 mW
(256x128), 2.5 mW (64x256) and 1.5 mW (128x64). An analysis in which any tile
draws no current fails, because the drop in the mesh over the tiles would
then go unmeasured.

9 Test
======

Every flop is replaced by the kit's scan flop after synthesis, and the chains
are stitched by location after global placement, one set for each clock
domain. The tile has eight chains of 702 or 703 flops, brought out through
the top as chains 0 to 63. The top's own ``clk`` flops form chains 64 to 71.
With the stream slices (section 5.4) and the tile gates' 40 enable and
counter flops (section 8) they hold about 1,260 flops each, over the planned
1,000 because the ports give the top eight ``clk`` chains, and the scan
stage allows up to 1,300 a chain. The 50 ``cfg_clk`` flops form chain 72. No
chain ends on a synchronizer's first stage. In ``shift`` the clock gates pass
the clock through their test enable, which ``scan_en`` drives.

10 RTL freeze
=============

The RTL is frozen at commit 72ea829. The testbench passes every run on it,
and its line and branch coverage is above 90% at both levels
(Coppermine-MPT verification, section 3). A later change to the RTL needs a
reason from a report, a review finding or a failing test, which its commit
message gives.

The changes made after the freeze are listed below.

=======  ==========================  =================================================================
Commit   Change                      Reason
=======  ==========================  =================================================================
4e11842  Stream slices               The top's sign-off setup report on run 30 showed
7e0f8a2  (section 5.4)               ``m_axis_tready``, with its 500 ps outside delay, reaching the
                                     enables of the tensor output's clock gates at -182.9 ps at SS,
                                     and the input handshakes also drove clock-gate enables.
e562d1d  Tile clock gates            The power-modes check on run 30 measured idle power at 16.2% of
         (section 8)                 full load against the 15% limit, 22.0 of 136.0 mW of cells, of
                                     which 19.0 mW was clock power above the leaf gates, mostly in the
                                     tiles' trees (Top global routing trial, section 20).
2cb31b3  Register port reset rule    A ``cfg_rst_n`` first sampled within two ``cfg_clk`` cycles of the
         (section 6)                 release of ``rst_n``, or asserted before an ``rst_n`` inside it,
                                     made the port perform the last transfer again, unrequested, in a
                                     directed test at the ports.
fc5e12a  Feeder read slots           A directed test at ``LANES`` = 9 gave wrong values 0, 3 and 6 of
         (section 5.2)               the neighbour's tensor in pass 4 on every run of one first atom.
eebff11  Tile gate open terms        Run 32's global-route report: the ``rst_n`` pin into the tile gates'
         (section 8)                 enable flops at -72.2 ps, five worst paths, where the registered
                                     core reset covers the same tile edges.
=======  ==========================  =================================================================

The edge intake and both tensor units now face their slices, and the tiles
are unchanged. The testbench passes every run on the changed RTL, and the
top's line and branch coverage stays above 90%.
