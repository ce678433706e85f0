Specification
=============

The tile transpose and shuffle unit (``tsu``) sits beside the vector register
file of each server core. It stores eight tiles of 32 rows by 512 bits and
moves them by rows or by transposed columns between the L1 fill bus, the vector
operand and result buses and its own storage. It is built in ASAP7 for a
1.125 GHz core clock as one top level holding eight identical hardened bank
partitions (``tsu_bank``, instances ``u_bank0`` to ``u_bank7``).

What is seen at the ports and registers is specified in the `Interface`_ page,
and the cycle-by-cycle contract between the top and a partition in the
`Bank partition`_ page. This page gives the organisation behind them, the
timing and floorplan plan, and the sizes and margins we derive from it. Both
levels are placed and routed. The cell counts from synthesis and placement,
the partition outline, the pin counts, the band and channel widths and the
routing figures of the first full pass are measured or as built. The track
use at each cut, the timing and hold of the chained paths, the planned cell,
flop and scan chain counts with the areas derived from them, and the SRAM
power, power density and band rail drop are planning estimates. The measured
timing, power and IR drop of the routed levels are in the run records.

Storage and data layout
-----------------------

Each partition holds bank ``b`` of every tile in two fakeram7_128x64 SRAMs. The
``even`` SRAM holds tiles 0, 2, 4 and 6 and the ``odd`` SRAM holds tiles 1, 3,
5 and 7. A 512-bit row is eight 64-bit chunks, and chunk ``c`` of row ``r`` of
tile ``t`` is stored in bank ``(c + r) mod 8`` at word ``{t[2:1], r}`` of the
SRAM of parity ``t[0]``.

The rotation by row index makes both access shapes conflict-free:

- A row access reads or writes the same word in all eight banks. The data is
  rotated by ``r mod 8`` on the way in and out.
- A column beat covers strip ``c`` of rows ``8g`` to ``8g+7``. Bank ``b`` holds
  row ``8g + ((b - c) mod 8)`` of that strip, so the eight banks read eight
  different words in one cycle. A tile is 8 strips by 4 groups, 32 beats.

The SRAM has no write mask. A write beat whose byte mask is partial within a
bank's stored word is a read-modify-write in that bank and holds that SRAM for
two cycles. A bank whose mask is all zero makes no SRAM access.

Units
-----

The top holds the streaming pipelines, the sequencer and the register port.
Each partition holds storage, the read-return queues and one 64-bit slice of
the row-column crossbar.

.. list-table:: Top (``tsu``)
   :header-rows: 1
   :widths: 30 70

   * - unit
     - contents
   * - micro-op input
     - input register and micro-op queue, bypassed when empty, with the
       decoder that flags illegal micro-ops
   * - sequencer
     - in-order dispatch to the row engine and the column engine, parity
       interlock, read-return credits for each port, the read-order FIFO and
       the look-ahead clock-gate enables
   * - operand pipeline
     - input register, two-entry skid FIFO, partial-mask flags for each access
       shape computed on entry, write bus driver
   * - fill pipeline
     - input register, two-entry skid FIFO (``fill_ready`` comes from a
       register), rotation of the row into eight 64-bit fill words
   * - result pipeline
     - lane collector, result FIFO for every beat in flight after a pop,
       output register, ``res_mask``
   * - register port
     - ``reg_clk`` front end, four-phase crossing through two-flop
       synchronizers, control, status, event counters and BIST registers
   * - memory BIST
     - March C- controller for all 16 SRAMs at once through the normal
       command path
   * - reset
     - reset pipeline to the partitions and the release counter that keeps
       every port closed until the partitions have left reset

.. list-table:: Partition (``tsu_bank``)
   :header-rows: 1
   :widths: 30 70

   * - unit
     - contents
   * - commands
     - command registers and bank address generation
   * - storage
     - two SRAM wrappers, each with the BIST multiplexer and its own clock
       gate
   * - read-return queues
     - one for each port, ``RRQ_DEPTH`` entries of 64 bits and a head
       register
   * - crossbar slice
     - write side (write bus to this bank's word and byte mask, rotated for
       rows and transposed back for columns) and read side (read bus to this
       bank's result lane, de-skewed, transposed at 8, 16 and 32 bits or
       broadcast)
   * - merge
     - word and byte mask register for each SRAM, loaded at E3
   * - BIST
     - background generator, comparator and sticky fail flag for each SRAM

The partition takes no parameter, because the hardened copies must be
identical. Its bank number arrives on ``bank_id``, tied at the top.

Sequencing
----------

The sequencer dispatches at most one micro-op a cycle, in the order accepted.
A row micro-op goes to the row engine and a column micro-op to the column
engine. Both engines then issue one beat a cycle.

- A micro-op is dispatched when its engine is free or issuing its last beat,
  and the other engine holds no micro-op or one of the other parity. An
  engine that is issuing its last beat still holds its micro-op, so handing a
  parity from one engine to the other costs one cycle. A tile has one parity,
  so this interlock also orders every access to one tile.
- A read beat needs a credit in the read-return queue of its port. The credit
  is taken at the grant and returned when the top launches the pop of that
  beat. The top counts occupancy itself, so a push never finds a queue full.
- The read-order FIFO holds one entry for every dispatched read micro-op
  (port, beat count and pop shape), 8 entries. Pops take the beats of the
  oldest entry one by one, so results leave in micro-op order even when both
  engines read at once. A per-beat record in grant order would interleave the
  beats of two such micro-ops. A read micro-op waits for dispatch while the
  FIFO is full.
- Two write beats from the operand bus never share a cycle. An
  operand-consuming micro-op is not dispatched while the other engine holds
  one.
- After a read-modify-write beat its parity is blocked for one more cycle,
  because that SRAM writes the merged word at E4.

The grant must resolve in one cycle for back-to-back issue, so its inputs are
registered flags only: the decoded head of the queue, the engine states, the
credit counts, operand and fill availability, and the partial-mask flags
computed when the operand entered. An illegal micro-op is retired by the
sequencer in its turn without any engine.

Pipeline
--------

A column read without contention runs as follows, counted in ``clk`` edges
from the edge that accepts the micro-op.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - register loaded
     - place
   * - E0
     - micro-op input register
     - top, bottom band
   * - E1
     - grant, beat 0 in the column engine's issue register
     - top, spine
   * - E2
     - partition command register
     - partition
   * - E3
     - SRAM clocked with its address, pop launched by the top
     - partition, top
   * - E4
     - read data into the read-return queue (into the head register when
       empty), pop registered
     - partition
   * - E5
     - read bus register
     - top, left band
   * - E6
     - crossbar slice output (result lane)
     - partition
   * - E7
     - result output register, ``res_valid`` high
     - top, spine
   * - E8
     - the consumer samples ``res_valid``
     - outside

The column read latency is 8 cycles against the specification's limit of 9.
Writes use E1 to E3 in the same way, with write data leaving the top at E1 and
the partial-mask merge writing at E4. The micro-op crosses from its input
register in the bottom band to the sequencer at the inner corner of the notch
within the grant cycle, about 220 um.

The read bus register is one 512-bit register in the left band at the middle
row's height. From E4 to E5 a queue head passes at most two copies to the
left and runs along the band to it. From E5 to E6 it drives the head of each
row, and the bus passes at most two copies to the slice's selects and the
lane register (see Floorplan, Chain timing). The first plan had a read bus
register in every partition, which left one cycle to carry a queue head
through four copies. The band register costs no cycle, because the slice now
works on the read bus pins directly.

The read bus register is loaded at E5 for every pop, so each load of a lane
register at E6 takes the read bus of its own pop, and a lane register loads
zero unless its lane enable is set. The read bus register therefore has no
reset, since its contents from before the first pop never reach a result.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - use
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - ``func``
     - everything but the register port front end
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - ``func``
     - register port front end
   * - ``clk`` and ``reg_clk``
     - 10 ns (100 MHz) from the tester
     - ``shift``
     - scan shift

In both modes uncertainty is 27 ps for setup and 8 ps for hold, and every cell
and net carries 5% OCV derates, early and late. Setup is closed at SS (0.63 V,
100 C) and hold at SS and FF. The two ``func`` clocks are asynchronous, and
their only crossings are the synchronizers of the register port.

Port budgets in ``func`` count from the mean clock arrival at the port
registers. Every input is driven by BUFx4_ASAP7_75t_R and every output loaded
with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - clock
   * - ``opnd_*``, ``res_*``
     - 320 ps
     - ``clk``
   * - ``uop_*``, ``rst_n`` and the rest
     - 400 ps
     - ``clk``
   * - ``fill_*``
     - 445 ps
     - ``clk``
   * - ``reg_*``, ``reg_rst_n``
     - 2.2 ns
     - ``reg_clk``
   * - every port in ``shift``
     - 4.0 ns
     - 10 ns clocks

The 320 ps operand and result budget leaves 569 ps of the cycle, 542 ps after
setup uncertainty, between a notch-edge pin and its port register. That
is why those registers sit in the spine right at the notch edges.

Resets
------

Both resets are synchronous and active low. The `Interface`_ page, section
Resets, gives what each does alone and its minimum length. This section gives
the structure behind those figures.

.. list-table::
   :header-rows: 1

   * - case
     - minimum length
     - what it covers
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - the reset pipeline and the gate enable registers
   * - ``reg_rst_n`` alone
     - 2 ``reg_clk`` cycles
     - the front end of the register port
   * - both, as at power-up
     - ``rst_n`` 12 ``clk`` and ``reg_rst_n`` 2 ``reg_clk`` cycles, from the
       later assertion
     - as above, and the request that a random start may leave in the
       ``clk`` end of the register port

A core reset alone empties every queue, engine, buffer and beat in flight and
returns every ``clk`` register to its reset value. It leaves the tiles and the
``clk`` end of the register handshake alone. The ``clk`` end clears itself when
the request falls, so a core reset neither drops nor repeats a register
access. A register port reset alone returns the ``reg_clk`` front end to idle
and touches nothing else.

``rst_n`` reaches the partitions through four registers: the top register, the
top stage (which drives the long nets to the partitions), the partition entry
stage on the partition's ``rst_n`` port, and the partition logic stage that
fans out to the partition's flops. The top's own flops take their reset from
the top register. Each clock-gate enable register loads ``lookahead | reset``
with the reset one stage ahead of the flops that it clocks, so the gate is
open when those flops see reset. In a partition that stage is the entry
stage.

With ``rst_n`` sampled low at edges S1 to S4 and high at R = S5:

.. list-table::
   :header-rows: 1

   * - edge
     - reset pipeline
     - effect
   * - S1
     - top register asserts
     - transfers at this edge are discarded
   * - S2
     - top stage asserts
     - top flops reset, ``res_valid`` and every ready driven low and first
       sampled low at S3, transfers at this edge discarded
   * - S3
     - partition entry stage asserts
     -
   * - S4
     - partition logic stage asserts
     - partition gate enable registers load 1
   * - S5 (R)
     - top register releases
     - every partition flop takes reset, gated ones included
   * - R+1
     - top stage releases
     - top flops run, ports still closed
   * - R+3
     - partition logic stage releases
     - gate enables return to their look-ahead
   * - R+4
     - none
     - first partition edge out of reset, every ready driven high
   * - R+5
     - none
     - first transfer on any port, first register access

The partition release delay is therefore k = 4. The release counter holds
``uop_ready``, ``fill_ready``, ``opnd_ready`` and the ``clk`` end of the
register port closed until after R + 4, so that nothing reaches a partition
stage that is still in reset.

We derive the minimum lengths as follows.

- ``rst_n`` alone is held for the depth of the reset pipeline, 4 cycles. The
  last stage then asserts (S4) before the first one releases (S5), so the top
  and every partition take reset on a common edge and no top state that has
  already left reset meets a partition that has not yet entered it. From a
  random start every stage and every enable register has been loaded from
  ``rst_n`` by S4, and the gated flops take reset at S5 behind open gates.
  The last command that the top launched before its reset (at S1) writes its
  SRAM and pushes its queue by S4, before that reset edge.
- ``reg_rst_n`` alone clears the front end's request and ``reg_ack`` at the
  first ``reg_clk`` edge that samples it low. The second cycle holds them low
  for a whole period, so the requester sees ``reg_ack`` low before it may
  raise a new request.
- When both are asserted together, the ``clk`` end may hold a request that a
  random start left in the front end, and only the front end can clear it.
  The first ``reg_clk`` edge after the later assertion can come 4.0 ns later,
  which is 4.5 ``clk`` periods, so after the fifth ``clk`` edge. The cleared
  request then passes the two synchronizer flops and the ``clk`` end's request
  register, and the ``clk`` end sees it low at the eighth edge. We count the 4
  cycles of a core reset alone from there, 8 + 4 = 12, so that a full core
  reset follows anything the ``clk`` end did before it let go, and the reset
  pipeline releases from an idle handshake. The first access at R + 5 then
  comes ten edges after the request was seen low, which also covers a
  metastable first synchronizer flop.

Clock gating
------------

At least 95% of flops sit behind clock gates, and SRAM enables are asserted
only in access cycles. Clock gates are ICG cells behind the ``tsu_clock_gate``
wrapper. Their test enable is tied to ``scan_en``, so every gate is open
during shift.

- In each partition, root-level gates take look-ahead enables one cycle early
  and register them beside the gate. The groups are the write bus and fill
  word registers (E2), each SRAM's clock (E3 and E4), the pop shape
  registers (E5) and the lane register (E6). The `Bank partition`_ page,
  section Clock gating, gives each enable.
- Each SRAM's clock and enables are gated apart from the command registers,
  so a load at half rate stops the SRAM clocks on idle cycles.
- In the top, the entries of the operand, fill and result buffers are gated
  by their load enables. The read bus register's gate is inferred by
  synthesis from its enable, the pop launched at E3 delayed by one register.
- The flops left ungated are mainly the reset pipeline, the enable registers
  and the synchronizers, a few hundred of about 29,200.

Scan
----

The design has full scan with ASAP7 SDFH scan flops and synchronous resets.
There are five chains and none crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
     - planned length
   * - 0 to 3
     - ``clk``
     - top ``clk`` flops, then segment ``i`` of ``u_bank0`` to ``u_bank7``
     - about 7,200 flops
   * - 4
     - ``reg_clk``
     - register port front end
     - about 100 flops

Each partition is stitched once into four segments of about 660 flops, which
the flow ties to ``scan_in[3:0]`` and ``scan_out[3:0]``. The top joins the
segments of all eight copies in series. At 100 MHz a full load of the longest
chain takes about 72 us.

Floorplan
---------

The unit is an L of a 3 by 3 grid of partition sites, less the top right site.
That site is the notch, where the vector register file sits. The die is the
bounding box, and the notch is a placement and routing blockage on every layer.
The hand-off LEF leaves the notch free.

.. list-table:: Partition sites
   :header-rows: 1
   :stub-columns: 1

   * - row
     - column 0
     - column 1
     - column 2
   * - 2 (top)
     - ``u_bank6``
     - ``u_bank7``
     - notch
   * - 1
     - ``u_bank3``
     - ``u_bank4``
     - ``u_bank5``
   * - 0 (bottom)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``

- Partitions are 88.704 um wide and 81.024 um tall, set from the synthesis
  with feedthroughs for 47% utilization (see Sizes and margins). The outline
  is wider than tall so that the unit's bottom edge, which takes the fill
  bus and the micro-ops, is longer than its left edge.
- Channels are 11.52 um between columns and 11.904 um between rows, within
  the specification's 12 um, because the copies stand on the top's placement
  grid (see Partition pins). They carry the straight chain hops, the clock,
  scan and a few control nets.
- Every copy is placed R0, so that a pin on one copy's edge faces the
  matching pin of its neighbour across the channel.
- The SRAM pair stays stacked at the right edge of the partition, odd above
  even, about 17.8 um wide and 46.4 um tall with its halo. It closes M1 to
  M4 over itself, so feedthroughs that cross it use M5 or M6.
- The top owns a left band, a top band, a spine along both notch edges, a
  bottom band and a tie strip along column 2's right edge. Their widths come
  from the track budget below.
- Partitions route on M1 to M6, the top on M1 to M7. M8 and M9 are power.

.. list-table:: Port edges
   :header-rows: 1

   * - ports
     - edge
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``uop_*``, ``fill_*``
     - bottom (outer long edge)
   * - ``opnd_*``
     - notch, vertical edge
   * - ``res_*``
     - notch, horizontal edge
   * - ``reg_*``, ``scan_*``
     - outer left edge

The bottom and left edges are the L's two long outer edges. Fill and
micro-ops enter on the bottom one because the fill pipeline and the micro-op
queue sit in the bottom band, under the heads of the fill chains and below
the channel that leads up to the sequencer. With the partition outline and
the widths below, the bottom edge is about 319.6 um long and the left edge
about 319.4 um, so the bottom edge is the longer one.

Buses through the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass made every bus pin of a partition an M6 area pin under
the top's M7 tracks, and the buses climbed each column on M7. That plan did
not route. Each copy had 1,152 bus pins under the 1,291 M7 tracks over it, so
the trunks needed 89% of M7 over every column, 95% with the supply straps.
OpenROAD's global router does not drop onto an area pin from above. It moves
the pin to the block's edge instead, so the trunks had to be built and guided
by the flow, and every other net between the bottom band and the upper rows
climbed the column channels. The top's global route overflowed by 74,804
after five rip-up rounds, 58% of it vertical M3 in the column channels, and
the detailed route kept 373,007 violations, most of them on M6, V6 and M7
where the trunks met the pins (runs, Top routing).

Every partition pin is therefore an edge pin, and every bus passes through
the partitions. A bus bit that enters a copy on one edge leaves it on the
opposite edge, re-driven by one buffer inside the copy (``tsu_feedthrough``,
one BUFx2_ASAP7_75t_L for each bit, 1,532 in a copy). The flow removes the
buffers that synthesis and the port buffering put behind a feedthrough cell
that drives a port, so each copy adds one input buffer and the feedthrough
cell to a chained bit. Each feedthrough cell stands near the middle of its
line and starts as BUFx4f_ASAP7_75t_L, so that the input buffer and the cell
each drive about half of it. The top drives the head of each chain from a band or
the spine and takes its tail. A chain is at most three copies deep. M7 over
the partitions is left to supply straps and a few long top nets.

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 10 10 12 18 16 14

   * - group
     - bits in, out
     - edges in, out
     - direction
     - head, driven from
     - tail
     - tie-offs
   * - shared: ``wbus_data``, ``wbus_mask``, ``ctl_*``, ``rst_n``,
       ``scan_en``
     - 636, 636
     - top, bottom
     - down each column
     - ``u_bank6``, ``u_bank7`` from the top band, ``u_bank5`` from the
       horizontal spine
     - ``*_thru`` of ``u_bank0``, ``u_bank1``, ``u_bank2``, unconnected
     - none
   * - fill words (``fill_word``, ``fill_word_thru``)
     - 192, 128
     - bottom, top
     - up each column
     - ``u_bank0``, ``u_bank1``, ``u_bank2`` from the bottom band
     - ``fill_word_thru`` of ``u_bank6``, ``u_bank7``, ``u_bank5``,
       unconnected
     - ``fill_word[191:128]`` of the five copies above row 0 and of
       ``u_bank2``, in the channel or band below each
   * - result lanes (``lane_chain``, ``lane_data``)
     - 128, 192
     - bottom, top
     - up each column
     - ``u_bank0``, ``u_bank1``, ``u_bank2``
     - ``u_bank6`` and ``u_bank7`` into the top band, ``u_bank5`` (two
       slots) into the horizontal spine
     - ``lane_chain`` of row 0, in the bottom band
   * - read bus (``rbus_data``, ``rbus_data_thru``)
     - 512, 512
     - left, right
     - right along each row
     - ``u_bank0``, ``u_bank3``, ``u_bank6`` from the read bus register in
       the left band
     - ``rbus_data_thru`` of ``u_bank2``, ``u_bank5``, ``u_bank7``,
       unconnected
     - none
   * - read data (``bank_rdata_chain``, ``bank_rdata``)
     - 128, 192
     - right, left
     - left along each row
     - ``u_bank2``, ``u_bank5``, ``u_bank7``
     - ``u_bank0``, ``u_bank3`` (three slots) and ``u_bank6`` (two slots)
       into the read bus register in the left band
     - ``bank_rdata_chain`` of ``u_bank2`` and ``u_bank5`` in the tie strip,
       of ``u_bank7`` from the vertical spine

The fill words go up the columns while the write bus goes down. Fill enters
on the bottom edge and the fill pipeline sits in the bottom band, so the heads
of the fill chains are the copies of row 0, and the 512 fill bits are never
carried to the top band.

The gather and scatter groups carry one 64-bit slot for each copy. Bits
[63:0] belong to the copy itself, and a copy passes slot s of its chain input
on as slot s + 1 of its output (``bank_rdata[64 + j]`` is
``bank_rdata_chain[j]``, and the same for ``lane_data``). Fill words run the
other way: ``fill_word_thru[j]`` is ``fill_word[64 + j]``. At the ends of the
chains this gives ``u_bank0.fill_word`` = {word 6, word 3, word 0},
``u_bank6.lane_data`` = {lane 0, lane 3, lane 6} and ``u_bank0.bank_rdata`` =
{read data 2, read data 1, read data 0}. The `Bank partition`_ page gives the
ports.

Pin rules:

- A pass-through pin sits at the same coordinate and on the same layer on
  both edges of the copy. The hop across a channel is then one straight wire
  on one track, and so is the copy's own wire.
- In the gather and scatter groups the channel hop is straight and the
  copy's internal path shifts by one slot. The pins of the three slots are
  interleaved bit by bit on neighbouring sites, so bit k of slot s sits next
  to bit k of slot s + 1 and the shift is one pin site.
  For example ``u_bank1.bank_rdata[k]`` faces ``u_bank0.bank_rdata_chain[k]``,
  which ``u_bank0`` drives out as ``bank_rdata[64 + k]`` from the next site.
- The tied inputs at the start of each chain get tie cells in the top. The
  right edges of ``u_bank2`` and ``u_bank5`` lie on the die edge, so the tie
  strip holds theirs (R16).

Partition pins
~~~~~~~~~~~~~~

A column is a pair of pins at one coordinate on the top and bottom edges, and
a row a pair on the left and right edges. Columns use M3 and M5, rows M4 and
M6, at two tracks' spacing on M3, M4 and M5 and at every track on M6, the
widest pitch. Over the SRAM stack only the layer above the SRAM remains: M5
for the columns over the SRAM column (M3 stops short of the hold strip) and
M6 for the rows in the stack's rows. Sites under the partition's M5 and M6
straps are left out, and in the stack's rows the M6 straps come every 2.7 um.
At ASAP7's pitches (M2 36 nm, M3 36, M4 48, M5 48, M6 64, M7 64) the outline
has 1,433 column sites and 1,132 row sites, and the pins are spread evenly
over them.

.. list-table:: Pins on each partition edge (as built)
   :header-rows: 1

   * - edge
     - layers
     - pins
     - sites
     - use
   * - top
     - M3, M5
     - 956: shared inputs 636, ``fill_word_thru`` 128, ``lane_data`` 192
     - 1,433
     - 67%
   * - bottom
     - M3, M5
     - 956: shared ``_thru`` outputs 636, ``fill_word`` 192,
       ``lane_chain`` 128
     - 1,433
     - 67%
   * - left
     - M4, M6
     - 718: ``rbus_data`` 512, ``bank_rdata`` 192, clock, ``bank_id``, scan
       and ``bist_fail`` 14
     - 1,132
     - 63%
   * - right
     - M4, M6
     - 640: ``rbus_data_thru`` 512, ``bank_rdata_chain`` 128
     - 1,132
     - 57%

A slot that has a pin on one edge only still takes its column or row, so the
copy has 1,020 columns and 718 rows. The even spread puts 604 columns on M3
and 416 on M5, 126 of them over the SRAM column, and 199 rows on M4 and 519
on M6, 251 of them in the stack's rows.

The groups follow the data flow. Columns run left to right: lanes, write bus
(each chunk's eight mask bits ahead of its 64 data bits), fill words and
commands. Rows run bottom to top: read data, read bus bits 0 to 255, the
unchained pins (``clk``, ``bank_id``, ``bist_fail``, ``scan_in``,
``scan_out``) and read bus bits 256 to 511.

Two placements matter for the timing estimates below. The command pins sit at
the right end of the top and bottom edges, nearest the spine. At the left end
they would add about 60 um of top band to the look-ahead enables of
``u_bank0``, about 28 ps. The read data lie in one block at the foot of the
side edges, within about 13 um of the bottom corner, and the read bus spreads
over the rest of the edge. Row 0's read data therefore climb a little more
than a row pitch of the left band to the read bus register, which the chain
timing below includes.

Column pitch is a multiple of 576 nm (the M3, M5 and M7 pitches) and row
pitch a multiple of 192 nm (M4 and M6), so that every copy's pins lie on the
top's tracks. The outline is on the same grids, so the channels come out at
11.52 um and 11.904 um. The left and bottom band widths are rounded up to the
same grids.

Top-owned regions
~~~~~~~~~~~~~~~~~

.. list-table:: Top-owned regions
   :header-rows: 1
   :widths: 14 22 30 8 26

   * - region
     - place
     - holds
     - width (um)
     - set by
   * - left band
     - outer left edge, full height
     - register port, BIST controller, read bus register at the middle
       row's height
     - 28.224
     - 744 vertical nets between rows 0 and 1 at 70% (R19)
   * - top band
     - above columns 0 and 1
     - repeaters and hold cells for the heads ``u_bank6`` and ``u_bank7``,
       and the result pipeline where the placer keeps it
     - 36.3
     - 1,221 horizontal nets at the spine end on the global route; the most
       that keeps the bottom edge the longer one
   * - spine
     - right of ``u_bank7`` and above ``u_bank5``, from the partition edge
     - operand pipeline and write bus driver (vertical arm), result pipeline
       (horizontal arm), sequencer at the inner corner
     - 42
     - 1,040 and 1,050 nets at 67% and 68%
   * - bottom band
     - outer bottom edge, full width
     - micro-op input and queue, fill pipeline
     - 16
     - 370 horizontal nets at 65%, and the fill pipeline's cells
   * - tie strip
     - column 2's right edge (die edge), rows 0 and 1
     - tie cells for the read data chain inputs of ``u_bank2`` and
       ``u_bank5``
     - 2.16
     - 256 tie cells in rows of 40 sites
   * - channels
     - between partitions
     - chain hops, clock, scan, repeaters
     - 11.52 between columns, 11.904 between rows
     - the specification's limit of 12, on the top's placement grid

The left band takes the read data of the three rows (192, 192 and 128 bits)
into the read bus register at the middle row's height and drives its 512 bits
into the three row heads. Each read bus bit runs from the register down to
row 0 and up to row 2, so every horizontal cut through the band is crossed by
512 read bus nets, and by the read data of the row beyond it. At 24 um the
cut between rows 0 and 1 would use 76% of the band's vertical tracks (R19).

The top band carries the write bus, mask and commands to the heads of columns 0
and 1, and the lanes of both columns to the result pipeline on the horizontal
spine. The vertical spine takes the operand bus in from the notch edge and
carries the write bus and commands up to the top band and down to ``u_bank5``,
and the lanes of columns 0 and 1 down to the result pipeline. The bottom band's
fill pipeline is laid out bit by bit under column 1, and the fill word
registers sit under the column that each word goes to, so only the 192 fill
bits of column 0 and the 128 of column 2 run along the band.

The placer keeps the result pipeline in the top band rather than on the
horizontal spine, next to the lanes of columns 0 and 1, so its outputs cross
the band's spine end as well. On the global route of a 32 um band, 1,221 nets
crossed the cut at x = 205 um (M2 387, M4 474, M6 360) against about 1,500
tracks left by the router's derating, and the band overflowed there
(``runs/top_closure.rst``). The band is therefore 36.3 um, the widest that
keeps the bottom edge the longer outer edge.

With these widths and the partition outline the die is about 319.6 um wide
and 319.4 um tall, and the L about 96,800 um2, 57,500 um2 of it partitions.
The spine's 7,700 um2 hold about 5,900 flops and 3,700 um2 of cells (R4),
about 48% before the clock tree. The floorplan script snaps each width to
its grid and computes the die from the partition's abstract.

Track budget
~~~~~~~~~~~~

We count tracks at cuts through every band, channel and partition. A vertical
cut is crossed by the horizontal layers (M2, M4, M6) and a horizontal cut by
the vertical layers (M3, M5, M7). A layer's use at a cut is its supply share,
plus the local logic's share of the tracks left, plus the nets that cross the
cut. No layer may exceed 70%, M7 included. Supply shares:

- M2 rails on every cell row, one track in 7.5: 13%, in the top and the
  partition.
- Partition M5 straps, pairs 0.120 um wide every 2.7 um: 8 of 56 tracks,
  14%.
- Partition M6 straps, pairs 0.288 um wide every 10.8 um: 12 of 169 tracks,
  7%. Over the SRAM stack they come every 2.7 um, 28%.
- Top M7 straps, pairs 0.544 um wide every 10.8 um over the bands, spine and
  channels: 20 of 169 tracks, 12%. Now that the buses are off M7, the top
  adds straps over the partitions, pairs every 5.4 um, 24%. M7 over a copy
  could take straps up to about 60% of its tracks before it reaches the
  limit.

Where the top places logic (left band, spine, bottom band) we take the local
demand from the partition's own global route at depth 14 (17,505 placed
cells): M2 45%, M3 45%, M4 21%, M5 19%, M6 1% of the tracks left by supply.
The top band, the channels and the tie strip hold only repeaters, hold cells
and tie cells, and we take a third of those figures there. Crossing nets are
spread over the layers of their direction so that each layer ends at the same
share, except at partition edges, where the pin layers fix them.

.. list-table:: Tracks used at each cut (planning estimate)
   :header-rows: 1
   :widths: 34 8 8 8 8 8 8 8 10

   * - cut
     - span (um)
     - nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - left band, horizontal, between rows 0 and 1
     - 28.224
     - 744
     -
     - 70%
     -
     - 70%
     -
     - 70%
   * - left band, horizontal, between rows 1 and 2
     - 28.224
     - 680
     -
     - 66%
     -
     - 66%
     -
     - 66%
   * - left band, vertical, one row
     - 81.024
     - 718
     - 52%
     -
     - 37%
     -
     - 37%
     -
   * - top band, vertical, at the spine
     - 32
     - 1,040
     - 64%
     -
     - 64%
     -
     - 64%
     -
   * - top band, vertical, between columns 0 and 1
     - 32
     - 848
     - 55%
     -
     - 55%
     -
     - 55%
     -
   * - top band, horizontal, over one column
     - 88.704
     - 956
     -
     - 28%
     -
     - 28%
     -
     - 28%
   * - vertical spine, horizontal
     - 42
     - 1,040
     -
     - 67%
     -
     - 67%
     -
     - 67%
   * - vertical spine, vertical
     - 82.4
     - 598
     - 52%
     -
     - 32%
     -
     - 32%
     -
   * - horizontal spine, vertical, at the inner corner
     - 42
     - 1,050
     - 68%
     -
     - 68%
     -
     - 68%
     -
   * - horizontal spine, horizontal, under the notch
     - 59.8
     - 787
     -
     - 49%
     -
     - 49%
     -
     - 49%
   * - bottom band, vertical
     - 16
     - 370
     - 65%
     -
     - 65%
     -
     - 65%
     -
   * - bottom band, horizontal, under column 1
     - 88.704
     - 714
     -
     - 45%
     -
     - 38%
     -
     - 38%
   * - column channel, horizontal
     - 11.52
     - 80
     -
     - 22%
     -
     - 22%
     -
     - 22%
   * - column channel, vertical, one row
     - 81.024
     - 640
     - 26%
     -
     - 17%
     -
     - 38%
     -
   * - row channel, horizontal, one column
     - 88.704
     - 892
     -
     - 37%
     -
     - 26%
     -
     - 12%
   * - channel between rows 1 and 2, vertical
     - 11.904
     - 120
     - 29%
     -
     - 29%
     -
     - 29%
     -
   * - tie strip, vertical, one copy
     - 81.024
     - 128
     - 13%
     -
     - 3%
     -
     - 6%
     -
   * - partition, horizontal, below the SRAM stack
     - 88.704
     - 1,020
     -
     - 70%
     -
     - 53%
     -
     - 24%
   * - partition, horizontal, through the SRAM rows
     - 70.3 (M3)
     - 1,020
     -
     - 76%
     -
     - 53%
     -
     - 24%
   * - partition, vertical, left of the SRAM
     - 81.024
     - 704
     - 52%
     -
     - 32%
     -
     - 49%
     -
   * - partition, vertical, beside the SRAM stack
     - 33.8
     - 453
     - 52%
     -
     - 48%
     -
     - 58%
     -
   * - partition, vertical, over the SRAM stack
     - 46.4
     - 251
     -
     -
     -
     -
     - 63%
     -

The nets at the main cuts:

- Left band between rows 0 and 1: the 512 read bus bits going down to
  ``u_bank0``, the 192 read data bits of row 0 going up to the read bus
  register, and about 40 others. Between rows 1 and 2: the 512 read bus bits
  going up to ``u_bank6``, the 128 read data bits of row 2 coming down, and
  about 40 others.
- Top band at the spine: write bus and mask (576) and the shared commands,
  reset and scan enable (60) going left, the lanes of columns 0 and 1 (384)
  going right, and about 20 others. Between columns 0 and 1 the lanes of
  column 1 have left the band.
- Vertical spine: the same 636 shared bits, each one run from the top band
  down to the horizontal spine, the 384 lanes down, and about 20 flags
  between the operand pipeline and the sequencer.
- Horizontal spine at the inner corner: the 636 shared bits to ``u_bank5``,
  the 384 lanes of columns 0 and 1 and about 30 result pipeline and
  sequencer nets.
- Bottom band: 192 fill bits to column 0, 128 to column 2, and the micro-op,
  fill handshake and reset nets, about 50.
- Channel between rows 1 and 2: the nets between the register port and BIST
  controller in the left band and the sequencer, about 120.
- Inside a copy, the 892 vertical feedthroughs and up to 128 own-slot nets
  cross a horizontal cut, 604 of them on M3 and 416 on M5 as the pins lie
  (see Partition pins). The 640 horizontal feedthroughs and the 64 own read
  data bits cross a vertical cut, 189 on M4 and 515 on M6. Through the SRAM
  column 251 of them pass over the stack on M6 and the rest beside it.

The worst cut of the top is the left band between rows 0 and 1, at 69.6%,
just within the limit. Inside a copy, M3 through the SRAM rows comes to about
76% by this estimate, over the limit. The plan had about 440 columns on M3,
and the even spread of the pins as built puts 604 there, because the M3
sites are the denser ones. The partition's global route is the measure of
that cut.

The floorplan is accepted at placement and global route on these figures: no
area pin on any partition, every chain hop straight, at most 70% of each
layer's tracks used at every cut, the longest one-cycle chained path closing
at SS with placement parasitics, and the column read latency at most 9.

Chain timing
~~~~~~~~~~~~

Every chained path must close in one cycle at SS. A write reaches its SRAM at
E3 (see Pipeline), so the write bus, commands and fill words close from their
head registers (E1) to the E2 registers of the last copy of each chain. A read
takes two cycles on the read bus: from a queue head register (E4) to the read
bus register in the left band (E5), and from there to the lane register (E6)
of every copy. The estimates use these figures, for SS and from single-stage
calculations in OpenSTA with the kit's SS libraries and the flow's layer RC:

- Launch takes 65 ps from clock to output (DFFHQNx1), plus 40 ps of skew
  allowed between a top register and a copy's leaves (R14).
- A repeated wire with BUFx12f every 150 to 200 um takes about 45 ps per
  100 um on M7 and 50 on M6, against 60 to 70 on M4 and M5 and 80 on M3, so
  long top runs use M6 and M7.
- A copy's feedthrough (its input buffer and BUFx2_ASAP7_75t_L), 90 um
  inside and the 12 um hop, takes 92 ps when the next copy is its load and
  81 ps into the top.
- An own-slot output takes the partition's budget of 302 ps, plus 25 ps for
  the chain's load of about 18 fF against the 5 fF of the partition's own
  view.
- Everything outside the partition's own budgets gets a 5% late derate, and
  the head branches get the hold delays listed below.

Each path is held to the partition's input budget at the last copy (the
`Bank partition`_ page, section Budgets). The lanes and the read data are
held to the 862 ps of the result and read bus registers less 20 ps of setup
and 40 ps of skew.

.. list-table:: One-cycle estimates of the chained paths at SS (ps)
   :header-rows: 1
   :widths: 40 20 8 10 22

   * - path
     - top wire
     - copies
     - budget
     - arrival, margin
   * - write bus, vertical spine to ``u_bank0``
     - 257 um
     - 2
     - 600
     - 420, +180
   * - write bus, vertical spine to ``u_bank2``
     - 168 um
     - 1
     - 600
     - 281, +319
   * - commands, sequencer to ``u_bank0``
     - 240 um
     - 2
     - 600
     - 412, +188
   * - fill words, bottom band to ``u_bank6``
     - 10 um, 73 ps hold delay
     - 2
     - 600
     - 380, +220
   * - look-ahead enables, sequencer to ``u_bank0``
     - 240 um
     - 2
     - 450
     - 412, +38
   * - look-ahead enables, sequencer to ``u_bank1``
     - 137 um
     - 2
     - 450
     - 363, +87
   * - read, source half: ``u_bank2`` through ``u_bank1`` and ``u_bank0`` to
       the read bus register (E4 to E5)
     - band leg to row 1, up to about 130 um
     - 2
     - 802
     - about 600 to 640, +160 to +200
   * - read, far half: read bus register to the last copy of each row
       (E5 to E6)
     - band leg, fanout of three, about a row pitch
     - 2
     - 450
     - about 390 to 420 at the last copy, +30 to +60
   * - lanes, ``u_bank0`` to the result output register
     - 335 um
     - 2
     - 802
     - 710, +92

These are estimates. The tightest paths are the look-ahead enables to
``u_bank0`` (+38) and the far half of the read (+30 to +60). The far half's
450 ps at the last copy leaves the slice 412 ps for its element and chunk
selects and the lane register's setup (R17). The LVT feedthrough cell counts
against no target, since only SLVT is limited.

In the first plan the read bus register stood in every copy, and one cycle
carried a queue head from ``u_bank2`` through four copies and the left band
to ``u_bank5``. The read bus register in the left band splits that path and
takes the place of the copies' registers, so the column read latency stays
at 8 cycles. Writes take no band register, because a write landing one cycle
late would meet a read of the same parity that the interlock grants one cycle
after it (R12).

Hold is budgeted at the head position (R14). Every chained input of a copy but
the read bus has a minimum input delay of 40 ps, so the top delivers it at
least 40 ps after the head copy's mean leaf clock. The top's tree keeps the
registers that drive chain heads within about 40 ps of the copies' leaves at
SS, about 24 ps at FF if the skew scales with the top's latency (269 against
442 ps). A head register close to its head copy then falls short at FF, since
30 ps from clock to output less 24 ps of skew is far below 40 ps. Hold is
repaired on the top's branch into the head copy only, never inside a copy,
where a delay would slow every position of the chain. The read data and lane
chains start at copy registers and cross at least one copy before any capture,
so they need no repair. The read bus starts at the band register, and in every
copy three levels of selects stand between its pins and the lane register, so
it has no minimum input delay (R18).

.. list-table:: Hold at the chain heads (planning estimate, ps)
   :header-rows: 1

   * - head
     - driven from
     - arrival at FF
     - short
     - delay at FF, its cost at SS
   * - fill words into ``u_bank0``, ``u_bank1``, ``u_bank2``
     - fill word registers under each column, about 10 um
     - 7
     - 33
     - 35, about 75
   * - write bus into ``u_bank5``
     - vertical spine, 25 um and more
     - 14
     - 26
     - 30, about 60
   * - write bus into ``u_bank7``
     - vertical spine, 55 um and more
     - 24
     - 16
     - 20, about 45
   * - commands into ``u_bank5``
     - sequencer, about 100 um
     - 39
     - 1
     - a few
   * - commands into ``u_bank7``, every group into ``u_bank6``
     - 137 um and more
     - 51 and more
     - none
     - none

Delay cells take about 2.2 times as long at SS as at FF (HB1xp67: 26 and
58 ps), and the setup estimates above include these costs. At SS the same
heads arrive at least 23 ps after the leaves, and the repair for FF covers
them.

Power
-----

The workload has three phases, and the targets bound standard-cell power
against the full-load phase.

.. list-table::
   :header-rows: 1

   * - phase
     - activity
     - standard-cell power
   * - idle
     - clock running, no micro-ops
     - at most 15% of full load
   * - partial
     - row loads alone at half rate
     - at most 40% of full load
   * - full load
     - full-rate ``CREAD`` transpose with a concurrent ``LOAD`` of the other
       parity on random data
     - reference

At full load every SRAM is accessed every cycle, the transposed parity by
reads and the loaded parity by writes. At 3 mW each (an estimate for the
SRAM, which has only an abstract model) the 16 SRAMs draw 48 mW. In the
partial phase eight SRAMs work at half rate, about 12 mW. At the plan's
estimate of about 1.45 W/mm2 the L of about 96,800 um2 draws about 140 mW at
full load. The
sign-off figures come from the full-load window of the workload run, on the
final netlist with parasitics.

Power comes from bumps on a 50 um grid over the L, VDD and VSS alternating,
so each rail has one bump per 5,000 um2 (about 18 per rail over the L). M8
and M9 carry it, fed at each bump's pad area: M8 straps 2.0 um wide in pairs
every 6.25 um and M9 straps 4.0 um wide in pairs every 10 um, about two
thirds and four fifths of those layers, since they carry no signal. The top
has M7 straps that reach the partitions' supply pins on M6, in pairs every
10.8 um over the bands and the spine and every 4.6 um over the partitions,
where no bus runs on M7. In the bands the rails are the weak part: the fill
pipeline's buffers draw up to 26 uA per um of rail, which drops about 2%
along 10.8 um of M1 and M2 at 1.25 times full load. Straps every 5.4 um
halve that, but their via stacks close 9% of the M3 and M5 tracks, which
the spine's corner cannot spare.
Partitions have M1 rails and M5 and M6 straps, with M6 straps four times as
dense over the SRAM stack. SRAM pairs sit under bumps where the grid allows.

.. list-table:: Static IR drop budget
   :header-rows: 1

   * - level
     - at measured full load
     - at 1.25 times full load
   * - partition
     - 0.4%
     - 0.5%
   * - top
     - 2.0%
     - 2.5%
   * - unit
     - 2.4%
     - 3.0% (the limit)

The drops of the two levels add, so the limit is shared out between them. The
top's share is tight at this density, so the top grid's drop is estimated at
the floorplan with expected currents before the straps are fixed.

Sizes and margins
-----------------

.. list-table:: Cell estimates
   :header-rows: 1

   * - level
     - cells
     - SRAMs
   * - partition
     - 21,000
     - 2
   * - top
     - 16,000
     - none
   * - unit
     - 8 x 21,000 + 16,000 = 184,000
     - 16

These are planning figures. The first synthesis replaces them, and the
partition size and utilization are set from it.

.. list-table:: Large registers (flops)
   :header-rows: 1

   * - register
     - level
     - flops
   * - operand input register and two-entry skid, 3 x (512 + 64)
     - top
     - 1,728
   * - fill input register and two-entry skid, 3 x 512
     - top
     - 1,536
   * - result output register and five-entry FIFO, 6 x (512 + 64)
     - top
     - 3,456
   * - read-order FIFO, 8 entries of port, beat count and pop shape
     - top
     - 224
   * - read-return queues with heads, 2 x (12 + 1) x 64
     - partition
     - 1,664
   * - write bus and mask register (E2) and fill word
     - partition
     - 640
   * - read bus register (E5), in the left band
     - top
     - 512
   * - lane register (E6)
     - partition
     - 64
   * - merge registers, 2 x (64 + 8)
     - partition
     - 144

A partition thus has about 2,640 flops with its control and the top about
8,100, about 29,200 in the unit. The partition's flops take about
2,640 x 0.3645 = 960 um2 as SDFHx1. With about 18,000 other cells at a mean
of 0.12 um2 the partition has about 3,100 um2 of standard cells, which at 47%
need about 6,600 um2 of core beside the SRAM pair (2 x 16.7 x 21.6 um).

Read-return queue depth
~~~~~~~~~~~~~~~~~~~~~~~

``RRQ_DEPTH`` is the sizing parameter of the partition, with 8 to 14 accepted.
A credit is held from the grant (E1) until the top launches the pop (E3), so
three credits keep one beat a cycle with ``res_ready`` high. The rest is
read-ahead that lets an engine run on while the consumer stalls, and the
sustained rate under back-pressure follows from it. Each entry costs 128 flops
and their multiplexer cells in a partition.

The first full synthesis at 12 entries gave 13,281 cells (3,180 flops), and
the placed partition 14,993 cells without fill, decap and taps. The plan
expected 21,000. We set ``RRQ_DEPTH`` to 14, the top of the accepted range and
so the depth nearest the plan, which gives 13,856 cells (3,436 flops) at
synthesis and 15,599 placed cells at 47.7% utilization of the 82.6 um
partition.

.. list-table:: Partition size by queue depth (flow of this repository)
   :header-rows: 1

   * - ``RRQ_DEPTH``
     - synthesized cells
     - flops
     - placed cells
   * - 12
     - 13,281
     - 3,180
     - 14,993
   * - 14
     - 13,856
     - 3,436
     - 15,599

The partition stays about a quarter below the plan at every accepted depth.
The plan counted about 18,000 cells besides the flops, at a mean of
0.12 um2. The crossbar slice and the queue read multiplexers map onto
ASAP7's AND-OR and OR-AND cells, which select two to four inputs in one cell,
so the logic beside the flops is about 10,500 cells at synthesis and about
12,000 after placement repair. No function was added or removed to reach the
planned size. The partition edge follows from the measured size at 47%
utilization, 82.6 um in place of the planned 88 um.

The feedthroughs add 1,532 buffers to each copy (one for each pass-through
bit, see Floorplan), and the read bus register left the partition for the
left band. The outline is set from the synthesis with both changes, for 47%
after the clock tree and hold repair: 88.704 um wide and 81.024 um tall, on
the top's placement grids (R21). It is wider than tall so that the unit's
bottom edge comes out longer than its left edge (see Floorplan).

Result FIFO depth
~~~~~~~~~~~~~~~~~

The top launches a pop only when it holds a free place in the result FIFO, and
a place frees at a result transfer. A beat whose pop leaves the top at E3 still
passes the pop register (E4), the read bus register in the left band (E5) and
the lane register (E6) before it reaches the output stage at E7, so four beats
are in flight after a pop.

A place freed by a transfer counts only from the next cycle. ``res_ready``
then reaches the output stage and the place count, but no pop decision: on
the first floorplan that path ran from the result port at the notch across
the die into the sequencer and missed setup by about 215 ps at SS. The late
count costs one place, so the FIFO has five entries behind the output
register, which keeps one beat a cycle while the free places travel round the
loop. This is the 3,456 flops in the table above, and the main reason for the
spine's width.

.. _Interface: interface.html
.. _Bank partition: partition.html
