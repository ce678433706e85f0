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
