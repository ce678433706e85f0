source flow/common/platform.tcl
source flow/tsu_bank/settings.tcl

read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef [cell_lef $flavour]
}
read_lef $sram_lef
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name ok figure} {
  global failures
  if {$ok} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set srams {}
set stack_lx [$die xMax]
set stack_ly [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    set stack_lx [expr {min($stack_lx, [[$inst getBBox] xMin])}]
    set stack_ly [expr {min($stack_ly, [[$inst getBBox] yMin])}]
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as the layout sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, target %.1f +/- %.1f" $utilization $utilization_target $utilization_tolerance]

# SRAM PLACEMENT
# Orientation as planned, stacked flush with the core's right edge so that
# the pin edge faces the logic, in the planned order from the top
set placed_order {}
set stack_ok [expr {[llength $srams] == [llength $sram_stack]}]
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams] {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set right_gap [expr {[$core xMax] - [$box xMax]}]
  set status [$inst getPlacementStatus]
  set ok [expr {$orient eq $sram_orientation && $right_gap >= 0 && $right_gap < 0.06 * $dbu
    && $status in {FIRM LOCKED}}]
  verdict "sram [$inst getName]" $ok \
    "$orient at ([um [$box xMin]], [um [$box yMin]]), [um $right_gap] um from the core's right edge, $status"
  lappend placed_order [$inst getName]
}
set index 0
foreach pattern $sram_stack {
  if {![string match $pattern [lindex $placed_order $index]]} {
    set stack_ok 0
  }
  incr index
}
verdict "sram stack" $stack_ok "top to bottom: $placed_order, planned $sram_stack"

# KEEP-OUTS
# A hard placement blockage covers each SRAM and its halo, no row reaches
# into it, and no cell stands in it.
lassign $sram_halo halo_x halo_y
foreach inst $srams {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {min([$box xMax] + round($halo_x * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
        && [$region xMin] <= [$keep_out xMin] && [$region yMin] <= [$keep_out yMin]
        && [$region xMax] >= [$keep_out xMax] && [$region yMax] >= [$keep_out yMax]} {
      set covered 1
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      incr rows
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {$other ne $inst && [overlaps [$other getBBox] $keep_out]} {
      incr intruders
    }
  }
  verdict "keep-out [$inst getName]" [expr {$covered && $rows == 0 && $intruders == 0}] \
    "halo $halo_x x $halo_y um, hard blockage [expr {$covered ? "present" : "missing"}], $rows rows and $intruders cells inside"
}

# PINS
# Every signal pin on the die edge, on a column layer at the top and bottom
# edges and a row layer at the side edges. Each re-driven or chained pin
# sits at the same coordinate on the opposite edge as its partner, and
# supply pins are on M6 only.
set placed {}
set unplaced {}
set off_edge {}
set off_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge top
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
    set layers $column_layers
  } elseif {[$box yMin] == [$die yMin]} {
    set edge bottom
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
    set layers $column_layers
  } elseif {[$box xMin] == [$die xMin]} {
    set edge left
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
    set layers $row_layers
  } elseif {[$box xMax] == [$die xMax]} {
    set edge right
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
    set layers $row_layers
  } else {
    lappend off_edge "$name ([um [$box xMin]], [um [$box yMin]])"
    continue
  }
  if {[lsearch -exact $layers $layer] < 0} {
    lappend off_layer "$name ($layer, $edge)"
  }
  dict set placed $name [list $edge $along $layer]
}
verdict "pins placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal pins without a place [lrange $unplaced 0 4]"
verdict "pins edge" [expr {[llength $off_edge] == 0}] \
  "[dict size $placed] edge pins, [llength $off_edge] away from the die edge [lrange $off_edge 0 4]"
verdict "pins layer" [expr {[llength $off_layer] == 0}] \
  "[llength $off_layer] pins off their edge's layers [lrange $off_layer 0 4]"

set opposite {top bottom bottom top left right right left}
set pairs 0
set unpaired {}
foreach name [dict keys $placed] {
  if {[regexp {^(.*)_thru(\[\d+\])?$} $name -> base index]} {
    set partner $base$index
  } elseif {[regexp {^(lane|bank_rdata)_chain(\[\d+\])$} $name -> base index]} {
    set partner [expr {$base eq "lane" ? "lane_data" : "bank_rdata"}]$index
  } else {
    continue
  }
  incr pairs
  if {![dict exists $placed $partner]} {
    lappend unpaired "$name (no $partner)"
    continue
  }
  lassign [dict get $placed $name] edge along layer
  lassign [dict get $placed $partner] partner_edge partner_along partner_layer
  if {[dict get $opposite $edge] ne $partner_edge || $along != $partner_along || $layer ne $partner_layer} {
    lappend unpaired "$name ($edge [um $along] $layer, $partner $partner_edge [um $partner_along] $partner_layer)"
  }
}
verdict "pins straight" [expr {$pairs > 0 && [llength $unpaired] == 0}] \
  "$pairs pass-through pins, [llength $unpaired] off their partner's coordinate [lrange $unpaired 0 2]"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict "pins supply" [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers, planned M6"

# SCAN
# No flop without its scan twin; every scan flop on scan_en and in exactly
# one of the chains that run from scan_in[i] to scan_out[i], each clocked
# from clk alone
set plain_flops 0
set scan_flops {}
set enable_net [[$block findBTerm scan_en] getNet]
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      incr off_enable
    }
  }
}
verdict "scan flops" [expr {$plain_flops == 0 && $off_enable == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops flops without scan, $off_enable scan flops off scan_en"

# Chains are traced through the buffers that repair adds.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The nets that a net reaches through buffers, which repair may insert
proc buffered_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached] && $index < 64} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $reached $out] < 0} {
          lappend reached $out
        }
      }
    }
  }
  return $reached
}

set chained {}
set lengths {}
set chain_ok 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set reached 0
  set forks 0
  set domains {}
  while {$length <= [llength $scan_flops]} {
    set nets [buffered_nets $net]
    if {[lsearch -exact $nets $end_net] >= 0} {
      set reached 1
      break
    }
    set next {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] != 1} {
      set forks [expr {[llength $next] > 1}]
      break
    }
    set inst [lindex $next 0]
    incr length
    lappend chained [$inst getName]
    lappend domains [clock_root [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {!$reached || $forks || $domains ne "clk"} {
    set chain_ok 0
  }
  lappend lengths $length
  puts "  chain $chain: $length flops, [expr {$reached ? "reaches" : "does not reach"}] scan_out\[$chain\], clocks $domains"
}
set unique [llength [lsort -unique $chained]]
set all_chained [expr {$unique == [llength $chained] && $unique == [llength $scan_flops]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict "scan chains" [expr {$chain_ok && $all_chained && $spread <= 1}] \
  "$scan_chains chains of $lengths flops, $unique of [llength $scan_flops] scan flops chained"

# ROUTING LAYERS
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $max_level} {
        incr high_wires
      }
    }
  }
}
set block_max [$block getMaxRoutingLayer]
set block_max_name [expr {$block_max > 0 ? [[$tech findRoutingLayer $block_max] getName] : "unset"}]
verdict "routing layers" [expr {$block_max <= $max_level && $block_max > 0 && $high_pins == 0 && $high_wires == 0}] \
  "top routing layer $block_max_name, limit $max_routing_layer, $high_pins pins and $high_wires supply shapes above it"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
