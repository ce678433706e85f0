source flow/common/open.tcl
source flow/tsu_bank/settings.tcl

read_db $build_dir/floorplan.odb
apply_dont_use
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
set core [$block getCoreArea]
set m5_edge_offset [expr {([$core xMax] - [$core xMin]) / double([$block getDefUnits]) \
  - 2 * $m5_width - $m5_spacing - $m5_edge_inset}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_edge_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their supply pins run on M4 across the macro; the core grid's M5 straps
# cross them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -instances $srams \
  -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SRAM COLUMN STRAPS
# Each SRAM's current climbs its M5 straps to the M6 pins through the few
# vias where they cross, so more M6 supply pins run between the core
# straps over the SRAM stack, from the left edge of the hold strip to the
# right edge. A macro grid on M6 would cut the core straps there and make
# no pins, so these are drawn here with pdngen's own M5 to M6 via.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set dbu [$block getDefUnits]
lassign $sram_halo halo_x halo_y
set stack_x {}
set stack_y {}
foreach sram $srams {
  set box [[$block findInst $sram] getBBox]
  lappend stack_x [$box xMin]
  lappend stack_y [$box yMin] [$box yMax]
}
set stack_x [lsort -integer $stack_x]
set stack_y [lsort -integer $stack_y]
set column_lx [expr {[lindex $stack_x 0] - round(($halo_x + $hold_strip_width) * $dbu)}]
set column_ux [[$block getDieArea] xMax]
set column_ly [expr {[lindex $stack_y 0] - round($halo_y * $dbu)}]
set column_uy [expr {[lindex $stack_y end] + round($halo_y * $dbu)}]
set step [expr {round($sram_m6_pitch * $dbu)}]
set splits [expr {round($m6_pitch / $sram_m6_pitch)}]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set swire [lindex [$db_net getSWires] 0]
  set bterm [lindex [$db_net getBTerms] 0]
  set core_rows {}
  set m5_straps {}
  set via {}
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set block_via [$wire getBlockVia]
      if {[$block_via getBottomLayer] eq $m5 && [$block_via getTopLayer] eq $m6} {
        set via $block_via
      }
    } elseif {[$wire getTechLayer] eq $m6} {
      lappend core_rows [list [$wire yMin] [$wire yMax]]
    } elseif {[$wire getTechLayer] eq $m5} {
      lappend m5_straps $wire
    }
  }
  foreach row [lsort -unique $core_rows] {
    for {set split 1} {$split < $splits} {incr split} {
      set y1 [expr {[lindex $row 0] + $split * $step}]
      set y2 [expr {[lindex $row 1] + $split * $step}]
      if {$y1 < $column_ly || $y2 > $column_uy} {
        continue
      }
      odb::dbSBox_create $swire $m6 $column_lx $y1 $column_ux $y2 STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 $column_lx $y1 $column_ux $y2
      $pin setPlacementStatus FIRM
      foreach m5_strap $m5_straps {
        if {[$m5_strap xMin] >= $column_lx && [$m5_strap xMax] <= $column_ux
            && [$m5_strap yMin] <= $y1 && [$m5_strap yMax] >= $y2} {
          set x [expr {([$m5_strap xMin] + [$m5_strap xMax]) / 2}]
          odb::dbSBox_create $swire $via $x [expr {($y1 + $y2) / 2}] STRIPE
        }
      }
    }
  }
}

# CHECKS
# Pins sit between the M5 and M6 straps; a strap that the grid snapped onto
# one would short it.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in [concat $column_layers $row_layers]} {
        lappend straps $wire
      }
    }
  }
}
set shorts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      foreach wire $straps {
        if {[$wire getTechLayer] eq [$pin_box getTechLayer]
            && [$wire xMin] < [$pin_box xMax] && [$pin_box xMin] < [$wire xMax]
            && [$wire yMin] < [$pin_box yMax] && [$pin_box yMin] < [$wire yMax]} {
          lappend shorts [$bterm getName]
        }
      }
    }
  }
}
if {[llength $shorts]} {
  error "supply shapes overlap signal pins: [lrange $shorts 0 9]"
}

write_db $build_dir/pdn.odb

set report [open $build_dir/pdn.rpt w]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set wires 0
  foreach swire [$db_net getSWires] {
    incr wires [llength [$swire getWires]]
  }
  set pins {}
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$net shapes $wires pins [llength $pins] on [lsort -unique $pins]"
}
puts $report "sram grids on [llength $srams] instances: [lsort $srams]"
close $report
