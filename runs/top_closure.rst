Top closure on the signed-off partition
=======================================

Trials of the top from its floorplan to global route, on the views of the
partition's passing sign-off run (``58befff``), six threads. Figures are from
``build/tsu/place.rpt``, ``cts.rpt`` and ``grt.rpt`` and from the global
router's congestion report, SS unless FF is named. The starting point is the
run recorded in ``top_feedthrough_placement.rst``: overflow 2,315, -184.7 ps
on unrepaired global routes, 13,043 hold buffers.

Causes found
------------

The congestion report places most of the overflow in gcells without
capacity, and every net there was one that runs across a partition:

::

    violation type: Vertical congestion
        srcs: net:_06681_
        comment: capacity:0 usage:1 overflow:1
        bbox = (144.2100, 216.6000) - (144.7800, 217.1700) on Layer -

- **The strip beside column 2 had no row.** ``tapcell`` cuts rows 2 um from a
  block by default, which took the whole 2.2 um tie strip, so the 350 tie
  cells of the read data chain ends of ``u_bank2`` and ``u_bank5`` were
  legalized up to 12 um from their pins, with wires over the partition. Rows
  now stop 8 sites short of a partition's side and 2 rows short of its top
  and bottom (605 rows in the strip).
- **Scan links ran across partitions.** The chains were cut from a sweep of
  the whole die in 10 um strips, so a link could join a flop in the left
  band to one in a column channel. The flops are now ordered along a walk
  through the bands, channels and spine, each stretch ending where the next
  begins, and dealt to the four chains in runs of 32. Dealing single flops
  put four times the scan wire across the operand spine and raised its
  horizontal overflow from 92 to 1,725; runs of 32 took it to 128.
- **The global router took M7 over the partitions as blocked.** With M7 at
  the top of its range and the partition's M6 below, it gave M7 over each
  copy no capacity (M7 resource 0.70M; 0.70M again with the 224 strap
  segments over the copies taken out, so the straps are not the cause), and
  a net that had to climb over a copy went on M3 there. M8 now stands in the
  router's range with no capacity: M7's resource is 1.03M, no guide lands on
  M8 (the stage counts them, and the detailed route stops on one), and the
  vertical overflow over the copies fell from 439 to 1.
- **Few nets must run across a copy.** No layer of the top runs across a
  partition. The 17 two-pin nets whose both L shapes ran across one (pop
  index repeaters, spine-to-band repeaters) each get a buffer where two
  channel legs meet; 4 nets with more pins are left to the router.

Scan chains
-----------

The timing-driven placer buffers the ``scan_out`` ports' nets before the
chains are stitched. The stitch looked for the last partition's pin on the
port's net only, missed it behind the placer's buffer, and so stitched the
top's flops from the ``scan_in`` port past the partitions, leaving
``u_bank7``'s ``scan_out`` pins on a buffer with no load. The stitch now walks
back through such buffers to the partition pin (or to the tie that the RTL
leaves on chain 4) and removes them:

::

    scan chain 0: 2208 top flops after u_bank7, 2 port buffers removed
    scan chain 4: 80 top flops after scan_out_buffer_4, 1 port buffers removed

The scan shift simulation (``make scan-shift-top``) on that placed top with
the partition's final netlist in every copy passes: ``SCAN SHIFT PASS``. It
passes again on run 7's placement below (chain 3: 8,088 bits through 8,024
flops, eight partitions of 731 and 2,176 top flops; 324 s).

Hold buffers
------------

Of 14,099 hold buffers, 6,993 sat on shift paths and register-to-register
paths and about 6,900 on the first registers of the operand and fill inputs.
Register clock arrivals along the chains are within 20 ps of each other, so
the shift paths fail on the derate of two branches below their common point
plus the uncertainty and the 10 ps margin, not on skew. Three changes:

- after the tree, each run of 64 links in a chain is regrouped by leaf clock
  net, so that most links stay under one leaf (shift path hold endpoints
  4,888 to 2,525);
- every sink but the four that clock an input's first register is brought
  25 ps later, so that those registers clock ahead of the mean;
- the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform's
  list bars with every fractional drive, serve the hold repair.

An operand input still reads -62 ps of hold at FF before repair. Its
register's late clock arrives at 410 ps and the reference register's early
clock, from which the input's budget counts, at 358 ps. With no common clock
path between them, the 5% derate on each of the two trees makes most of that
gap, so 25 ps of lead is not enough.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS
     - after tree WNS / hold buffers
     - global route WNS (unrepaired)
     - overflow
   * - start
     - (``top_feedthrough_placement.rst``)
     - -76.0
     - -87.1 / 13,043
     - -184.7
     - 2,315
   * - 1
     - partition of ``58befff``, tie rows, scan walk dealt flop by flop
     - +1.9
     - -42.2 / 13,566
     - -144.9
     - 3,429
   * - 2
     - M8 in the router's range, scan runs of 32
     - +0.1
     - -36.1 / 14,099
     - -166.7
     - 4,047
   * - 3
     - chain ends behind buffers, regrouping by leaf, input registers early
     - +0.1
     - -41.1 / 10,658
     - -155.6
     - 2,003
   * - 4
     - delay cells for hold, buffers on nets across partitions
     - +0.1
     - -33.2 / 5,504
     - -144.4
     - 1,685

Run 2's overflow is the spine's (1,725 horizontal) from the scan links; run
3 brought it to 128. After run 4, 321 of the overflow the report places is
horizontal in the top band between x = 180 and 217 um, where 1,221 nets cross
a vertical cut at x = 205 um (M2 387, M4 474, M6 360) against about 1,500
tracks after the router's derating. The specification planned 1,040 there,
with the result pipeline on the horizontal spine, but the placer put the
result pipeline in the top band. Another 307 lie on nets that the router took
across a partition although an open L exists, because that L runs through the
same crowded band.

The worst setup path on global routes (-144.4 ps) is a pop index command
from the sequencer, whose register sits in the column channel between
``u_bank6`` and ``u_bank7`` while its shared driver sits at the spine, so the
head of column 0 is reached through the spine and back along the top band.

Top band, side pins and the last crossings
------------------------------------------

Three more trials, each through global route:

- **Run 5**, top band 40 um: the band's horizontal overflow was gone, and
  only ``ctl_pop_valid``, a net with three loads, still ran across
  ``u_bank7``. A 40 um band makes the left edge (323.2 um) longer than the
  bottom edge (319.6 um), which would move the fill bus and micro-ops to the
  left edge by the plan's rule, so the kept band is 36.3 um, the widest that
  keeps the bottom edge the longer one (die 319.572 by 319.410 um).
- **Run 6**, loads across partitions on nets with several pins get their own
  channel buffer too (7 nets in all, none left), and 10 rip-up rounds: the
  congestion report places 25 of overflow, all in the fill pipeline under
  column 1. The router's total is still 1,017, 991 of it on M6: each side pin
  of a partition on M6 sits in a gcell that lies mostly inside the copy's
  obstruction, which two to four pins share. Taking the copies' inner
  outline only (1.2 um in from each edge) for the router's region
  adjustment changed none of it. The stage now reports the overflow that
  the congestion report places beside the router's total.
- **Run 7**, band 36.3 um: overflow 1,047 by the router's count, 52 placed
  by the congestion report (1 to 3 in each of 38 gcells of the fill
  pipeline and the band's spine end), setup -198.8 ps and hold -31.5 ps at
  FF on the unrepaired global routes, 5,391 hold cells after the tree
  (-35.7 ps setup there). One guide of ``fill_data[67]`` lay on M8, inside the
  pin's own gcell: that M7 pin stands 0.1 um below an M7 supply strap. The
  detailed route stage drops such one-gcell guides on M8 and stops on any
  longer one.

Timing repair on these global routes did not work: ``repair_timing``
printed its first line for 3,055 endpoints at -198.8 ps and made no move in
20 minutes, and the incremental route after it stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The global route stage therefore repairs nothing. The top is repaired at
placement and after the tree, and its misses on the routed database are left
for an ECO.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after tree WNS / hold cells
     - global route WNS / hold FF (unrepaired)
     - overflow (router / placed)
   * - 5
     - top band 40 um
     - -13.2 / 5,438
     - -147.5 / -33.8
     - 1,263 / about 320
   * - 6
     - buffers for every load across a partition, 10 rounds
     - -13.2 / 5,438
     - -187.2 / -23.5
     - 1,017 / 25
   * - 7
     - top band 36.3 um (kept)
     - -35.7 / 5,391
     - -198.8 / -31.5
     - 1,047 / 52

On run 7's placement the R1 check (``make r1-top``) finds every cut within
70% (worst 43.5%, M2 and M4 across column 1) and M7 over each copy 27.8%
used, all of it supply, but it fails on its one-cycle command path at
placement parasitics:

::

    path command      slack_ps   -71.6 from u_sequencer.ctl_row_addr[0]/QN to u_bank1/ctl_row_addr[0]
    verdict FAIL

Of run 7's 5,391 hold cells, 2,058 sit on the operand, fill, micro-op and
register port inputs (1,024 on ``opnd_data``, 878 on ``fill_data``) and 3,274
on paths from registers.

The plan puts the sequencer at the spine's inner corner, between the heads of
the top band and of column 2; the placer puts 247 of its 340 registers in the
left band and 69 in the bottom band, near the register port and the micro-op
queue. A placement region holding those registers at the corner (an
inclusive ``dbRegion`` of 42 by 42 um) stopped global placement at its first
step, as the result pipeline's region had before, also with a ten times
smaller initial density penalty:

::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

Setting the 340 registers on a 2 um grid at the corner, held there through an
incremental global placement of the rest, took placement from -37.1 to
-469.1 ps: the sequencer's own logic stayed where it was, since flat synthesis
leaves its combinational cells without the module's name, and its internal
paths (``u_sequencer.order_entry[82]`` to ``order_count[2]``) crossed the die
through ten repeaters. The trial was stopped after placement. Moving the
sequencer needs its whole cone, so a synthesis that keeps the module's
hierarchy, or a cluster drawn from the netlist, comes first.

Why the global route loses 160 ps
---------------------------------

Run 7 reads -35.7 ps after the tree and -198.8 ps on its global routes. Its
global routes were read back against the placement estimate, net by net, on
the 1,356 nets of the paths that miss by more than 50 ps
(``estimate_parasitics -global_routing`` against ``-placement``): the routed
wire capacitance is 1.5 to 2.8 times the estimate. On the worst path the
last net, from a repeater at (167, 285) in the top band to
``u_result_pipe.res_data[78]`` at (224, 242) in the vertical spine, has 48.0 fF
routed against 17.3 fF estimated. Its guides run left along M2 and M3 in the
top band to x = 128, down M5 along ``u_bank7``'s left edge to the row channel
at y = 201, right along M4 to x = 217 and up M3 into the spine: round the
whole copy, although an open L runs through the band's spine end, which the
router found full.

Cell area by region on that placement (cell area over row area):

.. list-table::
   :header-rows: 1

   * - region
     - cell area, um2
     - of
     - main content
   * - vertical spine (217 to 259, 232 to 319)
     - 2,221
     - 3,671
     - operand pipeline 2,308 cells, hold cells 2,612, result pipeline 1,273
   * - horizontal spine (217 to 320, 190 to 232)
     - 603
     - 4,303
     - result pipeline 853 cells
   * - top band, spine end (150 to 217)
     - 710
     - 2,444
     - result pipeline 911 cells and its read select, repeaters 1,300
   * - top band, rest (28 to 150)
     - 178
     - 4,434
     - repeaters

The plan puts the result pipeline on the horizontal spine, beside its ports
on the notch's lower edge; the placer spreads it over both arms and the top
band's spine end, where its read select drives outputs that go back into the
spine.

Moving the result pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Five trials moved the pipeline into the horizontal spine after global
placement, by a cluster drawn from the netlist (flat synthesis leaves its
logic without the module's name): its registers, and the combinational cells
behind them or behind its ports, back to a register, a port or a partition
pin. The registers were held (``FIRM``) through an incremental, timing-driven
global placement of everything else. Four threads, judged against run 7
(placement -37.1 ps, TNS -206.1 ps; global route -198.8 ps, overflow 1,047 by
the router's count, 52 placed).

.. list-table::
   :header-rows: 1

   * - trial
     - cluster
     - placement WNS / TNS (ps)
     - after tree WNS / TNS (ps)
     - global route
   * - 1
     - every register of the pipeline, whole backward cone (3,166 registers,
       4,347 cells), registers on a grid dealt by scaled position
     - -598.6 / -70,543
     - -
     - -
   * - 2
     - the same, cone cut to cells that drive nothing outside it (4,245
       cells, 1,578 um2 into 3,870 um2)
     - -203.2 / -978
     - -
     - -
   * - 3
     - trial 2 from 24 um in, and the sequencer (340 registers, 768 cells)
       at the spine's inner corner
     - -314.0 / -101,251
     - -
     - -
   * - 4
     - trial 2 taken on
     - -203.2 / -978
     - -177.5 / -3,988
     - overflow 415,922 (104,964 placed), wire 1.72M um (run 7 1.01M), -1,112 ps
   * - 5
     - data registers only (entries and output registers, 3,126 with the
       clock gates), each bit's five entries and output register stacked as
       a slice, slices in the order of their ports in 33 columns of 16
     - -35.0 / -182.9
     - -38.5 / -213.3
     - overflow 59,194 (43,673 placed), -402.8 ps

What each showed:

- The whole cone takes logic that other units share (trial 1: the BIST
  controller at -598.6 ps, the micro-op queue at -543.6 ps).
- The pipeline's control registers belong near the sequencer: its entry
  count ``held`` reaches the sequencer's ``order_count`` and a clock gate's
  enable in one cycle, and its own next value came through logic that the
  placer kept in the bottom band, so with the pipeline moved the path from
  ``held[1]`` to ``held[2]`` ran from the horizontal spine to the bottom band,
  through a repeater tree into the left band and back (trial 2, -203.2 ps;
  after the tree in trial 4, -141.7 ps to ``order_count``).
- The sequencer cannot go to the corner on its own: its neighbours are the
  micro-op queue and the fill pipeline in the bottom band (trial 3: row
  index -201.8 ps, fill words -180.7 ps on 493 endpoints).
- A grid dealt by position sets a bit's five entries tens of um apart, so
  every lane net and every select spans the spine (trial 4).
- Bit slices keep placement and the tree at run 7's figures, but the
  horizontal spine cannot take the pipeline's own wiring (each lane bit to
  five entries and the output, five entries to each output) with 384 lanes
  of columns 0 and 1 arriving from above: the overflow sits in the spines'
  junction and the horizontal arm and spills over ``u_bank5`` (trial 5).

The flow keeps run 7's placement. What the trials point to is the
pipeline's storage, not its place: five entries of 576 bits with a five to
one select at each output need about as many tracks as the spine has. A
pipeline whose entries are written and read as lane groups, or fewer
entries at the top with the skid held in the partitions, would change the
RTL, which is frozen.

Detailed route
--------------

Run 7's unrepaired global route went on to the detailed router
(``flow/tsu/drt.tcl``, 10 threads, about 24 GB at its peak). It dropped the
one guide on M8 and reported violations after its initial pass and after each
repair round:

::

    one-gcell guides on M8 dropped: 1
    23542, 6786, 6512, 1280, 730, 527, 484, 434, 399, 368, 301, 270, 256,
    256, 246, 214, 188, 232, 175, 174, 112, 105, 103, 75, 65, 63, 60

The initial pass took about 40 minutes and the rounds 1 to 13 minutes each.
After round 25 the 60 violations left were shorts and spacing on M3 (36) and
on M7 (22). The router then began its guide-tile rounds, and half way
through the first its memory rose from 20 to 46.5 GB, and the kernel ended
it:

::

    Completing 50% with 60 violations.
    elapsed time = 00:04:14, memory = 46519.56 (MB).
    Out of memory: Killed process 7269 (openroad.bin) total-vm:50773428kB, anon-rss:48888952kB

No database was written, so there is no routed top, no fill, no GDS and no
sign-off run of it. The first full pass had kept 373,007 violations after
its initial pass. The next route should stop before the guide-tile rounds
(``DRT_ROUNDS``) or run with fewer threads, and leave what remains to an ECO
on the routed database.

Run 8: the routed top
~~~~~~~~~~~~~~~~~~~~~

Run 8 is run 7 again from its global route (same figures: overflow 1,047,
52 placed, -198.8 ps), on the flow of ``10f866b``, with the detailed route
stopped after its 25th round. It took 2 h 22 min at 10 threads, 27.5 GB at
its peak, and wrote its database:

::

    23542, 6786, 6512, 1280, 730, 527, 484, 434, 399, 368, 301, 270, 256,
    256, 246, 214, 188, 232, 175, 174, 112, 105, 103, 75, 65, 63

    Viol/Layer          M2     M3     V3     M4     M7
    CutSpcTbl            0      0      1      0      0
    Metal Spacing        1     10      0      1      8
    Short                0     27      0      0     15

59 of the 63 are against supply shapes:

.. list-table::
   :header-rows: 1

   * - violations
     - kind
     - where
   * - 25 shorts, 10 spacing
     - a signal wire on M3 against VDD or VSS, where the grid's via stacks
       from the M2 rails to the M7 straps land on M3
     - the top band above ``u_bank7`` (x 175 to 203, y 290 to 295), and 6
       elsewhere
   * - 15 shorts, 8 spacing
     - a ``fill_data`` port pin on M7 against an M7 supply strap
     - the bottom edge (y 0.2 to 0.4), and 4 elsewhere
   * - 4
     - signal against signal (M2, M4 spacing, a V3 cut, an M3 short)
     - top band and channels

A routing ECO (``detailed_route`` again on the routed database, 10 threads,
12 rounds) was tried as a stage of its own. It kept the routed nets through
its first three rounds, as the router does with an existing route: 63, 63,
63, 61 violations, the first two rounds taking 10 and 13.5 minutes. In its
fourth round its memory rose from 21.9 to 39.3 GB within five minutes, and
the kernel ended it (a partial sign-off run held another 9 GB beside it).
Since the violations left are against fixed supply shapes and port pins,
which no reroute moves, the stage was withdrawn; the shorts go to the pin
placement (no M7 pin under an M7 strap at the bottom edge) and to the
via stacks in the top band, where the band's repeaters crowd M3.

Run 8 was finished (fill, 1,062,947 filler cells, 9,524 taps) and streamed
from the detailed route's database.

.. image:: top_run8_routed.png

Run 8 signed off
~~~~~~~~~~~~~~~~

The whole ``signoff run`` of run 8's GDS and database, from a worktree of
the project (so its ``lock`` check found no locked files to compare and
reads N/A, and its ``levels`` check found no run of the partition's own in
that worktree's build), 12 jobs, 53 minutes:

::

    SIGNOFF FAIL tsu (not signed off): 18 passed; failed: equiv, rtl, levels, record;
    open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv, rtl
     - the final netlist is proved equal to the synthesized one and matches
       the RTL; they failed only on the pending rows of the first pass (the
       top's flops are now stitched after the partitions' chains), which
       are removed
   * - gatesim, bench, coverage, mutants, design, structure, crossings,
       placement, grid, macros, power, parasitics, corners, sdc,
       constrained, exceptions, goals, size
     - pass (gate-level bench 22 of 22 on the final netlist)
   * - slack
     - setup -199.6 ps at SS (1,668 of 27,498 endpoints, 68.6 ns in all),
       outputs -58.9 ps (7 of 618); hold -2.4 ps at TT (6) and -19.2 ps at FF
       (49); the same in shift mode, whose setup passes
   * - clocks
     - clock-pin slew 120.7 ps at TT on 7 of 8,866 pins; one port register
       46.4 ps from the mean at FF against 44.4 ps (1 of 1,670)
   * - electrical
     - slew over 0.32 ns on 100 pins at SS (worst 0.522 ns at
       ``u_result_pipe.res_data[78]/D``), 2 at TT and FF; ``uop_valid`` reaches
       two gates with no buffer
   * - routing
     - 63 violations in the router's rules, 79 shorts traced
   * - drc
     - 132 markers in four rules that stock blocks do not break (M5 and M7
       bends and spacing at the bottom edge's port pins), on 205 of 1,024
       windows
   * - lvs
     - 3 groups of shorts
   * - ir
     - VDD 2.445% (17.1 mV) in the left band at (27.1, 168.2) against 2.0%,
       3.06% scaled to 1.25 times the full load; VSS passes
   * - record
     - the run table held the first pass's figures; it now holds run 8's

The project's own checks on the same database:

- ``make scan-shift-top`` (the routed top's netlist, the partition's final
  netlist in every copy): SCAN SHIFT PASS, every chain, 501 s.
- ``make design-checks-top``: PASS (top utilization 17.9% of its rows,
  channels 11.52 and 11.904 um, SLVT 2.2% at the top and 4.5% over the unit,
  98.5% of the top's flops and 98.2% of the unit's behind clock gates).
- ``make power-phases`` (the whole unit at SS on the workload, the top's
  netlist with its extracted parasitics and the partition's final netlist
  and SPEF in every copy): idle 10.4% and half-rate 36.3% of 84.5 mW at
  full load, POWER PHASES PASS. The partitions draw 61.1 mW of the full
  load and the top's own cells 23.4 mW.
- ``make handoff-top``: all eleven views of the top from run 8's database
  (GDS, the notch-free LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
  both modes), with the partition's views built in the same run. The notch
  check passes on the routed abstract (overlaps 0) and fails on the stock
  one (9). The Liberty sessions read setup -199.6, +85.4 and +158.1 ps and
  hold -3.9, -6.4 and -19.2 ps at SS, TT and FF.
- ``make flat-timing``, first run: every session failed at reading the
  partition's sign-off SPEF into ``u_bank0``, ``u_bank1`` and ``u_bank2``: 32
  warnings each (``Warning 1655 ... scan_en_thru not connected to net
  u_bank0/scan_en_thru``), on the ``*_thru`` output ports that end their
  chains unconnected at the top, which the check counted as failed
  annotation. The check now passes over that warning only where the net is
  the copy's own port net and the port is an output with no net at the top,
  and reports the count (``spef_chain_ends_unconnected_at_top``, 32 in each
  tail copy). Second run, the four sessions:

  ::

      FLAT TIMING FAIL func SS (setup), 209 s      setup -200.0 ps, 1,041 endpoints; hold +5.7 ps
      FLAT TIMING FAIL func FF (hold), 188 s       hold -19.2 ps, 50 endpoints
      FLAT TIMING PASS shift SS, 185 s
      FLAT TIMING FAIL shift FF (hold), 166 s

  Inside the partitions setup is +12.0 ps and hold +3.1 ps at FF; partition
  to partition +217.8 ps setup and +126.1 ps hold. Every setup miss is
  inside the top; the hold misses are the top's scan links in the result
  pipeline (-19.2 ps) and ``u_bank0`` to the read bus register (-15.5 ps).
  ``make test-flat-timing`` on run 7's placement: the unresolved copy, the
  truncated SPEF and the missing top SPEF fail for their own reasons. Its
  new bad input for the passed-over warning, a chain-end net whose driver
  is named by its input pin, raised no warning from ``read_spef`` at all and
  the session failed on hold instead, so the test fails there; it stays as
  a listed miss until a bad input reaches the rule.
- ``make sram-enables`` on the whole unit's run was started with other
  make variables than the power run, which made it simulate again; it was
  stopped after 15 minutes and has no result. The partition-level check
  (``runs/power_phases.rst``) stands.

Run 9: pins, grid, layer assignment and clock gates
---------------------------------------------------

Four causes found on run 8 were fixed in the flow and the top was run again
from its floorplan (flow of ``cf2db97`` and later, six threads, detailed
route at ten):

- **Port pins on supply shapes.** Every M5 and M7 bend marker of run 8's
  deck sat at a pin of the bottom edge or the notch's bottom edge, one every
  10.7 um, where the pin crossed the M5 pad of a strap's via stack at the
  first rail or lay under an M7 strap. The grid stage now moves each port
  pin within 0.1 um of a supply shape on its own layer to the nearest clear
  free track along its edge (60 pins, 21 on M5 and 39 on M7, each by a few
  tracks), and stops if one finds none.
- **Via stack pads.** The stacks from the rails to the M7 straps were seven
  cuts wide, so their M3 and M5 pads, one at every rail, closed about 14 M3
  tracks under each strap: 37 of run 8's router violations were signal wires
  against those pads in the top band. The stacks are now three cuts wide;
  the single M5-to-M6 cut of each stack already bounded its resistance.
- **The left band's drop.** Sign-off's voltage map of run 8 has every node
  over 10 mV on VDD in the strip x = 20 to 30 um along the left band's edge
  beside column 0, and none elsewhere: the band's rails end there 8.9 um
  from their last VDD strap (VSS 3.5 um). One more VDD strap now stands
  1.2 um inside the band's edge.
- **Layer assignment.** Three global routes of run 7's tree (four threads
  each): with ``-critical_nets_percentage 10`` every figure was unchanged;
  with ``-resistance_aware`` setup at SS went from -198.8 to -134.5 ps (TNS
  -41.2 to -22.3 ns), hold at FF from -31.5 to -4.4 ps, and the worst clock
  slew from 145 to 99 ps, at the same overflow. The stage now routes so.

A repair after global route was tried once more on that route (repair
of slew and wire length, setup repair of the worst endpoint, hold repair,
incremental route): 17 minutes, and setup ended at -199.1 ps with TNS
-5.4 ns, the worst path a clock gate's enable whose repeaters the
incremental route took round a detour. It was not adopted.

The clock tree stage on run 9's placement ran into a new fault. The tree
builder clones a clock gate whose registers lie in far clusters, and builds
no tree on the clone's net when the net list is given. Both operand entry
gates, with four registers each 150 um below the other 576, came out with
576 unbuffered registers on their clones: latency up to 2.8 ns, 3,500 trim
buffers to match it, and -2,648 ps after the tree. The stage was stopped.
Now a gate's registers that lie over 100 um from the median of its
registers, if they are at most one in 32, get a gate of their own on the
same enable before the builder runs (seven gates split, two to four
registers each), and the stage stops on any gate that still drives more
than 32 registers directly. With the split turned off on the same placement
the stage stops there as it should:

::

    Error: ... clock gate clone_1_u_operand_pipe.g_entry\[1\].u_entry_gate.u_icg drives 576 registers with no tree below it

.. list-table:: Run 9 against run 7 (flow stage reports)
   :header-rows: 1

   * - stage
     - run 7
     - run 9
   * - placement WNS / TNS
     - -37.1 / -206.1 ps
     - -0.1 / -0.1 ps (12 port buffers)
   * - after the tree: WNS, hold at FF, hold cells, clock slew
     - -35.7 ps, +4.5 ps, 5,391, 93.6 ps
     - -27.1 ps, -0.1 ps, 4,912, 70.1 ps
   * - global route: overflow (router / report)
     - 1,047 / 52
     - 0 by the router's final table (its congestion report listed 1,729, written before the router's extra rounds: see below)
   * - global route: setup WNS / TNS at SS
     - -198.8 ps / -41.2 ns
     - -34.7 ps / -5.5 ns
   * - global route: hold at FF
     - -31.5 ps
     - -7.1 ps (``fill_data`` inputs)
   * - global route: worst clock slew
     - 145.2 ps
     - 57.6 ps

Three more global routes of run 9's tree (four to six threads):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (router / report)
     - setup WNS / TNS at SS
     - hold at FF
     - clock slew
   * - run 9 as run (resistance-aware, 10 rip-up rounds)
     - 0 / 1,729
     - -34.7 ps / -5.5 ns
     - -7.1 ps
     - 57.6 ps
   * - 30 rip-up rounds
     - 0 / no report
     - -34.7 ps / -5.5 ns
     - -7.1 ps
     - 57.6 ps
   * - layer assignment without resistance
     - 0 / no report
     - -225.3 ps / -22.6 ns
     - -21.8 ps
     - 117.6 ps
   * - M4 to M7 derated by 0.30 in place of 0.20
     - 2,632 / 404
     - -156.0 ps / -31.6 ns
     - -14.0 ps
     - 72.1 ps

With 30 rounds the routes and every figure are those of the run, and the
router writes no congestion report, as it does when no overflow is left:
run 9's report of 1,729 is the state after its ten rounds, before the extra
rounds that ended at 0. The stage had stopped on the missing report; it now
takes a missing report as no overflow when the router's total is 0, and
removes an old report before it routes. Without resistance the same tree
loses 190 ps, so the resistance-aware route stays.

Run 9's detailed route (ten threads) was stopped in its 13th round for lack
of session time, with no database written. It converged more slowly than
run 8's, whose rounds read 23,542, 6,786, 6,512, 1,280 and 256 after round
12:

::

    run 9 rounds 0-12: 24,461 10,416 9,910 3,595 2,652 2,253 1,999 1,863 1,706 1,405 942 767 598

It had run 2 h 40 min; round 12 took 18 minutes, part of it beside a
four-thread test run. The same route run again to round 3 alone (eight
threads, 1 h 12 min; the same counts, 3,595 after round 3) wrote its
violation report: 3,108 of the 3,595 lie in the top band's spine end (x 160
to 240 um, y 280 to 320 um), where run 8's last violations and the result
pipeline also are; 532 touch a supply net. By type: end-of-line keep-out on
M2 to M5 (1,408), shorts on M2 to M4 (869), M3 spacing (190), V3 and V4 cut
spacing (228). The global route has no overflow there, so the band's
spine end is short of tracks at a scale finer than its gcells.

Run 10: the top band spread
---------------------------

Run 9's violation map matched the cell density of its global route. In
10 by 4 um bins, the top band's last 50 um before the vertical spine held its
cells in the band's lowest 12 um at 86 to 102% of the row area, and the 24 um
above them were nearly empty (taps only). The window x 170 to 220 um, y 284
to 300 um held 457 result pipeline registers and 593 repeaters that
repair_design put where each write bus bit branches from the operand
pipeline's route to u_bank7's top-edge pins (mostly BUFx12f, 139 um2 of the
window's 520 um2 at placement), then 35 um2 of clock buffers and 29 um2 of
hold cells after the tree. Run 8's routed database has the same packing
(bins up to 101%), and its last router violations lie there too. The band as
a whole is 13% full.

The placement stages now pad every cell whose centre lies in the top band by
three sites on each side (``flow/tsu/padding.tcl``), before each
legalization of the placement, clock tree and global route stages, so that
the legalizer spreads the band's cells over its height. Trials, each from
run 9's grid (six threads; one trial at a time per build folder):

.. list-table::
   :header-rows: 1

   * - trial
     - placement WNS
     - after the tree: WNS, hold SS / FF
     - global route: overflow, WNS (TNS), hold FF
     - top band peak bin
   * - A: one site on every cell, three in the top band
     - -15.0 ps
     - -104.3 ps, -42.7 / -22.6 ps
     - 1,120, -123.0 ps (-22.9 ns), -51.8 ps
     - 74.8%
   * - B: as A, and one site in global placement
     - -137.9 ps (stopped)
     - -
     - -
     - 73.3%
   * - C2: three sites in the top band, routability-driven global placement
     - -113.9 ps
     - -53.0 ps, 6.5 / 5.1 ps
     - 1,032, -195.6 ps (-22.5 ns), -16.7 ps
     - 71.4%
   * - C1: three sites in the top band, 10 rip-up rounds
     - -0.1 ps
     - -27.0 ps, 8.4 / -0.1 ps
     - 982, -85.2 ps (-29.9 ns), -14.5 ps
     - 74.4%
   * - C1 with 30 rip-up rounds (four threads)
     - -0.1 ps
     - -27.0 ps, 8.4 / -0.1 ps
     - 0, -37.3 ps (-5.5 ns), -7.8 ps
     - 74.4%

Padding every cell pushed the bottom band's and the spine's cells into the
channels' rows, and the global route overflowed in the bottom band beside
column channel 1 (trial A). Padding in global placement, or its
routability mode, spread the logic at the cost of 110 to 140 ps at
placement. C1 keeps run 9's placement slack; its ten rip-up rounds ended at
982 (975 on M6, in the gcells of the partitions' side pins), and thirty
ended at 0 in ten minutes, with run 9's figures (-34.7 ps, -5.5 ns, -7.1 ps
at FF). The top band's bins now read 55 to 87%, the cells reach 20 um up
the band, and the vertical spine, not padded, still peaks at 95%. Run 9's
violation map had 151 violations in its busiest 20 um square outside the
band (x 240 to 260, y 220 to 240 um, where the spines meet), against 1,579
in the band's. C1 with 30 rounds is run 10.

The band's spine end after global route, cells only (x 140 to 262 um, y 270
um to the top edge; u_bank7's top corner at the lower left, the vertical
spine at the right), run 9 then run 10, drawn by ``make band-picture`` from
each run's global route database (run 9's from the flow of ``e673d20``):

.. image:: top_band_run9.png

.. image:: top_band_run10.png

Run 10's detailed route (ten threads, started 06:47) falls much faster than
run 9's from the first round on:

::

    run 10 rounds 0-19: 23,289 9,075 9,127 2,281 1,110 762 642 537 503 416
                        347 265 251 229 222 201 199 739 351 221
    run 9 rounds 0-12:  24,461 10,416 9,910 3,595 2,652 2,253 1,999 1,863
                        1,706 1,405 942 767 598

Rounds 3 to 16 took 4 to 11 minutes each; round 17, whose rip-up mode
changes (run 8 rose there too, from 188 to 232), took about 45 minutes and
rose to 739, round 19 ended at 221 after 3 h 11 min in all, and round 20
read 182 at 30% of its way and was still running 45 minutes later, mostly on
one or two threads. After round 16 the 199 violations lay on M7 (45,
end-of-line and spacing), M3 (shorts 31), M4 (end-of-line keep-out 21) and
M5 (spacing 17); the router writes where they lie only at its end. The run
was stopped in round 20 for session time and wrote no database, so no ECO
stage or sign-off has run on it. Run 8 reached 63 after 25 rounds from 214
after round 16; here the same rounds take far longer per round, so the next
run either gives them the time (about 2 h more) or stops the router after
round 16 and leaves the rest to the ECO stage's route.

ECO stage
---------

The top now ends, as the partition does, with a stage of same-footprint
threshold swaps on the routed and filled database (``flow/tsu/eco.tcl``):
the routed wires are extracted in a session of their own and read back at
both corners, drivers of pins over 300 ps of slew and then every RVT or LVT
data cell on a path with less than 5 ps of setup slack take their SLVT twin,
for up to 20 rounds. A cell whose outputs have less than 15 ps of hold slack
keeps its master. Tried on run 8's routed database (four threads):

- without the hold guard and with the partition's clock buffer swaps:
  2,520 data cells and 281 clock buffers swapped; hold went from -19.2 to
  -41.7 ps in the data swaps, and the clock swaps, which reached buffers of
  the shared trunk, ended the stage at -1,282.4 ps of setup. The clock swaps
  were dropped.
- with the hold guard, data swaps only: 31 slew drivers and 2,068 data cells
  swapped (SLVT 7.4% of the top's cells), setup -199.6 to -106.7 ps (TNS
  -4.6 ns after it), hold unchanged at -19.2 ps; a fresh session on the
  written database with the same parasitics reads the same figures.

Two faults of the stage, found on the same database while adding hold swaps
(each SLVT or LVT data cell on a path with less than 3 ps of hold slack takes
its next slower twin if its outputs keep 30 ps of setup slack):

- The clock cells to be left alone came as a list and were looked up as a
  dictionary, so no clock cell was left out: the setup swaps had taken 12
  clock trim buffers to SLVT, and the first hold swaps took 241 to RVT and
  hold from -19.2 to -136.5 ps. The cells are now looked up by name.
- The session's running worst slack (``worst_slack_cmd``) went stale after
  the swaps: it read -1,271 ps after the first setup round and -1,182 ps at
  the end, while ``report_checks`` in the same session and a fresh session
  on the written database read -117.0 and -106.7 ps. The candidates always
  came from path enumeration; the round figures and the report now do too.

With both fixed (four threads): 31 slew drivers and 2,034 data cells to
SLVT, setup -199.6 to -106.7 ps, then 56 cells to a slower twin for hold,
which stays at -19.2 ps: the missing paths are scan links from one flop
straight to the next and port inputs through an RVT delay cell, where no
swap applies. 146 pins stay over the stage's 300 ps slew target.

Flat timing's bad inputs
------------------------

``read_spef`` checks no ``*CONN`` entry of a net against the net, so the
``misplaced_port`` case (the driver of ``scan_en_thru``'s net named by its
input pin there) raises no message, and the session fails on hold instead; it
stays as a listed miss. A cell pin named in a capacitance or resistor node
of another net gives warning 1651; a port named there gives 1655. The new
case ``foreign_port`` names the connected input port ``scan_en`` in the first
capacitance node of ``scan_en_thru``'s net. ``make test-flat-timing`` now runs
every case before it fails; on run 8's placement (the partition's sign-off
SPEF, 4 min 16 s):

::

    unresolved_copy    FAIL (unresolved)   as intended
    truncated_spef     FAIL (annotation)   as intended
    missing_top_spef   FAIL (input)        as intended
    misplaced_port     FAIL (hold)         wrong reason: the test fails here (listed miss)
    foreign_port       FAIL (parasitics)   as intended, in all eight copies

The rule's later tests (an output port, no net at the top) are reached by no
case yet.

Run 10 routed: detailed route to round 17, ECO and sign-off
------------------------------------------------------------

The detailed route ran again from run 10's global route database (flow of
``d915e69``, ten threads, 2 h 22 min, peak 26.1 GB) with ``DRT_ROUNDS = 17``.
It repeated the first run's counts exactly up to round 16 (23,289 after the
initial pass, 199 after round 16). ``-droute_end_iter`` names the last round
to run, not the number of rounds, so round 17 ran as well, and rose to 739 as
before; the database has those 739. 585 of them lie in one 40 um square, x
200 to 240 um and y 280 to 320 um, the top band's end at the vertical spine
(M4 end-of-line keep-out 123, M3 shorts 71 and keep-out 60, M4 shorts 48 over
the whole die).

The ECO stage on the filled database (six threads, 51 minutes with the
extraction; the stream then took one minute):

::

    setup_wns_before_ps -117.7
    hold_wns_before_ps -8.3
    slew_drivers_swapped_to_slvt 18
    pins_over_300_ps_after 43
    cells_swapped_to_slvt 1961
    setup_wns_after_ps -32.5
    hold_wns_after_swaps_ps -8.3
    cells_swapped_to_slower_twin_for_hold 0
    hold_delay_cells 250
    router_violations_after_delay_cells 534
    nets_rerouted_after_drt_1231 0
    hold_wns_after_ps -0.9 (delay cells' wires estimated from the extraction before them)
    slvt_cells 2533 of 40006 (6.3%)

This is the first run of the stage's route step on a routed top: 250 delay
cells placed and legalized alone, their nets routed again, and four detailed
route rounds over the whole database (``-droute_end_iter 3``), about half an
hour at six threads; no pin lost its access point. The router's count fell
from 739 to 534, 430 of them in the same square at the spine end. The worst
setup path after the swaps runs from the read bus register ``read_bus[139]``
(its clock 618 ps late at SS, behind a clock gate and the register tree)
through the feedthroughs of ``u_bank3`` and ``u_bank4`` (116 ps each) to
``u_bank5``; the next is ``u_uop_queue.input_data[31]`` at -26.2 ps, then
more read bus bits at -11 to -17 ps.

The whole sign-off run on run 10's routed top (``signoff run
signoff/tsu.toml -j 12 --record``, 47 minutes) gives SIGNOFF FAIL with 22
checks passed:

::

    slack       setup/func/SS -32.5 ps, 35 of 27,505 endpoints (308 ps in all),
                read_bus[139]/QN to u_bank5/rbus_data[139]; every other item
                passes: hold +6.3 ps SS, +5.7 TT, +0.8 FF in both modes,
                setup +108.1 TT, +166.4 FF, outputs +18.3 SS
    clocks      clock-pin slew 51.8 ps at TT (read_bus[391]/CLK), port
                registers 42.4 ps at SS against 44.4 (0 of 1,670 over)
    ir          VDD 1.661% (11.6 mV at x 218.0, y 232.5 um), VSS 1.688%
                (11.8 mV at x 227.6, y 15.7 um), against 2.0%
    electrical  slew: 21 pins over 320 ps at SS, 4 at TT and FF, worst
                wire14591/A 573 ps; capacitance and port buffers pass
    routing     539 router violations, 134 shorts
    drc         94 markers in ten rules that stock blocks do not break
    lvs         13 groups of shorts; opens, ports, wells, GDS match pass

``clocks`` and ``ir`` failed only because their pending rows, written for
run 8, still stood with nothing failing under them; the rows are removed.
Run 8 read -199.6 ps of setup, -19.2 ps of hold at FF, 120.7 ps of clock
slew, 46.4 ps of port skew and 2.445% of drop on VDD.

The slew misses are the top's first repeaters (``wire14589`` to
``wire14592``, bottom band at x 181 um) on the ``scan_link`` nets that join
one partition's ``scan_out`` pin to the next copy's ``scan_in``: the first
wire from the partition's pin is long and its driver sits inside the
partition, where no top-level swap reaches. The other 17 pins at SS are
within 22 ps of the limit.

Most of the router's violations, the DRC markers and the LVS shorts lie in
the square x 216 to 222 um, y 282 to 286 um (the top band's end by the
vertical spine; the nets named there include the result pipeline's entry
clocks and the operand pipeline's write bus), and at the bottom edge's ``fill_data`` pins (y 0.5 um,
M5 to M7 against VSS straps) and the right column's ``res_data`` pins (y
231.7 um).

The project's own checks on the same database (flow of ``d915e69``): the
design checks pass (SLVT 6.3% of the top's cells and 5.4% over the unit,
98.5% of the top's flops behind clock gates), scan shift passes through
every chain, and flat timing (the partition's final netlist and sign-off
SPEF in every copy) fails:

::

    func SS   setup -88.1 ps on 199 endpoints: read_bus[139]/QN to
              u_bank5/u_slice_read.lane_data[59]/D and other read bus
              registers into the partitions' read lanes; inside the top
              -26.2 ps (u_uop_queue.input_data[31] to a clock gate's enable)
    func FF   hold -1.1 ps on 1 endpoint, u_bank0/u_rrq_row.head[13]/QN to
              read_bus[13]/D
    shift SS  passes
    shift FF  hold -1.1 ps on the same endpoint

The partition's timing view reads the read bus start point 55.6 ps better
(-32.5 ps at ``u_bank5``'s pin) than the netlist does at the register
behind the pin.

Since the route's rounds 0 to 16 came out the same in both runs from this
global route database (199 after round 16), and round 17 rose to 739 both
times, the flow now stops the route after round 16 (``DRT_ROUNDS`` 16) and
leaves the ECO stage's rounds to start from 199. No run has yet been made
with that setting.

A second detailed route on run 10's final database (fillers removed, eight
threads, ``-droute_end_iter 7``, a trial outside the flow) read 534 after
rounds 0, 1 and 2 (12 minutes each for the first two, 35 s for the third),
then 473, 455 and 381 after rounds 3 to 5 (1.5 to 2 minutes each), and
stopped in round 6 with DRT-1231 at ``u_fill_pipe.g_entry[1].stored_data[419]/SE``,
a scan enable pin on a net that no ECO had touched, as the kit's notes
warn. It wrote no database. The ECO stage now runs its route to round 8
(it had stopped after round 3, the first round that repairs on a routed
database) and reruns after a DRT-1231 with that net's wires destroyed; no
run has yet been made with it.

