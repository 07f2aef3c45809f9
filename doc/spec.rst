Sardonyx-ARE specification
==========================

Sardonyx-ARE is the sparse allreduce merge engine of the SmartNIC. It merges eight peers' index-sorted gradient
lists into one summed, index-sorted list at up to four entries a cycle. Each peer's chunks land in that peer's pair
of SRAMs, eight leaf readers feed a three-level tree of merge nodes, a combine stage adds equal indices, and a
formatter sends the result one 256-index window at a time, dense or sparse. It is one flat ASAP7 block closed at
1.0625 GHz. What is seen at the ports and registers is specified in the Sardonyx-ARE interface document, and this
document gives the design behind it.

Data flow
---------

.. code-block:: text

   rx pins -> rx_ingress -> run_writer -> 16 leaf SRAMs -> 8 leaf_reader
                 ^ credits                                      |
                 +------------- buffer free --------------------+
                                                                v
             4 L1 merge_node (1 entry) -> 4 merge_fifo -> 2 L2 merge_node (2 entries)
             -> 2 merge_fifo -> root merge_node (4 entries) -> combine -> formatter
             -> 2 window SRAMs -> formatter -> tx pins

Inside the tree every entry carries a 33-bit key, ``{end, index}``, and a 32-bit value. The ``end`` bit is set only
on end-of-list markers and padding, so every real index, 0xFFFFFFFF included, sorts below a marker. A tree entry is
therefore 65 bits: ``{end, index[31:0], value[31:0]}``.

Units
-----

Every unit runs on ``clk`` with a synchronous active-low reset ``rst_n`` from the core reset synchronizer, except
``mgmt_port`` and the register side of the crossing, which run on ``mgmt_clk``. The table gives the interfaces
between units. Between the tree, combine and formatter the flow control is valid/room: the consumer drives ``room``
from a register, and the producer may assert ``valid`` in a cycle only when ``room`` is high in that cycle, so the
consumer must be able to take a transfer in every cycle in which it showed ``room``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``rx_ingress``
     - ``rx_*`` pins, ``credit_return[7:0]`` (one pulse a freed buffer), ``start_credits`` (level, configuration has
       landed after the core reset)
     - ``rx_credit`` pins, ``beat_valid``, ``beat_peer[2:0]``, ``beat_count[2:0]``, ``beat_last``, ``beat_eol``,
       ``beat_data[255:0]``, error pulses ``error_credit``, ``error_length``, ``error_order``, ``error_format``,
       ``accepted[2:0]`` (entries stored this cycle), ``busy``
   * - ``run_writer``
     - the ``beat_*`` stream
     - per channel c (peers 2c and 2c+1): ``write_address[c]``, ``write_data[c]``, and ``write_enable[2p+b]`` for
       each leaf SRAM. Per peer: ``chunk_valid[p]``, ``chunk_buffer[p]`` and ``chunk_row[p]`` (the chunk's first
       row), ``chunk_count[p][8:0]``, ``chunk_eol[p]``, ``write_active``. ``busy``
   * - ``leaf_reader`` (8)
     - the peer's ``chunk_*``, ``write_active[1:0]`` (the writer is writing that SRAM in this cycle, one bit a
       macro), ``read_data0``, ``read_data1``, ``leaf_pop``
     - ``read_enable[1:0]``, ``read_address[5:0]``, ``buffer_free``, ``leaf_valid``, ``leaf_entry[64:0]``, ``busy``
   * - ``merge_tree``
     - ``leaf_valid[7:0]``, ``leaf_entry[8][64:0]``, ``root_room``
     - ``leaf_pop[7:0]``, ``root_valid``, ``root_tuple[ROOT_WIDTH][64:0]``, ``busy``
   * - ``combine``
     - ``root_valid``, ``root_tuple``, ``out_room``
     - ``root_room``, ``out_valid``, ``out_count[2:0]``, ``out_entries[ROOT_WIDTH][63:0]``, ``out_step_end``,
       ``busy``. In the ECO revision the entries leave on ``out_clamped[ROOT_WIDTH][63:0]`` in place of
       ``out_entries``, and ``error_overflow`` is added (see Late change)
   * - ``formatter``
     - the combine's ``out_*``, ``threshold[8:0]``, window SRAM read data, ``tx_ready`` pin
     - ``out_room``, window SRAM ports, ``tx_*`` pins, ``step_done``, ``dense_done``, ``sparse_done[2:0]``,
       ``busy``
   * - ``core_registers``
     - the crossing's request, error pulses, ``accepted``, ``step_done``, ``dense_done``, ``sparse_done``, ``idle``
     - the crossing's answer, ``threshold[8:0]``, ``start_credits``
   * - ``mgmt_port``
     - ``mgmt_*`` pins, ``core_in_reset`` (synchronized to ``mgmt_clk``), the crossing's answer
     - ``mgmt_ack``, ``mgmt_rdata``, the crossing's request

A leaf reader's SRAM port and the run writer's meet in the ``sram_64x256`` wrapper, which has a write port and a read
port in front of the single-port macro. The wrapper gives the write port priority. The leaf reader holds its read
for one cycle whenever the run writer is writing the same macro, so the two never meet, and an assertion in the top
flags a collision.

Ingress
~~~~~~~

``rx_ingress`` registers the beat at the pins and checks it in the next stages. It keeps, for each peer, the credits
that the sender holds (0 to 2), whether a chunk is open, the open chunk's entry count and the last accepted index of
the peer's list in this step. A beat that starts a chunk takes one credit, and a beat that finds no credit is dropped
and flagged. The order check compares each lane with the previous lanes of the beat and with the peer's last index,
all in parallel, and a failing lane is replaced by a copy of the running maximum with value zero. The credit returns
from the leaf readers are counted back in and sent out on ``rx_credit`` from a register at the pins.

``run_writer`` treats each peer's two SRAMs as one ring of 128 rows, with ring row r in SRAM r mod 2 at address
r/2, and packs the peer's chunks back to back, each starting on the row after the previous chunk's last. It sends
each beat east or west along the north band through one register stage above each channel, into that channel's
write register, which writes one row of one of the channel's four SRAMs. At ``beat_last`` it hands the chunk to the
leaf reader with its first row, entry count and ``eol`` flag, in the same cycle as the chunk's last row write, and
the leaf reader reads no earlier than the next cycle. The row is written at the sixth clock edge after the beat is on
the pins.

The first design gave each chunk a whole SRAM. A short end-of-list chunk then held a 256-entry buffer, so at step
ends every peer's two buffers were full and the root stalled for up to 530 cycles, and the workload ran at 3.3
entries a cycle. Packed chunks in a ring, with rows alternating between the two macros so that the writer and the
reader seldom want the same macro, brought it to 3.88.

Leaf readers
~~~~~~~~~~~~

A leaf reader keeps up to three landed chunks in a queue and reads their rows in order into two row registers, each
behind its own clock gate, and offers one entry a cycle from an output register that already holds the next entry
when the node pops. It returns a credit (``buffer_free``) when 64 ring rows are free beyond the 64 that each outstanding
credit already promises, and when the queued chunks plus the outstanding credits stay below the queue's three
entries. Empty chunks take no rows, so the second condition is what bounds a peer that sends empty lists while its
L1 sibling lags. A peer never holds more than two credits.
After the last entry of a chunk with ``eol`` it offers one end marker and then moves on to the next step. A
zero-entry chunk takes no rows.

Merge tree
~~~~~~~~~~

A ``merge_node`` of width W holds two head tuples, A and B, each W entries sorted by key. It fires when both heads
are valid and its output register is free or being taken. Firing outputs the lower W entries of the merge of A and
B. The head whose last key is smaller reloads from its input, with ties going to A (the lower-numbered input), and
the other head takes the upper W entries of the merge. The kept head therefore always holds the larger last key, and
the next decision compares only the new tuple's last key with it. If the reload input has no tuple ready, that head
goes empty and the node waits.

The merge is computed by rank rather than by a bitonic network. Each entry's place in the merged tuple is its own
lane plus the number of entries on the other side that sort ahead of it, so all W x W compares run in parallel and the
merged tuple is one level of selects. At the root this is 13 cells deep against 27 for three compare-exchange stages,
which did not fit the 941 ps loop. A node of width one needs no head registers, since the entry that it keeps is the
one its own input still shows, so the L1 nodes merge straight from the leaf readers' output registers.

An end marker is the entry ``{end = 1, index = 0xFFFFFFFF, value = 0}``, used both for padding and for the tuple that
ends a step. Each side of a node has a finished flag, set when it loads a tuple whose first lane is an end marker, and
a finished side never reloads. When both heads hold only end markers but one side has not yet taken its all-end
tuple, the node fires without output. When both sides are finished, it outputs one tuple of end markers, reloads both
heads and starts on the next step. Equal indices from different peers may leave the tree in either order, since the
combine's sums do not depend on it.

Within one step, the stream between two levels is a sequence of tuples sorted by key, in which only the last data
tuple may carry end markers in its upper lanes as padding, followed by exactly one tuple of end markers. Each
``merge_fifo`` stores its child's W-entry tuples, one row a tuple, each row behind its own clock gate, and hands two
consecutive rows to its parent as one 2W-entry tuple. An all-end child tuple that arrives with a half-filled group
closes the group with end markers and writes an all-end group in the same cycle, so entries of two steps never share
a tuple. The FIFO stands at its parent's input and its next tuple is read from its row through a mux steered by a
registered pointer. Its room flag is registered and keeps one group spare for a closing all-end group, and its count
and room are computed ahead for both pop outcomes.

The FIFO depths are 24 entries at the L1 outputs and 48 at the L2 outputs. The tree's cycle model (model/) gave a
mean of 3.87 and a worst seed of 3.815 entries a cycle on random lists at these depths, and the RTL of the tree fed by
ideal leaves measured 3.874 to 3.918 over ten seeds and 4.000 on evenly interleaved lists. Depths of 32 and 64 gave
3.904 to 3.942 in the RTL for about 4,200 more flops, which the measured margin does not need.

The two one-cycle loops of the tree are the node decision (compare the two last keys, pop one input, present its
next tuple) and the merge data path (the merged upper half back into a head register).

Leaf-to-root latency
~~~~~~~~~~~~~~~~~~~~

The first root tuple after idle, with every leaf starting in the same cycle, is loaded into the root output register
nine clock edges after the leaf SRAM read, so ``root_valid`` is high ten cycles after the cycle of the read. The
budget counts from the cycle in which the read is issued. A read held for a cycle by a write to the same macro
starts the count one cycle later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Leaf SRAM read issued
   * - 1
     - Read data out of the macro, taken by the leaf output register
   * - 2
     - L1 nodes compare the two leaf output registers and fire
   * - 3
     - Second L1 entry, written to the L1 FIFO
   * - 4
     - Third L1 entry completes a two-entry tuple, which passes through the empty FIFO into the L2 heads
   * - 5
     - L2 fires, its reload tuple is not complete yet
   * - 6
     - L2 reload head loads
   * - 7
     - L2 fires again
   * - 8
     - Second L2 tuple completes the root's four-entry tuple, root heads load
   * - 9
     - Root fires, its output register loads at the end of the cycle
   * - 10
     - ``root_valid`` high

Combine
~~~~~~~

The combine takes root tuples, adds entries with equal indices across lanes and across consecutive tuples, and
compacts the survivors to the low lanes. It is four stages with a common stall and a skid register, and
``root_room`` is high while the skid register is empty. The last distinct index of a tuple is held in a carry
register until the next tuple shows whether it continues. The equality of the next tuple's first index with the
carry's index is computed one stage ahead, so that the loop holds only the 32-bit add and the select. The loop must
close with at least 60 ps of slack at the slow corner, because the late change widens the add to 35 bits. Zero sums
are kept. A tuple that leaves nothing to send makes no transfer, except at a step's end. The end-marker tuple
flushes the carry and sets ``out_step_end``, with ``out_count`` zero if nothing is pending.

This is release 1.0's combine, whose sums wrap modulo 2^32. The ECO revision's saturating combine is described
under Late change.

Formatter
~~~~~~~~~

The formatter uses the two window SRAMs as one ring of 128 rows, with even rows in ``u_window_sram_0`` and odd rows
in ``u_window_sram_1``. An arrival register and a four-row queue take the combine's survivors, which are written
compacted, four to a row, across window boundaries, with the partial row in a tail register. At the end of a step
the partial row is written padded, so the next step starts on a row boundary. When the read side wants the macro
that a row is waiting for, the write waits a cycle, and when the read side is idle and two rows wait, both macros
are written in the same cycle.

The write side counts each window's fill and, when the window closes (at the next window's first entry or the step's
end), pushes a decision into a 32-entry queue: the dense flag, whether the window is the step's last, an empty-step
marker, and the ring position of the window's last entry. A window uses the threshold that was latched when it
opened, and one that opens and closes within one transfer uses the current value. The write side keeps its own copy
of the core's threshold, a cycle behind it, since the core's copy lies with the register logic across the die. Up to ``ROOT_WIDTH`` + 1
decisions are pushed a cycle, so windows of one or two survivors still run at full rate.

The read side reads a row only when it is written and all its entries belong to closed windows. It reads one row a
cycle into an entry queue and tags each entry with its window's decision. The beat builder sees one row plus the
first lane of the next and builds one beat a cycle: a dense beat from the entries that share index bits 31 to 3 with
the head entry (a group also ends at an index ending in binary 111), or a sparse beat from up to four entries of
sparse windows of the same step. An empty step's marker becomes one beat with ``tx_count`` zero and ``tx_end``.

The egress stage holds the pin registers and one skid register. ``tx_ready`` drives only the pin registers' clock
gate enable and the skid occupancy, and the builder sees the registered skid flag as room, so ``tx_ready`` never
reaches the read side in the cycle it arrives. ``step_done``, ``dense_done`` and ``sparse_done`` are registered one
cycle after the transfer.

A full window of 256 survivors takes 64 rows, and the ring holds two. Windows of 256 and 4 survivors alternating
drain without stalling the input. The builder sends one beat a cycle, so a dense window just above the threshold
(129 to 160 survivors) drains at 3.55 to 3.9 entries a cycle in the formatter's unit bench, and 4.0 from 192
survivors up.

Size
----

The first synthesis of the whole block (flow synthesis at the slow corner, run 1 in the run records) gave 105,366
cells, 28,387 of them flops, and 15,140 um2 of standard cells beside 28,010 um2 of macros. About 9,000 of the cells
are buffers and 7,800 are inverters. The architecture's estimate was 58,600, and the requirement asks for about
50,000.

``ROOT_WIDTH`` is set to 4. At 2 the tree alone shrinks from about 36,000 cells to 28,000, which would bring the
block to roughly 95,000, still far from 50,000, while the root rate would fall to two entries a cycle and miss the
throughput goals of 3.8 and 3.95 entries a cycle. A width of 3 gives node widths of 1, 1 and 3 and also delivers two
entries a cycle. No width within the accepted range reaches the planned size, so the planned size is corrected here
to about 105,000 synthesized cells, and the FIFO depths stay set for throughput.

The requirement's 50,000 cells is an estimate, and the limits hold the synthesized cells to one and a half times a
planned size of 100,000. The frozen RTL synthesized to 108,532 cells, and with the leaf readers' copies of the drain
selects (design review F5) to 109,377. Placement, the clock tree and repair add cells that synthesis does not count.
Run 10 had 125,674 cells at global routing: 70,255 logic cells, 29,053 registers and clock gates, 11,529 hold
buffers, 10,206 repair and port buffers, 4,580 clock buffers and 51 tie cells, with taps and SRAMs not counted.

The excess over the estimate lies mostly in units that the estimate priced at one clock gate per storage group but
that hold wide data in several pipeline registers with hold multiplexers: the leaf readers (about 2,500 cells each,
against 1,200), the ingress (5,000 against 800), the combine (8,100 against 5,000) and the formatter (21,800
against 6,500, of which the beat builder is 7,600).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
   * - ``u_leaf_sram_p{0..7}_b{0,1}``
     - Peer p's 128-row ring, even ring rows in b0 and odd rows in b1. Chunks are packed back to back, four entries a
       row, entry 4r+e of a chunk in bits 64e+63 to 64e of its row r
   * - ``u_window_sram_{0,1}``
     - The formatter's ring, even and odd rows

All 18 are ``fakeram7_64x256`` (64 words of 256 bits, one read-write port) behind ``sram_64x256``. The macro's
Liberty view is typical-only, so every figure that rests on it is an estimate. The project keeps its own
behavioural model of the macro for simulation.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - 941.18 ps
     - 10 ns
     - 28 / 8 ps
   * - ``mgmt_clk``
     - 4.0 ns
     - 10 ns
     - 120 / 8 ps

The two clocks are asynchronous. They meet at one four-phase handshake between ``mgmt_port`` and
``core_registers``. The register side holds a request (kind, register, write data) and raises a request level, the
core side samples it through a two-flop synchronizer, performs the access, holds the answer and raises an
acknowledge level, which returns through another two-flop synchronizer. Each side returns its level to zero only
after it has seen the other side's level, and a reset of either side alone drops that side's level, so the other
side finishes or abandons the transfer. The register side also synchronizes ``rst_n`` through a reset synchronizer of
its own, so it sees a core reset at once and completes waiting accesses without the core.

Every flop has a synchronous reset or none, except the reset synchronizers, whose flops assert asynchronously and
are the only flops left out of scan. There are three at the west end (core, register port, and the register port's
copy of the core reset) and one beside each core unit, fed by the core synchronizer's output. The unit stages retime
the strip-long reset net, and because they assert asynchronously every unit is in reset from the first clock edge,
so its assertions hold from a random start.

Resets
~~~~~~

The minimum lengths in the Sardonyx-ARE interface document, Resets, follow from what each reset must clear.

The core reset must reach the register side, whose reset synchronizer asserts at once but needs the reset held
through at least two ``mgmt_clk`` edges so that an access in flight is abandoned and its acknowledge level is seen
low (two more edges). That gives four ``mgmt_clk`` cycles. On the core side, the reset synchronizer needs two
``clk`` edges and the reset distribution stage one more, and every synchronous reset then needs one edge, so five
``clk`` cycles would do. Sixteen gives margin for the two-flop request synchronizer to settle. At the nominal clocks
the four ``mgmt_clk`` cycles (16 ns) bind.

The register port reset must drop the request level and let the core side see it low through its two-flop
synchronizer and drop its acknowledge, which the register side must see low before its first request after the
reset. That takes two ``clk`` cycles for the core side and two ``mgmt_clk`` cycles for the return, so four
``mgmt_clk`` cycles and sixteen ``clk`` cycles bound it.

After the core reset ends, the register side sends the whole configuration (one access), and the core returns its
initial credits only after that access has landed. After the register port reset ends, it sends the configuration
again, and the core takes the new value without returning credits.

Floorplan
---------

The outline is a 4:1 strip, with the receive packet processor along the north edge, the transmit packet builder
along the south edge, and the register port, clocks, resets and scan at the west end. The core was sized so that
cells and macros fill 52% of it at the floorplan, and the outline is frozen with the RTL. The frozen RTL synthesizes
to 17,632 um2 of cells (scan flops at their own size, synthesis buffers left out) beside 28,010 um2 of macros, which
at 52% and 4:1 gives a core of 592.542 x 148.230 um on the row and site grid (51.96%) and a die of 593.622 x 149.310 um
with a 0.54 um margin. The die area is 88,633.7 um2 (``die_area_um2``). ``FLOORPLAN_CORE_SIZE`` in the flow settings
holds the core size from here on, so a later netlist changes the utilization and never the outline. The pin order
given to both neighbors is in the pin order page, which ``make pin-order-check`` holds to the layout.

.. code-block:: text

    north: rx_* and rx_credit pins over the center column
   +----+-----------------------------------------------------------------+
   |    | north band, about 55 um: ingress, run writer band stages, tree  |
   |west|-----+---+-----+-----+---+-----+-----------+-----+---+-----+---+-|
   |end |p0   |c0 |p1   |p2   |c1 |p3   |W0  fmt  W1|p4   |c2 |p5   |p6 ...|
   |    |MY   |   |R0   |MY   |   |R0   |MY      R0 |MY   |   |R0   |MY    |
   +----+-----+---+-----+-----+---+-----+-----------+-----+---+-----+------+
    south: tx_* pins under the formatter channel

Each peer's two SRAMs stand in one stack, flush with the south edge, 0.96 um apart (20 M4 tracks), so the stack is
94.56 um tall. The upper SRAM's lowest pin (``rd_out[0]``) lies 48 nm above its edge, and with the two SRAMs abutting
the router left an M4 spacing marker there in every stack (run 8). The macro pins are all on the LEF's
left edge on M4, so a stack west of its channel is mirrored (MY) and one east of it is not (R0), and both open into a
28 um channel that holds those two peers' write registers, leaf readers and L1 node. The two window SRAMs face the
formatter channel (115.9 um) in the center column, with the combine and the root above it. The west end is 36 um
wide. Macros keep 2 um keep-outs.

Pins are on M5 and M7, which are vertical, so every pin is on a long edge: ingress and credits on the north edge over
the center column (225.7 to 408.1 um), egress on the south edge under the formatter channel (258.9 to 374.8 um), and
the register port, clocks, resets and scan ports on the north and south edges within the west end (design review
R10). Signals route on M2 to M7.

Power grid
~~~~~~~~~~

The grid is M1 and M2 follow-pins, M7 straps over stacked vias from the rails, an M8 mesh and M9 straps, with each
macro's M4 supply pins joined to the M7 straps over the macro. Each via joins two straps of one net in one grid, so no
stack passes through a strap of the other net. Two earlier grids failed sign-off: with an M8 mesh in a grid of its own,
the rails' VDD stacks to M9 landed inside VSS M8 straps (a VDD to VSS short on M8 in run 5's routing and LVS checks);
without it, the stacks from the 18 nm rails up to M9 left M8 pieces under the 40 nm minimum length and V8 cuts off
their fixed sizes (M8.L.1, V8.W.1, V8.S.1-2 in run 5's drc check). The rails' stacks now end on M7, and the cut
pitches of the strap vias keep V6, V7 and V8 spacing (45, 45 and 57 nm). The block's supply pins are its M9 straps.
The strap pitch is derived for 3% drop at 160 mW (design review R11): 160 mW at 0.7 V is 229 mA, and 3% is 21 mV a
rail. M9 straps of 1.6 um over the 149 um height, fed from both long edges, allow a pitch of at most 7.83 um, and
7.56 um is taken, which gives an estimated 13.5 mV in the straps. The M8 mesh has the same width and pitch. The M7
straps are 0.288 um wide at one and a half times that pitch (11.34 um), since M7 also carries signals, and the rail
stacks are one cut wide, which keeps the vertical signal layers' tracks.

Run 8's grid had its M7 straps at twice the pitch and measured 8.35% (VDD) and 7.09% (VSS) in sign-off at 180 mW,
at BUFx24 clock buffers in the leaf channels. The rails stop at the macro keep-outs, and where the last M7 strap of a
net fell inside a keep-out, a channel's rail ran up to 14 um past its last stack. Of the worst drop, 83% lay in the
rails and 14% in the stacks. Each rail end now has a VDD and VSS strap pair of its own, just inside the channel. On
run 8's placement, with sign-off's power per instance scaled to 200 mW and the supplies on the M9 pins as in
sign-off, OpenROAD's analysis gives 1.70% (VDD) and 1.85% (VSS) for this grid. It reproduced sign-off's figures for
run 8's grid to 0.003 mV. A new placement moves the clock buffers, so the figure is an estimate until sign-off has
measured the new layout.

Clocking
~~~~~~~~

``clk`` enters at the west end of the north edge. A chain of ``BUFx16f`` trunk buffers runs east along the middle of
the north band, with a tap buffer above each of the five channels (the four leaf channels and the formatter channel)
hanging on it. Every register and clock gate takes the tap nearest in x, and the tree builder grows a local tree
under each tap. The RTL's clock gates (172 on ``clk``, one on ``mgmt_clk``) are ``ICGx1``, which would drive their 65
to 256 registers through a deep local tree, so the flow swaps them to ``ICGx4`` before the tree. The 18 SRAM clock
pins are taken off the net before the tree and hung afterwards two levels up the branch of their nearest ungated
register, so that each SRAM is clocked ahead of the registers around it and its 50 ps input hold is paid mostly by
skew. ``mgmt_clk`` has the builder's own small tree in the west end. The tree's wires are estimated on M5. The
local trees are built from ``BUFx8`` leaves under ``BUFx12f`` buffers. Left without a buffer list, the builder took
``BUFx24`` for every clock buffer (run 8), whose current at rail ends in the leaf channels set the worst static drop;
rebuilt from run 8's placement, the smaller buffers drew 17.1 mW in the clock tree instead of 25.5 mW, with half
the largest buffer's current and 143 ps less latency. Trials on
the run 3 placement at the slow corner, before repair (late arrivals, placement parasitics), chose this structure:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival (ps)
     - Spread (ps)
     - Setup before repair (ps)
   * - Builder's own tree, ``ICGx1``
     - 580 to 870
     - 290
     - -203
   * - Builder's own tree, ``ICGx4``
     - 576 to 836
     - 260
     - -257
   * - Trunk and taps, ``ICGx1``
     - 801 to 1,055
     - 254
     - -204
   * - Trunk and taps, ``ICGx4`` (built)
     - 743 to 855
     - 113
     - -122

In the first and third trials an SRAM could still be hung on a gated branch, which later trials ruled out, so their
SRAM figures are not comparable. The trunk costs insertion delay (a mean of 772 ps against 642 ps) and buys half the
spread. The taps are separate nets of the builder, which balances within each tap, not across them. On the built
tree the gated registers arrive between 743 and 796 ps and the free ones between 748 and 855 ps, while the clock
gates arrive 583 to 693 ps, so a gate's enable path has about 130 ps less time than a register's. After the tree the
constraints are read again with the tree built, and repair runs at the slow and fast corners.

The port budgets count from the mean clock arrival over all the block's registers, midway between the early and late
arrival (723 ps for ``clk`` on the built tree). The port registers all stand near the center column (ingress and
credits under the north pins, egress above the south pins) and arrive late at 750 to 810 ps. The insertion delay
does not shorten the 375 ps and 420 ps budgets, but the derates on the shared part of the tree and the distance of
the port registers from the mean cost up to about 80 ps at the ports. Inputs then need hold buffers, since their
minimum delay counts from the reference register's early arrival. The SmartNIC top must clock the neighbors'
registers at the block's mean register arrival, which the timing model gives.

Scan
~~~~

The scan ports stand in the RTL, with ``scan_out`` tied low. The flow swaps every flop except the reset synchronizers
to ``SDFHx*`` and stitches 16 chains by placement, chains 0 to 14 on ``clk`` and chain 15 on ``mgmt_clk``. Once the
clock tree is built the chains are stitched again, with each leaf's registers together on one chain and the leaves
in order along the chain's band, since neighbors on different leaves need hold buffers for shift. On the run 3
placement that took the endpoints with negative hold slack before repair from 10,057 to 1,498. No chain mixes clocks or ends
on a synchronizer stage. Each clock gate has its SE pin tied to ``scan_en``.

Timing closure
~~~~~~~~~~~~~~

Setup is repaired after placement, setup and hold at the slow and fast corners once the tree is built, and again
on the global routing's parasitics, with a hold margin of 15 ps from the tree on and a setup margin of 20 ps at the
tree and 30 ps at global routing, which covers all but one in twenty of the routed endpoints' losses against global
routing's estimate (run 11). In the
flow's own constraint mode every data port's minimum input and output delay lies 25 ps under the interface's, so
port paths get 25 ps more hold margin than the rest, since routing moved their hold by up to about 40 ps (run 10).
Each scan chain's head is a register clocked up to 10 ps before the mean register arrival and its tail one clocked
up to 10 ps after it, since both are port registers and routing moves their arrivals by up to about 30 ps (run 11). The tree's hold repair may use the HB delay cells, which the
platform otherwise bars with every xp67 cell: on run 11's placement they halved the hold cells (5,262 against 10,068
BUFx2). The last misses on the routed
database are mended by an ECO stage (``make eco``, ``flow/eco.tcl``) that only swaps cells between the R, L and SL
flavors, which share footprint and pins, so that no wire moves: one flavor slower for hold where the path's cell has
60 ps of setup slack to spare, one flavor faster for setup where it has 20 ps of hold slack, SL held under 25% of the
cells. Registers and the clock tree keep their flavors, with three exceptions: a hold path from one register straight
to the next one's scan input slows its launching register where that has 20 ps of setup slack, a port register more
than 44 ps (late arrival) from the mean has its clock buffer one flavor faster or slower, and a driver within 20 ps of
the slew limit at SS goes one flavor faster. A pass is taken back if it leaves the other check (hold for setup and
slew, setup for hold, both for port skew) with more endpoints under zero or a worse worst slack. Its timing is on OpenRCX parasitics of the routed wires,
extracted in a session of its own (``flow/eco_extract.tcl``): extraction drops the router's patch wires, which hold
short via landings to the minimum area, so the session that writes the database never extracts. Each ECO session
reads the SPEF once for each corner, since a read without a corner annotates only the first one.

A physical repair can come first (``make eco ECO_PHYSICAL=1``). Port registers whose clock arrives more than 44 ps
(late arrivals at SS) from the mean register arrival, and registers whose clock pin sees more than 55 ps of slew, move
to another clock net of their own branch (``flow/eco_clock.tcl``). Buffers and larger cells then mend slew with a 10%
margin and hold with a 10 ps margin (``flow/eco_repair.tcl``), and only the changed nets and those of the cells beside
them lose their wires and are routed again (``flow/eco_route.tcl``). It is off by default because its route has not
yet finished: on run 8 the router stopped with DRT-1231 on a pin that no change had touched, and after that cell's
wires were taken off it worked over the whole block again.

Verification
------------

The top-level testbench (``tb/sardonyx_are_tb.sv``) is written from the interface document and checks every egress
beat against a scoreboard that applies the interface's rules to the lists that the sender model delivered. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Random lists of eight peers with sparse and dense windows (at least 30% of entries in each kind), the
       ``entries_per_cycle`` figure and the power activity
   * - ``peak``
     - Peer p holds only indices equal to p modulo 8, the ``peak_entries_per_cycle`` figure
   * - ``reset_core_alone``
     - ``rst_n`` alone in mid-traffic at its minimum length, a threshold of 200 with windows of fill 150 (R5), the
       first access after the reset, ``rst_n`` swept across a register read (S2)
   * - ``reset_mgmt_alone``
     - The same for ``mgmt_rst_n``, with traffic undisturbed and no credits returned (R5, S2)
   * - ``reset_both_random_start``
     - Both resets together at minimum length from a random start state, in mid-traffic and with egress stalled
   * - ``registers``
     - Every register, RW1C, clears while counters count, threshold writes as windows open and close, reads during a
       core reset
   * - ``protocol_errors``
     - A beat without a credit, a 257-entry chunk, decreasing and repeated indices, a short middle beat, an illegal
       ``rx_keep``, ``rx_eol`` without ``rx_last`` (S3)
   * - ``index_edges``
     - Index 0 and 0xFFFFFFFF from one peer and all peers with the next step arriving (R2), empty steps (R3), five
       empty lists from peer 0 while peer 1, its first-level sibling, lags before and after its first chunk (S4),
       peers ending far apart, wrapping (in the ECO revision saturating) and zero sums
   * - ``window_edges``
     - Fills 0, 1, 128, 129, 255 and 256 at thresholds 128, 0, 256, 255 and 511, and rows holding two to four windows
       with different decisions
   * - ``window_rates``
     - Back-to-back windows of 129 (R7), one index in 1,024 (R6), windows of 256 and 4 alternating (S1), each with its
       rate printed. Six steps of 3,000 consecutive windows of one survivor, and of one or two, dealt to the peers in
       turn at threshold 128 (R6), each failing below 3.95 entries a cycle
   * - ``random_ready``
     - Random steps and chunking with ``tx_ready`` random and stalls of up to 300 cycles
   * - ``saturation``
     - ECO revision only. The seven saturating golden cases compared beat for beat and register by register, sums
       beyond and exactly at both limits, the four values of R4 in all 24 peer assignments over four peer sets
       (192 sums of -1 with no flag), overflows in a dense and a sparse window, completed by a later root tuple and
       on a step's last index, writes of ``ERRORS`` that keep or clear bit 3, ``rst_n`` alone, ``mgmt_rst_n``
       alone and both at minimum length with bit 3 read in the first cycle after, a held overflowed step cut by
       ``rst_n``, overflowing beats during ``rst_n``, an overflow taken and sent during ``mgmt_rst_n``, and
       ``mgmt_rst_n`` in each ``clk`` cycle of a write of 1 to bit 3

The ECO revision's bench comes from the late change's bench patch and has the twelve runs above
(``make eco-bench``). Its scoreboard clamps every sum, and every read of ``ERRORS`` in every run checks bit 3
against the interface's rules.

The leaf-to-root latency bench (``tb/tree_latency_tb.sv``, ``make latency``) covers R1, and the reference model's
tests (``tests/test_model.py``) check the model against the interface's examples. Sign-off's coverage check reads
the bench's line and branch coverage of the RTL in CI (100% of 1,046 lines and 441 branches at commit b2c74c1).

On the layout, ``make signoff`` runs the project's own checks after sign-off. ``scripts/scan_shift.py`` traces the
16 chains of the final netlist and flushes a pattern through each from two start states. ``scripts/xreset_sim.sh``
runs the final netlist in Icarus from both resets and fails on an unknown control output. ``scripts/check_vt.py``
holds SLVT to 28% of the cells, and ``scripts/check_floorplan.py`` holds the final layout to the floorplan plan.

RTL freeze
----------

The RTL of release 1.0 is frozen at commit b2c74c1, together with the outline (Floorplan) and the pin order. Each
later RTL change needs a reason from a report, a review finding or a failing test, given in its commit message and
in the design review, and it must keep the outline, the pins and the port timing of the interface document.

Late change
-----------

Once the block is closed, the combine changes to saturate instead of wrap. The change is an ECO on the closed
database, with the RTL of release 1.0 left as it is and the change applied to a copy, so there are two revisions of
the block. Release 1.0 wraps its sums modulo 2^32 and keeps bit 3 of ``ERRORS`` reserved. The ECO revision
saturates its sums and uses bit 3 as a sticky overflow flag. Everything else in this document holds for both.

Saturating sums
~~~~~~~~~~~~~~~

In the ECO revision the exact sum of every peer's value for one index is clamped once, at the combine output, to
the signed 32-bit range of -2^31 to 2^31 - 1. The index overflows when its exact sum lies outside that range, and
an overflow sets ``ERRORS`` bit 3. A sum that reaches a limit exactly is sent as it is and sets no flag. Nothing is
clamped while the sum is built, so the result and the flag never depend on the order in which equal indices leave
the tree.

The order matters as soon as a clamp sits inside the loop. Take +0x7FFFFFFF, +0x7FFFFFFF, -0x80000000 and
-0x7FFFFFFF on one index. The exact sum is -1, which the ECO revision sends as 0xFFFFFFFF with no flag in every
order. A clamp at each add would give 0x7FFFFFFF after the first two values, -1 after the third and -2^31 after the
fourth, with the flag set, while the order -0x80000000, +0x7FFFFFFF, +0x7FFFFFFF, -0x7FFFFFFF never leaves the
range and gives -1.

.. list-table::
   :header-rows: 1

   * - Exact sum
     - Release 1.0 (wraps)
     - ECO revision
     - ``ERRORS`` bit 3 in the ECO revision
   * - 2^31 - 1
     - 0x7FFFFFFF
     - 0x7FFFFFFF
     - not set
   * - 2^31
     - 0x80000000
     - 0x7FFFFFFF
     - set
   * - 8 x (2^31 - 1)
     - 0xFFFFFFF8
     - 0x7FFFFFFF
     - set
   * - -2^31
     - 0x80000000
     - 0x80000000
     - not set
   * - -2^31 - 1
     - 0x7FFFFFFF
     - 0x80000000
     - set
   * - 8 x (-2^31)
     - 0x00000000
     - 0x80000000
     - set

At most eight values meet on one index, one from each peer, since a repeat within one peer's list is an order
violation and its lane is kept with value zero. Eight values lie between -2^34 and 2^34 - 8, so the exact sum needs
35 bits. The ECO widens the lane sums and the carry to 35 bits, each value sign-extended as it enters stage 1. The
carry loop then holds a 35-bit add, for which release 1.0 must keep at least 60 ps of slack at the slow corner (see
Combine), and the clamp stays outside it.

Synthesis keeps only the bits that each register's widest sum needs. A sum of n sign-extended values needs
32 + ceil(log2 n) bits, and the bits above that are copies of its sign, which synthesis merges. A register that
holds one value gains nothing, and the stage 3 total of the highest lane is never read, since that lane's run always
stays in the carry. At ``ROOT_WIDTH`` 4 the widening therefore adds 13 flops, not the 33 that 35 bits in every
registered sum would take, and the ECO adds 19 flops in all:

.. list-table::
   :header-rows: 1

   * - Register
     - Values in its widest sum
     - Flops added
   * - First-level partial sums, lanes 1 to 3
     - 2
     - 3
   * - Stage 3 lane totals, lanes 1 and 2
     - 2 and 3
     - 3
   * - First and last sums of stage 3
     - 4
     - 4 (2 each)
   * - Carry
     - 8
     - 3
   * - Output register, upper bits of lane 0 (below)
     - 8
     - 3
   * - Output register, overflow flag of lanes 1 to 3
     -
     - 1
   * - ``core_registers``, error event and sticky bit
     -
     - 2
   * - Register crossing (see Overflow flag)
     -
     - 0
   * - Total
     -
     - 19

With ``synth -flatten`` in yosys the whole block goes from 29,160 flops in release 1.0 to 29,179 in the ECO
revision. The architecture planned about seven, for the carry's three new bits, the sticky bit and its bits in the
crossing. The crossing needs no flop, but every registered sum ahead of the carry widens with it, and the lane 0
clamp after the output register keeps three more bits and a flag.

A sum is final in the output slots. A slot holds either the carry, which is emitted only once the next tuple shows
that its index does not continue, or a run that ended inside a tuple. Only the first run of a tuple adds to the
carry, and the carry itself is not emitted in that cycle, so the carry's new sum always lands in lane 0 of the
output register. Lanes 1 to 3 take only runs that ended inside the tuple. Each of them is clamped and tested for
overflow on its own between the slots and the output register, and the register holds one overflow flag for the
three. Lane 0 keeps its exact 35-bit sum through the output register, with the upper three bits in a register of
their own, and is clamped and tested after it. Clamping the carry's new sum ahead of the register would put about
170 ps on the path from the carry add. That figure is an estimate from a rough placement and repair of the combine
alone at the slow corner, not a flow figure. The assertion ``carry_in_lane_0`` in the combine fails if the carry's
new sum reaches any lane but lane 0.

The clamped entries leave the combine on a new port, ``out_clamped``, which feeds the formatter in place of
``out_entries``. ``out_entries`` keeps naming the output register, so its flops keep their names in the closed
layout.

The combine raises ``error_overflow`` in a cycle in which the output register is transferred to the formatter
(``out_valid`` high) and either its flag or lane 0's test shows an overflow. The signal is not registered in the
combine. ``core_registers`` takes it into its error event register beside the four ingress errors at the edge that
completes the transfer, and ``ERRORS`` bit 3 is set at the next ``clk`` edge. The same transfer edge loads the
formatter's arrival register, and the entry still needs a row write, a row read and a beat register before it is on
the egress pins, so the bit is set before the beat that carries the clamped sum can be transferred.

Overflow flag
~~~~~~~~~~~~~

Bit 3 is one more bit of the core's error register and follows the same path as the other four. It is set by its
event, a write of 1 clears it, and a new event wins over a clear in the same cycle. In ``core_registers`` it is bit
4 of the error vector and is read at register bit 3, so release 1.0's four error flops keep their names in the
closed layout.

The read and the clear use the register crossing of release 1.0 as it is, as held data qualified by the request and
acknowledge synchronizers, and the crossing gains no flop. A clear arrives as bit 3 of the request's 9-bit write
data, which already carries bit 3 of a ``DENSE_THRESHOLD`` write. A read returns the bit as bit 3 of the 32-bit
answer, held in ``answer_data`` in the core and in ``answer_captured`` in the register port. Release 1.0 already
uses that bit for the counter reads (``STEPS``, ``DENSE``, ``SPARSE`` and ``ENTRIES``) and holds it at zero only
for ``ERRORS`` and ``STATUS``, so the ECO changes only the core's read multiplexer. The bit lives in the core, so
``rst_n`` clears it and ``mgmt_rst_n`` alone leaves it as it is. The interface document, Registers, gives what a
read and a write see.

The reference model gives both revisions: ``AreModel`` wraps by default and saturates with ``saturating`` set, and
it then also reports the windows of each step in which a sum overflowed. The saturating golden cases are in
``tests/cases_saturating``, in the format of ``tests/cases``, and each expected file names the windows with an
overflow in a comment line.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - ``saturate_at_limits``
     - Sums that end exactly on either limit, many after partial sums far beyond it, in sparse and dense windows
   * - ``saturate_four_value_orders``
     - The four values above on every choice and order of four peers (840 distinct placements)
   * - ``saturate_both_limits``
     - One past each limit, eight values at each limit, random sums beyond both limits
   * - ``overflow_dense_window``
     - One overflow in a dense window, beside a dense and a sparse window without one
   * - ``overflow_sparse_window``
     - An overflow in a sparse window of the second of three steps
   * - ``overflow_across_beats``
     - Eight-value overflows starting in each root lane, a five-value run across two root tuples, an overflow on the
       step's last index and on index 0xFFFFFFFF
   * - ``saturate_repeat_dropped``
     - A repeated index whose value would overflow is dropped as an order violation, and the sum stays at the limit
