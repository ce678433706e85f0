# CLOSING STAGE OF THE ROUTED TOP
# Runs on the ECO stage's database and takes the misses that the ECO stage
# left, by rules that it does not apply:
# - a register that launches a missing setup path may take a faster twin
#   (the ECO stage swaps data cells only), and a data cell on such a path
#   may take one that keeps less hold guard than the ECO stage asks, as long
#   as hold from it keeps the hold margin;
# - a hold miss at a partition's pin gets a delay cell in front of that pin
#   (the ECO stage gives delay cells only to the top's own cells);
# - a flop that drives a net over the slew limit may take a faster twin, and
#   a clock pin whose slew at the slow corner is over the target gets a
#   clock buffer at the middle of its net's route;
# - nets that the last route left in a violation are routed again with the
#   new cells, and their cells next to a marker move along their row.
# The timing at the end reads the parasitics extracted before the change,
# so it is an estimate; sign-off extracts the new wires.
source flow/tsu/corners.tcl
source flow/tsu/clock_trunk.tcl
source flow/common/extraction.tcl
source flow/common/eco_swaps.tcl
source flow/tsu/eco_repairs.tcl

suppress_message STA 1212
read_db [input CLOSE_SOURCE $build_dir/final.odb]
read_bank_corners
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own (CLOSE_STEP=extract), as in the ECO
# stage, and read back for both corners.
set spef [input CLOSE_SPEF $build_dir/close.spef]
set step [input CLOSE_STEP close]
if {$step eq "extract"} {
  extract_routed $platform_dir $spef
  exit
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set setup_margin 3.0
set hold_margin 3.0
# The kit's delay cells with their delays at FF and SS, in ps
set delay_cells {
  HB1xp67_ASAP7_75t_R 13.0 28.0
  HB2xp67_ASAP7_75t_R 19.0 42.0
  HB3xp67_ASAP7_75t_R 27.0 58.0
  HB4xp67_ASAP7_75t_R 35.0 75.0
}
set before_wns [worst_path_slack max]
set before_hold_wns [worst_path_slack min]
set clock_insts [dict create]
foreach inst [clock_network_insts $block {clk reg_clk}] {
  dict set clock_insts [$inst getName] 1
}
set ports [port_registers $block]

# SETUP
# Along each path short of the margin, from its launching register to its
# end, each RVT or LVT cell takes its SLVT twin, or else its LVT twin, where
# hold at its outputs keeps the hold margin at both corners, or where each
# hold path from it short of the margin can take a delay cell at its end
# (see HOLD below: a swap of read_bus[131] to LVT, whose scan link to the
# next register misses hold then, is so taken); the path stops
# taking swaps once its end has the margin. Clock cells, clock gates and
# partitions keep their masters. A port register may swap, since its clock
# does not change. On run 16's routed top with sign-off's parasitics, the
# read bus registers' SLVT twins gained about 45 ps of setup and lost about
# 15 ps of hold at FF.
proc closing_swappable {inst clock_insts} {
  if {$inst eq "NULL" || [dict exists $clock_insts [$inst getName]] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICG|TAPCELL|FILLER|fakeram|HB)} $master_name]} {
    return 0
  }
  return [regexp {_ASAP7_75t_(R|L)$} $master_name]
}

proc faster_twins {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $master_name]} {
    return {SL L}
  }
  return {SL}
}

proc setup_path_swaps {margin_ps hold_margin_ps clock_insts} {
  set swaps [dict create]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin_ps] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [cell_of_pin $pin]
      if {[closing_swappable $inst $clock_insts] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend ends [$path_end pin] $cells
  }
  foreach {end cells} $ends {
    set end_name [get_full_name $end]
    foreach inst $cells {
      if {[get_property $end slack_max] >= $margin_ps} {
        break
      }
      if {[dict exists $swaps [$inst getName]]} {
        continue
      }
      set cell [get_cells [$inst getName]]
      set original [$inst getMaster]
      set before [get_property $end slack_max]
      foreach flavour [faster_twins $inst] {
        set twin [twin_of $inst $flavour]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        if {[get_property $end slack_max] > $before && ([output_hold_slack $cell] >= $hold_margin_ps \
            || [hold_misses_coverable $cell $hold_margin_ps $::delay_cells 1])} {
          dict set swaps [$inst getName] [$original getName]
          break
        }
        $inst swapMaster $original
      }
    }
    puts [format "setup path swaps: %s at %.1f ps" $end_name [get_property $end slack_max]]
  }
  return $swaps
}

# GROUPS WITH PORT REGISTERS
# The ECO stage advances register groups whose registers launch missing
# paths by SLVT twins on their trim chains, but leaves a group with a port
# register alone. Here such a group may advance by the same rule (see
# register_group_advance in eco_repairs.tcl), and then takes its swaps back,
# last first, until each of its port registers is clocked no earlier than
# the earliest of the other port registers, at the slow and the fast
# corner, so that the spread of the port registers' clocks does not grow.
# On run 17 the write bus gate's enable was then launched from such a group
# (u_sequencer.rmw_parity, u_operand_pipe.count[0]).
proc port_register_arrivals {ports} {
  set arrivals [dict create]
  dict for {name flag} $ports {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
    }
    if {$pin eq ""} {
      continue
    }
    dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
proc port_group_advance {block margin_ps hold_margin_ps delay_cells ports} {
  set before [port_register_arrivals $ports]
  set swaps [dict create]
  set tried [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set round_swaps [register_group_advance_round $block $margin_ps $hold_margin_ps $delay_cells \
      [dict create] tried]
    if {$round_swaps eq "none"} {
      break
    }
    set swaps [dict merge $swaps $round_swaps]
  }
  # cells in the order swapped; a port register's floor is the earliest
  # arrival of the other port registers before the swaps
  set order [dict keys $swaps]
  while {[llength $order] > 0} {
    set after [port_register_arrivals $ports]
    set early {}
    dict for {name pair} $after {
      lassign $pair late_now early_now
      lassign [dict get $before $name] late_was early_was
      if {$late_now >= $late_was - 1e-3 && $early_now >= $early_was - 1e-3} {
        continue
      }
      set floor_late 1e30
      set floor_early 1e30
      dict for {other other_pair} $before {
        if {$other ne $name} {
          set floor_late [expr {min($floor_late, [lindex $other_pair 0])}]
          set floor_early [expr {min($floor_early, [lindex $other_pair 1])}]
        }
      }
      if {$late_now < $floor_late || $early_now < $floor_early} {
        lappend early $name
      }
    }
    if {[llength $early] == 0} {
      break
    }
    set last [lindex $order end]
    set order [lrange $order 0 end-1]
    [$block findInst $last] swapMaster [[ord::get_db] findMaster [dict get $swaps $last]]
    dict unset swaps $last
    puts "port group advance: $last taken back ([llength $early] port registers early, first [lindex $early 0])"
  }
  return $swaps
}
set group_advanced [port_group_advance $block $setup_margin $hold_margin $delay_cells $ports]
set after_group_wns [worst_path_slack max]

# Clock gates whose enables still miss take faster twins by the ECO stage's
# rule (clock_gate_enable_swaps in eco_repairs.tcl) with this stage's
# margins. On run 19 the ECO stage undid the write bus gate's LVT twin,
# which took its enable from -35.0 to -16.5 ps, since setup into the gate's
# registers fell to 5.0 ps, the ECO stage's margin.
set enable_swapped [clock_gate_enable_swaps $block $setup_margin $hold_margin $delay_cells]

set setup_swapped [setup_path_swaps $setup_margin $hold_margin $clock_insts]
set after_setup_wns [worst_path_slack max]
set after_setup_hold_wns [worst_path_slack min]

# SLEW
# A flop that drives a pin over 300 ps (sign-off's limit is 320 ps at SS)
# takes its SLVT twin where hold from it keeps the margin. Other drivers
# were swapped by the ECO stage.
proc flop_slew_swaps {target_ps hold_margin_ps report_file} {
  set swaps [dict create]
  set_max_transition $target_ps [current_design]
  report_check_types -max_slew -violators -digits 3 > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $swaps [$inst getName]] || ![regexp {^(SDF|DFF).*_ASAP7_75t_(R|L)$} $master_name]} {
        continue
      }
      $inst swapMaster [twin_of $inst SL]
      if {[output_hold_slack $cell] < $hold_margin_ps} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        continue
      }
      dict set swaps [$inst getName] $master_name
    }
  }
  report_check_types -max_slew -violators -digits 3 > $report_file
  return $swaps
}
set flop_slew_swapped [flop_slew_swaps 300.0 $hold_margin $build_dir/close_slew.rpt]
# Nets still over it get buffers as in the ECO stage, where their driver
# keeps 5 ps of setup.
set slew_inserts [slew_buffer_inserts 300.0 5.0 BUFx6f_ASAP7_75t_L $build_dir/close_slew_buffers.rpt]
# listed and left out, as in the ECO stage (CLOSE_SLEW_BUFFERS = 0)
set slew_listed [expr {[llength $slew_inserts] / 3}]
if {![input CLOSE_SLEW_BUFFERS 0]} {
  set slew_inserts {}
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every register's clock pin to 60 ps at the
# typical corner. Run 16 had one pin at 62.5 ps: a register 110 um from the
# other sink of its leaf, behind two repeaters of the leaf's wire. The flow
# times only the slow and fast corners, so a clock pin of a register whose
# slew at the slow corner is over the target gets a clock buffer at the
# middle of its net's route, where that lies over 20 um from the driver, or
# beside the register where no point of the route is clear of the
# partitions.
# 70 ps at SS: run 16's pin read 78.4 ps at SS for 62.5 at TT.
set clock_slew_target 70.0
set clock_inserts {}
set clock_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  dict set clock_nets [get_full_name $net] $slew
  set db_net [sta::sta_to_db_net $net]
  set driver {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set center [route_center_location $db_net $driver]
  set driver_location [outside_location $driver]
  set kind net
  set target [get_full_name $net]
  if {$center eq {}} {
    # run 16's net crossed the partitions for its whole length: the buffer
    # goes beside the register, in front of its clock pin, so that the
    # register sees the buffer's edge and the long wire ends at a buffer
    set kind pin
    set target [get_full_name $pin]
    set center [outside_location [sta::sta_to_db_pin $pin]]
  }
  lassign $driver_location dx dy
  lassign $center cx cy
  if {abs($cx - $dx) + abs($cy - $dy) > 20.0} {
    lappend clock_inserts $kind $target $center
    puts [format "clock pin slew: %s, %.1f ps at the slow corner, buffer at %s in front of the %s" \
      [get_full_name $pin] $slew $center $kind]
  } else {
    puts [format "clock pin slew: %s, %.1f ps at the slow corner, route middle %s near its driver" \
      [get_full_name $pin] $slew $center]
  }
}

# HOLD
# An end with less than 1 ps of hold gets one of the kit's delay cells in
# front of its pin, a partition's pin too: the smallest whose delay at FF
# brings it to the margin and 2 ps more, if the pin's setup slack keeps its
# delay at SS twice over and 10 ps (the ECO stage's rule). Ends between 1 ps
# and the margin stay: their wires do not change here.
set delay_inserts {}
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 1.0] {
  lappend misses [$path_end pin] [sta::format_time [$path_end slack] 3]
}
foreach {pin slack} $misses {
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

# NEW CELLS AND ROUTE
# The nets of the last route's violations lose their wires as well, so that
# the router takes them again with the new cells.
set new_cells {}
set index 0
foreach {net_name location cell} $slew_inserts {
  lappend new_cells net $net_name $cell $location close_slew_$index
  incr index
}
set index 0
foreach {kind target location} $clock_inserts {
  lappend new_cells $kind $target BUFx4f_ASAP7_75t_SL $location close_clock_$index
  incr index
}
set index 0
foreach {pin_name cell need} $delay_inserts {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lappend new_cells pin $pin_name $cell [outside_location $iterm] close_hold_$index
  incr index
}
# The last route's violations: their signal nets lose their wires, and a
# cell of such a net that stands within 2 um of a marker moves 1 um along its
# row, away from the marker, so that the router reaches its pins from
# another point. In the first closing run on run 16 the five nets were
# routed again with their cells in place and every marker came back where
# it was: the M3 short of _06296_ at an OA222 pin under a VDD via stack, and
# the M2 and M4 wires 13 nm from the notch's obstruction at cells and a
# port that abut it; the clock net net15409 came back with four markers for
# two, so clock nets keep their wires.
# Cells move only while the last route left few markers (at most
# CLOSE_MOVE_MARKERS, 50): on run 16 (7 markers) three cells moved and the
# route ended at 4; on run 18 (1,566 markers) 667 cells moved under the
# routed wires of their neighbours, and the route read 95,902 violations
# after its first round. Above that count the nets are routed again with
# their cells in place.
set violation_nets {}
set moves [dict create]
set violations_file [input CLOSE_VIOLATIONS $build_dir/eco_drc.rpt]
set handle [open $violations_file]
set violations_text [read $handle]
close $handle
set marker_count [regexp -all -line {^violation type} $violations_text]
set move_cells [expr {$marker_count <= [input CLOSE_MOVE_MARKERS 50]}]
puts "last route's markers: $marker_count, cells beside them [expr {$move_cells ? {move} : {stay}}]"
set marker_nets {}
foreach line [split $violations_text "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    set marker_nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend marker_nets [string map {\\ {}} $name]
    }
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  foreach name $marker_nets {
    if {$name in {VDD VSS}} {
      continue
    }
    # A net named after a bus bit of a port keeps the router's escapes in
    # the database (run 17: fill_word\[247\]), another loses them.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the last route's violations is not in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[lsearch -exact $violation_nets $name] < 0} {
      lappend violation_nets $name
    }
    set cx [expr {($x1 + $x2) / 2.0}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      set gap_x [expr {max([to_um [$box xMin]] - $x2, $x1 - [to_um [$box xMax]], 0.0)}]
      set gap_y [expr {max([to_um [$box yMin]] - $y2, $y1 - [to_um [$box yMax]], 0.0)}]
      if {!$move_cells || $gap_x + $gap_y > 2.0 || [dict exists $moves [$inst getName]]} {
        continue
      }
      set centre [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
      dict set moves [$inst getName] [expr {$centre < $cx ? -1.0 : 1.0}]
    }
  }
}

# New cells and moved cells are legalized alone, all others locked; the
# nets on their pins lose their wires.
proc place_closing_cells {block inserts moves} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set touched {}
  dict for {name dx} $moves {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [um $dx]}] $y
    lappend touched $inst
  }
  foreach {kind target cell location name} $inserts {
    # the tool appends a number to the names given
    if {$kind eq "pin"} {
      set buffer [insert_buffer -load_pins [get_pins $target] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -net [get_nets $target] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    }
    lappend touched [sta::sta_to_db_inst $buffer]
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set route_violations 0
set reroutes {}
if {$step eq "trial"} {
  puts "trial: [llength $new_cells] new cells, [dict size $moves] moves and [llength $violation_nets] nets to route left out"
} elseif {[llength $new_cells] > 0 || [llength $violation_nets] > 0} {
  remove_fillers
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-M7 0.20
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  place_closing_cells $block $new_cells $moves
  foreach name $violation_nets {
    # A net named after a bus bit of a port keeps the router's escapes in
    # the database (run 17: fill_word\[247\]), another loses them.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the last route's violations is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # signals on M2 to M7 as in the detailed route stage; a one-gcell guide
  # on M8 goes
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
  # a pin without an access point (DRT-1231; run 17 stopped here at
  # u_operand_pipe.input_data[153]/SE) has its net's wires destroyed and
  # the route runs again, as in the ECO stage (see eco_repairs.tcl)
  set reroutes [eco_detailed_route $block 16 $build_dir/close_drc.rpt]
  set handle [open $build_dir/close_drc.rpt]
  set route_violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
# An inserted cell may not carry a net's name (see the finish stage)
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "cell [$inst getName] carries the name of a net"
  }
}
set after_wns [worst_path_slack max]
set after_hold_wns [worst_path_slack min]
# Liberty's limits alone, as sign-off reads them: the design-wide limit set
# above also held partition pins and ports, which have none
set_max_transition 1e6 [current_design]
report_check_types -max_slew -violators -digits 3 > $build_dir/close_slew.rpt
set handle [open $build_dir/close_slew.rpt]
set slew_left [llength [lsearch -all [split [read $handle] "\n"] "*VIOLATED*"]]
close $handle

# CLOSED DATABASE
if {$step ne "trial"} {
  write_db $build_dir/closed.odb
  write_def $build_dir/closed.def
  write_verilog $build_dir/closed.v
}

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
set report [open $build_dir/close.rpt w]
puts $report "sdc $sdc_file, parasitics $spef at both corners, step $step"
puts $report "setup_wns_before_ps [sta::format_time $before_wns 1]"
puts $report "hold_wns_before_ps [sta::format_time $before_hold_wns 1]"
puts $report "port_group_advance_swaps [dict size $group_advanced]"
puts $report "clock_gate_enable_swaps [dict size $enable_swapped]"
puts $report "setup_wns_after_group_advance_ps [sta::format_time $after_group_wns 1]"
puts $report "setup_path_swaps [dict size $setup_swapped]"
puts $report "setup_wns_after_swaps_ps [sta::format_time $after_setup_wns 1]"
puts $report "hold_wns_after_swaps_ps [sta::format_time $after_setup_hold_wns 1]"
puts $report "flop_slew_swaps [dict size $flop_slew_swapped]"
puts $report "slew_buffers [expr {[llength $slew_inserts] / 3}] of $slew_listed listed"
puts $report "clock_pin_buffers [expr {[llength $clock_inserts] / 3}]"
puts $report "hold_delay_cells [expr {[llength $delay_inserts] / 3}]"
puts $report "violation_nets_rerouted [llength $violation_nets] $violation_nets"
puts $report "cells_moved_from_markers [dict size $moves]"
puts $report "last_route_markers $marker_count, cells moved only at or under [input CLOSE_MOVE_MARKERS 50]"
puts $report "router_violations_after $route_violations"
puts $report "nets_rerouted_after_drt_1231 [llength $reroutes] [lsort -unique $reroutes]"
puts $report "setup_wns_after_ps [sta::format_time $after_wns 1] (new cells' wires estimated from the extraction before them)"
puts $report "hold_wns_after_ps [sta::format_time $after_hold_wns 1] (same)"
puts $report "pins_over_liberty_slew_after $slew_left (same)"
puts $report [format "slvt_cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
dict for {name master} $group_advanced {
  puts $report "group advance $name $master to [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $enable_swapped {
  puts $report "gate enable swap $name $master to [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $setup_swapped {
  puts $report "setup swap $name $master to [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $flop_slew_swapped {
  puts $report "slew swap $name $master to [[[$block findInst $name] getMaster] getName]"
}
foreach {net_name location cell} $slew_inserts {
  puts $report "slew buffer $cell on $net_name at $location"
}
foreach {kind target location} $clock_inserts {
  puts $report "clock buffer BUFx4f_ASAP7_75t_SL in front of the $kind $target at $location"
}
dict for {name dx} $moves {
  puts $report "moved $name by $dx um along its row"
}
foreach {pin_name cell need} $delay_inserts {
  puts $report [format "hold delay cell %s before %s for %.1f ps" $cell $pin_name $need]
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/close_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/close_hold_paths.rpt
