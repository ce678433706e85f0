# manizales-tsu

The tile transpose and shuffle unit of a server CPU core. It stores eight
tiles of 32 rows by 512 bits and moves them between an L1 fill bus, the vector
register file and itself, by rows or by transposed columns at 8, 16 and 32-bit
elements. The design is in ASAP7 at 1.125 GHz: one top level (`tsu`) with
eight hardened bank partitions (`tsu_bank`, two fakeram7_128x64 SRAMs each),
laid out as an L around the vector register file.

![Top level placed on the pass-through floorplan](runs/top_placed.png)

**Not signed off.** The first full pass showed that the top could not reach
the partitions' M6 area pins (review findings R1 and R11), so every bus now
passes through the partitions on edge pins, re-driven by a buffer in each
copy. On that design the partition is routed to GDS but its whole
`signoff run` does not pass yet (figures below), and the top is placed and
globally routed, not detail-routed. Every open item stands in
`signoff/pending`. The RTL freeze was reopened for the pass-through ports and
the read bus register in the left band; it is not yet declared again.

## Targets and results

Figures name their run; the runs are listed in [runs/index.rst](runs/index.rst).
Partition figures come from its whole sign-off run on the tree of commit
`8a4b5d0` (the partition rebuilt with the moved budgets; record
[runs/partition_feedthroughs.rst](runs/partition_feedthroughs.rst), which also
holds the first routed partition's run), top
figures from the flow's reports of the top on the tree of commit `f127d84`,
through global route (record
[runs/top_feedthrough_placement.rst](runs/top_feedthrough_placement.rst)),
and bench figures from the bench of commit `b1010c1`. Top rows marked "first
pass" come from the area-pin design of commit `e74283e`
([runs/top_route.rst](runs/top_route.rst)) and were not rerun.

| target | specification | partition (`tsu_bank`) | top (`tsu`) |
|---|---|---|---|
| setup at SS, 1.125 GHz (888.9 ps) | slack at least 0 | -36.5 ps at a read bus feedthrough (sign-off); TT +2.1, FF +16.4 | -527.7 ps on global routes against the rebuilt partition's views (flow, tree of `f127d84`); first pass -383.2 ps (sign-off) |
| hold at SS and FF | slack at least 0 | +8.1 ps SS, +6.8 ps FF (sign-off) | -27.5 ps FF on global routes (flow) |
| clock skew, clock-pin slew | 44 ps at port registers; 60 ps at TT | 41.7 ps skew, port registers 24.4 ps, clock slew 21.1 ps (sign-off, passes) | register arrivals 204 to 709 ps at SS after the tree (flow); not judged by sign-off |
| routing | no violation | 0 router violations, DRC and LVS pass (sign-off) | global route overflow 15,697 (74,804 first pass); every cut within 70% (R1 table) |
| static IR drop at 1.25 x full load | 3% together (partition 0.4%, top 2.0%) | 0.43% (sign-off, 21.8 mW) | first pass 4.39% (sign-off) |
| idle and half-rate standard-cell power | at most 15% and 40% of full load | first pass 9.7% and 39.0% at SS | first pass 7.9% and 33.4% at SS |
| flops behind clock gates | at least 95% | 98.1% (design checks) | 98.5% at synthesis |
| partition utilization | 47% | 48.5% routed (design checks, passes), 45.2% placed | - |
| channels between partitions | at most 12 um | - | 11.52 um between columns, 11.904 um between rows |
| SLVT share | at most 25% | 9.8% | 4.6% at placement |
| column read latency | at most 9 cycles | 8 (bench `workload`) | 8 |
| tile transpose, tile load at full rate | 32 cycles each | 32, 32 | 32, 32 |
| chains through the copies | every bus in its stated cycle at every copy | chain run: 11 of 11 settings pass on the RTL | same run |
| scan shift through every chain | every bit out as shifted in | 4 chains of 731 flops pass (final netlist) | not rerun |
| four-state simulation | no control output unknown after reset | partition netlist passes | not rerun |
| gate-level bench, final netlist | passes | 22 of 22 runs (sign-off) | not rerun |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: slack, ir; record (updated from this run) | not run on this floorplan |

## Closed and open

Closed:
- Buses through the partitions: chained ports and buffered feedthroughs in
  every copy, chain heads, tails and ties in the top, the read bus register
  in the left band (column read latency stays 8). The bench passes, mutants
  catch 28 of 30 (partition) and 29 of 30 (top) with 20 of 20 in control
  logic, and a separate chain run checks at every edge that each bus reaches
  every copy of its chain in the stated cycle; its test sees it fail on four
  kinds of damage.
- The partition's pin plan: every pin on an edge, each pass-through pin at
  its partner's coordinate on the opposite edge (1,532 pins, checked on the
  placed partition), placed by script from the chain table.
- The top's cut table (R1): every cut of every layer within 70%, and M7 over
  the copies 27.8% used, all of it supply (R11 closed).
- The partition's routing, DRC, LVS, equivalence, crossings, electrical,
  clocks, gate-level bench (22 of 22) and mutants pass in its sign-off run,
  and the project's own checks on its final netlist (scan shift, design
  checks with 48.5% utilization, four-state simulation) pass.

Open (each listed in `signoff/pending` with its figure):
- The partition's setup: the read bus into the slice's selects and the
  queue head through the pop port's select missed by 35.8 ps at SS in the
  first routed partition, and the rebuilt one misses by 36.5 ps. The budgets moved by 40 ps and the partition was
  rebuilt; its worst path is now a read bus feedthrough whose cell sits at
  the entry pin and drives the whole 88 um wire. An ECO stage on the routed
  database was tried four ways and is not in the flow (record
  `runs/partition_feedthroughs.rst`). The IR drop, 0.43% against 0.4%, is
  open with it.
- The top: placement is by wire length, because timing-driven placement
  stops in the placer's own repair (RSZ-2008), so its control paths and its
  clock tree spread (setup -528 ps on global routes, 506 ps of arrival
  spread, 13,543 hold buffers). Global route still overflows by 15,697, in the top band and at
  the spine's inner corner. The detailed route, the sign-off run and the
  project's flat timing, phase power and IR checks are not rerun on this
  floorplan.
- `make handoff` builds the partition's views; the top's need the routed top.

## Tools

The machine must have Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, ImageMagick (for the committed
pictures), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`, which judges every level (only `SIGNOFF PASS`
is signed off).

## Test command

    bash .ci/run

It runs `make ci`: the function checks and mutants of both levels, the chain
run, the partition through global placement with its checks, the floorplan
and scan check, the top's synthesis, and early sign-off of both levels.

## Building

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff run` on each, and then the project's own checks on the final
netlists. It takes about four hours on 15 cores. Its stages, each saved as a
database and rerun only when the content of its inputs changes:

| level | targets |
|---|---|
| partition | `synth-bank`, `floorplan-bank`, `pdn-bank`, `gpl-bank`, `place-bank`, `cts-bank`, `grt-bank`, `drt-bank`, `final-bank`, `gds-bank`, `views-bank`, `signoff-bank` |
| top | `synth-top`, `floorplan-top`, `pdn-top`, `place-top`, `cts-top`, `grt-top`, `drt-top`, `final-top`, `gds-top` |
| top floorplan checks | `r1-top`, `r7-top`, `r8-top` |
| hand-off views | `handoff-bank`, `handoff-top`, `handoff` |
| own checks | `chain-run`, `scan-shift-bank`, `scan-shift-top`, `four-state`, `four-state-netlist`, `design-checks-bank`, `design-checks-top`, `flat-timing`, `power-phases-bank`, `power-phases`, `sram-enables` |
| checks of the checks | `test-chain-run`, `test-check-floorplan`, `test-global-place-checks`, `test-design-checks`, `test-flat-timing`, `test-scan-shift-top`, `test-power-phases`, `test-sram-enables` |

Thread counts are fixed in the Makefile (partition 8, `NUM_THREADS`,
top 6, the top's detailed route 12), since the tools' results depend on them.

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
