Interface
=========

The unit (``tsu``) stores eight tiles of 32 rows by 512 bits. Tiles are read
and written by rows or by transposed columns through four streaming ports and
configured through a register port. This page gives everything that is seen at
the ports and registers. The internal organisation is in the specification.

All times are in cycles of ``clk`` unless another clock is named. A transfer on
a valid/ready port happens at a rising edge of ``clk`` at which both valid and
ready are high. Every output comes from a register or from registers through
logic, and no output depends combinationally on an input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 888.9 ps (1.125 GHz)
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, active low
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, synchronous to ``reg_clk``, active low
   * - ``uop_valid``, ``uop_ready``
     - in, out
     - 1, 1
     - micro-op handshake
   * - ``uop_data``
     - in
     - 32
     - micro-op
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - L1 fill handshake
   * - ``fill_data``
     - in
     - 512
     - one tile row for ``LOAD``
   * - ``opnd_valid``, ``opnd_ready``
     - in, out
     - 1, 1
     - vector operand handshake
   * - ``opnd_data``, ``opnd_mask``
     - in
     - 512, 64
     - operand beat for ``RWRITE`` and ``CWRITE``, byte mask
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - vector result handshake
   * - ``res_data``, ``res_mask``
     - out
     - 512, 64
     - result beat and byte mask
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake, ``reg_clk`` domain
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - access type, register index, write data
   * - ``reg_rdata``
     - out
     - 32
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - scan chains 0 to 3 (``clk``), chain 4 (``reg_clk``)

Byte ``q`` of a 512-bit beat is bits ``8q+7:8q``, and mask bit ``q`` belongs to
it. Lane ``i`` is bytes ``8i`` to ``8i+7``.

A producer may drop ``uop_valid``, ``fill_valid`` or ``opnd_valid`` before the
transfer and may change the data while valid is low. Once ``res_valid`` is
high, ``res_valid``, ``res_data`` and ``res_mask`` hold until the edge at which
``res_ready`` is sampled high.

Storage
-------

Tile ``t`` (0 to 7) has rows 0 to 31 of 64 bytes. A column beat ``j`` (0 to
31) of a tile covers strip ``c = j[4:2]``, which is bytes ``8c`` to ``8c+7`` of
each row, in rows ``8g`` to ``8g+7`` with ``g = j[1:0]``. The 32 column beats
of a tile cover it once. Tiles keep their contents through ``rst_n`` and
``reg_rst_n``. Their contents at power-up are undefined.

Micro-op encoding
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - ``op``
     - 0 ``LOAD``, 1 ``RREAD``, 2 ``RWRITE``, 3 ``RBCAST``, 4 ``CREAD``,
       5 ``CWRITE``; 6 and 7 are illegal
   * - 28:26
     - ``tile``
     - tile number
   * - 25:24
     - ``esize``
     - element size: 0 8 bits, 1 16 bits, 2 32 bits, 3 64 bits
   * - 23:16
     - ``lanes``
     - lane enable of a read, one bit per result lane
   * - 15:11
     - ``first``
     - first row (row micro-ops) or first column beat (column micro-ops)
   * - 10:6
     - ``count``
     - number of beats minus one
   * - 5:0
     - ``index``
     - element of the row that ``RBCAST`` replicates

A micro-op has ``count + 1`` beats. Beat ``k`` uses row ``first + k`` or
column beat ``first + k``. Every bit is checked, and a micro-op is illegal if
any rule below is broken:

- ``op`` is 6 or 7.
- ``first + count`` is greater than 31.
- ``esize`` is not 0 for ``LOAD``, ``RREAD`` and ``RWRITE``, or is 3 for
  ``CREAD`` and ``CWRITE``.
- ``lanes`` is not 0 for ``LOAD``, ``RWRITE`` and ``CWRITE``.
- ``index`` is not 0 for any operation but ``RBCAST``, or for ``RBCAST`` it is
  not below the number of elements in a row (64 for 8 bits, 32, 16 and 8 for
  64 bits).

An illegal micro-op is accepted on the port like any other. It consumes no
fill or operand beat, produces no result and changes no tile. It sets
``STATUS.illegal`` in its turn, once every earlier micro-op has started, so
possibly before they have finished, and is captured in ``ILLEGAL_UOP`` if
``STATUS.illegal`` was clear. It counts in ``UOP_COUNT``.

Operations
----------

In the formulas, ``row`` is the row of the beat, ``E`` is the element size in
bytes (``1 << esize``), and ``tile[r][x]`` is byte ``x`` of row ``r`` of the
micro-op's tile.

.. list-table::
   :header-rows: 1

   * - op
     - port
     - one beat
   * - ``LOAD``
     - fill to row
     - consumes one fill beat; ``tile[row][q] = fill_data byte q`` for every
       ``q``
   * - ``RREAD``
     - row to result
     - ``res byte q = tile[row][q]``
   * - ``RWRITE``
     - operand to row
     - consumes one operand beat; ``tile[row][q] = opnd byte q`` where
       ``opnd_mask[q]`` is 1
   * - ``RBCAST``
     - row to result
     - ``res byte q = tile[row][index*E + (q mod E)]``
   * - ``CREAD``
     - column to result
     - ``res byte q = tile[8g + (m mod 8)][8c + (m div 8)*E + (q mod E)]``
       with ``m = q div E``
   * - ``CWRITE``
     - operand to column
     - consumes one operand beat; the inverse of ``CREAD``: the tile byte
       that ``CREAD`` would return as byte ``q`` takes operand byte ``q``
       where ``opnd_mask[q]`` is 1

A ``CREAD`` beat therefore returns the eight rows of the strip as columns: at
8-bit elements, result lane ``i`` holds byte ``i`` of the strip from each of
the eight rows, the row number rising with the byte. At 16 and 32-bit elements
the strip's 4 or 2 element columns follow one another, each holding its
elements from the eight rows in row order.

For every read (``RREAD``, ``RBCAST``, ``CREAD``) ``res_mask[q] =
lanes[q div 8]``, and result bytes whose mask bit is 0 are zero. A write
operand byte whose mask bit is 0 leaves the tile byte unchanged, and a write
beat with an all-zero mask changes nothing.

Ordering
--------

- Micro-ops take effect in the order in which they were accepted. A read sees
  every write of earlier micro-ops and none of later ones.
- Fill beats are consumed in ``LOAD`` beat order, operand beats in
  ``RWRITE``/``CWRITE`` beat order, across micro-ops.
- Results leave in micro-op order, and in beat order within one.
- Fill and operand beats may arrive before or after their micro-ops. Beats
  that no micro-op consumes wait in the unit, and the port stalls when its
  buffers are full.

Throughput and latency
----------------------

Row micro-ops (``LOAD``, ``RREAD``, ``RWRITE``, ``RBCAST``) and column
micro-ops (``CREAD``, ``CWRITE``) run side by side when their tiles have
different parity (``tile[0]``). Micro-ops on the same parity run one after the
other. Each side moves one beat a cycle while its data is available and
``res_ready`` allows. In particular, a ``CREAD`` of a whole tile with
``res_ready`` held high delivers its 32 result beats in 32 consecutive cycles
while a ``LOAD`` of a tile of the other parity, fed a fill beat every cycle,
consumes its 32 fill beats in 32 consecutive cycles.

A write beat whose mask is partial within the 64-bit word that any bank
stores for it costs its parity one extra cycle. Two operand-consuming micro-ops never move
beats in the same cycle.

A ``CREAD`` micro-op accepted at edge 0 with the unit otherwise idle has
``res_valid`` high for its first beat after edge 7, so the consumer samples it
at edge 8 (a column read latency of 8 cycles).

Under a pseudo-random 75% ``res_ready`` pattern the share of edges with
``res_ready`` high that transfer a result beat is reported, with no bound.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then
   raises ``reg_req``. It holds them while ``reg_req`` is high.
2. The unit performs the access in the ``clk`` domain and raises ``reg_ack``.
   For a read ``reg_rdata`` holds the data while ``reg_ack`` is high; for a
   write it is 0.
3. The requester lowers ``reg_req``, and the unit then lowers ``reg_ack``.
4. The requester raises ``reg_req`` again only after ``reg_ack`` is low.

Each request is performed exactly once. ``reg_addr`` is a register index.
Reads of other indices return 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x54535501
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``count_enable``: event counters count while 1, and an event in
       the cycle of a ``CTRL`` write may be counted under either value;
       [31:1] read 0
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x00000002
     - [0] ``illegal`` (W1C), [1] ``core_reset`` (W1C), [2] ``busy``,
       [3] ``bist_busy``, [4] ``bist_done``, [5] ``bist_fail``; [31:6] read 0
   * - 0x03
     - ``ILLEGAL_UOP``
     - RO
     - 0
     - the first illegal micro-op since ``STATUS.illegal`` was last clear,
       which keeps its value through a clear until the next capture
   * - 0x04
     - ``UOP_COUNT``
     - RW
     - 0
     - micro-ops accepted, wrapping at 2\ :sup:`32`
   * - 0x05
     - ``RESULT_COUNT``
     - RW
     - 0
     - result beats transferred, wrapping at 2\ :sup:`32`
   * - 0x06
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x08
     - ``BIST_CTRL``
     - WO, reads 0
     - 0
     - [0] ``start``
   * - 0x09
     - ``BIST_FAIL``
     - RO
     - 0
     - [15:0] sticky fail flag of each SRAM, bit ``2b + p`` for bank ``b``
       and parity ``p``; [31:16] read 0

- ``STATUS.busy`` is 1 while any accepted micro-op has a beat that has not
  taken effect or a result that has not been transferred.
- ``STATUS.core_reset`` is set by ``rst_n`` and stays set until software
  writes 1 to it. A write performed just before a core reset is undone by the
  reset although it is still acknowledged, and this bit lets software see it.
- ``STATUS.bist_done`` is set when a BIST run ends and cleared when a start
  write is performed.
  ``STATUS.bist_fail`` is the OR of ``BIST_FAIL``.
- A register write in the same cycle as a counter event loads the written
  value, and the event is not counted. A read in the cycle of a counter event
  may return the count before or after it. A W1C write of ``STATUS.illegal`` in
  the same cycle as a new illegal micro-op leaves the bit set, and the new
  micro-op is captured.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL.start`` while ``STATUS.bist_busy`` is 0 starts a run,
and a start while it is 1 is ignored. ``STATUS.bist_busy`` is set when the
start write is performed and cleared when the run ends. ``uop_ready`` is
sampled low from the edge after the one that performs the write, and the run
begins when every accepted micro-op has finished and its results have been
transferred. It clears ``BIST_FAIL``, runs March C- over all 128 words of all
16 SRAMs at once with backgrounds of all zeros and all ones, and sets a fail
flag for each SRAM in which any read mismatched:

``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)``

Each read or write takes one cycle. Let ``X`` be the edge that performs the
start write. A micro-op offered at ``X`` is still accepted, and the run waits
for it. In a unit that is idle and accepts nothing at ``X``, ``uop_ready`` is
sampled low at the 1,286 edges after ``X`` and ``STATUS.bist_busy`` clears at
edge ``X + 1,285``. At the end every row of every tile reads as zero,
``STATUS.bist_done`` is set, and ``uop_ready`` may rise again. Fill and
operand beats are accepted during a run as usual.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled by ``clk``
and ``reg_rst_n`` by ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - case
     - minimum length
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
   * - ``reg_rst_n`` alone
     - 2 ``reg_clk`` cycles
   * - both asserted at the same time, as at power-up
     - ``reg_rst_n`` 2 ``reg_clk`` cycles and ``rst_n`` 12 ``clk`` cycles,
       both counted from the later assertion; either may be released first

**Core reset** (``rst_n``) empties the micro-op queue, the engines, the fill,
operand and result buffers and every beat in flight, and returns every
register to its reset value (so ``STATUS.core_reset`` becomes 1) and any BIST
run is abandoned, which leaves every tile undefined. ``res_valid``,
``uop_ready``, ``fill_ready`` and ``opnd_ready`` are driven low by the edge
after the first edge that samples ``rst_n`` low, and first sampled low at the
edge after that. A transfer at or after the first edge that samples
``rst_n`` low is discarded. Tile contents are kept, but a row or column that a
write micro-op accepted before the reset may or may not have been written, in
any mix of its bytes. Let edge ``R`` be the first edge that samples ``rst_n``
high. ``uop_ready``, ``fill_ready`` and ``opnd_ready`` rise at edge ``R + 4``,
so a transfer offered at edge ``R + 5`` takes place there.

A core reset alone does not disturb the register port. An access that is
pending at the reset is performed exactly once after it. One that was
performed before it is acknowledged normally, so its read data is kept, and
a write that it made is undone by the reset (see ``STATUS.core_reset``). No
access is performed before edge ``R + 5``.

**Register port reset** (``reg_rst_n``) lowers ``reg_ack`` and returns the
``reg_clk`` side of the handshake to idle. An access in progress is performed
once or not at all, and which one is not defined. ``reg_req`` must be low when
``reg_rst_n`` is released, and a request raised after the release is a new
one. After the reset the unit does not raise ``reg_ack`` for a new request
until the ``clk`` side has finished with the old one. ``reg_rst_n`` has no
other effect. When both resets are asserted, an access in progress is
performed once or not at all, as for ``reg_rst_n`` alone.
