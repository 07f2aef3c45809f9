Sardonyx-ARE interface
======================

Sardonyx-ARE takes eight peers' index-sorted gradient lists on a credit-based ingress stream, merges them, adds the
values that share an index and sends the summed list out on a valid/ready egress stream, one 256-index window at a
time. This document gives what is seen at the ports and registers, fully enough to write a testbench from. The
block's internals are in the specification.

Entries and steps
-----------------

An entry is 64 bits. Bits 63 to 32 hold the index and bits 31 to 0 the value, a 32-bit two's-complement number.
Every index from 0 to 0xFFFFFFFF is legal.

A step is one allreduce operation. In each step every peer sends one list. A list is a sequence of chunks, and a
chunk is a sequence of beats of up to four entries that ends with a beat that has ``rx_last`` set. The last chunk of
a list has ``rx_eol`` set on its last beat. Within one peer's list the indices must be strictly increasing, across
chunk boundaries too. An empty list is a chunk of one beat with ``rx_keep`` zero and both ``rx_last`` and ``rx_eol``
set.

For each step the block sends every index that appears in at least one peer's list exactly once, with the sum of its
values over all peers, in increasing index order. In release 1.0 the sums wrap modulo 2^32. The ECO revision
instead clamps each exact sum to the signed 32-bit range and flags an overflow in ``ERRORS`` bit 3, by the rule that
the specification gives under Late change. Everything else in this document holds for both revisions. An index whose
sum is zero is still sent.
The step's last beat has ``tx_end`` set. Steps leave the block in the order in which they were completed at
ingress, and a step is complete when all eight peers have sent their ``rx_eol`` beat for it.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise, and all are registered at the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (941.18 ps)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assert
   * - ``mgmt_clk``
     - in
     - 1
     - Register port clock, 250 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous assert
   * - ``rx_valid``
     - in
     - 1
     - An ingress beat is present
   * - ``rx_peer``
     - in
     - 3
     - Peer that sent the beat
   * - ``rx_keep``
     - in
     - 4
     - Entries present, from lane 0. Legal values are 0000, 0001, 0011, 0111 and 1111
   * - ``rx_last``
     - in
     - 1
     - Last beat of a chunk
   * - ``rx_eol``
     - in
     - 1
     - Last beat of the peer's list for this step. Only legal with ``rx_last``
   * - ``rx_data``
     - in
     - 256
     - Entry e (lane e) at bits 64e+63 to 64e
   * - ``rx_credit``
     - out
     - 8
     - Bit p pulses high for one cycle for each chunk buffer that peer p may use
   * - ``tx_valid``
     - out
     - 1
     - An egress beat is present
   * - ``tx_ready``
     - in
     - 1
     - The receiver takes the beat in this cycle
   * - ``tx_data``
     - out
     - 256
     - Sparse beat: entry e at bits 64e+63 to 64e. Dense beat: the value of index 8 ``tx_group`` + j at bits 32j+31 to 32j
   * - ``tx_dense``
     - out
     - 1
     - The beat is dense
   * - ``tx_group``
     - out
     - 29
     - Dense beat: bits 31 to 3 of the indices it holds. Zero in a sparse beat
   * - ``tx_count``
     - out
     - 3
     - Sparse beat: number of entries, 0 to 4, from lane 0. Zero in a dense beat
   * - ``tx_end``
     - out
     - 1
     - Last beat of a step
   * - ``mgmt_req``
     - in
     - 1
     - Register request, on ``mgmt_clk``
   * - ``mgmt_we``
     - in
     - 1
     - Write when high, read when low, on ``mgmt_clk``
   * - ``mgmt_addr``
     - in
     - 16
     - Byte address, on ``mgmt_clk``. Bits 1 and 0 are ignored
   * - ``mgmt_wdata``
     - in
     - 32
     - Write data, on ``mgmt_clk``. Bits 31 to 9 are ignored, since no writable field is wider than 9 bits
   * - ``mgmt_ack``
     - out
     - 1
     - Register acknowledge, on ``mgmt_clk``
   * - ``mgmt_rdata``
     - out
     - 32
     - Read data, valid while ``mgmt_ack`` is high, on ``mgmt_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs (chains 0 to 14 on ``clk``, chain 15 on ``mgmt_clk``)
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Ingress
-------

A beat is taken in every cycle in which ``rx_valid`` is high. There is no ready signal, so flow control is by
credits. A credit for peer p stands for room for one chunk of up to 256 entries in peer p's storage, which is 128
rows of four entries and three chunk entries, and a peer holds at most two. After the core reset ends and the configuration has been sent across (see Resets), the block
returns two credits to every peer, as ``rx_credit`` equal to 0xFF in two consecutive cycles. From then on, a credit
is returned for peer p, as one cycle of ``rx_credit[p]`` high, whenever peer p's storage has room for another whole
chunk (64 rows and a chunk entry) beyond the chunks that its outstanding credits already promise. Since chunks are packed back to back, a credit
can come back before a whole chunk has been read when chunks are short. Credits for different peers may be returned
in the same cycle, and two credits for one peer come in different cycles. A credit may be used from the cycle in
which its pulse is on ``rx_credit``.

The sender needs one credit to start a chunk, including an empty chunk, and the credit is spent by the first beat of
the chunk. The other beats of a chunk need no credit. Beats of different peers may interleave freely, but the beats
of one peer's chunk arrive in order and one peer has at most one chunk open at a time. A peer may send the chunks of
its next step as soon as it holds credits, while the current step drains.

Every beat of a chunk except its last must carry four entries (``rx_keep`` 1111). A chunk holds at most 256 entries
in at most 64 beats with entries, and its last beat may be empty. The block checks the stream and counts violations in ``ERRORS``:

.. list-table::
   :header-rows: 1

   * - Violation
     - ``ERRORS`` bit
     - What the block does
   * - A beat starts a chunk for a peer that has no credit
     - 0 (credit overrun)
     - The beat is dropped. The peer's next beat again counts as the start of a chunk
   * - A chunk's entries past the 256th
     - 1 (chunk length)
     - The beats that hold them are dropped, but ``rx_last`` and ``rx_eol`` on them still take effect
   * - An index equal to or below the previous index of the same peer's list in this step
     - 2 (index order)
     - The entry is dropped. Its lane is kept as a copy of the previous index with value zero, which changes no sum
   * - A beat other than a chunk's last without four entries, an illegal ``rx_keep``, or ``rx_eol`` without ``rx_last``
     - 4 (beat format)
     - The beat's entries are dropped. ``rx_last`` and ``rx_eol`` on it still take effect, but ``rx_eol`` without
       ``rx_last`` is ignored

A beat is checked for a credit first, then for its format, then for length and order. A beat dropped for want of a
credit sets only bit 0, a beat with a format error is not checked for length or order, and a beat dropped for length
is not checked for order. The first index of each
list (after the previous ``rx_eol`` or a reset) is always accepted, 0 included. A lane replaced after an order error
still counts towards the chunk's 256 entries. A dropped beat or entry is not counted in ``ENTRIES``. The block never
overwrites stored entries that have not been read, whatever the sender does.

Egress
------

A beat is transferred in each cycle in which ``tx_valid`` and ``tx_ready`` are both high. While ``tx_valid`` is high
and ``tx_ready`` is low, the block holds every ``tx_`` output steady. ``tx_valid`` never falls without a transfer.

The output of a step is cut into windows. A window is the set of indices that share bits 31 to 8, and its fill is
the number of distinct indices of the window in the step's output. A window goes out dense when its fill is greater
than the dense threshold in effect when the window opened, and sparse otherwise. The threshold in effect is the value
of ``DENSE_THRESHOLD`` that has landed in the core (see Registers).

A dense window goes out as beats of eight values, one beat for each group of eight indices (index bits 31 to 3) that
holds at least one entry, in increasing order. Value j of the beat (bits 32j+31 to 32j of ``tx_data``) is the sum of
index 8 ``tx_group`` + j, or zero where that index has no entry. A dense beat has ``tx_dense`` high and ``tx_count``
zero.

Sparse windows go out as beats of up to four entries, each with its index and sum, in increasing index order from
lane 0. Consecutive sparse windows of one step share beats, so a sparse beat can hold entries of several windows. A
sparse beat holds fewer than four entries only when it is the last beat of the step or the next entry belongs to a
dense window. Unused lanes of a sparse beat are zero, ``tx_dense`` is low and ``tx_group`` is zero.

The last beat of every step has ``tx_end`` set. A step with no entry at all (all eight lists empty) sends one sparse
beat with ``tx_count`` zero and ``tx_end`` set.

Example. With the threshold at 2, a step whose output is (0x105, 7), (0x10F, 1), (0x110, 2), (0x2A0, 5) and (0x2A4, 3)
has two windows. Window 0x1 has fill 3 and goes dense as three beats: group 0x20 with value 7 in lane 5, group 0x21
with value 1 in lane 7, and group 0x22 with value 2 in lane 0. Window 0x2 has fill 2 and goes sparse as one beat with
``tx_count`` 2 and ``tx_end`` set.

Register port
-------------

The register port runs on ``mgmt_clk`` with a four-phase handshake. The requester drives ``mgmt_we``, ``mgmt_addr``
and ``mgmt_wdata``, in the same cycle or earlier, and raises ``mgmt_req``, and holds them all until it sees ``mgmt_ack`` high. The block
performs the access and raises ``mgmt_ack``, with ``mgmt_rdata`` valid for a read. The requester then lowers
``mgmt_req``, the block lowers ``mgmt_ack``, and the next request may start once ``mgmt_ack`` is low. ``mgmt_rdata``
is zero while ``mgmt_ack`` is low and for a write. An access to an address that the table does not list reads zero
and its write is ignored, and it is acknowledged as usual.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x53415201
     - Block code 0x534152 and revision 0x01
   * - 0x0004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0: writing 1 clears ``STEPS``, ``DENSE``, ``SPARSE`` and ``ENTRIES``. Reads zero
   * - 0x0008
     - ``DENSE_THRESHOLD``
     - RW
     - 128
     - Bits 8 to 0. A window goes dense when its fill is greater than this value
   * - 0x000C
     - ``STATUS``
     - RO
     - see below
     - Bit 0 ``CORE_RESET``, bit 1 ``IDLE``, bit 2 ``NO_CORE``, bits 31 to 16 steps completed modulo 2^16
   * - 0x0010
     - ``ERRORS``
     - RW1C
     - 0
     - Bit 0 credit overrun, bit 1 chunk length, bit 2 index order, bit 3 sum overflow in the ECO revision (reserved
       in release 1.0), bit 4 beat format
   * - 0x0014
     - ``STEPS``
     - RO
     - 0
     - Steps whose ``tx_end`` beat has been transferred
   * - 0x0018
     - ``DENSE``
     - RO
     - 0
     - Dense windows sent (counted at the window's last beat)
   * - 0x001C
     - ``SPARSE``
     - RO
     - 0
     - Sparse windows sent (counted when the window's last entry is transferred)
   * - 0x0020
     - ``ENTRIES``
     - RO
     - 0
     - Entries accepted at ingress (stored in a chunk buffer)

Counters are 32 bits and wrap. ``STATUS.CORE_RESET`` is 1 while the core is in reset as the register port sees it.
``STATUS.IDLE`` is 1 when the block holds no chunk, no entry and no part of a list or step, and the egress holds no
beat. It follows the block's state two ``clk`` cycles late.
``STATUS.NO_CORE`` is 1 when the last access that needed the core (below) before this read was completed without
it. ``STATUS`` bits 31 to 16 count the ``tx_end`` beats transferred since ``rst_n``, modulo 2^16, and are not cleared
by ``CONTROL``. ``CONTROL``
reads zero without a core access, and a write to a read-only register is ignored without one.

``ID``, ``DENSE_THRESHOLD`` and ``STATUS.CORE_RESET`` live in the register port. ``STATUS`` bits 1 and 31 to 16,
``ERRORS``, the counters and ``CONTROL`` writes need the core: the register port sends the access across to the core
and acknowledges it when the core has answered. An access that needs the core while the core is in reset, or whose
core side is reset before it answers, is acknowledged without it. A read then returns zero in every field that needs
the core, and a write has no effect. Either way it sets ``STATUS.NO_CORE``, and the next access that needs the core
and completes with it clears ``STATUS.NO_CORE``.

A write to ``DENSE_THRESHOLD`` updates the register port's copy and is acknowledged once the new value has landed in
the core, or at once if the core is in reset.

Every ``ERRORS`` bit is sticky and is cleared by writing 1 to it. A bit written with 0 keeps its value. A read
samples the register in one core cycle between the request and the acknowledge, and a write clears in one such cycle.
An accepted entry or an ingress error reaches ``ENTRIES`` or ``ERRORS`` at the fifth ``clk`` edge after its beat is on
the pins.
Bit 3 differs between the two revisions:

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.0
     - ECO revision
   * - An index's exact sum lies outside -2^31 to 2^31 - 1
     - Nothing, the sum wraps
     - Bit 3 is set. It is set after the last value of that index is taken at ingress and before the egress beat that
       carries the clamped sum is transferred
   * - A sum reaches -2^31 or 2^31 - 1 exactly
     - Nothing
     - Nothing
   * - Read of ``ERRORS``
     - Bit 3 reads 0
     - Bit 3 reads 1 from an overflow until it is cleared or the core is reset
   * - Write of 1 to bit 3
     - Ignored
     - Clears bit 3, unless an overflow is recorded in the same core cycle
   * - ``rst_n`` alone
     - Bit 3 stays 0
     - Clears bit 3 with the other error bits. An overflow in a step that the reset cuts is lost and does not set
       the bit after the reset
   * - ``mgmt_rst_n`` alone
     - Bit 3 stays 0
     - Bit 3 keeps its value, and an overflow during the reset is still recorded
   * - Both resets
     - Bit 3 stays 0
     - Clears bit 3

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``DENSE_THRESHOLD`` write as a window opens or closes
     - A window uses the value in effect when it opens. A window opens after every peer has sent an entry at or past
       the window's first index, or ended its list, and before its first beat is transferred. Every window that
       opens after the write is acknowledged uses the new value, every window that opened before the request was
       raised uses the old one, and a window that opens in between may use either
   * - A ``CONTROL`` clear in the cycle in which a counter counts
     - The clear wins and that count is lost. Counts after the acknowledge are kept
   * - An ``ERRORS`` write of 1 in the cycle in which the same error occurs again
     - The new error wins, so the bit stays set
   * - An ``ERRORS`` write of 1 to bit 3 while an index overflows (ECO revision)
     - A write acknowledged before the index's last value is taken at ingress leaves bit 3 set once the overflow is
       recorded. A write requested after the beat with the clamped sum is transferred clears it, if no later index
       overflows. In between bit 3 may end either way
   * - A read of ``ERRORS`` while an index overflows (ECO revision)
     - A read requested after the beat with the clamped sum is transferred returns bit 3 set, unless a clear came in
       between. A read acknowledged before the index's last value is taken at ingress does not show this overflow. In
       between either value may be returned
   * - An ``ERRORS`` write cut by ``mgmt_rst_n`` before its acknowledge
     - The write may or may not have cleared its bits, since the core may already have performed it
   * - A read of a counter while it counts
     - The value is sampled in one core cycle between the request and the acknowledge
   * - Two chunks of different peers in the same cycle
     - Cannot happen, since the port carries one beat a cycle
   * - An egress beat held by ``tx_ready`` low while new steps arrive
     - Ingress goes on while credits last. Credits stop when buffers fill, and nothing is lost
   * - A read of ``STATUS`` during a core reset
     - ``CORE_RESET`` and ``NO_CORE`` read 1, all other bits 0

Resets
------

``rst_n`` resets the core and ``mgmt_rst_n`` the register port. Both are asserted asynchronously and released
synchronously inside the block. Each clock must run while its reset is asserted. ``mgmt_clk`` may stop between
accesses while both resets are high. The configuration sent after a reset, and so the initial credits after a core
reset, wait until it runs.

While the core is in reset no credit is returned, ``tx_valid`` is low and ingress beats are dropped without an
error. The core takes ingress beats from the fifth or sixth ``clk`` edge after ``rst_n`` rises and drops earlier ones
without an error. ``rx_credit`` and ``tx_valid`` are low from the second ``clk`` edge after ``rst_n`` falls. ``tx_data`` and
``tx_group`` are not reset and may change while ``tx_valid`` is low. After ``rst_n`` rises, the core waits until the register port has sent it the whole configuration, and only
then returns two credits to every peer. Ingress beats that arrive before those credits are dropped as credit
overruns. A core reset loses every chunk in the block and the step in progress. The sender must treat an assertion of
``rst_n`` as the loss of all its credits and abandon its open chunks and lists. A step that was cut by the reset does
not resume, and the first beat after the reset starts a new step for every peer.

While the register port is in reset ``mgmt_ack`` stays low and requests are not taken. ``mgmt_ack`` is low from the
first ``mgmt_clk`` edge after ``mgmt_rst_n`` falls. ``DENSE_THRESHOLD`` returns to
128. When ``mgmt_rst_n`` rises, the register port sends the configuration across again, so the core's copy of the
threshold is 128 again from then on. A register port reset alone does not disturb traffic, returns no credit and
clears no error or counter, since those live in the core. A core reset alone does not disturb the register port:
``DENSE_THRESHOLD`` keeps its value and is sent across again when the core comes out of reset.

Minimum reset lengths. ``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 4 ``mgmt_clk`` cycles
(16 ns at the nominal clocks). ``mgmt_rst_n`` must stay low for at least 4 ``mgmt_clk`` cycles and at least 16
``clk`` cycles. The derivation is in the specification under Resets.

After either reset ends, the first access is taken in the first cycle in which the port's handshake allows it. The
core returns its initial credits within 64 ``clk`` cycles or 16 ``mgmt_clk`` cycles of ``rst_n`` rising, whichever is
longer, if the register port is out of reset by then.
