source flow/common/corners.tcl
source flow/tsu_bank/settings.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/tsu_bank/timing_report.tcl

suppress_message STA 1212
read_db $build_dir/cts.odb
apply_repair_dont_use
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The scan enable as in the tree stage: free for hold, its setup timed in
# the shift mode only.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ROUTING LAYERS
# Clock nets keep to M4 and above, as the tree was estimated on M5. M2 and M3
# lose most to the cell pins below them and to via blockage, so the router
# plans them with less capacity than the layers above.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20

# GLOBAL ROUTE
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set routed_hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]

# REPAIR ON GLOBAL ROUTES
# Legalizing the repaired cells and routing them again takes back part of the
# gain (+3.9 ps after repair read -9.4 ps after the new routes), so the
# repair is repeated once on the new routes; a third round left the
# incremental route congested (GRT-0116).
# The slew of a high-fanout select net read 7% over its global-route
# estimate once extracted (341 ps against the limit of 320 ps), so the
# design repair keeps 20% in hand.
set repair_rounds 0
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/grt_incremental_congestion.rpt
  global_connect
  estimate_parasitics -global_routing
  incr repair_rounds
  set round_wns [sta::worst_slack_cmd max]
  set round_hold_wns [sta::worst_slack_cmd min]
  puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round [expr {$round_wns * 1e12}] [expr {$round_hold_wns * 1e12}]]
  if {$round_wns >= 0 && $round_hold_wns >= 0} {
    break
  }
}

# ANTENNAS
# Only where the technology LEF gives antenna rules; the ASAP7 one has none.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas
  check_placement
}

write_db $build_dir/grt.odb

# REPORTS
set report [open $build_dir/grt.rpt w]
puts $report "sdc $::env(SDC), scan_en free for hold, its setup not timed here (timed in the shift mode)"
puts $report "before_repair_worst_setup_slack_ps $routed_wns"
puts $report "before_repair_worst_hold_slack_ps $routed_hold_wns"
puts $report "layers_with_antenna_rules $antenna_rules"
puts $report "repair_rounds $repair_rounds"
stage_report $report $block
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  >> $build_dir/grt_paths.rpt
