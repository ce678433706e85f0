Counter writes, the scan enable in shift mode, and run 16
=========================================================

Three faults against the Interface page and the statement of work were
mended together, and both levels were then built again from an empty build
folder on the new tree: the partition to GDS and its whole sign-off, the top
as run 16.

Counter write in the cycle of its event
---------------------------------------

The Interface page (Register port) says that a register write in the same
cycle as a counter event loads the written value and the event is not
counted. Both counters took their event one edge late: ``uop_accepted``
comes from a register in the micro-op queue, and ``result_event`` is
``result_transfer`` registered in the register core. A write's priority in
``tsu_reg_core`` therefore covered the event of the edge before it, and the
event of the write's own edge was added one edge after the write had loaded.

The new run ``+test=counter_write +seed=11`` holds a ``UOP_COUNT`` write of
0x00009000 over a core reset with the micro-op 0x20ff0000 offered
throughout, so that the write and the acceptance both fall on edge R + 5,
the first that the reset rules allow. It checks that both really share that
edge and that the request rose early enough, and reads the count back. On
the RTL before the mend (``81522d3``'s
``tsu_reg_core.sv``), in a Verilator build of the sign-off bench:

::

    BENCH FAIL: UOP_COUNT reads 00009001, expected 00009000: the micro-op
    accepted at R + 5, the edge of the write, was counted

It failed on 40 of 40 seeds there, and the other eleven runs passed. The
mend (``a800661``) registers each counter's write and drops the late event
on the edge after a write to that counter; a write of that later edge still
loads its value. The run passes on 40 of 40 seeds.

A ``RESULT_COUNT`` write cannot be lined up with a result beat at the ports,
so the chain run binds a counter tap into the register core, and the bench
then checks after every counter write that the counter holds the written
value plus the events of later edges. ``make test-chain-run`` has a damage
for it, the ``RESULT_COUNT`` half of the mend undone::

    result_counted: FAIL +test=counter_write +seed=11: BENCH FAIL
      counter_write: counter: RESULT_COUNT is f20abe1b after edge 1903,
      expected f20abe1a after its write at edge 1863 (with an event at that
      edge)

With the mend, the top's function check (lock, design, bench, coverage)
passes, the chain run passes 12 of 12 settings, and the top's mutant run
catches 30 of 30 mutants and 20 of 20 in control logic (``signoff run
signoff/tsu.toml --only mutants``, 321 s on three jobs).

Scan enable in shift mode
-------------------------

Both shift SDCs held ``scan_en`` at 1 and both functional SDCs at 0, and the
tree and global route stages set its setup false in their functional
sessions, so no mode timed its setup to the scan flops' SE pins and the
clock gates' test enables. The shift SDCs now leave it free, so that
sign-off's shift mode times it against the 10 ns clock, setup and hold, at
every corner (``b688368``). The flow still repairs its hold in the
functional sessions with it free.

The first whole sign-off of the rebuilt partition with it free failed on
one path, the scan enable's own feedthrough::

    fail output_setup/shift/SS: -0.37064 ns (at least 0), scan_en to
      scan_en_thru; 1 of 1666 endpoints miss

The partition's shift SDC gave every re-driven pin 200 ps behind an entry
pin with 6 ns outside. ``scan_en_thru`` is driven from the end of the
enable's own buffer tree (nine BUFx16f in series, then its feedthrough
buffer), about 570 ps at SS. It now has 1 ns: an output delay of 2,973 ps
in the partition's shift SDC and the same budget in the partition's
sign-off configuration, whose rule for the other re-driven pins stays at
3,773 ps. The top's 4 ns outside the unit and two hops of a column must
then reach the last copy within the 6 ns of the entry pin, which the
project's flat timing checks across the hierarchy.

CI coverage
-----------

The RTL is frozen, so CI now runs ``signoff run --only coverage`` at both
levels after the function step (``5ca476b``), about 50 s each on three
jobs.

Partition built from an empty folder
------------------------------------

The build folder was empty, so the partition was built again from its RTL,
which has not changed, with the flow of ``b688368`` for the partition (no
partition script has changed since) at eight threads. The partition runs
recorded before ran at seven, so its layout is a new one. Its stages took
about an hour: the detailed route 46 minutes (rounds 0 to 3 took 9.5, 13, 11
and 7.7 minutes beside other runs), with 9,221 violations after round 0 and
none at the end; the ECO stage swapped 423 cells to SLVT and took setup
from -16.9 to +3.2 ps.

Three whole sign-off runs (``signoff run signoff/tsu_bank.toml``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what failed
   * - shift SDC with ``scan_en`` free
     - SIGNOFF FAIL
     - ``scan_en`` to ``scan_en_thru`` -370.6 ps at SS in shift mode; the
       record check, whose figures this new layout moved
   * - ``scan_en_thru`` given 1 ns in the SDC, ``--record``
     - SIGNOFF FAIL
     - the sdc check: the configuration's rule for every re-driven pin
       still asked for 3.773 ns outside ``scan_en_thru``
   * - the configuration's budget for ``scan_en_thru`` set to match
       (``da7734b``), ``--record``
     - SIGNOFF PASS, 27 checks
     - -

The passing run's figures against the partition of ``58befff``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``58befff``
     - ``da7734b``
   * - setup at SS, TT, FF (ps)
     - +3.8, +24.2, +33.8
     - +3.2, +20.6, +30.3
   * - setup in shift mode at SS (ps)
     - +79.6 (``scan_en`` held at 1)
     - +90.8 (``scan_en`` free)
   * - hold at SS, TT, FF (ps)
     - +12.3, +9.0, +3.1
     - +15.9, +13.8, +3.1
   * - clock skew, port registers, clock slew
     - 34.5 ps, 17.6 ps, 25.6 ps
     - 37.9 ps, 22.9 ps, 25.2 ps
   * - IR drop VDD, VSS
     - 0.299%, 0.286%
     - 0.299%, 0.286% (at the even SRAM)
   * - timed endpoints
     - 15,406
     - 18,375

In shift mode sign-off now times ``scan_en`` to 2,968 SE pins (every scan
flop and clock gate) at each corner. From its ``sta.tsv`` at SS: the worst
setup to an SE pin is +3.005 ns (``u_rrq_row.stored[4][12]/SE``), the
feedthrough to ``scan_en_thru`` +429 ps (TT +577, FF +659), and the worst
hold +31.1 ps at SS, +20.1 ps at TT and +13.5 ps at FF
(``u_cmd.row_addr``).

The project's own checks pass on this partition's final netlist and
database (``make -k scan-shift-bank four-state four-state-netlist
design-checks-bank``)::

    shift chain 0..3: PASS, 795 bits through 731 flops
    FOUR STATE PASS (RTL and final netlist)
    bank_utilization_pct 49.5 47.0+/-3.0 PASS
    bank_slvt_pct 5.0 <=25.0 PASS
    bank_gated_flops_pct 98.1 >=95.0 PASS

Not rerun on this partition: phase power and SRAM enables (they stand on the
final netlist of ``58befff``) and the hand-off views.

Top run 16
----------

Run 16 is the top built from the synthesis of ``a800661``'s RTL (8,868
flops, two more than before: the counters' write registers) with the top's
flow as it was after run 15 (``ad406ab`` and the ECO stage of
``b4222ea``), on the partition above. Placement took three minutes and read
-3.0 ps at SS.

The first tree stage ended at -80.2 ps and its global route at -26.3 ps
with overflow 0, but with 250.9 ps of clock slew at
``u_sequencer.ctl_col_esize[1]/CLK``. The tree builder had cloned one of
the sequencer's gates onto three registers in two groups 75 um apart
(``u_sequencer.ctl_col_parity`` at x 147 um, two ``ctl_col_esize`` bits at
x 221 um) and left the clone's net without a tree, and each leg from the
clone, placed between them, stayed under the 60 um at which the wire repair
adds a repeater. The tree stage now groups a clone's registers within 20 um
and gives each further group a gate of its own on the same enable
(``bd25f05``)::

    cloned gate split: clone_1__33521__group1 2 of clone_1__33521_

.. list-table::
   :header-rows: 1

   * - stage
     - first try
     - clones split (``bd25f05``)
   * - tree: setup, TNS at SS
     - -80.2 ps, -347.8 ps
     - -76.1 ps, -381.5 ps
   * - tree: clock slew
     - 247.2 ps at ``ctl_col_esize[1]/CLK``
     - 76.0 ps at ``u_sequencer.order_entry[43]/CLK``
   * - global route: overflow
     - 0
     - 0
   * - global route: setup, TNS at SS
     - -26.3 ps, -568.2 ps
     - -27.7 ps, -562.6 ps
   * - global route: hold SS, FF
     - -2.4 ps, +4.3 ps
     - +11.5 ps, +4.1 ps
   * - global route: clock slew
     - 250.9 ps
     - 110.2 ps at ``wire15436/A``

The worst paths at global route run from input ports into clock gate
enables: ``res_ready`` into the result pipeline's entry gates (-27.7,
-25.2, -24.3 ps) and ``fill_valid`` into the fill pipeline's input gate
(-23.0 ps), then the read bus into ``u_bank7`` (-15.1 ps). The database
holds 4,981 hold cells after the tree stage (5,000 in the first try).

The detailed route (14 threads, 1 h 14 min, peak 25.7 GB) ended at 43
violations after round 16, fewer than run 15 at each round it reached:

::

    run 16 rounds 0-16: 25,371 10,331 10,154 2,170 1,089 668 416 267 232
                        183 159 96 74 54 54 44 43
    run 15 rounds 0-9:  25,825 10,063 9,809 2,348 1,188 824 653 495 429 317

The fill stage and the ECO stage (14 threads, 49 minutes) followed; the
ECO route ran from 1,596 violations after its round 0 to 7. The ECO
stage's report:

::

    setup_wns_before_ps -100.6
    hold_wns_before_ps -23.9
    pins_over_300_ps_after 93
    cells_swapped_to_slvt 987
    setup_wns_after_data_swaps_ps -37.6
    clock_gates_swapped_for_their_enables 5
    setup_wns_after_ps -17.9
    hold_wns_after_swaps_ps -13.5
    slew_buffers 62
    hold_delay_cells 125
    router_violations_after_new_cells 7
    hold_wns_after_ps -2.5 (new cells' wires estimated from the extraction
      before them)

The slew figure is the flow's own guard of 300 ps, not sign-off's 320 ps.
The whole sign-off run of run 16 had not finished when this record was
written; the project's own checks (flat timing, design checks, scan shift,
memory BIST) have not run on it.

Run 16's whole sign-off run (``signoff run signoff/tsu.toml -j 14
--record``) had not ended when this record was written. Of its finished
checks, clocks failed (no pending row covers it)::

    fail slew/func/TT: 62.469 ps (at most 60), u_sequencer.order_entry[209]/CLK;
      1 of 8868 pins over

and it reported these items of checks still running: setup -17.849 ps at SS
on 47 of 27,505 endpoints (``read_bus[129]`` into ``u_bank5``), hold -2.562
ps at FF on 2 (``u_sequencer.ctl_pop_mode[0]`` into ``u_bank6``), slew over
0.32 ns on 4 pins at SS (worst ``wire14095/A`` 0.419 ns), one LVS short (VDD
with ``_06296_``), and in shift mode setup -4.79 ns on 8,917 of 36,422
endpoints, from ``scan_en`` to ``u_reg_front.request_write/SE`` and others.

The shift miss is a fault of the top's shift SDC of ``b688368``: it gives
``scan_en`` an input delay against both ``clk`` and ``reg_clk``, and with
the port free every path from it into the other clock's flops counts as a
crossing under the 888.9 ps bound. Two false paths from each clock through
the port into the other were tried in early sign-off and failed there: they
matched no path in the tool's reading, and the crossings into the ``reg_clk``
side's clock gates stayed unbounded. The SDC is left as it was, and the miss
is open.

Shift SDC mended
----------------

In the tool's reading an exception ``-through`` the port itself matches no
path (the port is the path's start), and ``-through [get_nets scan_en]``
crashed the timer in early sign-off (signal 11 in
``ExceptionThru::matches``, while seeding the input delays); through the
port net's load pins it matched no path either. Sign-off's constrained
check keeps every crossing bounded, so a full false path is no choice.
The top's shift SDC now holds every path from ``scan_en`` to one shift
period less the setup uncertainty, with the latencies left out
(``af1c6fd``)::

    set_max_delay 9973 -ignore_clock_latency -from [get_ports scan_en]

In its own clock's frame that is the same-clock check's bound less the
capture flop's clock latency, so no path gets more time than that check
gives it, and the hold checks of each frame stay. Early sign-off on the
synthesis netlist (``signoff run signoff/tsu.toml --early build/tsu/synth.v``):
exceptions, constrained and sdc pass, the exception covering the 17 clock
gate test enables that the netlist has before scan insertion; constrained
notes that ``scan_en`` is timed by ``set_max_delay`` alone.

Run 16's whole sign-off
-----------------------

With that SDC, run 16's whole sign-off (``signoff run signoff/tsu.toml -j 12
--record``, 47 minutes) gave SIGNOFF FAIL with 24 checks passed. The shift
mode's setup now passes at every corner; exceptions (the bound covers
27,502 endpoints in shift mode), constrained and sdc pass. Failed or open::

    FAIL clocks: slew/func/TT 62.469 ps (at most 60),
      u_sequencer.order_entry[209]/CLK; 1 of 8868 pins over
    OPEN slack: setup/func/SS -0.017849 ns, read_bus[129]/QN to
      u_bank5/rbus_data[129]; 47 of 27505 endpoints miss
      hold/func/FF and hold/shift/FF -0.002562 ns,
      u_sequencer.ctl_pop_mode[0]/QN to u_bank6/ctl_pop_mode[0]; 2 miss
    OPEN electrical: slew/func/SS and slew/shift/SS: 4 pins over; worst
      wire14095/A 0.4191 ns (at most 0.32)
    OPEN routing: Metal_Spacing M2 3 and M4 1 (wires 7 to 13 nm from the
      notch's obstruction at x 259.2 um), M7 2 (VSS and net15409), Short M3
      1 (VDD and _06296_ at 191.781 300.510 um)
    OPEN lvs: 1 short, VDD to _06296_

The routing items are the ECO route's own 7 violations. The figures went to
``runs/signoff.csv`` (``c921583``).

Closing stage
-------------

The ECO stage had left these misses for reasons of its own rules: it swaps
data cells only, so the read bus registers that launch the setup misses kept
RVT; it gives delay cells only to the top's own cells, so the two hold
misses at ``u_bank6``'s pins kept theirs; its slew buffers keep 10 ps of
setup at the driver, so ``u_result_pipe.res_data[268]``'s net (6.6 ps) kept
its 419 ps; and no rule looks at clock-pin slew.
``u_sequencer.order_entry[209]`` hangs 110 um from the other sink of its
leaf, behind two repeaters of the leaf's wire (``wire15413``,
``wire15412``), whose route crosses the partitions for its whole length.

A closing stage on the routed database (``flow/tsu/close.tcl``, ``make
closed-top``, 14 threads, about 35 minutes) applies rules that the ECO stage
does not, and writes ``closed.odb``, which sign-off, the GDS and the
project's own checks now read. A trial of its decisions on run 16's
database with sign-off's parasitics (``CLOSE_STEP=trial``, no route) gave
setup -17.8 to +1.4 ps and no pin over Liberty's slew limit before any
route. Its run on run 16:

::

    setup_wns_before_ps -17.8
    hold_wns_before_ps -2.6
    setup_path_swaps 70
    setup_wns_after_swaps_ps 1.4
    hold_wns_after_swaps_ps -15.8
    flop_slew_swaps 3
    clock_pin_buffers 1
    hold_delay_cells 5
    violation_nets_rerouted 4 net8845 net21432 {opnd_data[10]} _06296_
    cells_moved_from_markers 3
    router_violations_after 4

The 70 swaps are 56 read bus registers (55 to SLVT, ``read_bus[131]`` to
LVT), the registers of the sequencer's and the BIST controller's missing
paths, two output registers, and five buffers. Hold from
``read_bus[131]`` and ``read_bus[237]`` then missed on their scan links
into ``u_fill_pipe.fill_word[385]`` and ``read_bus[291]`` (-15.8 ps), which
took delay cells (HB3 and HB1) with their setup slack kept; the two
``u_bank6`` pins took HB1 cells. The three output registers whose nets were
over 300 ps took SLVT twins, which brought every pin under Liberty's 320 ps
with the parasitics before the change. The clock pin took a BUFx4f in
front of it, beside the register.

The first run rerouted the five violation nets with their cells in place:
every marker came back where it was, and the clock net ``net15409`` came
back with four markers for its two (10 in all). The stage now moves a cell
of a violation net that lies within 2 um of a marker by 1 um along its row,
away from the marker, and leaves clock nets' wires alone. The route then
went from 3,821 violations after round 0 to 4 after round 16: the VDD
short of ``_06296_`` (at ``_25373_``'s pin under a VDD via stack) and one
of the three notch markers are gone; ``net21432`` and the port net
``opnd_data[10]`` still come within 13 nm and 61 nm of the notch's
obstruction, and ``net15409`` keeps its two M7 spacing markers beside a VSS
strap.

Sign-off of the closed database
-------------------------------

The whole sign-off run on ``closed.odb`` (``signoff run signoff/tsu.toml -j
14 --record``, tree of ``cb160c7``, figures in ``runs/signoff.csv`` at
``a0bb6fa``) gave SIGNOFF FAIL with 25 of 29 checks passed. Clocks, IR,
DRC, the gate-level bench (24 of 24), power, mutants, exceptions,
constrained and sdc passed. Setup was +0.9 ps and hold +1.5 ps at their
worst over both modes and every corner, no pin was over the slew limit and
LVS matched, but the slack, electrical and lvs checks failed since
``signoff/pending`` still held rows for misses that no longer existed; the
rows were removed (``a0bb6fa``). Routing stayed open on the closing route's
4 violations. The run with the new pending list was cut off before it
ended, with the build folder.

The project's own checks on the closed database (scripts of ``c95e445``)::

    design checks PASS: top utilization 18.0%, channels 11.52 and
      11.904 um, top SLVT 6.9%, unit SLVT 5.4%, flops behind gates 98.5%
      (top) and 98.2% (unit)
    scan shift PASS: chains 0-3 8,120, 8,120, 8,108 and 8,088 bits through
      8,056, 8,056, 8,044 and 8,024 flops; chain 4 144 bits through 80
    memory BIST PASS: 16 of 16 SRAMs; the fault planted in u_bank4's odd
      SRAM flagged there alone
    flat timing FAIL: setup -25.1 ps at SS on 126 endpoints (TNS -1,361.5
      ps), read_bus[118] to u_bank5/u_slice_read.lane_data[14]; partition
      to top -5.4 ps on 2 (u_bank0 lane_data[13] to res_data[13]); hold
      -4.8 ps at FF on 3, u_bank7 lane_data[3], [1] and [7] to
      u_result_pipe.g_entry[3].stored_beat[451], [449] and [455], in both
      modes; shift-mode setup at SS passes

Second build from an empty folder
---------------------------------

The build folder was lost with the machine, so both levels were built
again from the committed files with ``make``, at the Makefile's thread
counts. The partition's detailed route read 9,447 violations after round 0
(the build recorded above: 9,221) and none at the end, so its layout is not
the one above. Its ECO stage swapped 395 cells to SLVT and moved one input
buffer (``input1785``, feedthrough ``ctl_pop_index[4]``) to its pin; the
stage's own estimate after the move, on the parasitics from before it, was
-8.2 ps. Its whole sign-off run (``-j 8 --record``) gave SIGNOFF PASS with
27 checks, figures in ``runs/signoff.csv`` at ``0a9d2cd``:

::

    setup   SS +3.8 ps (ctl_col_group[1] to ctl_col_group_thru[1]),
            TT +24.2, FF +33.8; shift mode SS +79.6, scan_en to every SE
            pin +3.002 ns at SS
    hold    SS +12.3, TT +9.0, FF +3.1 ps (both modes)
    clocks  port registers 17.6 ps at SS, clock slew 25.6 ps at TT
    IR      VDD 0.299%, VSS 0.286%, at the even SRAM

These are the figures of the partition of ``58befff`` in the table above.
The partition's own checks pass on it (``make -k scan-shift-bank four-state
four-state-netlist design-checks-bank``): chains 0 to 3 of 795 bits through
731 flops, four-state on the RTL and the final netlist, utilization 49.4%,
SLVT 5.2%, flops behind gates 98.1%.

Phase power on this partition (``make power-phases-bank``, eight copies of
its final netlist in the top's RTL, SS)::

    idle / fullload: 6.306 / 61.500 mW = 10.3% (at most 15%) pass
    halfload / fullload: 22.957 / 61.500 mW = 37.3% (at most 40%) pass
    POWER PHASES PASS

Top run 17
----------

Run 17 is the top built from an empty folder on the partition above, with
the flow of run 16 and one floorplan change (``4aade3c``): rows beside the
notch's vertical edge end 1.08 um (20 sites) short of it, so that no cell
abuts the notch's obstruction, where run 16's route had left M2 and M4
markers. The stages' reports:

::

    placement       setup -17.4 ps, TNS -36.5 ps (run 16: -3.0)
    tree            setup -51.7 ps at SS, hold +12.5 SS, +4.5 FF;
                    clock slew 59.9 ps; 5,419 hold buffers
    global route    overflow 0; setup -20.2 ps, TNS -934.1 ps; hold +2.7
                    SS, -0.2 FF; vertical spine's peak bin 87.6%
    detailed route  rounds 0-16: 27,562 11,511 10,582 2,329 1,198 839 648
                    479 403 291 155 132 117 110 63 50 41
    ECO stage       setup -98.1 -> -45.8 ps (1,719 cells to SLVT, one
                    clock gate for its enable); hold -11.6 -> +0.5 ps
                    (150 delay cells, estimated); 50 slew buffers, 53
                    pins over 300 ps; route 3,633 after round 0, 1,678
                    after round 16

The main route still ended with markers at the notch's edge (an M2 wire at
x 259.19 um, y 237.3 um, inside the strip that now has no row, and a group
at the notch's lower corner), so the margin has not shown the gain it was
made for. The ECO route did not converge: of its 1,678 markers, 938 lie
in the 60 um of the bottom edge from x 100 to 180 um, on the nets of the
``fill_data`` pins and of the ECO stage's slew buffers there (``_07919_``
95, ``slew_eco_49_net22434`` 62, ``_01574_`` 62). Run 16's ECO route, on
the same flow, ended at 7.

The worst setup path after the ECO stage ends at the operand pipeline's
write bus gate enable (``u_operand_pipe.u_wbus_gate.u_icg/ENA``), -40.6 ps,
the endpoint that runs 13 and 14 missed; the closing stage's swaps of its
launch registers and data cells left it at -40.6 ps. The closing stage
first stopped at the violation net ``fill_word[247]``, which the database
holds with the router's escapes; the stage now looks such a name up with
them as well.

The closing stage's second run, with the escaped name found, rerouted the
nets of the ECO route's markers (17,239 violations at 40% of its round 0)
and stopped in that round with ``DRT-1231`` on
``u_operand_pipe.input_data[153]/SE``, a pin without an access point. The
ECO stage reruns after that error with the net's wires destroyed; the
closing stage has no such rerun, so run 17 has no closed database, no
sign-off run and no own checks.

Top run 18: the ECO stage again on run 17's main route
-------------------------------------------------------

Run 18 is the ECO stage of ``9908e1a`` run again on run 17's routed and
filled database (its main route is run 17's, 41 violations after round 16),
at 14 threads; it took 68 minutes. Three changes came from run 17's
reports:

- Run 17's worst path, the write bus gate's enable
  (``u_operand_pipe.u_wbus_gate.u_icg/ENA``), runs 390 um from the operand
  queue at the bottom edge (``u_uop_queue.front_valid`` at x 116 um, y 10
  um) to the gate at x 246 um, y 275 um, through four BUFx12f repeaters. The
  gate is clocked at about 377 ps at SS, its 576 registers about 270 ps
  later, and its launching registers (``front_valid``,
  ``u_sequencer.col_credit[2]``, ``col_active``) hang on one register group
  behind 23 trim buffers at about 646 ps. With sign-off's parasitics the
  group's registers kept 41.8 ps of setup at their inputs and 6.8 ps of hold
  from their outputs. The ECO stage now takes such a group's trim chain to
  SLVT a cell at a time (register groups with no gate; one with a port
  register is left alone).
- The gate's LVT twin had taken the enable from -45.8 to -31.3 ps and was
  undone for 2.7 ps of hold from its registers against the 3.0 ps margin; a
  gate swap now stands where each such hold miss can take one of the stage's
  delay cells.
- Slew buffers at the middle of a net's route keep 5 um from the die's edge
  and from the notch (run 17 put several 2.6 to 4.8 um from the bottom
  edge, among the ``fill_data`` pins, and within 1 um of the notch).

The stage's report::

    setup_wns_before_ps -98.1
    setup_wns_after_data_swaps_ps -45.8
    clock_cells_swapped_to_slvt_by_group_advance 27
    clock_gates_swapped_for_their_enables 2
    setup_wns_after_ps -29.7
    hold_wns_after_swaps_ps -11.6
    slew_buffers 46
    hold_delay_cells 153
    router_violations_after_new_cells 1566
    hold_wns_after_ps 0.5 (new cells' wires estimated from the extraction
      before them)

and its log::

    register group advance: register_group_2_clock_buffer15335, 11 registers,
      11 of 24 cells swapped, setup from them -3.9 ps
    register group advance: register_group_11_clock_buffer15344, 2 registers,
      12 of 13 cells swapped, setup from them 8.1 ps
    register group advance: register_group_4_clock_buffer15337 left alone
      (1 port registers, 0 other sinks)
    register group advance: register_group_12_clock_buffer15345, 1 registers,
      4 of 13 cells swapped, setup from them 7.6 ps
    clock gate enable swap: u_operand_pipe.u_wbus_gate.u_icg,
      ICGx1_ASAP7_75t_SL, enable setup -16.3 ps

The enable gained 29.5 ps; once the first group was advanced its worst
launchers were ``u_sequencer.rmw_parity`` and ``u_operand_pipe.count[0]``,
in the group with a port register. The stage's worst path is now the read
bus into ``u_bank2`` (``read_bus[438]``, -29.7 ps), which the closing
stage's register swaps took to +13.6 ps in run 17.

The ECO route did not converge: 3,365 violations after round 0, 1,721 after
round 2 and 1,566 from round 13 to 16. Of the 1,566 markers, 864 lie in the
bottom band (y under 16.1 um), 326 in the top band and 302 in the spines.
The slew buffers' new position did not change the bottom band: its
markers are shorts (434) and end-of-line spacing (326) on M2 to M6, 630 of
them within 5 um of the bottom edge, where the ``fill_data`` pins stand,
106 on the nets of the 143 delay cells that the stage put in front of the
fill pipeline's input registers (``u_fill_pipe.input_data``, whose hold
from the ``fill_data`` ports missed after the main route) and 95 on the
slew buffers' nets; the other 663 name neither kind. Run 16's ECO stage put
125 delay cells by the same rule and its route ended at 7 violations; why
the same kind of repair routes in one layout and stalls in the next has not
been found.

A trial of the closing stage's timing on run 18's database (``CLOSE_STEP
= trial``: no route, nothing written), with the closing stage of
``9908e1a``, which also lets the group with a port register advance as
long as no port register is clocked earlier than the earliest of the
others: that group took 6 of its 24 trim cells to SLVT and kept every port
register in range; the register and data swaps then left the write bus
gate's enable at -11.3 ps, and every read bus end met (the closing
report's setup -11.3 ps, hold -20.4 ps before its 12 delay cells, 671 nets
of the ECO route's markers to route again, 667 cells to move).

The closing stage of ``9908e1a`` then ran on run 18's database (``make
closed-top``, 14 threads). Its timing part did what the trial above shows;
its route had 671 nets to route again and 667 cells moved by 1 um. The
route stopped once in pin access (``DRT-1231`` at
``u_operand_pipe.input_data[153]/SE``, where run 17's closing stage had
stopped), destroyed the wires of ``net15099`` and ran again, as the stage
now does, and read 95,902 violations after its round 0, against 3,365 for
the ECO stage's own route on the same main route. It was stopped there,
about an hour after the stage began, to give its cores to the trial
below; sixteen rounds from that count were not expected to end before this
record (run 17's closing route stood at 17,239 at 40% of its round 0 when
it stopped). Run 18 has no closed database and no sign-off run.

A trial of the ECO stage of ``05b1b2c`` on the same filled database, at
14 threads, with the trial input ``ECO_KEEP_OUT_BELOW_UM=16.128``: the 155
new cells that would have stood in the bottom band (delay cells before the
fill pipeline's input registers and slew buffers) were left out, and all
else was as in run 18. Its ECO route read::

    rounds 0-16: 1,647 822 827 759 749 740 727 727 725 724 721 720 720
                 718 716 714 714
    run 18:      3,365 1,752 1,721 ... 1,566

Of its 714 markers, 172 lie in the bottom band (run 18: 864), 286 in the
top band (326), 228 in the spines (302) and 28 elsewhere. The new cells in
the bottom band account for about 700 of run 18's markers there; the top
band and the spines, where the stage's slew buffers on the result
pipeline's and the write bus's long nets stand, stall on their own. Hold
stays at -11.6 ps, since the misses that the left-out cells were for
remain: the trial is no repair, and its database is not used.


Top run 19: repairs before the route, ECO stage without slew buffers
----------------------------------------------------------------------

Run 19 is the top of this tree laid out again from the tree stage on run
17's placement (the floorplan, grid and placement did not change), with
the partition above, at the Makefile's thread counts. Its changes came from
runs 17 and 18, whose ECO routes stalled around the ECO stage's new cells:

- The tree stage's design repair keeps slews 20% under the kit's limit
  (``repair_design -slew_margin 20``), so that the long nets that the ECO
  stage had buffered after the route get their repeaters before it
  (``f44c872``).
- Its hold repair gives the core clock's data input ports 20 ps more, by a
  second minimum input delay for that repair alone. Run 17's hold from the
  ``fill_data`` ports into ``u_fill_pipe.input_data`` read +8.3 ps at FF at
  global route and -11.6 ps on the routed extraction (the capture clock
  11.8 ps later, the reference register 8.4 ps earlier), and the ECO stage
  put 143 delay cells among the ``fill_data`` pins (``f44c872``). The line
  that was to take the second delay back after the repair changed nothing,
  since the timer keeps the smaller of two minimum delays given with
  ``-add_delay``, so the tree stage's own hold figures below read those
  ports with the margin; the line is gone in ``0408cfa``.
- The closing stage moves cells beside markers only when the last route
  left at most 50 (``c5fe333``).

The stages' reports::


    tree            setup -51.3 ps at SS, hold -4.7 ps SS (the 20 ps port
                    margin included: uop_data[29]), +1.9 FF; design repair
                    591 buffers on 423 nets; 5,585 hold buffers (run 17:
                    5,419); clock slew 59.9 ps
    global route    overflow 0; setup -29.1 ps (u_uop_queue.front_valid
                    into u_fill_pipe.fill_word, 148 endpoints), write bus
                    gate enable -6.0 ps; hold +3.4 SS, +0.9 FF
    detailed route  rounds 0-16: 27,978 11,719 11,724 2,677 1,246 762 506
                    445 394 346 231 190 172 79 65 62 52 (1 h 20 min at 14
                    threads)

The ECO stage of ``c5fe333`` (slew buffers as before) then found 72 pins
over its 300 ps after its swaps, about as many as run 17 (53): the slew
margin of the tree stage's repair did not reach them. They are the same
nets as in runs 17 and 18: ``u_bank1``'s scan links to their first
repeaters (up to 632 ps), flop outputs of the result pipeline running to
the ``res_data`` port buffers by the notch's lower corner, and
``lane_data`` from ``u_bank7`` into the result pipeline's entries. Hold
before its repairs read -4.3 ps (run 17: -11.6), and it put 8 delay cells
(run 18: 153), none before ``u_fill_pipe.input_data``. With its 52 slew
buffers its route stalled again::

    rounds 0-16: 2,558 1,278 1,262 1,158 1,144 1,140 1,139 1,135 1,134
                 1,132 1,118 1,112 1,106 1,106 1,105 1,105 1,101

Of the 1,101 markers, 235 lay in the bottom band, 282 in the top band and
584 elsewhere, most of them on the nets that the slew buffers had split
(``slew_eco_*``, ``lane_data[509]`` 56, ``lane_data[494]`` 47,
``u_result_pipe.res_data[294]`` 34) and around the notch's lower corner
(x 220 to 260 um, y 200 to 240 um). Three routed tops in a row (1,678,
1,566, 1,101) stalled on the slew buffers' nets, which are routed again
from end to end, so the ECO and closing stages now list such buffers and
leave them out (``9f31bef``); a pin over the limit stays a slew miss.

The ECO stage of ``9f31bef`` on the same routed database (its timing part
as above: 1,687 cells to SLVT, 24 trim cells of three register groups and
3 clock gates to faster twins, setup -92.7 -> -35.0 ps, hold -4.3 -> +3.0
ps estimated with the 8 delay cells) routed::

    rounds 0-16: 375 236 228 207 206 204 201 201 201 201 187 175 174 173
                 171 ... 165

Its 165 markers: 68 in the bottom band, 56 in the top band, 41 elsewhere;
three nets hold 74 of them (``net15245`` 29, ``net14528`` 23, ``_08384_``
22), and 32 VSS markers. Its worst setup path is the write bus gate's enable
(-35.0 ps): the stage took its gate to the LVT twin (-16.5 ps) and undid
it, since setup into the gate's registers fell to 5.0 ps against the
stage's 5 ps margin. The closing stage now makes that swap by the same
rule with its own 3 ps margins.

The closing stage of ``9f31bef`` on that database (14 threads, 43
minutes; its timing reads the parasitics extracted from the ECO stage's
route, so its figures are estimates)::

    setup_wns_before_ps -35.1
    hold_wns_before_ps 3.3
    port_group_advance_swaps 6        (register_group_7, 5 registers)
    clock_gate_enable_swaps 1         (the write bus gate to LVT; its
                                       SLVT twin undone: setup into its
                                       registers 1.1 ps)
    setup_path_swaps 29
    setup_wns_after_swaps_ps -16.2    (the write bus gate's enable)
    flop_slew_swaps 7
    slew_buffers 0 of 44 listed
    hold_delay_cells 1
    violation_nets_rerouted 89
    cells_moved_from_markers 0        (165 markers, over the 50 of c5fe333)
    router_violations_after 3
    hold_wns_after_ps 1.6
    pins_over_liberty_slew_after 33

Its route's counts as logged, from round 0::

    1,278 262 166 72 62 52 9 7 7 4 4 3 3 3 3 3

The three markers are M2 spacing to the notch's obstruction at x 259.19
um (``opnd_data[212]`` twice, at y 269 and 278 um, and ``net21569`` at y
240 um), of the kind that run 16 left there; the rows' margin of
``4aade3c`` keeps cells off that edge, but the port nets' wires still run
along it. Slew misses (33 pins over the kit's limit by the stage's
estimate) and the write bus gate's enable are open.

The routed picture of run 19 after its main route is
``top_run19_routed.png``.

A sign-off run of four checks on run 19's closed database (``signoff run
signoff/tsu.toml --only slack,electrical,clocks,routing -j 14``, so no
verdict)::

    FAIL slack       29 of 30 items: setup/func/SS -15.8 ps,
                     u_uop_queue.input_data[31] to the write bus gate's
                     enable; 1 of 27,506 endpoints (launch clock 630.6 ps,
                     the gate's clock pin 377.0 ps); hold met everywhere
    FAIL electrical  7 of 13 items: slew over 320 ps on 33 pins at SS and
                     4 at TT and FF in both modes, worst wire14511/A 632 ps
                     and wire14510/A 511 ps at SS
    FAIL clocks      14 of 16 items: port register skew 66.8 ps at SS
                     (at most 44.4; 140 of 1,670 port registers over, worst
                     u_fill_pipe.input_data[192]/CLK at 633.2 ps against a
                     mean of 566.4 ps) and 45.2 ps at TT (2 over)

Its routing check had not ended when this record was written. Each miss
has a row in the pending list.

Run 20: make signoff from a clean checkout
------------------------------------------

``make signoff`` stopped before the top's closing stage whenever the top's
ECO stage put no new cell: that stage routes only when it has new cells,
so it wrote no ``eco_drc.rpt``, and the closing stage's input hash reads
that file (``sha256sum: build/tsu/eco_drc.rpt: No such file or
directory`` at ``build/tsu/closed.hash``). Clean runs of ``c434d47`` on two
other machines ended so, with the ECO stage's report reading
``hold_wns_after_setup_swaps_ps -135.4`` and its log ``slew buffers: 0,
hold delay cells: 0, router violations after: 0``. The ECO stage now
copies the main route's marker report to ``eco_drc.rpt`` when it has no
new cell, counts its markers, and stops if that report is missing
(``fecd9c5``); it also prints its setup and hold figures to its log before
its route (``93a05c9``).

Run 20 is ``make -j3 signoff`` on this machine from an empty build folder
(``build`` linked to an empty folder), started on a clean tree at
``c434d47``; the commits above changed only the top's ECO stage script
before that stage ran, and comments. Thread counts are the Makefile's.

Partition. It was built from its RTL to its views in 2 h 48 min (detailed
route 1 h 31 min with rounds 0-6 at 9,447 1,588 1,555 69 12 5 0; the ECO
stage 56 min, most of it routing the two nets of one moved input buffer).
The ECO stage's report::

    setup_wns_before_ps -16.5          hold_wns_before_ps 3.1
    cells_swapped_to_slvt 395          pins_over_300.0_ps_after 3
    clock_buffers_swapped_for_setup 2  input_buffers_moved_with_routing 1
    router_violations_after 0          setup_wns_after_ps -8.2 (its own
                                       estimate; sign-off below)

Its whole sign-off run (``signoff run signoff/tsu_bank.toml -j 8``, as the
target runs it) gave ``SIGNOFF PASS tsu_bank: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, goals, faults``, with setup +3.785 ps at
SS, hold +3.132 ps at FF, IR 0.299%, 0 router violations, DRC and LVS
clean and 22 of 22 gate-level runs. Every figure that ``signoff.csv``
holds for the partition (``0a9d2cd``) came out equal, wire length
(238,325 um) and power (21.98 mW) included; the record check passed. The
target's own checks on its final netlist then passed: design checks
(49.4% utilization, 5.2% SLVT, 98.1% of flops gated), four-state
simulation of the RTL and the netlist, and scan shift through its four
chains of 731 flops.

Top. The floorplan, grid and placement took 10 minutes, the tree stage 13
and the global route 19. The tree stage and the global route repeated run
19's reports figure for figure::

    tree            setup -51.3 ps at SS, hold -4.7 ps SS, +1.9 FF; 5,585
                    hold buffers; clock slew 59.9 ps
    global route    overflow 0; setup -29.1 ps at SS; hold +3.4 SS, +0.9 FF

The main route (14 threads, 2 h 4 min) repeated run 19's counts round by
round, 27,978 after round 0 to 52 after round 16. The ECO stage's log
before its route::

    setup before -92.7 ps, after the data swaps -37.2 ps; hold before
    -4.3 ps, after the setup swaps -4.3 ps, after the hold swaps -4.3 ps

so the hold of -135.4 ps after the setup swaps that the other machines'
runs read is not reproduced here, and its cause is not found (see the
probes below). The rest of the ECO stage repeated run 19's ECO stage of
``9f31bef``: 1,687 cells to SLVT, 24 trim cells of three register groups
and 3 clock gates to faster twins, 1 hold swap, 8 delay cells (52 slew
buffers listed, left out), setup -35.0 ps and hold +3.0 ps estimated; one
net lost its wires after DRT-1231 (``net14953``). Its route, after the run
was restarted at that stage (``make -j3 signoff`` again on the same build
folder, at ``ffe1dcb``, whose flow is that of ``93a05c9``; the
partition's sign-off and checks ran again first and passed again, record
check included)::

    rounds 0-16: 375 236 228 207 206 204 201 201 201 201 187 175 174 173
                 171 170 165

as in run 19. The stage took 1 h 52 min at 14 threads, with the
partition's sign-off beside it for its first 30 minutes; its last
detailed route, after the one that stopped at DRT-1231, took 1 h 10 min.

The closing stage (14 threads, 1 h 26 min, its route 1 h 18 min) repeated
run 19's closing stage figure for figure: setup -35.1 -> -16.2 ps and hold
+3.3 -> +1.6 ps by its own estimate, 6 port group swaps, the write bus
gate to LVT, 29 setup swaps, 7 flop slew swaps, 1 delay cell, 44 slew
buffers listed and left out, 33 pins over the slew limit by its estimate,
89 nets rerouted, and its route::

    1,278 262 166 72 62 52 9 7 7 4 4 3 3 3 3 3

ending at the same 3 markers: M2 spacing to the notch's obstruction at x
259.19 um (``opnd_data[212]`` at y 269 and 278 um, ``net21569`` at y 240
um). The GDS was streamed from it (202 cells).

The top's whole sign-off run (``signoff run signoff/tsu.toml -j 14``, as
the target runs it, 1 h 16 min)::

    SIGNOFF FAIL tsu (not signed off): 25 passed; failed: record; open:
    routing, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults

    OPEN slack       setup/func/SS -15.8 ps, u_uop_queue.input_data[31]
                     to the write bus gate's enable, 1 of 27,506
                     endpoints; TT +115.9, FF +175.1; shift +168.2 at SS;
                     hold +4.6 SS, +5.7 TT, +1.6 FF in both modes
    OPEN electrical  slew over 320 ps on 33 pins at SS, 4 at TT and FF,
                     worst wire14511/A 632 ps and wire14510/A 511 ps
    OPEN clocks      port register skew 66.8 ps at SS (140 of 1,670 over
                     44.4), 45.2 ps at TT (2 over); clock slew 44.9 ps
    OPEN routing     3 M2 spacing markers at the notch's obstruction
    FAIL record      excepted_endpoints 27,505, recorded as 27,502 (run 16)
    PASS             equiv, bench, gatesim (24 of 24), mutants, lvs, drc
                     (205 windows), ir (1.649%), power (205.2 mW with the
                     SRAMs), crossings, sdc, constrained, exceptions,
                     corners, parasitics, levels, goals and the rest

Every figure of the four open checks equals run 19's. The top's figures
were then copied into ``signoff.csv`` (``scripts/record_figures.py tsu
build/signoff/tsu/report.json``, 7 changed). The target's scripts then
ran: scan shift through the five chains (8,120, 8,120, 8,108, 8,088 and
144 bits), the design checks (7.2% SLVT, 98.5% of the top's flops gated,
channels 11.52 and 11.904 um), phase power (idle 10.9%, half-rate 36.6% of
85.4 mW at SS), the SRAM enable check and the four-state simulation of the
netlist pass; flat timing fails setup at SS (-24.7 ps on 93 endpoints, TNS
-796.2 ps: the read bus into ``u_bank5``'s read lanes on 87, ``u_bank0``'s
read lanes into the result pipeline -10.4 ps on 5, the write bus gate's
enable -15.8 ps) and passes hold at FF and shift mode at both corners.
``make signoff`` exited 2. These scripts were started by hand on the closed
database while the sign-off run was going, to have their results sooner;
the target ran them again afterwards, with flat timing, and they passed
again.

Probes beside run 20 (on its databases, in folders of their own)
----------------------------------------------------------------

The ECO stage without new cells. The stage was run on run 20's filled
database and ECO parasitics with ``ECO_KEEP_OUT_BELOW_UM=100000``, which
leaves every new cell out, so that it took the branch that routes nothing
(4 threads, 9 minutes). Its timing part read as the flow's run did (setup
-92.7 -> -37.2 -> -35.0 ps, hold -4.3 ps at each step, 8 delay cells
listed and all 8 left out); it copied the main route's report to
``eco_drc.rpt`` (52 markers, the same bytes), reported
``router_violations_after_last_route 52 (main route)`` and wrote
``final.odb``.

Timing afresh. The same database read in a new session with the same
parasitics and the SDC read afresh gave setup -35.0 ps, as the stage's
session had, but hold -6.7 ps, where the stage's session read -4.3 ps.
The worst hold end is the input port path ``uop_data[30]`` into
``u_uop_queue.input_data[30]``. Its input delay counts from the register
that ``at_mean_arrival`` chooses when the SDC is read: the stage reads the
SDC once, before its clock swaps, and kept ``u_reg_core.illegal_uop[21]``
(clock at 527.1 ps at SS); after the swaps the mean clock arrival has moved
and a fresh read chooses ``u_result_pipe.g_entry[0].stored_beat[419]``
(524.8 ps), 2.4 ps earlier. The stage's delay cells are sized against the
first reference; the closing stage and sign-off read the SDC afresh.

Core count. The partition's global placement at eight threads, run once with
the machine's 15 cores and once held to four by ``taskset``, wrote
databases identical to the byte, and identical to run 20's.
