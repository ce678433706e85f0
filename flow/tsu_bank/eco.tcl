source flow/common/platform.tcl
source flow/tsu_bank/settings.tcl
source flow/tsu_bank/timing_report.tcl
source flow/common/extraction.tcl

set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# LIBRARIES
# The slow corner alone: this stage repairs setup and power.
read_db $build_dir/drt.odb
foreach flavour {R L SL} {
  foreach liberty [liberty_files SS $flavour] {
    read_liberty $liberty
  }
}
read_liberty $sram_lib
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
# Extracted from the routed wires with the kit's rules, as sign-off does.
extract_routed $platform_dir $build_dir/eco_before.spef
set before_setup [sta::format_time [sta::worst_slack_cmd max] 1]

# REPAIR
# Setup, then power: the static drop of the first routed partition with
# feedthroughs was 0.41% against 0.4%, worst at the read bus input buffers
# along the left edge, so cells on paths with slack to spare go down in size
# and threshold. Hold passed at every corner in sign-off and is left alone.
# Cells are resized and swapped but never added or removed, so every net
# keeps its route guides and only the wires of moved or resized cells go.
# The global router's incremental mode keeps its bookkeeping of changed nets
# (without it the first swap crashed in it), but the repair estimates the
# nets that it changes from placement: from the stale global routes it
# stopped at a net whose guides no longer reached its pins (RSZ-0074). The
# extracted parasitics of every other net are read again over the
# estimate.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
estimate_parasitics -placement
read_spef $build_dir/eco_before.spef
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -recover_power 100 -setup_margin 15
detailed_placement
check_placement -verbose

# Nets of every new, moved or resized cell lose their wires and are routed
# again. A threshold swap keeps the cell's footprint and pins, so its wires
# stay.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} base
  return "$base [$master getWidth]"
}
set touched [dict create]
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $masters $name]} {
    lassign [dict get $masters $name] old location orient
    set stayed [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
    if {$stayed && $old eq $master} {
      continue
    }
    if {$stayed && [footprint $old] eq [footprint $master]} {
      incr swapped
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
detailed_route \
  -output_drc $build_dir/eco_violations.rpt \
  -verbose 1

write_db $build_dir/eco.odb

# REPORT
extract_routed $platform_dir $build_dir/eco_after.spef
set report [open $build_dir/eco.rpt w]
puts $report "extracted_worst_setup_slack_ps_before $before_setup"
puts $report "threshold_swaps $swapped"
puts $report "new_or_resized_cells $changed"
puts $report "rerouted_nets [dict size $touched]"
stage_report $report $block
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/eco_paths.rpt
