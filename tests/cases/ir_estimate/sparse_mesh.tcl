# Thins the top's M8 mesh to one strap of each net in eight (50 um, the bump
# pitch, in place of 6.25 um) with the vias onto the removed straps, so that
# the floorplan's drop estimate can be seen to fail on a weak grid.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set keep 8

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box yMin] [$box yMax] $box]
      }
    }
  }
  set removed {}
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    if {$index % $keep != 0} {
      lappend removed $strap
    }
    incr index
  }

  # Vias up to M9 and down to M7 under each removed strap
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M8" && [[$via getTopLayer] getName] ne "M8"} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $removed {
        if {$centre > [lindex $strap 0] && $centre < [lindex $strap 1]} {
          lappend vias $box
          break
        }
      }
    }
  }
  foreach strap $removed {
    odb::dbSBox_destroy [lindex $strap 2]
  }
  foreach box $vias {
    odb::dbSBox_destroy $box
  }
  puts "$net_name m8_straps [llength $straps] removed [llength $removed] vias_removed [llength $vias]"
}

write_db $::env(DAMAGED)
