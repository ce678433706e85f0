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
