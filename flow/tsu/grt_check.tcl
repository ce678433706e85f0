source flow/tsu/setup.tcl
source flow/tsu/geometry.tcl

read_db $build_dir/place.odb
read_bank_timing
read_sdc $sdc_file
set_top_layer_rc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set geometry [floorplan_geometry]
set limit_pct 70.0

# GLOBAL ROUTE
# Over a partition the top owns M7 alone. The abstracts already close M1 to
# M6 there, and the region adjustment takes the same layers from the router
# so that no top net can take them when it runs short elsewhere.
set_routing_layers -signal M2-M7 -clock M2-M7
set partition_layers {M2 M3 M4 M5 M6}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  foreach layer $partition_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
# Rip-up rounds are bounded so that a floorplan that cannot be routed still
# gives its table in reasonable time.
set congestion_rounds [input CONGESTION_ROUNDS 30]
global_route -allow_congestion -congestion_iterations $congestion_rounds -verbose -congestion_report_file $build_dir/r1_congestion.rpt

# CUTS
# A cut is a line across the unit. Tracks of a layer that cross it are free,
# blocked (inside a partition or the notch, or under a supply wire) or used
# (a net's route guide on that layer spans the line). Guides are a gcell
# wide, so a net that ends in the gcell on the line counts as crossing: the
# figure is an upper bound.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked_at {layer along across vertical_cut} {
  global geometry partition_boxes
  if {$vertical_cut} {
    set x [um $across]
    set y [um $along]
  } else {
    set x [um $along]
    set y [um $across]
  }
  lassign [dict get $geometry notch] nx1 ny1 nx2 ny2
  if {$x >= [um $nx1] && $y >= [um $ny1]} {
    return 1
  }
  if {[$layer getRoutingLevel] <= 6} {
    foreach box $partition_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        return 1
      }
    }
  }
  return 0
}

# Supply wires on a layer, as intervals across each cut
proc supply_intervals {layer vertical_cut position} {
  global block
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set intervals {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$vertical_cut} {
          if {[$wire xMin] <= $position && [$wire xMax] >= $position} {
            lappend intervals [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
          }
        } else {
          if {[$wire yMin] <= $position && [$wire yMax] >= $position} {
            lappend intervals [list [expr {[$wire xMin] - $keep}] [expr {[$wire xMax] + $keep}]]
          }
        }
      }
    }
  }
  return $intervals
}

# Guides on M2 to M6 over a partition are wires that cannot be built: they
# are counted apart as overflow and left out of the cuts.
proc over_partition {layer x y} {
  global partition_boxes
  if {[$layer getRoutingLevel] > 6} {
    return 0
  }
  foreach box $partition_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

set guides {}
set impossible {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[over_partition $layer $x $y] && max([$box dx], [$box dy]) > 2 * min([$box dx], [$box dy])} {
      dict set impossible [$net getName] 1
      continue
    }
    lappend guides [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
  }
}

proc guide_crossings {vertical_cut position from to} {
  global guides
  set crossings {}
  foreach guide $guides {
    lassign $guide layer x1 y1 x2 y2 net
    if {$vertical_cut} {
      set low $x1
      set high $x2
      set at [expr {($y1 + $y2) / 2}]
      set span [expr {$x2 - $x1}]
      set gcell [expr {$y2 - $y1}]
    } else {
      set low $y1
      set high $y2
      set at [expr {($x1 + $x2) / 2}]
      set span [expr {$y2 - $y1}]
      set gcell [expr {$x2 - $x1}]
    }
    if {$low < $position && $high > $position && $span > $gcell && $at >= $from && $at <= $to} {
      dict set crossings $layer $net 1
    }
  }
  return $crossings
}

proc measure_cut {name vertical_cut position from to layers} {
  global block tech limit_pct
  set position_dbu [um $position]
  set from_dbu [um $from]
  set to_dbu [um $to]
  set crossings [guide_crossings $vertical_cut $position_dbu $from_dbu $to_dbu]
  set rows {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical_cut ? [$grid getGridY] : [$grid getGridX]}]
    set supply [supply_intervals $layer $vertical_cut $position_dbu]
    set total 0
    set blocked 0
    set straps 0
    foreach track $tracks {
      if {$track < $from_dbu || $track > $to_dbu} {
        continue
      }
      incr total
      if {[blocked_at $layer [to_um $track] $position $vertical_cut]} {
        incr blocked
        continue
      }
      foreach interval $supply {
        if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
          incr straps
          break
        }
      }
    }
    set used [expr {[dict exists $crossings $layer_name] ? [dict size [dict get $crossings $layer_name]] : 0}]
    set open [expr {$total - $blocked}]
    set pct [expr {$open > 0 ? 100.0 * ($used + $straps) / $open : 0.0}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    lappend rows [format "%-28s %-3s tracks %5d supply %4d signal %5d used_pct %5.1f %s" \
      $name $layer_name $open $straps $used $pct $verdict]
  }
  return $rows
}

lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
set bank_w [dict get $geometry bank_w]
set bank_h [dict get $geometry bank_h]
set places [dict get $geometry places]
set column_x {}
set row_y {}
foreach place $places {
  lassign $place x y orient col row
  dict set column_x $col $x
  dict set row_y $row $y
}
set channel_x [dict get $geometry channel_x]
set channel_y [dict get $geometry channel_y]

set table {}
# vertical cuts: horizontal layers, through each column and each channel between columns
foreach col {0 1 2} {
  set x [expr {[dict get $column_x $col] + $bank_w / 2}]
  lappend table {*}[measure_cut "column_$col" 1 $x $die_y1 $die_y2 {M2 M4 M6}]
}
foreach col {0 1} {
  set x [expr {[dict get $column_x $col] + $bank_w + $channel_x / 2}]
  lappend table {*}[measure_cut "between_columns_$col[expr {$col + 1}]" 1 $x $die_y1 $die_y2 {M2 M4 M6}]
}
# horizontal cuts: vertical layers, through each row and each channel between rows
foreach row {0 1 2} {
  set y [expr {[dict get $row_y $row] + $bank_h / 2}]
  lappend table {*}[measure_cut "row_$row" 0 $y $die_x1 $die_x2 {M3 M5 M7}]
}
foreach row {0 1} {
  set y [expr {[dict get $row_y $row] + $bank_h + $channel_y / 2}]
  lappend table {*}[measure_cut "between_rows_$row[expr {$row + 1}]" 0 $y $die_x1 $die_x2 {M3 M5 M7}]
}
# M7 over each partition, supply straps included
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend table {*}[measure_cut "over_[$inst getName]" 0 $y [to_um [$box xMin]] [to_um [$box xMax]] {M7}]
}

# BUS PATHS
# Launch and capture inside the partitions come from their timing views, so
# each path is timed across the boundary as it would be flat.
estimate_parasitics -global_routing
proc worst_path {label args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {$ends eq {}} {
    error "no path for $label"
  }
  set end [lindex $ends 0]
  return [format "%-12s slack_ps %7.1f from %s to %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set banks [get_cells -filter "ref_name == tsu_bank" *]
set paths {}
lappend paths [worst_path read_data -through [get_pins -of_objects $banks -filter "name =~ bank_rdata*"]]
lappend paths [worst_path read_bus -through [get_pins -of_objects $banks -filter "name =~ rbus_data*"]]
lappend paths [worst_path write_bus -to [get_pins -of_objects $banks -filter "name =~ wbus_*"]]
lappend paths [worst_path result_lane -through [get_pins -of_objects $banks -filter "name =~ lane_data*"]]
lappend paths [worst_path fill_word -to [get_pins -of_objects $banks -filter "name =~ fill_word*"]]
lappend paths [worst_path command -to [get_pins -of_objects $banks -filter "name =~ ctl_*"]]

# REPORT
set report [open $build_dir/r1.rpt w]
puts $report "limit_pct $limit_pct"
puts $report "nets_with_wires_over_partitions_below_m7 [dict size $impossible]"
foreach row $table {
  puts $report $row
}
set verdict pass
foreach path $paths {
  puts $report "path $path"
  if {[lindex $path 2] < 0} {
    set verdict FAIL
  }
}
foreach row $table {
  if {[lindex $row end] eq "FAIL"} {
    set verdict FAIL
  }
}
if {[dict size $impossible] > 0} {
  set verdict FAIL
}
puts $report "verdict $verdict"
close $report

foreach group {bank_rdata rbus_data wbus_ lane_data} {
  report_checks -path_delay max -through [get_pins -of_objects $banks -filter "name =~ $group*"] \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
}

write_db $build_dir/r1_grt.odb

# PICTURE
save_image -resolution 0.3 -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build_dir/r1_congestion.png]

if {$verdict ne "pass"} {
  error "the floorplan fails R1: see $build_dir/r1.rpt"
}
