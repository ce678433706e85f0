source flow/tsu/setup.tcl
source flow/tsu/geometry.tcl

# DESIGN
read_verilog $netlist
link_design tsu
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# DIE
set geometry [floorplan_geometry]
set die [dict get $geometry die]
initialize_floorplan -die_area $die -core_area $die -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set places [dict get $geometry places]
if {[llength $banks] != [llength $places]} {
  error "[llength $banks] partitions for [llength $places] sites"
}
foreach bank $banks place $places {
  lassign $place x y orient
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
  [$block findInst $bank] setPlacementStatus FIRM
}

# NOTCH
# The vector register file sits here: no cells, no wires on any layer.
lassign [dict get $geometry notch] notch_x notch_y die_x die_y
create_blockage -region [list $notch_x $notch_y $die_x $die_y]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $notch_x] [um $notch_y] [um $die_x] [um $die_y]
}

# SPINE CORNER
# Wires between the top band and the vertical spine turn round u_bank7's
# top right corner, where both regions meet the partition. On run 11's
# routed top, 96 of the 185 router violations after the ECO lay within
# 1.5 um of that corner (x 216.8 to 218.3 um, y 283.2 to 283.5 um): shorts on
# M2 to M5 between the turning wires and the pins of the cells that stood
# there (on run 12's global route, 224 cells in the 10 by 8 um around it,
# wire repeaters of 12x drive and the result pipeline's first clock
# buffers among them). No row reaches within 3 um of the corner, so no
# cell stands there (a placement blockage alone left the rows' end caps
# inside it, which the legalizer's check refuses).
set corner_x [expr {[lindex [dict get $geometry vertical_spine] 0]}]
set corner_y [expr {[lindex [dict get $geometry top_band] 1]}]
set corner_keepout 3.0
set keepout [list [expr {$corner_x - $corner_keepout}] [expr {$corner_y - $corner_keepout}] \
  [expr {$corner_x + $corner_keepout}] [expr {$corner_y + $corner_keepout}]]

# ROWS
# Top logic stands in the bands and the spine. Channels between partitions
# get rows too, for the chain ends' tie cells and for hold buffers, under a
# soft blockage that keeps the placer's logic out of them. The strip along
# column 2's right edge holds the tie cells of the read data chain ends
# there. Rows keep one row height from the die
# edge and the notch, so that their outer rails stay whole. Beside the
# notch's vertical edge they end 1.08 um (20 sites) short of it: cells that
# abutted the notch's obstruction had the router end their M2 and M4 wires
# within spacing of it (run 16: three markers at x 259.2 um, two of them
# left after the closing stage had moved the cells by 1 um).
set notch_margin 1.08
set areas {}
foreach rect [concat [lmap name {left_band bottom_band top_band vertical_spine horizontal_spine tie_strip} {
  dict get $geometry $name}] [dict get $geometry channels]] {
  lassign $rect x1 y1 x2 y2
  if {$y1 == 0.0} {
    set y1 $row_height
  }
  if {abs($y2 - $die_y) < 1e-6 || abs($y2 - $notch_y) < 1e-6} {
    set y2 [expr {$y2 - $row_height}]
  }
  if {abs($x2 - $notch_x) < 1e-6 && $y2 > $notch_y} {
    set x2 [expr {$x2 - $notch_margin}]
  }
  lappend areas [list $x1 $y1 $x2 $y2]
}
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [to_um [$box yMin]]
  set top [to_um [$box yMax]]
  set orient [$row getOrient]
  set spans {}
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {$bottom >= $y1 - 1e-6 && $top <= $y2 + 1e-6} {
      lappend spans [list $x1 $x2]
    }
  }
  odb::dbRow_destroy $row
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2
    if {$merged ne {} && $x1 <= [lindex $merged end 1] + 1e-6} {
      lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  lassign $keepout kx1 ky1 kx2 ky2
  if {$top > $ky1 + 1e-6 && $bottom < $ky2 - 1e-6} {
    set cut {}
    foreach span $merged {
      lassign $span x1 x2
      if {$x2 <= $kx1 || $x1 >= $kx2} {
        lappend cut $span
        continue
      }
      if {$x1 < $kx1} {
        lappend cut [list $x1 $kx1]
      }
      if {$x2 > $kx2} {
        lappend cut [list $kx2 $x2]
      }
    }
    set merged $cut
  }
  foreach span $merged {
    lassign $span x1 x2
    set first [expr {int(ceil([um $x1] / double($site_dbu)))}]
    set last [expr {int(floor([um $x2] / double($site_dbu)))}]
    if {$last - $first < 10} {
      continue
    }
    odb::dbRow_create $block ROW_$row_index $site [expr {$first * $site_dbu}] [$box yMin] \
      $orient HORIZONTAL [expr {$last - $first}] $site_dbu
    incr row_index
  }
}

foreach rect [dict get $geometry channels] {
  create_blockage -soft -region $rect
}

# TAPS
# Rows stop 8 sites short of a partition's side and 2 rows short of its top
# and bottom. With the tool's 2 um halo the 2.2 um strip beside column 2
# kept no row, and the read data chain ties there were legalized up to
# 12 um from their pins, with wires across the partition.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {8 * $site_width}] -halo_width_y [expr {2 * $row_height}]
# The corner's keep-out also holds the global placer's cells off it.
create_blockage -region $keepout

# PORTS
# Each group goes to the edge that faces its source or sink, spread evenly,
# alternating between two layers of the direction that leaves that edge.
# Bits of a beat go in byte order with each byte's mask bit beside it.
proc port_order {name} {
  # The fill bus goes bit by bit across its eight 64-bit chunks, so that each
  # bit of the fill rotation finds its eight inputs side by side. In chunk
  # order every bit spanned the whole group, and the bottom band overflowed.
  if {[regexp {^fill_data\[(\d+)\]$} $name -> index]} {
    return [expr {($index % 64) * 8 + $index / 64}]
  }
  if {[regexp {_(data|mask)\[(\d+)\]$} $name -> kind index]} {
    if {$kind eq "mask"} {
      return [expr {$index * 9 + 8}]
    }
    return [expr {($index / 8) * 9 + $index % 8}]
  }
  return -1
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  set keyed {}
  foreach name $names {
    lappend keyed [list [port_order $name] $name]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# side: bottom, left, notch_vertical or notch_horizontal; from and to along it
proc place_ports {names side edge from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set depth 0.4
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set along [um [expr {$from + ($index + 0.5) * $step}]]
    if {$side in {bottom notch_horizontal}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set track [lindex $tracks [expr {max(0, [lsearch -integer -sorted -bisect $tracks $along])}]]
    while {[dict exists $used [$layer getName],$track]} {
      set track [lindex $tracks [expr {[lsearch -integer -sorted $tracks $track] + 1}]]
    }
    dict set used [$layer getName],$track 1
    set half [expr {[$layer getWidth] / 2}]
    set edge_dbu [um $edge]
    switch $side {
      bottom {set box [list [expr {$track - $half}] $edge_dbu [expr {$track + $half}] [expr {$edge_dbu + [um $depth]}]]}
      left {set box [list $edge_dbu [expr {$track - $half}] [expr {$edge_dbu + [um $depth]}] [expr {$track + $half}]]}
      notch_vertical {set box [list [expr {$edge_dbu - [um $depth]}] [expr {$track - $half}] $edge_dbu [expr {$track + $half}]]}
      notch_horizontal {set box [list [expr {$track - $half}] [expr {$edge_dbu - [um $depth]}] [expr {$track + $half}] $edge_dbu]}
    }
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus PLACED
  }
}

set band_top [lindex [dict get $geometry bottom_band] 3]
set top_band_bottom [lindex [dict get $geometry top_band] 1]
set spine_x [lindex [dict get $geometry horizontal_spine] 0]
set channel_right [lindex [dict get $geometry channels] 3 2]

# bottom edge: register clock at the left corner beside its port, the fill
# bus across columns 0 and 1, the core clock and reset in the middle, and the
# micro-op below the channel that leads up to the sequencer
place_ports [ports_matching {reg_clk reg_rst_n}] bottom 0.0 1.0 3.0 {M5 M7}
place_ports [ports_matching {fill_*}] bottom 0.0 5.0 [expr {$spine_x - 50.0}] {M5 M7}
place_ports [ports_matching {clk rst_n}] bottom 0.0 [expr {$spine_x - 46.0}] [expr {$spine_x - 42.0}] {M5 M7}
place_ports [ports_matching {uop_*}] bottom 0.0 [expr {$spine_x - 20.0}] [expr {$channel_right + 10.0}] {M5 M7}

# left edge: register port low in the left band, beside the register front
# end, scan in the top band
place_ports [ports_matching {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}] left 0.0 \
  1.0 [expr {$band_top + 40.0}] {M4 M6}
place_ports [ports_matching {scan_*}] left 0.0 [expr {$top_band_bottom + 1.0}] [expr {$die_y - 1.0}] {M4 M6}

# notch edges: operand on the vertical one, result on the horizontal one
place_ports [ports_matching {opnd_*}] notch_vertical $notch_x [expr {$notch_y + 1.0}] [expr {$die_y - 1.0}] {M4 M6}
place_ports [ports_matching {res_*}] notch_horizontal $notch_y [expr {$notch_x + 1.0}] [expr {$die_x - 1.0}] {M5 M7}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: $unplaced"
}

# REPORT
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f %.3f %.3f" {*}$die]
puts $report [format "partition_um %.3f %.3f" [dict get $geometry bank_w] [dict get $geometry bank_h]]
puts $report [format "channel_um %.3f %.3f" [dict get $geometry channel_x] [dict get $geometry channel_y]]
puts $report [format "notch_um %.3f %.3f %.3f %.3f" {*}[dict get $geometry notch]]
foreach name {left_band bottom_band top_band vertical_spine horizontal_spine tie_strip} {
  set rect [dict get $geometry $name]
  puts $report [format "%s_um %.3f %.3f %.3f %.3f area %.1f" $name {*}$rect [rect_area $rect]]
}
set l_area [expr {[rect_area $die] - [rect_area [dict get $geometry notch]]}]
puts $report [format "unit_area_um2 %.1f" $l_area]
foreach bank $banks {
  set inst [$block findInst $bank]
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %s" $bank [[$inst getMaster] getName] [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
puts $report [format "row_area_um2 %.1f" $row_area]
close $report

write_db $build_dir/floorplan.odb

# PICTURE
save_image -resolution 0.25 [file normalize $build_dir/floorplan.png]
