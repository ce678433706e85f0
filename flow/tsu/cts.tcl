source flow/tsu/corners.tcl
source flow/tsu/geometry.tcl
source flow/tsu/clock_balance.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/tsu_bank/timing_report.tcl
source flow/tsu/clock_trunk.tcl
source flow/tsu/padding.tcl

suppress_message STA 1212
read_db $build_dir/place.odb
read_bank_corners
set geometry [floorplan_geometry]
apply_repair_dont_use
set block [ord::get_db_block]
set_top_layer_rc
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc $sdc_file
set_wire_rc -clock -layer M5
apply_placement_padding $block $geometry

# CLOCK GATE SPLITS
# The builder clones a gate whose registers lie in far clusters, and leaves
# the clone's net without a tree. Both operand entry gates, each with four
# registers 150 um below the other 576, came out of the builder with 576
# unbuffered loads on their clones, 2.8 ns of latency, and every other sink
# delayed to match it. Registers more than 100 um from the median of their
# gate's registers, if they are at most one in 32 of them, get a gate of
# their own beside them on the same enable before the trees are built. (At
# 60 um and up to half, the result and fill pipelines' gates split too,
# whose registers span their bands and which the builder leaves whole.)
proc split_far_gates {block limit_um} {
  set clock_net [[$block findBTerm clk] getNet]
  set limit [um $limit_um]
  set splits {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] < 8} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex [[$load getInst] getLocation] 0}]]
    set ys [lsort -integer [lmap load $loads {lindex [[$load getInst] getLocation] 1}]]
    set median_x [lindex $xs [expr {[llength $xs] / 2}]]
    set median_y [lindex $ys [expr {[llength $ys] / 2}]]
    set far {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      if {abs($x - $median_x) + abs($y - $median_y) > $limit} {
        lappend far $load
      }
    }
    if {$far eq {} || 32 * [llength $far] > [llength $loads]} {
      continue
    }
    set name [$inst getName]_split
    set split [odb::dbInst_create $block [$inst getMaster] $name]
    set split_net [odb::dbNet_create $block [$gated_net getName]_split]
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "GCLK"} {
        [$split findITerm GCLK] connect $split_net
      } elseif {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        [$split findITerm $pin_name] connect [$pin getNet]
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $split_net
    }
    $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $split setPlacementStatus PLACED
    lappend splits "$name [llength $far] of [llength $loads]"
  }
  return $splits
}
set gate_splits [split_far_gates $block 100.0]
foreach split $gate_splits {
  puts "clock gate split: $split"
}
if {[llength $gate_splits]} {
  global_connect
  detailed_placement
}

# CLOCK SINKS
# The port's net holds the partition clock pins, the clock gates and the
# registers that no gate drives. The partition pins leave it while the
# trees are built, or the builder puts them on a macro tree.
set clock_net [[$block findBTerm clk] getNet]
set bank_pins {}
set gates {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend bank_pins $iterm
    $iterm disconnect
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$iterm isInputSignal]} {
    lappend ungated $iterm
  }
}

# TRUNK PLANS
# Two combs from a root at the clock port, both along the bottom band. The
# partition comb rises beside the clock pins, on each copy's left edge, and
# stops at each pin. The register comb rises in the left band and in both
# column channels, the second going on up the spine, with ribs along both
# row channels and the top band. Buffer sites are at most 60 um apart.
set pitch 60.0
set port_box [[$block findBTerm clk] getBBox]
set root_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
lassign [dict get $geometry bottom_band] bottom_x1 bottom_y1 bottom_x2 bottom_y2
set back_y [expr {($bottom_y1 + $bottom_y2) / 2.0}]
lassign [dict get $geometry left_band] left_x1 left_y1 left_x2 left_y2
set left_x [expr {($left_x1 + $left_x2) / 2.0}]
lassign [dict get $geometry top_band] top_x1 top_y1 top_x2 top_y2
set top_y [expr {($top_y1 + $top_y2) / 2.0}]
lassign [dict get $geometry vertical_spine] spine_x1 spine_y1 spine_x2 spine_y2
set end_x [expr {$bottom_x2 - 2.0}]

set risers [list [list $left_x $top_y {}]]
set ribs [list [list $top_y $left_x [expr {$spine_x2 - 2.0}]]]
foreach channel [dict get $geometry channels] {
  lassign $channel x1 y1 x2 y2
  if {$y2 - $y1 > $x2 - $x1} {
    lappend risers [list [expr {($x1 + $x2) / 2.0}] $top_y {}]
  } else {
    lappend ribs [list [expr {($y1 + $y2) / 2.0}] $left_x $end_x]
  }
}
set register_sites [trunk_comb $root_x $back_y $left_x $end_x $risers $ribs $pitch]

set column_pins [dict create]
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  dict lappend column_pins [to_um [$box xMin]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bank_risers {}
dict for {x ys} $column_pins {
  lappend bank_risers [list [expr {$x - 4.0}] [tcl::mathfunc::max {*}$ys] $ys]
}
set bank_xs [lmap riser $bank_risers {lindex $riser 0}]
set bank_sites [trunk_comb $root_x $back_y [tcl::mathfunc::min {*}$bank_xs] [tcl::mathfunc::max {*}$bank_xs] \
  $bank_risers {} $pitch]

# UNGATED REGISTERS
# Grouped by their nearest register site, and each group halved along its
# longer side until it holds at most 16 registers within 40 um, each behind
# a buffer of its own at its centre, so that the trunk sees one pin. The
# builder takes no net that a buffer drives, so a group gets no tree below
# its buffer and must stay small for the slew.
set groups [dict create]
foreach iterm $ungated {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [nearest_site $register_sites [to_um $x] [to_um $y]] $iterm
}
set group_buffers {}
set group_index 0
dict for {site members} $groups {
  foreach part [split_group $members 16 40.0] {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs [to_um $x]
      lappend ys [to_um $y]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name register_group_[incr group_index]_clock_buffer
    if {[llength $pins] == 1} {
      set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name]
    } else {
      set buffer [insert_buffer -net [$clock_net getName] -load_pins $pins \
        -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] -buffer_name $name]
    }
    lappend group_buffers [sta::sta_to_db_inst $buffer]
  }
}

# GATED TREES
# The builder makes a tree below each gate and for the register port
# clock, and nothing above them.
set leaf_nets {}
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend leaf_nets [[$iterm getNet] getName]
    }
  }
}
set register_clock_net [[$block findBTerm reg_clk] getNet]
lappend leaf_nets [$register_clock_net getName]
foreach iterm [$register_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The builder splits its net list at white space, so the names go in bare.
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# CLONED GATES
# The builder's clone of a gate gets no tree below it. One clone drove three
# registers in two groups 75 um apart, legs too short for the wire repair
# below, at 250 ps of clock slew. Its registers are grouped within 20 um of
# each other, the clone moves to its first group and each other group gets a
# gate of its own on the same enable.
proc split_clone_gates {block clock_net gates limit_um} {
  set limit [um $limit_um]
  set splits {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $gates} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach load [$gated_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $limit} {
          lset groups $index 1 [concat [lindex $groups $index 1] [list $load]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $load]]
      }
    }
    set index 0
    foreach group $groups {
      set members [lindex $group 1]
      set sum_x 0
      set sum_y 0
      foreach load $members {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set gate $inst
      if {$index > 0} {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_group$index]
        set group_net [odb::dbNet_create $block [$gated_net getName]_group$index]
        foreach pin [$inst getITerms] {
          set pin_name [[$pin getMTerm] getName]
          if {$pin_name eq "GCLK"} {
            [$gate findITerm GCLK] connect $group_net
          } elseif {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
            [$gate findITerm $pin_name] connect [$pin getNet]
          }
        }
        foreach load $members {
          $load disconnect
          $load connect $group_net
        }
        lappend splits "[$gate getName] [llength $members] of [$inst getName]"
      }
      $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  return $splits
}
set clone_splits [split_clone_gates $block $clock_net $gates 20.0]
foreach split $clone_splits {
  puts "cloned gate split: $split"
}
if {[llength $clone_splits]} {
  global_connect
}

# The builder clones a gate whose registers lie far apart, and the clone
# takes its clock from the port's net as the gate did. Left there it was
# clocked 370 ps ahead of its registers' balanced arrival, so clones hang on
# the trunk like every other gate.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $gates} {
    lappend gates $inst
    puts "clock gate [$inst getName] added by the tree builder"
  }
}
# A gate that still drives many registers itself got no tree
foreach inst $gates {
  set registers 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 32} {
    error "clock gate [$inst getName] drives $registers registers with no tree below it"
  }
}

# TRUNKS
# Each clock gate and group buffer hangs on its nearest register site, and
# each partition pin on its own site of the partition comb.
set register_loads [dict create]
set sinks [dict create]
foreach inst [concat $gates $group_buffers] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  lassign [$inst getLocation] x y
  set site [nearest_site $register_sites [to_um $x] [to_um $y]]
  dict lappend register_loads $site $iterm
  dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" [list $iterm [registers_below $inst] 0.0]
}
set bank_loads [dict create]
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set site [nearest_site $bank_sites [to_um [$box xMin]] [to_um [$box yMin]]]
  dict lappend bank_loads $site $iterm
}
set register_trunk [build_trunk $block $register_sites $register_loads $clock_net BUFx16f_ASAP7_75t_L register_clock_buffer]
set bank_trunk [build_trunk $block $bank_sites $bank_loads $clock_net BUFx16f_ASAP7_75t_SL bank_clock_buffer]

# Each partition pin gets a driver of its own beside it, so that the delay
# put ahead of it later never drives the pin's load.
set bank_tree_ps [bank_clock_tree_ps $bank_lib_ss]
set bank_drivers [dict create]
dict for {site pins} $bank_loads {
  foreach iterm $pins {
    set bank [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set buffer [insert_buffer -load_pins [get_pins $bank/clk] -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list [expr {[to_um [$box xMin]] - 2.0}] [to_um [$box yMin]]] -buffer_name ${bank}_clock_buffer]
    set driver [[sta::sta_to_db_inst $buffer] findITerm A]
    dict lappend bank_drivers $site $driver
    dict set sinks "[[$driver getInst] getName]/A" [list $driver [list $bank] $bank_tree_ps]
  }
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# CLOCK WIRES
# Repeaters on the gated trees' long legs, such as a gate that sits at one
# end of its registers, before the latencies are measured.
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# LATENCY BALANCE
# Every sink is brought to the latest one at the start, or 25 ps past it (see
# above): a clock gate or group buffer by
# the mean arrival of its registers, a partition pin by its arrival plus the
# view's clock tree path. Delay goes in as buffer chains, hoisted up each
# trunk as far as the sinks below share it.
set step_ps 19.0
set trim_cell BUFx2_ASAP7_75t_L
set site_sinks [dict create]
foreach {kind loads} [list register $register_loads bank $bank_drivers] {
  set by_site [dict create]
  dict for {site pins} $loads {
    foreach iterm $pins {
      dict lappend by_site $site "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set site_sinks $kind $by_site
}
# INPUT PORT REGISTERS
# An input's minimum delay counts from a reference register's early clock,
# and its capture register's late clock carries the derate, about 33 ps at
# the fast corner: each of the 1,088 operand and fill inputs took six hold
# buffers, 6,900 in all, most of them in the operand spine, whose tracks
# overflowed. Every sink but those that clock an input's first register is
# brought a further 25 ps late, so that those registers clock ahead of the
# mean, still within the port registers' skew bar.
proc input_port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(clk|reg_clk|scan_en|scan_in.*)$} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return $found
}
set advance_ps 25.0
set input_registers [input_port_registers $block]
set port_sinks [dict create]
dict for {name sink} $sinks {
  foreach register [lindex $sink 1] {
    if {[dict exists $input_registers $register]} {
      dict set port_sinks $name 1
      break
    }
  }
}
puts "input port registers [dict size $input_registers], on [dict size $port_sinks] sinks"

set trim_buffers 0
set trim_chains 0
for {set round 0} {$round < 5} {incr round} {
  set arrivals [register_arrivals]
  set means [dict create]
  dict for {name sink} $sinks {
    lassign $sink iterm registers inside
    set values [lmap register $registers {dict get $arrivals $register}]
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $inside}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "latency balance round %d: sinks %.1f to %.1f ps" $round $earliest $latest]
  if {$round == 0} {
    set target $latest
  }
  set needs [dict create]
  dict for {name mean} $means {
    set goal [expr {[dict exists $port_sinks $name] ? $target : $target + $advance_ps}]
    dict set needs $name [expr {max(0.0, $goal - $mean)}]
  }
  if {[tcl::mathfunc::max {*}[dict values $needs]] < $step_ps / 2.0} {
    break
  }
  set inserted 0
  foreach {kind sites trunk prefix} [list register $register_sites $register_trunk register_clock_buffer \
                                          bank $bank_sites $bank_trunk bank_clock_buffer] {
    set delays [hoist_delays $sites [dict get $site_sinks $kind] $needs]
    dict for {edge delay} $delays {
      set count [expr {$round < 2 ? int(floor($delay / $step_ps)) : int(round($delay / $step_ps))}]
      if {$count <= 0} {
        continue
      }
      if {[string is integer $edge]} {
        set iterm [[lindex [dict get $trunk $edge] 0] findITerm A]
      } else {
        set iterm [lindex [dict get $sinks $edge] 0]
      }
      delay_chain $block $iterm $count $trim_cell clock_trim_${round}_[incr trim_chains]
      incr inserted $count
    }
  }
  puts "latency balance round $round: $inserted trim buffers"
  incr trim_buffers $inserted
  detailed_placement
  estimate_parasitics -placement
}

# SCAN ORDER BY LEAF
# A shift path between registers of two leaves carries the derate of both
# branches below their common point, and half of the links along the walk
# needed hold buffers (4,888 scan inputs, 14,099 buffers in all). In each
# run of 64 links the registers are regrouped by leaf clock net, in walk
# order otherwise, so that most links stay under one leaf.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        dict set ::scan_path_buffers [$inst getName] $inst
      }
    }
  }
  return ""
}

# The first and last register keep their place, and with it the links to
# the partition chain's end and to the scan_out port.
proc restitch_chain {head_net} {
  set order {}
  set net $head_net
  while {[set flop [scan_successor $net]] ne ""} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $order] < 3} {
    return 0
  }
  set regrouped {}
  set inner [lrange $order 1 end-1]
  for {set first 0} {$first < [llength $inner]} {incr first 64} {
    set run [lrange $inner $first [expr {$first + 63}]]
    set groups [dict create]
    foreach flop $run {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    dict for {leaf flops} $groups {
      lappend regrouped {*}$flops
    }
  }
  lappend regrouped [lindex $order end]
  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach flop $regrouped {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return [llength $order]
}

# Buffers on the old links left with no load after the restitch
proc remove_idle_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    dict for {name inst} $::scan_path_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      dict unset ::scan_path_buffers $name
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Each chain of the top begins on the net of a partition's scan_out pin
# that reaches a top register.
set ::scan_path_buffers [dict create]
set restitched 0
set chains_found 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[scan_successor [$iterm getNet]] ne ""} {
      incr restitched [restitch_chain [$iterm getNet]]
      incr chains_found
    }
  }
}
if {$chains_found != 4} {
  error "found $chains_found top chains after the partitions, expected 4"
}
puts "scan registers regrouped by leaf: $restitched; idle buffers removed: [remove_idle_buffers $block]"
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The budgets now count from the mean register arrival. The scan enable is
# left free so that its paths to every scan flop and clock gate, and the
# shift paths along the chains, get their hold repair against the functional
# clock, which has the shift clock's edges for hold. Its setup is not timed
# here: the shift mode's SDC leaves it free and times it there against the
# shift clock, from a 4 ns budget outside the port.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The repairs leave the balanced tree's buffers as built: a threshold swap
# on one of them pulled a capture register 70 ps early. The gates stay free,
# since their enable nets need repair.
set clock_cells {}
foreach inst [clock_network_insts $block {clk reg_clk}] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
    set_dont_touch [get_cells [$inst getName]]
  }
}
# Repeaters at most 100 um apart, as on the global routes, and slews kept
# 20% under the kit's limit. Run 17's routed top had 53 pins over the ECO
# stage's 300 ps after extraction (up to 575 ps on u_bank1's scan links;
# flop outputs of the result pipeline driving 40 to 100 um to the res_data
# port buffers by the notch at 310 to 400 ps), whose 46 slew buffers were
# legalized into the routed bands and their nets routed again, on which the
# ECO route stalled; a net repaired here is routed with the rest.
repair_design -max_wire_length 100 -slew_margin 20
global_connect

set tree_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tree_hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]

# TIMING REPAIR
# Setup at the slow corner, hold at both, with margin for the step to
# extracted parasitics and to flat timing. Each repair that adds cells is
# legalized before the next one reads the timing: run 13 legalized once, at
# the end, and that step moved cells 43,568 um in all (up to 39.4 um, the
# top band's cells padded by three sites) and took setup from -16.3 ps in
# the session to -66.5 ps. The last setup pass is asked for threshold swaps
# alone, which keep the footprint; the repairer still sized some cells up
# (150 on run 15), and the legalization after it moved 109 cells 74 um.
proc legalize_repairs {block geometry label} {
  apply_placement_padding $block $geometry
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {60 60}
  set moved 0
  set total 0
  set worst 0
  dict for {name location} $before {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > 0} {
      incr moved
      set total [expr {$total + $distance}]
      set worst [expr {max($worst, $distance)}]
    }
  }
  estimate_parasitics -placement
  set line [format "legalization after %s: %d cells moved, %.0f um in all, at most %.1f um; setup %s ps, hold %s ps" \
    $label $moved [to_um $total] [to_um $worst] \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
  puts $line
  return $line
}
set legalizations {}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
lappend legalizations [legalize_repairs $block $geometry "setup repair"]
# The kit's delay cells serve hold, which the platform's list bars with
# every fractional drive: with buffers alone, 10,658 went in
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
# Flow margin on the ports' hold, for this repair alone: the core clock's
# data input ports get a second minimum input delay 20 ps before the SDC's.
# On run 17 hold from the fill_data ports into the fill pipeline's input
# registers lost 20 ps between this stage's estimate (+8.3 ps at FF) and
# the routed extraction (-11.6 ps): the capture clock came 11.8 ps later and
# the reference register 8.4 ps earlier. The ECO stage then put 143 delay
# cells among the fill_data pins in the bottom band, where its route
# stalled. The earlier delay stays for the rest of this stage (with
# -add_delay the timer keeps the smaller of two minimum delays), so the
# stage's own hold figures read those ports with the margin; every later
# stage reads the SDC afresh.
set port_hold_reference [at_mean_arrival clk]
set port_hold_ports [get_ports {uop_valid uop_data fill_valid fill_data opnd_valid opnd_data opnd_mask
  res_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$port_hold_reference -min -[input PORT_HOLD_MARGIN_PS 20] -add_delay $port_hold_ports
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 40
set_dont_use $delay_cells
global_connect
lappend legalizations [legalize_repairs $block $geometry "hold repair"]
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap
lappend legalizations [legalize_repairs $block $geometry "threshold swaps"]
foreach inst $clock_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
check_placement -verbose

write_db $build_dir/cts.odb

# REPORTS
set report [open $build_dir/cts.rpt w]
puts $report "sdc $sdc_file, scan_en free for hold, its setup not timed here (timed in the shift mode)"
puts $report "clock_gate_splits [llength $gate_splits]"
puts $report "cloned_gate_splits [llength $clone_splits]"
puts $report "clock_trim_buffers $trim_buffers"
puts $report "after_tree_worst_setup_slack_ps $tree_wns"
puts $report "after_tree_worst_hold_slack_ps $tree_hold_wns"
foreach line $legalizations {
  puts $report $line
}
stage_report $report $block
puts $report [format "peak_bin_density_top_band_pct %.1f" [peak_bin_density $block [dict get $geometry top_band]]]
puts $report [format "peak_bin_density_vertical_spine_pct %.1f" [peak_bin_density $block [dict get $geometry vertical_spine]]]
close $report
report_clock_skew > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  >> $build_dir/cts_paths.rpt
