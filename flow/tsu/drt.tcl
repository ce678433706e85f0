source flow/common/platform.tcl
source flow/tsu/inputs.tcl

set_thread_count $::env(NUM_THREADS)
read_db $build_dir/grt.odb

# DETAILED ROUTE
# The router follows the global router's guides in the database and stops
# after round 16 (DRT_ROUNDS = 16: -droute_end_iter names the last round to
# run, the initial pass being round 0). Run 10 ran it twice from the same
# global route at 10 threads, and both times the count fell to 199 by round
# 16, in about two hours; round 17, where the router changes its rip-up
# mode, rose to 739 both times (run 10's routed top, with DRT_ROUNDS = 17),
# and rounds 18 and 19 then took 25 to 45 minutes each on one or two
# threads for 351 and 221. Earlier, the guide-tile rounds after round 25
# took it from 20 to 46.5 GB. What remains goes to the ECO stage's own
# detailed-route rounds, which took run 10's 739 to 534.
set_routing_layers -signal M2-M7

# The global router's range reaches M8 with no capacity there. It can
# still lift a port's net to M8 inside the pin's own gcell, where an M7
# supply strap stands over an M7 pin; that guide goes, and the router
# reaches the pin on M6. A longer guide on M8 stops the stage.
set block [ord::get_db_block]
set dropped_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M8"} {
      continue
    }
    set box [$guide getBox]
    if {[$box dx] > [um 0.6] || [$box dy] > [um 0.6]} {
      error "net [$net getName] has a route guide on M8, above the top's signal layers"
    }
    odb::dbGuide_destroy $guide
    incr dropped_guides
  }
}
puts "one-gcell guides on M8 dropped: $dropped_guides"
set rounds [input DRT_ROUNDS 16]
detailed_route \
  {*}[expr {$rounds eq {} ? {} : [list -droute_end_iter $rounds]}] \
  -output_drc $build_dir/drt_violations.rpt \
  -output_guide_coverage $build_dir/drt_guide_coverage.csv \
  -verbose 1

write_db $build_dir/drt.odb
