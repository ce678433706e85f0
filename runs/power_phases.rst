Phase power and SRAM enables
============================

Runs: ``make power-phases-bank POWER_CORNER=TT``, ``make power-phases-bank``
(SS, the default), ``make sram-enables``, ``make test-power-phases`` and
``make test-sram-enables``, in that order and as written, on the RTL and
bench of ``95f9796`` with the make file's model lists fixed as below. They
read the partition's final netlist and SPEF of ``58befff``, the signed-off
partition, written by ``make views-bank`` from its final database (sha256
``ec2e923ad3c3`` for the netlist and ``aca30661d258`` for the SPEF, as
recorded in ``build/power_phases/bank/inputs.txt``). Three threads. Tools:
Verilator 5.046, OpenSTA 3.1.0, OpenROAD 26Q2.

The top is RTL in these runs, so every figure below is the standard-cell
power of the eight partitions alone. The whole unit has not run on this
floorplan, because the top is not routed.

Cell models in the RTL runs
---------------------------

Before the fix, each of the four targets stopped at its first step, the
untraced RTL run of the workload that the gate-level run is compared with::

  FAIL cannot run: verilator exited with 1, see build/power_phases/reference/build.log
  SIMULATION FAIL
  make: *** [scripts/power_phases.mk:94: build/power_phases/reference/simulate.rpt] Error 1

  %Error-MODMISSING: rtl/tsu_feedthrough.sv:10:5: Cannot find file containing module: 'BUFx2_ASAP7_75t_L'

Since the buses pass through the partitions, the feedthrough wrapper
instantiates the kit's buffer in the RTL. The RTL runs of these targets
(the reference run and the RTL runs of ``test-sram-enables``) were given
only the clock gate and SRAM models in ``POWER_RTL_MODELS``, not the kit's
cell models that the four-state and BIST runs take.

``POWER_RTL_MODELS`` now starts with the kit's cell models, so make builds
them before the reference run, and the gate-level list ``POWER_MODELS`` is
the same list. The gate-level runs read the same files as before.

We ran the targets from an empty ``build/power_phases``. The TT run built
the cell models, the reference run (Verilator build 25 s), the gate-level
simulation (build 523 s, run 33 s) and the activity. Make found these up to
date for the SS run, ``sram-enables`` and ``test-power-phases``, and the
reference run for ``test-sram-enables``, so those targets ran only their own
steps.

.. list-table:: The targets as written, before and after the fix
   :header-rows: 1

   * - target
     - before
     - after
   * - ``power-phases-bank`` at TT and SS
     - reference run fails
     - ``POWER PHASES PASS`` at both corners
   * - ``sram-enables``
     - reference run fails
     - ``SRAM ENABLES PASS``
   * - ``test-power-phases``
     - reference run fails
     - four bad inputs fail as expected
   * - ``test-sram-enables``
     - reference run fails
     - four RTL runs pass, three bad inputs fail as expected

Every figure below equals that of an earlier run of the same targets with
both model lists set to this list on the command line.

Method
------

The workload (``+test=workload``) runs in Verilator on the top's RTL with the
partition's final netlist in all eight instances, and dumps the unit. The
bench's ``FIGURE`` lines give three windows:

- idle, 400 cycles with the clock running and no micro-op;
- half-rate row loads, 264 cycles, four whole-tile ``LOAD`` micro-ops of the
  even tiles with a fill beat every other cycle;
- full load, 264 cycles, eight whole-tile ``CREAD`` micro-ops beside eight
  ``LOAD`` micro-ops of the other parity, on random data.

The dump becomes one SAIF file for each partition and window. OpenSTA links
the partition's netlist with the kit's Liberty at the corner, reads the
functional SDC and the extracted SPEF, annotates every pin from the SAIF file
and reports power. Standard-cell power is the total less the macro group,
which holds only the SRAMs. The run fails when a pin count differs between
the SAIF file and the timer, when a driver with a load has no parasitics, or
when a linked cell has no Liberty model. The traced copy of the bench top
runs its clock loops as separate initial blocks and copies the inputs into
the unit every 10 ps, so its ``FIGURE`` lines are compared with an untraced
RTL run of the bench as it stands. They were equal.

Results
-------

Every pin of each partition had activity from the dump (18,339 cells and
65,403 pins in each, 100%). Each session found no driver with loads that
lacked parasitics, and 301 drivers without a load.

.. list-table:: Standard-cell power of the eight partitions at ``58befff`` (mW)
   :header-rows: 1

   * - corner
     - phase
     - internal
     - switching
     - leakage
     - total
     - share of full load
     - limit
   * - SS
     - idle
     - 2.373
     - 1.010
     - 2.922
     - 6.306
     - 10.3%
     - 15%
   * - SS
     - half-rate loads
     - 13.887
     - 6.246
     - 2.824
     - 22.957
     - 37.3%
     - 40%
   * - SS
     - full load
     - 31.146
     - 28.178
     - 2.176
     - 61.500
     -
     -
   * - TT
     - idle
     - 2.908
     - 1.298
     - 0.351
     - 4.556
     - 6.2%
     - 15%
   * - TT
     - half-rate loads
     - 17.003
     - 7.985
     - 0.340
     - 25.329
     - 34.7%
     - 40%
   * - TT
     - full load
     - 37.270
     - 35.510
     - 0.254
     - 73.033
     -
     -

The statement of work sets its targets at SS, where the run judges by
default. From the SS report::

  idle / fullload: 6.306 / 61.500 mW = 10.3% (at most 15%) pass
  halfload / fullload: 22.957 / 61.500 mW = 37.3% (at most 40%) pass
  POWER PHASES PASS

and from the TT report::

  idle / fullload: 4.556 / 73.033 mW = 6.2% (at most 15%) pass
  halfload / fullload: 25.329 / 73.033 mW = 34.7% (at most 40%) pass
  POWER PHASES PASS

One partition draws 0.786 to 0.790 mW idle, 2.82 to 2.93 mW in the
half-rate window and 7.47 to 7.83 mW at full load at SS (TT: 0.569 to 0.570,
3.10 to 3.25 and 8.86 to 9.31 mW). Its idle power at TT is mostly the clock
tree ahead of the gates (0.452 mW in the clock group). Per partition the
ratios lie between 10.0% and 10.5% idle and between 36.5% and 38.6% for the
half-rate loads at SS.

These runs do not measure the share of flops behind clock gates. The design
checks of the final database give it.

.. list-table:: Partitions in the top's RTL, before and after the feedthroughs (mW)
   :header-rows: 1

   * - partition netlist
     - corner
     - idle
     - half-rate loads
     - full load
     - idle share
     - half-rate share
   * - first pass (``e11c193``)
     - SS
     - 4.958
     - 19.910
     - 51.058
     - 9.7%
     - 39.0%
   * - signed off (``58befff``)
     - SS
     - 6.306
     - 22.957
     - 61.500
     - 10.3%
     - 37.3%
   * - first pass (``e11c193``)
     - TT
     - 4.322
     - 23.061
     - 62.104
     - 7.0%
     - 37.1%
   * - signed off (``58befff``)
     - TT
     - 4.556
     - 25.329
     - 73.033
     - 6.2%
     - 34.7%

Full load rose by 10.9 mW at TT. Switching power rose by 14.9 mW (20.651 to
35.510 mW) and internal power fell by 4.1 mW. The partition now carries a
buffer and a wire across the copy for every bus bit, and the full-load
window moves random data on every bus. We did not break the change down
further. Leakage at SS rose from 1.606 to 2.922 mW idle.

The partition's sign-off IR run counted 22.0 mW for one partition at full
load. If each SRAM is still about 6.06 mW there, as in ``partition_ir.rst``,
that leaves about 9.9 mW for its cells, against 8.86 to 9.31 mW here at TT.

The SRAMs are not in these figures. They were clocked in 0%, 24.2% and 97.0%
of SRAM-cycles in the three windows, which at the estimate of 3 mW per SRAM
at full access gives about 0, 11.6 and 46.5 mW (an estimate).

SRAM enables
------------

``make sram-enables`` reads the same gate-level dump. For every SRAM it
derives the access cycles from the partition's command ports (a command
sampled at E2 accesses at E3, the merged write of a partial mask at E4, no
access for an all-zero mask, and commands dropped while the partition is in
reset), and at each pulse of the SRAM's clock compares ``ce_in`` and
``we_in`` with them. The SRAM clock may pulse only after a command for its
parity or while its gate is held open in reset. It passed::

  16 SRAMs: 12344 enable cycles, 12344 access cycles
  SRAM ENABLES PASS

No SRAM was enabled or clocked in the idle window. In the half-rate window
each even SRAM was enabled in 128 of 264 cycles and each odd SRAM in none,
and at full load every SRAM in 256 of 264. Each SRAM's clock pulsed 13 times
more than it was accessed (849 pulses for 836 accesses in each even SRAM,
720 for 707 in each odd one), all in reset.

Checks of the checks
--------------------

The phase check fails on the partitions' own dump with every clock gate held
open through one window (a copy of the dump in which each of the 451 gated
clock nets follows ``clk``), on parasitics cut off halfway, and on a missing
SPEF::

  idle gates open: idle / fullload: 64.310 / 61.500 mW = 104.6% (at most 15%) FAIL
  halfload gates open: halfload / fullload: 68.926 / 61.500 mW = 112.1% (at most 40%) FAIL
  FAIL cannot run: u_bank1: 5195 drivers without parasitics and 0 with some loads missing, over 10
  FAIL cannot run: missing file build/power_phases/test_power_phases/missing.spef

The enable check passes on the RTL in the workload and in three more bench
runs that exercise parts of its model the workload does not (merged writes
in ``+test=partial_write +seed=10``, BIST in ``+test=bist +seed=6`` and
mid-traffic resets in ``+test=core_reset +seed=8``). It fails on two RTL
patches of the odd SRAM and on a missing dump::

  workload: 16 SRAMs: 12344 enable cycles, 12344 access cycles
  partial_write: 16 SRAMs: 99711 enable cycles, 99711 access cycles
  bist: 16 SRAMs: 52237 enable cycles, 52237 access cycles
  core_reset: 16 SRAMs: 72960 enable cycles, 72960 access cycles
  idle_sram_enable: FAIL bank 0 parity 1: 13 enable cycles without an access, the first at clock edge 3 (3112 ps)
  idle_sram_clock: FAIL bank 0 parity 1: 1465 enable cycles without an access, the first at clock edge 3 (3112 ps)
  FAIL cannot run: missing file build/power_phases/test_sram_enables/missing.vcd

With ``ce_in`` tied high but the clock gate kept (``idle_sram_enable``), the
workload shows the fault only in the 13 reset cycles in which the gate is
held open.

Whole unit
----------

``make power-phases`` writes the top's netlist and SPEF from
``build/tsu/final.odb``, simulates the top's netlist with the partition's in
every instance, and reports power for the unit, the partitions and the top's
own cells. The top of the pass-through floorplan stops at global route, so
that database does not exist and the whole unit has not run.

The first full pass, with area pins (``e74283e``), ran the whole path on its
routed top at SS with the partition's netlist of that time::

    idle / fullload: 6.884 / 86.760 mW = 7.9% (at most 15%) pass
    halfload / fullload: 28.939 / 86.760 mW = 33.4% (at most 40%) pass
    POWER PHASES PASS

There the top's own cells drew 35.2 mW of the 86.8 mW at full load, and the
clock tree 4.7 of the 6.9 mW idle. A development run on its top after the
clock tree, with parasitics estimated from placement, gave 6.1% and 33.1% at
TT, and a trial on the top's synthesized netlist without
parasitics gave 42.3% for the half-rate loads, so the half-rate ratio of the
unit rests on the top's wires and is settled only on the routed top.

Two findings from that path still hold for the script:

- OpenSTA 3.1.0 joins the top's parasitics and a partition's at the
  partition pin only when the top's SPEF is read first. Read after, the
  top's wire of each boundary net was lost in a small test case, so the
  script reads the top's SPEF first whatever the order given.
- The flow names the top's bus trunk buffers after the nets they drive. In
  a SPEF of the top, the inner nodes of those nets (``NET:N``) are taken for
  pins of the buffers (``Warning 1652 ... pin bus_trunk_rbus_data_0_c0:0 not
  found``), so those drivers were partly annotated and the run failed. The
  script renames those cells in its own session before it writes the
  netlist and the SPEF.

The whole unit on run 8's routed top
------------------------------------

``make power-phases sram-enables
POWER_TOP_DATABASE=/var/cache/manizales-tsu/run8/final.odb
SRAM_ENABLES_RUN=build/power_phases/unit_final/simulation`` (one make run, at
``6f074bd``): run 8's routed top with its extracted parasitics and the
partition's final netlist of ``58befff`` in every copy, simulated again
because the earlier run's dump was gone (828 s, its ``FIGURE`` lines equal to
the reference run's):

::

    idle / fullload: 8.768 / 84.525 mW = 10.4% (at most 15%) pass
    halfload / fullload: 30.665 / 84.525 mW = 36.3% (at most 40%) pass
    POWER PHASES PASS
    16 SRAMs: 12344 enable cycles, 12344 access cycles
    SRAM ENABLES PASS

Every one of the 16 SRAMs is enabled and clocked in no idle cycle, and in
exactly its access cycles in the half-rate and full-load windows.

The whole unit on run 10's routed top
-------------------------------------

``make power-phases`` and then ``make sram-enables
SRAM_ENABLES_RUN=build/power_phases/unit_final/simulation`` (flow and scripts
of ``1775e34``): run 10's routed top (``build/tsu/final.odb``) with its
extracted parasitics and the partition's final netlist of ``58befff`` in
every copy (simulation 652 s, its ``FIGURE`` lines equal to the reference
run's; power session 193 s, at SS):

::

    unit     idle         0.766    3.094    5.184   total    9.047
    unit     halfload     8.595   10.023   12.261   total   30.880
    unit     fullload    17.268   50.650   16.966   total   84.886
    fullload  partitions   60.972   top   23.915
    idle / fullload: 9.047 / 84.886 mW = 10.7% (at most 15%) pass
    halfload / fullload: 30.880 / 84.886 mW = 36.4% (at most 40%) pass
    POWER PHASES PASS
    16 SRAMs: 12344 enable cycles, 12344 access cycles
    SRAM ENABLES PASS

(columns: sequential, combinational, clock, in mW; SRAMs left out). Each
figure is within 0.4 mW of run 8's.

The whole unit on run 11's routed top
-------------------------------------

The same two commands (scripts of ``a6cc67f``) on run 11's routed top, the
partition's final netlist of ``58befff`` in every copy (power session 168
s, at SS):

::

    unit     idle         0.766    3.092    5.188   total    9.048
    unit     halfload     8.591   10.024   12.265   total   30.881
    unit     fullload    17.249   50.667   16.982   total   84.900
    fullload  partitions   60.960   top   23.941
    idle / fullload: 9.048 / 84.900 mW = 10.7% (at most 15%) pass
    halfload / fullload: 30.881 / 84.900 mW = 36.4% (at most 40%) pass
    POWER PHASES PASS
    16 SRAMs: 12344 enable cycles, 12344 access cycles
    SRAM ENABLES PASS

Each figure is within 0.03 mW of run 10's.

Open
----

- The whole unit on a routed top that signs off: neither run 8, run 10 nor
  run 11 does.
- Activity comes from a zero-delay simulation, so glitches are not counted,
  as in the sign-off power check.
- The open-gate test edits the dump, not the netlist.
- The enable check's model of merged writes, BIST and resets is tested on the
  RTL only; the workload has none of them after its first reset.
