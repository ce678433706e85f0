Integration notes
=================

Each core has one tile transpose and shuffle unit (``tsu``). It is an L-shaped
hard block in ASAP7 that wraps the core's vector register file, which sits in
the notch of the L. The eight bank partitions inside it are hardened and
placed by the unit's own flow, so chip integration sees one block with one
set of views. Its behaviour at the ports is specified in the `Interface`_
page and its organisation in the `Specification`_.

The design is not signed off. The floorplan described here is the one that
the flow builds now, with every bus passing through the partitions. The
partition is signed off on the current RTL. ``make signoff`` from a clean
checkout (run 20) builds both levels to GDS and runs their sign-off: the
partition gives SIGNOFF PASS, and the top SIGNOFF FAIL with 25 checks
passed: 3 router violations at the notch's edge, setup -15.8 ps at SS on
one endpoint (the operand pipeline's write bus gate enable), 33 pins over
the slew limit, port register skew 66.8 ps against 44.4 ps, and the record
check. The top-level views were last built on run 13's top, which predates
the register core change of the current RTL, so every top-level view
describes a block that is not signed off.

Views
-----

``make handoff`` builds the views of each level from its final database into
``build/handoff/LEVEL/``, where ``LEVEL`` is ``tsu`` or ``tsu_bank``. Views are
build outputs and are not kept in the repository. The partition's views are
needed to build the top's, and they also serve a reader who times inside a
partition.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - view
     - files
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - copy of the level's final GDS, the top's with the partitions in it.
       The SRAMs stay empty cells, since the kit has no layout for
       fakeram7_128x64.
   * - LEF
     - ``LEVEL.lef``
     - The partition's comes from ``write_abstract_lef`` in the slow-corner
       views session. The top's is the notch-free abstract described below.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one corner a session, from the ``func`` SDC without
       ``set_driving_cell``, with extracted parasitics and propagated clocks
   * - netlist
     - ``LEVEL.v``
     - copy of the final netlist. The top's holds the partitions as
       instances of ``tsu_bank``.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted from the final layout. The top's holds its own nets only,
       and each partition's wires stay in the partition's SPEF.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - copies of the level's constraints for each mode

Each Liberty model is written in its own session, because with several
corners loaded every view takes the slow clock-to-output. The parasitics are
extracted, written to SPEF and read back, which is what sign-off reads. The
models have no driver at their inputs, so the receiver's own drivers are
timed against them. The top's session times the copies by the partition's
Liberty of the same corner and stops if the copies in its database differ in
size or pins from the partition's LEF. The SRAM has only a typical Liberty
view, so its arcs are the same in all three corners and the SS and FF
figures of paths through an SRAM are estimates.

The kit's extraction rules have one process corner, so the three SPEF files
carry the same wires.

The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
counts the port budgets from the mean clock arrival at the port registers.
The receiver needs that procedure, or one with the same meaning, to read
them.

The stock abstract of the top blocks every layer over the whole bounding box,
notch included (`Design review`_, R8). The top's LEF is therefore the
abstract of ``flow/tsu/abstract.tcl``, which cuts every obstruction back to
the L. ``make`` copies it into the hand-off only after the notch check has
passed on it and failed on the stock abstract. The check places a block the
size of the notch beside the unit and looks for overlaps on every layer. The
abstract is copied only when it was made from the routed database, so the
hand-off is run with ``TOP_ABSTRACT_SOURCE=build/tsu/closed.odb``. Before the
top is routed the abstract comes from its placement, for the notch check
alone.

``make handoff-bank`` builds the partition's views. ``make handoff-top`` builds
them too and then the top's from the routed top. On run 13's database
(with ``TOP_ABSTRACT_SOURCE=build/tsu/final.odb``) it built all eleven
views of the top, and the notch check found no overlap between the unit's
abstract and a block in the notch. The top's Liberty sessions read setup
-24.2, +123.4 and +179.8 ps and hold -0.5, -1.7 and -2.0 ps at SS, TT and
FF, with the inputs undriven as in the model, where sign-off reads hold
+5.3, +3.0 and +1.1 ps; so the models carry small negative internal hold
slack, and the SS model negative setup slack.

Placement
---------

The unit is an L made of a 3 by 3 grid of partition sites less the top right
one, which is the notch. The die is the bounding box. The vector register file
goes in the notch, which is a placement and routing blockage on every layer,
and the unit's LEF leaves it free. The figures below come from the floorplan
report of the current build (``build/tsu/floorplan.rpt``), which the floorplan
script derives from the partition's abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (bounding box, the LEF's ``SIZE``)
     - 319.572 um wide, 319.410 um tall
   * - notch
     - from (259.200, 232.200) to the die's top right corner, 60.372 um by
       87.210 um
   * - unit area (the L)
     - 96,810 um2
   * - partitions
     - eight copies of 88.704 um by 81.024 um, all placed R0
   * - channels between partitions
     - 11.520 um between columns, 11.904 um between rows

Every partition pin is an edge pin, and the buses pass through the partitions
from copy to copy (`Specification`_, Floorplan). The top owns the regions
around the partitions.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - width (um)
   * - left band
     - outer left edge, full height
     - 28.224
   * - bottom band
     - outer bottom edge, full width
     - 16.128
   * - top band
     - above columns 0 and 1
     - 36.3
   * - spine
     - along both notch edges, right of ``u_bank7`` and above ``u_bank5``
     - 42
   * - tie strip
     - column 2's right edge, on the die edge
     - 2.16

The widths are those of the floorplan script. The die edges are snapped to
the row and site grid, so the top band, the spine and the tie strip come out
up to 0.12 um wider in the report.

The unit's ports sit on the edges below, each group spread evenly over its
span. Each pin is 0.4 um deep on a routing track, the pins of a group
alternate between two layers, and the bits of a beat go in byte order with
each byte's mask bit beside it. The fill bus is the exception: its bits go
bit by bit across the eight 64-bit chunks (``fill_data[0]``,
``fill_data[64]``, ... ``fill_data[448]``, then ``fill_data[1]``), so that
each bit of the fill rotation finds its eight inputs side by side. The spans
were read back from the floorplan database of the current build.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um)
     - layers
   * - bottom (y = 0)
     - ``reg_clk``, ``reg_rst_n``
     - x 1.5 to 2.4
     - M5, M7
   * - bottom
     - ``fill_*``
     - x 5.1 to 167.0
     - M5, M7
   * - bottom
     - ``clk``, ``rst_n``
     - x 172.1 to 174.1
     - M5, M7
   * - bottom
     - ``uop_*``
     - x 197.7 to 238.0
     - M5, M7
   * - left (x = 0)
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
     - y 1.4 to 55.7
     - M4, M6
   * - left
     - ``scan_*``
     - y 285.6 to 316.8
     - M4, M6
   * - notch, vertical (x = 259.2)
     - ``opnd_*``
     - y 233.2 to 318.3
     - M4, M6
   * - notch, horizontal (y = 232.2)
     - ``res_*``
     - x 260.2 to 318.5
     - M5, M7

The bottom edge, which takes the fill bus and the micro-ops, is the longer
outer edge (319.6 um against the left edge's 319.4 um). The operand and
result pins face the register file in the notch. The unit uses M1 to M7 for
signals and M8 and M9 for its power grid, so chip-level signals do not cross
it below M8.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - provide
   * - ``clk``
     - core clock, 888.9 ps (1.125 GHz), and the 10 ns tester clock in
       ``shift``
   * - ``reg_clk``
     - register port clock, 4.0 ns (250 MHz), asynchronous to ``clk``, and
       the 10 ns tester clock in ``shift``
   * - ``rst_n``
     - core reset, active low, synchronous to ``clk``
   * - ``reg_rst_n``
     - register port reset, active low, synchronous to ``reg_clk``

Both resets are synchronous, so both clocks must run while they are asserted.
At power-up both resets are asserted together. ``reg_rst_n`` is then held at
least 2 ``reg_clk`` cycles and ``rst_n`` at least 12 ``clk`` cycles, both
counted from the later assertion, and either may be released first. A core
reset alone needs 4 ``clk`` cycles and a register port reset alone 2 ``reg_clk``
cycles. After ``rst_n`` is first sampled high at edge R, no port accepts a
transfer before edge R + 5. The `Interface`_ page, section Resets, gives what
each reset does alone.

Port timing
-----------

Budgets count from the mean clock arrival at the unit's port registers. The
unit's SDC assumes a BUFx4_ASAP7_75t_R driving each input and a 5 fF load on
each output.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - delay outside the unit
   * - ``opnd_*``
     - notch, vertical
     - 320 ps of ``clk``
   * - ``res_*``
     - notch, horizontal
     - 320 ps of ``clk``
   * - ``uop_*``, ``rst_n``
     - bottom
     - 400 ps of ``clk``
   * - ``fill_*``
     - bottom
     - 445 ps of ``clk``
   * - ``reg_*``, ``reg_rst_n``
     - left (``reg_rst_n`` bottom)
     - 2.2 ns of ``reg_clk``
   * - ``scan_*``
     - left
     - 400 ps in ``func`` (``reg_clk`` for chain 4), 4.0 ns in ``shift``

In ``shift`` every port has 4.0 ns. ``scan_en`` is timed there like the other
inputs, to every scan flop and clock gate, so that the tester may lower it for a
capture and raise it again between two shift edges. Every output comes from
a register or from registers through logic, and no output depends
combinationally on an input.

Power
-----

The unit has one supply pair, VDD and VSS. Bumps on a 50 um grid over the L
feed its M8 and M9 straps directly, VDD and VSS alternating (M8 2.0 um
straps in pairs every 6.25 um, M9 4.0 um straps in pairs every 10 um). The
current
build places 45 bumps, 23 for VDD and 22 for VSS, with 16 um pads. The grid is
centred on the die, with the first VDD bump at (9.786, 9.705) and no pad
over the notch (``build/tsu/pdn.rpt``). The M9 straps lie under these pads, so the unit must
be placed where the chip's bumps fall on these sites. The notch has no unit
power, and the register file there needs its own.

The static IR budget is 2.0% in the unit's top grid and 0.4% in each
partition, 2.4% at full load and 3% at 1.25 times full load. The chip's bump
and package drop comes on top of that.

Full-load power is about 133 mW, an estimate. On the routed top of the first
full pass the whole unit's standard cells drew 86.8 mW at SS over the
workload's full-load window (runs, Phase power and SRAM enables), and the 16
SRAMs add about 46.5 mW at an estimated 3 mW each at full access. The
current floorplan has not been measured.

Scan
----

The unit has full scan with five chains. ``scan_en`` is low in functional
mode, and while it is high every clock gate in the unit is held open.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - length
   * - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - about 7,900 flops each, 2,066 in the top and then 731 in each of
       the eight partitions
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 80 flops

The lengths come from the placement reports of the current build
(``build/tsu/place.rpt`` for the top, ``build/tsu_bank/global_place.rpt`` for
the partition). Both clocks shift at 100 MHz from the
tester, so a full load of chains 0 to 3 takes about 79 us. The SRAMs are not
on the chains. They are tested by the unit's memory BIST through the register
port.

Register port
-------------

The register port is a four-phase request and acknowledge handshake in the
``reg_clk`` domain. The `Interface`_ page, section Register port, gives the
registers. After power-up we expect software to do the following:

1. Read ``ID`` (index 0x00) and expect 0x54535501.
2. Write 1 to ``STATUS.core_reset`` (index 0x02, bit 1) to clear it.
3. Run the memory BIST if wanted by writing 1 to ``BIST_CTRL.start`` (index
   0x08), then poll ``STATUS`` until ``bist_done`` is set, and read
   ``BIST_FAIL`` (index 0x09). On an idle unit ``bist_busy`` clears and
   ``bist_done`` is set at the 1,285th ``clk`` edge after the one that
   performs the start write, and the run leaves every tile at zero.

A write that the unit performed just before a core reset is undone by the
reset but still acknowledged. Software that must know that a write has held
clears ``STATUS.core_reset`` before the write and reads it afterwards. If the
bit is set again, a core reset came in between and the write is repeated. An
access pending at a core reset is performed exactly once after it.

Open items
----------

The top is not signed off. Its whole sign-off run on run 20's closed
database (``make signoff`` from a clean checkout) passes equivalence, the
gate-level bench, hold at every corner in both modes, IR (1.649%), DRC and
LVS. Open, each in ``signoff/pending``:

- Routing: 3 router violations, M2 spacing of port-net wires to the
  notch's obstruction at x 259.19 um.
- Setup -15.8 ps at SS on the write bus gate's enable; slew over 320 ps on
  33 pins at SS (``u_bank1``'s scan links, the result pipeline's flops into
  the ``res_data`` port buffers, ``lane_data`` from ``u_bank7``); port
  register skew 66.8 ps at SS (the fill pipeline's input registers).
- Flat timing across the hierarchy, with the partition's netlist and SPEF in
  every copy: setup -24.7 ps at SS on 93 endpoints (the read bus into the
  read lanes of ``u_bank5``), which sign-off reads met through the
  partition's views; hold passes. A reader who times the unit flat sees
  these misses.

Scan shift through every chain, the design checks, the whole unit's phase
power and SRAM enable check and the four-state simulation pass on run 20's
closed database; the memory BIST passed on run 16's. The partition with
feedthroughs is signed off: its whole sign-off run gives SIGNOFF PASS
(figures at ``0a9d2cd``, repeated in run 20), with ``scan_en`` timed in
shift mode.

.. _Interface: interface.html
.. _Specification: specification.html
.. _Design review: design_review.html
