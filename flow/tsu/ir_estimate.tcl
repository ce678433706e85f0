source flow/common/platform.tcl
source flow/tsu/inputs.tcl

# SESSION
# The solver adds OpenSTA's own power of every cell linked to Liberty to the
# power given to it by hand, so the cell Liberty is not read here. The SRAM's
# Liberty sets the command units for the layer resistances, and no top cell
# links to it, so each cell draws exactly the power given below.
set_thread_count [input NUM_THREADS 4]
read_db [input IR_DATABASE $build_dir/place.odb]
read_liberty $sram_lib
set_top_layer_rc
set block [ord::get_db_block]

# FULL-LOAD CURRENTS
# The specification's full-load estimate is 130 mW for the unit, 48 mW of it
# in the 16 SRAMs at 3 mW each. The rest is shared out by standard cell count
# between the partitions and the top's own cells. A partition draws at its
# supply pins, each top cell at its own. Percentages are of the typical
# supply, the corner of the sign-off power run.
set unit_mw 130.0
set sram_mw 3.0
set srams_per_bank 2
set supply_v 0.70
set top_limit_pct 2.0
set margin_factor 1.25

set bank_report [input BANK_PLACE_REPORT build/tsu_bank/place.rpt]
set bank_cells 0
set channel [open $bank_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^placed_cells (\d+)} $line -> count]} {
    set bank_cells $count
  }
}
close $channel
if {$bank_cells == 0} {
  error "no placed_cells line in $bank_report"
}

set banks {}
set top_cells {}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match TAPCELL* [$master getName]]} {
    lappend top_cells $inst
  } else {
    lappend other $inst
  }
}
foreach inst $top_cells {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "[$inst getName] has no place; the estimate needs a placed top"
  }
}

# SUPPLY CONNECTIONS
# Cells added after the grid (repair buffers, scan flops, tie cells) get
# the grid's connection rules, which the database keeps.
global_connect
set unconnected 0
foreach inst [concat $banks $top_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins of partitions and top cells have no net"
}

set srams_mw [expr {[llength $banks] * $srams_per_bank * $sram_mw}]
set cells [expr {[llength $banks] * $bank_cells + [llength $top_cells]}]
set cell_mw [expr {($unit_mw - $srams_mw) / $cells}]
set bank_mw [expr {$srams_per_bank * $sram_mw + $bank_cells * $cell_mw}]
set top_mw [expr {[llength $top_cells] * $cell_mw}]

foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
}
foreach inst $top_cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * 1e-3}]
}
# Taps need a zero entry, or write_pg_spice stops at their pins.
foreach inst $other {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}

# ANALYSIS
# Sources are the bump pins on M9 that pdn.tcl placed under each pad. The
# drop is linear in the load, so the figure at 1.25 times full load is
# scaled from the full-load solution.
set report [open $build_dir/ir.rpt w]
puts $report [format "unit_mw %.1f sram_mw %.1f cells %d cell_uw %.3f" $unit_mw $srams_mw $cells [expr {$cell_mw * 1e3}]]
puts $report [format "partition_mw %.2f partitions %d top_cells %d top_mw %.2f" $bank_mw [llength $banks] [llength $top_cells] $top_mw]
puts $report [format "supply_v %.3f current_ma %.1f" $supply_v [expr {$unit_mw / $supply_v}]]
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set verdict pass
foreach net_name {VDD VSS} {
  set voltages $build_dir/ir_$net_name.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages -error_file $build_dir/ir_$net_name.error
  set worst 0.0
  set worst_at {none 0 0}
  set total 0.0
  set count 0
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    lassign [lrange $fields end-2 end] x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_v - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list [lindex $fields 0] $x $y]
    }
    set total [expr {$total + $drop}]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no node voltages in $voltages"
  }
  set pct [expr {100.0 * $worst / $supply_v}]
  if {$pct > $top_limit_pct} {
    set verdict FAIL
  }
  puts $report [format "%s worst_drop_mv %.2f worst_drop_pct %.3f mean_drop_mv %.2f nodes %d limit_pct %.1f" \
    $net_name [expr {$worst * 1e3}] $pct [expr {1e3 * $total / $count}] $count $top_limit_pct]
  puts $report [format "%s worst_drop_pct_at_%.2fx %.3f" $net_name $margin_factor [expr {$pct * $margin_factor}]]
  puts $report [format "%s worst_at %s %s %s" $net_name {*}$worst_at]
}
puts $report "verdict $verdict"
close $report

if {$verdict ne "pass"} {
  error "the top grid's drop is over its share: see $build_dir/ir.rpt"
}
