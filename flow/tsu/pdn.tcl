source flow/tsu/setup.tcl
source flow/tsu/geometry.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set geometry [floorplan_geometry]
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $geometry notch] notch_x1 notch_y1 notch_x2 notch_y2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps stand on a 50 um grid centred on the die, pads inside it, VDD and VSS in a
# checkerboard, so each rail has one bump per 5,000 um2. M8 and M9 carry no
# signal, so their straps take about two thirds (M8, at its 2 um width limit)
# and four fifths (M9) of the layer. Both pitches divide the bump pitch, so
# every pad covers the same straps of both nets on M9.
set bump_pitch 50.0
set pad_size 16.0
set m8_pitch 6.25
set m8_width 2.0
set m9_pitch 10.0
set m9_width 4.0
set bump_x0 [expr {($die_x2 - $bump_pitch * floor(($die_x2 - $pad_size) / $bump_pitch)) / 2.0}]
set bump_y0 [expr {($die_y2 - $bump_pitch * floor(($die_y2 - $pad_size) / $bump_pitch)) / 2.0}]
set bumps {}
for {set i 0} {$bump_x0 + $i * $bump_pitch < $die_x2} {incr i} {
  for {set j 0} {$bump_y0 + $j * $bump_pitch < $die_y2} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {$x + $pad_size / 2 > $notch_x1 && $y + $pad_size / 2 > $notch_y1} {
      continue
    }
    lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# pdngen places a strap's centre line at its offset
proc mesh_offset {centre pitch} {
  set offset [expr {$centre - $pitch / 4.0}]
  return [expr {$offset - $pitch * floor($offset / $pitch)}]
}

# TOP GRID
# Rails of the band and spine cells reach M7 directly; M7 straps cross the
# bands, spine and channels, M8 and M9 carry the bump current. Straps of
# each net every 5.4 um would halve the rails' share of the drop, but their
# via stacks took 9% of the M3 and M5 tracks and the global route's
# overflow at the spine's corner rose from 300 to 5,500.
set m7_width 0.544
set m7_pitch 10.8
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [mesh_offset $bump_y0 $m8_pitch]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [mesh_offset $bump_x0 $m9_pitch]
# The left band's rails end beside column 0 8.9 um from their last VDD
# strap, where run 8 read its worst drop (17.1 mV against 14 mV, every rail
# of the band's right edge over 10 mV; nowhere else over 10 mV). One more VDD
# strap stands 1.2 um inside the band's edge.
set left_band_edge [lindex [dict get $geometry left_band] 2]
add_pdn_stripe -grid top -layer M7 -width $m7_width -nets VDD -number_of_straps 1 -pitch $die_x2 \
  -offset [expr {$left_band_edge - 1.2 - $m7_width / 2}]
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 are three cuts wide. At the strap's full
# width (seven cuts) their M3 and M5 pads, one at every rail, closed about
# 14 of the M3 tracks under each strap: 37 of run 8's 63 router violations
# were signal wires against those pads at the top band's spine end. The
# stacks' single M5-to-M6 cut already bounds their resistance.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The buses cross the copies inside them, so M7 over a copy is free for
# supply: VDD and VSS straps in turn, 2.304 um apart, cross the partition's
# M6 supply pins. Each copy's current then reaches M7 through about 40
# straps in place of the first pass's 8.
set bank_strap_first 1.088
set bank_strap_step 2.304
define_pdn_grid -macro -name bank -cells tsu_bank -voltage_domains CORE -halo {0 0 0 0} \
  -grid_over_boundary
add_pdn_stripe -grid bank -layer M7 -width $m7_width -pitch [expr {2 * $bank_strap_step}] \
  -spacing [expr {$bank_strap_step - $m7_width}] -offset $bank_strap_first
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# PORT PINS CLEAR OF THE GRID
# The first rail inside the die edge and the notch carries the pads of the
# straps' via stacks on M3 to M6, and the M7 straps run to the edge. In run 8
# fill_data and res_data pins on M5 and M7 lay across those shapes: 23 of its
# router violations and every one of sign-off's 132 deck markers were there.
# A pin within 0.1 um of a supply shape on its own layer moves along its edge
# to the nearest free track that is clear.
# supply shapes near an edge that carries pins, by layer
proc supply_shapes {near} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        set boxes {}
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          lassign [$wire getViaXY] vx vy
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] \
              [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        foreach box $boxes {
          lassign $box layer_name x1 y1 x2 y2
          foreach edge $near {
            lassign $edge ex1 ey1 ex2 ey2
            if {$x2 >= $ex1 && $x1 <= $ex2 && $y2 >= $ey1 && $y1 <= $ey2} {
              dict lappend shapes $layer_name [lrange $box 1 4]
              break
            }
          }
        }
      }
    }
  }
  return $shapes
}

proc touches {box shapes margin} {
  lassign $box x1 y1 x2 y2
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if {$sx2 + $margin > $x1 && $sx1 - $margin < $x2 && $sy2 + $margin > $y1 && $sy1 - $margin < $y2} {
      return 1
    }
  }
  return 0
}

set pin_margin [um 0.1]
set pin_reach [um 1.0]
set die_x2_dbu [um $die_x2]
set die_y2_dbu [um $die_y2]
set notch_x_dbu [um $notch_x1]
set notch_y_dbu [um $notch_y1]
# strips along each pin edge: bottom, left, notch bottom, notch side
set edges [list \
  [list 0 0 $die_x2_dbu $pin_reach] \
  [list 0 0 $pin_reach $die_y2_dbu] \
  [list $notch_x_dbu [expr {$notch_y_dbu - $pin_reach}] $die_x2_dbu $notch_y_dbu] \
  [list [expr {$notch_x_dbu - $pin_reach}] $notch_y_dbu $notch_x_dbu $die_y2_dbu]]
set pins_by_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins_by_layer [[$box getTechLayer] getName] [list $bterm $bpin $box]
    }
  }
}
set pins_moved 0
set pins_unmoved 0
set pin_moves {}
set shapes_by_layer [supply_shapes $edges]
# Strap columns: the M7 straps and their stacks from the rails (M3 to M7
# pads and cuts at y 0.53, 1.07 and 1.61 um on the bottom edge). A pin
# clear of them on its own layer could still sit under a column, and its
# wire then met the stacks' pads within the first micron: on run 11's
# routed top all 16 violating fill_data pins of the bottom edge lay under
# a column (96 of its 512 within 0.2 um of one), and the notch's bottom
# edge held 34 violations at res_data pins. A pin stays 0.1 um clear of
# every column shape on any layer within 1 um of it along its wire.
set column_layers {M3 M4 M5 M6 M7}
set column_shapes {}
foreach layer_name $column_layers {
  if {[dict exists $shapes_by_layer $layer_name]} {
    lappend column_shapes {*}[dict get $shapes_by_layer $layer_name]
  }
}
proc wire_reach {rect reach} {
  lassign $rect x1 y1 x2 y2
  if {($x2 - $x1) < ($y2 - $y1)} {
    return [list $x1 [expr {$y1 - $reach}] $x2 [expr {$y2 + $reach}]]
  }
  return [list [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2]
}
set pins_under_columns 0
dict for {layer_name pins} $pins_by_layer {
  set layer [$tech findLayer $layer_name]
  set shapes {}
  if {[dict exists $shapes_by_layer $layer_name]} {
    set shapes [dict get $shapes_by_layer $layer_name]
  }
  set grid [$block findTrackGrid $layer]
  set used {}
  foreach pin $pins {
    lassign $pin bterm bpin box
    dict set used [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
  foreach pin $pins {
    lassign $pin bterm bpin box
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set under_column [touches [wire_reach $rect $pin_reach] $column_shapes $pin_margin]
    if {![touches $rect $shapes $pin_margin] && !$under_column} {
      continue
    }
    incr pins_under_columns $under_column
    lassign $rect x1 y1 x2 y2
    # a pin that is wider than deep runs along y; it moves along y
    set along_x [expr {($x2 - $x1) < ($y2 - $y1)}]
    if {$along_x} {
      set tracks [$grid getGridX]
      set centre [expr {($x1 + $x2) / 2}]
      set low [expr {$y1 >= $notch_y_dbu - $pin_reach ? $notch_x_dbu : 0}]
      set high $die_x2_dbu
    } else {
      set tracks [$grid getGridY]
      set centre [expr {($y1 + $y2) / 2}]
      set low [expr {$x1 >= $notch_x_dbu - $pin_reach ? $notch_y_dbu : 0}]
      set high $die_y2_dbu
    }
    set index [lsearch -integer -sorted -bisect $tracks $centre]
    set found {}
    for {set step 1} {$step < 400 && $found eq {}} {incr step} {
      foreach candidate [list [expr {$index + $step}] [expr {$index - $step + 1}]] {
        if {$candidate < 0 || $candidate >= [llength $tracks]} {
          continue
        }
        set track [lindex $tracks $candidate]
        set shift [expr {$track - $centre}]
        if {$along_x} {
          set moved [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
          set key $track,[expr {($y1 + $y2) / 2}]
          set span [list [lindex $moved 0] [lindex $moved 2]]
        } else {
          set moved [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
          set key [expr {($x1 + $x2) / 2}],$track
          set span [list [lindex $moved 1] [lindex $moved 3]]
        }
        if {[lindex $span 0] < $low + $pin_reach || [lindex $span 1] > $high - $pin_reach} {
          continue
        }
        if {[dict exists $used $key] || [touches $moved $shapes $pin_margin]
            || [touches [wire_reach $moved $pin_reach] $column_shapes $pin_margin]} {
          continue
        }
        set found $moved
        break
      }
    }
    if {$found eq {}} {
      incr pins_unmoved
      continue
    }
    dict set used $key 1
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$found
    $bpin setPlacementStatus $status
    incr pins_moved
    lappend pin_moves [format "%s %s %.3f um" [$bterm getName] $layer_name [to_um [expr {$along_x ? [lindex $found 0] - $x1 : [lindex $found 1] - $y1}]]]
  }
}
puts "port pins moved clear of the grid: $pins_moved ($pins_under_columns under a strap column), left: $pins_unmoved"
if {$pins_unmoved > 0} {
  error "$pins_unmoved port pins touch the grid and found no clear track"
}

# BUMP PINS
# Each bump feeds the straps of its own net under its pad, on M9. The rail
# ends that pdngen makes pins of at the die edge are no supply, so they go.
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
}
set pins 0
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set half [expr {$pad_size / 2}]
  set pad [odb::new_Rect [um [expr {$x - $half}]] [um [expr {$y - $half}]] [um [expr {$x + $half}]] [um [expr {$y + $half}]]]
  set bterm [$block findBTerm $net_name]
  set pin [odb::dbBPin_create $bterm]
  set boxes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m9 || [$wire isVia]} {
        continue
      }
      set x1 [expr {max([$wire xMin], [$pad xMin])}]
      set y1 [expr {max([$wire yMin], [$pad yMin])}]
      set x2 [expr {min([$wire xMax], [$pad xMax])}]
      set y2 [expr {min([$wire yMax], [$pad yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
      incr boxes
    }
  }
  if {$boxes == 0} {
    error "bump $net_name at $x $y covers no strap"
  }
  $pin setPlacementStatus FIRM
  incr pins
}

# PARTITION PINS
# Every partition pin is an edge pin, reached across the channel on its own
# layer; M7 straps may then cross the copies anywhere. An area pin would
# need a drop from M7 that the straps could cover.
set area_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] > 0 && [$shape yMin] > 0 && [$shape xMax] < $width && [$shape yMax] < $height} {
          incr area_pins
        }
      }
    }
  }
}
if {$area_pins > 0} {
  error "$area_pins partition pin shapes lie inside the partition, away from its edges"
}

# REPORT
set report [open $build_dir/pdn.rpt w]
puts $report "partition_area_pins $area_pins"
puts $report "port_pins_moved_clear_of_grid $pins_moved"
foreach move $pin_moves {
  puts $report "port_pin_move $move"
}

puts $report [format "bump_origin_um %.3f %.3f" $bump_x0 $bump_y0]
foreach net_name {VDD VSS} {
  set count 0
  foreach bump $bumps {
    if {[lindex $bump 0] eq $net_name} {
      incr count
    }
  }
  puts $report "bumps_$net_name $count"
}
foreach bump $bumps {
  puts $report [format "bump %s %.3f %.3f" {*}$bump]
}
close $report

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $build_dir/pdn.odb

# PICTURE
save_image -resolution 0.25 [file normalize $build_dir/pdn.png]
