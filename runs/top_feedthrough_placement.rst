Top placement on the pass-through floorplan
===========================================

The top now holds no bus trunk of its own: every bus crosses the copies in
their feedthroughs, and the top drives the chain heads from its bands and
spine. These runs placed the top on the new floorplan (``flow/tsu/geometry.tcl``:
left band 28.224 um, top band 32, spine 42, bottom band 16, tie strip 2.16,
channels 11.52 and 11.904 um), first against the partition's placed views,
then against its routed ones. Figures are from ``build/tsu/place.rpt``.

Timing-driven placement
-----------------------

``global_placement -timing_driven`` stopped the stage in its own virtual
repair every time::

  [WARNING RSZ-2007] buffering pin wire3011/Y: wire step options empty at round 0, falling back to last valid options
  [CRITICAL RSZ-2008] buffering pin wire3011/Y: wire step options empty

with its changes kept or not (``-keep_resize_below_overflow 0``). The buffer
is one that the placer's virtual ``repair_design`` puts on a long wire, and
the rebuffering after it finds no place for a buffer along that wire. Top
nets that cross the partitions diagonally (the micro-op queue in the bottom
band to the sequencer at the inner corner, for one) have no rows under most
of their length. An incremental timing-driven pass after a first placement
and a real ``repair_design`` stopped in the next repair instead::

  [ERROR RSZ-0090] Max transition time from SDC is 320.000ps. Best achievable transition time is 6388.607ps with a load of 3446.72fF

The top is therefore placed by wire length and repaired afterwards. That
leaves its control paths spread out.

.. image:: top_placed.png

.. list-table::
   :header-rows: 1

   * - run
     - views
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - placement by wire length
     - placed partition
     - -316.5
     - -2,398
     - core reset to the BIST done flag, through the register write decode
   * - register port and BIST registers held in the left band
     - placed partition
     - -454.9
     - -141,749
     - micro-op queue head to the write bus clock gate, through the grant
   * - every unit's registers held beside its ports
     - placed partition
     - -
     - -
     - the placer diverged (GPL-0305)

Holding registers in blocks moved the failure elsewhere rather than removing
it: the grant path from the micro-op queue in the bottom band through the
sequencer at the inner corner to the write bus clock gate in the spine has
nine levels of logic, about 220 um of wire and the gate's 180 ps lead in one
cycle, and without timing-driven placement its logic zig-zags through both
bands. The committed flow places by wire length with no held registers.

Clock tree and global route
---------------------------

The committed flow (placement by wire length, partition views of the first
routed partition with feedthroughs) went on through the clock tree and the
global route. Figures from ``build/tsu/cts.rpt``, ``grt.rpt`` and ``grt.log``:

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (area pins)
     - pass-through floorplan
   * - setup WNS at SS after the tree
     - -22 ps
     - -277.6 ps
   * - setup WNS at SS on global routes
     - -
     - -362.4 ps
   * - hold WNS at FF on global routes
     - -
     - -43.2 ps
   * - register clock arrivals at SS
     - 220 ps of skew
     - 242.5 to 718.2 ps (mean 546.7)
   * - hold buffers
     - 11,393
     - 13,785
   * - global route overflow
     - 74,804
     - 15,769

.. image:: top_feedthrough_congestion.png

The overflow falls to a fifth, and the congestion map above shows where the
rest lies: the top band above columns 0 and 1, the spine's inner corner and the
left band beside the read bus register, where the placement by wire length
left the top's logic. The channels carry their straight hops with room to
spare. The clock tree is the new problem: the top's own registers stand
546 ps deep on average, with 476 ps between the earliest and the latest,
because the units' registers are spread over both bands and the spine; the
latency balance then delayed the partitions' branch by 78 ps to meet that
mean, and hold repair added 13,785 buffers. The next step is timing-driven
placement (see above) or fences for the units, then a tree built per unit.

The same flow against the rebuilt partition's views, whose extraction now
reads the SPEF back (``partition_feedthroughs.rst``), on the tree of commit
``f127d84``: placement -315.9 ps, after the tree -278.0 ps, on global routes
-527.7 ps at SS and -27.5 ps hold at FF, register arrivals 203.7 to
709.3 ps, 13,543 hold buffers and an overflow of 15,697. The top's paths
into and out of the copies lose the 57 ps by which the earlier views were
optimistic, and the spread placement of its control logic does the rest.

The R1 cut table on this placement (``make r1-top``, ``build/tsu/r1.rpt``)::

  between_columns_01  M6  tracks  4923 supply 1140 signal  1776 used_pct  59.2 pass
  row_2               M3  tracks  2272 supply    0 signal   844 used_pct  37.1 pass
  over_u_bank0        M7  tracks  1386 supply  386 signal     0 used_pct  27.8 pass
  nets_with_wires_over_partitions_below_m7 26
  path read_bus     slack_ps  -100.3 from read_bus[173]/QN to u_bank7/rbus_data[173]
  path command      slack_ps    33.7 from u_sequencer.ctl_row_valid/QN to u_bank2/ctl_row_valid

Every cut of every layer is within 70%, and M7 over each copy is 27.8% used,
all of it supply (R11: 95% with area pins). The table still fails on the 26
nets that the congested global route sent over the partitions below M7 and
on the read bus path into ``u_bank7``, two copies from the band register,
timed against the partition view whose extraction read 57 ps optimistic
(``partition_feedthroughs.rst``).
