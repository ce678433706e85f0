Partition with feedthroughs: pins, buffers and outline
======================================================

The first full pass could not reach the partitions' M6 area pins from the
top (see ``top_route.rst`` and ``floorplan/r1.rst``), so every bus now passes
through the copies on edge pins. These are the placement runs of the
partition that set its pin plan, its feedthrough buffering and its outline.
All figures are from ``build/tsu_bank/floorplan.rpt`` and ``place.rpt`` at
the commits named, at the slow corner with placement parasitics.

Pin plan
--------

The floorplan script places 1,020 pin columns on the top and bottom edges
(M3 and M5) and 718 pin rows on the side edges (M4 and M6), each pass-through
pin at its partner's coordinate on the opposite edge. The project's
floorplan check confirms it on the placed partition::

  PASS pins edge: 3270 edge pins, 0 away from the die edge
  PASS pins layer: 0 pins off their edge's layers
  PASS pins straight: 1532 pass-through pins, 0 off their partner's coordinate

The first outline, 91.008 by 82.944 um, gave 718 rows on 791 sites, one
every 1.10 sites, because the SRAM column's M6 straps close half the M6
tracks beside the stack and M4 is closed over it. One-track spacing on M6,
the widest pitch, raised that to 1,132 sites on the next outline.

Buffers in series
-----------------

The first placement with feedthroughs missed by 159 ps, all of it on the
feedthrough paths::

  rbus_data[395] (in)  input2226/Y (BUFx2)        57.19
  u_rbus_data_thru.g_bit[395].u_buffer/Y (BUFx2)  56.00
  _24028_/Y (BUFx2)                                43.87
  output3891/Y (BUFx2)                             60.10
                                                 -159.44   slack (VIOLATED)

Synthesis puts a buffer behind each feedthrough cell that drives a port
(``insbuf`` splits the port from the wrapper's net) and ``buffer_ports``
adds another. The place stage now removes both behind every feedthrough
cell, 3,054 buffers, so a copy pays one input buffer and the feedthrough
cell.

The read bus
------------

With the series buffers gone the worst path was a queue head leaving its
copy: 300 ps from the pop port register through the 2:1 select's buffer
tree, against 181 ps. The whole read, queue head through two copies, the
left band and two more copies into the read bus register of the farthest
copy, has no split that closes in one cycle. The read bus register moved
from every partition into the left band (one 512-bit register), which keeps
the column read latency at 8 and removes 512 flops from every copy; the
review of that change moved the budgets again (findings R17 to R21 in the
design review).

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - first feedthroughs
     - 90.432 square
     - 20,183
     - 44.2%
     - -159.4
     - -154,365
   * - series buffers removed
     - 90.432 square
     - 17,130
     - 41.2%
     - -118.2
     - -99,847
   * - read bus register in the band, budgets of R17 and R20
     - 88.128 x 80.256
     - 16,753
     - 46.1%
     - -26.5
     - -264
   * - outline for 47% after the tree
     - 88.704 x 81.024
     - 16,754
     - 45.2%
     - -28.1
     - -2,918

The last row is the outline in ``flow/tsu_bank/settings.tcl``. Its worst
paths run from ``rbus_data`` through the slice's selects to the lane
register, which the clock tree stage's repair closes. After the tree the
partition stood at 48.8% with 717 hold buffers.

Routed partition and the ECO attempts
-------------------------------------

The first routed partition with feedthroughs (outline 88.704 by 81.024 um,
tree of commit ``8a9ea2f``) went through a whole ``signoff run``::

  FAIL  slack        34 of 36 items passed
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 0.41 % (at most 0.4), 2.87 mV at input2584 (1.134, 20.79)
  SIGNOFF FAIL tsu_bank (not signed off): 25 passed; failed: ir, slack, record

Setup missed by 35.8 ps at SS on five endpoints: the read bus into the
slice's selects (``rbus_data[129]`` to ``u_slice_read.lane_data[57]``), a
queue head through the pop port's select to ``bank_rdata``, and one read
bus feedthrough. Hold passed at every corner (+4.3 ps at FF), and so did
routing, DRC, LVS, equivalence, the gate-level bench (22 of 22) and
mutants. The record check failed on the figures that the new design
changed.

The flow's own timing views had read the same database at +21.6 ps. The
extractor annotates the timer directly with values that differ from the SPEF
that it writes: written and read back, the same wires give -35.2 ps, as
sign-off does. The views and every later extraction now read the SPEF back
(``flow/common/extraction.tcl``), with the platform's via resistances set on
the cut layers first. Timing views written before that change were
optimistic by about 57 ps at SS, which the top's figures below inherit.

The budgets of the read bus (``rbus_data`` 450 to 410 ps) and of the own
slots (560 to 520 ps) then moved by 40 ps, which only changes the split of
the cycle between the two levels, and the partition was rebuilt. On its
global routes the worst path became a read bus feedthrough: the
feedthrough cell, placed beside the entry pin, drives the whole 88 um wire
to the opposite edge (26.5 fF, 175 ps of slew, 180 ps through the copy).

An ECO stage on the routed database was tried four ways, and none is in the
flow:

.. list-table::
   :header-rows: 1

   * - repair
     - result
   * - sizing, hold and power recovery on the session's own extraction
     - no setup violation seen (the direct annotation above)
   * - the same on the SPEF read back, global router incremental
     - stopped: a net's stale guides did not reach its pins (RSZ-0074)
   * - sizing and threshold swaps without the incremental router
     - crashed in the router's bookkeeping of changed cells
   * - threshold swaps and sizing, 1,094 cells, incremental router
     - WNS -36.5 to -4.4 ps by the repair's estimate; the detailed route
       of the changed nets reported 275,391 violations at 30% of its first
       pass and was stopped

The next ECO keeps the routed wires of every unchanged net (the last
attempt let the router take the whole design again), and the floorplan
places each feedthrough cell halfway along its wire and sizes it for the
88 um that it drives.
