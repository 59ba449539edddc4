Interface
=========

The ``ebp`` macro sums embedding rows into pooled vectors. This chapter
defines what is seen at its ports and in its registers, fully enough to
build a testbench from. Every port is sampled or driven at the rising edge
of its clock. All multi-bit values are little-endian: bit 0 is the least
significant bit and byte 0 occupies bits 7 to 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps (1.06 GHz). Every port except ``s_ctl_*``,
       ``ctl_rst_n``, ``scan_in[15]`` and ``scan_out[15]`` is timed on it.
   * - ``ctl_clk``
     - in
     - Control clock, 1886 ps (530 MHz), a divide-by-two of the core clock
       source. Every rising edge of ``ctl_clk`` coincides with a rising edge
       of ``clk``, within 20 ps at the macro's pins.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``ctl_rst_n``
     - in
     - Control reset, active low, synchronous to ``ctl_clk``.

A reset is asserted when it is sampled low at a rising edge of its clock.
The core reset must stay low for at least 4 consecutive ``clk`` edges and the
control reset for at least 3 consecutive ``ctl_clk`` edges.

Core reset
~~~~~~~~~~

From the first ``clk`` edge at which ``rst_n`` is sampled low, every
handshake output of the core interfaces is low: ``s_off_tready``,
``s_idx_tready``, ``m_out_tvalid``, ``m_axi_arvalid`` and ``m_axi_rready``.
They stay low until 3 ``clk`` edges after the first edge at which ``rst_n``
is sampled high again (the release is delayed by the two-stage reset
pipeline). ``s_off_tready``, ``s_idx_tready`` and ``m_axi_rready`` are high
at the third ``clk`` edge after the first edge at which ``rst_n`` is sampled
high, so a transfer offered then completes at that edge.

A core reset alone:

- clears every valid bit of the cache, drops the lookahead queue, the miss
  tracker, the staging buffer, every partial sum and every output beat not
  yet transferred;
- returns every register of the register map to its reset value, including
  the counters and the status bits, and clears the ``BASE_LO`` bits held for
  the next ``BASE_HI`` write;
- does not touch the pass-through bus, which keeps running;
- does not reset the AXI4-Lite engine. While the core is in reset, the
  engine holds ``s_ctl_awready``, ``s_ctl_wready`` and ``s_ctl_arready`` low
  (from the first ``ctl_clk`` edge at which it samples ``rst_n`` low until
  the core has left reset). A write that completed its address and data
  handshakes before that edge is performed before the reset takes hold and
  is then cleared by it; its response is still given, with OKAY. A read
  that completed its address handshake before that edge returns its data,
  the register's value before the reset or its reset value.
  A handshake at that edge itself counts as completed before it, because
  the ready outputs were driven high before the edge.

The AXI4 read subordinate, both stream sources and the output sink must be
reset together with ``rst_n``, as the AXI protocols require of both ends of
an interface. No read response for a read issued before the reset may
arrive after it, and both input streams restart at a batch boundary.

Control reset
~~~~~~~~~~~~~

A control reset alone clears only the AXI4-Lite engine. From the first
``ctl_clk`` edge at which ``ctl_rst_n`` is sampled low, every ``s_ctl_*``
output is low and a transaction in progress is dropped without a response. A
write whose address and data handshakes both completed before that edge is
still performed, and only its response is dropped. A handshake at that edge
itself does not count as completed, so a write with its address or data
handshake at that edge is not performed. The engine accepts a new
transaction from the second ``ctl_clk`` edge after ``ctl_rst_n`` is sampled
high. The register contents, the counters and the core traffic are
unaffected. The AXI4-Lite manager must be reset with ``ctl_rst_n``.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pt_in_valid``
     - in
     - Valid of the pass-through bus, west edge
   * - ``pt_in_data[255:0]``
     - in
     - Data of the pass-through bus, west edge
   * - ``pt_out_valid``
     - out
     - ``pt_in_valid`` delayed by exactly two ``clk`` cycles, east edge
   * - ``pt_out_data[255:0]``
     - out
     - ``pt_in_data`` delayed by exactly two ``clk`` cycles, east edge

The bus has no reset and no logic. It keeps running through both resets.
Its outputs are unknown during the first two cycles after power-up.

Index streams
-------------

Both input streams are AXI4-Stream subordinates. A transfer takes place at
a ``clk`` edge at which TVALID and TREADY are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_off_tvalid``, ``s_off_tready``
     - in, out
     - Handshake of the offset stream
   * - ``s_off_tdata[31:0]``
     - in
     - Cumulative end offset of one bag, unsigned
   * - ``s_off_tlast``
     - in
     - Marks the last offset of a batch
   * - ``s_idx_tvalid``, ``s_idx_tready``
     - in, out
     - Handshake of the index stream
   * - ``s_idx_tdata[63:0]``
     - in
     - Two row indices: index 0 in bits 31 to 0, index 1 in bits 63 to 32
   * - ``s_idx_tkeep[7:0]``
     - in
     - Byte qualifiers. Index 0 is present when bit 0 is high and index 1
       when bit 4 is high. The other bits are ignored.
   * - ``s_idx_tlast``
     - in
     - Marks the last index beat of a batch

Batches
~~~~~~~

A batch is a sequence of bags. Its offsets arrive on the offset stream,
one per beat, the last with TLAST. Its indices arrive on the index stream,
up to two per beat, the last beat with TLAST. Every batch carries exactly
one offset beat with TLAST and exactly one index beat with TLAST. A batch
whose bags hold no index sends a single index beat with TKEEP bits 0 and 4
low and TLAST high. A beat with no index present and TLAST low carries
nothing and is accepted and ignored. The indices of a batch are numbered
0, 1, 2, ... in stream order (index 0 of a beat before index 1).

The bags of a batch are formed with a running position ``p``, which is 0 at
the start of the batch. For each offset ``o`` in stream order:

- if ``o >= p``, the bag holds the indices ``p`` to ``o - 1`` and ``p``
  becomes ``o``. A bag with ``o = p`` is an empty bag, whose pooled vector
  is all zeros;
- if ``o < p``, the offset is malformed. The bag is empty, its vector is
  marked (see Error handling), ``p`` is unchanged and status bit
  ``OFFSET_ERR`` is set.

A bag of more than 65,536 indices is oversize. It is summed as given (each
lane wraps modulo 2^24), its vector is marked and status bit ``SIZE_ERR`` is
set.

Let ``m`` be the number of indices of the batch and ``P`` the final running
position. When ``P = m`` the batch is well formed, including a batch that
ends in empty bags. Otherwise the two TLASTs do not fall together, the
mismatch counter is incremented once, status bit ``TLAST_ERR`` is set, and:

- if the index stream is longer (``P < m``), every bag is formed as above
  and the indices ``P`` to ``m - 1`` are dropped. A dropped index is never
  looked up and is not counted;
- if the offset stream is longer, the first bag whose offset exceeds ``m``
  holds the indices from ``p`` to ``m - 1`` (it may be empty), its vector is
  marked, and the offsets after it, up to and including the offset beat with
  TLAST, are dropped without producing a vector. A dropped offset has no
  other effect (it sets no status bit even if it would be malformed).

A vector is produced for every offset that is not dropped, in stream order,
and the next batch starts after both TLASTs.

Pooled output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_out_tvalid``, ``m_out_tready``
     - out, in
     - Handshake of the pooled output stream
   * - ``m_out_tdata[511:0]``
     - out
     - One third of a pooled vector
   * - ``m_out_tlast``
     - out
     - High on the third beat of each vector
   * - ``m_out_tuser``
     - out
     - Error mark of the vector, the same on all three beats

A pooled vector has 64 elements of 24 bits, two's complement. Element ``k``
is the sum, over the rows of the bag, of byte ``k`` of each row taken as a
signed 8-bit value, modulo 2^24. Element ``k`` occupies bits ``24k + 23`` to
``24k`` of a 1536-bit vector, and beat ``b`` (0, 1, 2) carries bits
``512b + 511`` to ``512b`` of it. Vectors leave in the order of their offsets.
The sink may hold ``m_out_tready`` low for any time. While
``m_out_tvalid`` is high and ``m_out_tready`` is low, the data, TLAST and
TUSER stay unchanged.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - Read address handshake
   * - ``m_axi_araddr[39:0]``
     - out
     - Byte address of a row, 64-byte aligned
   * - ``m_axi_arid[4:0]``
     - out
     - Tracker entry of the read
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - Read data handshake
   * - ``m_axi_rdata[511:0]``
     - in
     - Row data, byte ``k`` in bits ``8k + 7`` to ``8k``
   * - ``m_axi_rid[4:0]``
     - in
     - ID of the read answered
   * - ``m_axi_rresp[1:0]``
     - in
     - Response; OKAY (0) or EXOKAY (1) is a good row, SLVERR (2) or
       DECERR (3) an error

Every read is a single 64-byte beat (ARLEN 0, ARSIZE 64 bytes, ARBURST
INCR); these signals and RLAST are left off the port list as the protocol's
defaults allow. The address of row ``i`` is ``base + i * stride * 64``,
modulo 2^40. Reads with different IDs may be answered in any order. At most
``MISS_CAP`` reads are outstanding, never more than 32, and no two
outstanding reads share an ID. The unit may hold ``m_axi_rready`` low.

Register map
------------

The AXI4-Lite subordinate runs on ``ctl_clk``. It has an 8-bit address,
32-bit data, and no WSTRB, AWPROT or ARPROT ports (every write writes the
whole register). Address bits 1 and 0 are ignored. A read of an unmapped
address returns 0 and a write to one is ignored, both with OKAY. Every
response is OKAY. Reads and writes are independent: the engine takes one
write and one read at a time, and a write and a read issued together may
complete in either order.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``BASE_LO``
     - RW
     - 0
     - Table base bits 31 to 6 in bits 31 to 6. Bits 5 to 0 read 0.
   * - 0x04
     - ``BASE_HI``
     - RW
     - 0
     - Table base bits 39 to 32 in bits 7 to 0.
   * - 0x08
     - ``STRIDE``
     - RW
     - 1
     - Row stride in 64-byte units, bits 15 to 0. 0 is allowed.
   * - 0x0C
     - ``MISS_CAP``
     - RW
     - 32
     - Outstanding-read cap, bits 5 to 0. Bits 5 to 0 of the written value
       are taken; a value of 0 stores 1 and a value above 32 stores 32.
   * - 0x10
     - ``STATUS``
     - W1C
     - 0
     - Sticky error bits: 0 ``READ_ERR``, 1 ``TLAST_ERR``, 2 ``SIZE_ERR``,
       3 ``OFFSET_ERR``. Writing 1 to a bit clears it.
   * - 0x14
     - ``READ_ERR_COUNT``
     - RO
     - 0
     - Read responses with SLVERR or DECERR, 32 bits, wraps
   * - 0x18
     - ``TLAST_ERR_COUNT``
     - RO
     - 0
     - Batches whose TLASTs did not fall together, 32 bits, wraps
   * - 0x20
     - ``LOOKUP_LO``
     - RO
     - 0
     - Lookup counter bits 31 to 0
   * - 0x24
     - ``LOOKUP_HI``
     - RO
     - 0
     - Lookup counter bits 47 to 32 in bits 15 to 0 (snapshot)
   * - 0x28
     - ``MISS_LO``
     - RO
     - 0
     - Miss counter bits 31 to 0
   * - 0x2C
     - ``MISS_HI``
     - RO
     - 0
     - Miss counter bits 47 to 32 in bits 15 to 0 (snapshot)
   * - 0x30
     - ``READ_LO``
     - RO
     - 0
     - Read counter bits 31 to 0
   * - 0x34
     - ``READ_HI``
     - RO
     - 0
     - Read counter bits 47 to 32 in bits 15 to 0 (snapshot)

The lookup counter counts every index looked up in the cache, the miss
counter every lookup that missed (a miss merged with an outstanding read
counts too), and the read counter every read address handshake. The
counters wrap at 2^48.

Reading a 48-bit counter over the 32-bit port: a read of ``*_LO`` returns
bits 31 to 0 of the counter at one cycle between the address handshake and
the data handshake, and copies bits 47 to 32 of the same value into that
counter's snapshot. A read of ``*_HI`` returns the snapshot. Reading LO and
then HI therefore gives one consistent 48-bit value. The snapshots are
cleared by the core reset.

Table base and stride
~~~~~~~~~~~~~~~~~~~~~

A write of ``BASE_LO`` is held and has no effect on its own; a read of
``BASE_LO`` returns the base in use. A write of ``BASE_HI`` replaces the
whole 40-bit base with the held low bits and the written high bits. A write
of ``STRIDE`` replaces the stride. A write with an unchanged value is
still a change. Each of these changes takes effect
between two lookups: every index looked up before it uses the old table,
and every index after it the new one. The change clears every valid bit of
the cache. A lookup under the new table never shares a read issued under
the old one. A miss shares an outstanding read only when both have the
same index under the same table (two indices that give one address at
stride 0 are read separately). Rows of the old table that are already queued or outstanding
are still summed into their bags. The exact lookup at which a change under
traffic takes effect is free, between the lookup in progress when the write
response is given and the first lookup that starts after it.

``MISS_CAP`` takes effect for the next read issued. Reads already
outstanding are not cancelled when the cap is lowered below their number.

Error handling
--------------

A row returned with SLVERR or DECERR is summed as returned. The vector of
every bag that contains it is marked on ``m_out_tuser``, status bit
``READ_ERR`` is set, and ``READ_ERR_COUNT`` is incremented once per error
response. An error response is counted, and sets ``READ_ERR``, when its row
is written into the staging buffer, after any staging reads that wait and
any pending valid-bit clear of an earlier error response (always before a
vector that holds the row is sent). A few cycles later, the set's valid bit
is cleared if the set's tag still names that row under the same table. The
row is written into the cache in queue order like any other miss, and the
fill marks the set. A hit on a marked set marks its vector as well, so the
hits that were queued before the valid bit was cleared are marked. A later
fill of the set with a good row clears the mark. Later lookups of the index
miss and fetch the row again. Because the valid bit is cleared some cycles
after the response arrives, the miss count of a stream with error responses
depends on timing.

A vector is marked when any of its rows came from an error response or
from a marked set, when its bag is oversize or malformed, or when its bag
was cut short by a TLAST mismatch.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Tag macro and valid bits
     - A tag write for a miss and the lookup of the next index in the same
       set. The set of an index is its bits 7 to 0.
     - The next lookup sees the new tag (the pending write is bypassed), so
       two equal indices in a row give one miss and one hit.
   * - Cache data macros
     - A fill of a miss and the read of a hit in the same set
     - Fills and reads are done in queue order. A hit always reads the row
       that the tags described when it was looked up.
   * - Staging port
     - A returning row and the read of a staged row
     - The read goes first, and the returning row waits in the AXI4 input
       register, which lowers ``m_axi_rready``. A stalled read never holds
       off a returning row forever.
   * - Miss tracker
     - A miss and an outstanding read of the same row under the same table
     - The miss shares the outstanding read and its staging slot, which is
       freed after its last reader.
   * - Counters
     - A count event and a read of ``*_LO``
     - The read returns the value before or after the event; the order is
       free. LO and HI of one read pair always agree.
   * - ``STATUS``
     - An error event and a write of 1 to the same bit in one cycle
     - The bit stays set.
   * - Register writes and lookups
     - A change of base or stride and lookups in progress
     - See Table base and stride.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs, low in the RTL until the chains are stitched
