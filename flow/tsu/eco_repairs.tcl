# ECO REPAIRS OF THE ROUTED TOP
# Repairs that the same-footprint data swaps cannot make, used by the
# top's ECO stage: a clock gate's branch brought earlier by threshold twins
# (useful skew for registers that launch the missing paths), faster twins
# of clock gates whose enables miss setup, and buffers at the drivers of
# nets whose slew misses the limit after the swaps.
source flow/tsu/geometry.tcl

# The driving cell of a net, or NULL (a port or a partition pin drives it)
proc net_driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Registers next to a port: first registers of each input (through buffers,
# inverters and delay cells) and last registers before each output. Their
# clocks stay as built, since sign-off holds them to a skew bar.
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|reg_clk|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[regexp {^(SDF|DFF)} $master]} {
            dict set found [$inst getName] 1
          }
        }
      }
    } else {
      set inst [net_driver_inst $net]
      while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set inst [net_driver_inst [[$inst findITerm A] getNet]]
      }
      if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# The first clock gate above a register: walks up the clock pin's drivers
# through buffers and inverters. NULL when the register hangs on a trunk
# without a gate.
proc register_gate {inst} {
  set driver [net_driver_inst [[$inst findITerm CLK] getNet]]
  while {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set driver [net_driver_inst [[$driver findITerm A] getNet]]
  }
  return NULL
}

# A gate's branch by levels: the trim chain that feeds only the gate, the
# gate, then each level of buffers below it. Also returns the registers and
# any partition or other sink below it.
proc gate_branch {gate} {
  set trims {}
  set up [net_driver_inst [[$gate findITerm CLK] getNet]]
  while {$up ne "NULL" && [string match clock_trim* [$up getName]]} {
    set output_net [[$up findITerm Y] getNet]
    set sinks 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1} {
      break
    }
    lappend trims $up
    set up [net_driver_inst [[$up findITerm A] getNet]]
  }
  set levels [list $trims [list $gate]]
  set registers {}
  set others 0
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set level {}
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # the tree's clock load cells (CKINVDC, output open) count as a
        # buffer level with nothing below: run 11's write bus gate had one,
        # and was taken for a branch with another sink
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend level $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend registers $inst
        } else {
          incr others
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set frontier $next
  }
  return [list $levels $registers $others]
}

# A cell's SLVT twin, or NULL when it is SLVT already or has none
proc slvt_twin {inst} {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    return NULL
  }
  return [twin_of $inst SL]
}

# Worst slack of a property over the given pins of the registers (worst
# over the corners loaded); 1e30 when none is timed
proc registers_worst {registers pin_names property} {
  set worst 1e30
  foreach inst $registers {
    foreach pin_name $pin_names {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq ""} {
        continue
      }
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# CLOCK GATE ADVANCE
# A register that launches a missing path behind a clock gate can clock
# earlier: the gate's branch takes SLVT twins a level at a time, from the
# trim chain above the gate down to the leaves, until the paths from its
# registers keep the setup margin. A level stays swapped only while hold from
# the registers keeps the hold margin and setup into them keeps the setup
# margin (or what each had before, if less), and the level does not make
# the worst setup slack of the design worse. Branches with a port
# register, a partition or another gate below them are left alone. In a
# trial on run 10's final database with sign-off's parasitics, the read
# bus gate's trims, the gate and its first three buffer levels (11 cells)
# took setup from the read bus registers from -32.5 to +12.4 ps, with hold
# from them at +8.1 ps; the leaf level would have left +1.8 ps of hold.
proc clock_gate_advance {block margin_ps hold_margin_ps} {
  # pin slacks read in ps, the user's time unit
  set margin $margin_ps
  set hold_margin $hold_margin_ps
  set ports [port_registers $block]
  set swaps [dict create]
  set tried [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin_ps]
  set gates {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set inst [cell_of_pin $start]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set gate [register_gate $inst]
    if {$gate eq "NULL" || [dict exists $tried [$gate getName]]} {
      continue
    }
    dict set tried [$gate getName] 1
    lappend gates $gate
  }
  foreach gate $gates {
    lassign [gate_branch $gate] levels registers others
    set port_count 0
    foreach inst $registers {
      if {[dict exists $ports [$inst getName]]} {
        incr port_count
      }
    }
    if {$others > 0 || $port_count > 0} {
      puts "clock gate advance: [$gate getName] left alone ($port_count port registers, $others other sinks)"
      continue
    }
    set outputs {Q QN}
    set setup_from [registers_worst $registers $outputs slack_max]
    set hold_from [registers_worst $registers $outputs slack_min]
    set setup_to [registers_worst $registers {D} slack_max]
    set worst [worst_path_slack max]
    set hold_floor [expr {min($hold_from, $hold_margin)}]
    set setup_floor [expr {min($setup_to, $margin)}]
    set kept 0
    foreach level $levels {
      if {$setup_from >= $margin} {
        break
      }
      set level_swaps [dict create]
      foreach inst $level {
        set master [$inst getMaster]
        set twin [slvt_twin $inst]
        if {$twin eq "NULL"} {
          continue
        }
        dict set level_swaps [$inst getName] [$master getName]
        $inst swapMaster $twin
      }
      if {[dict size $level_swaps] == 0} {
        continue
      }
      set new_setup_from [registers_worst $registers $outputs slack_max]
      set new_hold_from [registers_worst $registers $outputs slack_min]
      set new_setup_to [registers_worst $registers {D} slack_max]
      set new_worst [worst_path_slack max]
      if {$new_hold_from < $hold_floor || $new_setup_to < $setup_floor || $new_worst < $worst} {
        dict for {name master_name} $level_swaps {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
        }
        puts [format "clock gate advance: %s level of %d cells undone (hold from %.1f ps, setup to %.1f ps)" \
          [$gate getName] [dict size $level_swaps] $new_hold_from $new_setup_to]
        break
      }
      set swaps [dict merge $swaps $level_swaps]
      set setup_from $new_setup_from
      set worst $new_worst
      incr kept
    }
    puts [format "clock gate advance: %s, %d registers, %d levels swapped, setup from them %.1f ps" \
      [$gate getName] [llength $registers] $kept $setup_from]
  }
  return $swaps
}

# A point 2 um outside the edge of a partition nearest to its pin, or the
# cell's own origin for any other cell
proc outside_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]]]
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [um 2.0]
  set distances [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set best {}
  set best_distance 1e30
  foreach {distance point} $distances {
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lassign $best px py
  return [list [to_um $px] [to_um $py]]
}

# SLEW BUFFERS
# A pin still over the target after the swaps whose driver no swap can
# speed up (a partition's output, a flop, or a cell already SLVT) gets a
# buffer at the driver, which then drives only that short stub. On run 10
# the first repeaters of the scan links (a partition's scan_out pin to the
# next copy's scan_in) read up to 573 ps against 320 at SS. A net whose
# driver keeps less than the setup guard is left as it is. Returns a list of
# net, location and cell.
proc slew_buffer_inserts {target_ps setup_guard_ps cell report_file} {
  set_max_transition $target_ps [current_design]
  report_check_types -max_slew -violators -digits 3 > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set inserts {}
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    dict set nets [get_full_name $net] 1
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
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF)} $master] \
        && ![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set driver_pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    set setup [get_property $driver_pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_guard_ps} {
      puts "slew buffer: [get_full_name $net] left, setup $setup ps at its driver"
      continue
    }
    # at the driver, and again at the middle of the net's route when that
    # lies more than 20 um away (see route_center_location)
    set driver_location [outside_location $driver]
    lappend inserts [get_full_name $net] $driver_location $cell
    set center [route_center_location $db_net $driver]
    if {$center ne {}} {
      lassign $driver_location dx dy
      lassign $center cx cy
      if {abs($cx - $dx) + abs($cy - $dy) > 20.0} {
        lappend inserts [get_full_name $net] $center $cell
      }
    }
  }
  return $inserts
}

# The point of a net's route that is nearest to its driver and its farthest
# load alike: of the centres of its global route guides that stand at least
# 1.5 um clear of every partition and 5 um clear of the die's edge and the
# notch, the one whose larger distance (Manhattan) to the driver or to any
# load is least. Empty when no guide qualifies. Run 17's ECO stage put
# buffers 2.6 to 4.8 um from the bottom edge, among the fill_data pins, 0.6
# to 3 um below the top edge and within 1 um of the notch's vertical edge;
# its ECO route ended at 1,678 violations, about 900 of them in the bottom
# band within 40 um of those buffers. A
# slew buffer beside the driver alone left the far end of a long net as
# slow as before: on run 13, the buffer that the ECO stage put at u_bank1's
# scan_out pin drove its scan link's 260 um of M2 and M3 to 530 ps at the
# far repeater.
proc route_center_location {net driver} {
  set block [ord::get_db_block]
  set banks {}
  set clear [um 1.5]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend banks [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
  set edge_clear [um 5.0]
  set die [$block getDieArea]
  lassign [dict get [floorplan_geometry] notch] nx1 ny1 nx2 ny2
  set notch [list [expr {[um $nx1] - $edge_clear}] [expr {[um $ny1] - $edge_clear}] \
    [expr {[um $nx2] + $edge_clear}] [expr {[um $ny2] + $edge_clear}]]
  set box [$driver getBBox]
  set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set best {}
  set best_score 1e30
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach bank $banks {
      lassign $bank x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside 1
        break
      }
    }
    lassign $notch x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set inside 1
    }
    if {$inside || $x < [$die xMin] + $edge_clear || $x > [$die xMax] - $edge_clear \
        || $y < [$die yMin] + $edge_clear || $y > [$die yMax] - $edge_clear} {
      continue
    }
    lassign $driver_point px py
    set score [expr {abs($x - $px) + abs($y - $py)}]
    foreach load $loads {
      lassign $load lx ly
      set score [expr {max($score, abs($x - $lx) + abs($y - $ly))}]
    }
    if {$score < $best_score} {
      set best_score $score
      set best [list [to_um $x] [to_um $y]]
    }
  }
  return $best
}

# NEW CELLS ON THE ROUTED DATABASE
# Each insert is a kind (pin: the cell goes in front of that load pin; net:
# after the net's driver, ahead of all its loads), the pin or net, the cell,
# the location in um and a name. Only the new cells move in legalization;
# the nets that they split lose their wires, for the incremental route that
# the caller runs. Returns the new cells.
proc place_new_cells {block inserts} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set new_insts {}
  foreach {kind target cell location name} $inserts {
    # the tool appends a number to the names given
    if {$kind eq "pin"} {
      set buffer [insert_buffer -load_pins [get_pins $target] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -net [get_nets $target] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    }
    lappend new_insts [sta::sta_to_db_inst $buffer]
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach new_inst $new_insts {
    foreach iterm [$new_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $new_insts
}

# Whether every hold path from the cells that misses the margin ends at a
# pin where a delay cell can go: one of the kit's delay cells (name, delay
# at FF and at SS in ps) whose delay at FF covers the miss and 2 ps more,
# where the pin's setup slack keeps its delay at SS twice over and 10 ps. A
# partition's pin counts only where the caller puts delay cells there too
# (the closing stage does, the ECO stage does not).
proc hold_misses_coverable {cells margin_ps delay_cells partition_pins} {
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  # the path objects go stale once setup slack is read (the timer crashed
  # on run 17's database): the pins and slacks come first
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -through $outputs -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin_ps] {
    lappend misses [$path_end pin] [sta::format_time [$path_end slack] 3]
  }
  foreach {pin slack} $misses {
    set inst [cell_of_pin $pin]
    if {$inst eq "NULL" || (!$partition_pins && [[$inst getMaster] isBlock])} {
      return 0
    }
    set need [expr {$margin_ps + 2.0 - $slack}]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      return 0
    }
    set covered 0
    foreach {delay_cell fast_ps slow_ps} $delay_cells {
      if {$fast_ps >= $need && $setup >= 2.0 * $slow_ps + 10.0} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# REGISTER GROUP ADVANCE
# A register that launches a missing path and hangs on no clock gate sits
# below a register group's clock buffer, which a chain of trim buffers
# delays to the partitions' flops. The chain's cells that feed only that
# group take SLVT twins one at a time from the trunk down, and then the
# group's buffer, until the paths from the group's registers keep the setup
# margin. A swap stays only while setup from the group gains, setup into its
# registers keeps the setup margin (or what it had, if less), the design's
# worst setup slack does not get worse, and hold from its registers keeps
# the hold margin or each of its misses can take a delay cell (see
# hold_misses_coverable). Groups with a port register or a sink that is
# not a register are left alone. On run 17's ECO database with the closing
# stage's parasitics, the write bus gate's enable (-48.9 ps) was launched by
# three registers of one group (u_uop_queue.front_valid,
# u_sequencer.col_credit[2] and col_active) behind 23 trim buffers, whose
# registers kept 41.8 ps of setup at their inputs and 6.8 ps of hold from
# their outputs. Returns the swaps.
proc register_group_advance {block margin_ps hold_margin_ps delay_cells} {
  set ports [port_registers $block]
  set swaps [dict create]
  set tried [dict create]
  # Once a group is advanced, a missing end's worst path may start in
  # another group (on run 17 the write bus gate's enable moved from
  # front_valid's group to other launchers): up to four rounds, each on the
  # groups that the last one had not tried.
  for {set round 0} {$round < 4} {incr round} {
    set round_swaps [register_group_advance_round $block $margin_ps $hold_margin_ps $delay_cells \
      $ports tried]
    if {$round_swaps eq "none"} {
      break
    }
    set swaps [dict merge $swaps $round_swaps]
  }
  return $swaps
}

# One round of the above on groups not yet in the dictionary named by
# tried_name;
# returns "none" when no such group launches a missing path.
proc register_group_advance_round {block margin_ps hold_margin_ps delay_cells ports tried_name} {
  upvar $tried_name tried
  set swaps [dict create]
  set buffers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin_ps] {
    set inst [cell_of_pin [get_property $path_end startpoint]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] \
        || [register_gate $inst] ne "NULL"} {
      continue
    }
    set buffer [net_driver_inst [[$inst findITerm CLK] getNet]]
    if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]] \
        || [dict exists $tried [$buffer getName]]} {
      continue
    }
    dict set tried [$buffer getName] 1
    lappend buffers $buffer
  }
  if {[llength $buffers] == 0} {
    return none
  }
  foreach buffer $buffers {
    set registers {}
    set others 0
    set port_count 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
        lappend registers $sink
        if {[dict exists $ports [$sink getName]]} {
          incr port_count
        }
      } else {
        incr others
      }
    }
    if {$others > 0 || $port_count > 0} {
      puts "register group advance: [$buffer getName] left alone ($port_count port registers, $others other sinks)"
      continue
    }
    set chain [list $buffer]
    set up [net_driver_inst [[$buffer findITerm A] getNet]]
    while {$up ne "NULL" && [string match clock_trim* [$up getName]]} {
      set sinks 0
      foreach iterm [[[$up findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks != 1} {
        break
      }
      set chain [linsert $chain 0 $up]
      set up [net_driver_inst [[$up findITerm A] getNet]]
    }
    set register_cells {}
    foreach inst $registers {
      lappend register_cells [get_cells [$inst getName]]
    }
    set outputs {Q QN}
    set setup_from [registers_worst $registers $outputs slack_max]
    set setup_floor [expr {min([registers_worst $registers {D} slack_max], $margin_ps)}]
    set hold_floor [expr {min([registers_worst $registers $outputs slack_min], $hold_margin_ps)}]
    set worst [worst_path_slack max]
    set kept 0
    foreach inst $chain {
      if {$setup_from >= $margin_ps} {
        break
      }
      set master [$inst getMaster]
      set twin [slvt_twin $inst]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      set new_setup_from [registers_worst $registers $outputs slack_max]
      set new_setup_to [registers_worst $registers {D} slack_max]
      set new_hold_from [registers_worst $registers $outputs slack_min]
      set new_worst [worst_path_slack max]
      set hold_kept [expr {$new_hold_from >= $hold_floor}]
      if {!$hold_kept && $new_setup_from > $setup_from && $new_setup_to >= $setup_floor \
          && $new_worst >= $worst} {
        set hold_kept [hold_misses_coverable $register_cells $hold_margin_ps $delay_cells 0]
      }
      if {$new_setup_from <= $setup_from || $new_setup_to < $setup_floor || $new_worst < $worst \
          || !$hold_kept} {
        $inst swapMaster $master
        puts [format "register group advance: %s undone at %s (setup from %.1f ps, setup to %.1f, hold from %.1f)" \
          [$buffer getName] [$inst getName] $new_setup_from $new_setup_to $new_hold_from]
        break
      }
      dict set swaps [$inst getName] [$master getName]
      set setup_from $new_setup_from
      set worst $new_worst
      incr kept
    }
    puts [format "register group advance: %s, %d registers, %d of %d cells swapped, setup from them %.1f ps" \
      [$buffer getName] [llength $registers] $kept [llength $chain] $setup_from]
  }
  return $swaps
}

# CLOCK GATE ENABLE SWAPS
# A path into a clock gate's enable is checked against the gate's own clock,
# which stands a whole branch ahead of the registers (about 220 ps on run
# 11's routed top), and the standard gate's setup is large: 57 to 67 ps for
# ICGx1 in RVT at SS in the kit's tables, against 41 to 54 in LVT and 34 to
# 49 in SLVT. The gates stay out of the data swaps with the rest of the
# clock network, and run 11's last setup miss was such an enable
# (u_uop_queue.input_data[31] to the write bus gate, -26.3 ps, 71 ps of
# setup in RVT). A gate whose enable misses the margin takes its LVT twin,
# then its SLVT twin, each kept only while its enable gains, hold from its
# registers keeps the hold margin or each of its misses can take a delay
# cell (see hold_misses_coverable), setup into them keeps the setup margin
# (or what each had before, if less), the enable's hold keeps its own
# floor, and the design's worst setup slack does not get worse. The faster
# twin clocks the branch a few ps earlier, which these checks bound. On run
# 17 the write bus gate's LVT twin took its enable from -45.8 to -31.3 ps
# and was undone for 2.7 ps of hold from its registers against 3.0. Gates
# with a port register (sign-off's skew bar), a partition or another gate
# below them are left alone.
proc clock_gate_enable_swaps {block margin_ps hold_margin_ps delay_cells} {
  set margin $margin_ps
  set hold_margin $hold_margin_ps
  set ports [port_registers $block]
  set swaps [dict create]
  set gates {}
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin_ps] {
    set pin [$path_end pin]
    set pin_name [get_full_name $pin]
    if {![string match */ENA $pin_name]} {
      continue
    }
    set inst [cell_of_pin $pin]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]] \
        || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend gates $inst
  }
  foreach gate $gates {
    set gate_name [$gate getName]
    lassign [gate_branch $gate] levels registers others
    set port_count 0
    foreach inst $registers {
      if {[dict exists $ports [$inst getName]]} {
        incr port_count
      }
    }
    if {$others > 0 || $port_count > 0} {
      puts "clock gate enable swap: $gate_name left alone ($port_count port registers, $others other sinks)"
      continue
    }
    set register_cells {}
    foreach inst $registers {
      lappend register_cells [get_cells [$inst getName]]
    }
    set enable [get_pins $gate_name/ENA]
    set outputs {Q QN}
    set enable_setup [get_property $enable slack_max]
    set enable_hold [get_property $enable slack_min]
    set hold_floor [expr {min([registers_worst $registers $outputs slack_min], $hold_margin)}]
    set setup_floor [expr {min([registers_worst $registers {D} slack_max], $margin)}]
    set enable_hold_floor [expr {min($enable_hold, $hold_margin)}]
    set worst [worst_path_slack max]
    set original [[$gate getMaster] getName]
    foreach flavour {L SL} {
      if {$enable_setup >= $margin} {
        break
      }
      set twin [twin_of $gate $flavour]
      if {$twin eq "NULL" || [$twin getName] eq [[$gate getMaster] getName]} {
        continue
      }
      set previous [$gate getMaster]
      $gate swapMaster $twin
      set new_enable_setup [get_property $enable slack_max]
      set new_enable_hold [get_property $enable slack_min]
      set new_hold_from [registers_worst $registers $outputs slack_min]
      set new_setup_to [registers_worst $registers {D} slack_max]
      set new_worst [worst_path_slack max]
      set hold_kept [expr {$new_hold_from >= $hold_floor}]
      if {!$hold_kept && $new_enable_setup > $enable_setup && $new_setup_to >= $setup_floor \
          && $new_enable_hold >= $enable_hold_floor && $new_worst >= $worst} {
        set hold_kept [hold_misses_coverable $register_cells $hold_margin $delay_cells 0]
      }
      if {$new_enable_setup <= $enable_setup || !$hold_kept \
          || $new_setup_to < $setup_floor || $new_enable_hold < $enable_hold_floor \
          || $new_worst < $worst} {
        $gate swapMaster $previous
        puts [format "clock gate enable swap: %s to %s undone (enable %.1f ps, hold from %.1f, setup to %.1f, hold at enable %.1f)" \
          $gate_name [$twin getName] $new_enable_setup $new_hold_from $new_setup_to $new_enable_hold]
        break
      }
      set enable_setup $new_enable_setup
      set worst $new_worst
      dict set swaps $gate_name $original
    }
    puts [format "clock gate enable swap: %s, %s, enable setup %.1f ps" $gate_name \
      [[$gate getMaster] getName] $enable_setup]
  }
  return $swaps
}

# ROUTE ON A ROUTED DATABASE
# The router can stop in pin access (DRT-1231, a pin without an access
# point) on a net that the ECO did not touch. That net's wires go too and
# the route runs again, up to four times; any other error, or a DRT-1231
# whose pin is not found, stops the stage. Returns the nets destroyed so.
proc eco_detailed_route {block rounds drc_file} {
  set destroyed {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $rounds -verbose 1 -output_drc $drc_file
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $destroyed
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 4} {
      error "ECO detailed route stopped: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO detailed route stopped at pin $pin, whose cell is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        error "ECO detailed route stopped at pin $pin, which has no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend destroyed [$net getName]
      puts "ECO detailed route: DRT-1231 at $pin, wires of [$net getName] destroyed"
    }
  }
}
