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

Timing-driven placement with the scan enable held
-------------------------------------------------

The placer's failures had one cause: ``scan_en``. After the scan swap its net
has 8,392 pins (6.4 to 8.6 pF, the 3.4 pF net of ``RSZ-0090`` is part of its
tree), and left free it set the placer's worst slack at -2.08 ns, took the
net weights, and its first repeater was the wire buffer that the placer's
rebuffering stopped on (``RSZ-2008``; with later views the unguarded run no
longer stopped, so that link was not reproduced). The place stage now holds
``scan_en`` at 0 and its net dont_touch during global placement only, and
``repair_design`` buffers it afterwards. On the same partition views
(figures from ``place.rpt``, ``cts.rpt`` and ``grt.rpt`` of each run, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - by wire length
     - timing driven, ``scan_en`` held
     - the same with ``-routability_driven``
   * - placement WNS / TNS (ps)
     - -315.9 / -3,051
     - -65.6 / -576
     - -83.0 / -1,329
   * - after the tree (old tree), WNS / TNS (ps)
     - -278.0 / -160,406
     - -213.0 / -19,747
     - -290.0 / -115,932
   * - global routes, WNS / TNS (ps)
     - -527.7 / -243,249
     - -353.8 / -132,339
     - -331.9 / -254,938
   * - global route overflow
     - 15,697
     - 3,744
     - 2,944
   * - hold buffers
     - 13,543
     - 11,232
     - 9,652

The routability-driven run was not taken: it doubled TNS on global routes.
The timing-driven placement cleared the congestion at the spine's corner
(about 8,700 of overflow to 1) and closed the sequencer and micro-op paths at
placement.

Clock tree of two trunks
------------------------

The stock tree drove the top's registers through 15 to 24 cells, over the 44
gates' subtrees with sinks 385 um apart on average, and one buffer per
column drove the partitions, so their arrivals followed their rows (450 to
649 ps at SS). The new tree (``flow/tsu/cts.tcl``, ``flow/tsu/clock_trunk.tcl``)
builds two combs from a root at the clock port: one for the partition clock
pins, in SLVT, up beside each column's pins with a BUFx8 beside each pin, and
one for the registers, up the left band and both column channels and on up the
spine, with ribs along the row channels and the top band, a buffer at most
60 um apart. The tree builder makes only the trees below the clock gates and
for ``reg_clk``. Ungated registers go in groups of at most 16 within 40 um,
each behind a BUFx12. Every sink is then brought to the latest one by BUFx2
chains, hoisted up each trunk as far as the sinks below share them, and the
tree's buffers stay dont_touch through the repairs. About 540 ps of latency
at SS is the floor: ``u_bank6``'s clock pin is 377 um from the port, and the
partition adds 229 to 293 ps inside.

.. list-table::
   :header-rows: 1

   * - figure (SS, tree stage, wire-length placement)
     - stock tree
     - two trunks
   * - top registers min / mean / max (ps)
     - 450 / 515 / 674
     - 504 / 537 / 611
   * - partitions, pin arrival plus the view's tree (ps)
     - 450 / 543 / 649
     - 528 / 539 / 551
   * - worst clock slew (ps), pins over 60 ps
     - 77, 11
     - 56.6, 0
   * - hold buffers after the stage's repair
     - 13,543
     - 12,252

The hold buffers now come from the 5% derate on 540 ps of latency where
paths split, not from skew: 4,046 are on scan inputs and 1,141 on registers
behind input ports. Stitching the chains by clock leaf after the tree is the
next step for the scan ones.

The result handshake across the die
-----------------------------------

With the timing-driven placement and the new tree, the worst path after the
tree is ``res_ready`` (input budget 320 ps) into the sequencer's pop logic:
-242.2 ps, 15 levels, of which about 200 ps are repeaters from the notch edge
(x 260 um, y 232 um) to the sequencer, which the placer puts in the left band
(x 9 to 19 um, y 91 to 196 um) beside the read bus register and the micro-op
queue. The path exists in the RTL: the result pipeline offers a place that
this cycle's transfer frees (``space = held != PLACES || transfer``). Taking
the transfer term out, so that the sequencer sees only the registered count,
made the bench's whole-tile transpose beside a load span 39 cycles instead of
32 (``+test=workload``), so the FIFO needs one more entry with it. That RTL
change was not made; it is the next fix for the top's setup.

The fill bus and the grid
-------------------------

The fill ports went in byte order, so each bit of the fill rotation took its
eight inputs from the whole 162 um of the fill group, and the bottom band held
about 2,000 of the overflow under columns 0 and 1. In bit order across the
eight chunks (``port_order`` in ``flow/tsu/floorplan.tcl``) each bit's inputs
stand side by side, and the bottom band's overflow fell to about 60.

A grid estimate outside the flow (static drop with each top cell at its
OpenSTA power scaled to 40 mW, each partition at 21.8 mW, times 1.25, sources
at the bump pins) explained the floorplan estimate of R7: the solver adds
OpenSTA's own power of every cell linked to Liberty to the power given by
hand, so ``flow/tsu/ir_estimate.tcl`` counted each cell twice, and 15,135
cells added after the grid had no supply connection in ``place.odb`` (the
place stage now connects them). On the grid as it stood the estimate read
3.9% to 4.7% at 1.25 times full load, half of it in the bands' rails between
M7 stacks 10.8 um apart and the rest in the M8 and M9 mesh. M8 straps of
2.0 um in pairs every 6.25 um and M9 straps of 4.0 um in pairs every 10 um
(they carry no signal) with band M7 straps every 5.4 um brought it to 1.76%
on VDD and 1.64% on VSS with the workload's port activity. M8 and M9 alone,
both 2.0 um every 6.25 um, read 2.9% (every input port at an activity of
0.5); the wider M9 now in the flow was not estimated without the M7
change. With the band
straps every 5.4 um, though, the global route's resources fell by 6% (M3 and
M5 by 9%) and its overflow rose to 7,724, 5,500 of it at the spine's corner.
The band M7 pitch went back to 10.8 um and only the M8 and M9 straps were
kept: on the same placement and tree the overflow was then 2,845. These drops
are estimates from placed databases; no sign-off IR run was possible without
a routed top.

Global route of the top on this flow
------------------------------------

The project's flow on the tree of the commit that adds this record, with the
views of the partition routed on the tree of ``8a4b5d0``, which the
partition runs of this record did not change in pins or outline (figures
from ``place.rpt``,
``cts.rpt`` and ``grt.rpt``, SS unless marked). The global route is not
repaired while it overflows: ``repair_design`` on its routes ran for 30
minutes without finishing its first pass, and ``repair_timing`` had not
finished after 35 minutes on a route with an overflow of 4,187.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS / TNS (ps)
     - after the tree WNS / TNS (ps)
     - global routes WNS (ps), hold SS / FF
     - overflow
     - hold buffers
   * - wire length, stock tree (``f127d84``)
     - -315.9 / -3,051
     - -278.0 / -160,406
     - -527.7, -15.9 / -27.5
     - 15,697
     - 13,543
   * - timing driven, two trunks, repeaters every 100 um (``6d9e90f``)
     - -63.4 / -755
     - -242.2 / -6,739
     - not read (repair stopped)
     - 4,187
     - 12,425
   * - fill bus in bit order, band M7 every 5.4 um
     - -75.2 / -930
     - -228.0 / -18,725
     - -368.4, -13.3 / -24.3
     - 7,724
     - 13,418
   * - band M7 every 10.8 um again
     - -75.2 / -930
     - -228.0 / -18,725
     - -382.7, -36.4 / -18.5
     - 2,845
     - 13,418

.. image:: top_grt_congestion.png

What overflow is left stands at the top of the spine beside the operand
ports (about 1,000), in the tie strip beside ``u_bank2`` and ``u_bank5``
(about 350, in cells that the partitions' blockage leaves with no capacity),
and on nets taken over the partitions below M7 (26 in the R1 table of the earlier placement). After the tree the worst paths are
``res_ready`` into the sequencer (above); on global routes, with their
detours, the sequencer's own pop logic. The clock slew reached 95.6 ps at a
repeater that the clock wire repair added, against 56.6 ps in the tree's own
trial; that was not traced. The top is not detail-routed on this floorplan:
its timing is far from met.

Registered free places and the tree builder's gate clones
---------------------------------------------------------

The result pipeline now counts a place freed by a transfer from the next
cycle, and its FIFO has five entries (R23). ``res_ready`` reaches the output
stage and the place count but no pop decision. The bench keeps its figures:
whole-tile transpose 32 cycles, column read latency 8 cycles.

The first three runs below read the views of the partition as rebuilt at
``64fd93d``, the last those of the partition with its halo rows free, whose
pins moved by up to a few tracks. The first run with it
showed where the rest of the -382.7 ps had come from. The worst path after
the tree ended at ``clone_1__33519_``, a clock gate that the tree builder had
cloned inside ``clock_tree_synthesis`` to split a gate's registers. The clone
took its clock from the port's net, as the gate did before the trunks were
hung, so its clock pin saw the edge at 115 ps at SS where the balanced
gates see it at about 520 ps. Its wire to the port also crossed ``u_bank1`` on M2 to M6 and made
250 gcells of overflow on its own. ``flow/tsu/cts.tcl`` now collects the gates
again after the builder, and each clone hangs on the trunk like the gate.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS / TNS (ps)
     - after the tree WNS / TNS (ps)
     - global routes WNS (ps), hold SS / FF
     - overflow
     - hold buffers
   * - registered free places, five entries
     - -9.7 / -10.5
     - -245.0 / -3,842
     - -326.1, -34.7 / -72.2
     - 2,533
     - 14,272
   * - and the clone on the trunk
     - -9.7 / -10.5
     - -73.9 / -7,075
     - -204.3, -26.4 / -41.8
     - 2,320
     - 14,040
   * - and each chain-end tie outside its pin's edge
     - -9.7 / -10.5
     - -73.9 / -7,075
     - -191.0, -26.6 / -48.6
     - 2,280
     - 14,040
   * - the same, views of the partition with its halo rows free
     - -76.0 / -137.8
     - -87.1 / -224.8
     - -184.7, -22.9 / -34.1
     - 2,315
     - 13,043

After the tree the worst paths are clock-gate enables (the operand write
bus gate, -73.9 ps): a gate with 576 registers sits about 200 ps ahead of
them on its own subtree, so its enable has 200 ps less than a register's
input. On the unrepaired global routes the worst is the sequencer's pop
command into the chain heads (-204.3 ps), where a register drives the
repeater chain to ``u_bank6`` with 338 ps of slew, which the route's repair
would buffer if it ran.

Of the overflow that is left, 664 lies in gcells without capacity: 297 on
two nets from result output registers in the top band to their inverters in
the row channel below ``u_bank7``, taken across that partition, and most of
the rest on the nets of the tie cells at the ends of the read data chains of
``u_bank2`` and ``u_bank5``. ``repair_tie_fanout`` puts a tie 0.5 um from
its pin, which for a pin on a partition's edge lies inside the partition, and
the legalizer took such ties up to 60 um away. ``place.tcl`` now puts each of
the 1,176 ties that drive a partition pin just outside that pin's edge (third
row above). The tie nets still read 16 to 20 gcells of overflow each, in the
partitions' blocked gcells beside their pins, so the global router still
reaches those pins through the partition. The top of the spine beside the
operand ports holds 168 and the bottom band under the fill ports 93. A
region that held the result output registers and their port drivers in the
horizontal spine under the notch (578 cells) made global placement diverge
at its first iteration (GPL-0304) and was dropped.

The floorplan's drop estimate (R7) is corrected: ``flow/tsu/ir_estimate.tcl``
reads no cell Liberty, so the solver adds nothing to the power given by hand,
and connects every cell before the analysis. The SPICE deck that the solver
wrote from a copy with 16,907 cells disconnected summed to 185.7 mA on each
net, the 130 mW of the estimate. On the placement of the second run above it
reads:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD at full load, at 1.25 times
     - VSS at full load, at 1.25 times
     - verdict
   * - as built
     - 0.914%, 1.142%
     - 0.686%, 0.858%
     - pass
   * - M8 thinned to one strap in eight (``make test-r7-top``)
     - 2.599%, 3.249%
     - 3.137%, 3.921%
     - fail

The estimate shares the unit's power by cell count, which gives the top's
cells 15.8 mW. OpenSTA reads 35 to 40 mW for them with the workload's
activity, and an estimate with that power read 2.9% at 1.25 times on a
similar grid, so the pass above does not show the top's 2.0% met.
