source flow/common/open.tcl
source flow/tsu_bank/settings.tcl

read_verilog $build_dir/synth.v
link_design $design
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DIE AND CORE
set site_width 0.054
set row_height 0.270
set core_right [expr {$core_margin + floor(($bank_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_top [expr {$core_margin + floor(($bank_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != [llength $sram_stack]} {
  error "expected [llength $sram_stack] instances of $sram_master, found [llength $srams]"
}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

set sram_x [expr {$core_lx + floor(($core_ux - $sram_width - $core_lx) / $site_width + 1e-6) * $site_width}]
set sram_top $core_uy
set sram_places {}
foreach pattern $sram_stack {
  set matches [lsearch -all -inline -glob $srams $pattern]
  if {[llength $matches] != 1} {
    error "SRAM pattern $pattern matches [llength $matches] instances"
  }
  set sram [lindex $matches 0]
  # The pins are on M4 every 0.144 um from the SRAM's origin. A y that is a
  # multiple of 2.16 um puts every pin on an M4 track and keeps the origin
  # on a row; off the tracks the detailed router found no access point.
  set sram_y [expr {floor(($sram_top - $sram_height) / $sram_y_step + 1e-6) * $sram_y_step}]
  place_macro -macro_name $sram -location [list $sram_x $sram_y] -orientation $sram_orientation -exact
  [$block findInst $sram] setPlacementStatus FIRM
  lappend sram_places [list $sram $sram_x $sram_y]
  set sram_top [expr {$sram_y - $sram_gap}]
}
set stack_lx $sram_x
set stack_ly [lindex $sram_places end 2]

# KEEP-OUTS
# A hard blockage covers each SRAM and its halo; the strip on the pin side
# takes logic only up to the set density. It reaches one row further above
# and below: the grid makes no rail via inside the halo, so a row whose
# rail runs along the halo's edge was fed only from the stack's left side
# (0.65% on VSS at a row of input buffers under the stack).
lassign $sram_halo halo_x halo_y
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach place $sram_places {
  lassign $place sram x y
  create_blockage -region [list \
    [expr {$x - $halo_x}] [expr {max($y - $halo_y - $row_height, $core_ly)}] \
    [expr {min($x + $sram_width + $halo_x, $core_ux)}] [expr {min($y + $sram_height + $halo_y + $row_height, $core_uy)}]]
}
set strip_ux [expr {$stack_lx - $halo_x}]
create_blockage \
  -region [list [expr {$strip_ux - $hold_strip_width}] [expr {$stack_ly - $halo_y}] $strip_ux $core_uy] \
  -max_density $hold_strip_density

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y [expr {$halo_y + $row_height}]

# STRAP POSITIONS
# Pins keep clear of the straps that pdn.tcl draws, with 0.3 um to spare
# for the grid's snapping to tracks.
proc on_strap {position origin offset pitch pair} {
  set phase [expr {fmod($position - $origin - $offset, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase < $pair + 0.3 || $phase > $pitch - 0.3}]
}
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]

# PIN NAMES
proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    if {[string match $pattern $base] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc bit {port index} {
  return "$port\[$index\]"
}

# A chained group of three 64-bit slots puts bit b of every slot side by
# side, so that the path from a slot to the next slot's re-driven pin moves
# by one column only.
proc slot_lines {first_edge_port second_edge_port second_slots} {
  set lines {}
  for {set b 0} {$b < 64} {incr b} {
    for {set slot 0} {$slot < 3} {incr slot} {
      set index [expr {64 * $slot + $b}]
      set second [expr {$slot < $second_slots ? [bit $second_edge_port $index] : ""}]
      lappend lines [list [bit $first_edge_port $index] $second]
    }
  }
  return $lines
}

proc shared_lines {block patterns} {
  set lines {}
  foreach pattern $patterns {
    foreach name [port_bits $block $pattern] {
      if {[string match *_thru* $name]} {
        continue
      }
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set thru [bit ${base}_thru $index]
      } else {
        set thru ${name}_thru
      }
      lappend lines [list $name $thru]
    }
  }
  return $lines
}

# Columns list {top pin, bottom pin}, rows {left pin, right pin}.
set column_lines {}
foreach group $column_groups {
  switch $group {
    lanes {
      lappend column_lines {*}[slot_lines lane_data lane_chain 2]
    }
    commands {
      lappend column_lines {*}[shared_lines $block {rst_n scan_en ctl_*}]
    }
    write_bus {
      for {set chunk 0} {$chunk < 8} {incr chunk} {
        for {set b 0} {$b < 8} {incr b} {
          set index [expr {8 * $chunk + $b}]
          lappend column_lines [list [bit wbus_mask $index] [bit wbus_mask_thru $index]]
        }
        for {set b 0} {$b < 64} {incr b} {
          set index [expr {64 * $chunk + $b}]
          lappend column_lines [list [bit wbus_data $index] [bit wbus_data_thru $index]]
        }
      }
    }
    fill {
      foreach line [slot_lines fill_word fill_word_thru 2] {
        lappend column_lines [list [lindex $line 1] [lindex $line 0]]
      }
    }
    default {
      error "unknown column group $group"
    }
  }
}
set row_lines {}
foreach group $row_groups {
  switch $group {
    read_data {
      lappend row_lines {*}[slot_lines bank_rdata bank_rdata_chain 2]
    }
    read_bus_low {
      for {set i 0} {$i < 256} {incr i} {
        lappend row_lines [list [bit rbus_data $i] [bit rbus_data_thru $i]]
      }
    }
    read_bus_high {
      for {set i 256} {$i < 512} {incr i} {
        lappend row_lines [list [bit rbus_data $i] [bit rbus_data_thru $i]]
      }
    }
    misc {
      foreach pattern $misc_row_pins {
        foreach name [port_bits $block $pattern] {
          lappend row_lines [list $name ""]
        }
      }
    }
    default {
      error "unknown row group $group"
    }
  }
}

# PIN SITES
# Every other track of each layer, clear of the straps, the corners and,
# for the lower layer, the SRAM stack and its halo.
set tech [[ord::get_db] getTech]
lassign $sram_halo halo_x halo_y
set sram_lx [expr {$stack_lx - $halo_x - $hold_strip_width}]
set sram_ly [expr {$stack_ly - $halo_y}]
set site_lo $pin_margin

set column_sites {}
foreach layer $column_layers {
  lassign [dict get $pin_tracks $layer] origin step
  set step [expr {$step * [dict get $pin_track_step $layer]}]
  for {set x [expr {$origin + $step * ceil(($site_lo - $origin) / $step)}]} {$x <= $bank_width - $pin_margin} {set x [expr {$x + $step}]} {
    if {$layer eq "M5" && [on_strap $x $core_lx $m5_offset $m5_pitch $m5_pair]} {
      continue
    }
    if {$layer eq "M5" && $x > $core_ux - $m5_pair - $m5_edge_inset - 0.3} {
      continue
    }
    if {$layer eq "M3" && $x > $sram_lx - 0.3} {
      continue
    }
    lappend column_sites [list $x $layer]
  }
}
set column_sites [lsort -real -index 0 $column_sites]

set row_sites {}
foreach layer $row_layers {
  lassign [dict get $pin_tracks $layer] origin step
  set step [expr {$step * [dict get $pin_track_step $layer]}]
  for {set y [expr {$origin + $step * ceil(($site_lo - $origin) / $step)}]} {$y <= $bank_height - $pin_margin} {set y [expr {$y + $step}]} {
    if {$layer eq "M6" && [on_strap $y $core_ly $m6_offset $m6_pitch $m6_pair]} {
      continue
    }
    if {$layer eq "M6" && $y > $sram_ly - 0.3 && [on_strap $y $core_ly $m6_offset $sram_m6_pitch $m6_pair]} {
      continue
    }
    if {$layer eq "M4" && $y > $sram_ly - 0.3} {
      continue
    }
    lappend row_sites [list $y $layer]
  }
}
set row_sites [lsort -real -index 0 $row_sites]

# PLACE
# Lines spread evenly over the sites of their edges.
proc pin_size {layer along} {
  global pin_depth
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double([[ord::get_db_block] getDefUnits])}]
  if {$along eq "x"} {
    return [list $width $pin_depth]
  }
  return [list $pin_depth $width]
}
proc place_lines {lines sites along edges} {
  global bank_width bank_height
  if {[llength $sites] < [llength $lines]} {
    error "[llength $lines] pin lines on [llength $sites] sites ($edges)"
  }
  set step [expr {double([llength $sites]) / [llength $lines]}]
  set index 0
  foreach line $lines {
    lassign [lindex $sites [expr {int($index * $step)}]] position layer
    foreach name $line edge $edges {
      if {$name eq ""} {
        continue
      }
      if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pin $name of the pin plan is not a port"
      }
      switch $edge {
        top {set location [list $position $bank_height]}
        bottom {set location [list $position 0]}
        left {set location [list 0 $position]}
        right {set location [list $bank_width $position]}
      }
      place_pin -pin_name $name -layer $layer -location $location \
        -pin_size [pin_size $layer $along] -force_to_die_boundary
    }
    incr index
  }
  return $step
}
set column_step [place_lines $column_lines $column_sites x {top bottom}]
set row_step [place_lines $row_lines $row_sites y {left right}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place in the pin plan"
  }
}

write_db $build_dir/floorplan.odb

# REPORT
set cell_area 0.0
set flop_area_gain 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set flop_area_gain [expr {$flop_area_gain + $twin_area - $area}]
  }
}
# Pins that a feedthrough cell drives get no port buffer.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match *_thru* $name] && ![regexp {^(lane_data|bank_rdata)\[(6[4-9]|[7-9]\d|1\d\d)\]$} $name]} {
    incr buffered_ports
  }
}
set port_buffer_area [expr {$buffered_ports * [$port_buffer getWidth] * [$port_buffer getHeight] / double($dbu * $dbu)}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set used [expr {$cell_area + $flop_area_gain + $port_buffer_area + $macro_area + $tap_area}]
set scale_for_target [expr {sqrt($used / ($utilization_target / 100.0) / $core_area)}]

set report [open $build_dir/floorplan.rpt w]
puts $report "die_um $bank_width x $bank_height"
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_swap_area_um2 %.1f" $flop_area_gain]
puts $report [format "port_buffer_area_um2 %.1f" $port_buffer_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_estimate_pct %.1f" [expr {100.0 * $used / $core_area}]]
puts $report [format "outline_for_%.0f_pct_um %.2f x %.2f" $utilization_target \
  [expr {($core_ux - $core_lx) * $scale_for_target + 2 * $core_margin}] [expr {($core_uy - $core_ly) * $scale_for_target + 2 * $core_margin}]]
foreach place $sram_places {
  lassign $place sram x y
  puts $report [format "sram %s %s at %.3f %.3f" $sram $sram_orientation $x $y]
}
puts $report [format "columns %d on %d sites of %s, one every %.2f sites" \
  [llength $column_lines] [llength $column_sites] $column_layers $column_step]
puts $report [format "rows %d on %d sites of %s, one every %.2f sites" \
  [llength $row_lines] [llength $row_sites] $row_layers $row_step]
puts $report ""
puts $report "pin plan"
puts $report [format "%-18s %-6s %-6s %s" port pins edge span_um]
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  regsub {\[\d+\]$} [$bterm getName] {} base
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$cy < 0.5} {
    set edge bottom
    set along $cx
  } elseif {$cy > $bank_height - 0.5} {
    set edge top
    set along $cx
  } elseif {$cx < 0.5} {
    set edge left
    set along $cy
  } else {
    set edge right
    set along $cy
  }
  dict lappend groups "$base $edge" $along
}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key base edge
  set values [dict get $groups $key]
  puts $report [format "%-18s %-6d %-6s %.3f-%.3f" $base [llength $values] $edge \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $report
