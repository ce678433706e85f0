source flow/tsu/corners.tcl
source flow/tsu/clock_trunk.tcl
source flow/common/extraction.tcl
source flow/common/eco_swaps.tcl
source flow/tsu/eco_repairs.tcl

suppress_message STA 1212
read_db [input ECO_SOURCE $build_dir/filled.odb]
read_bank_corners
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own (ECO_STEP=extract), since the extractor
# drops the router's patches from the database, and read back for each
# corner as sign-off reads them.
set spef $build_dir/eco.spef
if {[input ECO_STEP swap] eq "extract"} {
  extract_routed $platform_dir $spef
  exit
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set before_wns [worst_path_slack max]
set before_hold_wns [worst_path_slack min]
# Clock cells by name (clock_network_insts gives a list of cells): the
# swaps leave them alone.
set clock_insts [dict create]
foreach inst [clock_network_insts $block {clk reg_clk}] {
  dict set clock_insts [$inst getName] 1
}

# SWAPS
# Slew first, 20 ps short of the limit, then setup with 5 ps to spare. The
# partition's clock buffer swaps are left out: on run 8's routed top they
# swapped buffers of the shared trunk, and the stage ended at -1,282.4 ps of
# setup after -25.1 ps.
set slew_swapped [slew_swaps 300.0 $clock_insts 3 $build_dir/eco_slew.rpt]
set handle [open $build_dir/eco_slew.rpt]
set slew_left [llength [lsearch -all [split [read $handle] "\n"] "*VIOLATED*"]]
close $handle
set setup_margin 5.0
set swapped [threshold_swaps $setup_margin 15.0 $clock_insts 20]
set after_data_swaps_wns [worst_path_slack max]

# Then the clock gates whose registers launch the paths still missing come
# earlier, as far as hold from them keeps 3 ps (see eco_repairs.tcl).
set hold_margin 3.0
# The kit's delay cells with their delays at FF and SS, in ps (see HOLD
# DELAY CELLS below)
set delay_cells {
  HB1xp67_ASAP7_75t_R 13.0 28.0
  HB2xp67_ASAP7_75t_R 19.0 42.0
  HB3xp67_ASAP7_75t_R 27.0 58.0
  HB4xp67_ASAP7_75t_R 35.0 75.0
}
set advanced [clock_gate_advance $block $setup_margin $hold_margin]
# Registers on no gate that launch the paths still missing clock earlier by
# SLVT twins on their group's trim chain (see eco_repairs.tcl).
set group_advanced [register_group_advance $block $setup_margin $hold_margin $delay_cells]
# Gates whose enables miss take faster twins (see eco_repairs.tcl).
set enable_swapped [clock_gate_enable_swaps $block $setup_margin $hold_margin $delay_cells]
set after_setup_hold_wns [worst_path_slack min]

# Hold last, with 3 ps to spare at either corner, by slower twins on the
# missing paths where setup keeps 30 ps.
set hold_swapped [hold_swaps $hold_margin 30.0 $clock_insts 10]

set after_swaps_hold_wns [worst_path_slack min]
# the timing part's figures in the log, before the route
puts "setup before [sta::format_time $before_wns 1] ps, after the data swaps [sta::format_time $after_data_swaps_wns 1] ps;\
  hold before [sta::format_time $before_hold_wns 1] ps, after the setup swaps [sta::format_time $after_setup_hold_wns 1] ps,\
  after the hold swaps [sta::format_time $after_swaps_hold_wns 1] ps"

# SLEW BUFFERS
# Drivers that no swap speeds up get a buffer beside them where a pin of
# their net is still over 300 ps (sign-off's limit is 320 ps at SS) and the
# driver keeps 10 ps of setup (see eco_repairs.tcl). They are placed with
# the hold delay cells below. Run 11 kept a guard of 20 ps and left two of
# sign-off's three slew misses (336 and 345 ps) on nets whose drivers had
# 15.6 ps: a flop's QN or an SLVT cell ramping 330 ps into its far pins is
# slower than the same driver into one buffer's input and a 6x buffer
# into the net, so the buffer is not expected to cost those paths setup.
set slew_inserts [slew_buffer_inserts 300.0 10.0 BUFx6f_ASAP7_75t_L $build_dir/eco_slew_buffers.rpt]
# The buffers are listed and left out (ECO_SLEW_BUFFERS = 0). The nets that
# they split are routed again from end to end, and on three routed tops in
# a row the ECO route stalled on them: run 17 at 1,678 violations, run 18 at
# 1,566, run 19 at 1,101 (52 buffers and 8 delay cells; the most markers on
# the buffers' nets, lane_data and res_data nets, by the notch's lower
# corner, in the top band and at the bottom edge). A pin left over the
# limit stays a slew miss for sign-off to count.
set slew_listed [expr {[llength $slew_inserts] / 3}]
if {![input ECO_SLEW_BUFFERS 0]} {
  set slew_inserts {}
}

# HOLD DELAY CELLS
# A miss that no swap takes, a port or a flop into the register through RVT
# cells or none, gets one of the kit's delay cells in front of the register
# pin: the smallest whose delay at FF covers the miss and 2 ps more, if the
# pin's setup slack keeps its delay at SS twice over and 10 ps. Only the new
# cells, these and the slew buffers, move in legalization; the nets that
# they split lose their wires and are routed again, and the rest of the
# routing stays. The timing reported after it reads the parasitics
# extracted before, so it is an estimate; sign-off extracts the new wires.
set delay_inserts {}
# the path objects go stale once setup slack is read: the pins come first
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend misses [$path_end pin] [sta::format_time [$path_end slack] 3]
}
foreach {pin slack} $misses {
  set inst [cell_of_pin $pin]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set need [expr {$hold_margin + 2.0 - $slack}]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    continue
  }
  foreach {cell fast_ps slow_ps} $delay_cells {
    if {$fast_ps >= $need && $setup >= 2.0 * $slow_ps + 10.0} {
      lappend delay_inserts [get_full_name $pin] $cell $need
      break
    }
  }
}
set route_violations 0
set reroutes {}
# The last route's markers go to eco_drc.rpt, which the closing stage reads.
# Without new cells the stage routes nothing (its swaps keep every cell's
# footprint and wires), so the last route is the main one and its report is
# copied; a missing report stops the stage.
set last_route eco
# A trial input: ECO_KEEP_OUT_BELOW_UM leaves out every new cell whose
# place lies below that height, to see whether the new cells in the bottom
# band stall the route (run 18: 864 of its 1,566 markers there). The flow
# leaves it at 0, which leaves nothing out.
set keep_out_below [input ECO_KEEP_OUT_BELOW_UM 0]
set left_out 0
set new_cells {}
set index 0
foreach {net_name location cell} $slew_inserts {
  if {[lindex $location 1] < $keep_out_below} {
    incr left_out
  } else {
    lappend new_cells net $net_name $cell $location slew_eco_$index
  }
  incr index
}
set index 0
foreach {pin_name cell need} $delay_inserts {
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getBBox]
  if {[to_um [$box yMin]] < $keep_out_below} {
    incr left_out
  } else {
    lappend new_cells pin $pin_name $cell [list [to_um [$box xMin]] [to_um [$box yMin]]] hold_eco_$index
  }
  incr index
}
if {[llength $new_cells] > 0} {
  remove_fillers
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-M7 0.20
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  place_new_cells $block $new_cells
  global_route -end_incremental
  # as in the detailed route stage: signals on M2 to M7, and a one-gcell
  # guide on M8 goes
  set_routing_layers -signal M2-M7
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M8"} {
        set box [$guide getBox]
        if {[$box dx] > [um 0.6] || [$box dy] > [um 0.6]} {
          error "net [$net getName] has a route guide on M8, above the top's signal layers"
        }
        odb::dbGuide_destroy $guide
      }
    }
  }
  # rounds 0 to 16 (-droute_end_iter names the last round), as in the main
  # route, whose schedule changes its rip-up mode at round 17. On a routed
  # database rounds 0 to 2 only keep the count (12 minutes each for the
  # first two at eight threads); the repair starts at round 3. On run 10
  # rounds 0 to 3 here took 739 to 534, and five more rounds on that
  # database 534 to 381, about 1.5 to 2 minutes each. Run 13 stopped after
  # round 8 and its report held 2,642 violations, where sign-off counted 40;
  # the rounds are logged, so that the count can be read round by round.
  set reroutes [eco_detailed_route $block 16 $build_dir/eco_drc.rpt]
  set handle [open $build_dir/eco_drc.rpt]
  set route_violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
} else {
  set last_route main
  set main_violations [input ECO_MAIN_ROUTE_VIOLATIONS $build_dir/drt_violations.rpt]
  if {![file exists $main_violations]} {
    error "no new cells and no main route report $main_violations to carry to eco_drc.rpt"
  }
  file copy -force $main_violations $build_dir/eco_drc.rpt
  set handle [open $build_dir/eco_drc.rpt]
  set route_violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "slew buffers: [expr {[llength $slew_inserts] / 3}], hold delay cells: [expr {[llength $delay_inserts] / 3}], router violations after the $last_route route: $route_violations"

set after_wns [worst_path_slack max]
set after_hold_wns [worst_path_slack min]

# FINAL DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORT
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set report [open $build_dir/eco.rpt w]
puts $report "sdc $sdc_file, parasitics extracted and read back at both corners"
puts $report "setup_wns_before_ps [sta::format_time $before_wns 1]"
puts $report "hold_wns_before_ps [sta::format_time $before_hold_wns 1]"
puts $report "slew_drivers_swapped_to_slvt [dict size $slew_swapped]"
puts $report "pins_over_300_ps_after $slew_left"
puts $report "cells_swapped_to_slvt [dict size $swapped]"
puts $report "setup_wns_after_data_swaps_ps [sta::format_time $after_data_swaps_wns 1]"
puts $report "clock_cells_swapped_to_slvt_by_gate_advance [dict size $advanced]"
puts $report "clock_cells_swapped_to_slvt_by_group_advance [dict size $group_advanced]"
puts $report "clock_gates_swapped_for_their_enables [dict size $enable_swapped]"
puts $report "setup_wns_after_ps [sta::format_time $after_wns 1]"
puts $report "hold_wns_after_setup_swaps_ps [sta::format_time $after_setup_hold_wns 1]"
puts $report "cells_swapped_to_slower_twin_for_hold [dict size $hold_swapped]"
puts $report "hold_wns_after_swaps_ps [sta::format_time $after_swaps_hold_wns 1]"
puts $report "slew_buffers [expr {[llength $slew_inserts] / 3}] of $slew_listed listed"
puts $report "hold_delay_cells [expr {[llength $delay_inserts] / 3}]"
puts $report "router_violations_after_last_route $route_violations ($last_route route)"
puts $report "new_cells_left_out_below_um $keep_out_below $left_out"
puts $report "nets_rerouted_after_drt_1231 [llength $reroutes] [lsort -unique $reroutes]"
puts $report "hold_wns_after_ps [sta::format_time $after_hold_wns 1] (new cells' wires estimated from the extraction before them)"
puts $report [format "slvt_cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
dict for {name master} $slew_swapped {
  puts $report "slew driver $name $master"
}
dict for {name master} $swapped {
  puts $report "swapped $name $master"
}
dict for {name master} $advanced {
  puts $report "gate advance $name $master"
}
dict for {name master} $group_advanced {
  puts $report "group advance $name $master"
}
dict for {name master} $enable_swapped {
  puts $report "gate enable swap $name $master to [[[$block findInst $name] getMaster] getName]"
}
foreach {net_name location cell} $slew_inserts {
  puts $report "slew buffer $cell after the driver of $net_name at $location"
}
foreach {pin_name cell need} $delay_inserts {
  puts $report [format "hold delay cell %s before %s for %.1f ps" $cell $pin_name $need]
}
dict for {name master} $hold_swapped {
  puts $report "hold swap $name $master to [[[$block findInst $name] getMaster] getName]"
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/eco_hold_paths.rpt
