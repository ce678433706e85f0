Design review
=============

The plan of the unit was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R8 come from that review and R9 to R11 from a second
review of the specification of resets, the register port and the floorplan.
The first full pass showed R1 and R11 unsolvable with area pins, and the
floorplan changed to buses that pass through the partitions. That revision
had two reviews of its own: R12 to R16 on the plan, and R17 to R22 on the
plan as written into the specification, with the partition's budgets and
outline as built. R23 came from the top's timing after its first
timing-driven placement.
Each finding was shown with a failing case, and the plan and the specification
were fixed before the RTL.

The status column is kept current as the tests and runs land.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 24 26 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Over a partition the top owns only vertical M7, so a vertical cut
       through column 1 crosses horizontal top wiring only in the two 12 um
       channels. They give about 1,540 tracks on M2, M4 and M6 at full use
       against about 1,600 top nets, and the global route overflows.
     - high
     - Bands about 16 um high along the bottom edge and the top edge carry
       horizontal trunks and hold the fill, micro-op, register port and BIST
       logic. The worst cut then has about 2,600 tracks. Buses climb each
       column on M7 to M6 area pins. Buffered partition feedthroughs are the
       fallback.
     - Global route of the top's nets with the partitions as blocks at the
       first floorplan, with a table of tracks used at each cut and layer
       (at most 70%) and the longest bus paths timed, kept with the runs.
     - open: the global router does not climb a column to an M6 area pin (overflow 506,040 in the first run), so the top now builds each bus bit as planned trunks on the pins' M7 tracks, with legs in the bands and the channel between rows 0 and 1, and bands of 24 um. The global route of the rest still overflows: 74,804 after five rip-up rounds on the routed top, 58% of it vertical M3 in the column channels, and the detailed route keeps the violations that this leaves (see the runs' top routing record). The fallback, buffered partition feedthroughs for the climbing nets and the horizontal legs, is not built
   * - R2
     - In reset the sequencer drops its look-ahead enables and the partition
       root gates close before the pipelined partition reset arrives. Queue
       pointers, valid bits, merge state and BIST flags keep stale values,
       and the first ``CREAD`` after reset pops stale entries and shifts
       every later result.
     - high
     - Each gate's enable register loads ``lookahead | reset``, with the reset
       one stage ahead of the flops behind the gate, so every gate is open in
       reset. The minimum ``rst_n`` length covers the reset pipeline, that
       register and one edge.
     - Reset in mid-traffic followed by a ``CREAD`` with data checked,
       gate-level runs from random and all-ones starts, the four-state
       simulation after reset, and a reset right after a scan shift.
     - bench: core resets in mid-traffic followed by reads pass (run core_reset); gate-level and four-state runs not yet made
   * - R3
     - A core reset alone lands just after the ``clk`` side has acknowledged
       a read and ends within one ``reg_clk`` period. The ``clk`` side
       performs the read again and raises a second acknowledge, which the
       front end takes for the next read and returns the old data. If the
       short acknowledge is missed instead, a write takes effect once or
       twice depending on the phase of the two clocks.
     - high
     - The ``clk`` end of the handshake (request synchronizer, acknowledge,
       read data hold) is not cleared by ``rst_n`` and clears itself when
       the request falls. An access pending at the reset is performed exactly
       once after it, and none starts while the core is in reset.
     - Core reset alone at its minimum length in each cycle of a register
       read and of a register write, checking the returned data and that each
       write takes effect exactly once.
     - bench: a core reset in each cycle of a register read and write handshake passes (run core_reset)
   * - R4
     - A 20 um spine has about 3,900 um2. The operand register and skid
       (1,729 flops) and the result register and FIFO (2,881 flops) are
       4,610 SDFHx1, about 1,680 um2. With the rest of the top's cells the
       spine is over 60% full before the clock tree and hold repair.
     - high
     - The spine is about 30 um wide, and the fill, micro-op input, register
       port and BIST logic move to the bands. Result FIFO entries may move
       into the partitions after the slice instead.
     - First placement of the top, with the spine's own density from the
       project's utilization script.
     - met at the top placement after timing repair: vertical spine 53.6%, bottom band 50.1%, against the 60% of the failing case
   * - R5
     - The top leaves reset and opens its ports while the partitions are
       still k stages behind. For k of 4 or more a partition still in reset
       clears the first command, so a ``LOAD`` consumes a fill beat and writes
       nothing, or a ``CREAD`` pops empty queues and every later result is
       misaligned.
     - medium
     - A release counter keeps every ready and the ``clk`` end of the
       register port closed until the last partition stage has left reset.
       The specification states k = 4, so the first transfer is at R + 5.
     - A micro-op, an operand beat, a fill beat and a register access, each
       offered in the first cycle after each reset ends, with data checked.
     - bench: a micro-op, operand, fill beat and register access offered at release pass (run core_reset)
   * - R6
     - A ``CWRITE`` beat with a partial mask to tile 0 is followed in the
       next cycle by an operand write beat to tile 1, which the parity rule
       allows. By the time the merge reads the even SRAM, the write bus
       register and the slice hold the tile 1 word, so tile 0 gets the wrong
       bytes.
     - medium
     - The merge keeps its own word and byte mask register for each SRAM,
       loaded at E3.
     - An ``RWRITE`` whose last beat has a partial mask, followed at once by a
       ``CWRITE`` of the other parity with the operand FIFO full, and both
       tiles read back.
     - bench: passes (run partial_write)
   * - R7
     - With VDD and VSS bumps alternating on the 50 um grid, each rail has one
       bump per 5,000 um2. At about 1.45 W/mm2 the top grid alone drops about
       2.4%, against the 1.6% that the first plan gave the top, while a
       partition needs only about a quarter of its 0.8%.
     - medium
     - The budget is 0.4% for the partition and 2.0% for the top at measured
       full load, 3% together at 1.25 times. Wide M8 and M9 straps are fed at
       the pad areas, SRAM pairs sit under bumps where the grid allows, and
       the top's drop is estimated at the floorplan.
     - Sign-off IR drop at both levels, and the drop estimate at the
       floorplan kept with the runs.
     - open: ``flow/tsu/ir_estimate.tcl`` is corrected (it reads no cell Liberty, so the solver no longer adds OpenSTA's power to the power given by hand, and it connects every cell before the analysis). On the placement with the five-entry result FIFO it reads 0.914% on VDD and 0.686% on VSS at full load (1.142% and 0.858% at 1.25 times), and ``make test-r7-top`` sees it fail on the same placement with its M8 mesh thinned to one strap in eight (2.60% and 3.14%). The estimate shares the power by cell count, which gives the top's cells 15.8 mW against the 35 to 40 mW that OpenSTA reads with the workload's activity, so it is optimistic for the bands. No sign-off IR run of the routed top on this floorplan yet
   * - R8
     - The die is the bounding box, and the stock abstract blocks a whole
       layer wherever it has shapes. The hand-off LEF is then a rectangle
       blocked on M1 to M9, notch included, and the vector register file
       placed in the notch overlaps the unit.
     - medium
     - A rectilinear outline where OpenROAD accepts one, otherwise an abstract
       whose obstructions cover only the L.
     - A test top that places a block in the notch beside the unit's LEF and
       finds no overlap.
     - met: the notch-free abstract shows no overlap with a block in the notch, the stock one 9
   * - R9
     - Software writes a register, and a core reset follows before it reads
       it back. The write was acknowledged, but the reset returned the
       register to its reset value, and nothing told software.
     - medium
     - The outcome follows execution in ``clk``. A write executed before the
       reset is undone by it and still acknowledged, and a read executed
       before it keeps its captured data. ``STATUS.core_reset`` (set by
       ``rst_n``, sticky, write 1 to clear) lets software detect the loss.
     - Core reset in each cycle of a register write handshake, checking
       ``STATUS.core_reset`` and the register's value.
     - bench: STATUS.core_reset and the register values after a core reset in each cycle of a write handshake pass (runs core_reset, registers)
   * - R10
     - At power-up both resets are asserted together from a random state. The
       minimum ``rst_n`` length ignored the handshake, so the ``clk`` end
       could still see a random request when the ports opened and execute a
       random register access.
     - medium
     - When both resets are asserted together, ``rst_n`` is held 12 ``clk``
       cycles from the later assertion. That covers the front end's clearing
       edge, the synchronizer and a full core reset after them, as the
       Interface page states in its Resets section.
     - Power-up from a random start with both resets at their minimum
       lengths.
     - bench: both resets at their minimum lengths from random points pass (run reg_reset); the gate-level run from a random start is not yet made
   * - R11
     - Vertical M7 over the middle partitions of columns 0 and 1 carries the
       buses that climb to the upper partitions, about 87% of its tracks
       before any power strap. This was neither budgeted nor checked.
     - high
     - M7 with its real straps is part of the 70% acceptance table of the
       top's global route, and the upper partitions are fed partly from the
       top band.
     - The R1 global-route table, extended with M7.
     - open: the planned trunks climb every column on the pins' own tracks, 1,152 of the 1,291 M7 tracks over each partition with the stubs, 95% with the straps, against the 70% limit. Straight trunks on their pins' tracks leave the detailed router no choice to make there, so the table's limit is not met and the detailed route judges it
   * - R12
     - A write stage in the bands lands an ``RWRITE`` of tile 0 granted at
       t in the even SRAM at t+3, where the ``RREAD`` of tile 0 granted at
       t+1, which the interlock allows, also reads. The read misses the
       write; ``LOAD`` then ``RREAD`` and ``CWRITE`` then a row read fail
       alike.
     - high
     - The write bus, commands and fill words close in one cycle from their
       heads, so a write still reaches its SRAM at E3. No write stage is
       built.
     - Bench cases ``RWRITE``, ``LOAD`` and ``CWRITE`` each followed at once
       by a read of the same tile, with data checked, on RTL and the final
       netlist; the partition's timing of the chained inputs.
     - bench: see the verification plan; final netlist not yet run
   * - R13
     - With the first pass's budgets (bus inputs at 700 ps, read data out
       by 580 ps) read data entering a copy at 700 ps must leave it by
       282 ps, about -460 ps on 128 bits, and one copy must serve every
       chain position.
     - medium
     - Each chained group has an input delay for the last position of a
       three-deep chain, and its re-driven pin the output delay that leaves
       the path between them exactly the feedthrough limit (100 ps), so no
       path exception is needed. Flat timing checks whole chains.
     - The partition's sign-off timing with these budgets; the project's
       flat timing across the hierarchy at SS and FF.
     - partition closed: its sign-off passes at ``58befff`` with every feedthrough path met (worst +3.8 ps at SS); flat timing across the hierarchy open until the top is routed
   * - R14
     - The E1 issue register in the top band drives commands and write bus
       into ``u_bank6`` about 25 um away, about 60 ps at SS. With 220 ps of
       skew, 8 ps uncertainty and OCV, hold needs about 240 ps, so up to 700
       entry bits per copy fall short, and a delay inside the copy would slow
       every later position.
     - high
     - The top's tree keeps the head registers and the copies' leaves within
       about 40 ps at SS, each chained input has a minimum input delay of
       40 ps, and hold is repaired on the top's branch into the head copy.
     - Hold at SS, TT and FF in the top's sign-off and flat timing, and the
       skew between head registers and copy leaves.
     - open: top clock tree on the new floorplan
   * - R15
     - The look-ahead enables are captured beside the root clock gates,
       ahead of the leaves by the copy's insertion delay (about 190 ps), so a
       look-ahead to ``u_bank0`` has about 680 ps, not the 862 ps that the
       other commands get.
     - medium
     - The look-ahead enables get an input budget of 450 ps against 600 ps
       for the other commands; with propagated clocks the partition's own
       timing charges the insertion delay on top.
     - The partition's sign-off timing on those pins and flat timing.
     - partition closed: its sign-off passes at ``58befff``, look-ahead pins included; flat timing open until the top is routed
   * - R16
     - The right edges of ``u_bank2`` and ``u_bank5`` lie on the die edge,
       so their 128 read data chain inputs each can be tied by no top cell.
     - medium
     - A strip of top rows 2.16 um wide runs along column 2's right edge and
       holds their tie cells.
     - The chain run, which checks every chain-end input at zero in every
       cycle (its test raises one tie and sees it fail), and LVS of the top.
     - chain run: passes on the RTL; LVS open: top run on the new floorplan
   * - R17
     - With the read bus register moved into the left band, ``rbus_data``
       had 350 ps at the last copy: 124 ps of launch and skew, a fanout of
       three over a row pitch and two feedthroughs arrive at 386 to 424 ps.
     - high
     - The split moves: ``rbus_data`` 450 ps at the last copy, leaving the
       slice's selects 412 ps; the queue head's half still has about 200 ps
       to spare.
     - The partition's timing of ``rbus_data``; flat timing E5 to E6.
     - partition closed: with the budget at 410 ps the partition's sign-off passes at ``58befff`` (a read bus path into a lane register met after the ECO stage's clock-side swap); flat timing E5 to E6 open until the top is routed
   * - R18
     - The read bus now starts at a top register and is captured behind the
       head copy's selects. At FF, clock to output, a buffer and 24 ps of
       skew give about 18 ps against a 40 ps minimum input delay.
     - medium
     - ``rbus_data`` has no minimum budget: three levels of selects stand
       between the pin and the lane register inside every copy.
     - Hold in the partition's and the top's sign-off and flat timing.
     - partition closed: hold passes at every corner in its sign-off at ``58befff`` (worst +3.1 ps at FF); the top's sign-off and flat timing open
   * - R19
     - With one read bus register at row 1, the cut of the left band between
       rows 0 and 1 carries 744 nets on a 24 um band: 76% of its vertical
       tracks with supply and local logic.
     - high
     - The left band is 28.224 um wide.
     - The top's cut table on the global route.
     - open: top global route
   * - R20
     - The own-slot outputs had 262 ps; placement measured 300 ps from the
       pop port register through the 2:1 select's buffer tree.
     - medium
     - The own slots get 302 ps (output delay 560 ps), the chain inputs
       410 ps and the passed slots 352 ps; the read half E4 to E5 still
       closes at about 640 ps against 802 ps.
     - The partition's timing of ``bank_rdata`` and ``lane_data``.
     - fixed by a second move to 342 ps (output delay 520 ps) after the routed partition missed by 35.8 ps; no own-slot path fails in the rebuilt partition's sign-off
   * - R21
     - Without the partitions' 512 read bus flops the partition placed at
       about 42%, under 47% +/- 3.
     - medium
     - The outline is 88.704 um by 81.024 um, set from the synthesis without
       them.
     - The floorplan check on the placed partition and the utilization row
       on the routed one.
     - closed: 46.0% placed, 49.4% on the final database (design checks at ``58befff``), both within 47% +/- 3
   * - R22
     - The specification still named the RVT feedthrough cell (103 to 109 ps
       against a 100 ps limit), the square outline, the E5 register in every
       partition and the command pins at the left end.
     - low
     - The documents follow the design as built: LVT feedthrough cell,
       outline, band register, commands at the right end.
     - Reading.
     - fixed in the specification and the partition page

   * - R23
     - On the top's first timing-driven placement ``res_ready`` reached the
       sequencer's pop decision through the free-place count, from the
       result port at the notch across the die: -215 ps at SS after the
       clock tree.
     - high
     - The free-place count no longer adds the cycle's transfer, and the
       result FIFO grows from four to five entries so that one beat a cycle
       is kept (576 flops more).
     - The bench's whole-tile transpose (32 beats in 32 cycles), column
       read latency (8 cycles) and the 75% ``res_ready`` run; the top's
       timing after the tree.
     - fixed in the RTL, the bench and the mutants pass; the top's worst path after the tree is now a clock-gate enable (-73.9 ps), with no ``res_ready`` path among the worst (runs, Top placement on the pass-through floorplan)

Points raised in the first review that the plan already handled:

- The fill pipeline has a two-entry skid, so ``fill_ready`` comes from a
  register and loads run at full rate.
- Each SRAM's clock is gated apart from the command registers, which the
  half-rate load power ratio needs.
- The SRAM pair sits in the same place in every copy, so that place must suit
  the middle site as well as the edge sites.
