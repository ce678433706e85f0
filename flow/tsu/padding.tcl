# PLACEMENT PADDING
# The top's cells fill 11 to 61% of the rows of each band and spine, but the
# legalizer packs them where the global placer and the repairs put them. On
# run 9's global route the top band's last 50 um before the vertical spine
# (x 170 to 220 um) held its cells in the band's lowest 12 um at 86 to 100%
# of the row area in 10 by 4 um bins, with the 24 um above it nearly empty:
# the result pipeline's registers, one repeater of each write bus bit where
# the bit branches to u_bank7's top edge (593 repeaters, mostly BUFx12f),
# and the clock buffers and hold cells that followed. After the detailed
# router's third round, 3,108 of its 3,595 violations lay in that window:
# end-of-line keep-outs, shorts and cut spacing on M2 to M5 around those
# cells' pins, where the global router, counting tracks a gcell at a time,
# shows no overflow. Run 8 had the same packing.
#
# A cell whose centre lies in the top band is padded by three sites on each
# side, so that the legalizer spreads the band's cells over its height (a
# 0.7 um cell then fills at most 68% of a row). Padding every cell by one
# site as well pushed the bottom band's and the spine's cells into the
# channels: global route overflowed by 1,120 and setup fell from -34.7 to
# -123.0 ps (run 10 trial A).
#
# On run 10's detailed route the violations moved to the vertical spine's
# top end (585 of 739 in x 200 to 240 um, y 280 to 320 um). The spine held
# 9,879 cells at 51% of its row area after placement and 95% in its densest
# bin after the tree: 2,308 of them the operand pipeline's, and 2,362 hold
# cells (1,140 on the operand inputs, about 1,000 on scan links). Its cells
# are padded by one site: in a trial from run 10's grid (four threads), the
# densest bin after global route read 86.4% (94.9% before), overflow stayed
# 0, and setup read -28.2 ps at SS (-37.3 before, with the partition views
# of view_checks.tcl as well).
#
# The padding lives in the placer, not in the database: every stage that
# legalizes sets it again, after the cells that it adds are placed.
proc apply_placement_padding {block geometry} {
  set regions [list [dict get $geometry top_band] 3 [dict get $geometry vertical_spine] 1]
  set padded [dict create 3 {} 1 {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
    foreach {rect sites} $regions {
      lassign $rect x1 y1 x2 y2
      if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
        # by exact name: the names hold escaped brackets, which get_cells
        # takes as a pattern
        dict lappend padded $sites [sta::find_instance [$inst getName]]
        break
      }
    }
  }
  dict for {sites cells} $padded {
    if {$cells ne {}} {
      set_placement_padding -instances $cells -left $sites -right $sites
    }
  }
  puts "placement padding: three sites on the top band's [llength [dict get $padded 3]] cells,\
    one on the vertical spine's [llength [dict get $padded 1]]"
  return [expr {[llength [dict get $padded 3]] + [llength [dict get $padded 1]]}]
}

# Highest share of a 10 by 4 um bin that cells fill, over the bins that lie
# wholly inside rect (partitions and fill cells left out): on run 9's global
# route, 102% in the top band.
proc peak_bin_density {block rect} {
  lassign $rect x1 y1 x2 y2
  set units [$block getDefUnits]
  set columns [expr {int(floor(($x2 - $x1) / 10.0))}]
  set rows [expr {int(floor(($y2 - $y1) / 4.0))}]
  if {$columns < 1 || $rows < 1} {
    error "peak_bin_density: $rect holds no whole bin"
  }
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set column [expr {int(floor(($cx - $x1) / 10.0))}]
    set row [expr {int(floor(($cy - $y1) / 4.0))}]
    if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
      continue
    }
    dict incr area "$column,$row" [expr {[$master getWidth] * [$master getHeight]}]
  }
  set peak 0.0
  dict for {key value} $area {
    set peak [expr {max($peak, 100.0 * $value / (40.0 * $units * $units))}]
  }
  return $peak
}
