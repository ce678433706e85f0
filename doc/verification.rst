Verification plan
=================

We verify the unit at its ports against a reference model written from the
`Interface`_ page, with one self-checking testbench of the whole unit
(``tsu_tb``). The same bench runs on the RTL, on the synthesized netlist and on
the final netlist, and its workload run gives the activity for power. The
project's own scripts cover what the sign-off command does not measure. The
bench, its mutant and coverage runs have run on the RTL, and the partition's
gate-level runs on its final netlist. The status column of the
`Design review`_ page records each run as it lands.

Reference model
---------------

The reference model (``tsu_model``) keeps the eight tiles as bytes and applies
micro-ops in the order accepted, beat by beat, with the formulas of the
Interface page, section Operations. It keeps the expected result beats in
order, the operand and fill beats not yet consumed, and the registers with
their counters and sticky bits. It knows nothing of banks, queues or timing.

A core reset empties its queues and returns its registers to their reset
values. The bytes of every row or column that a write micro-op accepted
before the reset may still touch are marked unknown, and a read of an unknown
byte matches any value, until a later write defines it. After a BIST run the
model sets every tile to zero.

Testbench
---------

The bench drives every port from the ``clk`` and ``reg_clk`` domains, with
``reg_clk`` at a phase that changes from run to run. Every result beat is
compared with the model when it transfers, and every register read when its
acknowledge rises. The bench also checks the port rules of the Interface page:

- ``res_valid``, ``res_data`` and ``res_mask`` hold until the transfer.
- No ready is high and no ``reg_ack`` rises for a new access before R + 5.
- ``res_valid`` is low from the edge after the first edge that samples
  ``rst_n`` low.
- Each register request is acknowledged exactly once.
- Results leave in micro-op order, and ``STATUS.busy`` falls only when the
  model has nothing outstanding.

A watchdog ends any run that stops making progress, and the last line of a
passing run is ``BENCH PASS``.

Runs
----

The sign-off command runs at most twelve runs of the bench, all together under
40 seconds. The bench has twelve. Run one after another on the RTL they take
about 24 s together, the longest (``+test=core_reset``) under 5 s. In the top's
function check (``signoff run signoff/tsu.toml --only lock,design,bench``),
three at a time on a loaded machine, they took 31 s.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - run
     - content
     - findings
   * - ``+test=workload``
     - the column read latency probe, one uncontended ``RWRITE``, ``LOAD``
       and ``CWRITE`` with their beats waiting, the three power phases, the
       transpose and load spans, the 75% ready pattern and a full read-back
     -
   * - ``+test=uops +seed=1``
     - every micro-op at every legal element size, all mask kinds, lane
       patterns and the ``RBCAST`` index limits, repeated with gaps and heavy
       back-pressure
     -
   * - ``+test=random +seed=2``, ``+seed=3``
     - random streams on both parities, hazards on two-tile sets, gaps,
       back-pressure, register accesses alongside, the fixed 75% pattern and
       half-rate fill
     -
   * - ``+test=registers +seed=4``
     - all 256 indices (reset values, writes, unmapped indices), a core reset
       of every register, W1C, the illegal capture, counter wrap,
       ``count_enable`` and ``busy``
     - R9
   * - ``+test=illegal +seed=5``
     - every illegality rule and its legal edge case, with no beat consumed
       and no result
     -
   * - ``+test=bist +seed=6``
     - a run behind earlier work with ``uop_ready`` low, beats taken during
       the run, a second start ignored, tiles read as zero, a second run
       whose ``BIST_FAIL`` reads zero just after it starts
     -
   * - ``+test=bist +seed=7 +sram_fault=u_bank4*sram_odd
       +sram_fault_zero=u_bank5*sram_even``
     - the same with bit 0 of word 5 stuck at 1 in the odd SRAM of bank 4
       and stuck at 0 in the even SRAM of bank 5, so that each background
       must find its fault; exactly ``BIST_FAIL`` bits 9 and 10 are set
     -
   * - ``+test=core_reset +seed=8``
     - a three-cycle ``scan_en`` pulse in the power-up reset, after which
       both resets are held for their power-up lengths again,
       accesses on every port at power-up release and after 16 mid-traffic
       core resets, the readies low until they rise at R + 4, four resets after
       settled writes with every ``opnd_mask`` bit set on the idle operand
       port and all tiles read back, a reset during BIST, and a 4-cycle core
       reset in each cycle of a register read and of a register write
       handshake
     - R2, R3, R5, R9
   * - ``+test=reg_reset +seed=9``
     - ``reg_rst_n`` in each cycle of a handshake during core traffic, an
       access at release, and both resets at their minimum lengths from
       random points, either released first
     - R10
   * - ``+test=partial_write +seed=10``
     - port buffer capacity, write throughput with each run's tiles read
       back, the ``RWRITE`` then ``CWRITE`` partial write with the
       operand FIFO full, both tiles read back, and 36 writes (``RWRITE``,
       ``LOAD`` or ``CWRITE``, one to three beats, some with a partial last
       beat) each followed at once by a read of the same tile, by the same
       engine or the other, whose first beat takes the word that the last
       write beat stored
     - R6, R12
   * - ``+test=counter_write +seed=11``
     - a ``UOP_COUNT`` write pending at the end of a 32-cycle power-up reset
       and of six core resets alone, performed at R + 5 with the first
       micro-op, three times with a second micro-op at R + 6 that must be
       counted, and three ``RESULT_COUNT`` writes in a burst of result beats,
       one at every edge
     -

A register write in the same cycle as a counter event is checked at the
ports for ``UOP_COUNT``. In ``+test=counter_write`` the write is pending when
a core reset ends, so it is performed at R + 5 together with the first
micro-op, and the count is read back. A ``RESULT_COUNT`` write cannot be lined
up with a result beat at the ports, so the chain run also binds a counter tap
(``tsu_counter_tap``) into ``tsu_reg_core``. With the tap, the bench expects
a counter to hold the written value plus the events of later edges after
every write, and ``+test=counter_write`` fails unless a ``RESULT_COUNT`` write
met a result transfer and was compared. A W1C of ``STATUS.illegal`` in the
same cycle as a new illegal micro-op is not checked, because the bench cannot
line it up at the ports. ``scan_out`` is not checked by the bench.

The gate-level runs of sign-off repeat every run on the synthesized netlist
and on the final netlist, from three random starts and from all ones. That
gives the random start that ``+test=reg_reset`` and the reset runs need, and
covers R2 at gate level.

Chain run
~~~~~~~~~

Every bus passes through the partitions in chains of up to three copies, so
most partition inputs are driven by another copy and not by the top. The
sign-off runs see only the unit's ports, which cannot show a word that reaches
the right result by a wrong chain or in a wrong cycle. The chain run builds
the same bench with a tap (``tsu_chain_tap``) bound into every ``tsu_bank``
instance. The tap takes the copy's chain ports at each falling edge of
``clk``, so the bench compares what the next rising edge samples, at every
edge after the power-up reset has acted:

- ``rst_n``, ``scan_en``, every ``ctl_`` input, ``wbus_data`` and
  ``wbus_mask`` of each copy equal those of the head of its column
  (``u_bank6``, ``u_bank7`` and ``u_bank5``) in the same cycle, and the three
  heads are equal.
- ``rst_n`` of every copy is the core reset input of two edges earlier, the
  partition entry stage of the specification's reset pipeline, and
  ``scan_en`` of every copy is the unit's ``scan_en`` in the same cycle.
- Slot ``k`` of ``fill_word`` of the copy at level ``l`` of a column is slot
  ``l + k`` of the column's bottom copy, as the top launched it, and zero
  above the column. At every ``LOAD`` beat, ``fill_word[63:0]`` of bank ``b``
  is chunk ``(b - row) mod 8`` of the fill beat that the ``LOAD`` consumes.
- ``ctl_wr_la`` of every copy is high in the cycle before each write that
  the copy takes.
- ``lane_data`` of ``u_bank6``, ``u_bank7`` and ``u_bank5`` holds the own lane
  of every copy of its column in the same cycle, and every ``lane_chain`` is
  ``lane_data[127:0]`` of the copy below, or zero in row 0.
- ``bank_rdata`` of ``u_bank0``, ``u_bank3`` and ``u_bank6`` holds the own
  read data of every copy of its row in the same cycle, and every
  ``bank_rdata_chain`` is ``bank_rdata[127:0]`` of the copy to the right, or
  zero at the end of the row.
- ``rbus_data`` of every copy equals that of the head of its row (``u_bank0``,
  ``u_bank3`` and ``u_bank6``) in the same cycle, and the three row heads are
  equal. Which read data the bus carries is left to the result checks.
- ``bank_id`` of every copy is its instance number.

In the chain run, ``+test=workload`` also checks that the first command of
each of its probe micro-ops (four ``CREAD``, one ``RWRITE``, ``LOAD`` and
``CWRITE``) reaches every copy at E2, and the ``CREAD`` pops at E4. In
``+test=core_reset`` the power-up ``scan_en`` pulse must be seen at every copy
for its three cycles. In ``+test=partial_write`` each write-then-read case
must show its read of the last written word at one copy or more in the next
cycle, or two cycles on after a partial beat. After a hand-over to the other
engine either is accepted. A mismatch fails the run, and the run ends with a line that
counts the compared cycles, the cycles with ``rst_n`` low and ``scan_en``
high, the ``LOAD`` beats whose fill words were compared, the writes checked
against their look-ahead, and the reads of a word written one or two cycles
before.

The tap reaches inside the unit, which the sign-off bench must not do, so the
chain run is not one of the sign-off runs. The sign-off runs print that the
chain checks are off and keep every other check. The tap finds a partition's
ports by name, so the chain run can take a partition netlist in place of the
RTL. So far it has run on the RTL only, with all twelve run settings.

We saw the chain run fail on each of nine faults planted in a copy of the
top's RTL, each at the first edge at which it showed: a row address bit
inverted into ``u_bank0``, the two fill slots into ``u_bank3`` swapped, the
two lanes into ``u_bank6`` swapped, a read bus bit inverted into ``u_bank2``,
a read data bit from ``u_bank2`` lost on the way to ``u_bank1``, the partition
reset one edge late at every head, ``ctl_wr_la`` held low at every head, the
fill words of banks 3 and 6 swapped at the top, and a tied read data chain
input at 1.

Workload and figures
~~~~~~~~~~~~~~~~~~~~

The workload run marks each phase with ``FIGURE`` lines that give its start
and end in ns, and the power windows use them. The phases are idle (clock
running, no micro-ops), row loads alone at half rate, and full load (a
full-rate ``CREAD`` transpose with a concurrent ``LOAD`` of the other parity on
random data). After the full-load window the run measures the rate under a
fixed pseudo-random 75% ``res_ready`` pattern.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - meaning
     - target
   * - ``column_latency_cycles``
     - one uncontended ``CREAD`` beat, accepting edge to sampling edge
     - at most 9
   * - ``transpose_cycles``
     - largest span of the 32 result beats of a whole-tile ``CREAD`` in the
       full-load phase, both ends counted
     - 32
   * - ``load_cycles``
     - largest span of the 32 fill beats of a whole-tile ``LOAD`` in the
       full-load phase, both ends counted
     - 32
   * - ``backpressure_rate_pct``
     - result beats over cycles with ``res_ready`` high, under the 75% pattern
     - reported

Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and of its branches. Code
that no input can reach is excluded with a written reason, never with a
pragma. The runs must catch 26 of 30 mutants drawn over all modules and 14 of
20 in control logic (state machines, counters, enables, resets and one-bit
outputs). A surviving mutant gets a better test, and the design is never
changed to remove one. A test that fails stays in, listed as a miss.

With the bench as described above, ``signoff run signoff/tsu_bank.toml
--only mutants`` (signoff 1.6d, default draw) catches 28 of 30 partition
mutants over all modules and 20 of 20 in control logic. The same run of
``signoff/tsu.toml`` on the RTL of commit ``a800661``, with the twelve runs
above, catches 30 of 30 and 20 of 20 (one more mutant proved equivalent).
Two partition mutants survive, and no check at the ports can catch either:

- 8, the test enable of the odd SRAM's clock gate inverted. The gate is then
  always open, but the SRAM enable is still asserted only at the edges for
  which the look-ahead opens the gate, so the extra clock pulses all come
  with the enable low.
- 11, ``mask_empty`` of the even SRAM's merge stuck at 0 in the enable term.
  A write whose word in that bank has an all-zero mask then reads the SRAM
  instead of leaving it idle. Read data is used only at the next edge, by a
  push, a merge or a BIST compare of the command that read it, and a write
  with an all-zero mask has none of these.

Both change only SRAM activity (clock pulses or enable cycles without an
access), which is for the SRAM enable check to judge and which the bench
cannot see. The sign-off command's own analysis did not set them aside.

A mutant that holds ``ctl_bist_clear`` at 0 where it enters the feedthrough
of ``u_bank7`` leaves ``u_bank4`` and ``u_bank1`` with the fail flags of an
earlier BIST run. The chain run catches it at the first clear. At the ports
it shows only while an SRAM of column 1 carries a planted fault, when the
read of ``BIST_FAIL`` just after the second start of ``+test=bist`` finds
that flag still set. The run with planted faults puts one in the odd SRAM of
``u_bank4``, which is in column 1, so under this mutant that read finds bit 9
still set and the run fails.

RTL freeze
----------

The RTL was first frozen at commit ``8414c00``. It was reopened twice, each
time with its reason from a report: at ``d08f011`` for the buses that pass
through the partitions (the R1 record of the first full pass), and at
``0e1f0fd`` for the result pipeline's free-place count, which let
``res_ready`` reach the pop decision across the die (R23, the top's timing
after the tree). The RTL was frozen again at ``0e1f0fd``. Since then the
register core has changed once, at ``a800661``, for a counter write in the
cycle of a counter event, with the failing run ``+test=counter_write`` as its
reason. On that tree the top's bench check passes with its twelve runs, the chain
run passes 12 of 12 settings, coverage passes at both levels, and the top's
mutant run catches every mutant, in control logic too. The partition's RTL
has not changed since ``d08f011``. A later change to ``rtl/`` needs its
reason from a report, a review or a failing test, named in its commit.

Project scripts
---------------

Each script is seen to fail once on a bad input before we rely on it. A script
that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - script
     - check
     - findings
   * - scan shift simulation
     - shifts a pattern through each of the five chains of the final netlist
       in ``shift`` mode and checks it after the chain's length
     -
   * - four-state simulation
     - Icarus run of the netlist from an unknown state, in which no control
       output (readies, ``res_valid``, ``reg_ack``) is unknown after reset,
       also right after a scan shift
     - R2
   * - flat timing
     - each level's final netlist and parasitics linked flat in one timer,
       both modes at SS and FF, for the paths that cross the partition
       boundary
     - R1
   * - global route table
     - tracks used at each column cut on M2, M4, M6 and M7 with its straps,
       at most 70% a layer, and the longest bus paths timed
     - R1, R11
   * - utilization
     - partition utilization against 47%, channels at most 12 um, the
       density of the spine and the bands
     - R4
   * - SLVT share
     - SLVT cells at most 25% of cells, at each level
     -
   * - gated-flop share
     - at least 95% of flops behind clock gates
     -
   * - SRAM enables
     - from the workload's gate-level activity, each SRAM's chip and write
       enables against the access cycles that the partition's command ports
       imply, and its clock only after a command for it or in reset
     -
   * - phase power
     - standard-cell power of each phase window from the final netlist with
       its extracted parasitics at SS, the corner of the statement of work's
       targets, idle at most 15% and half-rate loads at most 40% of full load
     -
   * - static IR estimate
     - the top grid's drop at the floorplan with expected currents, before
       the straps are fixed
     - R7
   * - floorplan and scan check
     - on the placed design and the flow settings: utilization, keep-outs,
       pin sides, macro orientation, scan chains and routing layers
     - R4, R8
   * - notch test
     - a test top that places a block in the notch beside the unit's LEF and
       checks for overlap
     - R8

Sign-off itself covers equivalence, clock-domain crossings, timing in both
modes at the slow and fast corners with 5% OCV, electrical rules, the power
grid, static IR drop at both levels (R7), DRC and LVS. We do not repeat those
checks.

Phase power and SRAM enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload runs in Verilator with the partition's final netlist in all
eight instances of the top's RTL (``make power-phases-bank``), or with the
top's final netlist and the partition's in every instance
(``make power-phases``). The dump becomes one SAIF file for each phase
window, and OpenSTA reports power with the extracted parasitics. The SRAMs
are left out of standard-cell power. The traced run must print the same
``FIGURE`` lines as an untraced RTL run. ``make sram-enables`` reads the same
dump. The RTL runs take the kit's cell models, like the gate-level runs,
because the feedthrough wrapper instantiates a kit buffer.

The whole unit on the routed top of the first full pass drew 6.88 mW idle,
28.94 mW in the half-rate window and 86.76 mW at full load at SS, so idle
was 7.9% and the half-rate loads 33.4% of full load. The partitions alone,
with the final netlist of ``58befff`` in the top's RTL, read 10.3% and 37.3%
at SS and 6.2% and 34.7% at TT. Every SRAM was enabled exactly in its access
cycles (12,344 of each) in the gate-level workload. On run 8's routed top of
the pass-through floorplan, with the partition's final netlist in every
copy, the whole unit reads 10.4% idle and 36.3% half-rate of 84.5 mW at SS,
and every one of the 16 SRAMs is again enabled exactly in its access cycles
(12,344 of each).
The figures and the runs that made them are in the run records (phase power
and SRAM enables).
``make test-power-phases`` and ``make test-sram-enables`` show both checks
failing on bad inputs: clock gates held open, parasitics cut short or
missing, RTL that enables an odd SRAM outside its accesses, and a missing
dump.

Findings
--------

Every finding of the design review has at least one run or script above.

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1
     - global route table, flat timing
   * - R2
     - ``+test=core_reset``, gate-level runs, four-state simulation
   * - R3
     - ``+test=core_reset``
   * - R4
     - utilization at the first top placement
   * - R5
     - ``+test=core_reset``, ``+test=reg_reset``
   * - R6
     - ``+test=partial_write``
   * - R7
     - static IR estimate, sign-off IR at both levels
   * - R8
     - notch test
   * - R9
     - ``+test=core_reset``, ``+test=registers``
   * - R10
     - ``+test=reg_reset``, and at gate level from random starts
   * - R11
     - global route table with M7
   * - R12
     - ``+test=partial_write``, on the RTL and both netlists, and the chain
       run for the read's cycle
   * - R16
     - the chain run (tied chain inputs read zero), the top's design checks
       and LVS

.. _Interface: interface.html
.. _Design review: design_review.html
