Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS) in functional mode unless a column says otherwise. Flow figures come
from the stage reports under ``build/LEVEL/``, sign-off figures from
``signoff run``. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - first placement
     - tsu_bank
     - placement
     - -46.5
     - -2,706
     - -
     - -
     - -
     - 46.6%, 15,734 cells
     - ``partition_placement.rst``
   * - selects registered, depth 12
     - tsu_bank
     - placement
     - +5.1
     - 0
     - -
     - -
     - -
     - 45.6%, 14,993 cells
     - ``partition_placement.rst``
   * - scratch floorplan
     - tsu_bank
     - GDS, sign-off timing and decks
     - -20.4
     - -1,080
     - -38.1
     - 0
     - pass (stock classes only)
     - 53.6%, 18,749 cells
     - ``partition_route_first.rst``
   * - depth 14, hold budgets
     - tsu_bank
     - global route
     - -0.2
     - -0.7
     - +1.9 (FF +5.1)
     - 0
     - -
     - 52.0%
     - ``partition_route_first.rst``
   * - first whole sign-off
     - tsu_bank
     - GDS, whole sign-off run (25 pass, 3 fail)
     - +4.8 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - pass (stock classes only)
     - 6,821 um2 die, 13,743 cells
     - ``partition_signoff_first.rst``
   * - M5 pitch halved
     - tsu_bank
     - GDS, whole sign-off run (fails IR only)
     - +1.4 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - pass (stock classes only)
     - 6,821 um2 die, 2,671 um2 cells
     - ``partition_signoff_first.rst``
   * - M6 straps over the SRAMs
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +4.0 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - pass (stock classes only)
     - 6,821 um2 die, 17,505 cells, 51.7%
     - ``partition_ir.rst``
   * - rebuilt from a clean tree, bench with reset, fault and read-back checks
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +4.0 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - pass (stock classes only)
     - 6,821 um2 die, 17,505 cells, 51.7%
     - ``partition_ir.rst``
   * - first L floorplan
     - tsu
     - placement, global route (R1)
     - -1,990
     - -
     - -
     - all layers
     - -
     - spine 48.7%
     - ``floorplan/floorplan.rst``, ``floorplan/r1.rst``
   * - buffer trees, SLVT in repair
     - tsu
     - placement, global route (R1)
     - -5.4
     - -82.8
     - -
     - 506,040
     - -
     - 30,302 cells, spine 53.6%
     - ``floorplan/floorplan.rst``, ``floorplan/r1.rst``
   * - bus plan, legs in the middle channels
     - tsu
     - placement, global route (2 rounds)
     - -4.7
     - -10.4
     - -
     - 198,593
     - -
     - 31,363 cells
     - ``top_bus_plan.rst``
   * - bus plan, 24 um bands, sources and lanes
     - tsu
     - placement, clock tree
     - -1.4 placed, -147.4 after the tree
     - -418.4 after the tree
     - +9.8 (FF)
     - 75,306 (2 rounds)
     - -
     - 42,519 cells after the tree, 9,224 hold buffers
     - ``top_bus_plan.rst``
   * - gate leads at placement, clock repeaters before the balance
     - tsu
     - clock tree
     - -21.6
     - -113.7
     - +32.5 (FF +8.2)
     - -
     - -
     - 44,669 cells, 11,393 hold buffers
     - ``top_clock_tree.rst``
   * - clock nets without their spacing rule, 5 rip-up rounds
     - tsu
     - global route
     - -355.8
     - -15,483
     - +0.8 (FF -63.1)
     - 74,804
     - -
     - 71.0%
     - ``top_route.rst``
   * - initial pass and one repair round
     - tsu
     - detailed route, database not written (script rewritten during the run)
     - -
     - -
     - -
     - -
     - 240,130 (router)
     - -
     - ``top_route.rst``
   * - initial pass, fill, stream
     - tsu
     - GDS, whole sign-off run (SIGNOFF FAIL: ir, levels; 8 open)
     - -383.2 (sign-off)
     - -63,040
     - -12.9 SS, -28.8 TT (sign-off)
     - 74,804
     - 106,525 (router, sign-off); 19,566 DRC; 1,294 shorts
     - 81,122 um2 L, 44,669 cells
     - ``top_route.rst``
   * - bench
     - tsu
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_clock_race.rst``
   * - feedthroughs, first placement
     - tsu_bank
     - placement
     - -159.4
     - -154,365
     - -
     - -
     - -
     - 44.2%, 20,183 cells
     - ``partition_feedthroughs.rst``
   * - series buffers removed
     - tsu_bank
     - placement
     - -118.2
     - -99,847
     - -
     - -
     - -
     - 41.2%, 17,130 cells
     - ``partition_feedthroughs.rst``
   * - read bus register in the left band, 88.704 x 81.024 um
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF FAIL: slack, ir, record)
     - -35.8 (sign-off)
     - -
     - +4.3 FF (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 49.1%, 18,464 cells
     - ``partition_feedthroughs.rst``
   * - budgets moved by 40 ps, rebuilt
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF FAIL: slack, ir, record)
     - -36.5 (sign-off)
     - -
     - +6.8 FF (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 48.5%, 18,471 cells
     - ``partition_feedthroughs.rst``
   * - rebuilt with feedthrough margins and the ECO stage (``64fd93d``)
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF FAIL: routing, drc, lvs, electrical, record; open: slack, ir)
     - -5.6 (sign-off)
     - -
     - +4.2 FF (sign-off)
     - 0
     - 0 (router); 10,763 routing and 9,522 DRC markers from patches dropped by the ECO stage
     - 50.5%, 19,221 cells
     - ``partition_feedthroughs.rst``
   * - ECO in two sessions, slew margin, clock-side swaps, M5 edge strap
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF FAIL: slack row to remove; open: ir)
     - +3.3 (sign-off)
     - 0
     - +2.7 FF (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 49.7%, 18,518 cells
     - ``partition_feedthroughs.rst``
   * - rows beside the SRAM halos kept free
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF FAIL: slack)
     - -8.2 (sign-off)
     - -8.2
     - +3.1 FF (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 49.4%, 18,337 cells
     - ``partition_feedthroughs.rst``
   * - input buffer moved to its pin by the ECO stage (``58befff``)
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +3.8 (sign-off)
     - 0
     - +3.1 FF (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 49.4%, 18,337 cells
     - ``partition_feedthroughs.rst``
   * - ECO on the routed partition, four attempts
     - tsu_bank
     - stopped in repair or detailed route
     - -
     - -
     - -
     - -
     - 275,391 (router, 30% of the first pass, stopped)
     - -
     - ``partition_feedthroughs.rst``
   * - pass-through floorplan, placement by wire length
     - tsu
     - placement (placed partition views)
     - -316.5
     - -2,398
     - -
     - -
     - -
     - 95,690 um2 L
     - ``top_feedthrough_placement.rst``
   * - register port and BIST held in the left band
     - tsu
     - placement (placed partition views)
     - -454.9
     - -141,749
     - -
     - -
     - -
     - -
     - ``top_feedthrough_placement.rst``
   * - pass-through floorplan, routed partition views
     - tsu
     - global route, R1 table
     - -362.4
     - -147,572
     - -43.2 FF
     - 15,769
     - -
     - 45,926 cells, 13,785 hold buffers
     - ``top_feedthrough_placement.rst``
   * - same, views read back from SPEF
     - tsu
     - global route
     - -527.7
     - -243,249
     - -27.5 FF
     - 15,697
     - -
     - 13,543 hold buffers
     - ``top_feedthrough_placement.rst``
   * - feedthrough cells on their lines, input buffers sized (``90f521d``)
     - tsu_bank
     - global route
     - -3.5
     - -8.2
     - +1.3 FF
     - 0
     - -
     - -
     - ``partition_feedthroughs.rst``
   * - leaf trim after the tree (``6d9e90f``)
     - tsu_bank
     - GDS, whole sign-off run (slack, IR open)
     - -11.2 (sign-off)
     - -27.7
     - +4.2 FF (sign-off)
     - 0
     - pass (stock classes only)
     - 2,713 um2 cells, 18,351 placed
     - ``partition_feedthroughs.rst``
   * - threshold-swap ECO on a copy of that database
     - tsu_bank
     - ECO (flow's extraction)
     - +0.2
     - 0
     - +4.2 FF
     - -
     - -
     - 69 cells to SLVT
     - ``partition_feedthroughs.rst``
   * - timing driven, two-trunk tree (``6d9e90f``)
     - tsu
     - global route (not repaired)
     - -242.2 (after the tree)
     - -6,739 (after the tree)
     - -
     - 4,187
     - -
     - 12,425 hold buffers
     - ``top_feedthrough_placement.rst``
   * - fill bus in bit order, band M7 every 5.4 um
     - tsu
     - global route (not repaired)
     - -368.4
     - -99,543
     - -24.3 FF
     - 7,724
     - -
     - 13,418 hold buffers
     - ``top_feedthrough_placement.rst``
   * - band M7 every 10.8 um again
     - tsu
     - global route (not repaired)
     - -382.7
     - -104,598
     - -36.4 SS, -18.5 FF
     - 2,845
     - -
     - 48,488 cells, 13,418 hold buffers
     - ``top_feedthrough_placement.rst``
   * - registered free places, five-entry result FIFO
     - tsu
     - global route (not repaired)
     - -326.1
     - -40,607
     - -34.7 SS, -72.2 FF
     - 2,533
     - -
     - 49,335 cells, 14,272 hold buffers
     - ``top_feedthrough_placement.rst``
   * - tree builder's gate clones on the trunk
     - tsu
     - global route (not repaired)
     - -204.3
     - -37,969
     - -26.4 SS, -41.8 FF
     - 2,320
     - -
     - 49,091 cells, 14,040 hold buffers
     - ``top_feedthrough_placement.rst``
   * - chain-end ties outside their pins' edges
     - tsu
     - global route (not repaired)
     - -191.0
     - -34,289
     - -26.6 SS, -48.6 FF
     - 2,280
     - -
     - 14,040 hold buffers
     - ``top_feedthrough_placement.rst``
   * - the same on the partition's views with halo rows free
     - tsu
     - global route (not repaired)
     - -184.7
     - -24,754
     - -22.9 SS, -34.1 FF
     - 2,315
     - -
     - 48,053 cells, 13,043 hold buffers
     - ``top_feedthrough_placement.rst``
   * - top run 1: partition of ``58befff``, rows in the tie strip, scan walk dealt flop by flop
     - tsu
     - global route (not repaired)
     - -144.9
     - -70,920
     - -10.0 SS
     - 3,429
     - -
     - 13,566 hold buffers
     - ``top_closure.rst``
   * - top run 2: M8 in the global router's range with no capacity, scan runs of 32
     - tsu
     - global route (not repaired)
     - -166.7
     - -92,319
     - +7.2 SS, -25.4 FF
     - 4,047
     - -
     - 48,859 cells, 14,099 hold buffers
     - ``top_closure.rst``
   * - top run 3: chain ends found behind the placer's buffers, scan regrouped by leaf, input registers early
     - tsu
     - global route (not repaired)
     - -155.6
     - -81,305
     - +16.2 SS, -16.7 FF
     - 2,003
     - -
     - 10,658 hold buffers
     - ``top_closure.rst``
   * - top run 4: delay cells for hold, buffers on nets across partitions
     - tsu
     - global route (not repaired)
     - -144.4
     - -30,241
     - +13.5 SS, -13.1 FF
     - 1,685
     - -
     - 40,233 cells, 5,504 hold buffers
     - ``top_closure.rst``
   * - top run 5: top band 40 um
     - tsu
     - global route (not repaired)
     - -147.5
     - -44,982
     - +7.6 SS, -33.8 FF
     - 1,263
     - -
     - 40,287 cells, 5,438 hold cells
     - ``top_closure.rst``
   * - top run 6: buffers for every load across a partition, 10 rip-up rounds
     - tsu
     - global route (not repaired)
     - -187.2
     - -34,600
     - -1.9 SS, -23.5 FF
     - 1,017 (25 placed)
     - -
     - 40,288 cells
     - ``top_closure.rst``
   * - top run 7: top band 36.3 um
     - tsu
     - global route (not repaired)
     - -198.8
     - -41,217
     - +3.3 SS, -31.5 FF
     - 1,047 (52 placed)
     - -
     - 40,221 cells, 5,391 hold cells
     - ``top_closure.rst``
   * - top run 7 with repair on global routes
     - tsu
     - global route, repair stopped (GRT-0232)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_closure.rst``
   * - top run 7, detailed route (10 threads), ended by the kernel for memory
     - tsu
     - detailed route, round 25 (no database)
     - -
     - -
     - -
     - -
     - 60 router violations (23,542 after the initial pass)
     - -
     - ``top_closure.rst``
   * - top run 8: run 7 again from its global route, detailed route stopped after round 25 (``10f866b``)
     - tsu
     - detailed route, 25 rounds (2 h 22 min, 27.5 GB)
     - -
     - -
     - -
     - 1,047 (52 placed)
     - 63 router violations (23,542 after the initial pass)
     - -
     - ``top_closure.rst``
   * - top run 8, routing ECO: the router again on the routed database, 10 threads (``e628734``, withdrawn)
     - tsu
     - ECO, ended by the kernel for memory (39.3 GB) in its fourth round
     - -
     - -
     - -
     - -
     - 61 after three rounds
     - -
     - ``top_closure.rst``
   * - top run 8, whole sign-off run (SIGNOFF FAIL)
     - tsu
     - sign-off
     - -199.6 (SS)
     - -68,640
     - -2.4 TT, -19.2 FF
     - -
     - 79 shorts, 132 DRC markers, 3 LVS short groups; IR VDD 2.445%
     - 40,221 cells, 17.9% of the top's rows
     - ``top_closure.rst``
   * - top run 8, own checks: scan shift, design checks, phase power, hand-off views
     - tsu
     - routed top
     - -
     - -
     - -
     - -
     - -
     - scan shift pass; design checks pass; idle 10.4%, half-rate 36.3% of 84.5 mW; 11 views
     - ``top_closure.rst``
   * - top run 8, flat timing, first run
     - tsu
     - routed top
     - -
     - -
     - -
     - -
     - -
     - failed at reading the partition's SPEF (unconnected chain-end ports)
     - ``top_closure.rst``
   * - top run 8, flat timing, chain-end ports passed over
     - tsu with tsu_bank
     - routed top
     - -200.0 (SS)
     - -
     - +5.7 SS, -19.2 FF
     - -
     - -
     - shift SS passes
     - ``top_closure.rst``
   * - top run 7 placement, result pipeline cluster, whole cone (trial 1, 4 threads)
     - tsu
     - placement
     - -598.6
     - -70,543
     - -
     - -
     - -
     - -
     - ``top_closure.rst``
   * - top run 7 placement, result pipeline cluster, cone cut to its own cells (trial 2, 4 threads)
     - tsu
     - placement
     - -203.2
     - -978
     - -
     - -
     - -
     - -
     - ``top_closure.rst``
   * - trial 2 with the sequencer at the spine's inner corner (trial 3, 4 threads)
     - tsu
     - placement
     - -314.0
     - -101,251
     - -
     - -
     - -
     - -
     - ``top_closure.rst``
   * - trial 2 taken to global route (trial 4, 4 threads)
     - tsu
     - global route (not repaired)
     - -1,112.0
     - -265,024
     - -24.6 SS, -33.8 FF
     - 415,922 (104,964 placed)
     - -
     - 41,607 cells, 4,336 hold cells
     - ``top_closure.rst``
   * - result pipeline data registers as bit slices (trial 5, 4 threads)
     - tsu
     - global route (not repaired)
     - -402.8
     - -137,594
     - -18.4 SS, -30.9 FF
     - 59,194 (43,673 placed)
     - -
     - -
     - ``top_closure.rst``
   * - phase power and SRAM enables, targets as written before the make file fix (``95f9796``)
     - tsu_bank in the top's RTL
     - RTL reference run, failed (no model of the kit's buffer in the RTL)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_phases.rst``
   * - phase power and SRAM enables, targets as written after the make file fix, final netlist of ``58befff`` (``95f9796``)
     - tsu_bank in the top's RTL
     - gate-level workload; idle 10.3%, half-rate 37.3% of 61.5 mW at SS (TT 6.2%, 34.7% of 73.0 mW); SRAM enables pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_phases.rst``
   * - memory BIST, the top's synthesized netlist with the final netlist of ``58befff`` (``95f9796``)
     - tsu with tsu_bank
     - gate-level BIST runs, clean and one planted fault (BIST FINAL PASS)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bist_final.rst``
   * - top run 7 tree, global route with critical-net preference (4 threads, trial)
     - tsu
     - global route
     - -198.8 (SS)
     - -41,217
     - -31.5 FF
     - 1,047
     - -
     - -
     - ``top_closure.rst``
   * - top run 7 tree, resistance-aware global route (4 threads, trial)
     - tsu
     - global route
     - -134.5 (SS)
     - -22,255
     - -4.4 FF
     - 1,044
     - -
     - -
     - ``top_closure.rst``
   * - top run 7 tree, resistance-aware route then repair and incremental route (6 threads, trial, not adopted)
     - tsu
     - global route
     - -199.1 (SS)
     - -5,446
     - -7.2 FF
     - 7
     - -
     - -
     - ``top_closure.rst``
   * - top run 9, clock tree stage before the gate split (``cf2db97``), stopped
     - tsu
     - clock tree: builder's clones without trees, -2,648 ps in repair
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_closure.rst``
   * - top run 9: pins clear of the grid, three-cut stacks, left band strap, gate split, resistance-aware route (``eec6235``)
     - tsu
     - global route
     - -34.7 (SS); -0.1 placement, -27.1 after the tree
     - -5,530
     - -7.1 FF
     - 0 (report before the extra rounds 1,729)
     - -
     - 4,912 hold cells
     - ``top_closure.rst``
   * - top run 9 tree, 30 rip-up rounds / without resistance / M4 to M7 at 0.30 (trials)
     - tsu
     - global route
     - -34.7 / -225.3 / -156.0 (SS)
     - -5,530 / -22,610 / -31,616
     - -7.1 / -21.8 / -14.0 FF
     - 0 / 0 / 2,632
     - -
     - -
     - ``top_closure.rst``
   * - top run 9, detailed route (10 threads), stopped for session time
     - tsu
     - detailed route, round 12 (no database)
     - -
     - -
     - -
     - -
     - 598 router violations (24,461 after the initial pass)
     - -
     - ``top_closure.rst``
   * - ECO stage on run 8's routed database (4 threads, trial)
     - tsu
     - ECO: SLVT swaps with hold guard
     - -106.7 (SS), from -199.6
     - -4,611
     - -19.2 FF, unchanged
     - -
     - -
     - SLVT 7.4% of the top's cells
     - ``top_closure.rst``
   * - whole-unit phase power and SRAM enables on run 8's routed top (``6f074bd``)
     - tsu with tsu_bank
     - gate-level workload
     - -
     - -
     - -
     - -
     - -
     - idle 10.4%, half-rate 36.3% of 84.5 mW; SRAM enables pass (16 SRAMs)
     - ``power_phases.rst``
   * - top run 9 placement, R1 check (``make r1-top``, 10 rip-up rounds)
     - tsu
     - global route of the check
     - -37.9 (command path), -22.1 (read bus)
     - -
     - -
     - -
     - -
     - every cut within 70% (worst 44.2%); verdict FAIL
     - ``top_closure.rst``
   * - top run 10 trials A (every cell padded) and C2 (top band padded, routability-driven placement)
     - tsu
     - global route
     - -123.0 / -195.6
     - -22,868 / -22,523
     - -51.8 / -16.7 FF
     - 1,120 / 1,032
     - -
     - top band peak bin 74.8% / 71.4%
     - ``top_closure.rst``
   * - top run 10 trial C1 (top band padded), 10 rip-up rounds
     - tsu
     - global route
     - -85.2
     - -29,932
     - -14.5 FF
     - 982 (975 on M6)
     - -
     - top band peak bin 74.4%
     - ``top_closure.rst``
   * - top run 10: top band padded by three sites, 30 rip-up rounds (``b6efd5f``)
     - tsu
     - global route
     - -37.3
     - -5,516
     - -7.8 FF
     - 0
     - -
     - top band peak bin 74.4% (run 9: 102%); 4,753 hold cells
     - ``top_closure.rst``
   * - top run 10, detailed route (10 threads), stopped for session time
     - tsu
     - detailed route, round 20 (no database)
     - -
     - -
     - -
     - -
     - 221 router violations after round 19 (199 after round 16; 23,289 after the initial pass)
     - -
     - ``top_closure.rst``
   * - top run 10, detailed route to round 17 (``d915e69``, 10 threads)
     - tsu
     - detailed route
     - -
     - -
     - -
     - -
     - 739 router violations after round 17 (199 after round 16)
     - -
     - ``top_closure.rst``
   * - top run 10, ECO stage (swaps, 250 hold delay cells, four router rounds)
     - tsu
     - ECO, estimated wires for the delay cells
     - -32.5 (-117.7 before)
     - -
     - -0.9 (-8.3 before)
     - -
     - 534 router violations
     - SLVT 6.3% of the top's cells
     - ``top_closure.rst``
   * - top run 10, whole sign-off run
     - tsu
     - sign-off, SIGNOFF FAIL (22 passed)
     - -32.5 (35 endpoints)
     - -308
     - +0.8 FF
     - 0
     - 539 router violations, 94 DRC markers, 13 LVS shorts
     - IR 1.661% VDD, 1.688% VSS; clock slew 51.8 ps; slew over on 21 pins
     - ``top_closure.rst``
   * - top run 10, flat timing
     - tsu with the partition's netlist
     - flat timing, FAIL
     - -88.1 (199 endpoints)
     - -
     - -1.1 FF (1 endpoint)
     - -
     - -
     - shift mode at SS passes
     - ``top_closure.rst``
   * - top run 10, second detailed route on the final database (trial, 8 threads)
     - tsu
     - detailed route, stopped in round 6 by DRT-1231 (no database)
     - -
     - -
     - -
     - -
     - 381 router violations after round 5 (534 after rounds 0 to 2)
     - -
     - ``top_closure.rst``
   * - top run 11, ECO dry run on run 10's filled database (no route, four threads)
     - tsu
     - ECO without its route
     - -26.2 (-32.5 after the data swaps)
     - -
     - -8.3 before the delay cells
     - -
     - -
     - 11 clock cells advanced, 19 slew buffers, 249 delay cells, all legal
     - ``top_closure.rst``
   * - top run 11, detailed route to round 16 (``d0f5289``, 10 threads)
     - tsu
     - detailed route
     - -
     - -
     - -
     - -
     - 199 router violations after round 16
     - -
     - ``top_closure.rst``
   * - top run 11, ECO stage (``3903616``: gate advance, 19 slew buffers, 228 delay cells, rounds 0 to 8)
     - tsu
     - ECO, estimated wires for the new cells
     - -26.2 (-119.6 before)
     - -
     - -0.8 (-8.2 before)
     - -
     - 185 router violations
     - SLVT 6.3% of the top's cells
     - ``top_closure.rst``
   * - top run 11, whole sign-off run
     - tsu
     - sign-off, SIGNOFF OPEN (24 passed)
     - -26.3 (1 endpoint)
     - -26
     - +0.2 FF
     - 0
     - 188 router violations, 33 DRC markers, 6 LVS shorts
     - IR 1.664% VDD, 1.688% VSS; port skew 40.0 ps; clock slew 51.7 ps; slew over on 3 pins
     - ``top_closure.rst``
   * - top run 11, flat timing
     - tsu with the partition's netlist
     - flat timing, FAIL
     - -43.2 (74 endpoints)
     - -807
     - +2.9 FF
     - -
     - -
     - shift mode passes
     - ``top_closure.rst``
   * - top run 11, memory BIST on the final netlists
     - tsu with the partition's netlist
     - gate-level March test, PASS
     - -
     - -
     - -
     - -
     - -
     - 16 of 16 SRAMs; planted fault flagged in u_bank4 odd alone
     - ``bist_final.rst``
   * - top trials A (vertical spine padded, views retimed), B (spine padded), C (views retimed), from run 10's grid (4 threads)
     - tsu
     - global route
     - -28.2 / -35.0 / -28.2
     - -1,397 / -3,927 / -1,644
     - +3.4 / +3.4 / -3.9 FF
     - 0 / 0 / 0
     - -
     - spine peak bin 86.4% / 85.7% / 94.0% (run 10: 94.9%)
     - ``top_closure.rst``
   * - top run 12: views retimed, vertical spine padded (``e11ce25``)
     - tsu
     - global route
     - -28.2
     - -1,397
     - +3.4 FF
     - 0
     - -
     - spine peak bin 86.4%; 4,740 hold cells
     - ``top_closure.rst``
   * - top run 12, detailed route (10 threads)
     - tsu
     - detailed route, stopped by the session's end
     - -
     - -
     - -
     - -
     - 266 router violations after round 13; no database
     - -
     - ``top_closure.rst``
   * - top run 13 first attempt: corner keep-out as a placement blockage alone
     - tsu
     - placement, stopped (DPL-0033: the rows' end caps inside the blockage)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_closure.rst``
   * - top run 13: edge pins clear of the strap columns, spine corner kept free (``cde27ad``)
     - tsu
     - global route
     - -70.8
     - -5,225
     - +3.2 FF
     - 0
     - -
     - 161 pins moved; 5,056 hold cells; clock slew 79.3 ps at SS
     - ``top_closure.rst``
   * - top run 13 tree stage trial: second setup and hold repair (4 threads)
     - tsu
     - global route
     - -61.9
     - -
     - +3.9 FF
     - 0
     - -
     - -16.3 ps in the session before the last legalization
     - ``top_closure.rst``
   * - top run 13, detailed route to round 16 (10 threads)
     - tsu
     - detailed route
     - -
     - -
     - -
     - -
     - 48 router violations after round 16
     - -
     - ``top_closure.rst``
   * - top run 13, ECO stage (gate advance, gate enable swap, 36 slew buffers, 269 delay cells, two DRT-1231 reruns)
     - tsu
     - ECO, estimated wires for the new cells
     - -23.0 (-119.5 before)
     - -
     - -2.2 (-9.7 before)
     - -
     - 2,642 router violations by the ECO stage's router (sign-off: 40)
     - SLVT 6.5% of the top's cells
     - ``top_closure.rst``
   * - top run 13, whole sign-off run
     - tsu
     - sign-off, SIGNOFF OPEN (24 passed)
     - -24.2 (2 endpoints)
     - -29
     - +1.1 FF
     - 0
     - 40 router violations, 4 DRC markers, 3 LVS shorts
     - IR 1.798% VDD, 1.496% VSS; port skew 43.9 ps; clock slew 48.8 ps; slew over on 4 pins
     - ``top_closure.rst``
   * - top run 13, flat timing
     - tsu with the partition's netlist
     - flat timing, FAIL
     - -24.2 (25 endpoints)
     - -192
     - passes FF
     - -
     - -
     - shift mode passes
     - ``top_closure.rst``
   * - top run 14: ECO stage of ``f21f136`` on run 13's main route (mid-route slew buffers, M7 strips added, 33 violation nets rerouted, route to round 16; six threads)
     - tsu
     - ECO, estimated wires for the new cells
     - -23.0 (-119.5 before)
     - -
     - -2.2 (-9.7 before)
     - -
     - 5,452 router violations by the ECO stage's router, not converging after round 2
     - 65 slew buffers, 269 delay cells
     - ``top_closure.rst``
   * - top run 14, whole sign-off run with run 13's pending rows
     - tsu
     - sign-off, SIGNOFF FAIL (24 passed): the DRC row no longer failed
     - -20.6 (2 endpoints); output -6.0
     - -
     - +3.1 FF
     - 0
     - 20 router violations, DRC passes on 205 windows, 2 LVS shorts
     - slew over on 6 pins (612 ps); port skew 43.9 ps; IR 1.800% VDD
     - ``top_closure.rst``
   * - top run 14, whole sign-off run again with run 14's pending rows
     - tsu
     - sign-off, SIGNOFF OPEN (25 passed)
     - -20.6 (2 endpoints); output -6.0
     - -
     - +3.1 FF
     - 0
     - 20 router violations, DRC passes on 205 windows, 2 LVS shorts
     - slew over on 6 pins (612 ps); port skew 43.9 ps; IR 1.800% VDD
     - ``top_closure.rst``
   * - top run 14, flat timing
     - tsu with the partition's netlist
     - flat timing, FAIL
     - -20.6 (25 endpoints)
     - -211
     - passes FF
     - -
     - -
     - shift mode passes
     - ``top_closure.rst``
   * - top run 15 tree stage: repairs legalized one by one, last setup pass by threshold swaps (six threads)
     - tsu
     - clock tree
     - -32.8 (run 13: -66.5)
     - -77.5
     - +5.2 FF
     - -
     - -
     - 2,555 hold cells inserted; clock slew 74.6 ps
     - ``top_closure.rst``
   * - top run 15, global route with M7 strips inside the copies' side edges (six threads)
     - tsu
     - global route
     - -22.7 (run 13: -70.8)
     - -778
     - +14.8 SS, +4.5 FF
     - 0
     - -
     - clock slew 79.3 ps
     - ``top_closure.rst``
   * - partition built again from an empty folder (``da7734b``, eight threads), ``scan_en`` free in shift mode
     - tsu_bank
     - GDS, whole sign-off run (first: FAIL on ``scan_en_thru`` in shift mode; third: SIGNOFF PASS)
     - +3.2 (sign-off; shift mode +90.8)
     - 0
     - +3.1 FF (sign-off)
     - 0
     - pass (stock classes only)
     - 7,187 um2 die, 18,379 cells, 49.5%
     - ``counter_write.rst``
   * - top run 16 tree stage, RTL of ``a800661``, first try (flow of ``da7734b`` before ``bd25f05``)
     - tsu
     - global route
     - -26.3 (tree -80.2)
     - -568
     - -2.4 SS, +4.3 FF
     - 0
     - -
     - clock slew 250.9 ps at a cloned gate's register
     - ``counter_write.rst``
   * - top run 16, cloned gates split (``bd25f05``)
     - tsu
     - global route
     - -27.7 (tree -76.1)
     - -563
     - +11.5 SS, +4.1 FF
     - 0
     - -
     - clock slew 110.2 ps at wire15436/A (tree: 76.0 ps)
     - ``counter_write.rst``
   * - top run 16, detailed route and ECO stage (14 threads)
     - tsu
     - GDS (ECO stage's report)
     - -17.9 (before the ECO stage -100.6)
     - -
     - -2.5 (estimated)
     - 0
     - 43 router violations after the main route, 7 after the ECO route
     - 93 pins over the flow's 300 ps slew guard
     - ``counter_write.rst``
   * - top run 16, whole sign-off run with the shift SDC of ``af1c6fd``
     - tsu
     - sign-off (SIGNOFF FAIL, 24 passed)
     - -17.8 (SS, 47 endpoints)
     - -
     - -2.6 FF
     - 0
     - 7 router violations, 1 LVS short; clock-pin slew 62.5 ps at TT
     - slew over 320 ps on 4 pins
     - ``counter_write.rst``
   * - top run 16, closing stage (``closed.odb``) and whole sign-off run
     - tsu
     - sign-off (SIGNOFF FAIL, 25 passed: slack, electrical and lvs on stale pending rows)
     - +0.9 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 4 router violations; DRC and LVS pass
     - 70 swaps, 5 delay cells, 1 clock buffer, 3 cells moved
     - ``counter_write.rst``
   * - partition built again from an empty folder (eight threads), on the tree of ``4aade3c``
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF PASS, 27 checks; figures at ``0a9d2cd``)
     - +3.8 (sign-off; shift mode +79.6)
     - 0
     - +3.1 FF (sign-off)
     - 0
     - pass (stock classes only)
     - 7,187 um2 die, 49.4%
     - ``counter_write.rst``
   * - top run 17: rows 1.08 um short of the notch (``4aade3c``), global route (six threads)
     - tsu
     - global route
     - -20.2 (tree -51.7)
     - -934
     - +2.7 SS, -0.2 FF
     - 0
     - -
     - 5,419 hold buffers; clock slew 59.9 ps (tree)
     - ``counter_write.rst``
   * - top run 17, detailed route and ECO stage (14 threads)
     - tsu
     - routed (ECO stage's report)
     - -45.8 (before the ECO stage -98.1)
     - -
     - +0.5 (estimated)
     - 0
     - 41 router violations after the main route, 1,678 after the ECO route
     - 53 pins over the flow's 300 ps slew guard
     - ``counter_write.rst``
   * - top run 18: the ECO stage of ``9908e1a`` again on run 17's main route (14 threads)
     - tsu
     - routed (ECO stage's report)
     - -29.7 (write bus gate enable -16.3; run 17 -45.8)
     - -
     - +0.5 (estimated)
     - 0
     - 1,566 router violations after the ECO route (864 in the bottom band)
     - 27 trim cells and 2 clock gates to faster twins; 46 slew buffers, 153 delay cells
     - ``counter_write.rst``
   * - top run 18, closing stage of ``9908e1a`` (14 threads), stopped in its route
     - tsu
     - closing stage, route round 0
     - -11.3 (timing trial, estimated)
     - -
     - -20.4 before its 12 delay cells (trial)
     - 0
     - 95,902 router violations after round 0 (one DRT-1231 rerun); no closed database
     - 6 trim cells of a group with a port register to SLVT, 107 setup swaps
     - ``counter_write.rst``
   * - trial: run 18's ECO stage (``05b1b2c``) with no new cell in the bottom band (14 threads)
     - tsu
     - routed (ECO stage's report)
     - -29.7
     - -
     - -11.6 (the left-out delay cells' misses)
     - 0
     - 714 router violations after the ECO route (172 in the bottom band)
     - 155 new cells left out; database not used
     - ``counter_write.rst``
   * - top run 19: tree stage with slew margin and port hold margin (``f44c872``), main route (14 threads)
     - tsu
     - routed (main route)
     - -29.1 (global route)
     - -
     - +0.9 at FF (global route)
     - 0
     - 52 router violations after round 16
     - 5,585 hold buffers; 591 design repair buffers
     - ``counter_write.rst``
   * - top run 19, ECO stage of ``c5fe333`` (52 slew buffers)
     - tsu
     - routed (ECO stage's report)
     - -35.0
     - -
     - +3.0 (estimated)
     - 0
     - 1,101 router violations after the ECO route; database replaced
     - 1,687 cells to SLVT; 52 slew buffers, 8 delay cells
     - ``counter_write.rst``
   * - top run 19, ECO stage of ``9f31bef`` (no slew buffer)
     - tsu
     - routed (ECO stage's report)
     - -35.0
     - -
     - +3.0 (estimated)
     - 0
     - 165 router violations after the ECO route
     - 8 delay cells; 52 slew buffers listed, left out; 72 pins over 300 ps
     - ``counter_write.rst``
   * - top run 19, closing stage of ``9f31bef``
     - tsu
     - closed
     - -16.2 (estimated; the write bus gate's enable)
     - -
     - +1.6 (estimated)
     - 0
     - 3 router violations (M2 at the notch's edge)
     - 36 swaps, 1 delay cell; 33 pins over the slew limit (estimated)
     - ``counter_write.rst``
   * - run 20: ``make -j3 signoff`` from a clean checkout (``c434d47``, partition at eight threads)
     - tsu_bank
     - GDS, whole sign-off run (SIGNOFF PASS, 28 checks)
     - +3.8 (sign-off; every figure as at ``0a9d2cd``)
     - 0
     - +3.1 FF (sign-off)
     - 0
     - pass
     - 7,187 um2 die, 49.4%
     - ``counter_write.rst``
   * - run 20, top to global route (the same run)
     - tsu
     - global route
     - -29.1 (tree -51.3; both as run 19)
     - -
     - +0.9 at FF (global route)
     - 0
     - -
     - 5,585 hold buffers
     - ``counter_write.rst``
   * - run 20, main route and the ECO stage's timing part (the same run)
     - tsu
     - routed (main route); ECO stage's log before its route
     - -92.7 before the ECO stage's swaps, -37.2 after its data swaps
     - -
     - -4.3 before and after the ECO stage's swaps
     - 0
     - 52 router violations after round 16 (as run 19)
     - ECO route not ended
     - ``counter_write.rst``
   * - run 20, ECO and closing stages and the top's whole sign-off run (the same run)
     - tsu
     - closed, GDS, whole sign-off run (SIGNOFF FAIL, 25 passed)
     - -15.8 (sign-off; the write bus gate's enable)
     - -15.8
     - +1.6 FF (sign-off)
     - 0
     - 3 router violations (M2 at the notch's edge); DRC and LVS pass
     - 62.98% utilisation (sign-off's figure); 7.2% SLVT
     - ``counter_write.rst``

The checks that the flow makes on its own databases are shown failing in
``global_place_checks.rst``, and the scan shift and four-state simulations in
``own_checks.rst``. The partitions' phase power and SRAM enables are in
``power_phases.rst``, and the memory BIST on netlists in ``bist_final.rst``.
