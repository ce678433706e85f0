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
- **Top: `make signoff` ran to its end (run 20), and the top is not
  signed off.** From an empty build folder on this machine (`c434d47`, the
  flow of `93a05c9` from the top's ECO stage on; restarted once at that
  stage on the same folder) it built the partition, the top through its
  ECO and closing stages and GDS, ran the top's whole sign-off and the
  target's scripts, and exited 2 for the misses below. The top's whole
  `signoff run`: **SIGNOFF FAIL tsu, 25 passed; failed: record; open:
  routing, slack, clocks, electrical.** Setup -15.8 ps at SS on 1 of
  27,506 endpoints (the write bus gate's enable), hold +1.6 ps at FF at
  its worst, shift mode +168.2 ps setup at SS; 3 router violations (M2
  spacing to the notch's obstruction at x 259.19 um); 33 pins over 320 ps
  of slew at SS (worst 632 ps); port register skew 66.8 ps at SS against
  44.4 ps; equivalence, gate-level bench (24 of 24, `counter_write`
  among them), LVS, DRC, IR (1.649%) and power pass. The record check
  failed on one figure (27,505 excepted endpoints against 27,502 recorded
  from run 16); `runs/signoff.csv` now holds run 20's figures. Scan shift
  (five chains), the design checks, phase power (10.9% and 36.6%), the
  SRAM enable check and the four-state simulation of the netlist pass;
  flat timing fails at SS (-24.7 ps on 93 endpoints) and passes hold.
  Each miss is a row of `signoff/pending`. Every stage from the tree on
  repeated run 19's figures.
- **Hold after the ECO stage's setup swaps.** Clean runs of `c434d47` on
  two other machines read -135.4 ps there and put no delay cell; run 20
  read -4.3 ps before and after the swaps, as run 19 had. The cause is not
  found. What was checked is in the run record (section "Probes beside run
  20"): the ECO stage's branch without new cells ran on run 20's routed
  top and carried the main route's 52 markers to `eco_drc.rpt`; global
  placement at a fixed thread count is the same to the byte on 4 cores as
  on 15; and the ECO stage times its port paths against the reference
  register that the SDC chose before its clock swaps (a fresh session read
  hold -6.7 ps where the stage read -4.3 ps).

## Targets and results

Figures name their run; the runs are listed in [runs/index.rst](runs/index.rst).
Top figures come from run 20, `make signoff` from a clean checkout
(record [runs/counter_write.rst](runs/counter_write.rst), section "Run 20:
make signoff from a clean checkout"): its closed database, the top's whole
sign-off run on it, whose figures `runs/signoff.csv` holds, and the
target's own checks. The memory BIST on the final netlist (not part of
`make signoff`) stands on run 16's closed database. Partition figures come
from its whole sign-off run (the same figures at `0a9d2cd` and in run 20),
and the partition's SRAM enables and TT phase power from the partition of
`58befff` ([runs/partition_feedthroughs.rst](runs/partition_feedthroughs.rst)).
Bench figures come from the bench of commit `0e1f0fd` (the same at
`a800661`).

| target | specification | partition (`tsu_bank`) | top (`tsu`) |
|---|---|---|---|
| setup at SS, 1.125 GHz (888.9 ps) | slack at least 0 | +3.8 ps at SS (the feedthrough `ctl_col_group[1]`), TT +24.2, FF +33.8, shift mode +79.6 at SS with `scan_en` free (sign-off) | -15.8 ps at SS on 1 of 27,506 endpoints (the write bus gate's enable, launched by `u_uop_queue.input_data[31]`); TT +115.9, FF +175.1; shift mode +168.2 at SS with `scan_en` free (sign-off, run 20) |
| hold at SS, TT and FF | slack at least 0 | +12.3 ps SS, +9.0 ps TT, +3.1 ps FF (sign-off) | +4.6 ps SS, +5.7 ps TT, +1.6 ps FF, the same in shift mode (sign-off, run 20) |
| clock skew, clock-pin slew | 44 ps at port registers; 60 ps at TT | port registers 17.6 ps at SS, clock slew 25.6 ps at TT (sign-off, passes) | port registers 66.8 ps at SS (140 of 1,670 over 44.4 ps, the fill pipeline's input registers) and 45.2 ps at TT (2 over); clock-pin slew within 60 ps at TT (sign-off, run 20) |
| routing | no violation | 0 router violations, DRC and LVS pass (sign-off) | 3 router violations: M2 spacing to the notch's obstruction at x 259.19 um (`opnd_data[212]` twice, `net21569`); DRC on the deck's 205 sampled windows and LVS pass (sign-off, run 20) |
| static IR drop | partition 0.4% and top 2.0% at the workload's full load, where sign-off measures, so that 1.25 times that load stays within 3% together | at full load VDD 0.299%, VSS 0.286%, both at the even SRAM (sign-off, 22.0 mW); 0.37% and 0.36% scaled to 1.25 times | VDD 1.649% (11.5 mV) at full load, within 2.0% (sign-off, run 20) |
| idle and half-rate standard-cell power | at most 15% and 40% of full load | 10.3% and 37.3% at SS (`make power-phases-bank`: eight copies of this partition's final netlist in the top's RTL); on the partition of `58befff` the same at SS and 6.2% and 34.7% at TT | whole unit 10.9% and 36.6% of 85.4 mW at SS (run 20's closed top with the partition's final netlist in every copy) |
| SRAM enables | asserted only on access cycles | pass: enabled in exactly the access cycles (eight copies of the final netlist of `58befff` in the top's RTL) | pass on the whole unit, 16 SRAMs enabled in their access cycles only (run 20) |
| flops behind clock gates | at least 95% | 98.1% (design checks) | 98.5% of the top's, 98.2% of the unit's (design checks, run 20) |
| partition utilization | 47% | 49.4% (design checks on the final database), 46.0% at placement | - |
| channels between partitions | at most 12 um | - | 11.52 um between columns, 11.904 um between rows |
| SLVT share | at most 25% | 5.2% (design checks) | 7.2% of the top's cells, 5.6% over the unit (design checks, run 20) |
| column read latency | at most 9 cycles | 8 (bench `workload`) | 8 |
| tile transpose, tile load at full rate | 32 cycles each | 32, 32 | 32, 32 |
| chains through the copies | every bus in its stated cycle at every copy | chain run: 11 of 11 settings pass on the RTL | same run |
| scan shift through every chain | every bit out as shifted in | 4 chains of 731 flops pass on the final netlist | passes through all five chains on run 20's closed database with the partition's final netlist in every copy: 8,120, 8,120, 8,108, 8,088 and 144 bits |
| four-state simulation | no control output unknown after reset | passes on the final netlist | passes on run 20's closed netlist with the partition's final netlist |
| gate-level bench, final netlist | passes | 22 of 22 runs (sign-off) | 24 of 24 runs, `counter_write` among them (sign-off, run 20); equivalence of the final netlist passes |
| slew, capacitance, fanout | within the kit's and the SDC's limits (320 ps at SS) | pass (sign-off) | slew over 320 ps on 33 pins at SS, 4 at TT and FF (worst `wire14511/A` 632 ps, `u_bank1`'s scan link); capacitance passes (sign-off, run 20) |
| memory BIST on the final netlist | March test covers all 16 SRAMs; a planted fault reported for its SRAM alone | - | passes on the closed database of run 16 with the partition's final netlist in every copy: 16 of 16 SRAMs, the planted fault in `u_bank4`'s odd SRAM flagged there alone; passes on run 14's final netlist with the partition's final netlist in every copy: 16 of 16 SRAMs, fault in `u_bank4`'s odd SRAM flagged there alone (`make bist-final`); the same on run 11's |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (run 20, `make signoff` from a clean checkout; 27 checks in the run of `0a9d2cd`) | SIGNOFF FAIL (run 20, `make signoff` from a clean checkout): 25 passed; failed: record (27,505 excepted endpoints against run 16's 27,502; the table now holds run 20's); open: routing, slack, clocks, electrical |
| flat timing across the hierarchy | setup and hold met | - | setup -24.7 ps at SS on 93 endpoints, TNS -796.2 ps (the read bus into `u_bank5`'s read lanes on 87; `u_bank0`'s read lanes into the result pipeline -10.4 on 5; the write bus gate's enable -15.8); hold at FF and shift mode pass (run 20) |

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

Open (each failing check is listed in `signoff/pending` with its figure
from run 20):
- The top's routing: 3 router violations, all M2 spacing to the notch's
  obstruction at x 259.19 um (`opnd_data[212]` twice, `net21569`), where
  port nets run along the notch's edge; the rows ending 1.08 um short of
  it (`4aade3c`) keep cells off that edge but not these wires.
- Setup, slew and port skew: the write bus gate's enable misses by 15.8 ps
  at SS; 33 pins are over 320 ps at SS (4 at TT and FF), for want of the
  slew buffers that the ECO stage leaves out; the fill pipeline's input
  registers are clocked up to 66.8 ps after the mean at SS against 44.4 ps
  (140 port registers over).
- The record check of run 20's sign-off failed on its excepted endpoints
  (27,505 against run 16's 27,502); the table now holds run
  20's figures, and no sign-off run has read it since.
- Flat timing across the hierarchy (run 20): setup -24.7 ps at SS on 93
  endpoints (the read bus into `u_bank5`'s read lanes on 87, `u_bank0`'s
  read lanes into the result pipeline -10.4 ps on 5, and the write bus
  gate's enable), the first two read met by sign-off through the
  partition's views; hold passes. The closing stage judges by the views, as
  sign-off does, and a fix by flat timing is not written. The check passes
  over `read_spef`'s warning on the tail copies' unconnected chain-end
  ports; the first bad input written for that rule (`misplaced_port`)
  raises no warning, since `read_spef` checks no connection entry against
  its net, so `make test-flat-timing` fails on it, a listed miss; the
  second (`foreign_port`) reaches the rule.
- The closing stage's margins are thin: setup +0.9 ps and hold +1.5 ps at
  sign-off. It keeps 3 ps of hold after its swaps and puts delay cells only
  at ends under 1 ps.
- The floorplan's IR estimate (R7) shares power by cell count and is
  superseded by sign-off's figure above; the R1 check's command and read bus
  paths at placement parasitics stay listed.
- The -135.4 ps of hold after the ECO stage's setup swaps, read by clean
  runs of `c434d47` on two other machines, is not reproduced here (run 20:
  -4.3 ps) and its cause is not found. The ECO stage times port paths
  against the SDC's reference register as chosen before its clock swaps,
  so its hold figures and delay cells can be off by a few ps (run 20: -4.3
  ps against -6.7 ps afresh); the closing stage and sign-off choose again.
- The hand-off views stand on run 13's top.
- No layout of this tree routes clean (run 20's closing route: 3, as run 19's). The ECO
  and closing stages list slew buffers and leave them out, since the nets
  that they split are routed again from end to end and the ECO route
  stalled on them (run 19: 1,101 violations with them, 165 without), so
  the pins that they were for stay over the limit: `u_bank1`'s scan links,
  the result pipeline's flops into the `res_data` port buffers by the
  notch, and `lane_data` from `u_bank7`, whose routed slews lie far above
  the placement estimate that the tree stage repairs by. The write bus
  gate's enable is the worst setup end (run 20 -15.8 ps at sign-off): its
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
