source flow/tsu/corners.tcl
source flow/tsu/geometry.tcl
source flow/tsu/clock_balance.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/tsu_bank/timing_report.tcl

suppress_message STA 1212
read_db $build_dir/place.odb
read_bank_corners
set geometry [floorplan_geometry]
apply_repair_dont_use
set block [ord::get_db_block]
set_top_layer_rc
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc $sdc_file

# CLOCK TREE
# Estimated on M5 wire, as in the partition. The builder puts the partition
# clock pins on a macro tree together with the clock gates, which then clock
# well ahead of the registers behind them. The partition pins therefore leave
# the clock net while the tree is built, and get a short tree of their own
# from the port afterwards.
set_wire_rc -clock -layer M5
set clock_net [[$block findBTerm clk] getNet]
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend bank_clock_pins [list $pin [$inst getName] [[$inst getBBox] yMin]]
    $pin disconnect
  }
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# PARTITION CLOCK TREE
# The clock pin sits at the middle of each copy's left edge. One buffer for
# each column of copies, in the band or channel that their left edges face,
# halfway up the column.
set bank_w [dict get $geometry bank_w]
set bank_h [dict get $geometry bank_h]
set column_pins [dict create]
foreach entry $bank_clock_pins {
  lassign $entry pin name y
  $pin connect $clock_net
  set box [[$block findInst $name] getBBox]
  dict lappend column_pins [to_um [$box xMin]] [list $name/clk [to_um $y]]
}
set bank_roots {}
set column 0
foreach x [lsort -real [dict keys $column_pins]] {
  set pins [dict get $column_pins $x]
  set ys [lmap entry $pins {lindex $entry 1}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $bank_h) / 2.0}]
  set loads [lmap entry $pins {lindex $entry 0}]
  insert_buffer -net [$clock_net getName] -load_pins [get_pins $loads] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$x - 4.0}] $middle_y] -buffer_name bank_clock_column$column
  lappend bank_roots [driver_input [lindex $loads 0]]
  incr column
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# CLOCK WIRES
# The builder's leaves drive registers spread over the bands and the spine,
# and the partition buffers drive pins across rows, over wires long enough
# for 170 ps of slew at SS. Repeaters every 50 um go in before the latencies
# are balanced.
repair_clock_nets -max_wire_length 50
detailed_placement
estimate_parasitics -placement

# LATENCY BALANCE
# A partition's registers clock the view's clock tree path after its pin.
# Delay buffers go ahead of whichever side is early, one at a time, until
# the mean partition register and the mean top register are within 10 ps at
# the slow corner, or the early side changes.
set bank_tree_ps [bank_clock_tree_ps $bank_lib_ss]

# One delay buffer straight ahead of the given pins, one for each net that
# they are on, so that repeated rounds build a chain ahead of each pin.
proc insert_delay {block pins name} {
  set by_net [dict create]
  foreach pin $pins {
    lassign [split $pin /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict lappend by_net [$net getName] $pin
  }
  set index 0
  dict for {net loads} $by_net {
    insert_buffer -net $net -load_pins [get_pins $loads] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${name}_$index
    incr index
  }
  return $index
}

set balance_buffers 0
set early_side {}
for {set round 0} {$round < 30} {incr round} {
  set top_ps [mean_register_latency_ps]
  set bank_ps 0.0
  foreach entry $bank_clock_pins {
    set bank_ps [expr {$bank_ps + [pin_arrival_ps [lindex $entry 1]/clk] + $bank_tree_ps}]
  }
  set bank_ps [expr {$bank_ps / [llength $bank_clock_pins]}]
  puts [format "latency balance round %d: partitions %.1f ps, top registers %.1f ps" $round $bank_ps $top_ps]
  set side [expr {$bank_ps > $top_ps ? "top" : "partitions"}]
  if {abs($bank_ps - $top_ps) < 10.0 || ($early_side ne {} && $side ne $early_side)} {
    break
  }
  set early_side $side
  set heads [expr {$side eq "top" ? $tree_roots : $bank_roots}]
  incr balance_buffers [insert_delay $block $heads clock_balance_$round]
  detailed_placement
  estimate_parasitics -placement
}

# CONSTRAINTS AFTER THE TREE
# The budgets now count from the mean register arrival. The scan enable is
# left free so that the shift paths along the chains get their hold repair;
# its setup belongs to the shift mode.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
global_connect

set tree_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tree_hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]

# TIMING REPAIR
# Setup at the slow corner, hold at both, with margin for the step to
# extracted parasitics and to flat timing.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 40
global_connect
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/cts.odb

# REPORTS
set report [open $build_dir/cts.rpt w]
puts $report "sdc $sdc_file, scan_en free, its setup left to the shift mode"
puts $report [format "clock_balance partitions %.1f ps, top registers %.1f ps, %d delay buffers" $bank_ps $top_ps $balance_buffers]
puts $report "after_tree_worst_setup_slack_ps $tree_wns"
puts $report "after_tree_worst_hold_slack_ps $tree_hold_wns"
stage_report $report $block
close $report
report_clock_skew > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  >> $build_dir/cts_paths.rpt
