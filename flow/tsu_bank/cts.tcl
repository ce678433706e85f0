source flow/common/corners.tcl
source flow/tsu_bank/settings.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/tsu_bank/timing_report.tcl

suppress_message STA 1212
read_db $build_dir/placed.odb
apply_repair_dont_use
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_sdc $::env(SDC)

# CLOCK TREE
build_clock_tree $block
detailed_placement
set trim_buffers [trim_early_registers $block 15.0 2]
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The budgets now count from the mean register arrival. The scan enable is
# left free so that its paths to every scan flop and clock gate, and the
# shift paths along the chains, get their hold repair against the functional
# clock, which has the shift clock's edges for hold. Its setup is not timed
# here: the shift mode's SDC leaves it free and times it there against the
# shift clock, with 4 ns inside the partition.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# SCAN ENABLE TREE
# Placement timed the scan enable as a constant, so its net still reaches
# every scan flop and clock gate unbuffered.
repair_design
global_connect

set tree_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tree_hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]

# TIMING REPAIR
# Setup at the slow corner, hold at both. The hold margin covers the step
# from estimated to extracted parasitics and the flat timing at the top.
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/cts.odb

# REPORTS
set report [open $build_dir/cts.rpt w]
puts $report "sdc $::env(SDC), scan_en free for hold, its setup not timed here (timed in the shift mode)"
puts $report "clock_trim_buffers $trim_buffers"
puts $report "after_tree_worst_setup_slack_ps $tree_wns"
puts $report "after_tree_worst_hold_slack_ps $tree_hold_wns"
stage_report $report $block
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  >> $build_dir/cts_paths.rpt
