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

Feedthrough cells on their lines
--------------------------------

The feedthrough cells now stand on the straight line between their two pins
(``flow/tsu_bank/feedthroughs.tcl``): global placement holds each cell near
the line's middle, staggered over its middle 30% in eight steps, or below
the SRAM stack for the columns that cross it, and the place stage frees,
legalizes and repairs them. Each cell and the input buffer ahead of it start
as BUFx4f_ASAP7_75t_L, so that each drives about half of the 88 um line. The
worst setup path on global routes, all at SS:

.. list-table::
   :header-rows: 1

   * - run (tree)
     - placement
     - global route
     - worst path on global routes
   * - rebuilt partition (``8a4b5d0``)
     - -19.9
     - -42.3
     - ``rbus_data[81]`` through its feedthrough
   * - cells on their lines, placed after global placement
     - -33.4
     - -
     - command feedthroughs: the legalizer moved stacked cells up to 21 um
   * - cells held through global placement
     - -14.5
     - -20.9 (-9.4 repaired)
     - ``rbus_data[36]``: a BUFx2 input buffer drove 22 fF
   * - input buffers sized with the cells, second repair round (``90f521d``)
     - -5.4
     - -3.5
     - the read bus into the slice's selects
   * - leaf trim after the tree (``6d9e90f``)
     - -
     - +3.0
     - the read bus into the slice's selects

Repair on global routes is repeated once, because legalizing its changes took
back part of the gain (+3.9 ps after the first repair read -9.4 ps once routed
again); a third round left the incremental route congested (``GRT-0116``).

Clock tree leaf trim
--------------------

The stock tree left one write bus register 54 ps ahead of the mean register
arrival, which failed sign-off's port skew (50.0 ps against 44.4 ps), and the
lane registers behind the read selects about 25 ps early at the end of the
longest paths. After the tree, each register more than 15 ps ahead of the
mean gets a delay buffer between it and its leaf, one per leaf and round,
for two rounds (``trim_early_registers`` in ``flow/tsu_bank/clock_tree.tcl``)::

  leaf trim round 0: mean 290.4 ps, 132 registers on 20 leaves more than 15 ps early
  leaf trim round 1: mean 291.9 ps, 29 registers on 5 leaves more than 15 ps early

The arrival spread at SS after the tree fell from 70.2 to 36.6 ps, and the
port skew in sign-off from 50.0 ps to 14.6 ps.

Whole sign-off run on the tree of ``6d9e90f``
---------------------------------------------

::

  OPEN  slack        34 of 36 items passed
        fail setup/func/SS: -0.011196 ns (at least 0), u_cmd.col_row[0]/QN to u_sram_even.u_macro/wd_in[3]; 6 of 6038 endpoints miss
        fail output_setup/func/SS: -0.004487 ns (at least 0), u_cmd.pop_port/QN to bank_rdata[25]; 4 of 1665 endpoints miss
  OPEN  ir           1 of 2 items passed
        fail drop/VSS: 0.55343 % (at most 0.4), 3.87 mV at u_command_thru.g_bit[53].u_buffer (87.588, 34.02)
  FAIL  record       22 of 24 items passed
  SIGNOFF FAIL tsu_bank (not signed off): 25 passed; failed: record; open: ir, slack

Everything else passed: clocks (port skew 14.6 ps), DRC, LVS, routing,
equivalence, the gate-level bench (22 of 22) and mutants. Hold was +4.2 ps
at FF. The VDD drop fell from 0.428% to 0.30% (2.10 mV) once the read bus
input buffers stood in four columns 2 um apart instead of one along the
left edge. The VSS drop is at one command feedthrough cell that the legalizer
put in the row at the SRAM halo's lower edge, 1.1 um from the partition's
right edge, past the last M5 strap pair; the feedthrough placement now keeps
two rows from the halo and 3 um from that edge. An earlier run of the same
tree put such a cell in the gap between the two SRAMs (1.39% on VSS), and
the keep-out now covers the whole stack. The first run of this tree streamed
a stale GDS, because make did not see the DEF that the finish stage rewrites
beside the database (LVS and DRC failed on 468,148 missing shapes); the
stream now follows the database.

Threshold-swap ECO
------------------

The last setup misses are a few picoseconds on about ten paths, so the ECO
stage (``flow/tsu_bank/eco.tcl``) swaps the RVT and LVT cells on each missing
path's data part for their SLVT twins, which have the same footprint and
pins: no cell moves and no wire changes, and the stage writes the final
database for a new stream. It extracts the routed wires and reads the SPEF
back at both corners, which read -11.2 ps at SS on the database above, as
sign-off did. On a copy of that database::

  threshold swap round 0: 10 paths under 3 ps, 61 cells swapped
  threshold swap round 1: 2 paths under 3 ps, 8 cells swapped
  setup_wns_before_ps -11.2, setup_wns_after_ps 0.2, hold_wns_after_ps 4.2

The margin in that try was read in the wrong unit (seconds where the timer
takes picoseconds), so it stopped at 0.2 ps; the stage now swaps until every
path has 5 ps.

Rebuild with the feedthrough margins
------------------------------------

The partition rebuilt on the tree of ``64fd93d`` (feedthrough cells two rows
off the SRAM halo and 3 um off the right edge, the ECO stage in the flow)
routed with no router violation, and its ECO stage took setup from -19.0 to
-5.5 ps. Its whole sign-off run failed in five checks, each with its own
cause:

- Routing (10,763 markers, most of them Min_Area on M2 to M4 and
  Corner_Spacing) and DRC (8,593 of V1.M2.EN.2 and 929 of M2.S.6 and
  M3.S.6). The ECO stage wrote its database in the session that had run
  ``extract_parasitics``, which drops the router's patch shapes from the
  database. The extraction now runs in a session of its own, and the swaps
  go into the database read afresh.
- LVS, ``gds/wires``: five M2 wire ends missing from the GDS. Where a path
  ends in a segment shorter than the wire is wide, KLayout's DEF reader joins
  it to the segment before, which loses that segment's end extension (its
  log warned of exactly these five paths). The stream now draws each segment
  of such a path again as the database has it. On the DEF of that run the
  union of every routing layer was unchanged by it, shape for shape.
- Electrical: 52 pins over the 320 ps slew limit (341.5 ps at SS) on two
  select nets, an INVx6 driving 52 loads and an INVx8 driving 91. The
  global route's estimate had them under the limit, so its design repair
  left them. An SLVT driver brought them only to 331 ps in a trial, since the
  wire makes most of the slew, so the repair on global routes now keeps 20%
  of slew and capacitance in hand (it found four such nets on the rebuild
  below), and the ECO stage swaps the driver of any pin over 300 ps to SLVT
  as a last step.
- Setup: -5.6 ps on two paths whose data part was already all SLVT, a read
  bus input into a lane register (capture 52 ps ahead of the mean clock
  arrival) and a command input into a clock gate's enable. The ECO stage now
  also swaps clock buffers: on the capture side of a missing path to the
  slower RVT twin, on its launch side to the faster SLVT twin (for hold, the
  other way round), keeping each swap only if the path gains at least
  0.5 ps, the worst slack of its check does not drop and the other check
  keeps its margin. On a copy of that database it closed both paths (+3.2 ps,
  hold +3.8 ps) with four buffers.
- IR: 1.078% on VSS at an input buffer 1.3 um from the core's right edge.
  The M5 pitch (2.7 um) left 2.3 um between the last strap pair and that
  edge, so the buffer drew its current through 1.7 um of M1 and M2 rail.
  ``pdn.tcl`` adds one more M5 pair 0.3 um inside the core's right edge, and
  the pin sites keep off it.

The design checks of that run also read 50.5% utilization against 47% +/- 3.

Rebuilt with these fixes (the blockage below not yet in it), the partition
routed with no router violation, the repair on global routes found four slew
violations, and the ECO stage read::

  setup_wns_before_ps -17.8, hold_wns_before_ps -1.4
  slew round 0: 0 drivers over 300.0 ps
  threshold swap rounds: 36, 4, 1 paths under 5 ps; 222 cells swapped
  clock swap for min: 4 buffers to SLVT on the capture side of scan paths
  setup_wns_after_ps 3.3, hold_wns_after_ps 2.7

Its whole sign-off run passed routing, DRC, LVS, electrical, clocks (port
skew 15.1 ps), equivalence, gate-level bench (22 of 22), mutants and the
record, with setup +3.3 ps at SS (shift mode +76.2 ps) and hold +2.7 ps at FF.
The slack check failed only because the pending row for setup no longer
matched a miss, and the row is gone. The project's own checks on its final
netlist passed: scan shift, four-state simulation of the netlist and the
design checks (49.7% utilization, 5.1% SLVT, 98.1% of flops gated).

IR still missed on VSS, 0.650% at ``input1857`` (86.778, 57.78), with VDD at
0.298%. The drop map showed why: along one row the drop rose from 2.6 mV at
x = 72 um to 4.55 mV at the core's edge, in a row of input buffers whose
VSS rail runs along the lower edge of the odd SRAM's halo (57.78 um). The
grid makes no rail via inside an SRAM's halo, so that rail was fed only from
the stack's left side, 17 um away. The run of ``6d9e90f`` had its worst
point on the same kind of row under the even SRAM (34.02 um). The SRAM
blockage in ``floorplan.tcl`` now reaches one row beyond each halo, so that
no cell sits on a rail that runs along a halo's edge.

Rows beside the SRAM halos kept free
------------------------------------

With the blockage one row beyond each halo (and the tap cells kept off those
rows), the partition was rebuilt from its floorplan. Its global route read
-6.6 ps after repair, and the ECO stage read::

  setup_wns_before_ps -16.5, hold_wns_before_ps 3.1
  threshold swap rounds: 47, 14, 7, 3 paths under 5 ps; 395 cells swapped
  clock swap for max: 2 lane register leaf buffers to RVT
  setup_wns_after_ps -8.2, hold_wns_after_ps 3.1

Its whole sign-off run passed every check but setup: IR now reads 0.299% on
VDD and 0.286% on VSS, both worst at the even SRAM, with 22.0 mW. Setup
missed by 8.2 ps on one path, the command feedthrough from
``ctl_pop_index[4]`` to ``ctl_pop_index_thru[4]`` (TT +13.1 ps, FF +24.5 ps,
hold +3.1 ps at FF). Its pins stand at x = 81.6 um, over the SRAM stack,
where no row lies above the stack, so the input buffer stood beyond the hold
strip 20 um from its pin, and the feedthrough cell below the stack. Every
cell on the path was already SLVT, and input and output are timed from the
same register's clock, so no swap can help. The project's own checks on the
final netlist passed (scan shift of four chains of 731 flops, four-state
simulation, design checks at 49.4% utilization, 5.2% SLVT and 98.1% of flops
gated).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``6d9e90f``
     - rebuilt at ``64fd93d``
     - ECO fixed, M5 edge pair
     - halo rows free
   * - setup at SS (ps)
     - -11.2
     - -5.6
     - +3.3
     - -8.2 (one path)
   * - hold at FF (ps)
     - +4.2
     - +4.2
     - +2.7
     - +3.1
   * - IR drop VDD / VSS (%)
     - 0.30 / 0.553
     - 0.30 / 1.078
     - 0.298 / 0.650
     - 0.299 / 0.286
   * - port skew (ps)
     - 14.6
     - -
     - 15.1
     - 17.7
   * - routing, DRC, LVS, electrical
     - pass
     - fail
     - pass
     - pass
   * - utilization (design checks)
     - 48.5% (``8a4b5d0``)
     - 50.5%
     - 49.7%
     - 49.4%

Input buffer to its pin
-----------------------

The last miss needed its input buffer near its pin, so the ECO stage gained
a last step with wires: for a path that still misses, the input buffer that
an input port drives moves to the legal site nearest the port. Every other
cell is locked through legalization, only the buffer's two nets lose their
wires, and an incremental global route and a detailed route take them again
with the rest of the routing in place. On a copy of the routed partition the
buffer of ``ctl_pop_index[4]`` went from (61.4, 78.3) to (69.2, 80.2) um,
12.4 um from its pin, and the extracted slack went from -8.2 to +3.8 ps, with
hold at +3.1 ps. The stage took 33 minutes there, 17 of them in the detailed
route.

Built by ``make`` on the tree of the commit that adds this step
(``58befff``), from the routed and filled database of the run above, the
stage moved the same buffer 12.4 um, routed its two nets again with no
router violation, and the whole sign-off run passed::

  SIGNOFF PASS tsu_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

The project's own checks on its final netlist passed as well: scan shift of
four chains of 731 flops, the four-state simulation of the netlist, and the
design checks (49.4% utilization, 5.2% SLVT, 98.1% of flops gated).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - halo rows free
     - input buffer to its pin (``58befff``)
   * - setup at SS / TT / FF (ps)
     - -8.2 / +13.1 / +24.5
     - +3.8 / +24.2 / +33.8
   * - setup in shift mode at SS (ps)
     - +79.7
     - +79.6
   * - hold at SS / TT / FF (ps)
     - +12.0 / +9.1 / +3.1
     - +12.3 / +9.0 / +3.1
   * - IR drop VDD / VSS at full load (%)
     - 0.299 / 0.286
     - 0.299 / 0.286
   * - port skew, clock skew, clock slew
     - 17.7 ps, 34.4 ps, 25.6 ps
     - 17.6 ps, 34.5 ps, 25.6 ps
   * - power at full load
     - 22.0 mW
     - 22.0 mW
