source flow/common/corners.tcl
source flow/tsu_bank/settings.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/common/extraction.tcl

suppress_message STA 1212
read_db [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$build_dir/filled.odb"}]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires and read back for each corner, as
# sign-off reads them. The extractor drops the router's patches from the
# database, so it runs in a session of its own (ECO_STEP=extract), and the
# swaps go into the database read afresh.
set spef $build_dir/eco.spef
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_routed $platform_dir $spef
  exit
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set before_wns [sta::worst_slack_cmd max]
set before_hold_wns [sta::worst_slack_cmd min]

set clock_insts [dict create]
foreach name [clock_tree_pins $block] {
  dict set clock_insts [lindex [split $name /] 0] 1
}

# SLEW
# A high-fanout select net can end over the slew limit (320 ps) once its
# routed wire is extracted. Its driver takes the SLVT twin, which has the
# same footprint and a sharper edge. The check here stops 20 ps short of
# the limit.
set slew_target_ps 300.0
set slew_swaps [dict create]
set_max_transition $slew_target_ps [current_design]
for {set round 0} {$round < 3} {incr round} {
  report_check_types -max_slew -violators -digits 3 > $build_dir/eco_slew.rpt
  set handle [open $build_dir/eco_slew.rpt]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set round_swaps 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [dict exists $clock_insts $name]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]
        || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER)} $master_name]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    dict set slew_swaps $name $master_name
    incr round_swaps
  }
  puts "slew round $round: [dict size $drivers] drivers over $slew_target_ps ps, $round_swaps swapped"
  if {$round_swaps == 0} {
    break
  }
}
report_check_types -max_slew -violators -digits 3 > $build_dir/eco_slew.rpt
set handle [open $build_dir/eco_slew.rpt]
set slew_left [llength [lsearch -all [split [read $handle] "\n"] "*VIOLATED*"]]
close $handle

# THRESHOLD SWAPS
# The last setup misses after routing are a few picoseconds on a handful of
# paths. Each RVT or LVT cell on a missing path's data part takes its SLVT
# twin, which has the same footprint and pins, so no cell moves and no wire
# changes. Clock tree cells, registers and the SRAMs keep their masters.
# Swaps go on until every path has 5 ps to spare (in the Liberty unit, ps).
set setup_margin 5.0
set swapped [dict create]
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set round_swaps 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      # ports have no cell
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
        continue
      }
      if {$inst eq "NULL" || [dict exists $clock_insts [$inst getName]]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]
          || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER)} $master_name]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swapped [$inst getName] $master_name
      incr round_swaps
    }
  }
  puts [format "threshold swap round %d: %d paths under %.0f ps, %d cells swapped" \
    $round [llength $ends] $setup_margin $round_swaps]
  if {$round_swaps == 0} {
    break
  }
}

# CLOCK SKEW SWAPS
# A path that still misses once its data part is all SLVT is helped from the
# clock side, without a wire change either. For setup, a buffer on the
# capture clock path below the part shared with the launch takes its slower
# RVT twin, or a buffer on the launch clock path its faster SLVT twin; for
# hold, the other way round. Each swap moves every register below that
# buffer by a few picoseconds, and stays only if the path gains, the worst
# slack of its own check does not drop and the other check keeps its margin.
proc clock_chain {inst} {
  set chain {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend chain $driver
    set iterm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
  }
  return $chain
}

proc swap_flavour {inst flavour} {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$twin eq "NULL" || $twin eq [$inst getMaster]} {
    return ""
  }
  $inst swapMaster $twin
  return $master_name
}

proc pin_slack {name check} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
}

proc worst_ps {check} {
  return [sta::format_time [sta::worst_slack_cmd $check] 3]
}

proc clock_skew_swaps {check margin other_margin} {
  set other [expr {$check eq "max" ? "min" : "max"}]
  set later [expr {$check eq "max" ? "R" : "SL"}]
  set earlier [expr {$check eq "max" ? "SL" : "R"}]
  set swaps [dict create]
  set tried [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set ends [find_timing_paths -path_delay $check -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin]
    # The path objects go stale once a swap changes the timing, so each
    # path's clock paths are read before the first swap.
    set cases {}
    foreach path_end $ends {
      set capture {}
      set launch {}
      if {![catch {sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]} end_inst] && $end_inst ne "NULL"} {
        set capture [clock_chain $end_inst]
      }
      set start_pin [lindex [[$path_end path] pins] end]
      if {![catch {sta::sta_to_db_inst [get_cells -of_objects $start_pin]} start_inst] && $start_inst ne "NULL"} {
        set launch [clock_chain $start_inst]
      }
      set candidates {}
      foreach inst $capture {
        if {$inst ni $launch} {
          lappend candidates $inst $later
        }
      }
      foreach inst $launch {
        if {$inst ni $capture} {
          lappend candidates $inst $earlier
        }
      }
      lappend cases [get_full_name [$path_end pin]] $candidates
    }
    set accepted 0
    foreach {end_name candidates} $cases {
      set end_slack [pin_slack $end_name $check]
      foreach {inst flavour} $candidates {
        set key "[$inst getName] $flavour"
        if {[dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        set worst [worst_ps $check]
        set other_worst [worst_ps $other]
        set old_master [swap_flavour $inst $flavour]
        if {$old_master eq ""} {
          continue
        }
        set new_slack [pin_slack $end_name $check]
        set new_worst [worst_ps $check]
        set new_other_worst [worst_ps $other]
        if {$new_slack > $end_slack + 0.5 && $new_worst >= $worst
            && $new_other_worst >= min($other_worst, $other_margin)} {
          dict set swaps [$inst getName] "$old_master $flavour"
          puts [format "clock swap for %s: %s to %s, %s %.1f -> %.1f ps, worst %.1f -> %.1f ps, other check %.1f ps" \
            $check [$inst getName] $flavour $end_name $end_slack $new_slack $worst $new_worst $new_other_worst]
          incr accepted
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $old_master]
      }
    }
    if {$accepted == 0} {
      break
    }
  }
  return $swaps
}

set hold_margin 3.0
set skew_swaps [clock_skew_swaps max $setup_margin $hold_margin]
set hold_skew_swaps [clock_skew_swaps min $hold_margin $setup_margin]

# INPUT BUFFERS TO THEIR PORTS
# A feedthrough path that still misses once every swap is taken has its
# input buffer well away from its pin: above the SRAM stack there is no row,
# and the placer put the buffer beyond the hold strip. The buffer moves to
# the legal site nearest its pin, only it moves in legalization, its two nets
# lose their wires and are routed again, and the rest of the routing stays.
# The timing reported after it reads the parasitics extracted before, so it
# is an estimate; sign-off extracts the new wires.
set moved {}
set routed_again 0
set route_violations 0
set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
set buffers [dict create]
foreach path_end $ends {
  set start_pin [lindex [[$path_end path] pins] end]
  if {[get_ports -quiet [get_full_name $start_pin]] eq ""} {
    continue
  }
  set port [$block findBTerm [get_full_name $start_pin]]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set buffers [[$iterm getInst] getName] $port
    }
  }
}
if {[dict size $buffers] > 0} {
  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
  global_route -start_incremental
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
  set core [$block getCoreArea]
  dict for {name port} $buffers {
    set inst [$block findInst $name]
    set pin [$port getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    lappend moved $inst
  }
  detailed_placement
  foreach name [dict keys $statuses] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr routed_again
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $build_dir/eco_drc.rpt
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
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts [format "input buffer %s moved to %.3f %.3f" [$inst getName] [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
  }
  puts "input buffers moved: [llength $moved], nets routed again: $routed_again"
}

set after_wns [sta::worst_slack_cmd max]
set after_hold_wns [sta::worst_slack_cmd min]

# FINAL DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORT
set report [open $build_dir/eco.rpt w]
puts $report "sdc $::env(SDC), parasitics extracted and read back at both corners"
puts $report "setup_wns_before_ps [sta::format_time $before_wns 1]"
puts $report "hold_wns_before_ps [sta::format_time $before_hold_wns 1]"
puts $report "slew_drivers_swapped_to_slvt [dict size $slew_swaps]"
puts $report "pins_over_${slew_target_ps}_ps_after [expr {$slew_left}]"
puts $report "cells_swapped_to_slvt [dict size $swapped]"
puts $report "clock_buffers_swapped_for_setup [dict size $skew_swaps]"
puts $report "clock_buffers_swapped_for_hold [dict size $hold_skew_swaps]"
puts $report "input_buffers_moved_with_routing [llength $moved]"
puts $report "nets_routed_again $routed_again"
puts $report "router_violations_after $route_violations"
puts $report "setup_wns_after_ps [sta::format_time $after_wns 1]"
puts $report "hold_wns_after_ps [sta::format_time $after_hold_wns 1]"
dict for {name master} $slew_swaps {
  puts $report "slew driver $name $master"
}
dict for {name master} $swapped {
  puts $report "swapped $name $master"
}
dict for {name change} [dict merge $skew_swaps $hold_skew_swaps] {
  puts $report "clock buffer $name [lindex $change 0] to [lindex $change 1]"
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/eco_paths.rpt
