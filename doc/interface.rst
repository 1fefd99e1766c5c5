.. ==========================================================================
.. interface.rst  Coppermine-MPT ports, registers and protocols
.. ==========================================================================

===============================
Coppermine-MPT interface
===============================

1 Ports
=======

The ports of ``mpt_top`` are listed below by interface. Delays count from the
mean clock arrival at the port registers. Every port except the clocks is
registered inside the block.

=====================  ===========  =====  =========  ===========  ============================================
Port                   Direction    Width  Clock      Edge         Function
=====================  ===========  =====  =========  ===========  ============================================
clk                    in           1                 southwest    core clock, 1.0 GHz
rst_n                  in           1      clk        west         core reset, synchronous, active low
cfg_clk                in           1                 west         register port clock, 100 MHz
cfg_rst_n              in           1      cfg_clk    west         register port reset, synchronous, active low
edge_valid             in           1      clk        west         edge record valid
edge_ready             out          1      clk        west         edge record taken
edge_data              in           64     clk        west         edge record
cfg_req                in           1      cfg_clk    west         request toggle
cfg_ack                out          1      cfg_clk    west         acknowledge toggle
cfg_write              in           1      cfg_clk    west         1 for a write
cfg_addr               in           12     cfg_clk    west         word address
cfg_wdata              in           32     cfg_clk    west         write data
cfg_rdata              out          32     cfg_clk    west         read data
s_axis_tvalid          in           1      clk        east         tensor input valid
s_axis_tready          out          1      clk        east         tensor input ready
s_axis_tdata           in           128    clk        east         eight channels of one value
s_axis_tlast           in           1      clk        east         last beat of a load
m_axis_tvalid          out          1      clk        east         tensor output valid
m_axis_tready          in           1      clk        east         tensor output ready
m_axis_tdata           out          128    clk        east         eight channels of one value
m_axis_tlast           out          1      clk        east         last beat of a store
scan_en                in           1      clk        west         scan shift enable, 0 in function
scan_in                in           73     clk        west         scan chain inputs
scan_out               out          73     clk        west         scan chain outputs
=====================  ===========  =====  =========  ===========  ============================================

The external delays are 400 ps on the edge stream, 500 ps on both
AXI4-Streams and ``rst_n``, and 4.5 ns on the register port and
``cfg_rst_n``. Scan chain ``8t + k`` (``t`` of 0 to 7, ``k`` of 0 to 7) is chain
``k`` of ``u_tile_t``, chains 64 to 71 are the top's own ``clk`` chains and
chain 72 is the ``cfg_clk`` chain. In function ``scan_en`` is 0 and
``scan_out`` is not used.

2 Streams
=========

Each stream passes through a register slice of two entries (*Coppermine-MPT
specification*, section 5.4), so every stream input lands in a register and
every stream output is driven by one. The latency added by each slice is
listed below. Every slice keeps the full rate of one transfer a cycle.

==============  ========================  ==================================  =============
Stream          From                      To                                  Added latency
==============  ========================  ==================================  =============
Edge stream     record taken at the port  record register of the edge intake  1 cycle
Tensor input    beat taken at the port    tensor store write                  1 cycle
Tensor output   tensor store read         beat offered on ``m_axis_tvalid``   1 cycle
==============  ========================  ==================================  =============

2.1 Edge stream
---------------

A record is taken in a cycle in which ``edge_valid`` and ``edge_ready`` are
both high. ``edge_ready`` is high only during pass 2, from its first cycle
until the record that ends the domain has been taken, and only while the
edge slice has room. It is low during and after ``rst_n``. Record fields and
framing are given in the specification (section 3.2).

2.2 Tensor input and output
---------------------------

Both follow AXI4-Stream. ``s_axis_tready`` is high only during pass 1, from
its first cycle until beat 575 has been taken, and ``m_axis_tvalid`` only
during pass 7. Beat order is given in the specification (section 5.4). Once
``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged, until the beat is taken. Pass 7 ends, and BUSY
clears, only after beat 575 has been taken at the port. Starvation on
``s_axis`` and back-pressure on ``m_axis`` stall the pass and lose nothing.

3 Register port
===============

3.1 Protocol
------------

The port uses a two-phase request and acknowledge. The master starts a
transfer by toggling ``cfg_req``, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` valid in the same ``cfg_clk`` cycle. It holds them until
``cfg_ack`` has toggled to the level of ``cfg_req``, which ends the transfer.
For a read, ``cfg_rdata`` is valid from the toggle of ``cfg_ack`` until the
master toggles ``cfg_req`` again. While the core is out of
reset, ``cfg_ack`` toggles three ``cfg_clk`` cycles after the cycle that takes
the request, so a master can start a transfer every four cycles and load a
channel group's 96 weight words in under 4 us. All registers are
32 bits wide and addressed by word.

3.2 Register map
----------------

The registers are listed below. Writes to addresses not listed are ignored
and reads of them return zero.

================  =============  ======  =============================================================
Address           Name           Access  Function
================  =============  ======  =============================================================
0x000             CONTROL        W       bits 2:0 start a pass (section 3.3), bit 8 sets WEIGHTS_READY
0x001             STATUS         R, W1C  pass state and sticky errors (section 3.4)
0x002             EDGE_COUNT     R       edges stored by the last pass 2 (0 to 1,024)
0x003             PASS_CYCLES    R       ``clk`` cycles of the last message pass, from its first edge
                                         read to its last bank update. Counting starts when the feeder
                                         launches the first edge; in pass 2 that waits until the next
                                         record, or the end record, has arrived. A pass with no edge
                                         leaves 0.
0x200 to 0x3FF    RADIAL_TABLE   W       entry ``idx`` word ``b`` at ``0x200 + 8*idx + b``: bits 15:0
                                         ``value_b``, bits 31:16 ``slope_b``
0x400 to 0x45F    WEIGHTS        W       channel ``c`` word ``w`` at ``0x400 + 12*c + w``: bits 15:0
                                         ``W[2w]``, bits 31:16 ``W[2w+1]``, into the inactive set
================  =============  ======  =============================================================

RADIAL_TABLE words 0 to 6 of an entry are held in staging registers, and
word 7 writes the whole entry to the radial table. Words may be written in
any order, but only word 7 commits the entry, with the staging registers as
they stand. One set of staging registers serves every entry. A RADIAL_TABLE
write during a message pass is dropped and sets TABLE_ERROR, because the
feeder owns the table's port then. A write while a message pass waits for
WEIGHTS_READY or is held by the sweep is dropped with TABLE_ERROR as well. WEIGHTS writes
are taken at any time and always go to the inactive set. A read of CONTROL,
RADIAL_TABLE or WEIGHTS returns zero.

3.3 Commands
------------

A write to CONTROL with bits 2:0 of 1 to 7 starts the pass of that code
(*Coppermine-MPT specification*, section 3.1) when the block is idle. A
command written while a pass runs is ignored and sets CMD_ERROR. Bit 8 sets
WEIGHTS_READY at any time and does not start a pass, so a write of 0x100
never sets CMD_ERROR. In one write, bit 8 acts before the pass code, so a
message pass started by that write takes the flag. A message pass waits for WEIGHTS_READY before its
first edge, swaps the weight sets and clears the flag.

3.4 STATUS
----------

The STATUS bits are listed below. Writing 1 to a sticky bit clears it.
Writes to bits 0, 1 and 6 are ignored, and bits 31:7 read as 0.

=====  ===============  =========================================================
Bit    Name             Meaning
=====  ===============  =========================================================
0      BUSY             a pass is held by the sweep, running or waiting for WEIGHTS_READY
1      WEIGHTS_READY    the inactive weight set is complete
2      OVERFLOW         sticky: an edge past the 1,024th was dropped
3      CMD_ERROR        sticky: a command arrived while a pass ran
4      TABLE_ERROR      sticky: a RADIAL_TABLE write arrived during a message pass
5      TLAST_ERROR      sticky: ``s_axis_tlast`` was out of place in a load
6      SWEEP            the bank sweep after reset is running
=====  ===============  =========================================================

4 Shared resources
==================

The outcome where requests meet on one resource is given below.

============================================  ====================================================================
Case                                          Outcome
============================================  ====================================================================
Two tiles of a column update one bank         granted alternately; each tile's own updates keep their order
Consecutive updates of one bank word          the second adds to the first's result (forwarding)
Register write during a pass                  CONTROL: bit 8 taken, a pass code ignored with CMD_ERROR.
                                              RADIAL_TABLE during a message pass: dropped with TABLE_ERROR.
                                              WEIGHTS: taken into the inactive set.
Weight write against a weight swap            the swap takes effect first; the write goes to the new inactive set
Neighbour tensor read against a write         never both: only passes 1 and 6 write the tensor store, and no
                                              other pass runs with them
Node-update write against its read            an atom's results are written after its own tensor is read
Edge buffer write against a replay            never both: only pass 2 writes it
Command during the bank sweep                 held, then started when the sweep ends; a second command while one
                                              is held is ignored with CMD_ERROR
============================================  ====================================================================

5 Tile ports
============

The tile's ports are listed below. They serve integration only. Every port
is on ``clk``. Tensor and sum buses use the layout of the specification
(section 2.3).

=============  =========  =====  ================================================================
Port           Direction  Width  Function
=============  =========  =====  ================================================================
clk            in         1      core clock
rst_n          in         1      core reset
scan_en        in         1      scan shift enable
scan_in        in         8      scan chain inputs
scan_out       out        8      scan chain outputs
op_valid       in         1      an edge's operands are valid this cycle
op_kind        in         2      0 embedding, 1 interaction
op_last        in         1      the last edge of the pass
op_first       in         6      first atom i
op_second      in         6      second atom j
op_basis       in         128    basis value b in bits 16b+15:16b
op_tensor_a    in         144    ``E`` (embedding) or this channel's ``X_j`` (interaction)
op_tensor_b    in         144    this channel's ``X_i`` (interaction), else zero
nu_valid       in         1      node-update operands are valid this cycle
nu_ready       out        1      the tile takes node-update operands this cycle
nu_embedding   in         1      1 for pass 5 (``Y = M``), 0 for pass 6
nu_atom        in         6      atom of the operands
nu_sum         in         180    this tile's nine sums of the atom
nu_tensor      in         144    this channel's tensor of the atom (pass 6)
wt_write       in         1      write ``wt_data`` into the inactive set
wt_index       in         4      word ``w`` of 0 to 11
wt_data        in         32     ``W[2w]`` in bits 15:0, ``W[2w+1]`` in bits 31:16
wt_swap        in         1      swap the weight sets
upd_valid      out        1      a bank update is offered
upd_ready      in         1      the column path takes the update this cycle
upd_atom       out        6      atom of the update
upd_sum        out        180    nine values to add
res_valid      out        1      node-update results are valid this cycle
res_atom       out        6      atom of the results
res_tensor     out        144    nine results
busy           out        1      edges, updates or node-update work are still in the tile
=============  =========  =====  ================================================================

``op_tensor_b`` and ``nu_tensor`` are driven by the same column register.
The top never asserts ``op_valid`` more often than the interval of the pass
(specification, section 4.1), and never asserts ``nu_valid`` while
``nu_ready`` is low. A message pass ends when every tile has taken its last
edge, ``busy`` is low in every tile, and the column paths have written the
last update.
