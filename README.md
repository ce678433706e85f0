# manizales-tsu

The tile transpose and shuffle unit of a server CPU core. It stores eight
tiles of 32 rows by 512 bits and moves them between an L1 fill bus, the vector
register file and itself, by rows or by transposed columns at 8, 16 and 32-bit
elements. The design is in ASAP7 at 1.125 GHz: one top level (`tsu`) with
eight hardened bank partitions (`tsu_bank`, two fakeram7_128x64 SRAMs each),
laid out as an L around the vector register file.

![Top level routed, run 16 after the closing stage](runs/top_routed.png)

**Not signed off.** The partition (`tsu_bank`) is signed off; the top
(`tsu`) is not. Every bus passes through the partitions on edge pins,
re-driven by a buffer in each copy. The RTL was frozen at `0e1f0fd` and has
changed once since, at `a800661` (counter writes, see Closed). The shift
mode leaves `scan_en` free at both levels, so that sign-off times it to
every scan flop and clock gate against the shift clock; at the top every
path from `scan_en` is held to one shift period.

Where each level stands (record [runs/counter_write.rst](runs/counter_write.rst),
section "Run 20: make signoff from a clean checkout"):

- **Partition.** `make signoff` from a clean checkout (run 20: `c434d47`,
  whose partition flow `fecd9c5` and later leave as it is) built it from
  an empty build folder at eight threads, and its whole `signoff run` gave
  SIGNOFF PASS (28 checks passed, the record check among them: setup +3.8
  ps at SS, hold +3.1 ps at FF, IR 0.299%, 0 router violations, DRC and
  LVS clean, gate-level bench 22 of 22); scan shift, the four-state
  simulations and the design checks on its final netlist pass. Every
  figure that `runs/signoff.csv` holds for it (at `0a9d2cd`) came out the
  same, wire length included.
- **Top: `make signoff` is not shown to end.** Up to `c434d47` the target
  stopped before the closing stage whenever the top's ECO stage put no new
  cell: the stage then routed nothing and wrote no marker report, whose
  hash the closing stage's inputs take (`sha256sum: build/tsu/eco_drc.rpt:
  No such file or directory` at `build/tsu/closed.hash`; so ended clean
  runs of `c434d47` on two other machines). Since `fecd9c5` the ECO stage
  copies the main route's marker report in that case, and a missing main
  route report stops it. The clean run of this tree here (run 20)
  repeated run 19's tree stage and global route figure for figure (setup
  -51.3 ps and -29.1 ps at SS, global route overflow 0, hold +3.4 ps SS and
  +0.9 ps FF) and its main route round by round (52 violations after round
  16, in 2 h 4 min at 14 threads); its ECO stage's timing part read as run
  19's (below), and its route was running when this was written. No clean
  run has yet reached the top's closing stage or sign-off on this tree, and
  the ECO stage's path without new cells has not run on a routed top.
- **Hold after the ECO stage's setup swaps.** Those runs on other machines
  read hold -135.4 ps after the ECO stage's setup swaps and clock
  advances and put no hold delay cell. Here run 20's ECO stage, which now
  prints these figures to its log before its route, read setup -92.7 ps
  before its swaps and -37.2 ps after its data swaps, and hold -4.3 ps
  before its repairs, after its setup swaps and after its hold swaps, as
  run 19 had before its 8 delay cells. The -135.4 ps is not reproduced on
  this machine and its cause is not found.
- **Top figures that stand:** run 19's closed database (the flow of this
  tree to the main route, the ECO and closing stages of `9f31bef`): the
  closing route ended at 3 router violations (M2 spacing to the notch's
  obstruction), and `signoff run --only slack,electrical,clocks,routing`
  read setup -15.8 ps at SS on 1 of 27,506 endpoints (the write bus gate's
  enable), hold met at every corner, slew over 320 ps on 33 pins at SS, and
  port register skew 66.8 ps at SS against 44.4 ps; its routing check did
  not end. The last whole sign-off run of a top is run 16's closed database
  (RTL of `a800661`, flow of `bd25f05`): SIGNOFF FAIL, 25 of 29 checks
  passed, figures in `runs/signoff.csv` at `a0bb6fa`.

## Targets and results

Figures name their run; the runs are listed in [runs/index.rst](runs/index.rst).
The top column keeps run 16's closed database, the last with a whole
sign-off run; run 19's closed database (this tree) is described above and
under Open, from the flow's reports and a sign-off run of four checks.
Partition figures come from its whole sign-off run on the partition built
from an empty folder with the flow of this tree (figures at `0a9d2cd`,
repeated by run 20 from a clean checkout, record
[runs/counter_write.rst](runs/counter_write.rst)), and its phase
power from the same partition; the SRAM enables and the TT phase power
stand on the partition of `58befff` (record
[runs/partition_feedthroughs.rst](runs/partition_feedthroughs.rst)). Top
figures marked "run 16 closed" come from run 16's closed database (RTL of
`a800661`, flow of `bd25f05`, closing stage of `cb160c7`): its whole
sign-off run, whose figures `runs/signoff.csv` holds at `a0bb6fa`, and the
project's own checks on it (record
[runs/counter_write.rst](runs/counter_write.rst)). Figures marked
"sign-off" come from the whole sign-off run of run 14's
routed top ([runs/top_closure.rst](runs/top_closure.rst)): the flow of
commit `cde27ad` to the main route, with the partition views written by
that commit's scripts from the partition of `58befff`, and the ECO stage
of `f21f136`. Its design checks, scan shift, flat timing and memory BIST
ran on the same database with the scripts of `f21f136`. Figures marked
"run 13" come from the routed top of `cde27ad` before it, whose sign-off
and hand-off views are recorded in the same file. Figures marked "run 11" come from the routed top before it (flow
of `3903616`, placement, tree and global route of `b6efd5f`), whose own
checks ran with the scripts of `a6cc67f`; the whole unit's phase power,
SRAM enables and memory BIST stand on run 11. "Run 10" is the routed top
before that (flow of `d915e69`), and "run 8" the earlier routed top (flow
of `10f866b`). Figures marked "flow" come from
stage reports, and bench figures from the bench of commit `0e1f0fd`
(the same at `a800661`).

| target | specification | partition (`tsu_bank`) | top (`tsu`) |
|---|---|---|---|
| setup at SS, 1.125 GHz (888.9 ps) | slack at least 0 | +3.8 ps at SS (the feedthrough `ctl_col_group[1]`), TT +24.2, FF +33.8, shift mode +79.6 at SS with `scan_en` free (sign-off) | +0.9 ps at SS, the worst over both modes and every corner (sign-off, run 16 closed; -17.8 ps on 47 endpoints before the closing stage); -20.6 ps at SS on 2 of 27,500 endpoints (the operand queue's `front_valid` into the write bus gate's enable) and -6.0 ps on the output `res_data[265]`; TT and FF pass (TT +115.4 ps); shift mode +202.4 (sign-off, run 14); -119.5 ps before the ECO stage, -23.0 after it (flow, run 14); run 13: -24.2 ps on 2 endpoints, outputs met (sign-off); run 15 at global route: -22.7 ps (flow); run 16 (RTL of `a800661`): -27.7 ps at global route, -17.9 ps after the ECO stage (flow) |
| hold at SS, TT and FF | slack at least 0 | +12.3 ps SS, +9.0 ps TT, +3.1 ps FF (sign-off) | +1.5 ps, the worst over both modes and every corner (sign-off, run 16 closed; -2.6 ps at FF before the closing stage); +3.6 ps SS, +5.5 ps TT, +3.1 ps FF in both modes (sign-off, run 14); 5,056 hold cells from the flow and 269 delay cells from the ECO stage; run 13: +1.1 ps at FF (sign-off) |
| clock skew, clock-pin slew | 44 ps at port registers; 60 ps at TT | port registers 17.6 ps at SS, clock slew 25.6 ps at TT (sign-off, passes) | clock-pin slew within 60 ps at TT and port registers within 44.4 ps (the clocks check passes, sign-off, run 16 closed; 62.5 ps on 1 pin before the closing stage); port registers 43.9 ps at SS (0 of 1,670 over 44.4), clock-pin slew 48.8 ps at TT (0 of 8,866 over) (sign-off, run 14; the same in run 13); run 11: 40.0 ps and 51.7 ps (sign-off) |
| routing | no violation | 0 router violations, DRC and LVS pass (sign-off) | 4 router violations: two wires by the notch's obstruction at x 259.2 um (`net21432` on M2, `opnd_data[10]` on M4) and two M7 spacing markers of the clock net `net15409` beside a VSS strap; DRC and LVS pass (sign-off, run 16 closed); 20 router violations (12 shorts): 6 M3 shorts and 2 spacing markers at the supply via stacks in the top band's right part, by the notch and in the bottom band; 6 M7 shorts with the M7 strips that the ECO stage added inside the left column's left edge over the main route's wires; 6 spacing markers at the notch's obstruction; DRC passes on the deck's 205 sampled windows; 2 LVS short groups (sign-off, run 14); global route overflow 0; the ECO stage's router ended at 5,452 and did not converge (flow, run 14); run 13: 40 router violations (24 M6 shorts at the middle column's right edge), 4 DRC markers, 3 LVS short groups (sign-off) |
| static IR drop | partition 0.4% and top 2.0% at the workload's full load, where sign-off measures, so that 1.25 times that load stays within 3% together | at full load VDD 0.299%, VSS 0.286%, both at the even SRAM (sign-off, 22.0 mW); 0.37% and 0.36% scaled to 1.25 times | within 2.0% on both rails (the IR check passes, sign-off, run 16 closed); run 14: at full load VDD 1.800% (12.6 mV) and VSS 1.496% (10.5 mV), within 2.0% (sign-off); 2.25% and 1.87% scaled to 1.25 times; run 13: VDD 1.798%, VSS 1.496%; run 11: VDD 1.664%, VSS 1.688% (sign-off); run 8: 2.445% on VDD (sign-off) |
| idle and half-rate standard-cell power | at most 15% and 40% of full load | 10.3% and 37.3% at SS (`make power-phases-bank`: eight copies of this partition's final netlist in the top's RTL); on the partition of `58befff` the same at SS and 6.2% and 34.7% at TT | whole unit 10.7% and 36.4% of 84.9 mW at SS (routed top with the partition's final netlist in every copy, run 11) |
| SRAM enables | asserted only on access cycles | pass: enabled in exactly the access cycles (eight copies of the final netlist of `58befff` in the top's RTL) | pass on the whole unit: 16 SRAMs, 12,344 enable cycles, 12,344 access cycles (routed top with the partition's final netlist in every copy, run 11) |
| flops behind clock gates | at least 95% | 98.1% (design checks) | 98.5% of the top's, 98.2% of the unit's (design checks, run 16 closed; the same on run 14) |
| partition utilization | 47% | 49.4% (design checks on the final database), 46.0% at placement | - |
| channels between partitions | at most 12 um | - | 11.52 um between columns, 11.904 um between rows |
| SLVT share | at most 25% | 5.2% (design checks) | 6.9% of the top's cells, 5.4% over the unit (design checks, run 16 closed); run 14: 6.5% and 5.5% |
| column read latency | at most 9 cycles | 8 (bench `workload`) | 8 |
| tile transpose, tile load at full rate | 32 cycles each | 32, 32 | 32, 32 |
| chains through the copies | every bus in its stated cycle at every copy | chain run: 11 of 11 settings pass on the RTL | same run |
| scan shift through every chain | every bit out as shifted in | 4 chains of 731 flops pass on the final netlist | passes through all five chains on the closed database with the partition's final netlist in every copy: chains 0 to 3 of 8,120, 8,120, 8,108 and 8,088 bits, chain 4 of 144 (run 16 closed); the same on run 14 |
| four-state simulation | no control output unknown after reset | passes on the final netlist | not rerun |
| gate-level bench, final netlist | passes | 22 of 22 runs (sign-off) | 24 of 24 runs (sign-off, run 16 closed); 22 of 22 on run 14 |
| slew, capacitance, fanout | within the kit's and the SDC's limits (320 ps at SS) | pass (sign-off) | pass (sign-off, run 16 closed; 4 pins over before the closing stage, worst 419 ps); run 14: slew over 320 ps on 6 pins at SS (worst wire14538/A 612 ps and slew_eco_621904/A 556 ps, both on `u_bank1`'s scan links), on 3 at TT and FF; capacitance and port buffers pass (sign-off, run 14); run 13: 4 pins, worst 530 ps |
| memory BIST on the final netlist | March test covers all 16 SRAMs; a planted fault reported for its SRAM alone | - | passes on the closed database of run 16 with the partition's final netlist in every copy: 16 of 16 SRAMs, the planted fault in `u_bank4`'s odd SRAM flagged there alone; passes on run 14's final netlist with the partition's final netlist in every copy: 16 of 16 SRAMs, fault in `u_bank4`'s odd SRAM flagged there alone (`make bist-final`); the same on run 11's |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (run 20, `make signoff` from a clean checkout; 27 checks in the run of `0a9d2cd`) | SIGNOFF FAIL (run 16 closed): 25 of 29 passed; routing open; slack, electrical and lvs failed on pending rows for misses that were gone, since removed; no run since; run 14: SIGNOFF OPEN, 25 passed; open setup, slew, routing, LVS, each a pending row; DRC passes; run 13: SIGNOFF OPEN, 24 passed |
| flat timing across the hierarchy | setup and hold met | - | setup -25.1 ps at SS on 126 endpoints, TNS -1,361.5 ps (the read bus into `u_bank5`'s and `u_bank2`'s read lanes on 124; `u_bank0`'s read lanes into `u_result_pipe.res_data[13]` -5.4), hold -4.8 ps at FF on 3 in both modes (`u_bank7`'s read lanes into the result pipeline), shift-mode setup passes (run 16 closed); run 14: setup -20.6 ps at SS on 25 endpoints, TNS -211.4 ps (the write bus gate's enable; the read bus into `u_bank5`'s read lanes -18.3; `u_bank0`'s read lanes into the result pipeline -12.4), hold at FF and shift mode pass (run 14); run 13: -24.2 ps on 25 endpoints |

## Closed and open

Closed:
- Buses through the partitions: chained ports and buffered feedthroughs in
  every copy, chain heads, tails and ties in the top, the read bus register
  in the left band (column read latency stays 8). The bench passes, the
  mutant runs of both levels pass, and a separate chain run checks at every
  edge that each bus reaches every copy of its chain in the stated cycle;
  its test sees it fail on four kinds of damage.
- The partition's pin plan: every pin on an edge, each pass-through pin at
  its partner's coordinate on the opposite edge (1,532 pins, checked on the
  placed partition), placed by script from the chain table.
- The top's cut table (R1): every cut of every layer within 70% on the
  placement of run 7 (worst 43.5%), and M7 over the copies 27.8% used, all of
  it supply (R11 closed).
- The top's scan chains: the placer's buffers on the `scan_out` nets had hidden
  the partitions' chain ends from the stitch, which had then chained the top's
  flops from the `scan_in` ports past the partitions. The stitch now finds
  them behind those buffers, and the scan shift simulation passes on a placed
  top with the partition's final netlist in every copy
  (`runs/top_closure.rst`).
- The partition: SIGNOFF PASS in its whole sign-off run, built from an
  empty folder (figures at `0a9d2cd`: setup +3.8 ps and hold +3.1 ps at
  their worst corners, IR 0.299% and 0.286%, port skew 17.6 ps, routing,
  DRC and LVS clean, gate-level bench 22 of 22, `scan_en` timed in shift
  mode), and the project's own checks on its final netlist pass: scan
  shift, four-state simulation and the design checks (49.4% utilization). It passed at
  `58befff` before, with `scan_en` held in shift mode.
  The ECO stage fixes the last slew, setup and hold misses by
  same-footprint swaps (data cells to SLVT, clock buffers by one threshold
  step), and moves an input buffer that still misses to its pin with only
  its two nets routed again.
- The result pipeline counts a freed place from the next cycle, with a fifth
  FIFO entry (R23), so `res_ready` reaches no pop decision; the RTL was
  frozen again at `0e1f0fd`.
- Counter writes (`a800661`): a `UOP_COUNT` or `RESULT_COUNT` write in the
  cycle of a counter event loads the written value and the event is not
  counted. `+test=counter_write` lines a `UOP_COUNT` write up with a
  micro-op at R + 5 and failed on the RTL before (0x00009001 read back on
  40 of 40 seeds); the chain run's counter tap checks `RESULT_COUNT` from
  inside the register core, and `make test-chain-run` sees that check fail
  with the `RESULT_COUNT` half of the change undone. The top's bench,
  coverage and mutants (30 of 30, 20 of 20 in control logic) pass.
- Scan enable in shift mode (`b688368`, `da7734b`): both shift SDCs leave
  `scan_en` free, so sign-off times it to every SE pin and clock gate test
  enable, setup and hold, at every corner. In the partition's sign-off the
  worst setup to an SE pin is +3.0 ns at SS (`0a9d2cd`), and every hold
  check in shift mode passes (+3.1 ps at FF at its worst).
- The top's shift SDC (`af1c6fd`): every path from `scan_en` is held to
  one shift period less the setup uncertainty (`set_max_delay 9973
  -ignore_clock_latency -from [get_ports scan_en]`), where its budget
  against both clocks had put its arrival at the other clock's flops under
  the 888.9 ps crossing bound (run 16: -4.79 ns on 8,917 endpoints). Shift
  mode setup now passes at the top, and the exceptions, constrained and sdc
  checks pass, in early sign-off on the synthesis netlist as well.
- The closing stage on the routed top (`make closed-top`): on run 16 it
  took sign-off's setup from -17.8 to +0.9 ps, hold at FF from -2.6 to
  +1.5 ps, slew from 4 pins over to none, clock-pin slew at TT from 62.5 ps
  to within 60 ps, and the LVS short of `_06296_` away, by 70 threshold
  swaps, 5 delay cells, 1 clock buffer and 3 cells moved beside the last
  route's markers (`runs/counter_write.rst`).
- CI runs the coverage group at both levels (`5ca476b`).
- Memory BIST on the final netlists (`make bist-final`): the March test
  covers all 16 SRAMs and passes, and with a stuck-at fault planted in
  `u_bank4`'s odd SRAM the status names that SRAM alone; `make
  test-bist-final` sees the check fail on three bad inputs. It ran on run
  11's final netlist of the top with the partition's final netlist of
  `58befff` in all eight copies (`runs/bist_final.rst`).
- The top, from run 8's routed database: the final netlist is proved equal
  to the synthesized one and matches the RTL (the top's flops now follow the
  partitions' chains), the gate-level bench passes 22 of 22, scan shift
  passes through every chain, the design checks pass, and the whole unit's
  phase power passes (idle 10.4%, half-rate 36.3% of 84.5 mW at SS), and so
  does its SRAM enable check (16 SRAMs enabled in their access cycles only). `make
  handoff-top` builds every view of the top from that database, and the
  notch check passes on its abstract.
- Flow changes of run 9, each decided by a run in `runs/top_closure.rst`:
  port pins move clear of supply shapes on their layer (60 pins; every M5
  and M7 bend marker of run 8 lay at such a pin); the rail-to-M7 via stacks
  are three cuts wide (their seven-cut pads had closed about 14 M3 tracks
  under each strap); one more VDD strap at the left band's edge, where
  every node of run 8 over 10 mV of drop lay; the global route assigns
  layers by resistance (on run 9's tree -34.7 ps against -225.3 ps without).
- The clock tree stage splits a gate's few far registers onto a gate of
  their own before the builder runs, since the builder clones such a gate
  and leaves the clone's net without a tree (576 unbuffered registers, 2.8
  ns of latency on run 9's placement), and stops on any gate that still
  drives more than 32 registers; with the split turned off it stops there.
- The top ends with an ECO stage on the routed database: same-footprint
  SLVT swaps for slew and setup with a hold guard, slower twins for hold
  with a setup guard, and a delay cell before each register pin whose hold
  miss no swap takes, legalized alone and routed incrementally. On run 8's
  routed database the swaps took setup from -199.6 to -106.7 ps, and 124
  delay cells took hold from -19.2 to -12.6 ps on estimated wires (the route
  step was not run there). Two faults found there are fixed: no clock cell
  had been left out of the swaps, and the session's running worst slack went
  stale after swaps (-1,182 ps read against -106.7 ps).
- Placement padding in the top band (run 10): three sites each side on the
  band's cells at every legalization, and 30 global-route rip-up rounds. The
  band's peak bin fell from 102% to 74% with run 9's timing within 3 ps at
  every stage; padding every cell, padding in global placement and routability-
  driven placement each cost 85 to 160 ps or overflowed, and were dropped
  (`runs/top_closure.rst`).
- `make test-flat-timing` has a bad input that reaches the rule for the
  passed-over warning: a chain-end node named by a connected input port
  gives `read_spef`'s warning 1655, and flat timing fails it in every copy.

- Run 11's routed top at sign-off: every read bus path meets setup (-32.5
  ps on run 10), since the ECO stage brings the read bus gate's branch 45
  ps earlier by SLVT twins with hold from it kept at 3 ps; the scan links'
  slew misses (573 ps on run 10) are gone behind buffers at the partitions'
  `scan_out` pins; router violations fell from 539 to 188. The ECO stage's
  route runs rounds 0 to 8 and lost no pin access.
- Run 10's routed top at sign-off: hold at every corner in both modes,
  clock-pin slew (51.8 ps at TT), port register skew (42.4 ps), IR (1.661%
  and 1.688% against 2.0%), port buffers and capacitance pass, with the
  gate-level bench, equivalence, the RTL match, power and mutants; scan
  shift and the design checks pass on the same database. The ECO stage's
  hold delay cells (250, legalized alone and routed incrementally) took
  hold from -8.3 ps to a pass; its route reruns a net whose pin loses its
  access point (DRT-1231), which did not happen here.

- Run 13's flow, each change at a cause that run 11's routed top showed:
  the partition views' setup and hold checks are timed again with the
  SDC's derate and the top's boundary slews (flat timing and sign-off now
  read the same worst path, -24.2 ps, where run 11 read -43.2 against
  -26.3); edge pins keep clear of the supply strap columns (161 moved; no
  router violation at the bottom edge or the notch's edge after the main
  route, against 38 and 34 in run 11); no cell within 3 um of `u_bank7`'s
  corner at the spine (none of the main route's 48 violations there,
  against 96 of run 11's 185); the vertical spine's cells padded by one
  site.

Open (each failing check is listed in `signoff/pending` with its figure;
the slack, electrical, clocks and routing rows describe run 19's closed
database,
the flat timing row run 16's):
- The top's routing (run 19 closed): the closing route ended at 3 router
  violations, all M2 spacing to the notch's obstruction at x 259.19 um
  (`opnd_data[212]` twice, `net21569`), where port nets run along the
  notch's edge; the rows ending 1.08 um short of it (`4aade3c`) keep cells
  off that edge but not these wires. Run 16's closed database left 4
  (`net21432` and `opnd_data[10]` at the notch, and two M7 markers of the
  clock net `net15409` beside a VSS strap left of `u_bank3`).
- Setup, slew and port skew on run 19's closed database (sign-off's
  slack, electrical and clocks checks): the write bus gate's enable misses
  by 15.8 ps at SS; 33 pins are over 320 ps at SS (4 at TT and FF), for
  want of the slew buffers that the ECO stage now leaves out; the fill
  pipeline's input registers are clocked up to 66.8 ps after the mean at
  SS against 44.4 ps (140 port registers over).
- Flat timing across the hierarchy: setup -25.1 ps at SS on 126 endpoints
  (the read bus into `u_bank5`'s and `u_bank2`'s read lanes; `u_bank0`'s
  read lanes into `u_result_pipe.res_data[13]` -5.4 ps) and hold -4.8 ps at
  FF on 3 (`u_bank7`'s read lanes into the result pipeline's entry 3), both
  read met by sign-off through the partition's views; the closing stage
  judges by the views, as sign-off does, and a fix by flat timing is not
  written. The check passes over `read_spef`'s warning on the tail
  copies' unconnected chain-end ports; the first bad input written for that
  rule (`misplaced_port`) raises no warning, since `read_spef` checks no
  connection entry against its net, so `make test-flat-timing` fails on
  it, a listed miss; the second (`foreign_port`) reaches the rule.
- The closing stage's margins are thin: setup +0.9 ps and hold +1.5 ps at
  sign-off. It keeps 3 ps of hold after its swaps and puts delay cells only
  at ends under 1 ps.
- The floorplan's IR estimate (R7) shares power by cell count and is
  superseded by sign-off's figure above; the R1 check's command and read bus
  paths at placement parasitics stay listed.
- `make signoff` from a clean checkout is not shown to end: run 20 (a
  clean checkout of this tree) was in the top's ECO route when this was
  written, so the ECO stage's path without new cells (`fecd9c5`), the
  closing stage and the top's sign-off have not run from a clean checkout.
  Clean runs of `c434d47` on two other machines read hold -135.4 ps after
  the ECO stage's setup swaps, where run 20 read -4.3 ps; the cause is
  not found. No whole sign-off run of this tree's top exists.
- Phase power and the SRAM enable check stand on run 11's routed top and
  have not run on run 16; the hand-off views stand on run 13's top.
- No layout of this tree routes clean (run 19's closing route: 3). The ECO
  and closing stages list slew buffers and leave them out, since the nets
  that they split are routed again from end to end and the ECO route
  stalled on them (run 19: 1,101 violations with them, 165 without), so
  the pins that they were for stay over the limit: `u_bank1`'s scan links,
  the result pipeline's flops into the `res_data` port buffers by the
  notch, and `lane_data` from `u_bank7`, whose routed slews lie far above
  the placement estimate that the tree stage repairs by. The write bus
  gate's enable is the worst setup end (run 19 -15.8 ps at sign-off): its
  gate is clocked about 250 ps before its launching registers, and its
  path runs about 390 um from the operand queue at the bottom edge.
- Release 1.0 is not made: the top is not signed off.

## Tools

The machine must have Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, ImageMagick (for the committed
pictures), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`, which judges every level (only `SIGNOFF PASS`
is signed off).

## Test command

    bash .ci/run

It runs `make ci`: the function checks, coverage and mutants of both levels,
the chain run, the partition through global placement with its checks, the
floorplan and scan check, the top's synthesis, and early sign-off of both
levels. On `fecd9c5` it passed 12 of 12 steps in 24 minutes from a clean
clone with an empty HOME, at nice 19 beside the partition's detailed
route.

## Building

`make signoff` is meant to build both levels from a clean checkout to GDS,
run `signoff run` on each, and then the project's own checks on the final
netlists; from a clean checkout it has so far been seen to reach the top's
ECO stage's route (run 20, see Open). In run 20 (`make -j3 signoff` on
this machine's 15 cores) the partition took 2 h 48 min from its RTL to its
views (detailed route 1 h 31 min, ECO stage 56 min), its sign-off and own
checks ran beside the top, and the top took 43 minutes from its floorplan
to its global route and 2 h 4 min in its detailed route at 14 threads
(1 h 20 min in run 19). The stages, each saved as a database and rerun only when the
content of its inputs changes:

| level | targets |
|---|---|
| partition | `synth-bank`, `floorplan-bank`, `pdn-bank`, `gpl-bank`, `place-bank`, `cts-bank`, `grt-bank`, `drt-bank`, `final-bank` (fill, then the threshold-swap ECO), `gds-bank`, `views-bank`, `signoff-bank` |
| top | `synth-top`, `floorplan-top`, `pdn-top`, `place-top`, `cts-top`, `grt-top`, `drt-top`, `final-top` (fill, then the ECO stage), `closed-top` (the closing stage on the routed database), `gds-top` |
| top floorplan checks | `r1-top`, `r7-top`, `r8-top` |
| hand-off views | `handoff-bank`, `handoff-top`, `handoff` |
| own checks | `chain-run`, `scan-shift-bank`, `scan-shift-top`, `four-state`, `four-state-netlist`, `design-checks-bank`, `design-checks-top`, `flat-timing`, `power-phases-bank`, `power-phases`, `sram-enables`, `bist-final` |
| checks of the checks | `test-chain-run`, `test-check-floorplan`, `test-global-place-checks`, `test-design-checks`, `test-flat-timing`, `test-scan-shift-top`, `test-power-phases`, `test-sram-enables`, `test-bist-final` |

Thread counts are fixed in the Makefile (partition 8, `NUM_THREADS`,
top 6, the top's detailed route, ECO stage and closing stage 14), since the tools' results
depend on them. The partition runs recorded in `runs/` from commit
`90f521d` to `58befff` ran with `NUM_THREADS=7`, and the top's detailed
routes up to run 15 with 10 threads and its ECO stages with 6. After a sign-off run, `scripts/record_figures.py LEVEL
build/signoff/LEVEL/report.json` copies its figures into
`runs/signoff.csv`, which sign-off's record check compares.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the top and the partition |
| `models/` | behavioural SRAM model |
| `tb/` | reference model and self-checking bench |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, partition, review, verification, integration |
| `runs/` | run table, records and pictures |
| `scripts/` | CI and the project's own checks |
| `tests/cases/` | inputs that make the project's own checks fail |
